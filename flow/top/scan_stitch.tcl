# ----------------------------------------------------------------------------
# scan_stitch.tcl  top scan chains and scan enable tree
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

load_stage 7_global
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

# Each chain takes a strip of equal flop count, west to east, and runs through
# it in a serpentine of 5 um bands from south to north.
proc order_chains {flops count} {
  set length [expr {([llength $flops] + $count - 1) / $count}]
  if {$length > $::chain_limit} {
    error "scan_stitch: [llength $flops] flops in $count chains give $length a chain, over $::chain_limit"
  }
  set band [ord::microns_to_dbu 5.0]
  set flops [lsort -integer -index 1 $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set keyed [lmap flop $strip {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      list $inst $row [expr {$row % 2 ? -$x : $x}]
    }]
    set ordered [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]

    # A chain must not end on the first stage of a synchronizer, or the scan
    # output becomes a crossing, so such a flop moves to the chain's head.
    set last [lindex $ordered end]
    if {[regexp {sync\W*first} [$last getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 $last]
    }
    lappend chains $ordered
  }
  return $chains
}

set chains [dict create]
foreach chain $core_chains ordered [order_chains $domains(clk) [llength $core_chains]] {
  dict set chains $chain $ordered
}
foreach chain $apb_chains ordered [order_chains $domains(apb_clk) [llength $apb_chains]] {
  dict set chains $chain $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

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
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch: chain $chain has no ports" }

  # Scan input through its own port buffer
  set feed [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set head [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$head findITerm A] connect [$in_port getNet]
  [$head findITerm Y] connect $feed
  place_at_pin $head $in_port

  set previous $feed
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
    incr stitched
  }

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
dict for {chain ordered} $chains {
  if {[regexp {sync\W*first} [[lindex $ordered end] getName]]} {
    error "scan_stitch: chain $chain ends on [[lindex $ordered end] getName]"
  }
}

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

puts "scan_stitch: ports without a buffer: [hold_port_buffers]"

global_connect
save_stage 8_stitch
