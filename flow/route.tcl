# Route stage: global route, antennas, detailed route and fill

source flow/load.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)
source flow/route_layers.tcl

# global route; an overflow stops the stage here unless the level's settings
# let detailed routing take it on
if {[catch {global_route -congestion_report_file $build/route_congestion.rpt -verbose} message]} {
  if {![info exists route_with_overflow] || !$route_with_overflow} {
    error $message
  }
  puts "route: the global route overflows ($message), detailed routing goes on with it"
  global_route -congestion_report_file $build/route_congestion.rpt -allow_congestion
}
estimate_parasitics -global_routing
puts "route: global routes, worst setup slack [worst_slack max] ps, hold [worst_slack min] ps"

# Where the level asks for it, setup and hold are repaired on the global
# routes' parasitics before detailed routing, so that the ECO stage on the
# routed design has little left to change. Moved and new cells are legalized
# and their nets routed again globally.
if {[info exists repair_after_global_route] && $repair_after_global_route} {
  before_repair
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports $scan_enables]
  repair_hold $hold_margin
  set_case_analysis 0 [get_ports $scan_enables]
  global_route -start_incremental
  detailed_placement
  if {[info exists route_with_overflow] && $route_with_overflow} {
    global_route -end_incremental -allow_congestion -congestion_report_file $build/route_congestion.rpt
  } else {
    global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
  }
  estimate_parasitics -global_routing
  puts "route: repaired on the global routes, worst setup slack [worst_slack max] ps, hold [worst_slack min] ps"
}

# Where the level asks for it, hold alone is repaired on the global routes'
# parasitics, at the ends that miss its margin, so that the ECO stage has
# little to route again.
if {[info exists hold_after_global_route] && $hold_after_global_route} {
  global_route -start_incremental
  unset_case_analysis [get_ports $scan_enables]
  repair_hold $global_route_hold_margin 1
  set_case_analysis 0 [get_ports $scan_enables]
  detailed_placement
  if {[info exists route_with_overflow] && $route_with_overflow} {
    global_route -end_incremental -allow_congestion -congestion_report_file $build/route_congestion.rpt
  } else {
    global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
  }
  estimate_parasitics -global_routing
  puts "route: hold repaired on the global routes, worst setup slack [worst_slack max] ps, hold [worst_slack min] ps"
}

# The kit's LEF has no antenna rules, so this finds nothing on ASAP7; a
# violation on another kit stops the stage for its diodes to be named.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break the antenna rules"
}

set route_args {}
if {[info exists route_iterations]} {
  set route_args [list -droute_end_iter $route_iterations]
}
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer {*}$route_args \
  -top_routing_layer $max_routing_layer -verbose 1

# A second pass of the router, where the level's settings ask for one, runs
# in a session of its own (the reroute stage), since in this session it rests
# after two iterations; this stage then hands it the first pass as it stands.
if {[info exists reroute_iterations]} {
  write_db $build/route_first.odb
  puts "route: first pass written for the reroute stage"
  exit
}

source flow/route_finish.tcl
