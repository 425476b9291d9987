# ----------------------------------------------------------------------------
# mfc_top.func.sdc  functional mode constraints of the top
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival apb_clk]

# Lookup request, west edge
set lookup_inputs  [get_ports {lkp_valid lkp_key[*] lkp_tag[*]}]
set lookup_outputs [get_ports lkp_ready]
set_input_delay  {*}$core_clock -max 450 $lookup_inputs
set_input_delay  {*}$core_clock -min 0   $lookup_inputs
set_output_delay {*}$core_clock -max 450 $lookup_outputs
set_output_delay {*}$core_clock -min 0   $lookup_outputs

# Result, east edge
set result_inputs  [get_ports res_credit]
set result_outputs [get_ports {res_valid res_hit res_index[*] res_tag[*]}]
set_input_delay  {*}$core_clock -max 650 $result_inputs
set_input_delay  {*}$core_clock -min 0   $result_inputs
set_output_delay {*}$core_clock -max 650 $result_outputs
set_output_delay {*}$core_clock -min 0   $result_outputs

# Install and install completion, north edge
set install_inputs  [get_ports {ins_valid ins_op[*] ins_subtable[*] ins_key[*] ins_index[*] ins_done_ready}]
set install_outputs [get_ports {ins_ready ins_done_valid ins_done_status[*] ins_done_index[*]}]
set_input_delay  {*}$core_clock -max 400 $install_inputs
set_input_delay  {*}$core_clock -min 0   $install_inputs
set_output_delay {*}$core_clock -max 400 $install_outputs
set_output_delay {*}$core_clock -min 0   $install_outputs

# APB slave, north edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 2500 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan inputs reach only the scan pins of the flops, which scan_en holds off
# in functional operation, so they are bounded like static inputs. They are
# timed against the clock in the shift mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]

# A scan input is static in functional operation and has no hold window.
set_false_path -hold -from [get_ports {scan_in[*]}]

# Scan outputs carry nothing that the chip reads in functional operation, so
# they are bounded like static outputs. They are timed in the shift mode.
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# A scan output is not read in functional operation and has no hold window.
set_false_path -hold -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n enters a two-flop synchronizer, bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer, not the arrival time, makes the rst_n capture safe.
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n enters a two-flop synchronizer, bounded to one APB period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]

# The synchronizer, not the arrival time, makes the apb_rst_n capture safe.
set_false_path -hold -from [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# APB crossing
# ----------------------------------------------------------------------------

# The APB request and the core acknowledge cross as levels of a four-phase
# handshake, each into a two-flop synchronizer, and the address, write data
# and read data that they qualify stay unchanged for at least two cycles of
# the receiving clock. Each path into the core domain is bounded to one core
# period.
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
