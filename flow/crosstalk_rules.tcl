# ----------------------------------------------------------------------------
# crosstalk_rules.tcl  double spacing on clock nets and listed nets
# ----------------------------------------------------------------------------

# The route stage of each level sources this before its first global route,
# with crosstalk_clocks set to none, trunk or all, crosstalk_nets naming a
# file of nets, one a line, or empty, and crosstalk_block_pins listing
# patterns of hardened-block pins whose nets, and the buffer chains back to
# their first driver, are spaced as well, and crosstalk_ports patterns of
# ports whose nets, and the nets of the first crosstalk_port_depth buffers,
# inverters or delay cells behind them, take crosstalk_port_spacing times
# each layer's spacing (empty lists for none). Trunk nets are the clock nets that
# drive no register, SRAM or register file clock pin. Nets that already
# carry a rule keep it, which the tree builder gives to the upper half of
# the ungated tree.

set block [ord::get_db_block]
if {$crosstalk_clocks ni {none trunk all}} { error "crosstalk rules: crosstalk_clocks is $crosstalk_clocks" }

# The rule is made when the first net takes it, so that a layout without
# such nets stays as it was.
proc double_space {name} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule double_spacing] eq "NULL"} {
    create_ndr -name double_spacing -spacing *2
  }
  assign_ndr -ndr double_spacing -net $name
}

proc port_space {name} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule port_spacing] eq "NULL"} {
    create_ndr -name port_spacing -spacing *$::crosstalk_port_spacing
  }
  assign_ndr -ndr port_spacing -net $name
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return [expr {[$master getName] ne "mfc_partition"}] }
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}
}

# Clock nets
set ruled 0
set kept 0
if {$crosstalk_clocks ne "none"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr kept
      continue
    }
    if {$crosstalk_clocks eq "trunk"} {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_sink $iterm]} { set leaf 1 }
      }
      if {$leaf} continue
    }
    double_space [$net getName]
    incr ruled
  }
}
puts "crosstalk rules: $ruled clock nets double spaced ($crosstalk_clocks), $kept keep their own rule"

# Listed nets, where a screen of an earlier layout named them
set listed 0
set absent 0
if {$crosstalk_nets ne ""} {
  if {![file isfile $crosstalk_nets]} { error "crosstalk rules: no file $crosstalk_nets" }
  set source [open $crosstalk_nets]
  foreach name [split [read $source] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr absent
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} continue
    double_space $name
    incr listed
  }
  close $source
  puts "crosstalk rules: $listed listed nets double spaced, $absent listed nets not in this layout"
}

# Nets into listed block pins, back through buffers and inverters to the
# register or gate that starts them
set chained 0
if {[info exists crosstalk_block_pins] && [llength $crosstalk_block_pins]} {
  set seen [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set listed 0
      foreach pattern $crosstalk_block_pins {
        if {[string match $pattern $name]} { set listed 1 }
      }
      if {!$listed || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend queue $net }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getNonDefaultRule] eq "NULL"} {
      double_space $name
      incr chained
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
  puts "crosstalk rules: $chained nets into block pins $crosstalk_block_pins double spaced"
}

# Nets of listed ports, through their buffers, inverters and delay cells
set ported 0
if {[info exists crosstalk_ports] && [llength $crosstalk_ports]} {
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set listed 0
    foreach pattern $crosstalk_ports {
      if {[string match $pattern [$bterm getName]]} { set listed 1 }
    }
    if {$listed && [$bterm getNet] ne "NULL"} { lappend queue [list [$bterm getNet] [$bterm getIoType] 0] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net direction depth
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getNonDefaultRule] eq "NULL"} {
      port_space $name
      incr ported
    }
    if {$depth >= $crosstalk_port_depth} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [list [$pin getNet] $direction [expr {$depth + 1}]] }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend queue [list [$pin getNet] $direction [expr {$depth + 1}]] }
        }
      }
    }
  }
  puts "crosstalk rules: $ported nets of ports $crosstalk_ports at $crosstalk_port_spacing times the spacing"
}
