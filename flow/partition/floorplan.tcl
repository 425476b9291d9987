# ----------------------------------------------------------------------------
# floorplan.tcl  partition outline sized from the synthesized netlist
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set macro_area 0.0
set cell_area  0.0
set banks      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $bucket_master} { incr banks }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Width from the slices, height from the starting utilization. Each subtable
# has two bucket banks.
set subtables   [expr {$banks / 2}]
set macro_width [ord::dbu_to_microns [[[ord::get_db] findMaster $bucket_master] getWidth]]
set slice_width [expr {2 * $macro_width + $channel_width}]
set core_width  [expr {$subtables * $slice_width + 2 * $edge_strip}]
set core_height [expr {($macro_area + $cell_area) / $utilization / $core_width}]

set sites [expr {int(ceil($core_width / $site_width))}]
set rows  [expr {int(ceil($core_height / $row_height))}]

# The bucket banks lie flush with the north core edge, and their M4 pins
# must fall on M4 tracks, so rows are added until the core's top edge does.
set bucket    [[ord::get_db] findMaster $bucket_master]
set pin_box   [lindex [[lindex [[$bucket findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_depth [ord::dbu_to_microns [expr {[$bucket getHeight] - ([$pin_box yMin] + [$pin_box yMax]) / 2}]]
lassign $m4_tracks m4_offset m4_pitch
proc off_track {y offset pitch} {
  set steps [expr {($y - $offset) / $pitch}]
  expr {abs($steps - round($steps)) > 1e-6}
}
while {[off_track [expr {$die_margin + $rows * $row_height - $pin_depth}] $m4_offset $m4_pitch]} {
  incr rows
}
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set die_width  [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set core_top   [expr {$die_margin + $core_height}]
set core_right [expr {$die_margin + $core_width}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin $core_right $core_top]
source $kit/openRoad/make_tracks.tcl

# Starting utilization, kept with the design for the floorplan check
set start [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block start_utilization $start
odb::dbIntProperty_create    $block subtables $subtables

puts [format "floorplan: %d subtables, core %.3f x %.3f um, die %.3f x %.3f um" \
  $subtables $core_width $core_height $die_width $die_height]
puts [format "floorplan: macros %.1f um2, cells %.1f um2, utilization %.1f%%" \
  $macro_area $cell_area [expr {100 * $start}]]

save_stage 2_1_floorplan
