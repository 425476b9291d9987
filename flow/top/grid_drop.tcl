# ----------------------------------------------------------------------------
# grid_drop.tcl  static drop of the top grid at the design power
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage [expr {[info exists ::env(GRID_STAGE)] ? $::env(GRID_STAGE) : "9_detail"}]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sheet resistances in ohm a square (layers) and ohm a cut (vias), those of
# the kit's extraction that the sign-off IR check applies. The technology
# LEF gives none for M8 and M9.
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38  V6 8.2  M7 0.401 V7 8.2  M8 0.401 V8 6.3
  M9 0.401
}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------

# Partition  8 x 2.0 mW (256x64) + 8 x 1.5 mW (128x64) + logic
# Hit bits   2.5 mW each (1R1W)
# Top logic  spread evenly over the spine's cells
# The logic figures are estimates until the workload gives the real ones.
set partition_mw  [expr {8 * 2.0 + 8 * 1.5 + $::env(PARTITION_LOGIC_MW)}]
if {[info exists ::env(PARTITION_MW)] && $::env(PARTITION_MW) ne ""} { set partition_mw $::env(PARTITION_MW) }
set regfile_mw    2.5
set top_logic_mw  $::env(TOP_LOGIC_MW)

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    mfc_partition      { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}] }
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$regfile_mw * 1e-3}] }
    default {
      if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} { lappend cells [$inst getName] }
    }
  }
}
if {[llength $cells] == 0} { error "grid_drop: no standard cells to load" }
set cell_watts [expr {$top_logic_mw * 1e-3 / [llength $cells]}]
foreach name $cells {
  set_pdnsim_inst_power -inst $name -power $cell_watts
}
set total_mw [expr {4 * $partition_mw + 2 * $regfile_mw + $top_logic_mw}]
set die [$block getDieArea]
set area_mm2 [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] * 1e-6}]
puts [format "grid_drop: %.1f mW on %.4f mm2, %.2f W/mm2" $total_mw $area_mm2 [expr {$total_mw * 1e-3 / $area_mm2}]]

# ----------------------------------------------------------------------------
# Sources and analysis
# ----------------------------------------------------------------------------

# The feed points of the bump model, as the sign-off configuration lists them.
set source [open $::env(BUMPS_FILE)]
set text [read $source]
close $source
set supply 0.63
foreach name {VDD VSS} {
  if {![regexp "\n$name = \\\[(.*?)\n\\\]" $text -> body]} { error "grid_drop: no $name points in $::env(BUMPS_FILE)" }
  set file $results/$name.vsrc
  set sink [open $file w]
  set count 0
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
    puts $sink "$x, $y, 1.6, [expr {$name eq "VDD" ? $supply : 0.0}]"
    incr count
  }
  close $sink
  if {$count == 0} { error "grid_drop: no $name point could be read" }
  analyze_power_grid -net $name -vsrc $file -voltage_file $reports/$name.drop.csv
}
