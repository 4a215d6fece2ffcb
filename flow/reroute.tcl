# Reroute stage: a second pass of the detailed router, in a session of its
# own, on the nets that the first pass left in violation, where the level's
# settings ask for one. In the route stage's own session the router rested
# after two iterations of such a pass (46,009 markers from 8,878); a copy of
# an earlier first pass, routed again in a session of its own, went from
# 2,853 markers to 425 in twelve iterations.

source flow/load.tcl
if {![info exists reroute_iterations]} {
  puts "reroute: the level's settings ask for no second pass"
  exit
}
read_db $build/route_first.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)
source flow/route_layers.tcl

# the nets that the first pass's markers name, supply nets aside; its
# report is kept beside the second pass's
file copy -force $build/route_drc.rpt $build/route_first_drc.rpt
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
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "reroute: [dict size $names] nets in the first pass's markers, $rerouted of them routed again"

# guides for the nets without wires, then the detailed route of those nets
if {[catch {global_route -allow_congestion} message]} {
  puts "reroute: global route reports: $message"
}
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -droute_end_iter $reroute_iterations -top_routing_layer $max_routing_layer -verbose 1

source flow/route_finish.tcl
