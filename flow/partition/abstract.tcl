# ----------------------------------------------------------------------------
# abstract.tcl  partition LEF abstract and Liberty timing views
# ----------------------------------------------------------------------------

# Settings
foreach name {KIT_DIR PARTITION_DB PARTITION_SDC ABSTRACT_DIR CORNER VIEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract: environment variable $name is not set"
  }
}
set kit       $::env(KIT_DIR)
set corner    $::env(CORNER)
set view      $::env(VIEW)
set directory $::env(ABSTRACT_DIR)
if {$corner ni {SS TT FF}} { error "abstract: corner $corner is not one of SS TT FF" }
if {$view ni {lef liberty}} { error "abstract: view $view is not lef or liberty" }
file mkdir $directory
set_thread_count 4
source flow/stages.tcl

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# One session holds one corner. With several loaded, every view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
read_cell_libraries $kit {RVT LVT SLVT} [list $corner] \
  [list $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram7_128x64.lib]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_db $::env(PARTITION_DB)
set block [ord::get_db_block]
if {[$block getName] ne "mfc_partition"} {
  error "abstract: $::env(PARTITION_DB) holds [$block getName], not mfc_partition"
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# Every layer that the partition uses is blocked over its whole outline, so
# the top routes over it on M7 alone and never lands inside it.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $directory/mfc_partition.lef
  exit
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cell on the clock port alone would add about 25 ps to every
# arc of the view.
set copy $directory/mfc_partition.$corner.sdc
copy_sdc_without_drivers $::env(PARTITION_SDC) $copy

# A built tree drives no register straight from the clock port. With a tree
# the SDC takes its port budgets from the mean clock arrival.
set sinks [all_registers -clock_pins]
set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
if {[llength $loads] == 0} { error "abstract: the clock port drives nothing" }
set has_tree 1
foreach pin $loads {
  if {[lsearch -exact $sinks $pin] >= 0} { set has_tree 0 }
}
source $kit/setRC.tcl
read_sdc $copy

# Without a tree the clock pin carries every register of the partition (about
# 0.77 pF) and no insertion delay, which no top can balance against. The view
# then gets a provisional tree, built in this session alone and never saved,
# so its clock pin load and latency are estimates until the partition's own
# tree is built.
if {!$has_tree} {
  puts "abstract: no clock tree is built yet, so a provisional one is built for the view"
  set_wire_rc -clock -layer M5
  clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 25
}
read_view_constraints $copy

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_to_spef $directory/mfc_partition_$corner.spef
} else {
  puts "abstract: the partition is not routed, so its parasitics are estimated from placement"
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------

write_timing_model -library_name mfc_partition_$corner -cell_name mfc_partition \
  $directory/mfc_partition_$corner.lib
