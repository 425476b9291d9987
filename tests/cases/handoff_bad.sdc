# ----------------------------------------------------------------------------
# handoff_bad.sdc  partition hand-off SDC with a misspelt reference pin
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

set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]

set command_inputs [get_ports {rst_n cmd_valid cmd_op[*] cmd_select cmd_subtable[*] cmd_key[*] cmd_index[*]}]
set_input_delay -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -max 600 $command_inputs
set_input_delay -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -min 0   $command_inputs

set config_inputs  [get_ports {cfg_valid cfg_select cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_rdata[*]}]
set_input_delay  -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -max 600 $config_inputs
set_input_delay  -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -min 0   $config_inputs
set_output_delay -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -max 600 $config_outputs
set_output_delay -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -min 0   $config_outputs

# The clock pin is misspelt here, as CKL.
set answer_outputs [get_ports {rsp_valid rsp_hit rsp_rank[*] rsp_index[*] rsp_status[*]}]
set_output_delay -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CKL}] -max 600 $answer_outputs
set_output_delay -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -min 0   $answer_outputs

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -max 600 $scan_inputs
set_input_delay  -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -min 0   $scan_inputs
set_output_delay -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -max 600 $scan_outputs
set_output_delay -clock clk -reference_pin [get_pins {g_key[9].key_word[6]$_DFF_P_/CLK}] -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
