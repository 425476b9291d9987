# ----------------------------------------------------------------------------
# global_place.tcl  timing-driven global placement and design repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage 6_scan

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spine is sparsely filled, so a moderate density keeps the request,
# broadcast and result groups compact without crowding the routes through it.
global_placement -timing_driven -routability_driven -density 0.55

# ----------------------------------------------------------------------------
# Ports and repair
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer, which placement then moves
# towards its loads (up to 122 um from the pin on the install key). scan_en
# is held by case analysis, which is lifted for the design repair so that it
# gets a buffer tree by fanout and load.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
puts "global_place: ports without a buffer: [hold_port_buffers]"

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
report_worst_slack -max
report_tns

save_stage 7_global
