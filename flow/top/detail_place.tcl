# ----------------------------------------------------------------------------
# detail_place.tcl  legalization and timing repair of the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage 8_stitch

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design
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

save_stage 9_detail
write_def $results/placed.def
