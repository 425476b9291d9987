# ----------------------------------------------------------------------------
# spare_cells.tcl  spare cell clusters of both levels
# ----------------------------------------------------------------------------

# Every spare's instance name begins with this prefix. The scan scripts, the
# checks and the cell count find the spares by it.
set spare_prefix spare_

# ----------------------------------------------------------------------------
# Cluster mix
# ----------------------------------------------------------------------------

# Master, count in one copy of the mix, and the level to which its inputs
# are tied. Each gate is tied to the level at which the kit's TT Liberty
# gives it the lower leakage (a NAND2 leaks 54 pW with both inputs low and
# 101 pW with both high, a NOR2 31 pW high against 97 pW low). The flop's D,
# SI and SE are tied low, so that it never leaves functional mode.
set spare_mix {
  INVx2_ASAP7_75t_R    1  1
  BUFx2_ASAP7_75t_R    1  0
  NAND2x1_ASAP7_75t_R  1  0
  NOR2x1_ASAP7_75t_R   1  1
  AOI22x1_ASAP7_75t_R  1  1
  OAI22x1_ASAP7_75t_R  1  1
  XOR2x1_ASAP7_75t_R   1  1
  AO22x1_ASAP7_75t_R   1  1
  SDFHx1_ASAP7_75t_R   1  0
}
set spare_flop_pins {D SI SE}
set spare_tie_cells {0 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R}

# Inputs on one tie cell. The kit's tie cells carry no capacitance limit,
# and 18 inputs load a tie output with about 20 fF, wire included.
set spare_tie_fanout 18

# Cell and row positions are gathered on a grid of this pitch (um) before the
# clusters are chosen.
set spare_bin 4.0

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc spare_is_spare {inst} {
  string match "$::spare_prefix*" [$inst getName]
}

# Logic cells are every placed standard cell but fill, taps, end caps, decap
# and the spares themselves.
proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {[regexp {SPACER|WELLTAP|ENDCAP|DECAP|ANTENNA} [$master getType]]} { return 0 }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { return 0 }
  expr {![spare_is_spare $inst]}
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_key {x y} {
  set bin $::spare_bin
  return "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]"
}

# Grid points that hold a logic cell's centre: key -> {x y}
proc spare_logic_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is_logic $inst]} continue
    lassign [spare_centre $inst] x y
    set key [spare_key $x $y]
    if {[dict exists $points $key]} continue
    lassign [split $key ,] i j
    dict set points $key [list [expr {($i + 0.5) * $::spare_bin}] [expr {($j + 0.5) * $::spare_bin}]]
  }
  return $points
}

# Places where a cluster can stand: points along the middle of every row,
# one for each grid point that a row crosses.
proc spare_row_points {} {
  set points {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y  [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set x [expr {$x0 + 1.0}]} {$x < $x1 - 1.0} {set x [expr {$x + $::spare_bin / 2}]} {
      set key [spare_key $x $y]
      if {![dict exists $points $key]} { dict set points $key [list $x $y] }
    }
  }
  if {![dict size $points]} { error "spares: the level has no rows" }
  return $points
}

# Signal pin centres of the level's ports: name -> {x y}
proc spare_port_points {} {
  set points {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    dict set points [$bterm getName] [list \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

# Median point of each unit's cells, found by instance name: units holds
# {unit clock pattern} triples, and the result maps a label to {x y count
# clock}. A pattern that captures a generate index gives one point for
# each index. A unit that matches no cell is an error, so that a renamed
# register cannot drop its cluster unseen.
proc spare_unit_points {units} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is_logic $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit clock pattern} $units {
      if {![regexp $pattern $name -> index]} continue
      set label [string trim "$unit $index"]
      dict lappend members $unit $label [spare_centre $inst]
    }
  }
  set points {}
  foreach {unit clock pattern} $units {
    if {![dict exists $members $unit]} { error "spares: no cell matches unit $unit ($pattern)" }
    set groups {}
    foreach {label centre} [dict get $members $unit] {
      dict lappend groups $label $centre
    }
    foreach label [lsort -dictionary [dict keys $groups]] {
      set cells [dict get $groups $label]
      set xs [lsort -real [lmap cell $cells {lindex $cell 0}]]
      set ys [lsort -real [lmap cell $cells {lindex $cell 1}]]
      set middle [expr {[llength $cells] / 2}]
      dict set points $label [list [lindex $xs $middle] [lindex $ys $middle] [llength $cells] $clock]
    }
  }
  return $points
}

proc spare_nearest {points x y} {
  set best ""
  set distance inf
  dict for {key point} $points {
    lassign $point px py
    set here [expr {abs($px - $x) + abs($py - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $point
    }
  }
  return [lrange $best 0 1]
}

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------

# Greedy cover: targets is a list of {x y radius}, places a dict of row
# points, and chosen the clusters already fixed. Each round takes the row
# point that reaches the most uncovered targets, until every target that
# some row point can reach is covered. A point whose targets all lie within
# reach of other clusters is then dropped, the latest first. Distances are
# Manhattan. Returns the new points and the targets that no row point
# reaches.
proc spare_cover {targets places chosen} {
  set bin $::spare_bin
  set reach {}
  set gain {}
  set covered {}
  set index 0
  foreach target $targets {
    lassign $target x y radius
    set span [expr {int(ceil($radius / $bin)) + 1}]
    lassign [split [spare_key $x $y] ,] i j
    set near {}
    for {set di -$span} {$di <= $span} {incr di} {
      set rest [expr {$span - abs($di)}]
      for {set dj -$rest} {$dj <= $rest} {incr dj} {
        set key "[expr {$i + $di}],[expr {$j + $dj}]"
        if {![dict exists $places $key]} continue
        lassign [dict get $places $key] px py
        if {abs($px - $x) + abs($py - $y) <= $radius} { lappend near $key }
      }
    }
    dict set reach $index $near
    set done 0
    foreach point $chosen {
      lassign $point px py
      if {abs($px - $x) + abs($py - $y) <= $radius} { set done 1; break }
    }
    dict set covered $index $done
    if {!$done} {
      foreach key $near { dict incr gain $key }
    }
    incr index
  }

  # Greedy rounds
  set added {}
  while {1} {
    set best ""
    set most 0
    foreach key [lsort -dictionary [dict keys $gain]] {
      if {[dict get $gain $key] > $most} {
        set most [dict get $gain $key]
        set best $key
      }
    }
    if {$best eq ""} break
    lassign [dict get $places $best] px py
    lappend added [list $px $py]
    set index 0
    foreach target $targets {
      if {![dict get $covered $index]} {
        lassign $target x y radius
        if {abs($px - $x) + abs($py - $y) <= $radius} {
          dict set covered $index 1
          foreach key [dict get $reach $index] { dict incr gain $key -1 }
        }
      }
      incr index
    }
  }

  # Redundant points
  set points [concat $chosen $added]
  set count {}
  set index 0
  foreach target $targets {
    lassign $target x y radius
    set within {}
    set position 0
    foreach point $points {
      lassign $point px py
      if {abs($px - $x) + abs($py - $y) <= $radius} { lappend within $position }
      incr position
    }
    dict set count $index $within
    incr index
  }
  set dropped {}
  for {set position [expr {[llength $points] - 1}]} {$position >= [llength $chosen]} {incr position -1} {
    set needed 0
    dict for {index within} $count {
      set others [lsearch -all -inline -not -exact $within $position]
      set others [lmap other $others {expr {$other in $dropped ? [continue] : $other}}]
      if {$position in $within && ![llength $others]} { set needed 1; break }
    }
    if {!$needed} { lappend dropped $position }
  }
  set kept {}
  set position [llength $chosen]
  foreach point $added {
    if {$position ni $dropped} { lappend kept $point }
    incr position
  }

  set missed {}
  set index 0
  foreach target $targets {
    if {![dict get $covered $index]} { lappend missed $target }
    incr index
  }
  list $kept $missed
}

# ----------------------------------------------------------------------------
# Cluster cells
# ----------------------------------------------------------------------------

# Creates one cluster of the mix, copies times over, at a point in um. Gates
# and tie cells are held with dont_touch against the repairs. The flops are
# left free, because the tree builder stops on a dont_touch sink, and their
# clock pins go on the ungated clock net.
proc spare_cluster {cluster x y copies clock_net {flops 1}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  set created {}
  set tied {0 {} 1 {}}

  foreach {name count level} $::spare_mix {
    if {!$flops && [string match SDF* $name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    regsub {_ASAP7_75t_\w+$} $name {} kind
    for {set copy 0} {$copy < $count * $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master "$::spare_prefix${cluster}_${kind}_$copy"]
      $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend created $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $name]} {
          if {$pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$pin in $::spare_flop_pins} {
            dict lappend tied 0 $iterm
          } else {
            error "spares: $name pin $pin has no tie rule"
          }
        } else {
          dict lappend tied $level $iterm
        }
      }
    }
  }

  # Tie cells, each for up to spare_tie_fanout inputs of one level
  foreach level {0 1} {
    set pins [dict get $tied $level]
    set name [dict get $::spare_tie_cells $level]
    set master [$db findMaster $name]
    regsub {_ASAP7_75t_\w+$} $name {} kind
    set word [expr {$level ? "high" : "low"}]
    for {set first 0; set copy 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout; incr copy} {
      set tie [odb::dbInst_create $block $master "$::spare_prefix${cluster}_${kind}_$copy"]
      set net [odb::dbNet_create $block "$::spare_prefix${cluster}_tie_${word}_$copy"]
      $tie setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $tie setPlacementStatus PLACED
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend created $tie
    }
  }

  foreach inst $created {
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  return $created
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The exclusive region whose box holds a point in um, or an empty string
proc spare_region_at {x y} {
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { return $region }
    }
  }
  return ""
}

# Only the spares move: every other placed cell is locked while the
# legalizer finds the spares their sites, and freed again afterwards.
proc spare_legalize {spares} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![spare_is_spare $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Largest distance (um) from a cluster's point to one of its cells
proc spare_spread {cells x y} {
  set widest 0.0
  foreach inst $cells {
    lassign [spare_centre $inst] cx cy
    set widest [expr {max($widest, abs($cx - $x) + abs($cy - $y))}]
  }
  return $widest
}

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

# Places the clusters of a level: one beside each control unit with
# control_copies of the mix, then as few as cover every logic cell within
# radius with cover_copies, their flops on clk. With port_offset above zero,
# every port pin is a target as well, at radius less port_offset, because a
# port's first or last cell may stand that far from its pin. Pins that no
# row reaches are reported and left, while a cell that no row reaches is an
# error.
proc spare_place {units radius control_copies cover_copies port_offset} {
  set block [ord::get_db_block]
  set places [spare_row_points]

  # Clusters beside the control units
  set clusters {}
  dict for {label point} [spare_unit_points $units] {
    lassign $point x y count clock
    lassign [spare_nearest $places $x $y] px py
    lappend clusters [list $label $px $py $control_copies $clock]
    puts [format "spares: %s, %d registers around (%.1f, %.1f)" $label $count $x $y]
  }

  # Clusters over the cell area and at the pins
  set targets {}
  dict for {key point} [spare_logic_points] {
    lassign $point x y
    lappend targets [list $x $y $radius]
  }
  if {$port_offset > 0} {
    dict for {port point} [spare_port_points] {
      lappend targets [list {*}$point [expr {$radius - $port_offset}] $port]
    }
  }
  lassign [spare_cover $targets $places [lmap cluster $clusters {lrange $cluster 1 2}]] added missed
  set pins {}
  foreach target $missed {
    if {[llength $target] < 4} { error "spares: a cell position at ([lindex $target 0], [lindex $target 1]) lies beyond every row point" }
    lappend pins [lindex $target 3]
  }
  if {[llength $pins]} {
    set buses {}
    foreach pin $pins {
      regsub {\[\d+\]$} $pin {} bus
      dict incr buses $bus
    }
    puts "spares: [llength $pins] port pins lie beyond every row point: [join [lmap {bus count} $buses {string cat "$bus $count"}] {, }]"
  }
  foreach point $added {
    lappend clusters [list cover {*}$point $cover_copies clk]
  }

  # Cells. A cluster that stands in an exclusive region (the top's north
  # strip of port cells) joins that region, and has no flops, so that no
  # clock leaf has to reach it.
  set spares {}
  set members {}
  set index 0
  foreach cluster $clusters {
    lassign $cluster label x y copies clock
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "spares: no clock net $clock" }
    set region [spare_region_at $x $y]
    set created [spare_cluster [format %02d $index] $x $y $copies [$port getNet] [expr {$region eq ""}]]
    if {$region ne ""} {
      foreach inst $created { $region addInst $inst }
    }
    lappend spares {*}$created
    lappend members $created
    incr index
  }
  global_connect
  spare_legalize $spares

  set index 0
  foreach cluster $clusters created $members {
    lassign $cluster label x y copies clock
    puts [format "spares: cluster %02d of %d cells at (%.1f, %.1f), %s, flops on %s, within %.1f um" \
      $index [llength $created] $x $y $label $clock [spare_spread $created $x $y]]
    incr index
  }
  puts "spares: [llength $spares] cells in [llength $clusters] clusters"
}
