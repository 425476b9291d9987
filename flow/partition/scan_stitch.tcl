# ----------------------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
source flow/scan.tcl
open_stage 3_1_global

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster $port_buffer]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set chains [order_scan_chains $flops $scan_chains $chain_limit]

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [lindex $chains $chain]
  lassign [link_scan_chain $chain $ordered $buffer] head previous
  incr stitched [llength $ordered]

  # Scan input buffer held beside its pin, like every other port cell
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  place_at_points [list [list $head [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]

  # Scan output through its port buffer, which the RTL ties low until now
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [lindex [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} { error "scan_out\[$chain\] has no port buffer" }
  set tail [[$driver getInst] findITerm A]
  set tie_net [$tail getNet]
  # The held port buffer cannot be rewired until it is let go. It is held
  # again after the last chain.
  [$driver getInst] setDoNotTouch 0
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
puts "scan: ports without a buffer: [hold_port_buffers $clock_ports]"

global_connect
save_stage 3_2_stitch {def verilog}
