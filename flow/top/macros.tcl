# ----------------------------------------------------------------------------
# macros.tcl  partition and hit-bit macro placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage 1_floorplan
set block [ord::get_db_block]

set master [[ord::get_db] findMaster mfc_partition]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The pins of a partition lie on its south edge. The north row turns them
# down to the spine (R0, MY) and the south row up (MX, R180), so the mirrored
# copies meet the spine with the same pin order. Each broadcast register copy
# drives one column, so a column holds one pair.
set west_x  $margin_x
set east_x  [expr {$margin_x + $width + $channel}]
set south_y $margin_y
set north_y [expr {$margin_y + $height + $spine}]
set places [dict create \
  u_partition0 [list $west_x $north_y R0] \
  u_partition1 [list $west_x $south_y MX] \
  u_partition2 [list $east_x $north_y MY] \
  u_partition3 [list $east_x $south_y R180]]

set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mfc_partition"} { lappend found [$inst getName] }
}
if {[lsort $found] ne [lsort [dict keys $places]]} {
  error "macros: partitions [lsort $found] do not match the plan [dict keys $places]"
}

dict for {name place} $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Hit-bit macros
# ----------------------------------------------------------------------------

# The two register files stand back to back at the east end of the spine.
# The west one faces the merge and register logic (R0), the east one faces
# the result port (MY), and both leave room for the output registers east
# of them.
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend regfiles [$inst getName] }
}
set regfiles [lsort $regfiles]
if {[llength $regfiles] != 2} { error "macros: [llength $regfiles] hit-bit macros found, not 2" }

set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width  [ord::dbu_to_microns [$regfile getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile getHeight]]

# Result room  east of the pair, for the output registers and hit-bit logic
set result_room 40.0
set die_width   [ord::dbu_to_microns [[$block getDieArea] xMax]]
set spine_low   [expr {$margin_y + $height}]
set regfile_y   [expr {$spine_low + ($spine - $regfile_height) / 2}]
# The pins are 24 nm squares on M4 whose centres lie 12 nm off a multiple of
# 48 nm from the macro's corner. A corner on the 48 nm grid puts every pin on
# an M4 track, without which the mirrored copy has no pin access.
set regfile_y   [expr {round($regfile_y / 0.048) * 0.048}]
set regfile_x   [expr {$die_width - $margin_x - $result_room - 2 * $regfile_width}]
set regfile_x   [expr {round($regfile_x / 0.054) * 0.054}]

place_macro -macro_name [lindex $regfiles 0] -location [list $regfile_x $regfile_y] -orientation R0 -exact
# The mirrored copy stands half an M3 pitch (18 nm) further east. Its pins
# then hold no M3 track and are entered along M4, where vias from M3 crowded
# the macro's own M4 supply straps and left 220 routing violations at its
# edge.
set mirror_offset 0.018
place_macro -macro_name [lindex $regfiles 1] \
  -location [list [expr {$regfile_x + $regfile_width + $mirror_offset}] $regfile_y] -orientation MY -exact
foreach name $regfiles {
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

dict for {name box} [partition_boxes] {
  puts "macros: $name at $box [[$block findInst $name] getOrient]"
}
foreach name $regfiles {
  set box [[$block findInst $name] getBBox]
  puts [format "macros: %s at %.3f %.3f %.3f %.3f %s" $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] \
    [[$block findInst $name] getOrient]]
}

save_stage 2_macros
