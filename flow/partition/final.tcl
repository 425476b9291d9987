# ----------------------------------------------------------------------------
# final.tcl  filler, checks and hand-off views
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage 5_3_eco
set_propagated_clock [all_clocks]

set reports $work/reports
file mkdir $reports

filler_placement $fill_cells
global_connect
check_placement -verbose

set missing [hold_port_buffers $clock_ports]
if {[llength $missing]} { error "final: [llength $missing] ports meet logic with no buffer: $missing" }

tee -file $reports/final_drc.txt [list drt::check_drc -output_file $reports/final_drc.rpt]
tee -file $reports/final_area.txt {report_design_area}
tee -file $reports/final_cells.txt {report_cell_usage -verbose}

save_stage 6_final {def verilog}
