# ----------------------------------------------------------------------------
# pins.tcl  top-level pin placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage 2_macros
set block [ord::get_db_block]
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set centre     [expr {$die_width / 2}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Side ports within the spine
set side [format "%.3f-%.3f" [expr {$spine_y0 + 1.0}] [expr {$spine_y1 - 1.0}]]

# Lookup request, west edge
set_io_pin_constraint -region left:$side -pin_names [get_ports {lkp_*}]

# Result and scan, east edge
set_io_pin_constraint -region right:$side -pin_names [get_ports {res_* scan_*}]

# Install, APB, clocks and resets, north edge at the centre. Their wires run
# south on M7 over the channel and the inner halves of the north partitions.
set north [format "%.3f-%.3f" [expr {$centre - 64.0}] [expr {$centre + 64.0}]]
set_io_pin_constraint -region top:$north -pin_names [get_ports {ins_* apb_* rst_n apb_rst_n}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Core clock over the channel
place_pin -pin_name clk -layer M7 -location [list $centre $die_height] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_pins -hor_layers {M4 M6} -ver_layers {M7} -corner_avoidance 2.0

set counts {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$x <= 0.5} {
    set edge west
  } elseif {$x >= $die_width - 0.5} {
    set edge east
  } elseif {$y >= $die_height - 0.5} {
    set edge north
  } else {
    set edge south
  }
  dict incr counts $edge
}
puts "pins: $counts"

save_stage 3_pins
