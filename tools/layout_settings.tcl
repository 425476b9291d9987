# ----------------------------------------------------------------------------
# layout_settings.tcl  settings of the place and route tool
# ----------------------------------------------------------------------------

# Each stage sources this file after it loads its database, with
# layout_level set to partition or top and layout_stage to the database
# loaded.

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

# Repairs against crosstalk delay, where the level's settings ask for them.
# The stages that load a database named in crosstalk_repair_stages time with
# the crosstalk terms on and every other factor of the aim neutral, as the
# crosstalk screen does. The aim would also turn on every layout part and
# the noise cures, which grew port delays by up to 27% and padded 660 more
# hold cells into the partition in a first trial, so those are held off.
# Every other stage takes the aim off again, because the database keeps it
# and the final layout and its views must time as sign-off does. A stage
# calls crosstalk_terms off for a repair on sign-off's own timing, and on to
# return, both doing nothing where crosstalk repair is not asked for.
proc crosstalk_terms {state} {
  if {![info exists ::crosstalk_repair] || !$::crosstalk_repair} return
  switch -- $state {
    on {
      set_signoff_aim -share 1 -early 1 -stacks 0 -pins 0 -coupling 2
      set_signoff_parts -layout 0 -tight_blocks 0 -timecheck_fences 0 -noise_cures 0
    }
    off { set_signoff_aim -off }
    default { error "layout settings: crosstalk terms $state is not on or off" }
  }
}

if {[info exists ::crosstalk_repair] && $::crosstalk_repair} {
  crosstalk_terms [expr {$layout_stage in $::crosstalk_repair_stages ? "on" : "off"}]
}

# Routing layers of one net, which the router and the repairs keep to
proc keep_net_layers {name layers} {
  set_net_routing -layers $layers [get_nets $name]
}
