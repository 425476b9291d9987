# ----------------------------------------------------------------------------
# global_place.tcl  timing-driven global placement and design repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage 6_scan

# ----------------------------------------------------------------------------
# Port cells
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, held on the row place
# nearest to its pin, so that the pin sees one short wire and one cell
# input. Placement then works around them. scan_en is held by case
# analysis, which would leave it out, so that is lifted first.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
puts "global_place: ports without a buffer: [hold_port_buffers {clk apb_clk}]"

# The north strip holds three rows under about eight pins a micron, so the
# port cells there are a narrow buffer (0.324 um, 84% of the strip where the
# pins are densest), in SLVT, because each drives about 140 um of M7 over a
# partition down to the spine, where crosstalk took up to 125 ps from the
# install inputs with the LVT cell.
set block      [ord::get_db_block]
set die_height [[$block getDieArea] yMax]
set narrow     [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk apb_clk}} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set box  [$bterm getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= $die_height} {
    $inst setDoNotTouch 0
    $inst swapMaster $narrow
    $inst setDoNotTouch 1
  }
  lappend port_cells [list $inst $x $y]
}
set port_cells [lsort -integer -index 2 [lsort -integer -index 1 $port_cells]]
lassign [place_at_points $port_cells] distance farthest
puts [format "global_place: %d port cells held beside their pins, farthest %.2f um (%s)" \
  [llength $port_cells] $distance $farthest]

# The north strip is an exclusive region of its port cells and taps, so
# that placement keeps the logic that they drive in the spine.
set strip_y0 1e12
set strip_x0 1e12
set strip_x1 0
set strip_y1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [ord::microns_to_dbu [lindex [spine_box] 3]]} continue
  set strip_x0 [expr {min($strip_x0, [$box xMin])}]
  set strip_y0 [expr {min($strip_y0, [$box yMin])}]
  set strip_x1 [expr {max($strip_x1, [$box xMax])}]
  set strip_y1 [expr {max($strip_y1, [$box yMax])}]
}
set region [odb::dbRegion_create $block north_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_x0 $strip_y0 $strip_x1 $strip_y1
set strip_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= $strip_y0 && [$box yMax] <= $strip_y1 && [$box xMin] >= $strip_x0 && [$box xMax] <= $strip_x1} {
    $region addInst $inst
    incr strip_cells
  }
}
puts "global_place: $strip_cells cells in the north strip"

# Each north input's cell drives a repeater of its own, which placement
# puts beside the loads in the spine. Hold delay cells then go behind the
# repeater, among the loads, where the strip has no room for them.
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set repeaters 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk apb_clk}} continue
  if {[[$bterm getBBox] yMax] < $die_height} continue
  set port_net [$bterm getNet]
  if {[llength [$port_net getITerms]] != 1} continue
  set cell [[lindex [$port_net getITerms] 0] getInst]
  set output [$cell findITerm Y]
  set loads [$output getNet]
  set wire [odb::dbNet_create $block "[$loads getName]_strip"]
  set repeater [odb::dbInst_create $block $repeater_master "[$cell getName]_repeater"]
  $cell setDoNotTouch 0
  $output disconnect
  $output connect $wire
  $cell setDoNotTouch 1
  [$repeater findITerm A] connect $wire
  [$repeater findITerm Y] connect $loads
  $wire setDoNotTouch 1
  $repeater setDoNotTouch 1
  incr repeaters
}
puts "global_place: $repeaters north inputs with a repeater in the spine"

# ----------------------------------------------------------------------------
# Partition resets
# ----------------------------------------------------------------------------

# The four partitions' rst_n pins share the synchronized core reset with
# some 200 loads of the top, and the partitions keep ample slack behind
# them, so the repair tree could leave a pin six buffers deep and past the
# top's share of 600 ps. The pins get an inverter of their own on the reset
# register's output, whose only other loads are the top's reset inverter
# and, once stitched, the next scan flop. The inverter is dont-touch, as the
# timing repair would otherwise size it down on the slack that the
# partitions leave. Its net is left to the repair for slew.
set reset_pins [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mfc_partition" ? [$inst findITerm rst_n] : [continue]}
}]
set reset_net [[lindex $reset_pins 0] getNet]
set reset_driver [lmap iterm [$reset_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $reset_pins] != 4 || [llength $reset_driver] != 1 || ![string match INV* [[[lindex $reset_driver 0] getMaster] getName]]} {
  error "global_place: the partitions' rst_n pins are not driven by one reset inverter"
}
set register_output [[[lindex $reset_driver 0] findITerm A] getNet]
set partition_reset [odb::dbNet_create $block partition_reset_n]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_R] partition_reset_inverter]
[$inverter findITerm A] connect $register_output
[$inverter findITerm Y] connect $partition_reset
$inverter setDoNotTouch 1
foreach pin $reset_pins {
  if {[$pin getNet] ne $reset_net} { error "global_place: [[$pin getInst] getName]/rst_n is on another net" }
  $pin disconnect
  $pin connect $partition_reset
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spine is sparsely filled, so a moderate density keeps the request,
# broadcast and result groups compact without crowding the routes through it.
global_placement -timing_driven -routability_driven -density 0.55

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The case analysis on scan_en stays lifted for the design repair, so that
# scan_en gets a buffer tree by fanout and load.
estimate_parasitics -placement
repair_design
read_constraints
report_worst_slack -max
report_tns

save_stage 7_global
