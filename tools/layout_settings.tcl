# ----------------------------------------------------------------------------
# layout_settings.tcl  settings of the place and route tool
# ----------------------------------------------------------------------------

# Each stage sources this file after it loads its database, with
# layout_level set to partition or top.

# Hold repair aims at the margin alone. By default the tool pads ends past
# the margin and keeps slack in hand at ends that meet it; at the top that
# gave input port paths chains of four delay cells and 54 ps of hold at FF
# where 38 ps was asked.
set hold_repair_options {-hold_beyond 0 -hold_missed_only}

# The tool's repairs buffer nets into and over hardened blocks against
# crosstalk from their neighbours, which no sign-off limit asks for. At the
# top of release 1.0 that took 5,071 buffers in one global-route repair
# (RSZ-9972 on 5,367 nets, beside 2 slew violations). The setting is kept in
# the database and set again on every load.
if {$layout_level eq "top"} {
  set_signoff_parts -noise_cures 0
}
