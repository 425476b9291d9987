# ----------------------------------------------------------------------------
# reports.tcl  timing, area and placement reports of the placed partition
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
open_stage 3_3_detailed

set reports $work/reports
file mkdir $reports
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

tee -variable worst {report_worst_slack -max -digits 1}
tee -variable total {report_tns -max -digits 1}
if {![regexp {worst slack max (\S+)} $worst -> wns] || ![regexp {tns max (\S+)} $total -> tns]} {
  error "no slack in the timing reports"
}
set channel [open $reports/timing.txt w]
puts $channel [format "wns %.1f ps" [expr {min(0.0, $wns)}]]
puts $channel [format "tns %.1f ps" $tns]
puts $channel [format "worst_slack %.1f ps" $wns]
close $channel

tee -file $reports/endpoints.txt {report_checks -path_delay max -group_path_count 50 -format end}
tee -file $reports/paths.txt {report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1}
tee -file $reports/hold.txt {report_checks -path_delay min -group_path_count 10 -digits 1}

# ----------------------------------------------------------------------------
# Area and checks
# ----------------------------------------------------------------------------

tee -file $reports/area.txt {report_design_area}
tee -file $reports/cells.txt {report_cell_usage -verbose}
tee -file $reports/limits.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
check_placement

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# Estimate with default activity and no clock tree, fed along the M6 pins.
# The SRAMs draw their stated power.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
tee -file $reports/power.txt {report_power}
tee -file $reports/ir.txt {analyze_power_grid -net VDD -source_type STRAPS}
tee -append -file $reports/ir.txt {analyze_power_grid -net VSS -source_type STRAPS}
