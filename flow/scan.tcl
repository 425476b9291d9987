# ----------------------------------------------------------------------------
# scan.tcl  scan swap, stitching and regrouping of both levels
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name so that sign-off can still pair it with the RTL. The scan input
# takes the flop's own data net until the chains are stitched after global
# placement, which keeps the net count and the function unchanged.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  if {$scan_en eq "NULL"} { error "scan swap: scan_en drives nothing" }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master -> drive suffix]} continue
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} { error "scan swap: no scan twin SDFHx${drive}_$suffix for $master" }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect [dict get $nets D]
    incr swapped
  }

  # Registers left without scan
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      puts "scan swap: [$inst getName] ($master) has no scan twin"
      incr plain
    }
  }
  if {$plain} { error "scan swap: $plain registers are left without scan" }
  if {$swapped == 0} { error "scan swap: no flop was swapped" }
  puts "scan swap: $swapped flops swapped to scan flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain must not end on the first stage of a synchronizer, or the scan
# output becomes a crossing, so such a flop moves to the chain's head.
proc synchronizer_to_head {flops} {
  set last [lindex $flops end]
  if {[regexp {sync\W*first} [$last getName]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 $last]
  }
  if {[regexp {sync\W*first} [[lindex $flops end] getName]]} {
    error "scan: a chain ends on [[lindex $flops end] getName]"
  }
  return $flops
}

# Each chain takes a strip of equal flop count, west to east, and runs
# through it in a serpentine of 5 um bands from south to north. Each flop is
# given as {inst x y}.
proc order_scan_chains {flops count limit} {
  set length [expr {([llength $flops] + $count - 1) / $count}]
  if {$length > $limit} {
    error "scan stitch: [llength $flops] flops in $count chains give $length a chain, over $limit"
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
    lappend chains [synchronizer_to_head $ordered]
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Feeds a chain from its scan_in port through a new buffer and wires each
# flop's scan input to the output of the flop before it. Returns the buffer,
# which the level places, and the output net of the last flop.
proc link_scan_chain {chain flops buffer} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} { error "scan stitch: chain $chain has no scan_in port" }

  set feed [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set head [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$head findITerm A] connect [$in_port getNet]
  [$head findITerm Y] connect $feed

  set previous $feed
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_output_net $flop]
  }
  return [list $head $previous]
}

# ----------------------------------------------------------------------------
# Chains regrouped by clock tree leaf
# ----------------------------------------------------------------------------

# Flops on one leaf net of the clock tree take their edge from the same
# buffer, so a scan hop between two of them needs no hold padding. After the
# tree is built each chain keeps its flops and its two ports, and visits its
# flops leaf by leaf, the leaves in the order of their first flop in the
# chain and the flops of a leaf in their earlier order. Each scan input is
# then wired to the output of the flop before it, and repair cells that
# served the old hops alone are removed.

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc scan_order_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] || [string match HB* $master]}
}

# The flop or scan_in port behind a net, through repeaters; the cells passed
# are added to the list named by 'passed'.
proc scan_order_source {net passed} {
  upvar $passed cells
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [scan_order_driver $net]
    if {$driver eq ""} { error "scan order: net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
    if {![scan_order_repeater $inst]} {
      error "scan order: [$inst getName] ([[$inst getMaster] getName]) lies on a scan path"
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc scan_order_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}

proc scan_order_hops {flops} {
  set hops 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[scan_order_leaf $previous] ne [scan_order_leaf $next]} { incr hops }
  }
  return $hops
}

proc reorder_scan_chains {chains} {
  set block [ord::get_db_block]
  set passed {}

  # Links of every chain, from each scan input back to its source. Spare
  # flops (spare_*) have their scan input tied low and belong to no chain.
  set next_flop {}
  set first {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [scan_order_source [[$inst findITerm SI] getNet] passed] kind source
    if {$kind eq "port"} {
      dict set first $source $inst
    } else {
      dict set next_flop $source $inst
    }
  }

  set total_before 0
  set total_after 0
  foreach chain $chains {
    set in_port "scan_in\[$chain\]"
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {![dict exists $first $in_port] || $out_port eq "NULL"} {
      error "scan order: chain $chain has no flop behind $in_port or no scan_out port"
    }

    # Flops in chain order, and the ends
    set flops [list [dict get $first $in_port]]
    while {[dict exists $next_flop [lindex $flops end]]} {
      lappend flops [dict get $next_flop [lindex $flops end]]
      if {[llength $flops] > 100000} { error "scan order: chain $chain does not end" }
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set tail_driver [scan_order_driver [$out_port getNet]]
    if {$tail_driver eq ""} { error "scan order: scan_out\[$chain\] has no driver" }
    set tail [[$tail_driver getInst] findITerm A]
    set end [scan_order_source [$tail getNet] passed]
    if {[lindex $end 1] ne [lindex $flops end]} {
      error "scan order: scan_out\[$chain\] is not driven by the last flop of its chain"
    }

    # Leaves in the order of their first flop
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [scan_order_leaf $flop] $flop
    }
    set ordered [concat {*}[dict values $leaves]]

    set ordered [synchronizer_to_head $ordered]

    # Stitching
    set previous $head
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    # The port buffer may be held against repairs, which also bars rewiring.
    set port_buffer [$tail getInst]
    set held [$port_buffer isDoNotTouch]
    $port_buffer setDoNotTouch 0
    $tail disconnect
    $tail connect $previous
    $port_buffer setDoNotTouch $held

    set before [scan_order_hops $flops]
    set after  [scan_order_hops $ordered]
    incr total_before $before
    incr total_after $after
    puts "scan order: chain $chain, [llength $flops] flops on [dict size $leaves] leaves, hops between leaves $before before and $after after"
  }

  # Repeaters left without loads
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst [lsort -unique $passed] {
      set net [[$inst findITerm Y] getNet]
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set changed 1
      } else {
        lappend kept $inst
      }
    }
    set passed $kept
  }
  puts "scan order: hops between leaves $total_before before and $total_after after, $removed repeaters removed"
}
