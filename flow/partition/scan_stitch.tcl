# ----------------------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
open_stage 3_1_global

set block   [ord::get_db_block]
set db      [ord::get_db]
set buffer  [$db findMaster BUFx2_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$length > $chain_limit} {
  error "$count flops in $scan_chains chains give $length a chain, over $chain_limit"
}

# Each chain takes a vertical strip of equal flop count, west to east, and
# runs through it in a serpentine of 5 um bands from south to north.
set band [ord::microns_to_dbu 5.0]
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set keyed [lmap flop $strip {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    list $inst $row [expr {$row % 2 ? -$x : $x}]
  }]
  set ordered [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]

  # A chain that ends on the first stage of a synchronizer fails the
  # crossing check, so such a flop moves one place up its chain.
  set last [lindex $ordered end]
  if {[regexp {sync} [$last getName]] && [llength $ordered] > 1} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
  }
  lappend chains $ordered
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

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [lindex $chains $chain]

  # Scan input through a port buffer placed at its pin
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set feed [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set head [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$head findITerm A] connect $port_net
  [$head findITerm Y] connect $feed
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  $head setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $head setPlacementStatus PLACED

  set previous $feed
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
    incr stitched
  }

  # Scan output through its port buffer, which the RTL ties low until now
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [lindex [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} { error "scan_out\[$chain\] has no port buffer" }
  set tail [[$driver getInst] findITerm A]
  set tie_net [$tail getNet]
  $tail disconnect
  $tail connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain of [llength $ordered] flops"
}
puts "scan: $stitched flops in $scan_chains chains"

global_connect
save_stage 3_2_stitch {def verilog}
