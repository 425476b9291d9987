# ----------------------------------------------------------------------------
# level_views.tcl  netlist and estimated parasitics of one level
# ----------------------------------------------------------------------------

foreach name {CHECK_LEVEL CHECK_DB CHECK_OUT KIT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "level_views: $name is not set" }
}
set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set out      $::env(CHECK_OUT)
if {![file exists $database]} { error "level_views: no database $database" }
file mkdir $out

# Libraries of the level
if {$level eq "mfc_partition"} {
  source flow/partition/settings.tcl
  read_libraries
} elseif {$level eq "mfc_top"} {
  set ::env(RESULTS_DIR) $out
  set ::env(REPORTS_DIR) $out
  source flow/top/load.tcl
  read_libraries
} else {
  error "level_views: unknown level $level"
}

read_db $database
source $::env(KIT_DIR)/setRC.tcl

write_verilog $out/$level.v
estimate_parasitics -placement -spef_file $out/$level.estimated.spef
puts "level_views: $level from $database"
