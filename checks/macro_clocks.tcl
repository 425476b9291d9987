# ----------------------------------------------------------------------------
# macro_clocks.tcl  clock lead of every macro at one corner
# ----------------------------------------------------------------------------

foreach name {CHECK_LEVEL CHECK_DB CHECK_SPEF CHECK_CORNER KIT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "macro clocks: $name is not set" }
}
set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF)] {
  if {![file exists $file]} { error "macro clocks: no file $file" }
}

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

# One corner a session, so that no arrival takes another corner's delays
if {$level eq "mfc_partition"} {
  source flow/partition/settings.tcl
  read_libraries [list $corner]
  read_db $::env(CHECK_DB)
  read_sdc constraints/mfc_partition.func.sdc
  set macro_pattern {fakeram*}
  set macro_pins 16
} elseif {$level eq "mfc_top"} {
  set ::env(RESULTS_DIR) [file dirname $::env(CHECK_LOG)]
  set ::env(REPORTS_DIR) [file dirname $::env(CHECK_LOG)]
  source flow/top/load.tcl
  read_libraries [list $corner]
  read_db $::env(CHECK_DB)
  read_sdc constraints/mfc_top.func.sdc
  set macro_pattern {fakeregfile*}
  set macro_pins 4
} else {
  error "macro clocks: unknown level $level"
}
if {![info exists macro_lead_window($corner)]} { error "macro clocks: no lead window for $corner" }
lassign $macro_lead_window($corner) least most
if {[info exists ::env(CHECK_WINDOW)] && $::env(CHECK_WINDOW) ne ""} { lassign $::env(CHECK_WINDOW) least most }
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

proc mean_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "macro clocks: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# ----------------------------------------------------------------------------
# Registers and macros
# ----------------------------------------------------------------------------

# The partitions are clocked ahead of the top's registers on purpose, so the
# top's mean is that of its own flops alone.
set arrivals {}
set expected $macro_pins
set macro_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "direction == input && is_clock"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match $macro_pattern $master]} {
    lappend macro_pins $pin
  } elseif {![string match mfc_partition $master]} {
    lappend arrivals [mean_arrival $pin]
  }
}
if {[llength $arrivals] == 0} { error "macro clocks: no register on clk" }
if {[llength $macro_pins] != $expected} {
  error "macro clocks: [llength $macro_pins] macro clock pins match $macro_pattern, not $expected"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "macro_clocks: %s %s register mean %.1f ps over %d registers, window %s to %s ps" \
  $level $corner $mean [llength $arrivals] $least $most]

set failed 0
set leads {}
foreach pin $macro_pins {
  set lead [expr {$mean - [mean_arrival $pin]}]
  lappend leads $lead
  set ok [expr {$lead >= $least && $lead <= $most}]
  if {!$ok} { incr failed }
  puts [format "macro_clocks: %-4s %s %s %-60s lead %6.1f ps" [expr {$ok ? "PASS" : "FAIL"}] \
    $level $corner [get_full_name $pin] $lead]
}
puts [format "macro_clocks: %s %s %d macro clock pins, lead %.1f to %.1f ps" $level $corner \
  [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
if {$failed} {
  puts "macro_clocks: FAIL $level $corner, $failed pins outside the window"
  exit 1
}
puts "macro_clocks: PASS $level $corner"
