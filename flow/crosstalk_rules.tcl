# ----------------------------------------------------------------------------
# crosstalk_rules.tcl  double spacing on clock nets and listed nets
# ----------------------------------------------------------------------------

# The route stage of each level sources this before its first global route,
# with crosstalk_clocks set to none, trunk or all and crosstalk_nets naming a
# file of nets, one a line, or empty. Trunk nets are the clock nets that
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
