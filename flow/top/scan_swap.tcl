# ----------------------------------------------------------------------------
# scan_swap.tcl  top flops replaced by their scan twins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../scan.tcl

open_stage 5_power

swap_scan_flops

global_connect
save_stage 6_scan
