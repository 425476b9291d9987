# ----------------------------------------------------------------------------
# detail_place.tcl  legalization and timing repair of the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

load_stage 6_global

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_detail
write_def $results/placed.def
