# Place-and-route commands of the tool's own, behind names that the flow uses

# Routing layers for a list of nets, which the routers and repairs keep to.
proc assign_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Routing layers of a list of nets given back to the design's range.
proc clear_net_layers {nets} {
  set_net_routing -reset $nets
}

# Mean clock arrival at a clock's registers in one corner, in ps.
proc register_clock_mean {clock corner} {
  return [mean_clock_arrival $clock $corner]
}

# Timing repair on extracted wires of a routed design, routing what it changes.
proc repair_after_route {setup_margin hold_margin extract_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args
}
