# ----------------------------------------------------------------------------
# eco.tcl  last timing repairs on the routed partition
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage 5_2_detailed_route {SS FF}
set_propagated_clock [all_clocks]

set reports $work/reports
file mkdir $reports

# The extraction is read into each corner. The constraints are read again
# afterwards, so that the port budgets count from the routed mean clock
# arrival, as sign-off reads them.
proc routed_slacks {} {
  global work
  extract_to_spef $work/5_3_eco.spef {SS FF}
  read_constraints
  set_propagated_clock [all_clocks]
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
  puts [format "eco: setup %.1f ps, hold %.1f ps" $setup $hold]
  list $setup $hold
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# A setup miss or hold under its margin starts a round. Repair cells are
# placed, the touched nets are routed again, and every other wire stays.
lassign [routed_slacks] setup hold
if {$setup < 0 || $hold < $hold_margin_routed} {
  global_route -start_incremental
  repair_timing -setup
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $crosstalk_hold_margin -max_buffer_percent $hold_buffer_share {*}$hold_repair_options

  # SRAM inputs alone: every input of a standard cell and every output port
  # is left out of this pass.
  set other_pins [get_pins -of_objects [get_cells -filter "ref_name !~ fakeram*"] -filter "direction == input"]
  set_false_path -hold -to $other_pins
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $macro_hold_margin -max_buffer_percent $hold_buffer_share {*}$hold_repair_options
  unset_path_exceptions -hold -to $other_pins
  unset_path_exceptions -hold -to [all_outputs]
  read_constraints
  set_propagated_clock [all_clocks]
  crosstalk_terms off
  repair_timing -hold -hold_margin $hold_margin_routed -max_buffer_percent $hold_buffer_share {*}$hold_repair_options
  crosstalk_terms on
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $reports/eco_drc.rpt -verbose 1
  lassign [routed_slacks] setup hold
}

tee -file $reports/routed_setup.txt {report_checks -path_delay max -group_path_count 10 -digits 1}
tee -file $reports/routed_hold.txt {report_checks -path_delay min -group_path_count 10 -digits 1}

save_stage 5_3_eco
