# ----------------------------------------------------------------------------
# port_cells_bad.tcl  partition copy with three faulty port cells
# ----------------------------------------------------------------------------

# The routed partition is read and written to a scratch copy in which the
# scan_en and rsp_valid port cells stand 20 um north of where they were,
# and the cmd_valid port cell has become a hold delay cell.
foreach name {CHECK_DB CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "port cells bad case: $name is not set" }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc port_cell {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "port cells bad case: no port $port" }
  set wanted [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm $wanted]} { return [$iterm getInst] }
  }
  error "port cells bad case: $port has no cell"
}

# Moved cells
set shift [ord::microns_to_dbu 20.0]
foreach port {scan_en rsp_valid} {
  set cell [port_cell $block $port]
  $cell setDoNotTouch 0
  lassign [$cell getLocation] x y
  $cell setPlacementStatus PLACED
  $cell setLocation $x [expr {$y + $shift}]
  puts "port cells bad case: $port cell [$cell getName] moved 20 um north"
}

# Delay cell first
set cell [port_cell $block cmd_valid]
$cell setDoNotTouch 0
$cell swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "port cells bad case: cmd_valid cell [$cell getName] is now a delay cell"

write_db $::env(CHECK_OUT)
