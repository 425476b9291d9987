# ----------------------------------------------------------------------------
# power.tcl  power grid of the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage 4_taps

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Layer  Width   Pitch per rail  Use
# M1 M2  0.018   0.54            cell rails
# M5     0.12    5.4             spine, down to the rails
# M6     0.288   5.4             spine
# M7     0.544   5.4             spine and down to the partitions' M6 pins
# M8     1.6     8.0             spreading across the die
# M9     1.6     8.0             bump straps, two per rail under each 16 um pad
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300

# The M6 pairs are centred in the spine, because the M5 straps run on to the
# outermost pair. A pair at the spine's edge drew the M5 straps up to the
# partitions' M5 pins and left 56 routing violations there.
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set pair    [expr {2 * 0.288 + 0.096}]
set pairs   [expr {int(($spine_y1 - $spine_y0 - 2 * 1.08 - $pair) / 5.4) + 1}]
set first   [expr {$spine_y0 + ($spine_y1 - $spine_y0 - ($pairs - 1) * 5.4 - $pair) / 2}]
set core_y0 [ord::dbu_to_microns [[ord::get_db_core] yMin]]
set offset  [expr {round(fmod($first - $core_y0, 5.4) / 0.004) * 0.004}]
puts [format "power: %d M6 pairs in the spine, offset %.3f um" $pairs $offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset $offset

# One more M6 pair runs along the north strip of rows (taps.tcl), whose
# cells would otherwise have no strap above their rails. The M5 straps and
# the M7 stripes that cross the strip join it to the grid.
set strip_y0 1e9
set strip_y1 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  if {$y0 > $spine_y1} {
    set strip_y0 [expr {min($strip_y0, $y0)}]
    set strip_y1 [expr {max($strip_y1, [ord::dbu_to_microns [$box yMax]])}]
  }
}
if {$strip_y1 == 0} { error "power: no row of the north strip" }
set strip_offset [expr {round(((($strip_y0 + $strip_y1 - $pair) / 2) - $core_y0) / 0.004) * 0.004}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset $strip_offset -number_of_straps 1
# The partitions draw their current along their M6 pins, so the M7 stripes
# cross those pins at 5.4 um for each rail: no point of a pin lies more than
# 2.7 um of thin M6 away from a via up to M7. The offset puts each
# partition's centre line 1.40 and 1.30 um from the nearest VDD and VSS
# stripes. The drop analysis loads a partition's current at the middle of
# each pin, and with 0.89 and 1.81 um there VSS read 2.86% against 2.44%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 0.648

# A pair of M7 stripes straddles each partition column's centre line, 0.42 um
# to each side, where the drop analysis loads the partition's current on the
# middle of every M6 pin. With the 5.4 um stripes alone the drop there read
# 2.74% on VDD and 2.70% on VSS.
set block   [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[ord::get_db_core] xMin]]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mfc_partition"} continue
  set box [$inst getBBox]
  lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set centres [lsort -real -unique $centres]
if {[llength $centres] != 2} { error "power: partition centres at $centres, two columns expected" }
lassign $centres west east
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.296 -pitch [expr {$east - $west}] \
  -offset [expr {$west - 0.42 - $core_x0}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.000

# M8 and M9 carry one 1.6 um strap of each rail every 8 um, as the
# specification's bump pitch derivation takes them, so each 16 um pad of the
# bump model covers two straps of its own rail wherever it stands.
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 1.420

# The default via arrays between M6 and M7 and between M8 and M9 put cuts
# closer than the kit's spacing rules allow, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The core grid's M7 stripes cross every partition and land on its M6 pins.
define_pdn_grid -name partition -macro -cells mfc_partition -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Hit-bit macros
# ----------------------------------------------------------------------------

define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1 1 1 1}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

save_stage 5_power
