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
set channel  11.88
set spine    44.01
set margin_x 6.048
set margin_y 2.16
set inset    1.08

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
# Timing views at SS
# ----------------------------------------------------------------------------

proc read_timing_views {} {
  global platform partition
  set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {RVT LVT SLVT} {
    foreach {group stamp} $stamps {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib
      set found [glob -nocomplain $file $file.gz]
      if {[llength $found] != 1} { error "top flow: no single Liberty file for $file" }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $partition/mfc_partition_SS.lib
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {name} {
  global results platform
  read_timing_views
  read_db $results/$name.odb
  read_sdc $::env(TOP_SDC)
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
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
