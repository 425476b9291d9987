# ----------------------------------------------------------------------------
# scan_swap.tcl  top flops replaced by their scan twins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

load_stage 5_power
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "scan_swap: scan_en drives nothing" }

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same
# name so that sign-off can still pair it with the RTL. The scan input takes
# the flop's own data net until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master -> drive suffix]} continue
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} { error "scan_swap: no scan twin SDFHx${drive}_$suffix for $master" }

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

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    puts "scan_swap: [$inst getName] ($master) has no scan twin"
    incr plain
  }
}
if {$plain} { error "scan_swap: $plain registers are left without scan" }
if {$swapped == 0} { error "scan_swap: no flop was swapped" }
puts "scan_swap: $swapped flops swapped to scan flops"

global_connect
save_stage 6_scan
