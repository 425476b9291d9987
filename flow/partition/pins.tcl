# ----------------------------------------------------------------------------
# pins.tcl  partition pins on the south edge, facing the spine
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_left  [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set middle    [expr {($die_left + $die_right) / 2}]
set width     [expr {$die_right - $die_left}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_full_name $port}
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The key takes the middle of the edge, with the clock at its centre. The
# command, reset and configuration inputs lie west of it and the answer and
# read data east of it, so the slot runs from west to east as it does in the
# spine. Scan ports take the two ends.
set key_left  [expr {$middle - $key_share * $width / 2}]
set key_right [expr {$middle + $key_share * $width / 2}]
set end_strip [expr {0.05 * $width}]

set west_inputs [concat [port_names rst_n] [port_names cmd_valid] [port_names cmd_op*] \
  [port_names cmd_select] [port_names cmd_subtable*] [port_names cmd_index*] \
  [port_names cfg_valid] [port_names cfg_select] [port_names cfg_write] \
  [port_names cfg_addr*] [port_names cfg_wdata*]]
set east_outputs [concat [port_names rsp_*] [port_names cfg_rdata*]]

set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [port_names cmd_key*] -region bottom:$key_left-$key_right
set_io_pin_constraint -pin_names $west_inputs -region bottom:[expr {$die_left + $end_strip}]-$key_left
set_io_pin_constraint -pin_names $east_outputs -region bottom:$key_right-[expr {$die_right - $end_strip}]
set_io_pin_constraint -pin_names [concat [port_names scan_en] [port_names scan_in*]] \
  -region bottom:$die_left-[expr {$die_left + $end_strip}]
set_io_pin_constraint -pin_names [port_names scan_out*] \
  -region bottom:[expr {$die_right - $end_strip}]-$die_right

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_pins -hor_layers M4 -ver_layers $pin_layer -exclude top:* -exclude left:* -exclude right:*

save_stage 2_3_pins
