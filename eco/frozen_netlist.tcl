# ----------------------------------------------------------------------------
# frozen_netlist.tcl  netlist and places of a frozen top stage
# ----------------------------------------------------------------------------

foreach name {ECO_DIR ECO_FROM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: environment variable $name is not set"
  }
}
source flow/top/load.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

set ::clock_tree_built 1
open_stage $::env(ECO_FROM)
write_verilog $eco_dir/frozen.v
write_def $eco_dir/frozen.def
