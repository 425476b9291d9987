# ----------------------------------------------------------------------------
# mfc_partition.shift.sdc  scan shift mode constraints of the partition
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top keeps the functional split of the boundary, 60% of the 10 ns shift
# cycle outside the partition.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set data_inputs [get_ports {rst_n cmd_* cfg_valid cfg_select cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay  {*}$core_clock -max 6000 $data_inputs
set_input_delay  {*}$core_clock -min 0    $data_inputs
set_output_delay {*}$core_clock -max 6000 [all_outputs]
set_output_delay {*}$core_clock -min 0    [all_outputs]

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
