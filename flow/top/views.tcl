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
read_timing_views $corner
read_db $results/15_fill.odb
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

# The driving cell on each input port would be counted into every arc of the
# view, so the view is written from a copy of the functional SDC without any
# set_driving_cell command. The external delays stay in the copy only to fix
# the port reference; write_timing_model gives the block's own arcs.
set source [open $::env(TOP_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} { error "views: $::env(TOP_SDC) has no set_driving_cell command to drop" }
set copy $directory/mfc_top.$corner.sdc
set sink [open $copy w]
puts $sink [join $kept "\n"]
close $sink

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# The chip applies its own derates and uncertainty to every arc of the view.
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and Liberty view
# ----------------------------------------------------------------------------

# The extraction reaches the timer only through a SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $directory/mfc_top_$corner.spef
read_spef $directory/mfc_top_$corner.spef

write_timing_model -library_name mfc_top_$corner -cell_name mfc_top \
  $directory/mfc_top_$corner.lib
