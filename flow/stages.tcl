# ----------------------------------------------------------------------------
# stages.tcl  libraries, stage databases and timing views of both levels
# ----------------------------------------------------------------------------

# The level's own settings set kit, stage_dir, layout_level, dont_use_cells,
# signal_layers and clock_layers, and define read_libraries and
# read_constraints, before a stage is opened.

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells of each threshold voltage, then the extra files, at each
# corner in turn. @CORNER@ in an extra file stands for the corner. With more
# than one corner every file is read into its own.
proc read_cell_libraries {kit vts corners {extra {}}} {
  if {[llength $corners] > 1} { define_corners {*}$corners }
  set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vts {
      foreach {group stamp} $stamps {
        set pattern $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*
        set found [glob -nocomplain $pattern]
        if {[llength $found] != 1} { error "no single Liberty file matches $pattern" }
        read_liberty {*}$scope [lindex $found 0]
      }
    }
    foreach file $extra {
      read_liberty {*}$scope [string map [list @CORNER@ $corner] $file]
    }
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc open_stage {stage {corners SS}} {
  global kit stage_dir layout_level
  read_libraries $corners
  read_db $stage_dir/$stage.odb
  if {![info exists ::env(LAYOUT_SETTINGS)]} {
    error "$layout_level flow: environment variable LAYOUT_SETTINGS is not set"
  }
  set ::layout_stage $stage
  uplevel #0 [list source $::env(LAYOUT_SETTINGS)]
  read_constraints
  source $kit/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage {views {}}} {
  global stage_dir
  write_db $stage_dir/$stage.odb
  if {"def" in $views} { write_def $stage_dir/$stage.def }
  if {"verilog" in $views} { write_verilog $stage_dir/$stage.v }
}

# The extraction reaches the timer only through a SPEF file. With corners
# named, the file is read into each of them.
proc extract_to_spef {spef {corners {}}} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] == 0} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# A driving cell on an input port would be counted into every arc of a
# timing view, so the view is written from a copy of the SDC without any
# set_driving_cell command. The external delays stay in the copy only to fix
# the port reference.
proc copy_sdc_without_drivers {sdc copy} {
  set source [open $sdc]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} { error "$sdc has no set_driving_cell command to drop" }
  set sink [open $copy w]
  puts $sink [join $kept "\n"]
  close $sink
}

# The copy is read with the clocks propagated. The level above applies its
# own derates and uncertainty to every arc of the view.
proc read_view_constraints {copy} {
  set ::clock_tree_built 1
  read_sdc $copy
  set_propagated_clock [all_clocks]
  unset_timing_derate
  unset_clock_uncertainty -setup -hold [all_clocks]
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# A call that leaves violations is followed by up to two more, each going
# on from the wires of the last. Violations at blocks and pins left by one
# call at the top went in the next (run record 023).
proc route_to_clean {report args} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route {*}$args -output_drc $report -verbose 1
    set source [open $report]
    set left [regexp -all -line {^\s*violation type:} [read $source]]
    close $source
    puts "route: call $call left $left violations"
    if {$left == 0} return
  }
}
