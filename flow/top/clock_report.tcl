# ----------------------------------------------------------------------------
# clock_report.tcl  insertion delay and skew at the port registers
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

# One corner a session, since the timer's worst arrival over several corners
# does not tell which corner it came from.
set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
open_stage 14_eco_shift $corner
read_spef $results/14_eco_shift.spef

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

proc arrival {pin limit} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $limit]
  if {$path eq "NULL" || $path eq ""} { error "clock_report: no clock arrives at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

proc summary {name pins} {
  set late  [lmap pin $pins {arrival $pin max}]
  set early [lmap pin $pins {arrival $pin min}]
  format "%-22s %5d  late %6.1f to %6.1f ps, skew %5.1f, mean %6.1f   early %6.1f to %6.1f ps, skew %5.1f" \
    $name [llength $pins] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The registers that every port enters or leaves through buffers and hold
# delay cells, by the clock of the port
proc port_registers {net direction} {
  set found {}
  for {set depth 0} {$depth < 8 && [llength $net]} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "input" && ![$iterm isInputSignal]} continue
      if {$direction eq "output" && ![$iterm isOutputSignal]} continue
      if {[string match SDFH* $master]} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend next [[$inst findITerm [expr {$direction eq "input" ? "Y" : "A"}]] getNet]
      }
    }
    set net [lindex $next 0]
    foreach other [lrange $next 1 end] { lappend found {*}[port_registers $other $direction] }
  }
  return $found
}

set block [ord::get_db_block]
set skipped {clk apb_clk rst_n apb_rst_n scan_en}
set groups(clk)     {}
set groups(apb_clk) {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $skipped || [string match scan_* $name]} continue
  set clock [expr {[string match apb_* $name] ? "apb_clk" : "clk"}]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  foreach inst [port_registers [$bterm getNet] $direction] {
    lappend groups($clock) [get_pins "$inst/CLK"]
  }
}

# The clock port behind a clock pin, through the tree and the clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set registers(clk)     {}
set registers(apb_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists registers($port)]} { error "clock_report: [$inst getName] is clocked from '$port'" }
  lappend registers($port) [get_pins "[$inst getName]/CLK"]
}

set report [open $reports/clock_$corner.txt w]
puts $report "corner $corner"
puts $report "group                  pins  arrival at the clock pins"
foreach clock {clk apb_clk} {
  set unique [dict create]
  foreach pin $groups($clock) { dict set unique [get_full_name $pin] $pin }
  if {[dict size $unique] == 0} { error "clock_report: no port register found on $clock" }
  puts $report [summary "$clock port registers" [dict values $unique]]
  puts $report [summary "$clock all registers" $registers($clock)]
}

# ----------------------------------------------------------------------------
# Partitions and register files
# ----------------------------------------------------------------------------

# The partition's own insertion delay, from its timing view at the smallest
# slew of the table, is added to the arrival at its clock pin.
proc view_latency {type} {
  set source [open $::partition/mfc_partition_$::corner.lib]
  set text [read $source]
  close $source
  set at [string first "timing_type : $type;" $text]
  if {$at < 0 || ![regexp {values\("([0-9.]+)} [string range $text $at end] -> value]} {
    error "clock_report: no $type in the $::corner view of the partition"
  }
  return $value
}
set view_late  [view_latency max_clock_tree_path]
set view_early [view_latency min_clock_tree_path]
puts $report [format "partition view         insertion delay late %.1f ps, early %.1f ps" $view_late $view_early]
foreach name {u_partition0 u_partition1 u_partition2 u_partition3} {
  set pin [get_pins $name/clk]
  puts $report [format "%-22s pin late %6.1f ps, with view %6.1f ps   pin early %6.1f ps, with view %6.1f ps" $name \
    [arrival $pin max] [expr {[arrival $pin max] + $view_late}] \
    [arrival $pin min] [expr {[arrival $pin min] + $view_early}]]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "is_clock"] {
  puts $report [format "%-46s late %6.1f ps   early %6.1f ps" [get_full_name $pin] [arrival $pin max] [arrival $pin min]]
}
close $report
