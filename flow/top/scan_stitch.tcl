# ----------------------------------------------------------------------------
# scan_stitch.tcl  top scan chains and scan enable tree
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../scan.tcl

open_stage 7_global
set block  [ord::get_db_block]
set db     [ord::get_db]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]

# Chains 0 to 31 run through the partitions and are wired in the RTL.
set core_chains {32 33 34 35 36 37 38}
set apb_chains  {39}
set chain_limit 1200

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# The clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set domains(clk)     {}
set domains(apb_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists domains($port)]} { error "scan_stitch: [$inst getName] is clocked from '$port'" }
  lassign [$inst getLocation] x y
  lappend domains($port) [list $inst $x $y]
}
puts "scan_stitch: [llength $domains(clk)] core and [llength $domains(apb_clk)] APB flops"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

set chains [dict create]
foreach chain $core_chains ordered [order_scan_chains $domains(clk) [llength $core_chains] $chain_limit] {
  dict set chains $chain $ordered
}
foreach chain $apb_chains ordered [order_scan_chains $domains(apb_clk) [llength $apb_chains] $chain_limit] {
  dict set chains $chain $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Removes the cells that drive a net, and the cells behind them that drive
# nothing else
proc remove_drivers {net} {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { error "remove_drivers: [$net getName] has a load" }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads [lmap other [$input getITerms] {expr {[$other isOutputSignal] ? [continue] : $other}}]
      if {[llength $loads] == 0 && [llength [$input getBTerms]] == 0} {
        remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc place_at_pin {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  place_at_points [list [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set stitched 0
dict for {chain ordered} $chains {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} { error "scan_stitch: chain $chain has no scan_out port" }
  lassign [link_scan_chain $chain $ordered $buffer] head previous
  place_at_pin $head [$block findBTerm "scan_in\[$chain\]"]
  incr stitched [llength $ordered]

  # The RTL ties the scan output low until now. The buffer and tie behind it
  # are removed and the chain drives the port through a new buffer.
  remove_drivers [$out_port getNet]
  set out_net [$out_port getNet]
  set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $out_net
  place_at_pin $tail $out_port
  puts "scan_stitch: chain $chain of [llength $ordered] flops"
}
puts "scan_stitch: $stitched flops in [dict size $chains] chains"

set total [expr {[llength $domains(clk)] + [llength $domains(apb_clk)]}]
if {$stitched != $total} { error "scan_stitch: $stitched of $total flops stitched" }

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Design repair after global placement has built scan_en into a tree of
# buffers or inverter pairs by fanout and load. The tree is walked here to
# see that it reaches every scan flop and clock gate and that no net of it
# is too wide.
set widest 0
set depth 0
set reached 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr reached
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr depth
}
puts "scan_stitch: scan_en reaches $reached pins through $depth levels, at most $widest loads a net"
if {$reached < $stitched} { error "scan_stitch: scan_en reaches $reached pins, fewer than $stitched scan flops" }
if {$widest > 64} { error "scan_stitch: a scan_en net drives $widest loads" }

puts "scan_stitch: ports without a buffer: [hold_port_buffers {clk apb_clk}]"

global_connect
save_stage 8_stitch
