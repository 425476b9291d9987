# ----------------------------------------------------------------------------
# mfc_top.shift.sdc  scan shift mode constraints of the top
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports from one 100 MHz source during shift, so
# the two clocks are timed together here.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival apb_clk]

# Core domain ports, the core reset and scan chains 0 to 38, which run
# through the partitions and the core-domain flops of the top
set core_inputs [get_ports {
  rst_n lkp_valid lkp_key[*] lkp_tag[*] res_credit
  ins_valid ins_op[*] ins_subtable[*] ins_key[*] ins_index[*] ins_done_ready
}]
set core_outputs [get_ports {
  lkp_ready res_valid res_hit res_index[*] res_tag[*]
  ins_ready ins_done_valid ins_done_status[*] ins_done_index[*]
}]
for {set chain 0} {$chain <= 38} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# APB domain ports, the APB reset and scan chain 39 through the APB flops
set apb_inputs  [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[39]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[39]}]
set_input_delay  {*}$apb_clock -max 4000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# APB crossing
# ----------------------------------------------------------------------------

# The scan flops keep their data pin checks while scan_en is 1, so the APB
# handshake is timed here as in the functional mode. No chain crosses between
# the clocks, so no shift path is among these.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]

# Held APB data cannot change while the core domain captures it.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Each path back into the APB domain is bounded to one core period as well.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]

# Held read data cannot change while the APB domain captures it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The hit-bit register files have a typical view only, so they are derated
# by 10% in place of 5% to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
