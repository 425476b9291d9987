# ----------------------------------------------------------------------------
# buffer_census.tcl  hold and repair buffers of a routed level
# ----------------------------------------------------------------------------

foreach name {KIT_DIR CENSUS_PART CENSUS_LEVEL CENSUS_DB CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "buffer_census: $name is not set" }
}
set kit   $::env(KIT_DIR)
set part  $::env(CENSUS_PART)
set level $::env(CENSUS_LEVEL)
set out   $::env(CENSUS_OUT)
if {$level ni {mfc_partition mfc_top}} { error "buffer_census: unknown level $level" }
if {$part ni {names timing}} { error "buffer_census: unknown part $part" }
if {![file isfile $::env(CENSUS_DB)]} { error "buffer_census: no file $::env(CENSUS_DB)" }
set_thread_count 4

# ----------------------------------------------------------------------------
# Instance names of one stage
# ----------------------------------------------------------------------------

if {$part eq "names"} {
  read_db $::env(CENSUS_DB)
  set sink [open $out w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $sink "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $sink
  puts "buffer_census: [llength [[ord::get_db_block] getInsts]] instances of $::env(CENSUS_DB)"
  exit 0
}

# ----------------------------------------------------------------------------
# Timing session of one corner and mode
# ----------------------------------------------------------------------------

foreach name {CENSUS_CORNER CENSUS_MODE CENSUS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "buffer_census: $name is not set" }
}
set corner $::env(CENSUS_CORNER)
set mode   $::env(CENSUS_MODE)
set spef   $::env(CENSUS_SPEF)
set sdc    constraints/$level.$mode.sdc
set tag    "$level.$corner.$mode"
if {$corner ni {SS FF}} { error "buffer_census: unknown corner $corner" }
foreach file [list $spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} { error "buffer_census: no file $file" }
}
file mkdir $out

set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set vts [expr {$level eq "mfc_top" ? {RVT LVT SLVT} : {RVT LVT}}]
foreach vt $vts {
  foreach {group stamp} $stamps {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} { error "buffer_census: no single $group $vt $corner library in $kit" }
    read_liberty [lindex $found 0]
  }
}

# The SRAM views are typical only and serve every corner.
if {$level eq "mfc_partition"} {
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty $kit/lib/NLDM/fakeram7_128x64.lib
} else {
  if {![info exists ::env(CENSUS_ABSTRACT_DIR)]} { error "buffer_census: CENSUS_ABSTRACT_DIR is not set" }
  set abstract $::env(CENSUS_ABSTRACT_DIR)/mfc_partition_$corner.lib
  if {![file isfile $abstract]} { error "buffer_census: no file $abstract" }
  read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $abstract
}

read_db $::env(CENSUS_DB)

tee -variable messages [list read_spef $spef]
set faults [regexp -all -inline -line {^.*(?:ERROR|Error).*$} $messages]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] { puts "buffer_census: spef fault: $fault" }
  error "buffer_census: $spef gave [llength $faults] errors"
}

# Port budgets count from the routed mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The flow repairs hold with scan_en free, so the shift hops from each flop
# to the next one's scan input are timed in the functional mode as well.
if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Buffers and chains
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return "-"
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set holds {}
set repairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold\d+$} $name]} {
    if {![is_buffer $inst]} { error "buffer_census: $name is a [[$inst getMaster] getName], not a buffer" }
    dict set holds $name $inst
  } elseif {[regexp {^(rebuffer|load_slew|max_length|wire|split|gain)\d+$} $name]} {
    dict set repairs $name $inst
  }
}
puts "buffer_census: $tag [dict size $holds] hold buffers, [dict size $repairs] repair buffers"

# A chain is a run of hold buffers in series, with nothing but buffers
# between them. Its root is the hold buffer nearest the driver.
proc hold_parent {inst} {
  global holds
  set net [buffer_input $inst]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set up [$driver getInst]
    if {![is_buffer $up]} { return "" }
    if {[dict exists $holds [$up getName]]} { return [$up getName] }
    set net [buffer_input $up]
  }
}

set root_of {}
dict for {name inst} $holds {
  set chain [list $name]
  set parent [hold_parent $inst]
  while {$parent ne ""} {
    if {[dict exists $root_of $parent]} break
    lappend chain $parent
    set parent [hold_parent [dict get $holds $parent]]
  }
  set root [expr {$parent eq "" ? [lindex $chain end] : [dict get $root_of $parent]}]
  foreach member $chain { dict set root_of $member $root }
}

# ----------------------------------------------------------------------------
# Path ends
# ----------------------------------------------------------------------------

# Kind of a start or end pin: port, scan input, SRAM, partition or register.
proc pin_kind {pin} {
  if {[sta::Pin_is_top_level_port $pin]} { return port }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} { return sram }
  if {[string match fakeregfile* $master]} { return regfile }
  if {$master eq "mfc_partition"} { return partition }
  if {[get_property $pin lib_pin_name] eq "SI"} { return scan }
  return register
}

# Unit of a register: the first level of its name, without generate indices
proc unit_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set parts [split $name .]
  if {[llength $parts] < 2} { return top }
  regsub -all {\[\d+\]} [lindex $parts 0] {} unit
  return $unit
}

# The launch pin is the start instance's output on the path, where a
# partition's timing view starts every path at its clock pin.
proc path_class {path} {
  set start [$path startpoint]
  set end   [$path endpoint]
  set from [pin_kind $start]
  set to   [pin_kind $end]
  set start_pin [get_full_name $start]
  if {$from ne "port"} {
    set launch [get_cells -of_objects $start]
    foreach point [$path points] {
      set pin [$point pin]
      if {![sta::Pin_is_top_level_port $pin] && [get_cells -of_objects $pin] eq $launch
          && [get_property $pin direction] eq "output"} {
        set start_pin [get_property $pin lib_pin_name]
        break
      }
    }
  }
  set end_pin [expr {$to eq "port" ? [get_full_name $end] : [get_property $end lib_pin_name]}]

  # Scan hops include the chain ends at the ports and at the partitions.
  foreach pin [list $start_pin $end_pin] {
    if {[string match scan_in* $pin] || [string match scan_out* $pin]} { return scan_hop }
  }
  if {$to eq "scan"} { return scan_hop }
  if {$from eq "port"} { return port_input }
  if {$to eq "port"} { return port_output }
  if {$from eq "partition"} { return partition_to_register }
  if {$to eq "partition"} { return register_to_partition }
  if {$to in {sram regfile}} { return ${to}_input }
  if {$from in {sram regfile}} { return ${from}_output }
  if {$from eq "register" && $to eq "register"} { return "register_to_register:[unit_of $end]" }
  return ""
}

# Worst hold path through a pin, or an empty list where none is constrained.
# A path under a false path comes back with an infinite slack, which is
# taken as none.
proc hold_path {pin} {
  set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  set end [lindex $ends 0]
  if {[$end is_unconstrained] || abs([$end slack]) > 1e-6} { return "" }
  return $end
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# ----------------------------------------------------------------------------
# Hold buffers, each by its own worst path
# ----------------------------------------------------------------------------

set sink [open $out/hold.$corner.$mode.tsv w]
puts $sink "buffer\tmaster\tchain\tclass\tstart\tend\tslack"
set unclassified 0
dict for {name inst} $holds {
  set end [hold_path [get_pins $name/Y]]
  if {$end eq ""} {
    puts $sink "$name\t[[$inst getMaster] getName]\t[dict get $root_of $name]\tnone\t-\t-\t-"
    continue
  }
  set class [path_class $end]
  if {$class eq ""} {
    puts "buffer_census: $tag $name on an unclassified path from [get_full_name [$end startpoint]] to [get_full_name [$end endpoint]]"
    incr unclassified
    set class unclassified
  }
  puts $sink [join [list $name [[$inst getMaster] getName] [dict get $root_of $name] $class \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] [ps [$end slack]]] \t]
}
close $sink

# ----------------------------------------------------------------------------
# Chains, with and without their own delay and clock derates
# ----------------------------------------------------------------------------

# The chain's delay is taken on its worst path, from its root's input to the
# output of its last buffer on that path, and subtracted from the path's
# slack. The load and wire that the chain adds to its driver stay.
proc chain_figures {root} {
  global root_of
  set end [hold_path [get_pins $root/Y]]
  if {$end eq ""} { return "" }
  set first ""
  set last ""
  set count 0
  foreach point [$end points] {
    set pin [$point pin]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $root_of $inst] || [dict get $root_of $inst] ne $root} continue
    if {[get_property $pin direction] eq "input"} {
      if {$first eq ""} { set first [$point arrival] }
      incr count
    } else {
      set last [$point arrival]
    }
  }
  if {$first eq "" || $last eq ""} { error "buffer_census: chain $root not found on its own path" }
  list $end [expr {$last - $first}] $count
}

set chains [lsort -unique [dict values $root_of]]
set figures {}
foreach root $chains {
  set found [chain_figures $root]
  if {$found eq ""} continue
  lassign $found end delay count
  dict set figures $root [list [$end slack] $delay $count [get_full_name [$end startpoint]] \
    [get_full_name [$end endpoint]] [path_class $end]]
}

# Clock paths at 1.0, data paths as the constraints derate them
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -clock $side $kind 1.0
  }
}
set sink [open $out/chains.$corner.$mode.tsv w]
puts $sink "chain\tbuffers\ton_path\tclass\tstart\tend\tslack\tdelay\twithout\tslack_clock_underated"
foreach root $chains {
  set size [llength [lsearch -all [dict values $root_of] $root]]
  if {![dict exists $figures $root]} {
    puts $sink "$root\t$size\t-\tnone\t-\t-\t-\t-\t-\t-"
    continue
  }
  lassign [dict get $figures $root] slack delay count start finish class
  set end [hold_path [get_pins $root/Y]]
  set underated [expr {$end eq "" ? "-" : [ps [$end slack]]}]
  puts $sink [join [list $root $size $count $class $start $finish [ps $slack] [ps $delay] \
    [ps [expr {$slack - $delay}]] $underated] \t]
}
close $sink
unset_timing_derate
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }

if {$unclassified} { error "buffer_census: $tag $unclassified hold buffers on unclassified paths" }
if {$mode ne "func"} {
  puts "buffer_census: $tag done"
  exit 0
}

# ----------------------------------------------------------------------------
# Repair buffers by root driver and final loads
# ----------------------------------------------------------------------------

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc root_driver {inst} {
  set net [buffer_input $inst]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return [net_port $net] }
    if {![is_buffer [$driver getInst]]} { return [pin_name $driver] }
    set net [buffer_input [$driver getInst]]
  }
}

proc final_loads {inst} {
  set loads {}
  set queue [list [buffer_output $inst]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer [$iterm getInst]]} {
        lappend queue [buffer_output [$iterm getInst]]
      } else {
        lappend loads [pin_name $iterm]
      }
    }
  }
  return $loads
}

# Loads are kept as unit and pin, without bit indices (u_partition/cmd_key).
proc load_key {load} {
  set load [string map {\\ {}} $load]
  regsub -all {\[\d+\]} $load {} load
  if {[regexp {^([^./]+)[^/]*/(\S+)$} $load -> unit pin]} { return $unit/$pin }
  return $load
}

set sink [open $out/repair.tsv w]
puts $sink "buffer\tmaster\troot\tloads\tload_kinds"
dict for {name inst} $repairs {
  set loads [final_loads $inst]
  set kinds [lsort -unique [lmap load $loads { load_key $load }]]
  puts $sink [join [list $name [[$inst getMaster] getName] [string map {\\ {}} [root_driver $inst]] \
    [llength $loads] [join $kinds " "]] \t]
}
close $sink

# ----------------------------------------------------------------------------
# Clock arrivals and tree depth
# ----------------------------------------------------------------------------

proc sink_group {inst} {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} { return spare }
  if {[string match fakeram* $master]} { return sram }
  if {[string match fakeregfile* $master]} { return regfile }
  if {$master eq "mfc_partition"} { return partition }
  return register
}

# Buffers and clock gates from each clock port to each sink
set sink [open $out/clock.$corner.tsv w]
puts $sink "clock\tpin\tgroup\tbuffers\tgates\tarrival"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL"} { error "buffer_census: no clock port $clock_name" }
  set queue [list [list [$port getNet] 0 0]]
  set count 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net buffers gates
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $buffers [expr {$gates + 1}]]
      } elseif {[is_buffer $inst] || [string match INV* $master]} {
        lappend queue [list [buffer_output $inst] [expr {$buffers + 1}] $gates]
      } elseif {[regexp -nocase {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        set pin [get_pins [pin_name $iterm]]
        with_output_to_variable text [list report_arrival -digits 2 $pin]
        if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          puts $text
          error "buffer_census: no rising arrival of $clock_name at [pin_name $iterm]"
        }
        puts $sink [join [list $clock_name [pin_name $iterm] [sink_group $inst] $buffers $gates \
          [format %.2f [expr {($early + $late) / 2}]]] \t]
        incr count
      }
    }
  }
  puts "buffer_census: $tag $count sinks of $clock_name"
}
close $sink

puts "buffer_census: $tag done"
