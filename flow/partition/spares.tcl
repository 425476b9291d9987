# ----------------------------------------------------------------------------
# spares.tcl  spare cell clusters of the placed partition
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
source flow/spare_cells.tcl
open_stage 3_3_detailed

spare_place $spare_units $spare_cover_radius $spare_control_copies $spare_cover_copies 0

check_setup_clean
save_stage 3_4_spares {def verilog}
