# ----------------------------------------------------------------------------
# taps.tcl  rows of the spine, well taps and end caps
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

open_stage 3_pins
set block [ord::get_db_block]
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The top's cells live in the spine alone. Rows beside and between the
# partitions would be too short for taps and would pull logic away from the
# spine, so only rows that keep 1.08 um from both partition rows stay.
set clearance 1.08
set kept 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {$y0 >= $spine_y0 + $clearance - 1e-6 && $y1 <= $spine_y1 - $clearance + 1e-6} {
    incr kept
  } else {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "taps: $kept rows kept in the spine, $removed removed"
if {$kept == 0} { error "taps: no row is left in the spine" }

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

save_stage 4_taps
