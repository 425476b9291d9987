# ----------------------------------------------------------------------------
# fill.tcl  filler cells and the final views of the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
open_stage 14_eco_shift

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Rows hold cells of every threshold voltage, and each needs fillers of its own
# implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set missing [hold_port_buffers {clk apb_clk}]
if {[llength $missing]} { error "fill: [llength $missing] ports meet logic with no buffer: $missing" }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

save_stage 15_fill
write_def $results/final.def
write_verilog $results/final.v
