# ----------------------------------------------------------------------------
# views.tcl  hand-off views of the routed top: LEF abstract, and Liberty and
#            parasitics of one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

foreach name {VIEWS_DIR CORNER VIEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: environment variable $name is not set"
  }
}
set corner    $::env(CORNER)
set view      $::env(VIEW)
set directory $::env(VIEWS_DIR)
if {$corner ni {SS TT FF}} { error "views: corner $corner is not one of SS TT FF" }
if {$view ni {lef liberty}} { error "views: view $view is not lef or liberty" }
file mkdir $directory

# One session holds one corner. With several loaded, every view takes the
# slow corner's clock-to-output, which hides hold misses above the block.
read_libraries $corner
set database $results/15_fill.odb
if {[info exists ::env(VIEWS_DB)] && $::env(VIEWS_DB) ne ""} { set database $::env(VIEWS_DB) }
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne "mfc_top"} { error "views: the database holds [$block getName], not mfc_top" }

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# Every layer that the top uses is blocked over its whole outline; the pins
# stay open on their own layers.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $directory/mfc_top.lef
  exit
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

copy_sdc_without_drivers $::env(TOP_SDC) $directory/mfc_top.$corner.sdc
source $kit/setRC.tcl
read_view_constraints $directory/mfc_top.$corner.sdc

# ----------------------------------------------------------------------------
# Parasitics and Liberty view
# ----------------------------------------------------------------------------

extract_to_spef $directory/mfc_top_$corner.spef
write_timing_model -library_name mfc_top_$corner -cell_name mfc_top \
  $directory/mfc_top_$corner.lib
