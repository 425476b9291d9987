# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

foreach name {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_OUT KIT_DIR SYNTH_VT SYNTH_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth: environment variable $name is not set"
  }
}
set top    $::env(SYNTH_TOP)
set out    $::env(SYNTH_OUT)
set kit    $::env(KIT_DIR)
set macros [expr {[info exists ::env(SYNTH_MACROS)] ? $::env(SYNTH_MACROS) : ""}]
set boxes  [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set extra  [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only. The first file sets the units (ps), so the macros, whose
# views are in ns, come last.
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt $::env(SYNTH_VT) {
  foreach {group stamp} $groups {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib*]
    if {[llength $found] != 1} { error "synth: no $group $vt SS library in $kit" }
    read_liberty $found
  }
}
foreach library $extra {
  read_liberty $library
}
foreach macro $macros {
  set view $kit/lib/NLDM/$macro.lib
  if {![file exists $view]} { error "synth: no Liberty view of $macro in $kit" }
  read_liberty $view
}

# Small cells are barred as in the platform, to ease congestion. Only flops
# with a scan twin are used (DFFHQN to SDFH), the scan flops themselves come
# in after the floorplan, and latches and clock gates stay out unless the
# RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their RTL names and polarity so that the sign-off RTL check
# and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results               > $out/results.txt
report_cell_usage -flat      > $out/cells.txt
report_estimate              > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check            > $out/self_check.txt
