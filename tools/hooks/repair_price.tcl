# Sourced by the placement, tree and routing stages when REPAIR_HOOK names
# it. A grade may set the share of cell area that repair gives for one
# percent of the period, which the router prices at 1.2 by default.
if {[info exists ::env(REPAIR_AREA_PER_PERIOD)] && $::env(REPAIR_AREA_PER_PERIOD) ne ""} {
  set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD)
}

# Hold repair pads ends that already meet the margin, for coupling and
# variation, unless told to keep nothing in hand there. A footprint whose
# hold margins are derived from its routed difference to sign-off turns
# the padding off.
if {[info exists ::env(HOLD_PADDING)] && $::env(HOLD_PADDING) eq "off"} {
  set ::hold_repair_options -hold_missed_only
}
