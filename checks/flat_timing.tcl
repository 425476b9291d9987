# ----------------------------------------------------------------------------
# flat_timing.tcl  top and partition netlists timed as one design
# ----------------------------------------------------------------------------

foreach name {KIT_DIR FLAT_DIR FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST
              FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_PARASITICS FLAT_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_timing: $name is not set" }
}
set kit        $::env(KIT_DIR)
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set parasitics $::env(FLAT_PARASITICS)
set sdc        constraints/mfc_top.$mode.sdc
set tag        "$corner $mode"

# A parasitics path may hold @CORNER@, which stands for the corner timed, so
# that each corner reads its own extraction.
set top_spef       [string map [list @CORNER@ $corner] $::env(FLAT_TOP_SPEF)]
set partition_spef [string map [list @CORNER@ $corner] $::env(FLAT_PARTITION_SPEF)]

foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) \
                   $top_spef $partition_spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} { error "flat_timing: no file $file" }
}
if {$corner ni {SS FF}} { error "flat_timing: unknown corner $corner" }
if {$parasitics ni {estimated extracted}} { error "flat_timing: parasitics must be estimated or extracted" }
if {$::env(FLAT_CLOCKS) ni {ideal propagated}} { error "flat_timing: clocks must be ideal or propagated" }
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} $stamps {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} { error "flat_timing: no single $group $vt $corner library in $kit" }
    read_liberty [lindex $found 0]
  }
}

# The SRAM views are typical only and serve every corner.
set memories {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
foreach memory $memories {
  read_liberty $kit/lib/NLDM/$memory.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mfc_top

set partitions [get_cells -filter "ref_name == mfc_partition"]
if {[llength $partitions] != 4} { error "flat_timing: [llength $partitions] partitions in the top netlist, 4 expected" }

# Every SPEF line that the reader cannot place is a fault of the run. Two
# partition ports that the top ties to one net (cmd_select and cmd_valid)
# give that net two entries, which are rightly summed (STA-3280). Their
# wires run side by side to their port cells, so the partition's extraction
# can couple them, and the tie makes such a capacitor join two nodes of one
# net (STA-3493), which the reader counts to ground at both. That warning is
# passed for these two nets alone.
proc read_parasitics {arguments} {
  tee -variable messages [list read_spef {*}$arguments]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
  set faults [lsearch -all -inline -not $faults {*STA-3280*}]
  set faults [lsearch -all -inline -not -regexp $faults {STA-3493.* of net cmd_(select|valid) }]
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] { puts "flat_timing: spef fault: $fault" }
    error "flat_timing: read_spef $arguments gave [llength $faults] faults"
  }
}

read_parasitics [list $top_spef]
foreach partition $partitions {
  read_parasitics [list -path [get_full_name $partition] $partition_spef]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$::env(FLAT_CLOCKS) eq "propagated"} { set ::clock_tree_built 1 }

# The top's port budgets count from the mean clock arrival at the top's own
# registers (specification, Ports), which is what the top's sign-off measures
# with the partitions as hardened blocks. Timed flat, the partitions' 9,000 or
# so registers would join that mean and pull the reference about 60 ps early,
# which moves every port budget. The SDC is therefore read from a copy in
# which, once it has sourced the sign-off command's clock arrival procedures,
# the registers inside the partitions are left out of the mean.
set prefixes [lmap partition $partitions { string cat [get_full_name $partition] / }]
set source [open $sdc]
set text [read $source]
close $source
set hook {source /opt/signoff/sdc.tcl}
if {[string first $hook $text] < 0} { error "flat_timing: $sdc does not source the clock arrival procedures" }
set filter [string map [list @PREFIXES@ $prefixes] {
# Added by checks/flat_timing.tcl: the partitions' registers are left out of
# the mean clock arrival. The procedures differ between the timer and the
# layout tool, so whichever set the session has is filtered.
proc ::clock_arrival::outside_partitions {pins} {
  dict filter $pins script {pin value} {
    set name [sta::get_full_name $pin]
    set inside 0
    foreach prefix {@PREFIXES@} { if {[string match $prefix* $name]} { set inside 1 } }
    expr {!$inside}
  }
}
foreach procedure {latencies sinks} {
  if {[info commands ::clock_arrival::$procedure] eq ""} continue
  if {[info commands ::clock_arrival::${procedure}_with_partitions] eq ""} {
    rename ::clock_arrival::$procedure ::clock_arrival::${procedure}_with_partitions
  }
  proc ::clock_arrival::$procedure {args} [string map [list @PROCEDURE@ $procedure] {
    set found [::clock_arrival::@PROCEDURE@_with_partitions {*}$args]
    dict map {key pins} $found { ::clock_arrival::outside_partitions $pins }
  }]
}
}]
set copy [file join $::env(FLAT_DIR) [file rootname [file tail $sdc]].$corner.sdc]
set sink [open $copy w]
puts $sink [string map [list $hook "$hook
$filter"] $text]
close $sink
read_sdc $copy
if {$::env(FLAT_CLOCKS) eq "propagated"} { set_propagated_clock [all_clocks] }

# The partition's own constraints derate its SRAMs by 10%, which the top's
# SDC does not name, so every typical-only view gets it here.
foreach memory $memories {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$memory]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Drivers without parasitics, counted only where their net has a load
tee -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> count listing partial]} {
  puts $annotation
  error "flat_timing: parasitic annotation report not understood"
}
set drivers [regexp -all -inline -line {^\s*\S+\s*$} $listing]
if {[llength $drivers] != $count} { error "flat_timing: $count unannotated drivers reported, [llength $drivers] listed" }
set unannotated 0
foreach driver $drivers {
  set driver [string trim $driver]
  set pins [get_pins -quiet $driver]
  set objects [expr {[llength $pins] ? $pins : [get_ports -quiet $driver]}]
  if {![llength $objects]} { error "flat_timing: unannotated driver $driver not found" }
  set net [get_nets -quiet -of_objects $objects]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}

set failed 0
proc verdict {ok item text} {
  global failed tag
  puts [format "flat_timing: %-4s %-12s %-9s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $tag $text]
  if {!$ok} { incr failed }
}

# Placement estimates leave out a few short nets, so only extracted
# parasitics are held to full annotation.
set annotated_ok [expr {$unannotated == 0 && $partial == 0}]
if {$parasitics eq "estimated" && !$annotated_ok} {
  puts "flat_timing: NOTE         $tag $unannotated loaded nets and $partial partly without estimated parasitics"
} else {
  verdict $annotated_ok parasitics "$unannotated loaded nets and $partial partly without parasitics, $parasitics"
}

foreach {item path} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $path] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $path] * 1e9}]
  verdict [expr {$worst >= 0}] $item [format "WNS %.3f ns, TNS %.3f ns" $worst $total]
}

# The worst endpoints of each kind and the worst paths in full, so that a
# miss can be read in the log.
foreach path {max min} {
  puts "flat_timing: worst $path endpoints at $tag"
  report_checks -path_delay $path -group_path_count 20 -endpoint_path_count 1 -format end
  puts "flat_timing: worst $path paths at $tag"
  report_checks -path_delay $path -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1
}

if {$parasitics eq "estimated"} {
  puts "flat_timing: NOTE         $tag parasitics estimated from placement, so these figures are an estimate"
}
if {$::env(FLAT_CLOCKS) eq "ideal"} {
  puts "flat_timing: NOTE         $tag clocks ideal, no clock tree is timed"
}
if {$failed} {
  puts "flat_timing: FAIL $failed items at $tag"
  exit 1
}
puts "flat_timing: PASS all items at $tag"
