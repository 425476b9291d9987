# ----------------------------------------------------------------------------
# crosstalk_screen.tcl  router's crosstalk timing and net table
# ----------------------------------------------------------------------------

foreach name {KIT_DIR XTALK_LEVEL XTALK_DB XTALK_CORNER XTALK_MODE XTALK_SPEF XTALK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "crosstalk: $name is not set" }
}
set kit    $::env(KIT_DIR)
set level  $::env(XTALK_LEVEL)
set corner $::env(XTALK_CORNER)
set mode   $::env(XTALK_MODE)
set spef   $::env(XTALK_SPEF)
set out    $::env(XTALK_OUT)
set sdc    constraints/$level.$mode.sdc
set tag    "$level $corner $mode"
set parts  [expr {[info exists ::env(XTALK_PARTS)] ? $::env(XTALK_PARTS) : "timing nets"}]

if {$level ni {mfc_partition mfc_top}} { error "crosstalk: unknown level $level" }
if {$corner ni {SS FF}} { error "crosstalk: unknown corner $corner" }
foreach file [list $::env(XTALK_DB) $spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} { error "crosstalk: no file $file" }
}
file mkdir $out
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries, layout and sign-off parasitics
# ----------------------------------------------------------------------------

set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set vts [expr {$level eq "mfc_top" ? {RVT LVT SLVT} : {RVT LVT}}]
foreach vt $vts {
  foreach {group stamp} $stamps {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} { error "crosstalk: no single $group $vt $corner library in $kit" }
    read_liberty [lindex $found 0]
  }
}

# The SRAM views are typical only and serve every corner.
if {$level eq "mfc_partition"} {
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty $kit/lib/NLDM/fakeram7_128x64.lib
} else {
  if {![info exists ::env(XTALK_ABSTRACT_DIR)]} { error "crosstalk: XTALK_ABSTRACT_DIR is not set" }
  set abstract $::env(XTALK_ABSTRACT_DIR)/mfc_partition_$corner.lib
  if {![file isfile $abstract]} { error "crosstalk: no file $abstract" }
  read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $abstract
}

read_db $::env(XTALK_DB)

# The couplings are kept by pairs for the sums below. Timing grounds them
# either way, and the router's crosstalk terms come from the routed wires.
tee -variable messages [list read_spef -keep_capacitive_coupling $spef]
set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $messages]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] { puts "crosstalk: spef fault: $fault" }
  error "crosstalk: $spef gave [llength $faults] faults"
}

# Port budgets count from the routed mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set summary [open $out/summary.$corner.$mode.tsv w]
puts $summary "item\tvalue"

# ----------------------------------------------------------------------------
# Annotation and coupling sums
# ----------------------------------------------------------------------------

tee -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> count listing partial]} {
  puts $annotation
  error "crosstalk: parasitic annotation report not understood"
}

# Drivers without parasitics count only where their net has a load.
set unannotated 0
foreach driver [regexp -all -inline -line {^\s*\S+\s*$} $listing] {
  set driver [string trim $driver]
  set pins [get_pins -quiet $driver]
  set objects [expr {[llength $pins] ? $pins : [get_ports -quiet $driver]}]
  if {![llength $objects]} { error "crosstalk: unannotated driver $driver not found" }
  set net [get_nets -quiet -of_objects $objects]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
puts $summary "unannotated\t$unannotated"
puts $summary "partial\t$partial"

tee -variable couplings {report_net_couplings -digits 4}
if {![regexp {(\d+) of (\d+) nets have their couplings listed, (\d+) in all} $couplings -> listed_nets all_nets pairs]
    || ![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)\.} $couplings -> wire coupled unnamed]} {
  error "crosstalk: coupling sums not understood"
}
foreach {item value} [list coupled_nets $listed_nets nets $all_nets coupling_pairs $pairs \
                           wire_ff $wire coupled_ff $coupled unnamed_ff $unnamed] {
  puts $summary "$item\t$value"
}

# ----------------------------------------------------------------------------
# Net table
# ----------------------------------------------------------------------------

# Every routed signal net with its length, pin load, driver and the
# driver's edges. The fastest edge of each net is what it throws at its
# neighbours, and the driver's resistance is what holds it when quiet. An
# input port is held by the cell that the constraints drive it with.
set source [open $sdc]
set port_driver [regexp -inline {set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} [read $source]]
close $source
if {[llength $port_driver] != 3} { error "crosstalk: $sdc names no driving cell of the inputs" }
set port_resistance [get_property [get_lib_pins */[lindex $port_driver 1]/[lindex $port_driver 2]] drive_resistance]

proc driver_figures {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    set port [$pin liberty_port]
    set resistance [expr {$port eq "NULL" ? 0 : [get_property $port drive_resistance]}]
    return [list [get_full_name $pin] [get_property $cell ref_name] $resistance \
      [get_property $pin slew_min_rise] [get_property $pin slew_min_fall] \
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    return [list [get_full_name $port] port $::port_resistance \
      [get_property $port slew_min_rise] [get_property $port slew_min_fall] \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  return {- - 0 0 0 0 0}
}

if {"nets" in $parts} {
  set block [ord::get_db_block]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set scene [sta::cmd_corner]
  set sink [open $out/nets.$corner.tsv w]
  puts $sink "net\ttype\trule\tlength_um\tpin_ff\twire_ff\tdriver\tmaster\tdrive_kohm\tslew_fast_ps\tslew_slow_ps"
  set missing 0
  foreach dbnet [$block getNets] {
    if {[$dbnet getSigType] in {POWER GROUND}} continue
    set name [$dbnet getName]
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      incr missing
      continue
    }
    set wire [$dbnet getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $microns}]
    set rule [$dbnet getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    lassign [driver_figures $net] driver master resistance fast_rise fast_fall slow_rise slow_fall
    puts $sink [join [list $name [$dbnet getSigType] $rule [format %.2f $length] \
      [format %.4f [expr {[$net pin_capacitance $scene max] * 1e15}]] \
      [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]] \
      $driver $master [format %.3f $resistance] \
      [format %.2f [expr {min($fast_rise, $fast_fall)}]] [format %.2f [expr {max($slow_rise, $slow_fall)}]]] \t]
  }
  close $sink
  if {$missing} { error "crosstalk: $tag $missing nets of the layout are unknown to the timer" }

  # Routed length of each net by layer, from the centre lines of its
  # segments. A segment's shape carries half its width beyond each end.
  set sink [open $out/wires.tsv w]
  puts $sink "net\tlayer\tlength_um"
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach dbnet [$block getNets] {
    if {[$dbnet getSigType] in {POWER GROUND}} continue
    set wire [$dbnet getWire]
    if {$wire eq "NULL"} continue
    set lengths [dict create]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set width  [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($width, $height) - min($width, $height)}]
    }
    set sum 0
    dict for {layer length} $lengths {
      incr sum $length
      puts $sink [join [list [$dbnet getName] $layer [format %.3f [expr {double($length) / $microns}]]] \t]
    }
    if {abs($sum - [$wire getLength]) > 1} {
      error [format "crosstalk: %s net %s has %.3f um of segments against %.3f um of wire" $tag [$dbnet getName] \
        [expr {double($sum) / $microns}] [expr {double([$wire getLength]) / $microns}]]
    }
  }
  close $sink

  # Spacing of each non-default rule against the layer's own
  set sink [open $out/rules.tsv w]
  puts $sink "rule\tlayer\tspacing_um\tdefault_um"
  foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      if {[$layer getType] ne "ROUTING"} continue
      puts $sink [join [list [$rule getName] [$layer getName] \
        [format %.4f [expr {double([$layer_rule getSpacing]) / $microns}]] \
        [format %.4f [expr {double([$layer getSpacing]) / $microns}]]] \t]
    }
  }
  close $sink
  puts "crosstalk: $tag net table written"
}

# ----------------------------------------------------------------------------
# Timing states
# ----------------------------------------------------------------------------

# The aim's other factors are held neutral, so that with the crosstalk
# terms off it times exactly as sign-off's tables do and the difference
# between the two states is the crosstalk term alone. The wire-only state
# also drops the fitted terms that have no basis in the wires.
proc timing_state {state} {
  set_signoff_parts -reset
  switch -- $state {
    plain { set_signoff_aim -off }
    off   { set_signoff_aim -share 1 -early 1 -stacks 0 -pins 0 -coupling 2
            set_signoff_parts -crosstalk_terms 0 }
    on    { set_signoff_aim -share 1 -early 1 -stacks 0 -pins 0 -coupling 2 }
    wires { set_signoff_aim -share 1 -early 1 -stacks 0 -pins 0 -coupling 2
            set_signoff_parts -fitted_terms 0 }
    default { error "crosstalk: unknown timing state $state" }
  }
}

proc endpoint_slack {pin side} {
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  set object [get_pins -quiet $pin]
  if {![llength $object]} { set object [get_ports -quiet $pin] }
  if {![llength $object]} { error "crosstalk: endpoint $pin not found" }
  get_property $object $property
}

# ----------------------------------------------------------------------------
# Paths of listed endpoints
# ----------------------------------------------------------------------------

# The worst path to each listed endpoint with the terms on, then the same
# pins and edges with them off, with input pins shown so that each stage's
# cell and wire delays stand apart. The circuit simulation of the crosstalk
# calibration reads both.
if {"paths" in $parts} {
  if {![info exists ::env(XTALK_PATH_ENDS)] || ![file isfile $::env(XTALK_PATH_ENDS)]} {
    error "crosstalk: XTALK_PATH_ENDS names no file"
  }
  set source [open $::env(XTALK_PATH_ENDS)]
  set listed [split [string trim [read $source]] \n]
  close $source
  foreach entry $listed {
    lassign $entry item pin
    set side [dict get {setup max hold min} $item]
    set target [get_pins -quiet $pin]
    if {![llength $target]} { set target [get_ports -quiet $pin] }
    if {![llength $target]} { error "crosstalk: endpoint $pin not found" }
    timing_state on
    set end [find_timing_paths -path_delay $side -to $target -group_path_count 1 -endpoint_path_count 1]
    if {![llength $end]} { error "crosstalk: no $item path to $pin" }
    set held {}
    set points [$end points]
    set first [[lindex $points 0] pin]
    if {[sta::Pin_is_top_level_port $first]} {
      lappend held [expr {[[lindex $points 0] edge] eq "^" ? "-rise_from" : "-fall_from"}] $first
    }
    foreach point $points {
      set object [$point pin]
      if {![sta::Pin_is_top_level_port $object] && [get_property $object direction] eq "output"} {
        lappend held [expr {[$point edge] eq "^" ? "-rise_through" : "-fall_through"}] $object
      }
    }
    lappend held [expr {[[lindex $points end] edge] eq "^" ? "-rise_to" : "-fall_to"}] $target
    foreach state {on off} {
      timing_state $state
      puts "crosstalk: stage path $tag $item to $pin, terms $state"
      report_checks -path_delay $side {*}$held -format full -fields {slew cap fanout input_pin} -digits 1
    }
  }
  puts "crosstalk: $tag paths written"
}

if {"timing" ni $parts} {
  close $summary
  puts "crosstalk: $tag done"
  exit 0
}


foreach state {plain off on wires} {
  timing_state $state
  foreach {item side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts $summary [format "%s_%s_wns_ps\t%.3f" $item $state $worst]
    puts $summary [format "%s_%s_tns_ps\t%.3f" $item $state $total]
    puts $summary "${item}_${state}_failing\t$failing"
    puts [format "crosstalk: %s %-5s %-5s WNS %9.2f ps TNS %11.2f ps, %d failing endpoints" \
      $tag $item $state $worst $total $failing]
  }
}
close $summary

# Pin, edge and arrival (ps) of every point of a path, and the arrival at
# the clock pin that launches it. A path from an input port starts at the
# port, whose arrival holds the delay of its driving cell.
proc path_points {end side} {
  set points {}
  foreach point [$end points] {
    lappend points [list [$point pin] [$point edge] [expr {[$point arrival] * 1e12}]]
  }
  set start [lindex $points 0 0]
  set launch [lindex $points 0 2]
  if {![sta::Pin_is_top_level_port $start]} {
    set pins [[$end path] pins]
    set index [lsearch -exact $pins $start]
    set clock [lindex $pins [expr {$index + 1}]]
    if {$index < 0 || $clock eq "" || ![get_property $clock is_clock]} {
      error "crosstalk: no clock pin launches the path from [get_full_name $start]"
    }
    set launch [get_property $clock arrival_${side}_rise]
  }
  list $launch $points
}

# Capture clock arrival, setup or hold time and pessimism removal (ps)
proc capture_figures {end} {
  list [expr {[$end target_clk_arrival] * 1e12}] [expr {[$end margin] * 1e12}] [expr {[$end check_crpr] * 1e12}]
}

# The same path, pin by pin and edge by edge, in the current timing state
proc path_again {points side} {
  set through {}
  foreach point [lrange $points 0 end-1] {
    lassign $point pin edge
    lappend through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] $pin
  }
  lassign [lindex $points end] pin edge
  set found [find_timing_paths -path_delay $side {*}$through [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] $pin \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] != 1} { error "crosstalk: path to [get_full_name $pin] not found again" }
  set again [lindex $found 0]
  set pins {}
  foreach point $points { lappend pins [get_full_name [lindex $point 0]] [lindex $point 1] }
  set found_pins {}
  foreach point [$again points] { lappend found_pins [get_full_name [$point pin]] [$point edge] }
  if {$pins ne $found_pins} { error "crosstalk: path to [get_full_name $pin] takes other pins with the terms off" }
  list $again [path_points $again $side]
}

# Each stage runs from the input of a net's driver, or from the launching
# clock pin, to the net's load on the path.
proc stage_rows {item endpoint launch points} {
  set rows {}
  set previous $launch
  foreach {driver load} $points {
    if {$load eq ""} { error "crosstalk: path to $endpoint ends on a driver" }
    set driver_pin [lindex $driver 0]
    set load_pin [lindex $load 0]
    set load_arrival [lindex $load 2]
    set driving [expr {[sta::Pin_is_top_level_port $driver_pin] ? "input" : "output"}]
    set loading [expr {[sta::Pin_is_top_level_port $load_pin] ? "output" : "input"}]
    if {[get_property $driver_pin direction] ne $driving || [get_property $load_pin direction] ne $loading} {
      error "crosstalk: path to $endpoint has no net from [get_full_name $driver_pin] to [get_full_name $load_pin]"
    }
    set net [get_nets -quiet -of_objects $driver_pin]
    if {![llength $net]} { error "crosstalk: [get_full_name $driver_pin] drives no net" }
    lappend rows [list $item $endpoint [get_full_name $net] [get_full_name $driver_pin] [get_full_name $load_pin] \
      [format %.3f [expr {$load_arrival - $previous}]]]
    set previous $load_arrival
  }
  return $rows
}

# Endpoints within the listing slack (ps) with the terms on, each with its
# slack with them off, and the full paths of those that change most.
set listed    [expr {[info exists ::env(XTALK_LIST_PS)] ? $::env(XTALK_LIST_PS) : 100}]
set paths     [expr {[info exists ::env(XTALK_PATHS)] ? $::env(XTALK_PATHS) : 5}]
set path_nets [dict create setup {} hold {}]
set sink [open $out/endpoints.$corner.$mode.tsv w]
puts $sink "check\tendpoint\tstartpoint\tslack_on_ps\tslack_off_ps"
set failed [open $out/failing.$corner.$mode.tsv w]
puts $failed [join {check endpoint startpoint slack_on_ps slack_off_ps launch_on_ps launch_off_ps arrival_on_ps arrival_off_ps
  capture_on_ps capture_off_ps check_on_ps check_off_ps crpr_on_ps crpr_off_ps} \t]
set stages [open $out/stages.$corner.$mode.tsv w]
puts $stages "check\tendpoint\tnet\tdriver\tload\tstage_on_ps\tstage_off_ps"
foreach {item side} {setup max hold min} {
  timing_state on
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $listed] {
    lappend ends [list [get_full_name [$end endpoint]] [get_full_name [$end startpoint]] [expr {[$end slack] * 1e12}]]
  }

  # Nets that the missing paths drive, for the fixes of the flow
  set misses {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    lappend misses [list [get_full_name [$end endpoint]] [get_full_name [$end startpoint]] [expr {[$end slack] * 1e12}] \
      [path_points $end $side] [capture_figures $end]]
    foreach point [$end points] {
      set pin [$point pin]
      if {[get_property $pin direction] ne "output" && ![sta::Pin_is_top_level_port $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set name [get_full_name $net]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $path_nets $item $name]} { dict set path_nets $item $name [list 0 $slack] }
      lassign [dict get $path_nets $item $name] count worst
      dict set path_nets $item $name [list [incr count] [expr {min($worst, $slack)}]]
    }
  }

  timing_state off
  set changes {}
  foreach end $ends {
    lassign $end pin start slack_on
    set slack_off [endpoint_slack $pin $side]
    puts $sink [join [list $item $pin $start [format %.3f $slack_on] [format %.3f $slack_off]] \t]
    lappend changes [list $pin [expr {$slack_off - $slack_on}] $slack_on]
  }

  # Stage delays of each missing path with the terms on and off
  foreach miss $misses {
    lassign $miss endpoint start slack_on on capture_on
    lassign $on launch_on points_on
    lassign [path_again $points_on $side] again off
    lassign $off launch_off points_off
    set slack_off [expr {[$again slack] * 1e12}]
    set figures [list $slack_on $slack_off $launch_on $launch_off [lindex $points_on end 2] [lindex $points_off end 2]]
    foreach figure_on $capture_on figure_off [capture_figures $again] { lappend figures $figure_on $figure_off }
    set fields [list $item $endpoint $start]
    foreach figure $figures { lappend fields [format %.3f $figure] }
    puts $failed [join $fields \t]
    foreach row_on [stage_rows $item $endpoint $launch_on $points_on] row_off [stage_rows $item $endpoint $launch_off $points_off] {
      puts $stages [join [concat $row_on [lindex $row_off end]] \t]
    }
  }

  # The paths that change most among those that miss, or among all listed
  # where none misses
  set missing {}
  foreach entry $changes {
    if {[lindex $entry 2] < 0} { lappend missing $entry }
  }
  set chosen [lrange [lsort -real -decreasing -index 1 [expr {[llength $missing] ? $missing : $changes}]] 0 [expr {$paths - 1}]]
  foreach entry $chosen {
    lassign $entry pin change slack_on
    set target [get_pins -quiet $pin]
    if {![llength $target]} { set target [get_ports $pin] }
    foreach state {on off} {
      timing_state $state
      puts [format "crosstalk: path %s %s to %s, terms %s, change %.1f ps" $tag $item $pin $state $change]
      report_checks -path_delay $side -to $target -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    }
  }
}
close $sink
close $failed
close $stages

set sink [open $out/path_nets.$corner.$mode.tsv w]
puts $sink "check\tnet\tpaths\tworst_ps"
dict for {item nets} $path_nets {
  dict for {name figures} $nets {
    lassign $figures count worst
    puts $sink [join [list $item $name $count [format %.3f $worst]] \t]
  }
}
close $sink

puts "crosstalk: $tag done"
