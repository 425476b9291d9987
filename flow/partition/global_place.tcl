# ----------------------------------------------------------------------------
# global_place.tcl  timing-driven global placement at the slow corner
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
open_stage 2_6_scan
check_macros

# Sign-off wants a buffer on each port that switches, and the top then sees
# one drive and one load on all four copies.
buffer_ports -inputs -outputs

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
