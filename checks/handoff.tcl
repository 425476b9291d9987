# ----------------------------------------------------------------------------
# handoff.tcl  hand-off SDC timed alone on netlist and Liberty
# ----------------------------------------------------------------------------

foreach name {KIT_DIR HANDOFF_CHECK_DIR HANDOFF_CHECK_LEVEL HANDOFF_CHECK_MODE HANDOFF_CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff_check: $name is not set" }
}
set kit       $::env(KIT_DIR)
set directory $::env(HANDOFF_CHECK_DIR)
set level     $::env(HANDOFF_CHECK_LEVEL)
set mode      $::env(HANDOFF_CHECK_MODE)
set sdc       $::env(HANDOFF_CHECK_SDC)
set views     $directory/$level
set corners   {SS TT FF}
set tag       "$level $mode"
if {$level ni {mfc_partition mfc_top}} { error "handoff_check: unknown level $level" }
if {$mode ni {func shift}} { error "handoff_check: unknown mode $mode" }
set_thread_count 4

# The first ten faults of each item are listed, the rest counted.
set failures 0
set counts {}
proc fail {item message} {
  dict incr ::counts $item
  if {[dict get $::counts $item] <= 10} { puts "handoff_check: FAIL $::tag $item $message" }
  incr ::failures
}

# Warnings and errors in a command's messages. STA-1122 is let through, as
# in the flow: the kit's FF view of the XOR and XNOR cells lacks arcs that
# its SS view has, and the timer says so at the first timing update.
proc faults {messages} {
  set found [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
  return [lsearch -all -inline -not -regexp $found {STA-1122}]
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set needed [list $views/$level.gds $views/$level.lef $views/$level.v $sdc]
foreach corner $corners {
  lappend needed $views/${level}_$corner.lib $views/${level}_$corner.spef
  if {$level eq "mfc_top"} { lappend needed $directory/mfc_partition/mfc_partition_$corner.lib }
}
set missing 0
foreach file $needed {
  if {![file isfile $file] || [file size $file] == 0} {
    fail files "no file $file"
    incr missing
  }
}
if {$missing} { error "handoff_check: $tag lacks $missing files" }
puts "handoff_check: PASS $tag files [llength $needed]"

# The SDC must stand alone: it sources nothing, so no procedure of another
# installation can reach the timer.
set channel [open $sdc]
set text [read $channel]
close $channel
set sourced [regexp -all -inline -line {^\s*source\M.*$} $text]
foreach line $sourced { fail standalone "the SDC sources another file: [string trim $line]" }

# ----------------------------------------------------------------------------
# Libraries of every corner
# ----------------------------------------------------------------------------

define_corners {*}$corners
set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach {group stamp} $stamps {
      set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
      if {[llength $found] != 1} { error "handoff_check: no single $group $vt $corner library in $kit" }
      read_liberty -corner $corner [lindex $found 0]
    }
  }

  # The macros have a typical view only, which serves every corner.
  if {$level eq "mfc_partition"} {
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $kit/lib/NLDM/fakeram7_128x64.lib
  } else {
    read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $directory/mfc_partition/mfc_partition_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill and tap cells have no timing view and become empty boxes. Any other
# cell without one is a fault.
set physical {}
foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_*.lef] {
  set channel [open $lef]
  set lef_text [read $channel]
  close $channel
  foreach {match cell} [regexp -all -inline {MACRO\s+(\S+)\s+CLASS\s+CORE\s+(?:SPACER|WELLTAP)\s*;} $lef_text] {
    dict set physical $cell 1
  }
}

read_verilog $views/$level.v
tee -variable messages [list link_design $level]
set boxes {}
foreach line [faults $messages] {
  if {[regexp {STA-0198\].* (\S+) is neither a module nor a library cell} $line -> cell] && [dict exists $physical $cell]} {
    lappend boxes $cell
  } elseif {[string match *STA-* $line]} {
    fail link $line
  } else {
    puts "handoff_check: NOTE $tag link $line"
  }
}
puts "handoff_check: NOTE $tag link [llength $boxes] physical-only cells without timing: [join $boxes { }]"

# The top drives cmd_valid and cmd_select of each partition from one net,
# which the timer notes once against the partition's timing model.
foreach corner $corners {
  tee -variable messages [list read_spef -corner $corner $views/${level}_$corner.spef]
  foreach line [faults $messages] {
    if {[regexp {STA-3792\].*: (.*)\.$} $line -> pins]
        && [llength [lsearch -all -inline -not -regexp [split $pins ,] {^ ?u_partition\d/cmd_(valid|select)$}]] == 0} {
      puts "handoff_check: NOTE $tag parasitics $line"
    } else {
      fail parasitics "$corner $line"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set before $failures
set messages ""
set stopped [catch {tee -variable messages [list read_sdc $sdc]} result]
foreach line [faults $messages] { fail sdc $line }
if {$stopped} { fail sdc "read_sdc stopped: $result" }
foreach procedure {at_mean_arrival mean_clock_arrival} {
  if {[info commands $procedure] ne ""} { fail standalone "the session defines $procedure" }
}

# Every port budget counts from a register clock pin of the layout.
set clock_pins {}
set references {}
foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  if {![regexp {^\s*set_(?:input|output)_delay\M} $line]} continue
  if {![regexp {\-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $line -> name]} {
    fail reference "budget without a reference pin: [string trim $line]"
  } elseif {![dict exists $clock_pins $name]} {
    fail reference "$name is no register clock pin of the netlist"
  } else {
    dict set references $name 1
  }
}
if {$failures == $before} {
  puts "handoff_check: PASS $tag sdc read alone, references [join [dict keys $references] { }]"
}

# Resets and scan ports that only set_max_delay bounds carry no port delay,
# so the timer lists them, and the endpoints behind them, as unconstrained.
# Each listed port or endpoint passes if a timed path reaches it.
tee -variable messages {check_setup -verbose}
set before $failures
set bounded 0
set section ""
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    if {![regexp {input ports missing|output ports missing|unconstrained endpoints} $section]} {
      fail setup $line
    }
    continue
  }
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    fail setup "unparsed line: $line"
    set section ""
    continue
  }
  if {![regexp {input ports missing|output ports missing|unconstrained endpoints} $section]} continue
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} { set object [get_ports -quiet $name] }
  if {[llength $object] != 1} {
    fail setup "$section: $name is no single pin or port"
    continue
  }
  if {[string match input* $section]} {
    set paths [find_timing_paths -from $object -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $object -path_delay max -group_path_count 1]
  }
  if {[llength $paths]} {
    incr bounded
  } elseif {[string match unconstrained* $section] && [get_property -quiet $object direction] eq "input"
            && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]]] == 0} {
    puts "handoff_check: NOTE $tag setup input $name drives nothing"
  } else {
    fail setup "$section: $name has no timed path"
  }
}
if {$failures == $before} {
  puts "handoff_check: PASS $tag setup every endpoint constrained, $bounded ports and endpoints by a path bound alone"
}

dict for {item count} $counts {
  if {$count > 10} { puts "handoff_check: FAIL $tag $item and [expr {$count - 10}] more" }
}
if {$failures} { error "handoff_check: $tag failed $failures items" }
puts "handoff_check: PASS $tag"
