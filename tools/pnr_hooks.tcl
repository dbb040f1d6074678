# laypnr's own commands, which the back-end stages call through these procs when the file is sourced.

# Per-net routing layers: set_routing_layers -clock reaches every net above the last buffer level except
# those into clock gates, which laypnr takes for register clock pins.
proc pnr_hold_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers [get_nets $net]
  }
}

# Abstract of a hardened block: laypnr's -edge_detail keeps the real shapes within 1.5 um of the edge, so
# that the level above reaches the pins from outside and from above without meeting a blanket obstruction.
proc pnr_write_abstract {file} {
  write_abstract_lef -edge_detail 1.5 $file
}

# Repair settings of laypnr, stored in the design. By default its repair gives up a near miss once a
# percent of the period costs more than 2.4 % of area (RSZ-9933); the node has about 40 % of its core
# free, so the price of period is raised as the tool's message advises, and repair runs more rounds.
proc pnr_repair_settings {} {
  set_opt_config -area_per_period 20 -effort high
}
