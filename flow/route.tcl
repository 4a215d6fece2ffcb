# Route stage: global route, antennas, detailed route and fill

source flow/load.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)
# The clock tree was built and timed with its wires on the layers that
# clock_wire_layers names, so its routes keep to those layers and the ones
# between them.
set clock_layers $min_routing_layer-$max_routing_layer
if {[info exists clock_routing_layers]} {
  set clock_layers $clock_routing_layers
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Nets into dense pin edges of hardened blocks keep to the layers that their
# channels offer, where the level's settings name them.
if {[info exists block_pin_layers]} {
  set block [ord::get_db_block]
  foreach {pin_pattern layers} $block_pin_layers {
    set nets {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    set nets [lsort -unique $nets]
    keep_routing_layers $nets $layers
    puts "route: [llength $nets] nets into $pin_pattern kept to $layers"
  }
}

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

# A second pass routes again, from their guides, the nets that the first
# left in violation, where the level's settings ask for one.
if {[info exists reroute_iterations] && [file exists $build/route_drc.rpt]} {
  set handle [open $build/route_drc.rpt]
  set names [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $handle
  set block [ord::get_db_block]
  set rerouted 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "route: $rerouted nets in violation routed again"
  # The router rests after two starts that end alike, unless its seed changes.
  detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -droute_end_iter $reroute_iterations -top_routing_layer $max_routing_layer -or_seed 1 -verbose 1
}

finish_routes

# fill, then the supply pins of the new cells
filler_placement $fill_cells
global_connect
check_placement

write_db $build/route.odb
write_def $build/route.def

# Extraction drops the router's patches from the session, so it comes after
# the databases are written.
set_extraction_rules_file $::env(RCX_RULES)
extract_layout [expr {[info exists extract_with_faults] && $extract_with_faults}]
write_spef $build/route.spef
