# ----------------------------------------------------------------------------
# taps.tcl  row cutting and well taps, channel rows included
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
open_stage 2_3_pins

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]

# Rows stop one halo short of every macro.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Coverage of every row
# ----------------------------------------------------------------------------

# The tap step can leave short rows beside a macro without a tap, as in the
# 12 um channels and the edge strips, so every row is measured here and any
# stretch farther than the tap distance from a tap of its own row gets one.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

set reach [ord::microns_to_dbu $tap_distance]
set tap_width [$master getWidth]
set added 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set left  [$box xMin]
  set right [$box xMax]
  set step  [$row getSpacing]
  set taps  [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
  set taps  [lsort -integer [lmap x $taps {expr {$x >= $left && $x <= $right ? $x : [continue]}}]]

  # Points of the row that no tap reaches, walked from west to east
  set covered $left
  set wanted {}
  foreach x [concat $taps [list [expr {$right + 2 * $reach}]]] {
    while {$x - $reach > $covered} {
      set place [expr {min($covered + $reach, $right - $tap_width / 2)}]
      lappend wanted $place
      set covered [expr {$place + $reach}]
    }
    set covered [expr {max($covered, $x + $reach)}]
    if {$covered >= $right} break
  }

  foreach center $wanted {
    set x [expr {$left + (($center - $tap_width / 2 - $left) / $step) * $step}]
    set x [expr {max($left, min($x, $right - $tap_width))}]
    set tap [odb::dbInst_create $block $master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "taps: $added added where the tap step left rows uncovered"

save_stage 2_4_taps
