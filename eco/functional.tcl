# ----------------------------------------------------------------------------
# functional.tcl  netlist patch on a stage of the frozen top
# ----------------------------------------------------------------------------

foreach name {ECO_PATCH ECO_DIR ECO_FROM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: environment variable $name is not set"
  }
}
source flow/top/load.tcl
source $::env(ECO_PATCH)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Bins (um) in which new cells may fill the area to this share
set eco_bin      3.0
set eco_bin_fill 0.45

set ::clock_tree_built 1
set stage $::env(ECO_FROM)
open_stage $stage
set block [ord::get_db_block]
set db    [ord::get_db]

# On a routed stage the wires of the unchanged nets are kept, and those of
# the nets that the patch touches are routed again.
set routed [expr {$stage eq "15_fill"}]
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getId] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
    }]
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
if {$routed} {
  remove_fillers
  set before [net_pins]
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

set added   {}
set clocked {}
foreach edit $eco_edits {
  set kind [lindex $edit 0]
  switch -- $kind {
    make_net {
      odb::dbNet_create $block [lindex $edit 1]
    }
    make_inst {
      lassign $edit kind name cell
      set master [$db findMaster $cell]
      if {$master eq "NULL"} { error "eco: no master $cell" }
      lappend added [odb::dbInst_create $block $master $name]
    }
    connect -
    reconnect {
      lassign $edit kind name pin nets
      set iterm [pin_of [find_inst $name] $pin]
      set target ""
      foreach candidate $nets {
        set net [find_net $candidate]
        if {![$net isDoNotTouch]} {
          set target $net
          break
        }
      }
      if {$target eq ""} { error "eco: every net for $name/$pin is dont_touch: $nets" }
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $target
    }
    clock {
      lappend clocked [lrange $edit 1 end]
    }
    default { error "eco: unknown edit $kind" }
  }
}

set removed 0
foreach name $eco_removed {
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
# Registers whose kind of synthesis changed take their new names.
foreach {old new} $eco_renamed {
  [find_inst $old] rename $new
}
puts "eco: [expr {[llength $eco_renamed] / 2}] registers renamed, [llength $added] cells added, $removed removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells that share its
# nets, over a few passes so that chains of new cells settle between their
# ends. The old cells are locked while the new ones are legalized.
array set is_added {}
foreach inst $added { set is_added([$inst getName]) 1 }
set old_insts [lmap inst [$block getInsts] {
  if {[info exists is_added([$inst getName])]} continue
  set inst
}]
array set placed {}
foreach inst $old_insts {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    set placed([$inst getName]) [$inst getLocation]
  }
}
# A cell is drawn to the loads of its output, three times as strongly as to
# the driver of each input. A net of many pins, which the cell only taps,
# does not draw it.
proc pull {inst net output} {
  set xs {}
  set ys {}
  foreach other [$net getITerms] {
    if {$output == [$other isOutputSignal]} continue
    set name [[$other getInst] getName]
    if {$name eq [$inst getName] || ![info exists ::placed($name)]} continue
    lassign $::placed($name) x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { return {} }
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set output [$iterm isOutputSignal]
      if {!$output && [llength [$net getITerms]] > 12} continue
      set point [pull $inst $net $output]
      if {$point eq ""} continue
      set share [expr {$output ? 3 : 1}]
      set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
      set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
      incr weight $share
    }
    if {$weight == 0} continue
    set placed([$inst getName]) [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
  }
}

# A new cell whose place falls in a crowded bin goes to the nearest bin
# with room, so that the router finds tracks for its pins.
set bin  [ord::microns_to_dbu $eco_bin]
array set used {}
foreach inst $old_insts {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  set used($key) [expr {([info exists used($key)] ? $used($key) : 0) + [$master getWidth] * double([$master getHeight])}]
}
set room [expr {$eco_bin_fill * $bin * double($bin)}]
set moved 0
foreach inst $added {
  if {![info exists placed([$inst getName])]} { error "eco: no place found for [$inst getName]" }
  lassign $placed([$inst getName]) x y
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * double([$master getHeight])}]
  set column [expr {$x / $bin}]
  set row    [expr {$y / $bin}]
  set found 0
  for {set ring 0} {$ring <= 6 && !$found} {incr ring} {
    set best ""
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        set fill [expr {[info exists used($key)] ? $used($key) : 0}]
        if {$fill + $size > $room} continue
        if {$best eq "" || $fill < [lindex $best 1]} { set best [list $key $fill $dx $dy] }
      }
    }
    if {$best ne ""} {
      lassign $best key fill dx dy
      set used($key) [expr {$fill + $size}]
      if {$ring > 0} {
        set x [expr {($column + $dx) * $bin + $bin / 2}]
        set y [expr {($row + $dy) * $bin + $bin / 2}]
        incr moved
      }
      set found 1
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco: $moved new cells start away from crowded bins"

# ----------------------------------------------------------------------------
# Clocks of the new registers
# ----------------------------------------------------------------------------

# A new register takes the leaf net of its clock whose driver is nearest.
foreach entry $clocked {
  lassign $entry name pin candidates
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  set distance 1e18
  foreach candidate $candidates {
    set net [find_net $candidate]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $net
      }
    }
  }
  if {$best eq ""} { error "eco: no clock leaf for $name" }
  [pin_of $inst $pin] connect $best
  puts [format "eco: %s clocked by %s at %.1f um" $name [$best getName] [ord::dbu_to_microns $distance]]
}

# ----------------------------------------------------------------------------
# Scan of the new registers
# ----------------------------------------------------------------------------

# Each new register becomes the scan flop of its drive, as the scan swap
# makes them, and enters the chain just ahead of the nearest scan flop of
# its own clock, taking that flop's scan input and enable. A register so
# placed never ends a chain.
# The scan enable tree and the chain nets are held against repair, so the
# hold is lifted for the connection alone.
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $iterm connect $net
  if {$held} { $net setDoNotTouch 1 }
}

foreach entry $clocked {
  set name [lindex $entry 0]
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    error "eco: new register $name ($master) has no scan twin"
  }
  lassign [$inst getLocation] x y
  set next ""
  set distance 1e18
  set leaves [lmap candidate [lindex $entry 2] { find_net $candidate }]
  foreach iterm [concat {*}[lmap leaf $leaves { $leaf getITerms }]] {
    set other [$iterm getInst]
    if {![string match SDFH* [[$other getMaster] getName]] || [string match spare_* [$other getName]]} continue
    if {[[$other findITerm SI] getNet] eq "NULL" || [[[$other findITerm SI] getNet] isDoNotTouch]} continue
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$d < $distance} {
      set distance $d
      set next $other
    }
  }
  if {$next eq ""} { error "eco: no scan flop on the clock of $name" }

  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[pin_of $inst $pin] getNet] }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  dict for {pin net} $nets { [pin_of $flop $pin] connect $net }
  set chain [[pin_of $next SI] getNet]
  [pin_of $next SI] disconnect
  connect_held [pin_of $flop SE] [[pin_of $next SE] getNet]
  connect_held [pin_of $flop SI] $chain
  [pin_of $next SI] connect [dict get $nets QN]
  puts "eco: $name enters the scan chain ahead of [$next getName]"
}

set statuses {}
foreach inst $old_insts {
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    lappend statuses $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $statuses { $inst setPlacementStatus PLACED }
check_placement -verbose

if {$routed} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed $name
  }
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [llength $changed] nets routed again"
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set stage_dir $eco_dir
if {$routed} {
  route_to_clean $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  save_stage 14_eco_shift
  extract_to_spef $eco_dir/14_eco_shift.spef
} else {
  save_stage $stage
}
