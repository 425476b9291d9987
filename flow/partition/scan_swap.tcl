# ----------------------------------------------------------------------------
# scan_swap.tcl  flops replaced by their scan twins
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
source flow/scan.tcl
open_stage 2_5_power

swap_scan_flops

global_connect
save_stage 2_6_scan def
