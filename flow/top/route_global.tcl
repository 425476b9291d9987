# ----------------------------------------------------------------------------
# route_global.tcl  global routing and repair on its wires
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
open_stage 10_clock {SS FF}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../crosstalk_rules.tcl

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
# Scan enable is a constant under the functional case analysis, so the
# repair would pass its tree by, while sign-off holds its slew to the limit.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
repair_timing -setup
source [file dirname [info script]]/../drive_floor.tcl

# Shift paths are padded with the functional ones, as after the tree.
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells

# Input port paths are padded on the routed top alone, since padding on
# estimates stacked up to four delay cells on each of about 800 ports. The
# false path serves this repair only. Reading the constraints again keeps
# it, so it is removed by name.
set_false_path -hold -from [all_inputs]
crosstalk_terms off
repair_timing -hold -hold_margin $hold_margin_placed {*}$hold_repair_options
crosstalk_terms on
unset_path_exceptions -hold -from [all_inputs]
read_constraints

detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage 11_route_global
