# ----------------------------------------------------------------------------
# port_cells.tcl  port buffers held beside their pins, both levels
# ----------------------------------------------------------------------------

# Marks the cell on every port as dont-touch, and the net between them too,
# so that later repairs neither move the cell away nor put a hold delay cell
# between it and the pin. Returns the ports that meet logic with no buffer
# between. The clocks, whose first cells are the tree roots, and ports that
# drive nothing are left out.
proc hold_port_buffers {clocks} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in $clocks || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      lappend missing $name
      continue
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
  return $missing
}

# Puts each cell of the list on the free row place nearest to its point
# (instance x y, in DBU, Manhattan from the cell's centre) and holds it
# there as FIRM, so that placement and legalization work around it. Placed
# cells that are FIRM or LOCKED are taken as taken.
proc place_at_points {cells} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [[$row getSite] getWidth] [$row getOrient]]
  }
  set used {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set worst 0
  set farthest ""
  foreach cell $cells {
    lassign $cell inst px py
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    set best_distance 1e18
    set near [lsort -real -index 0 [lmap row $rows {
      list [expr {abs([lindex $row 2] + $height / 2 - $py)}] {*}$row
    }]]
    foreach row $near {
      lassign $row dy x0 x1 y site_width row_orient
      if {$dy >= $best_distance} break
      set taken [expr {[dict exists $used $y] ? [lsort -integer -index 0 [dict get $used $y]] : {}}]
      # Free gaps of the row, each with its nearest site to the point
      set start $x0
      foreach span [concat $taken [list [list $x1 $x1]]] {
        lassign $span low high
        set gap_end [expr {$low - $width}]
        if {$gap_end >= $start} {
          set x [expr {max($start, min($gap_end, round($px - $width / 2.0)))}]
          set x [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
          if {$x > $gap_end} { set x [expr {$x - $site_width}] }
          if {$x >= $start} {
            set distance [expr {abs($x + $width / 2 - $px) + $dy}]
            if {$distance < $best_distance} {
              set best [list $x $y $row_orient]
              set best_distance $distance
            }
          }
        }
        set start [expr {max($start, $high)}]
      }
    }
    if {$best eq ""} { error "$::layout_level flow: no free row place for [$inst getName]" }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend used $y [list $x [expr {$x + $width}]]
    if {$best_distance > $worst} {
      set worst $best_distance
      set farthest [$inst getName]
    }
  }
  return [list [ord::dbu_to_microns $worst] $farthest]
}
