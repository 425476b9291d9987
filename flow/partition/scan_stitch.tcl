# ----------------------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
source flow/scan.tcl
open_stage 3_1_global

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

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

  # Scan input buffer at its pin's west edge, on the first row
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  $head setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $head setPlacementStatus PLACED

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
