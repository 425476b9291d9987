# ----------------------------------------------------------------------------
# macros.tcl  SRAM placement in four subtable slices
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top  [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# Macros by master and hierarchy
# ----------------------------------------------------------------------------

# Slots in a slice: bucket banks in the top row, filters below them. The
# left column is mirrored so that both columns put their pins on the
# channel. Names keep the netlist's escapes (g_subtable\[0\]).
set slot_of   {bank0 {0 0 MY} bank1 {1 0 R0} l2 {0 1 MY} l3 {1 1 R0}}
set master_of [list bank0 $bucket_master bank1 $bucket_master l2 $filter_master l3 $filter_master]

set placements {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {g_subtable\\?\[(\d+)\\?\]\.u_subtable\.u_(bucket\.u_bank[01]|l[23]_filter)\.} $name -> subtable unit]} {
    error "macro $name ($master) has no slot in the slices"
  }
  set role [string map {bucket.u_ "" _filter ""} $unit]
  if {$master ne [dict get $master_of $role]} {
    error "macro $name is a $master, not a [dict get $master_of $role]"
  }
  lappend placements [list $inst $subtable {*}[dict get $slot_of $role]]
}

set subtables [odb::dbIntProperty_find $block subtables]
if {[llength $placements] != 4 * [$subtables getValue]} {
  error "found [llength $placements] macros for [$subtables getValue] subtables"
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Bucket banks lie flush with the north core edge and the filters just
# under them, so the only wide gaps between macros are the channels.
set bucket        [[ord::get_db] findMaster $bucket_master]
set bucket_height [ord::dbu_to_microns [$bucket getHeight]]
set macro_width   [ord::dbu_to_microns [$bucket getWidth]]
set slice_width   [expr {2 * $macro_width + $channel_width}]

# The SRAM pins are horizontal M4 stubs, and the router reaches only those
# on an M4 track, so each macro moves down until its pins lie on tracks.
set m4_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_start [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_start}]

foreach placement $placements {
  lassign $placement inst subtable column row orientation
  set master [$inst getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$core_left + $edge_strip + $subtable * $slice_width + $column * ($macro_width + $channel_width)}]
  if {$row == 0} {
    set y [expr {$core_top - $height}]
  } else {
    set y [expr {$core_top - $bucket_height - $macro_row_gap - $height}]
  }
  set pin_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
  set pin_y [expr {[ord::microns_to_dbu $y] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set y [ord::dbu_to_microns [expr {[ord::microns_to_dbu $y] - ($pin_y - $m4_start) % $m4_pitch}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A soft blockage keeps global placement out of the channels between the
# macro columns, which leaves their tracks to the pin escapes. It is not a
# partial blockage, because the legalizer clears every cell out of one. It
# stops short of the end caps at the row ends, which the legality check
# would otherwise count as cells under a blockage.
set inset [expr {$macro_halo + 0.5}]
set macro_band_bottom [expr {$core_top}]
foreach placement $placements {
  set box [[lindex $placement 0] getBBox]
  set macro_band_bottom [expr {min($macro_band_bottom, [ord::dbu_to_microns [$box yMin]])}]
}
for {set subtable 0} {$subtable < [$subtables getValue]} {incr subtable} {
  set left [expr {$core_left + $edge_strip + $subtable * $slice_width + $macro_width}]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$left + $inset}]] [ord::microns_to_dbu $macro_band_bottom] \
    [ord::microns_to_dbu [expr {$left + $channel_width - $inset}]] [ord::microns_to_dbu $core_top]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

foreach placement $placements {
  set inst [lindex $placement 0]
  set box  [$inst getBBox]
  puts [format "macro %-52s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
check_macros

save_stage 2_2_macros
