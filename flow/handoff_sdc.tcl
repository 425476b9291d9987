# ----------------------------------------------------------------------------
# handoff_sdc.tcl  hand-off SDC with the clock reference resolved
# ----------------------------------------------------------------------------

foreach name {KIT_DIR HANDOFF_LEVEL HANDOFF_MODE HANDOFF_STEP HANDOFF_DB HANDOFF_SPEF
              HANDOFF_OUT HANDOFF_AS_READ HANDOFF_HEADER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc: environment variable $name is not set"
  }
}
set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set step     $::env(HANDOFF_STEP)
set database $::env(HANDOFF_DB)
set out      $::env(HANDOFF_OUT)
set as_read  $::env(HANDOFF_AS_READ)
set sdc      constraints/$level.$mode.sdc
set corners  {SS TT FF}
if {$mode ni {func shift}} { error "handoff_sdc: mode $mode is not func or shift" }
if {$step ni {write compare}} { error "handoff_sdc: step $step is not write or compare" }
foreach file [list $database $sdc] {
  if {![file isfile $file]} { error "handoff_sdc: no file $file" }
}
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries of every corner
# ----------------------------------------------------------------------------

# The three corners share one session, so the reference is the register
# that stays nearest the mean clock arrival at every corner, as one SDC
# serves them all.
if {$level eq "mfc_partition"} {
  source flow/partition/settings.tcl
  read_libraries $corners
} elseif {$level eq "mfc_top"} {
  set ::env(TOP_SDC)     $sdc
  set ::env(RESULTS_DIR) [file dirname $as_read]
  set ::env(REPORTS_DIR) [file dirname $as_read]
  source flow/top/load.tcl
  read_libraries $corners
} else {
  error "handoff_sdc: unknown level $level"
}

# ----------------------------------------------------------------------------
# Final layout and its parasitics
# ----------------------------------------------------------------------------

read_db $database
if {[[ord::get_db_block] getName] ne $level} {
  error "handoff_sdc: $database holds [[ord::get_db_block] getName], not $level"
}
foreach corner $corners {
  set spef [string map [list @CORNER@ $corner] $::env(HANDOFF_SPEF)]
  if {![file isfile $spef]} { error "handoff_sdc: no file $spef" }
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Comparison with the project's SDC
# ----------------------------------------------------------------------------

# The hand-off copy, read alone, must give the timer exactly the
# constraints that the project's SDC gave it on the same layout.
if {$step eq "compare"} {
  if {![file isfile $out]} { error "handoff_sdc: no file $out" }
  read_sdc $out
  if {[info commands at_mean_arrival] ne ""} {
    error "handoff_sdc: $out still loads the clock arrival procedures"
  }
  write_sdc -no_timestamp $as_read.handoff
  set counts {}
  foreach {file sign} [list $as_read 1 $as_read.handoff -1] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] { dict incr counts $line $sign }
    close $channel
  }
  set differences 0
  dict for {line count} $counts {
    if {$count == 0} continue
    if {[incr differences] <= 10} {
      puts "handoff_sdc: [expr {$count > 0 ? "only in $sdc" : "only in $out"}]: $line"
    }
  }
  if {$differences} {
    error "handoff_sdc: $out and $sdc give the timer different constraints ($differences lines)"
  }
  puts "handoff_sdc: $level $mode [dict size $counts] constraint lines as the project's SDC gives them"
  exit
}

# ----------------------------------------------------------------------------
# Clock reference of the project's SDC
# ----------------------------------------------------------------------------

set source [open $sdc]
set text [read $source]
close $source

# Each reference is taken from the variable that the SDC sets with it.
set references [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text]
if {[llength $references] == 0} { error "handoff_sdc: $sdc takes no clock reference from at_mean_arrival" }

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $as_read

set words {}
foreach {line variable clock} $references {
  if {![info exists ::$variable]} { error "handoff_sdc: $sdc left no variable $variable" }
  set value [set ::$variable]
  if {[llength $value] != 4 || [lrange $value 0 1] ne [list -clock $clock] || [lindex $value 2] ne "-reference_pin"} {
    error "handoff_sdc: $variable is '$value', not a clock and a reference pin, so no clock tree was seen"
  }
  set pin [get_full_name [lindex $value 3]]
  dict set words $variable "-clock $clock -reference_pin \[get_pins {$pin}\]"
  puts "handoff_sdc: $level $mode $clock reference $pin"
}

# ----------------------------------------------------------------------------
# Hand-off copy
# ----------------------------------------------------------------------------

set channel [open $::env(HANDOFF_HEADER)]
set header [split [string trimright [read $channel]] "\n"]
close $channel
if {[llength $header] < 2} { error "handoff_sdc: $::env(HANDOFF_HEADER) holds no commit and run" }

# Provenance under the file's banner
set lines [split [string trimright $text] "\n"]
if {![regexp {^# -{10,}$} [lindex $lines 0]] || ![regexp {^# -{10,}$} [lindex $lines 2]]} {
  error "handoff_sdc: $sdc does not open with a ruled banner"
}
set copy [lrange $lines 0 2]
lappend copy "" {*}[lmap entry $header { string cat "# " $entry }] \
  "# Generated from $sdc by flow/handoff_sdc.tcl" \
  "# with the clock reference resolved on that layout. Edit the source only."

set sourced 0
foreach line [lrange $lines 3 end] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    incr sourced
    lappend copy \
      "# The clock tree is built, so the clocks are propagated, and every port" \
      "# budget counts from the register clock pin that stays nearest the mean" \
      "# clock arrival at SS, TT and FF." \
      "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*source\M} $line]} { error "handoff_sdc: $sdc sources another file: $line" }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line -> variable]} continue
  dict for {variable literal} $words {
    set line [string map [list "{*}\$$variable" $literal] $line]
  }
  lappend copy $line
}
if {$sourced != 1} { error "handoff_sdc: $sdc sources the clock arrival procedures $sourced times, not once" }

# Nothing of the sign-off installation may remain.
set written [join $copy "\n"]
foreach word [list /opt/signoff at_mean_arrival mean_clock_arrival {*}[lmap variable [dict keys $words] { string cat \$ $variable }]] {
  if {[string first $word $written] >= 0} { error "handoff_sdc: the copy still holds $word" }
}

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel $written
close $channel
puts "handoff_sdc: $level $mode written to $out"
