# ----------------------------------------------------------------------------
# spares.tcl  spare cell clusters of the placed top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../spare_cells.tcl

open_stage 9_detail

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Cover radius (um) at placement, against the reach limit of 40 um on the
# final layout, and copies of the mix in each kind of cluster
set spare_cover_radius   32.0
set spare_control_copies 1
set spare_cover_copies   1

# A port's first or last cell stands within this distance (um) of its pin,
# so pins are covered at the radius less this offset.
set spare_port_offset    10.0

# Control units by the names of their registers, with the clock of their
# cluster's flops. The APB slave's cluster has its flops on apb_clk, so that
# a fix in that domain finds a flop on its own clock.
set spare_units {
  install_sequencer clk     {^u_install_seq\.(?!install_key|install_index)}
  core_registers    clk     {^u_regs\.(?!u_request_sync)}
  apb_slave         apb_clk {^u_apb_slave\.(?!u_\w+_sync)}
  synchronizers     clk     {_sync\.}
  merge             clk     {^u_merge\.}
  result_port       clk     {^u_result_port\.}
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

spare_place $spare_units $spare_cover_radius $spare_control_copies $spare_cover_copies $spare_port_offset

estimate_parasitics -placement
report_worst_slack -max

save_stage 9_1_spares
