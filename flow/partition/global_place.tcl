# ----------------------------------------------------------------------------
# global_place.tcl  timing-driven global placement at the slow corner
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
open_stage 2_6_scan
check_macros

# ----------------------------------------------------------------------------
# Port cells
# ----------------------------------------------------------------------------

# Sign-off wants a buffer on each port that switches, and the top then sees
# one drive and one load on all four copies. scan_en is held by case
# analysis, which would leave it without one, so that is lifted here.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_case_analysis 0 [get_ports scan_en]
puts "global_place: ports without a buffer: [hold_port_buffers $clock_ports]"

# Each port cell is held on the row place nearest its pin before placement.
# The scan inputs drive nothing until the chains are stitched, and get
# their cells then.
set block [ord::get_db_block]
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set box [$bterm getBBox]
  lappend port_cells [list [[lindex $iterms 0] getInst] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set port_cells [lsort -integer -index 1 $port_cells]
lassign [place_at_points $port_cells] distance farthest
puts [format "global_place: %d port cells held beside their pins, farthest %.2f um (%s)" \
  [llength $port_cells] $distance $farthest]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $place_rc_target -pad_left $place_padding -pad_right $place_padding

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_setup_clean

report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_1_global {def verilog}
