# ----------------------------------------------------------------------------
# mfc_partition.func.sdc  functional mode constraints of the partition
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every input enters a register and every output leaves one. The top takes
# 60% of the cycle on each side of the boundary, 600 ps outside.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Command slot and reset, from the broadcast registers of the spine
set command_inputs [get_ports {rst_n cmd_valid cmd_op[*] cmd_select cmd_subtable[*] cmd_key[*] cmd_index[*]}]
set_input_delay {*}$core_clock -max 600 $command_inputs
set_input_delay {*}$core_clock -min 0   $command_inputs

# Configuration access
set config_inputs  [get_ports {cfg_valid cfg_select cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_rdata[*]}]
set_input_delay  {*}$core_clock -max 600 $config_inputs
set_input_delay  {*}$core_clock -min 0   $config_inputs
set_output_delay {*}$core_clock -max 600 $config_outputs
set_output_delay {*}$core_clock -min 0   $config_outputs

# Answer, to the merge at the east end of the spine
set answer_outputs [get_ports {rsp_valid rsp_hit rsp_rank[*] rsp_index[*] rsp_status[*]}]
set_output_delay {*}$core_clock -max 600 $answer_outputs
set_output_delay {*}$core_clock -min 0   $answer_outputs

# Scan chain ends
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock -max 600 $scan_inputs
set_input_delay  {*}$core_clock -min 0   $scan_inputs
set_output_delay {*}$core_clock -max 600 $scan_outputs
set_output_delay {*}$core_clock -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they are derated by 10% in
# place of 5% to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
