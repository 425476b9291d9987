# ----------------------------------------------------------------------------
# load.tcl  libraries and stage databases of the top
# ----------------------------------------------------------------------------

foreach name {KIT_DIR ABSTRACT_DIR TOP_SDC RESULTS_DIR REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top flow: environment variable $name is not set"
  }
}
set platform  $::env(KIT_DIR)
set partition $::env(ABSTRACT_DIR)
set results   $::env(RESULTS_DIR)
set reports   $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count 4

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

# Double spacing against crosstalk (flow/crosstalk_rules.tcl) and repairs
# against crosstalk delay, as at the partition
set crosstalk_clocks [expr {[info exists ::env(CROSSTALK_CLOCKS)] ? $::env(CROSSTALK_CLOCKS) : "trunk"}]
set crosstalk_nets   [expr {[info exists ::env(CROSSTALK_NETS)] ? $::env(CROSSTALK_NETS) : ""}]
set crosstalk_repair [expr {[info exists ::env(CROSSTALK_REPAIR)] ? $::env(CROSSTALK_REPAIR) : 0}]
set crosstalk_repair_stages {10_clock 11_route_global 12_route_detail 13_eco}

# ----------------------------------------------------------------------------
# Hold margins, in ps
# ----------------------------------------------------------------------------

# Before routing, only misses on the estimated wires are padded, since
# padding placed on estimates stays in the layout. The routed margin covers
# the flow's extraction against sign-off's, as at the partition. Paths from
# input ports read up to 11.8 ps less hold at SS in sign-off than in the
# flow on the 1.0 layout (5.6 ps at FF), and get a wider margin (eco.tcl).
set hold_margin_placed 0
set hold_margin_routed 6
set port_hold_margin   12

# Hold repair may use the HB delay cells, which the dont-use list bars with
# every other xp cell. With plain buffers alone the top took 4,735 hold
# cells in release 1.0, against 4,919 in a partition that has twice the flops.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  global platform partition
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $partition/mfc_partition.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Placement works at SS alone. From the clock tree on, FF is loaded beside it
# so that hold is repaired where it is tightest.
proc read_timing_views {{corners SS}} {
  global platform partition
  if {[llength $corners] > 1} { define_corners {*}$corners }
  set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
      foreach {group stamp} $stamps {
        set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib
        set found [glob -nocomplain $file $file.gz]
        if {[llength $found] != 1} { error "top flow: no single Liberty file for $file" }
        read_liberty {*}$scope [lindex $found 0]
      }
    }
    # The register file has one typical view for every corner.
    read_liberty {*}$scope $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty {*}$scope $partition/mfc_partition_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {name {corners SS}} {
  global results platform
  read_timing_views $corners
  read_db $results/$name.odb
  if {![info exists ::env(LAYOUT_SETTINGS)]} { error "top flow: environment variable LAYOUT_SETTINGS is not set" }
  set ::layout_level top
  set ::layout_stage $name
  uplevel #0 [list source $::env(LAYOUT_SETTINGS)]
  read_constraints
  source $platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Once the tree stands, the SDC takes its port budgets from the mean clock
# arrival at the port registers, so it is read again after every change to
# the tree.
proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
}

# Extracts the routed wires and hands them to the timer through a SPEF file,
# because the extraction alone does not annotate the timing graph.
proc extract_for_timing {name} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}

# Marks the buffer on every port as dont-touch, so that later repairs keep
# it, and returns the ports that meet logic with no buffer between. A hold
# delay cell that the repair puts between a port and its buffer counts as
# the port's buffer. The clocks, scan_en, which case analysis holds, and
# ports that drive nothing are left out.
proc hold_port_buffers {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {clk apb_clk scan_en}} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 0} continue
    set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
    if {$inst eq "" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend missing $name
      continue
    }
    $inst setDoNotTouch 1
  }
  return $missing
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
