# Settings of the layout tool's own, which the stages call by hook

# Repairs after the tree: where one group of ends cannot meet, the repair
# still closes the others, and area is priced low against period.
proc before_repair {} {
  set_opt_config -close_reachable 1 -area_per_period 10
}

# Nets that must keep to a range of routing layers, which the global and
# detailed routers and the repairs honour as far as they can.
proc keep_routing_layers {nets layers} {
  set found {}
  foreach name $nets {
    lappend found [get_nets [string map {[ \\[ ] \\]} $name]]
  }
  set_net_routing -layers $layers $found
}

# Nets freed again of the layers and lengths asked for them before.
proc free_routing_layers {nets} {
  set found {}
  foreach name $nets {
    lappend found [get_nets [string map {[ \\[ ] \\]} $name]]
  }
  set_net_routing -reset $found
}

# Nets held to a greatest length each (a dict of net name and length in um),
# which the routers honour as far as they can; such nets are routed first.
proc hold_net_lengths {lengths {layers ""}} {
  set args {}
  if {$layers ne ""} {
    set args [list -layers $layers]
  }
  dict for {name length} $lengths {
    set_net_routing {*}$args -max_length $length [get_nets [string map {[ \\[ ] \\]} $name]]
  }
}

# Hold repair pads only the ends that miss its margin, and none that meet it
# narrowly.
proc hold_missed_only_args {} {
  return {-hold_missed_only}
}

# Detailed routing of an ECO's nets on a layout that keeps markers: the
# router rests after two starts that leave as many markers as it began
# with, unless it is given time.
proc eco_route_args {} {
  return {-droute_time_limit 900}
}

# The last markers of a detailed route, mended on the routed design.
proc finish_routes {} {
  set left [finish_route]
  puts "route: $left markers left after finishing"
}

# Extraction refuses a layout with shorts or opens. Where a level's settings
# keep such faults, they are extracted as drawn and reported, so that the
# later stages and the checks still run on the layout.
proc extract_layout {keep_faults} {
  if {$keep_faults} {
    extract_parasitics -allow_connection_faults
  } else {
    extract_parasitics
  }
}

# Repair of the routed design: repair on extracted parasitics, route the
# touched nets, extract again and take back a round that did not pay.
proc repair_routed {setup_margin hold_margin rounds keep_faults hold_args route_args} {
  set extract_args {}
  if {$keep_faults} {
    set extract_args -allow_connection_faults
  }
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -hold_args $hold_args -route_args $route_args
}
