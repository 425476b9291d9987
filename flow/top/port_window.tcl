# ----------------------------------------------------------------------------
# port_window.tcl  input port paths sized for both corners
# ----------------------------------------------------------------------------

# Buffers and delay cells take each other's sizes, inverters only
# inverters, each in its own threshold voltage.
set port_window_buffers   {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set port_window_inverters {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11}

# The cell's kind and threshold voltage from its master's name
proc port_window_kind {master} {
  if {![regexp {^(HB\dxp67|BUFx\d+f?|INVx\d+)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} { return {} }
  list [expr {[string match INV* $size] ? "inverter" : "buffer"}] $size $vt
}

# Sizes a cell may take. A port cell takes a buffer no weaker than its own
# among the port sizes of its group.
proc port_window_sizes {kind size port_cell} {
  if {!$port_cell} {
    return [expr {$kind eq "inverter" ? $::port_window_inverters : $::port_window_buffers}]
  }
  set own [regsub {^BUFx(\d+)f?$} $size {\1}]
  set kept {}
  foreach name $::port_window_port_sizes {
    if {[regsub {^BUFx(\d+)f?$} $name {\1}] >= $own} { lappend kept $name }
  }
  return $kept
}

proc port_window_width {master} {
  [[ord::get_db] findMaster $master] getWidth
}

# Port cells stand FIRM among others in full rows. A port cell may grow only
# by the free sites beside it in its row, so that legalization keeps it at
# its pin. The rows are indexed once for each group.
proc port_window_index_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set ::port_window_rows $rows
}

proc port_window_room {dbinst} {
  set box [$dbinst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + [[$dbinst getMaster] getWidth]}]
  set left  [ord::microns_to_dbu 2.0]
  set right [ord::microns_to_dbu 2.0]
  foreach other [dict get $::port_window_rows [$box yMin]] {
    if {$other eq $dbinst} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $x0} {
      set left [expr {min($left, $x0 - [$other_box xMax])}]
    } elseif {[$other_box xMin] >= $x0} {
      set right [expr {min($right, [$other_box xMin] - $x1)}]
    }
  }
  expr {max(0, $left) + max(0, $right)}
}

proc port_window_slack {pins side} {
  set worst 1e9
  foreach pin $pins {
    set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  }
  return $worst
}

# The score of a cell as placed: the least of the two slacks over their
# targets, on the paths through its output and through its input's driver.
proc port_window_score {inst} {
  set pins [list [get_pins [get_full_name $inst]/Y]]
  set input [get_pins [get_full_name $inst]/A]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $drivers]} { lappend pins [lindex $drivers 0] }
  set setup [port_window_slack $pins max]
  set hold  [port_window_slack $pins min]
  expr {min($setup - $::port_window_setup, $hold - $::port_window_hold)}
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

# Cells on the worst setup and hold paths to an end that the round may size
proc port_window_cells {end} {
  set cells {}
  foreach side {max min} {
    set path [find_timing_paths -path_delay $side -to [get_pins $end] -group_path_count 1]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {![llength [port_window_kind [get_property $inst ref_name]]]} continue
      if {[get_full_name $inst] ni $cells} { lappend cells [get_full_name $inst] }
    }
  }
  return $cells
}

# Each group of ports, with its setup and hold targets in ps and the sizes
# that its port cells may take, is repaired in turn.
proc port_window_repair {groups} {
  set changed {}
  foreach {patterns setup hold sizes} $groups {
    set ::port_window_setup $setup
    set ::port_window_hold  $hold
    set ::port_window_port_sizes $sizes
    puts "port_window: ports $patterns, targets setup $setup ps, hold $hold ps"
    set changed [dict merge $changed [port_window_group [get_ports $patterns]]]
  }
  puts "port_window: [dict size $changed] cells sized in all"
  return $changed
}

proc port_window_group {ports} {
  set block [ord::get_db_block]
  set changed {}
  port_window_index_rows
  for {set round 1} {$round <= $::port_window_rounds} {incr round} {
    set ends [port_window_ends $ports]
    puts "port_window: round $round, [llength $ends] port ends under the targets"
    if {![llength $ends]} break
    set gained 0
    foreach end $ends {
      foreach name [port_window_cells $end] {
        set inst [get_cells $name]
        set dbinst [$block findInst $name]
        set master [get_property $inst ref_name]
        lassign [port_window_kind $master] kind size vt
        set port_cell [$dbinst isDoNotTouch]
        if {$port_cell} {
          # The strip keeps its layers when it is routed again.
          foreach iterm [$dbinst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { port_window_hold_layers [$iterm getNet] }
          }
          $dbinst setDoNotTouch 0
        }
        # The narrowest cell that meets both targets, else the one that
        # comes nearest, if it gains more than half a picosecond
        set own_score [port_window_score $inst]
        if {$own_score >= 0} {
          if {$port_cell} { $dbinst setDoNotTouch 1 }
          continue
        }
        set scores [list [list $master $own_score [port_window_width $master]]]
        set room [expr {$port_cell ? [port_window_room $dbinst] : 1e9}]
        foreach candidate [port_window_sizes $kind $size $port_cell] {
          set try ${candidate}_ASAP7_75t_$vt
          if {$try eq $master} continue
          if {[port_window_width $try] - [port_window_width $master] > $room} continue
          replace_cell $inst $try
          lappend scores [list $try [port_window_score $inst] [port_window_width $try]]
        }
        set meeting {}
        foreach entry $scores {
          if {[lindex $entry 1] >= 0} { lappend meeting $entry }
        }
        set meeting [lsort -real -index 2 [lsort -real -decreasing -index 1 $meeting]]
        if {[llength $meeting]} {
          lassign [lindex $meeting 0] best best_score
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
  puts "port_window: [dict size $changed] cells sized, [llength $left] port ends still under the targets"
  foreach end $left {
    set setup [get_property [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 1] slack]
    set hold  [get_property [find_timing_paths -path_delay min -to [get_pins $end] -group_path_count 1] slack]
    puts [format "port_window: left %s setup %.1f ps, hold %.1f ps" $end $setup $hold]
  }
  return $changed
}

# Holds a net of at least port_window_layer_length to the range of routing
# layers that its wire uses, before any change takes the wire out. Returns 1
# if held.
proc port_window_hold_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire getLength] < [ord::microns_to_dbu $::port_window_layer_length]} { return 0 }
  if {[dict exists $::port_window_held [$net getName]]} { return 0 }
  set low 99
  set high 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set level [[$shape getTechLayer] getRoutingLevel]
    set low  [expr {min($low, $level)}]
    set high [expr {max($high, $level)}]
  }
  if {$high == 0} { return 0 }
  keep_net_layers [$net getName] M$low-M$high
  dict set ::port_window_held [$net getName] M$low-M$high
  return 1
}
set port_window_held {}
