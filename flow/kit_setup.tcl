#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# kit_setup.tcl  ASAP7 platform copy without the withdrawn SRAM
# ----------------------------------------------------------------------------

package require Tcl 8.6

# The current memory release withdraws the 256x128 shape. Both spellings of
# the fakeram generators are matched so that neither can come back.
set withdrawn {fakeram7?_256x128}

# View files are dropped whole when their name carries the withdrawn shape.
# A view file that only mentions it (a merged LEF or Liberty) cannot be cut
# safely, so the copy stops there instead.
set view_suffixes {.lef .lib .lib.gz .gds .gds.gz .v .sv .db .cdl .sp .spi}

proc fail {message} {
  puts stderr "kit_setup: $message"
  exit 1
}

proc read_bytes {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    if {[catch {zlib gunzip $data} text]} {
      fail "cannot decompress $path: $text"
    }
    return $text
  }
  return $data
}

proc write_bytes {path data} {
  if {[string match *.gz $path]} {
    set data [zlib gzip $data]
  }
  set channel [open $path wb]
  puts -nonewline $channel $data
  close $channel
}

proc is_view {path} {
  foreach suffix $::view_suffixes {
    if {[string match *$suffix [string tolower $path]]} { return 1 }
  }
  return 0
}

proc files_below {root} {
  set found {}
  foreach entry [lsort [glob -nocomplain -directory $root -tails * .*]] {
    if {$entry in {. ..}} continue
    set path [file join $root $entry]
    if {[file isdirectory $path]} {
      lappend found {*}[files_below $path]
    } else {
      lappend found $path
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

proc copy_kit {source target} {
  global withdrawn
  if {![file isdirectory $source]} { fail "no platform at $source" }
  foreach needed {lef lib gds verilog config.mk} {
    if {![file exists [file join $source $needed]]} {
      fail "$source has no $needed, so it is not an ASAP7 platform"
    }
  }
  file delete -force $target
  file mkdir $target

  set dropped 0
  set edited  0
  set copied  0
  set prefix [string length [file normalize $source]]
  foreach path [files_below [file normalize $source]] {
    set relative [string range $path [expr {$prefix + 1}] end]
    set destination [file join $target $relative]

    # Views named after the withdrawn shape
    if {[regexp -nocase $withdrawn [file tail $path]]} {
      puts "kit_setup: dropped $relative"
      incr dropped
      continue
    }

    # Links are resolved so that the copy stands alone
    if {[file type $path] eq "link" && ![file exists $path]} {
      fail "broken link $relative"
    }
    file mkdir [file dirname $destination]
    set data [read_bytes $path]
    if {![regexp -nocase $withdrawn $data]} {
      set real $path
      while {[file type $real] eq "link"} {
        set real [file join [file dirname $real] [file readlink $real]]
      }
      file copy -force $real $destination
      incr copied
      continue
    }

    # Lists that name the withdrawn shape lose those lines
    if {[is_view $path] || [string first \0 $data] >= 0} {
      fail "$relative is a view or binary file that names the withdrawn shape beside other content"
    }
    set kept {}
    foreach line [split $data \n] {
      if {[regexp -nocase $withdrawn $line]} {
        puts "kit_setup: $relative: removed line '[string trim $line]'"
      } else {
        lappend kept $line
      }
    }
    write_bytes $destination [join $kept \n]
    incr edited
  }
  puts "kit_setup: $copied files copied, $edited edited, $dropped dropped"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

proc check_kit {target} {
  global withdrawn
  if {![file isdirectory $target]} { fail "no platform copy at $target" }
  set files [files_below $target]
  if {[llength $files] == 0} { fail "$target is empty" }
  foreach needed {config.mk lef/asap7_tech_1x_201209.lef lef/fakeram_256x64.lef lef/fakeram7_128x64.lef} {
    if {![file exists [file join $target $needed]]} { fail "$target lacks $needed" }
  }
  set remaining {}
  foreach path $files {
    if {[regexp -nocase $withdrawn [file tail $path]]} {
      lappend remaining "$path (file name)"
    } elseif {[regexp -nocase $withdrawn [read_bytes $path]]} {
      lappend remaining "$path (contents)"
    }
  }
  foreach entry $remaining {
    puts stderr "kit_setup: withdrawn shape still present in $entry"
  }
  if {[llength $remaining]} {
    fail "[llength $remaining] files in $target still name the withdrawn shape"
  }
  puts "kit_setup: [llength $files] files checked in $target, none names the withdrawn shape"
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

if {[llength $argv] == 2 && [lindex $argv 0] eq "-check"} {
  check_kit [lindex $argv 1]
} elseif {[llength $argv] == 2} {
  copy_kit [lindex $argv 0] [lindex $argv 1]
  check_kit [lindex $argv 1]
} else {
  fail "usage: kit_setup.tcl SOURCE TARGET | kit_setup.tcl -check TARGET"
}
exit 0
