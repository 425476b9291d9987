# ----------------------------------------------------------------------------
# scan_order.tcl  scan chains regrouped by clock tree leaf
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
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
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

    # A chain must not end on the first stage of a synchronizer, so such a
    # flop moves to the head of its chain.
    set last [lindex $ordered end]
    if {[regexp {sync\W*first} [$last getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 $last]
    }
    if {[regexp {sync\W*first} [[lindex $ordered end] getName]]} {
      error "scan order: chain $chain ends on [[lindex $ordered end] getName]"
    }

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
