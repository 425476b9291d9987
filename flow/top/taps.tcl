# ----------------------------------------------------------------------------
# taps.tcl  rows of the spine, well taps and end caps
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage 3_pins
set block [ord::get_db_block]
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The top's cells live in the spine alone. Rows beside and between the
# partitions would be too short for taps and would pull logic away from the
# spine, so only rows that keep 1.08 um from both partition rows stay.
# The exception is a strip of three rows along the north edge, under the
# install and APB pins, which holds those ports' first and last cells
# within reach of their pins. It keeps one row's height from the north
# partitions, whose obstructions start at their edge.
set clearance 1.08
set row_height 0.27
set north_y0 1e9
dict for {name box} [partition_boxes] {
  lassign $box x0 y0 x1 y1
  if {$y0 >= $spine_y1} { set north_y0 [expr {min($north_y0, $y1)}] }
}
set strip_y0 [expr {$north_y0 + $row_height}]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set north_pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[ord::dbu_to_microns [$box yMax]] >= $die_height - 0.5} {
    lappend north_pins [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
if {[llength $north_pins] == 0} { error "taps: no pin on the north edge" }
set strip_reach 12.0
set strip_x0 [expr {[tcl::mathfunc::min {*}$north_pins] - $strip_reach}]
set strip_x1 [expr {[tcl::mathfunc::max {*}$north_pins] + $strip_reach}]

set kept 0
set removed 0
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {$y0 >= $spine_y0 + $clearance - 1e-6 && $y1 <= $spine_y1 - $clearance + 1e-6} {
    incr kept
    continue
  }
  if {$y0 >= $strip_y0 - 1e-6} {
    lappend strip_rows [list [$row getName] [$row getSite] [$box yMin] [$row getOrient] [$box xMin]]
  }
  odb::dbRow_destroy $row
  incr removed
}
puts "taps: $kept rows kept in the spine, $removed removed"
if {$kept == 0} { error "taps: no row is left in the spine" }
if {[llength $strip_rows] != 3} { error "taps: [llength $strip_rows] rows in the north strip, not 3" }

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------

# The strip is made after the taps, because their halo around the
# partitions would cut it away. Its rows get a tap at each end and at most
# 20 um apart, within the tap rule of the spine's rows.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width  [$tap_master getWidth]
set tap_step   [ord::microns_to_dbu 20.0]
set taps 0
foreach strip_row $strip_rows {
  lassign $strip_row name site y orient core_x0
  set site_width [$site getWidth]
  set x0 [expr {$core_x0 + int(ceil(([ord::microns_to_dbu $strip_x0] - $core_x0) / double($site_width))) * $site_width}]
  set sites [expr {int(([ord::microns_to_dbu $strip_x1] - $x0) / $site_width)}]
  odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
  set x1 [expr {$x0 + $sites * $site_width - $tap_width}]
  set places [list $x0]
  for {set x [expr {$x0 + $tap_step}]} {$x < $x1} {incr x $tap_step} {
    lappend places [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
  }
  lappend places $x1
  foreach x $places {
    set tap [odb::dbInst_create $block $tap_master "TAP_north_strip_$taps"]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr taps
  }
}
puts [format "taps: north strip of %d rows from %.3f to %.3f um, %d taps" \
  [llength $strip_rows] $strip_x0 $strip_x1 $taps]

save_stage 4_taps
