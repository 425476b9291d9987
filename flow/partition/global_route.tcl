# ----------------------------------------------------------------------------
# global_route.tcl  global routes and repair on their parasitics
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage 4_1_cts {SS FF}
set_propagated_clock [all_clocks]

set reports $work/reports
file mkdir $reports

source flow/crosstalk_rules.tcl

set_global_routing_layer_adjustment M2-M6 $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup
source flow/drive_floor.tcl
unset_dont_use $hold_cells
crosstalk_terms off
repair_timing -hold -hold_margin $hold_margin_placed -max_buffer_percent $hold_buffer_share {*}$hold_repair_options
crosstalk_terms on
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage 5_1_global_route
