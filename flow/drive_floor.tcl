# ----------------------------------------------------------------------------
# drive_floor.tcl  stronger drivers on long and heavy nets
# ----------------------------------------------------------------------------

# The route stage of each level sources this after its setup repair on the
# global routes, with drive_floor_length (um), drive_floor_load (fF),
# drive_floor_resistance (kohm at SS) and drive_floor_buffer set. A signal
# net whose pins span more than the length, or whose load is above the
# load, must have a driver of at most that resistance. The driver takes the
# smallest cell of its own function and threshold voltage that meets the
# floor, or keeps its cell and gets one buffer beside it where no such cell
# exists. Clock nets, ports, blocks and cells that the flow keeps fixed are
# left alone (specification, Crosstalk).

set block   [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set corner  [sta::find_corner SS]
if {$corner eq "NULL" || $corner eq ""} { set corner [sta::cmd_corner] }

proc floor_strength {name} {
  if {![regexp {^(.*)x(p?[0-9]+(?:p[0-9]+)?)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base size flavour suffix]} {
    return {}
  }
  set value [string map {p .} $size]
  if {[string index $size 0] eq "p"} { set value "0$value" }
  list $base $suffix $value
}

# A dont-use pattern that also names the present cell bars a function from
# new use (scan flops at the top), not a stronger size of a cell in place.
proc floor_usable {name master} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name] && ![string match $pattern $master]} { return 0 }
  }
  return 1
}

proc floor_resistance {lib_cell} {
  set worst 0.0
  foreach port [get_lib_pins -quiet [get_full_name $lib_cell]/*] {
    if {[get_property $port direction] ne "output"} continue
    set worst [expr {max($worst, [get_property $port drive_resistance])}]
  }
  return $worst
}

# Stronger cells of each master, smallest area first
proc floor_candidates {master} {
  if {[dict exists $::floor_cache $master]} { return [dict get $::floor_cache $master] }
  set found {}
  set parts [floor_strength $master]
  if {[llength $parts]} {
    lassign $parts base suffix value
    foreach lib_cell [get_lib_cells -quiet */${base}x*_$suffix] {
      set name [get_name $lib_cell]
      set other [floor_strength $name]
      if {![llength $other] || [lindex $other 0] ne $base || [lindex $other 2] <= $value} continue
      if {![floor_usable $name $master]} continue
      lappend found [list $name [get_property $lib_cell area] [floor_resistance $lib_cell]]
    }
  }
  set found [lsort -real -index 1 $found]
  dict set ::floor_cache $master $found
  return $found
}

set floor_cache [dict create]
set over      0
set resized   0
set buffered  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {[llength [$net getBTerms]]} continue
  set driver {}
  set box_x {}
  set box_y {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend box_x $x
    lappend box_y $y
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [llength $box_x] < 2} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  if {[string match TIE* $master]} continue

  set span [expr {([tcl::mathfunc::max {*}$box_x] - [tcl::mathfunc::min {*}$box_x] \
                 + [tcl::mathfunc::max {*}$box_y] - [tcl::mathfunc::min {*}$box_y]) / $microns}]
  set timed [sta::find_net [$net getName]]
  if {$timed eq "NULL" || $timed eq ""} continue
  set load [expr {1e15 * ([$timed pin_capacitance $corner max] + [$timed wire_capacitance $corner max])}]
  if {$span <= $drive_floor_length && $load <= $drive_floor_load} continue

  set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
  if {![llength $pin]} continue
  set port [$pin liberty_port]
  if {$port eq "NULL"} continue
  if {[get_property $port drive_resistance] <= $drive_floor_resistance} continue
  incr over

  set choice {}
  foreach candidate [floor_candidates $master] {
    if {[lindex $candidate 2] <= $drive_floor_resistance} {
      set choice [lindex $candidate 0]
      break
    }
  }
  if {$choice ne "" && [replace_cell [$inst getName] [get_lib_cells */$choice]]} {
    incr resized
    continue
  }

  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $drive_floor_buffer -net [$net getName] \
    -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
    -buffer_name floor_buffer -net_name floor_net
  incr buffered
}
puts [format "drive floor: %d nets over %.0f um or %.1f fF above %.1f kohm, %d resized, %d buffered" \
  $over $drive_floor_length $drive_floor_load $drive_floor_resistance $resized $buffered]
