# ----------------------------------------------------------------------------
# settings.tcl  partition flow settings by stage
# ----------------------------------------------------------------------------

set design   mfc_partition
set kit      [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit/asap7"}]
set work     [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "build/partition"}]
set vt_list  [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "LVT RVT"}]
set netlist  $work/synth/$design.v
set func_sdc constraints/$design.func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site            asap7sc7p5t
set row_height      0.270
set site_width      0.054
set utilization     0.54
set die_margin      1.08

# Ceiling after placement, which leaves room for the clock tree and the
# repairs of routing
set placed_ceiling  0.66

# Four slices of two macro columns around a 12 um channel, and an edge strip
# on either side for the taps and the band's cells.
set channel_width   12.0
set edge_strip      9.12

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set bucket_master   fakeram_256x64
set filter_master   fakeram7_128x64

# M4 track offset and pitch of the kit's track file, on which the SRAM pins
# must lie
set m4_tracks       {0.012 0.048}

# Rows stop this far from a macro, which keeps the M4 pin edges free for
# access.
set macro_halo      1.08

# Gap between the filter and bucket rows. With the rows abutted, the router
# left M4 spacing faults at the top pin of every filter.
set macro_row_gap   0.288

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer       M5
set key_share       0.4

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The partition's share of the static drop is 0.5%. With M5 straps every
# 5.4 um the placed partition dropped 0.50% on VSS at 41 mW, 28 mW of it in
# the SRAMs, and 0.30% with straps every 2.7 um.
set rail_width      0.018
set strap_m5_width  0.120
set strap_m5_pitch  2.700
set strap_m6_width  0.288
set strap_m6_pitch  5.400

# Stated SRAM powers in W, which the drop estimate adds to the cells' own
set macro_power     {fakeram_256x64 0.0020 fakeram7_128x64 0.0015}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     8
set chain_limit     1200

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers   M2-M6
set clock_layers    M4-M6
set place_density   0.62

# The key register and the masked key of all four subtables crowd the band
# beside the key pins, so global placement pads every cell by one site on
# each side and swells cells where routes pass 80% of the tracks. At 85% no
# cell swelled, and global routing overflowed there.
set place_padding   1
set place_rc_target 0.80
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are priced on M5, where the tree is routed, in place of the
# platform's average of all layers.
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_sram_buffer BUFx4_ASAP7_75t_R

# The SRAMs are clocked about this much (ps, SS) ahead of the registers'
# mean arrival. Their inputs need 50 ps of hold, and their read paths have
# more setup slack than their write paths. A buffer moves a whole tree level
# at a time, so on the routed 1.1 partition the SRAMs lead by 36 to 105 ps
# at SS and by 6 to 46 ps at FF, where hold binds.
set sram_clock_lead   50

# Hold is repaired at SS and FF together. Before routing, only misses on
# the estimated wires are padded, since padding placed on estimates stays in
# the layout. On the routed partition the margin covers the difference
# between the flow's extraction and sign-off's (0.5 ps on the 1.0 layout,
# 2.5 ps on 1.1) and up to 6 ps by which flat timing at the top can read
# hold inside a block worse than the block alone (under 0.1 ps on 1.1).
set hold_margin_placed 0
set hold_margin_routed 8

# Hold repair may use the HB delay cells, which the dont-use list bars with
# every other xp cell. With plain buffers alone it took twice as many cells
# (about 11,000) and stopped at its buffer limit after the clock tree.
set hold_cells        {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer_share 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment  0.25
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Double spacing against crosstalk (flow/crosstalk_rules.tcl): trunk for
# the clock nets above the registers, which the specification asks for, all
# for every clock net, none to leave the tree builder's rules alone. A list
# of nets from a crosstalk screen may be named for the same spacing.
set crosstalk_clocks  [expr {[info exists ::env(CROSSTALK_CLOCKS)] ? $::env(CROSSTALK_CLOCKS) : "trunk"}]
set crosstalk_nets    [expr {[info exists ::env(CROSSTALK_NETS)] ? $::env(CROSSTALK_NETS) : ""}]

# Repairs of the route stages against crosstalk delay, named by the stage
# database that each loads (Build Tools, section 3.3)
set crosstalk_repair  [expr {[info exists ::env(CROSSTALK_REPAIR)] ? $::env(CROSSTALK_REPAIR) : 0}]
set crosstalk_repair_stages {4_1_cts 5_1_global_route 5_2_detailed_route}

# ----------------------------------------------------------------------------
# Libraries and databases
# ----------------------------------------------------------------------------

# With both corners, setup is timed at SS and hold at both. The SRAMs have
# one typical view, which serves both corners under the SDC's derates.
proc read_libraries {{corners {SS}}} {
  global kit vt_list bucket_master filter_master
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    set tag [string map {LVT L RVT R SLVT SL} $vt]
    read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $kit/lef/$bucket_master.lef
  read_lef $kit/lef/$filter_master.lef

  if {[llength $corners] > 1} { define_corners {*}$corners }
  set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_list {
      foreach {group stamp} $groups {
        set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
        if {[llength $found] != 1} { error "no $group $vt $corner library in $kit" }
        read_liberty {*}$option $found
      }
    }
    read_liberty {*}$option $kit/lib/NLDM/$bucket_master.lib
    read_liberty {*}$option $kit/lib/NLDM/$filter_master.lib
  }
}

# Reads the constraints and stops at any warning, so that a name that
# matches nothing cannot pass unseen. STA-1122 is let through: the kit's FF
# view of the XOR and XNOR cells lacks arcs that its SS view has, and the
# timer reports it at the first read in a session with both corners.
proc read_constraints {} {
  global func_sdc
  tee -variable messages [list read_sdc $func_sdc]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
  set faults [lsearch -all -inline -not -regexp $faults {STA-1122}]
  if {[llength $faults]} {
    foreach fault $faults { puts "constraint fault: $fault" }
    error "$func_sdc gave [llength $faults] warnings"
  }
}

# Every endpoint timed, every register clocked and no loop
proc check_setup_clean {} {
  tee -variable messages {check_setup -verbose}
  set faults [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $messages]
  if {[llength $faults]} {
    foreach fault $faults { puts "setup fault: $fault" }
    error "check_setup found [llength $faults] faults"
  }
}

# Every macro fixed, inside the core, on the manufacturing grid and clear of
# the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "macro fault: $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro fault: $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro fault: $name is off the manufacturing grid"
      incr faults
    }
    foreach {other lx ly ux uy} $boxes {
      if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
        puts "macro fault: $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {$faults} { error "$faults macro placement faults" }
}

proc open_stage {stage {corners {SS}}} {
  global work kit signal_layers clock_layers dont_use_cells
  read_libraries $corners
  read_db $work/$stage.odb
  if {![info exists ::env(LAYOUT_SETTINGS)]} { error "partition flow: environment variable LAYOUT_SETTINGS is not set" }
  set ::layout_level partition
  set ::layout_stage $stage
  uplevel #0 [list source $::env(LAYOUT_SETTINGS)]
  read_constraints
  source $kit/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {stage {views {}}} {
  global work
  write_db $work/$stage.odb
  if {"def" in $views} { write_def $work/$stage.def }
  if {"verilog" in $views} { write_verilog $work/$stage.v }
}
