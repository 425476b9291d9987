# ----------------------------------------------------------------------------
# clock_tree.tcl  clock tree, timing and hold repair
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
open_stage 3_4_spares {SS FF}

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# SRAMs off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins are taken off
# the clock net here and fed from the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "clock tree: [llength $sram_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels

# The root buffer moves to the row place nearest the clock pin, so that the
# pin drives one short wire like every other port. The root's own wire then
# carries the clock into the tree.
set clock_pin [$block findBTerm clk]
set roots [lmap iterm [[$clock_pin getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $roots] != 1} { error "clock tree: clk drives [llength $roots] cells, not one root buffer" }
set box [$clock_pin getBBox]
lassign [place_at_points [list [list [lindex $roots 0] \
  [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]] distance
puts [format "clock tree: root buffer %s %.2f um from the clock pin" [[lindex $roots 0] getName] $distance]

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

source flow/scan.tcl
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains $chain
}
reorder_scan_chains $chains

# Leaf nets of the ungated tree: reached from the clock port through tree
# buffers alone, and driving register clock pins.
set leaves {}
set queue [list $clock_net]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    } elseif {[string match SDF* $master]} {
      incr sinks
    }
  }
  if {$sinks > 0} { lappend leaves $net }
}
if {[llength $leaves] == 0} { error "clock tree: no leaf net of the register tree" }

# Each SRAM's clock pin lies at the top of its channel wall, up to 60 um from
# the nearest leaf, so it gets a buffer of its own beside the pin.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set sram_buffer [[ord::get_db] findMaster $clock_sram_buffer]
set sram_buffers {}
set index 0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }

  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x [expr {$pin_y - 4 * [ord::microns_to_dbu $row_height]}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  puts [format "clock tree: %s from %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# SRAM clocks ahead of the registers
# ----------------------------------------------------------------------------

# Behind a leaf, the SRAM buffer and its long wire put each SRAM about
# 110 ps after the registers at SS. The partition's timing view would then
# give that as its insertion delay, and every SRAM input would need 50 ps of
# hold padding and more. Each SRAM buffer is therefore fed from the tree
# level, and given the size, that bring its SRAM nearest the lead aimed at
# FF, where SRAM input hold binds, while the lead at SS stays within its
# window, where SRAM input setup binds.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A long feed to an SRAM buffer slows the registers behind the same tree
# buffer, so every lead is taken against the mean of one register in 16.
set register_sample {}
set index 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  if {[incr index] % 16 == 0} { lappend register_sample $pin }
}

proc register_mean {scene} {
  global register_sample
  set sum 0.0
  foreach pin $register_sample { set sum [expr {$sum + [clock_arrival $pin $scene]}] }
  expr {$sum / [llength $register_sample]}
}

proc sram_leads {pin} {
  list [expr {[register_mean FF] - [clock_arrival $pin FF]}] [expr {[register_mean SS] - [clock_arrival $pin SS]}]
}

foreach scene {SS FF} {
  puts [format "clock tree: register mean clock arrival %.1f ps at %s, %d registers sampled" \
    [register_mean $scene] $scene [llength $register_sample]]
}

# Leads that miss the SS window score by how far they miss, behind any that
# meet it.
proc sram_score {leads} {
  global sram_clock_lead sram_lead_window_placed
  lassign $leads lead_ff lead_ss
  lassign $sram_lead_window_placed least most
  set miss [expr {max(0.0, $least - $lead_ss, $lead_ss - $most)}]
  expr {abs($lead_ff - $sram_clock_lead) + 1000.0 * $miss}
}

set sizes [lmap name $clock_sram_sizes {[ord::get_db] findMaster $name}]
foreach buffer $sram_buffers {
  set sram_pin [lindex [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"] 0]
  set start [sram_leads $sram_pin]

  # Feeds from the buffer's leaf up to the tree's root buffer. The clock
  # port itself is left to the root buffer, so that the partition's clock
  # pin carries one load.
  set feeds {}
  set feed [[$buffer findITerm A] getNet]
  while {$feed ne "NULL" && [llength [$feed getBTerms]] == 0} {
    set driver [net_driver $feed]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend feeds [list $feed [$buffer getLocation]]
    set feed [[$driver findITerm A] getNet]
  }

  set best ""
  set best_score inf
  foreach candidate $feeds {
    lassign $candidate feed place
    foreach master $sizes {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      $buffer swapMaster $master
      $buffer setLocation {*}$place
      estimate_parasitics -placement
      set leads [sram_leads $sram_pin]
      set score [sram_score $leads]
      if {$score < $best_score} {
        set best [list $feed $place $master $leads]
        set best_score $score
      }
    }
  }
  lassign $best feed place master leads
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  $buffer swapMaster $master
  $buffer setLocation {*}$place
  puts [format "clock tree: %s from %s by %s, lead %.1f ps at FF and %.1f ps at SS, was %.1f and %.1f ps" \
    [get_full_name $sram_pin] [$feed getName] [$master getName] {*}$leads {*}$start]
}
estimate_parasitics -placement
foreach scene {SS FF} {
  puts [format "clock tree: register mean clock arrival %.1f ps at %s behind the SRAM buffers" \
    [register_mean $scene] $scene]
}

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Scan enable is a constant under the functional case analysis, so the
# repair would pass its tree by, while sign-off holds its slew to the limit.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_placed -max_buffer_percent $hold_buffer_share {*}$hold_repair_options

detailed_placement
optimize_mirroring
check_placement -verbose
check_setup_clean

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage 4_1_cts {def verilog}
