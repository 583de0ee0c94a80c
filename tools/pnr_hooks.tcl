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

# Checks a routed design against the rules without routing, and writes the
# violations to a report in the router's form.
proc check_route_rules {report} {
  detailed_route -check_only -output_drc $report
}

# Opens, dead ends, rings and joints by metal alone in the wiring: a list of
# {kind net} pairs, one for each fault, from the tool's own listing, which is
# kept in a file.
proc wiring_faults {file} {
  set count [tee -quiet -file $file {check_wiring -verbose}]
  set faults {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\w+) (\S+) (M|V)\d+ \(} $line -> kind net]} {
      lappend faults [list $kind $net]
    }
  }
  close $handle
  if {[llength $faults] != $count} {
    error "wiring_faults: the tool counted $count faults and listed [llength $faults] in $file"
  }
  return $faults
}
