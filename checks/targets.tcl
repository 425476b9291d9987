# ----------------------------------------------------------------------------
# targets.tcl  outline, channel, layer and budget targets of a level
# ----------------------------------------------------------------------------

foreach name {CHECK_LEVEL CHECK_DB CHECK_PART KIT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "targets: $name is not set" }
}
set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set part     $::env(CHECK_PART)
if {![file exists $database]} { error "targets: no database $database" }

if {$level eq "mfc_partition"} {
  source flow/partition/settings.tcl
  read_libraries
} elseif {$level eq "mfc_top"} {
  set ::env(RESULTS_DIR) [file dirname $::env(CHECK_LOG)]
  set ::env(REPORTS_DIR) [file dirname $::env(CHECK_LOG)]
  source flow/top/load.tcl
  read_libraries
} else {
  error "targets: unknown level $level"
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failed 0

proc verdict {ok item text} {
  global failed level
  puts [format "check_targets: %-4s %-13s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $item $text]
  if {!$ok} { incr failed }
}

proc microns {value} { ord::dbu_to_microns $value }

proc level_of {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "targets: no layer $name" }
  return [$layer getRoutingLevel]
}

proc finish {} {
  global failed level part
  if {$failed} {
    puts "check_targets: FAIL $level $part, $failed items"
    exit 1
  }
  puts "check_targets: PASS $level $part"
}

# ============================================================================
# Port budgets of the partition pins, in one mode of the top
# ============================================================================

if {$part eq "budget"} {
  foreach name {CHECK_MODE CHECK_BUDGET_IN CHECK_BUDGET_OUT CHECK_SHARE CHECK_UNCERTAINTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "targets: $name is not set" }
  }
  set mode $::env(CHECK_MODE)

  # Once the top's tree is built, the clock port drives clock buffers and no
  # register. The budgets then count from the mean clock arrival at the top's
  # registers, as the specification defines them (Ports), and every register
  # is timed at its own clock arrival, so that a capture register clocked
  # late is not charged for the hold buffers that its lateness calls for.
  # Before the tree, clocks are ideal and shares count from the clock edge.
  set sinks [all_registers -clock_pins]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
  if {![llength $loads]} { error "targets: the clock port drives nothing" }
  set tree 1
  foreach pin $loads {
    if {[lsearch -exact $sinks $pin] >= 0} { set tree 0 }
  }
  if {$tree} { set ::clock_tree_built 1 }
  read_sdc constraints/mfc_top.$mode.sdc
  if {$tree} { set_propagated_clock [all_clocks] }
  source $::env(KIT_DIR)/setRC.tcl
  estimate_parasitics -placement

  set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
  set mean   [sta::time_ui_sta [mean_clock_arrival clk]]
  set uncertainty [expr {$::env(CHECK_UNCERTAINTY) * 1e-9}]

  # An input's share is its arrival at the pin. An output's share is the
  # rest of the cycle after the pin, up to the capture edge less the setup
  # uncertainty, so it holds the capturing register's setup or the output
  # delay of a port.

  # The top's share of the cycle that the partition's budget leaves it
  foreach side {in out} {
    set budget [expr {$::env(CHECK_BUDGET_[string toupper $side]) * 1e-9}]
    set share  [expr {$budget / $period}]
    verdict [expr {$share <= $::env(CHECK_SHARE) + 1e-9}] "budget_${side}_$mode" \
      [format "partition budget %.3f ns, %.0f%% of %.3f ns, limit %.0f%%" [expr {$budget * 1e9}] \
        [expr {100 * $share}] [expr {$period * 1e9}] [expr {100 * $::env(CHECK_SHARE)}]]
    set limit($side) $budget
  }

  # scan_en is held by case analysis in both modes, and the scan pins are
  # static in functional operation, where set_max_delay bounds them.
  set skipped {clk scan_en}
  if {$mode eq "func"} { lappend skipped scan_in* scan_out* }

  set worst(in)  {-1e9 none}
  set worst(out) {-1e9 none}
  set untimed {}
  set pins 0
  foreach partition [get_cells -filter "ref_name == mfc_partition"] {
    foreach pin [get_pins -of_objects $partition] {
      set port [get_property $pin lib_pin_name]
      set skip 0
      foreach pattern $skipped { if {[string match $pattern $port]} { set skip 1 } }
      if {$skip} continue
      incr pins
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      sta::redirect_string_begin
      if {$direction eq "input"} {
        report_checks -to $pin -path_delay max -format json
      } else {
        report_checks -through $pin -path_delay max -format json
      }
      set report [sta::redirect_string_end]
      if {![regexp {"data_arrival_time": ([-0-9.e+]+)} $report -> end_arrival]} {
        lappend untimed $name
        continue
      }
      if {$direction eq "input"} {
        set side in
        set share [expr {$end_arrival - $mean}]
      } else {
        set side out
        set quoted [string map [list \[ {\[} \] {\]} . {\.} \$ {\$}] $name]
        if {![regexp "\"pin\": \"$quoted\",\[^\}\]*\"arrival\": (\[-0-9.e+\]+)" $report -> pin_arrival] ||
            ![regexp {"required_time": ([-0-9.e+]+)} $report -> required]} {
          error "targets: path report through $name not understood"
        }
        set share [expr {$period - $uncertainty + $mean - $required + $end_arrival - $pin_arrival}]
      }
      if {$share > [lindex $worst($side) 0]} { set worst($side) [list $share $name] }
    }
  }

  verdict [expr {$pins > 0 && ![llength $untimed]}] "timed_pins_$mode" \
    "[expr {$pins - [llength $untimed]}] of $pins partition pins on a timed path[expr {[llength $untimed] ? ", none through [lrange $untimed 0 4]" : ""}]"
  foreach side {in out} {
    lassign $worst($side) share name
    verdict [expr {$share <= $limit($side) + 1e-13}] "top_share_${side}_$mode" \
      [format "worst %.3f ns at %s, budget %.3f ns" [expr {$share * 1e9}] $name [expr {$limit($side) * 1e9}]]
  }
  if {!$tree} {
    puts "check_targets: NOTE $level $mode no clock tree, clocks ideal, shares count from the clock edge"
  } else {
    puts [format "check_targets: NOTE %s %s clock tree built, clocks propagated, shares count from the mean clock arrival %.1f ps" \
      $level $mode [expr {$mean * 1e12}]]
  }
  finish
  exit 0
}

# ============================================================================
# Outline
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set rectangular [expr {[[$block getDieAreaPolygon] isRect] && [[$block getCoreAreaPolygon] isRect]}]
verdict $rectangular outline_rectangular \
  [format "die %.3f x %.3f um, core %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

# A ratio of about 1.6:1 is stated to one decimal, so every outline that
# rounds to 1.6 meets it.
if {$level eq "mfc_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {$aspect >= 1.55 && $aspect < 1.65}] outline_aspect [format "%.3f:1, from 1.55 up to 1.65" $aspect]
}

# ============================================================================
# Blocks and macros
# ============================================================================

set blocks {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend blocks $inst
  dict incr counts [$master getName]
}
puts "check_targets: COUNT $level [join [lmap {name count} $counts {string cat $name=$count}] { }]"

# ============================================================================
# Channels between blocks at the top
# ============================================================================

# The partition's own channels are measured by the floorplan check. Here
# every gap between two facing blocks with nothing between them is a plain
# channel, except the spine between the two partition rows, which holds the
# top's logic.
if {$level eq "mfc_top"} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set widest 0.0
  set faults {}
  set channels 0
  foreach first $blocks {
    set a [$first getBBox]
    foreach second $blocks {
      if {$first eq $second} continue
      set b [$second getBBox]
      if {[$b xMin] >= [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        set gap [microns [expr {[$b xMin] - [$a xMax]}]]
        set box [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
      } elseif {[$b yMin] >= [$a yMax] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
        set gap [microns [expr {[$b yMin] - [$a yMax]}]]
        set box [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
      } else {
        continue
      }
      lassign $box x0 y0 x1 y1
      set between 0
      foreach third $blocks {
        if {$third eq $first || $third eq $second} continue
        set c [$third getBBox]
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} { set between 1 }
      }
      if {$between} continue
      set spine [expr {[[$first getMaster] getName] eq "mfc_partition" && [[$second getMaster] getName] eq "mfc_partition" &&
                       [$a yMax] <= $middle && [$b yMin] >= $middle}]
      if {$spine} continue
      incr channels
      set widest [expr {max($widest, $gap)}]
      if {$gap > 12.0 + 1e-6} { lappend faults [format "%.2f um from %s to %s" $gap [$first getName] [$second getName]] }
    }
  }
  verdict [expr {$channels > 0 && ![llength $faults]}] channels \
    [expr {[llength $faults] ? [join $faults {, }] : [format "%d channels, widest %.2f um, limit 12 um" $channels $widest]}]
}

# ============================================================================
# Layers
# ============================================================================

if {$level eq "mfc_top"} {
  set lowest  [level_of M2]
  set highest [level_of M7]

  # Signal pins of the top
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set routing [[$box getTechLayer] getRoutingLevel]
        if {$routing < $lowest || $routing > $highest} { lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
  verdict [expr {![llength $wrong]}] pin_layers "[llength $wrong] signal pins outside M2 to M7[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

  # The partition's abstract keeps M7 free for the top's wires.
  set partition_master [[ord::get_db] findMaster mfc_partition]
  set high {}
  if {$partition_master ne "NULL"} {
    foreach mterm [$partition_master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > [level_of M6]} { lappend high "pin [$mterm getName]" }
        }
      }
    }
    foreach box [$partition_master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [level_of M6]} { lappend high "obstruction on [$layer getName]" }
    }
  }
  verdict [expr {$partition_master ne "NULL" && ![llength $high]}] partition_abstract \
    [expr {$partition_master eq "NULL" ? "no partition abstract" : "[llength $high] shapes of the partition above M6"}]

  # Signal wires below M2, once routed. Sign-off's routing check holds the
  # top layer.
  set routed 0
  set low {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    # A path starts on the layer of a cell's pin, which is M1, and leaves it
    # by a via; a second point before the next via is a wire on that layer.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points 0
    set layer ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                       $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set points 0
        set layer [$decoder getLayer]
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        incr points
        if {$points >= 2 && $layer ne "NULL" && $layer ne "" && [$layer getRoutingLevel] < $lowest} {
          lappend low [$net getName]
          break
        }
      }
    }
  }
  if {$routed} {
    verdict [expr {![llength $low]}] signal_wires "[llength $low] of $routed routed nets on M1"
  } else {
    puts "check_targets: NOTE $level no routed nets yet, signal wires not measured"
  }

  # Supply straps on M8 and M9
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
      }
    }
  }
  verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] supply_layers \
    "supply straps on [join [lsort [dict keys $supply_layers]] {, }]"
}

finish
