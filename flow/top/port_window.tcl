# ----------------------------------------------------------------------------
# port_window.tcl  input port paths balanced by threshold voltage
# ----------------------------------------------------------------------------

# A cell's threshold voltages share its footprint and pins, so a swap moves
# no wire and the routed extraction stays true. A resized cell would need
# its nets routed again, which moves the port paths by more than the sizes
# gain (Maipo-MFC Design Review, section 4.8, H2).
set port_window_vts {R L SL}

# The cell's base name and threshold voltage from its master's name, for
# combinational cells alone
proc port_window_kind {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return {} }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|TAPCELL|DECAP)} $base]} { return {} }
  list $base $vt
}

proc port_window_slack {pins side} {
  set worst 1e9
  foreach pin $pins {
    set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  }
  return $worst
}

# The slacks of a cell as placed over their targets, setup and hold, on the
# paths through its outputs and through its inputs' drivers
proc port_window_margins {inst} {
  set pins {}
  foreach pin [get_pins -quiet [get_full_name $inst]/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers]} { lappend pins [lindex $drivers 0] }
  }
  set setup [port_window_slack $pins max]
  set hold  [port_window_slack $pins min]
  list [expr {$setup - $::port_window_setup}] [expr {$hold - $::port_window_hold}]
}

# First registers of the input ports whose setup or hold with the terms
# misses its target
proc port_window_ends {ports} {
  set ends {}
  foreach side {max min} target [list $::port_window_setup $::port_window_hold] {
    set paths [find_timing_paths -path_delay $side -from $ports -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $target]
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      if {$end ni $ends} { lappend ends $end }
    }
  }
  return $ends
}

# Combinational cells on the worst setup and hold paths from the ports to
# an end
proc port_window_cells {ports end} {
  set cells {}
  foreach side {max min} {
    set path [find_timing_paths -path_delay $side -from $ports -to [get_pins $end] -group_path_count 1]
    if {![llength $path]} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -quiet -of_objects $pin]
      if {![llength $inst]} continue
      if {![llength [port_window_kind [get_property $inst ref_name]]]} continue
      if {[get_full_name $inst] ni $cells} { lappend cells [get_full_name $inst] }
    }
  }
  return $cells
}

# Each group of ports, with its setup and hold targets in ps, is balanced
# in turn. Returns the cells changed, with their first masters.
proc port_window_repair {groups} {
  set changed {}
  foreach {patterns setup hold} $groups {
    set ::port_window_setup $setup
    set ::port_window_hold  $hold
    puts "port_window: ports $patterns, targets setup $setup ps, hold $hold ps"
    set changed [dict merge [port_window_group [get_ports $patterns]] $changed]
  }
  puts "port_window: [dict size $changed] cells changed in all"
  return $changed
}

# A cell's score is the lesser of its two margins. A swap is kept where it
# raises the score by more than half a picosecond and takes neither slack
# below its target, or below its own value where it missed the target, so
# that no side is spent on a window too narrow for both (Maipo-MFC Design
# Review, section 4.8, H3).
# Of the voltages that meet both targets the slowest is taken, to spare the
# SLVT share.
proc port_window_group {ports} {
  set block [ord::get_db_block]
  set changed {}
  for {set round 1} {$round <= $::port_window_rounds} {incr round} {
    set ends [port_window_ends $ports]
    puts "port_window: round $round, [llength $ends] port ends under the targets"
    if {![llength $ends]} break
    set gained 0
    foreach end $ends {
      foreach name [port_window_cells $ports $end] {
        set inst [get_cells $name]
        set dbinst [$block findInst $name]
        set master [get_property $inst ref_name]
        lassign [port_window_kind $master] base vt
        lassign [port_window_margins $inst] own_setup own_hold
        set own_score [expr {min($own_setup, $own_hold)}]
        if {$own_score >= 0} continue
        set port_cell [$dbinst isDoNotTouch]
        if {$port_cell} { $dbinst setDoNotTouch 0 }
        set scores [list [list $master $own_score [lsearch $::port_window_vts $vt]]]
        foreach other $::port_window_vts {
          set try ${base}_ASAP7_75t_$other
          if {$try eq $master || ![llength [get_lib_cells -quiet */$try]]} continue
          replace_cell $inst $try
          lassign [port_window_margins $inst] setup hold
          if {$setup < min($own_setup, 0) || $hold < min($own_hold, 0)} continue
          lappend scores [list $try [expr {min($setup, $hold)}] [lsearch $::port_window_vts $other]]
        }
        set meeting {}
        foreach entry $scores {
          if {[lindex $entry 1] >= 0} { lappend meeting $entry }
        }
        if {[llength $meeting]} {
          lassign [lindex [lsort -integer -index 2 $meeting] 0] best best_score
        } else {
          lassign [lindex [lsort -real -decreasing -index 1 $scores] 0] best best_score
          if {$best_score <= $own_score + 0.5} {
            set best $master
            set best_score $own_score
          }
        }
        replace_cell $inst $best
        if {$port_cell} { $dbinst setDoNotTouch 1 }
        if {$best ne $master} {
          incr gained
          if {![dict exists $changed $name]} { dict set changed $name $master }
          puts [format "port_window: %s %s -> %s, score %.1f ps (%s)" $name $master $best $best_score $end]
        }
      }
    }
    if {!$gained} break
  }
  set left [port_window_ends $ports]
  puts "port_window: [dict size $changed] cells changed, [llength $left] port ends still under the targets"
  foreach end $left {
    set setup [get_property [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 1] slack]
    set hold  [get_property [find_timing_paths -path_delay min -to [get_pins $end] -group_path_count 1] slack]
    puts [format "port_window: left %s setup %.1f ps, hold %.1f ps" $end $setup $hold]
  }
  return $changed
}
