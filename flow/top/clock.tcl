# ----------------------------------------------------------------------------
# clock.tcl  clock trees of the top and repair behind them
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage 9_1_spares {SS FF}
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the trunk runs, in place of the
# platform's default for clock nets.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Register files off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macros with the partitions on a tree of their own and
# clocks them far from the flops that they talk to. Their clock pins are taken
# off before the tree and hung on the register tree after it.
set regfile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach name {rclk wclk} {
    set pin [$inst findITerm $name]
    if {[[$pin getNet] getName] ne "clk"} { error "clock: [$inst getName]/$name is not on clk" }
    $pin disconnect
    lappend regfile_pins $pin
  }
}
if {[llength $regfile_pins] != 4} { error "clock: [llength $regfile_pins] register file clock pins, not 4" }

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# One tree for each clock port. The partitions' clock pins are sinks whose
# insertion delay the tree builder reads from the partition's timing view
# (max_clock_tree_path), so each is reached that much earlier than the top's
# own registers. The partition's tree keeps its SRAMs in its registers'
# window, so that delay is also that of its port registers. The skew bound
# keeps the port registers within the specification's window.
clock_tree_synthesis \
  -root_buf  BUFx12f_ASAP7_75t_R \
  -buf_list  {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 25

# Each tree's root buffer moves to the row place nearest its clock pin, so
# that the pin drives one short wire, like every other port. The root's own
# wire then carries the clock to the spine.
set roots {}
foreach name {clk apb_clk} {
  set bterm [$block findBTerm $name]
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    error "clock: $name does not drive a single root buffer"
  }
  set box [$bterm getBBox]
  lappend roots [list [lindex $loads 0] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [place_at_points $roots] distance farthest
puts [format "clock: tree roots beside their pins, farthest %.2f um (%s)" $distance $farthest]
foreach region [$block getRegions] {
  if {[$region getName] ne "north_strip"} continue
  foreach root $roots { $region addInst [lindex $root 0] }
}

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

# Chains 0 to 31 run through the partitions and are wired in the RTL.
source [file dirname [info script]]/../scan.tcl
reorder_scan_chains {32 33 34 35 36 37 38 39}

# ----------------------------------------------------------------------------
# Register files on the tree
# ----------------------------------------------------------------------------

# Each register file gets a buffer of its own beside the leaf buffer of the
# nearest core flop whose clock is not gated, fed from the same net, so that
# it is clocked with the hit-bit flops around it. Its two clock pins load
# 50 fF, which on the leaf net itself slowed that leaf's edge to 265 ps.
proc ungated_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[ungated_port $net] ne "clk" || [net_driver $net] eq ""} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $net $x $y]
}

set regfile_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set regfile_buffers {}
set index 0
foreach inst [lsort -unique [lmap pin $regfile_pins {$pin getInst}]] {
  lassign [[lindex [lmap pin $regfile_pins {expr {[$pin getInst] eq $inst ? $pin : [continue]}}] 0] getAvgXY] - px py
  set best ""
  set distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set here [expr {abs($x - $px) + abs($y - $py)}]
    if {$here < $distance} {
      set distance $here
      set best $net
    }
  }
  if {$best eq ""} { error "clock: no ungated leaf net for [$inst getName]" }
  set parent [[[net_driver $best] findITerm A] getNet]

  set net    [odb::dbNet_create $block "regfile_clock_$index"]
  set buffer [odb::dbInst_create $block $regfile_buffer "regfile_clock_buffer_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $regfile_pins {
    if {[$pin getInst] eq $inst} { $pin connect $net }
  }
  $buffer setLocation [expr {round($px)}] [expr {round($py)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s beside %s, %.1f um from its nearest flop" [$inst getName] \
    [$net getName] [$best getName] [ord::dbu_to_microns $distance]]
  lappend regfile_buffers $buffer
  incr index
}

# ----------------------------------------------------------------------------
# Register file clocks ahead of the registers
# ----------------------------------------------------------------------------

# Beside its leaf, each register file is clocked after the hit-bit flops
# that write it, so its write address hold binds at FF. Its buffer is fed
# from the tree level that brings it nearest the lead aimed at FF, while the
# lead at SS stays within its window.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set register_sample {}
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "direction == input && is_clock"] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "mfc_partition"} continue
  if {[incr count] % 8 == 0} { lappend register_sample $pin }
}

proc register_mean {scene} {
  global register_sample
  set sum 0.0
  foreach pin $register_sample { set sum [expr {$sum + [clock_arrival $pin $scene]}] }
  expr {$sum / [llength $register_sample]}
}

foreach buffer $regfile_buffers {
  set pin [lindex [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"] 0]
  set feeds {}
  set feed [[$buffer findITerm A] getNet]
  while {$feed ne "NULL" && [llength [$feed getBTerms]] == 0 && [llength $feeds] < 4} {
    set driver [net_driver $feed]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend feeds $feed
    set feed [[$driver findITerm A] getNet]
  }
  set best ""
  set best_score inf
  lassign $regfile_lead_window_placed least most
  foreach feed $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set lead_ff [expr {[register_mean FF] - [clock_arrival $pin FF]}]
    set lead_ss [expr {[register_mean SS] - [clock_arrival $pin SS]}]
    set score [expr {abs($lead_ff - $regfile_clock_lead) + 1000.0 * max(0.0, $least - $lead_ss, $lead_ss - $most)}]
    if {$score < $best_score} {
      set best [list $feed $lead_ff $lead_ss]
      set best_score $score
    }
  }
  lassign $best feed lead_ff lead_ss
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  puts [format "clock: %s from %s, lead %.1f ps at FF and %.1f ps at SS" [get_full_name $pin] \
    [$feed getName] $lead_ff $lead_ss]
}

detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Scan enable is a constant under the functional case analysis, so the
# repair would pass its tree by, while sign-off holds its slew to the limit.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
repair_timing -setup

# Hold is repaired with scan_en free, so that the shift paths from each flop
# to the next one's scan input are padded at FF too. Their timing is set
# in the shift mode, which holds scan_en at 1 and cannot be loaded beside
# the functional one.
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells

# Input port paths are padded on the routed top alone, since padding on
# estimates stacked up to four delay cells on each of about 800 ports. The
# false path serves this repair only. Reading the constraints again keeps
# it, so it is removed by name.
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin $hold_margin_placed {*}$hold_repair_options
unset_path_exceptions -hold -from [all_inputs]
read_constraints

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew

save_stage 10_clock
