# ----------------------------------------------------------------------------
# detailed_place.tcl  repair and legal placement at the slow corner
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
open_stage 3_2_stitch

estimate_parasitics -placement

# Slew, capacitance and fan-out first, scan enable included, then setup
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
check_setup_clean

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_3_detailed {def verilog}
