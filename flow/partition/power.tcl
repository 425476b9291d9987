# ----------------------------------------------------------------------------
# power.tcl  partition power grid on M1 to M6 with SRAM connections
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl
open_stage 2_4_taps

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, vertical M5 straps and horizontal M6 straps. The M6
# straps are the partition's supply pins, which the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs carry their supplies as M4 stripes under an obstruction on M1 to
# M4, so the core's M5 straps cross them and drop vias onto each stripe.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin of every instance on its net, and each net one connected
# grid with pins.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "supply fault: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open
    }
  }
}
if {$open} { error "$open supply pins are unconnected" }

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_5_power
