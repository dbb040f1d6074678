# laypnr's own commands, which the back-end stages call through these procs when the file is sourced.

# Per-net routing layers: set_routing_layers -clock reaches every net above the last buffer level except
# those into clock gates, which laypnr takes for register clock pins.
proc pnr_hold_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers [get_nets $net]
  }
}
