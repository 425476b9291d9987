# ----------------------------------------------------------------------------
# settings.tcl  partition flow settings by stage
# ----------------------------------------------------------------------------

set design   mfc_partition
set kit      [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit/asap7"}]
set work     [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "build/partition"}]
set vt_list  [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "LVT RVT"}]
set netlist  $work/synth/$design.v
set func_sdc constraints/$design.func.sdc

set stage_dir    $work
set layout_level partition
source flow/stages.tcl
source flow/port_cells.tcl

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

# Each port but the clock meets a buffer of its own, held on the row place
# nearest its pin. The clock's first cell is the tree's root buffer.
set port_buffer     BUFx4_ASAP7_75t_R
set clock_ports     clk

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
# Spare cells
# ----------------------------------------------------------------------------

# Every logic cell lies within this Manhattan distance (um) of a cluster
# point when the clusters are chosen. The reach limit is 40 um on the final
# layout, and the rest is left for legalization and for the cells that the
# tree and the repairs add later.
set spare_cover_radius   25.0

# Copies of the mix in a cluster beside a control unit, and elsewhere
set spare_control_copies 3
set spare_cover_copies   2

# Control units by the names of their registers, with the clock of their
# cluster's flops. A captured index gives each subtable a cluster of its own.
set spare_units {
  command_decode  clk {^(?:slot|pipe)_}
  install_control clk {^g_subtable\[(\d+)\]\.u_subtable\.(?:insert_|remove_|buffer_armed)}
  rank_compare    clk {^u_merge\.}
  configuration   clk {^u_cfg\.(?:access_|enable|rank|flush_|clearing|cfg_rdata)}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are priced on M5, where the tree is routed, in place of the
# platform's average of all layers.
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_sram_buffer BUFx4_ASAP7_75t_R

# The SRAMs are clocked ahead of the registers' mean arrival by a lead
# (ps) that is aimed at FF, where their inputs need 50 ps of hold, and kept
# under the SS window's top, where their write paths bind. Each SRAM buffer
# picks the tree level and the size that come nearest the aim on placed
# wires. Routing then moves each lead by up to 25 ps either way, so the
# windows that every SRAM must meet on the routed partition are wider.
set sram_clock_lead         35
set sram_lead_window_placed {30 110}
set clock_sram_sizes        {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set macro_lead_window(FF)   {5 60}
set macro_lead_window(SS)   {30 120}

# Hold is repaired at SS and FF together. Before routing, only misses on
# the estimated wires are padded, since padding placed on estimates stays in
# the layout. On the routed partition the margin covers the difference
# between the flow's extraction and sign-off's (0.5 ps on the 1.0 layout,
# 2.5 ps on 1.1) and up to 6 ps by which flat timing at the top can read
# hold inside a block worse than the block alone (under 0.1 ps on 1.1).
set hold_margin_placed 0
set hold_margin_routed 8

# With the crosstalk terms on, the routed repair pads only to a small
# margin, and a second pass on sign-off's own timing pads to the routed
# margin. The routed margin on the terms would pay for crosstalk twice.
set crosstalk_hold_margin 4

# The SRAM inputs, and no other hold ends, are padded to this margin on the
# terms. One SRAM write data pin read 4.3 ps less hold
# on sign-off's extraction than on the flow's own (run record 026).
set macro_hold_margin 8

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

# Double spacing against crosstalk (flow/crosstalk_rules.tcl): trunk gives
# it to the clock nets above the registers, as the specification asks, all
# to every clock net and none to no net. Files of nets, block pins and ports
# may be named for more spacing, and the partition names none. The route
# stages repair with the router's crosstalk terms on (run record 023).
# These are settings of the committed flow, never of the environment, so
# that a build depends on its files alone.
set crosstalk_clocks       trunk
set crosstalk_nets         ""
set crosstalk_block_pins   {}
set crosstalk_ports        {}
set crosstalk_port_depth   0
set crosstalk_port_spacing 2
set crosstalk_repair       1
set crosstalk_repair_stages {4_1_cts 5_1_global_route 5_2_detailed_route}

# Drive floor (flow/drive_floor.tcl): nets whose pins span more than the
# length, in um, or whose load is above the load, in fF, are driven by a
# cell of at most the resistance, in kohm at SS (the kit's x2 cells), or
# get the buffer at their driver.
set drive_floor_length     30
set drive_floor_load       10
set drive_floor_resistance 7.5
set drive_floor_buffer     BUFx4_ASAP7_75t_R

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
  read_cell_libraries $kit $vt_list $corners \
    [list $kit/lib/NLDM/$bucket_master.lib $kit/lib/NLDM/$filter_master.lib]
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
