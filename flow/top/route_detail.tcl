# ----------------------------------------------------------------------------
# route_detail.tcl  detailed routing of the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
open_stage 11_route_global {SS FF}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

route_to_clean $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage 12_route_detail

extract_to_spef $results/12_route_detail.spef
report_worst_slack -max
report_tns
report_worst_slack -min
