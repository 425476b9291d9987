# ----------------------------------------------------------------------------
# detailed_route.tcl  detailed routing on M2 to M6
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route {SS FF}
set_propagated_clock [all_clocks]

set reports $work/reports
file mkdir $reports

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $reports/route_drc.rpt -verbose 1

save_stage 5_2_detailed_route
