# ----------------------------------------------------------------------------
# port_cells.tcl  distance of each port's first or last cell from its pin
# ----------------------------------------------------------------------------

foreach name {CHECK_LEVEL CHECK_DB CHECK_REACH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "port cells: $name is not set" }
}
set level $::env(CHECK_LEVEL)
set reach $::env(CHECK_REACH)
if {![string is double -strict $reach] || $reach <= 0} { error "port cells: CHECK_REACH is $reach, not a distance in um" }
if {![file exists $::env(CHECK_DB)]} { error "port cells: no database $::env(CHECK_DB)" }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "port cells: $::env(CHECK_DB) holds [$block getName], not $level" }

# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------

# Manhattan, from the middle of the pin to the middle of the cell. An input
# is measured to each cell that it drives, an output to its driver.
set worst(INPUT)  {0 none}
set worst(OUTPUT) {0 none}
set over 0
set delay_first 0
set ports 0
array set bands {10 0 25 0 50 0 more 0}
set unloaded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set type [$bterm getIoType]
  if {$type ni {INPUT OUTPUT}} { error "port cells: [$bterm getName] is $type" }
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set cells {}
  foreach iterm [$net getITerms] {
    if {($type eq "INPUT" && [$iterm isInputSignal]) || ($type eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] == 0} {
    lappend unloaded [$bterm getName]
    continue
  }
  incr ports
  foreach cell $cells {
    # Hold padding belongs behind the port cell, never between it and the pin
    if {$type eq "INPUT" && [string match HB* [[$cell getMaster] getName]]} {
      incr delay_first
      incr over
      puts [format "port_cells: FAIL %s %s meets the delay cell %s first" $level [$bterm getName] [$cell getName]]
    }
    set box [$cell getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]]
    if {$distance > [lindex $worst($type) 0]} {
      set worst($type) [list $distance "[$bterm getName] [$cell getName] ([[$cell getMaster] getName])"]
    }
    set band more
    foreach limit {50 25 10} {
      if {$distance <= $limit} { set band $limit }
    }
    incr bands($band)
    if {$distance > $reach} {
      incr over
      puts [format "port_cells: FAIL %s %s %s %.2f um" $level [$bterm getName] [$cell getName] $distance]
    }
  }
}
foreach type {INPUT OUTPUT} {
  puts [format "port_cells: %s %s farthest %.2f um, %s" $level [string tolower $type] {*}$worst($type)]
}
puts [format "port_cells: %s cells within 10 um %d, 10 to 25 um %d, 25 to 50 um %d, farther %d" \
  $level $bands(10) $bands(25) $bands(50) $bands(more)]
puts "port_cells: $level inputs whose first cell is a delay cell: $delay_first"
# A port without a cell fails unless it is named as unused
set unused [expr {[info exists ::env(CHECK_UNUSED)] ? $::env(CHECK_UNUSED) : ""}]
foreach name $unloaded {
  if {$name in $unused} {
    puts "port_cells: $level $name drives nothing, as named"
  } else {
    incr over
    puts "port_cells: FAIL $level $name has no cell and is not named as unused"
  }
}
if {$over} {
  puts "port_cells: FAIL $level, $over cells of $ports ports farther than $reach um or behind a delay cell"
  exit 1
}
puts "port_cells: PASS $level, $ports ports within $reach um"
