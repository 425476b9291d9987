# ----------------------------------------------------------------------------
# check_floorplan.tcl  placed partition against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_detailed"}]
if {![file exists $work/$stage.odb]} { error "no database $work/$stage.odb" }
read_libraries
read_db $work/$stage.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failed 0

proc verdict {item ok text} {
  global failed
  puts [format "check_floorplan: %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} { incr failed }
}

proc microns {value} { ord::dbu_to_microns $value }

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  return [$layer getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set top_level [layer_level M6]
lassign [split $signal_layers -] low high
verdict signal_layers [expr {[layer_level $high] <= $top_level}] "signals on $signal_layers, limit M6"
lassign [split $clock_layers -] low high
verdict clock_layers [expr {[layer_level $high] <= $top_level}] "clocks on $clock_layers, limit M6"
verdict pin_layer [expr {[layer_level $pin_layer] <= $top_level}] "pins on $pin_layer"
verdict channel_setting [expr {$channel_width <= 12.0}] "channel setting $channel_width um, limit 12 um"
verdict utilization_set [expr {abs($utilization - 0.54) < 1e-6}] "starting utilization setting $utilization"
verdict scan_settings [expr {$scan_chains == 8 && $chain_limit <= 1200}] \
  "$scan_chains chains of at most $chain_limit flops"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  verdict start_utilization 0 "the floorplan stage left no starting utilization"
} else {
  set start [$property getValue]
  verdict start_utilization [expr {abs($start - 0.54) <= 0.01}] [format "%.1f%% at the floorplan, target 54%%" [expr {100 * $start}]]
}

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill cells take the room that is left, so they count as free.
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {WELLTAP|ENDCAP} [$master getType]]} {
    lappend cells $inst
  }
}
set placed [expr {$used / $core_area}]
verdict placed_utilization [expr {$placed <= $placed_ceiling}] \
  [format "%.1f%% placed, ceiling %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_ceiling}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set expected {bank0 MY bank1 R0 l2 MY l3 R0}
set wrong {}
set flush {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_bucket\.u_(bank[01])\.} $name -> role] || [regexp {u_(l[23])_filter\.} $name -> role]} {
    if {[$inst getOrient] ne [dict get $expected $role]} { lappend wrong "$name [$inst getOrient]" }
    if {[string match bank* $role] && [[$inst getBBox] yMax] != [$core yMax]} { lappend flush $name }
  } else {
    lappend wrong "$name (no role)"
  }
}
verdict macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros, 16 expected"
verdict macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "banks and filters face their channels"}]
verdict macro_north_edge [expr {![llength $flush]}] [expr {[llength $flush] ? "not flush: [join $flush {, }]" : "bucket banks flush with the north core edge"}]

# Gaps between facing macros, with nothing between them
set widest 0.0
set gap_faults {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {$first eq $second} continue
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend gap_faults "[$first getName] overlaps [$second getName]"
      continue
    }
    if {[$b xMin] >= [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set gap [microns [expr {[$b xMin] - [$a xMax]}]]
    } elseif {[$b yMin] >= [$a yMax] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      set gap [microns [expr {[$b yMin] - [$a yMax]}]]
    } else {
      continue
    }
    set between 0
    foreach third $macros {
      if {$third eq $first || $third eq $second} continue
      set c [$third getBBox]
      if {[$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && [$c yMin] < [$a yMax] && [$a yMin] < [$c yMax]} { set between 1 }
      if {[$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin] && [$c xMin] < [$a xMax] && [$a xMin] < [$c xMax]} { set between 1 }
    }
    if {$between} continue
    set widest [expr {max($widest, $gap)}]
    if {$gap > 12.0 + 1e-6} { lappend gap_faults [format "%.2f um after %s" $gap [$first getName]] }
  }
}
verdict macro_gaps [expr {![llength $gap_faults]}] [expr {[llength $gap_faults] ? [join $gap_faults {, }] : [format "widest gap %.2f um, limit 12 um" $widest]}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}
verdict macro_keepout [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
set channels [expr {[llength $macros] / 4}]
verdict channel_blockages [expr {$soft == $channels}] "$soft soft blockages for $channels channels"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set width [expr {[$die xMax] - [$die xMin]}]
set middle [expr {([$die xMax] + [$die xMin]) / 2}]
set key_half [expr {$key_share * $width / 2}]
set off_edge {}
set key_out {}
set high_pins {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    incr pins
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} { lappend off_edge [$bterm getName] }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[string match cmd_key* [$bterm getName]] && abs($center - $middle) > $key_half} {
        lappend key_out [$bterm getName]
      }
    }
  }
}
verdict pin_side [expr {$pins > 0 && ![llength $off_edge]}] "$pins pins, [llength $off_edge] off the south edge"
verdict key_pins [expr {![llength $key_out]}] "[llength $key_out] key pins outside the middle [expr {int(100 * $key_share)}]% of the edge"
verdict pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] pins above M6"

# ----------------------------------------------------------------------------
# Routing layers of the supply grid
# ----------------------------------------------------------------------------

set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} { incr high_shapes }
    }
  }
}
verdict grid_layers [expr {$high_shapes == 0}] "$high_shapes supply shapes above M6"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Spare flops (spare_*) have their scan inputs tied low and stay off the
# chains.
set flops {}
set plain {}
set spares 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[string match SDFH* $master]} { incr spares }
  } elseif {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {![llength $plain] && [dict size $flops]}] \
  "[dict size $flops] scan flops, [llength $plain] without scan, $spares spare flops off the chains"

# Follows a net through buffers and inverters to the scan inputs or the
# scan output that it reaches.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  return $found
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] missing"; continue }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] == 1 && ![llength $ports]} {
      set flop [lindex $next 0 1]
      set name [$flop getName]
      if {![dict exists $flops $name] || [dict get $flops $name]} {
        lappend chain_faults "chain $chain meets $name twice or off the list"
        break
      }
      dict set flops $name 1
      incr length
      set last $name
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} { lappend chain_faults "chain $chain stops at $name"; break }
    } elseif {![llength $next] && [llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
      break
    } else {
      lappend chain_faults "chain $chain forks or ends off its port after $length flops"
      break
    }
  }
  if {[regexp {sync} $last]} { lappend chain_faults "chain $chain ends on synchronizer stage $last" }
  if {$length > $chain_limit} { lappend chain_faults "chain $chain holds $length flops" }
  lappend lengths $length
}
set loose [llength [lsearch -all [dict values $flops] 0]]
if {$loose} { lappend chain_faults "$loose scan flops on no chain" }
verdict scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "$scan_chains chains of [join $lengths /] flops"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
  puts "check_floorplan: FAIL $failed items on $stage"
  error "floorplan check failed"
}
puts "check_floorplan: PASS all items on $stage"
