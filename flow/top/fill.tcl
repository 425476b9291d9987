# ----------------------------------------------------------------------------
# fill.tcl  filler cells and the final views of the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
open_stage 14_eco_shift
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The repairs that see crosstalk take SLVT cells freely, and the top can end
# over its SLVT share. Cells with ample setup slack with the terms on go
# back to LVT, whose cells share the footprint and pins, so no wire moves.
# The constraints are read again once the wires are extracted, as in the ECO
# stages, so that the port budgets count from the routed clock arrivals.
read_spef $results/14_eco_shift.spef
read_constraints
crosstalk_terms on
set logic_cells 0
set slvt_cells  {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr logic_cells
  if {![string match *_SL $name]} continue
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} continue
  lappend slvt_cells $inst
}
proc output_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/*] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set ranked [lsort -real -decreasing -index 1 [lmap inst $slvt_cells { list $inst [output_slack $inst] }]]
set slvt_total 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr slvt_total }
}
set slvt_limit [expr {int($slvt_share * $logic_cells)}]
set swapped 0
foreach entry $ranked {
  if {$slvt_total <= $slvt_limit} break
  set inst [lindex $entry 0]
  if {[output_slack $inst] < $slvt_slack} continue
  set lvt [regsub {_SL$} [[$inst getMaster] getName] _L]
  if {![replace_cell [$inst getName] [get_lib_cells */$lvt]]} continue
  incr slvt_total -1
  incr swapped
}
crosstalk_terms off
puts [format "fill: %d SLVT cells back to LVT, %d of %d cells SLVT (%.1f%%)" \
  $swapped $slvt_total $logic_cells [expr {100.0 * $slvt_total / $logic_cells}]]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Rows hold cells of every threshold voltage, and each needs fillers of its own
# implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set missing [hold_port_buffers {clk apb_clk}]
if {[llength $missing]} { error "fill: [llength $missing] ports meet logic with no buffer: $missing" }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

save_stage 15_fill
write_def $results/final.def
write_verilog $results/final.v
