# ----------------------------------------------------------------------------
# global_place.tcl  timing-driven global placement and design repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

load_stage 5_power

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spine is sparsely filled, so a moderate density keeps the request,
# broadcast and result groups compact without crowding the routes through it.
global_placement -timing_driven -routability_driven -density 0.55

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns

save_stage 6_global
