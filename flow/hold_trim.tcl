# ----------------------------------------------------------------------------
# hold_trim.tcl  hold cells that the routed layout no longer needs
# ----------------------------------------------------------------------------
# Defines hold_trim, which an ECO stage calls on a timed, routed database
# after its setup repair and before its hold repairs. Hold cells of earlier
# repairs (instances named hold<N>) stand in chains: cells in series, each
# but the last with its one load on the next. Paths that later repairs or
# the routed wires slowed keep such a chain although they no longer need
# it. For each chain, the worst hold path through its last cell is found
# at every corner with the router's crosstalk terms off and on, and the
# first k cells of the chain go where every one of these paths keeps
# trim_margin after losing the time from the chain's input to the k-th
# cell's output. The hold repairs that follow pad any end that falls under
# its own margin. A chain that no hold path runs through is left alone.
#
#   hold_trim MARGIN CORNERS      returns the number of cells removed
# ----------------------------------------------------------------------------

proc hold_trim_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    # A chain starts at a hold cell whose driver is not a hold cell that
    # drives it alone.
    set input [hold_trim_input $inst]
    if {$input eq "NULL"} continue
    set driver [hold_trim_driver [$input getNet]]
    if {$driver ne "NULL" && [string match hold* [$driver getName]] \
          && [llength [hold_trim_loads [$input getNet]]] == 1} continue
    set chain [list $inst]
    set cell $inst
    while 1 {
      set output [hold_trim_output $cell]
      if {$output eq "NULL"} break
      set loads [hold_trim_loads [$output getNet]]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![string match hold* [$next getName]]} break
      lappend chain $next
      set cell $next
    }
    lappend chains $chain
  }
  return $chains
}

proc hold_trim_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc hold_trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc hold_trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc hold_trim_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength [$net getBTerms]]} { lappend loads port }
  return $loads
}

# Slack of the worst hold path through the chain's last output at one
# corner, and the arrival on it at each chain cell's input and output.
proc hold_trim_path {chain corner transition} {
  set last [lindex $chain end]
  set ends [find_timing_paths -${transition}_through [get_pins [$last getName]/Y] -path_delay min \
              -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return {} }
  set end [lindex $ends 0]
  set arrivals [dict create]
  foreach point [get_property $end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  list [get_property $end slack] $arrivals
}

proc hold_trim {margin corners {apply 1}} {
  set chains [hold_trim_chains]
  set keep  [lmap chain $chains { llength $chain }]
  set timed [lmap chain $chains { expr 0 }]
  # The terms change every delay, so each setting times all chains at once.
  foreach terms {off on} {
    crosstalk_terms $terms
    set index -1
    foreach chain $chains {
      incr index
      set first [[lindex $chain 0] getName]
      foreach corner $corners {
        foreach transition {rise fall} {
          if {[lindex $keep $index] == 0} break
          set path [hold_trim_path $chain $corner $transition]
          if {$path eq {}} continue
          lset timed $index 1
          lassign $path slack arrivals
          if {![dict exists $arrivals $first/A]} {
            lset keep $index 0
            break
          }
          set start [dict get $arrivals $first/A]
          # The most cells that this path lets go
          set allowed 0
          set count 0
          foreach cell $chain {
            incr count
            set pin [$cell getName]/Y
            if {![dict exists $arrivals $pin]} break
            if {$slack - ([dict get $arrivals $pin] - $start) < $margin} break
            set allowed $count
          }
          if {$allowed < [lindex $keep $index]} { lset keep $index $allowed }
        }
      }
    }
  }
  set plans {}
  foreach chain $chains count $keep time $timed {
    if {!$time || $count == 0} continue
    lappend plans [lrange $chain 0 [expr {$count - 1}]]
  }
  crosstalk_terms [expr {$::layout_stage in $::crosstalk_repair_stages ? "on" : "off"}]

  # remove_buffers strips every buffer, the clock tree too, when it is given
  # no name or a name that it does not find, so every name is looked up
  # first.
  set names {}
  foreach plan $plans {
    foreach cell $plan { lappend names [$cell getName] }
  }
  set cells [llength $names]
  puts "hold trim: [llength $chains] chains of hold cells, $cells cells to remove from [llength $plans] of them"
  if {$apply && $cells} {
    foreach name $names {
      if {[llength [get_cells -quiet $name]] != 1} { error "hold trim: no single cell $name" }
    }
    remove_buffers {*}$names
    foreach name $names {
      if {[llength [get_cells -quiet $name]]} { error "hold trim: $name was not removed" }
    }
  }
  return $cells
}
