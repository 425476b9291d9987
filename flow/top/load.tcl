# ----------------------------------------------------------------------------
# load.tcl  libraries and stage databases of the top
# ----------------------------------------------------------------------------

foreach name {KIT_DIR ABSTRACT_DIR TOP_SDC RESULTS_DIR REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top flow: environment variable $name is not set"
  }
}
set kit       $::env(KIT_DIR)
set partition $::env(ABSTRACT_DIR)
set results   $::env(RESULTS_DIR)
set reports   $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count 4

set stage_dir    $results
set layout_level top
source [file dirname [info script]]/../stages.tcl
source [file dirname [info script]]/../port_cells.tcl

# ----------------------------------------------------------------------------
# Floorplan figures, in microns
# ----------------------------------------------------------------------------

# channel   between the two partitions of a row, under the 12 um limit
# spine     163 rows between the partition rows
# margin_x  die edge to partition, west and east
# margin_y  die edge to partition, north and south
# inset     die edge to core, which keeps the grid clear of the pins
#
# The west and east margins lengthen the spine until the outline is about
# 1.6:1 with the partition's routed height (117.72 um). They are multiples of
# 0.864 um, so the partitions stay on the site and M4 to M7 track grids. The
# channel puts the two partition columns' centre lines 2.592 um apart modulo
# the 5.4 um pitch of the M7 supply stripes, so that each centre line lies
# near the middle between a VDD and a VSS stripe (power.tcl).
set channel  11.016
set spine    44.01
set margin_x 18.144
set margin_y 2.16
set inset    1.08

# ----------------------------------------------------------------------------
# Cells and layers
# ----------------------------------------------------------------------------

# Scan flops enter only by the swap, and clock gates only from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set signal_layers  M2-M7
set clock_layers   M4-M7

# Spacing against crosstalk (flow/crosstalk_rules.tcl): double spacing on
# the clock trunk and on the key broadcast into the partitions' cmd_ pins,
# and repairs with the router's crosstalk terms on, as at the partition.
# Spacing the install and APB inputs up to their port cells gained nothing
# on their paths and left the ECO's route with shorts (run record 023).
set crosstalk_clocks       trunk
set crosstalk_nets         ""
set crosstalk_block_pins   {cmd_*}
set crosstalk_ports        {}
set crosstalk_port_depth   1
set crosstalk_port_spacing 4
set crosstalk_repair       1
set crosstalk_repair_stages {10_clock 11_route_global 12_route_detail 13_eco}

# Drive floor (flow/drive_floor.tcl): nets whose pins span more than the
# length, in um, or whose load is above the load, in fF, are driven by a
# cell of at most the resistance, in kohm at SS (the kit's x2 cells), or
# get the buffer at their driver.
set drive_floor_length     30
set drive_floor_load       10
set drive_floor_resistance 7.5
set drive_floor_buffer     BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Hold margins, in ps
# ----------------------------------------------------------------------------

# Before routing, only misses on the estimated wires are padded, since
# padding placed on estimates stays in the layout. The routed margin covers
# the flow's extraction against sign-off's, as at the partition. Paths from
# input ports read up to 11.8 ps less hold at SS in sign-off than in the
# flow on the 1.0 layout (5.6 ps at FF), and get a wider margin (eco.tcl).
set hold_margin_placed    0
set hold_margin_routed    6
set port_hold_margin      12
set crosstalk_hold_margin 4

# Input port paths (flow/top/port_window.tcl): once the functional ECO has
# routed, the cells on the paths of each group's first registers are sized,
# with both corners and the crosstalk terms on, towards its setup and hold
# slacks (ps), for at most so many rounds, and its port cells among its
# sizes. The north inputs' setup target covers the 32 ps by which the
# sign-off extraction reads their strips' paths slower than the flow's own,
# and the hold target the 7 ps by which it reads the lookup inputs' hold
# lower (run record 031). Nets of at least the length (um) that the round
# routes again are held to the span of layers that they used.
set port_window_groups {
  {ins_*}        40 10 {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}
  {lkp_* res_*}   5 10 {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
}
set port_window_rounds       3
set port_window_layer_length 50

# Hold cells of the repairs before routing that the routed layout no longer
# needs are removed in the functional ECO, after its setup repair, where
# every hold path through them keeps this margin without them
# (flow/hold_trim.tcl). It stands above the port margin, so that the hold
# repairs that follow seldom pad the same paths again.
set hold_trim_margin      20

# SLVT share of the placed cells that the fill stage brings the top down to,
# by cells with at least this setup slack (ps) with the terms on
set slvt_share 0.27
set slvt_slack 60

# Hold repair may use the HB delay cells, which the dont-use list bars with
# every other xp cell. With plain buffers alone the top took 4,735 hold
# cells in release 1.0, against 4,919 in a partition that has twice the flops.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Register file clocks, in ps
# ----------------------------------------------------------------------------

# The register files are clocked ahead of the top's registers by a lead
# aimed at FF, where their write address and data hold binds, within a
# window at each corner on the routed top.
set regfile_clock_lead    20
set macro_lead_window(FF) {5 50}
set macro_lead_window(SS) {10 90}

# Routing moved a register file's SS lead by 14 ps from its placed estimate,
# and from 18.6 to 4.4 ps below the window, so the feed is chosen against a
# window held 20 ps inside the routed one.
set regfile_lead_window_placed {30 70}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  global kit partition
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeregfile_128x64.lef
  read_lef $partition/mfc_partition.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Placement works at SS alone. From the clock tree on, FF is loaded beside it
# so that hold is repaired where it is tightest. The register file has one
# typical view for every corner.
proc read_libraries {{corners SS}} {
  global kit partition
  read_cell_libraries $kit {RVT LVT SLVT} $corners \
    [list $kit/lib/NLDM/fakeregfile_128x64.lib $partition/mfc_partition_@CORNER@.lib]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Once the tree stands, the SDC takes its port budgets from the mean clock
# arrival at the port registers, so it is read again after every change to
# the tree.
proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Partition and spine boxes, in microns
proc partition_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "mfc_partition"} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
  }
  if {[dict size $boxes] != 4} { error "top flow: [dict size $boxes] partitions found, not 4" }
  return $boxes
}

proc spine_box {} {
  set core [ord::get_db_core]
  set low  0.0
  set high 1e9
  set middle [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2}]
  dict for {name box} [partition_boxes] {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $middle} { set low [expr {max($low, $y1)}] }
    if {$y0 >= $middle} { set high [expr {min($high, $y0)}] }
  }
  return [list [ord::dbu_to_microns [$core xMin]] $low [ord::dbu_to_microns [$core xMax]] $high]
}
