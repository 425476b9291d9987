# ----------------------------------------------------------------------------
# eco.tcl  timing repair on the routed top, one mode a stage
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../hold_trim.tcl
source [file dirname [info script]]/port_window.tcl

# The functional round repairs setup and hold. The shift round repairs hold
# alone, on the paths from the scan inputs to the chains' first flops, which
# the functional constraints leave without a hold check.
set mode $::env(ECO_MODE)
switch -- $mode {
  func {
    set from 12_route_detail
    set to   13_eco
  }
  shift {
    set from 13_eco
    set to   14_eco_shift
    set ::env(TOP_SDC) $::env(TOP_SHIFT_SDC)
  }
  default { error "eco: mode $mode is not func or shift" }
}

set ::clock_tree_built 1
open_stage $from {SS FF}
set block [ord::get_db_block]

extract_to_spef $results/${to}_before.spef
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "eco: %s before, setup %.1f ps, hold %.1f ps" $mode $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The pins of every net, with the place of each, so that the nets that the
# repair touches can be found and routed again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
    }]
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Legalizes the changed cells and takes out the wires of the nets whose pins
# changed or moved, before the incremental global route ends. Port cells
# stand FIRM at their pins: a cell of the dict of sized cells is legalized
# like any other cell and held again, and a long net that such a change
# routes again is held to the span of layers that it used.
proc reroute_changes {before sized} {
  set block [ord::get_db_block]
  set unheld {}
  foreach name [dict keys $sized] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend unheld $inst
    }
  }
  detailed_placement
  foreach inst $unheld { $inst setPlacementStatus FIRM }
  set names {}
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    dict set names $name 1
  }
  set held 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    if {[dict size $sized]} { incr held [port_window_hold_layers $net] }
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [dict size $names] nets routed again, $held long nets held to their layers"
}

if {($mode eq "func" && $setup_before < 0) || $hold_before < $port_hold_margin} {
  set before [net_pins]
  global_route -start_incremental
  unset_dont_use $hold_cells
  if {$mode eq "func"} {
    repair_timing -setup

    # Shift paths are padded with the functional ones, as after the tree,
    # first to a small margin with the crosstalk terms, then to the routed
    # margins on sign-off's own timing. Hold cells that no path needs any
    # more go first, with the shift paths timed too.
    unset_case_analysis [get_ports scan_en]
    hold_trim $hold_trim_margin {SS FF}
    repair_timing -hold -hold_margin $crosstalk_hold_margin {*}$hold_repair_options
    crosstalk_terms off
    repair_timing -hold -hold_margin $hold_margin_routed {*}$hold_repair_options
    read_constraints

    # Paths from input ports get a wider margin. Their budgets count from the
    # register nearest the mean clock arrival, which sign-off picks for each
    # corner alone, and on the 1.0 layout sign-off read their hold up to
    # 11.8 ps below this session's.
    set_false_path -hold -from [all_registers -clock_pins]
    repair_timing -hold -hold_margin $port_hold_margin {*}$hold_repair_options
    unset_path_exceptions -hold -from [all_registers -clock_pins]
    read_constraints
    crosstalk_terms on
  } else {
    # Only the scan paths and the resets' first synchronizer stages are padded
    # here, which the functional constraints leave without a hold check. The
    # other data pins keep the hold of the functional round, and a pad on them
    # could break a functional setup that this session does not see
    # (res_credit lost 9 ps that way).
    set data_pins {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {[regexp {reset_sync\W*first} [$inst getName]]} continue
      lappend data_pins [get_pins "[$inst getName]/D"]
    }
    set_false_path -hold -to $data_pins
    repair_timing -hold -hold_margin $crosstalk_hold_margin {*}$hold_repair_options
    crosstalk_terms off
    repair_timing -hold -hold_margin $hold_margin_routed {*}$hold_repair_options
    crosstalk_terms on
    unset_path_exceptions -hold -to $data_pins
  }

  reroute_changes $before {}
  global_route -end_incremental
  route_to_clean $reports/${to}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
} else {
  puts "eco: $mode timing is met, nothing to repair"
}

# ----------------------------------------------------------------------------
# Input port paths
# ----------------------------------------------------------------------------

# On the routed extraction, the input port paths that the padding left short
# of SS setup or FF hold with the terms are sized for both corners
# (flow/top/port_window.tcl), and the nets that this changes are routed
# again.
if {$mode eq "func" && $port_window_rounds > 0} {
  extract_to_spef $results/${to}_window.spef
  puts [format "eco: routed, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  set before [net_pins]
  global_route -start_incremental
  unset_dont_use $hold_cells
  set sized [port_window_repair $port_window_groups]
  if {[dict size $sized]} {
    reroute_changes $before $sized
    global_route -end_incremental
    route_to_clean $reports/${to}_window_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  } else {
    global_route -end_incremental
  }
}

save_stage $to

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

extract_to_spef $results/$to.spef
puts [format "eco: %s after, setup %.1f ps, hold %.1f ps" $mode [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns
