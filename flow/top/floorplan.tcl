# ----------------------------------------------------------------------------
# floorplan.tcl  die, core, rows and tracks of the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

read_physical_views
read_libraries
read_verilog $::env(TOP_NETLIST)
link_design mfc_top
read_sdc $::env(TOP_SDC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two partition rows around the spine, sized from the partition's LEF
set master [[ord::get_db] findMaster mfc_partition]
set partition_width  [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

set die_width  [expr {2 * $partition_width + $channel + 2 * $margin_x}]
set die_height [expr {2 * $partition_height + $spine + 2 * $margin_y}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height \
  [expr {$die_width / $die_height}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]] \
  -site asap7sc7p5t

source $kit/openRoad/make_tracks.tcl

save_stage 1_floorplan
