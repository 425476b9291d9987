# ----------------------------------------------------------------------------
# spare_reach.tcl  spare cell counts and reach of a level
# ----------------------------------------------------------------------------

foreach name {CHECK_LEVEL CHECK_DB CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "spare_reach: $name is not set" }
}
set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set out      $::env(CHECK_OUT)
if {$level ni {mfc_partition mfc_top}} { error "spare_reach: unknown level $level" }
if {![file isfile $database]} { error "spare_reach: no database $database" }
file mkdir $out
set_thread_count 4

source flow/spare_cells.tcl

# Limits of the specification (Spare cells)
set reach_limit  40.0
set share_range  {1.5 3.0}
set port_offset  10.0

read_db $database
set block [ord::get_db_block]
set failed 0

proc verdict {ok item text} {
  global failed level
  puts [format "spare_reach: %-4s %-13s %-8s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $item $text]
  if {!$ok} { incr failed }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Spares by cluster and kind. The distance is taken to gates and flops,
# which a metal change connects, and not to tie cells.
set kinds {gate 0 flop 0 tie 0}
set clusters {}
set logic {}
foreach inst [$block getInsts] {
  if {[spare_is_spare $inst]} {
    set name [$inst getName]
    if {![regexp "^$spare_prefix\(\\d+\)_" $name -> cluster]} { error "spare_reach: $name names no cluster" }
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      dict incr kinds tie
      continue
    }
    dict incr kinds [expr {[string match SDF* $master] ? "flop" : "gate"}]
    lassign [spare_centre $inst] x y
    dict lappend clusters $cluster [list $x $y]
  } elseif {[spare_is_logic $inst]} {
    lappend logic [list [$inst getName] {*}[spare_centre $inst]]
  }
}
set spares [tcl::mathop::+ {*}[dict values $kinds]]
set placed [expr {[llength $logic] + $spares}]
if {$placed == 0} { error "spare_reach: $database holds no placed cells" }
puts [format "spare_reach: %s %d spares in %d clusters: %d gates, %d flops, %d tie cells" $level $spares \
  [dict size $clusters] [dict get $kinds gate] [dict get $kinds flop] [dict get $kinds tie]]

set share [expr {100.0 * $spares / $placed}]
lassign $share_range low high
verdict [expr {$share >= $low && $share <= $high}] share \
  [format "%.2f%% of %d placed cells, limits %.1f%% to %.1f%%" $share $placed $low $high]
if {![dict size $clusters]} {
  verdict 0 reach "no spare gate or flop"
  error "spare_reach: $level failed"
}

# ----------------------------------------------------------------------------
# Nearest cluster
# ----------------------------------------------------------------------------

# The bounding box of each cluster bounds the distance to its cells from
# below, so only clusters whose box lies nearer than the second best found
# so far are searched cell by cell.
set boxes {}
dict for {cluster cells} $clusters {
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  lappend boxes [list $cluster [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Nearest and second nearest cluster of a point: {cluster distance cluster distance}
proc nearest_two {x y} {
  global boxes clusters
  set bounds {}
  foreach box $boxes {
    lassign $box cluster x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    lappend bounds [list $cluster [expr {$dx + $dy}]]
  }
  set first  {"" inf}
  set second {"" inf}
  foreach bound [lsort -real -index 1 $bounds] {
    lassign $bound cluster lower
    if {$lower >= [lindex $second 1]} break
    set distance inf
    foreach cell [dict get $clusters $cluster] {
      lassign $cell cx cy
      set distance [expr {min($distance, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$distance < [lindex $first 1]} {
      set second $first
      set first [list $cluster $distance]
    } elseif {$distance < [lindex $second 1]} {
      set second [list $cluster $distance]
    }
  }
  concat $first $second
}

# ----------------------------------------------------------------------------
# Scratch copy without one cluster
# ----------------------------------------------------------------------------

# For the check's own bad case: the cluster whose loss leaves some cell
# farthest from the others is removed, and the copy is written.
if {[info exists ::env(CHECK_REMOVE_OUT)] && $::env(CHECK_REMOVE_OUT) ne ""} {
  set loss {}
  foreach cell $logic {
    lassign $cell name x y
    lassign [nearest_two $x $y] cluster distance - second
    if {![dict exists $loss $cluster] || $second > [dict get $loss $cluster]} { dict set loss $cluster $second }
  }
  set worst [lindex [lsort -real -decreasing -stride 2 -index 1 $loss] 0]
  set nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] "$spare_prefix${worst}_*"]
  foreach name $nets {
    [$block findNet $name] setDoNotTouch 0
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match "$spare_prefix${worst}_*" [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach name $nets {
    odb::dbNet_destroy [$block findNet $name]
  }
  write_db $::env(CHECK_REMOVE_OUT)
  puts [format "spare_reach: %s cluster %s removed (%d cells), its farthest cell %.1f um from the next" \
    $level $worst $removed [dict get $loss $worst]]
  exit 0
}

# ----------------------------------------------------------------------------
# Reach of every logic cell
# ----------------------------------------------------------------------------

set farthest {"" 0 0 "" -1}
set beyond 0
set sink [open $out/$level.reach.tsv w]
puts $sink "cell\tx\ty\tcluster\tdistance"
foreach cell $logic {
  lassign $cell name x y
  lassign [nearest_two $x $y] cluster distance
  puts $sink [format "%s\t%.3f\t%.3f\t%s\t%.3f" $name $x $y $cluster $distance]
  if {$distance > $reach_limit} { incr beyond }
  if {$distance > [lindex $farthest 4]} { set farthest [list $name $x $y $cluster $distance] }
}
close $sink
lassign $farthest name x y cluster distance
puts [format "spare_reach: %s farthest logic cell %s at (%.1f, %.1f), %.1f um from cluster %s" \
  $level $name $x $y $distance $cluster]
verdict [expr {$beyond == 0}] reach [format "%d of %d logic cells beyond %.0f um, farthest %.1f um" \
  $beyond [llength $logic] $reach_limit $distance]

# ----------------------------------------------------------------------------
# Port cells at their pins
# ----------------------------------------------------------------------------

# A port's first or last cell is to stand within 10 um of its pin, so a pin
# farther than 30 um from every spare leaves that cell out of reach once it
# is there. These are listed, and judged only as the cells themselves.
set sink [open $out/$level.ports.tsv w]
puts $sink "port\tedge\tx\ty\tdistance\tcells"
set die [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set edges {}
dict for {port point} [spare_port_points] {
  lassign $point x y
  lassign [nearest_two $x $y] cluster distance
  if {$distance + $port_offset <= $reach_limit} continue
  set edge [expr {$x < 1.0 ? "west" : ($x > $width - 1.0 ? "east" : ($y > $height - 1.0 ? "north" : "south"))}]
  dict incr edges $edge
  set cells {}
  set bterm [$block findBTerm $port]
  if {[$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend cells [[$iterm getInst] getName]
    }
  }
  puts $sink [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $port $edge $x $y $distance [join $cells " "]]
}
close $sink
set listed [expr {[dict size $edges] ? [join [lmap {edge count} $edges {string cat "$count $edge"}] ", "] : "none"}]
puts "spare_reach: NOTE $level port cells out of reach once at their pins: $listed ($out/$level.ports.tsv)"

if {$failed} {
  puts "spare_reach: FAIL $level, $failed items"
  exit 1
}
puts "spare_reach: PASS $level"
