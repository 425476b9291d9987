# ----------------------------------------------------------------------------
# report.tcl  timing, placement and congestion of the placed top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage 9_detail
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold  [sta::worst_slack -min]
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, $worst)}]]
puts $summary [format "setup_tns_ps %.1f" $total]
puts $summary [format "setup_worst_slack_ps %.1f" $worst]
puts $summary [format "hold_worst_slack_ps %.1f" $hold]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

check_placement -verbose
report_design_area > $reports/area.rpt

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set die [$block getDieArea]
puts $summary [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $summary "placed_cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "row_area_um2 %.1f" $rows]
puts $summary [format "spine_utilization_pct %.1f" [expr {100.0 * $area / $rows}]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# The router prints its final usage and overflow table into the stage log.
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt

close $summary
puts [read [open $reports/summary.txt]]
