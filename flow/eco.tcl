# ECO stage: setup and hold repair in place on the routed design, with the
# touched nets routed again

source flow/load.tcl
file delete -force $build/eco_drc.rpt
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach name $corners {
  read_spef -corner $name $build/route.spef
}
puts "eco: routed, worst setup slack [worst_slack max] ps, hold [worst_slack min] ps"

# Where the level asks for it, the layout tool's own repair of the routed
# design runs instead of the steps below: it extracts, repairs, routes the
# touched nets and takes back a round that made timing or the route worse.
if {[info exists routed_repair_rounds]} {
  remove_fillers
  before_repair
  set_extraction_rules_file $::env(RCX_RULES)
  unset_case_analysis [get_ports $scan_enables]
  if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
  }
  set hold_args {}
  if {[info exists hold_buffer_percent]} {
    set hold_args [list -max_buffer_percent $hold_buffer_percent]
  }
  set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build/eco_drc.rpt]
  if {[info exists eco_route_iterations]} {
    lappend route_args -droute_end_iter $eco_route_iterations
  }
  repair_routed $eco_setup_margin $eco_hold_margin $routed_repair_rounds \
    [expr {[info exists extract_with_faults] && $extract_with_faults}] $hold_args $route_args
  if {[info exists hold_delay_cells]} {
    set_dont_use [get_lib_cells $hold_delay_cells]
  }
  set_case_analysis 0 [get_ports $scan_enables]

  filler_placement $fill_cells
  global_connect
  check_placement
  write_db $build/final.odb
  write_def $build/final.def
  exit
}

# cells and nets as routed; a net is routed again once its pins or their
# places differ
set block [ord::get_db_block]
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $places]
}
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}
set before [dict create]
foreach net [signal_nets] {
  dict set before [$net getName] [pin_places $net]
}
remove_fillers
before_repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

if {![info exists eco_setup_repair] || $eco_setup_repair} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
unset_case_analysis [get_ports $test_enables]
repair_hold $eco_hold_margin [expr {[info exists eco_hold_missed_only] && $eco_hold_missed_only}]
# the design rules of what the repairs changed, the test enables' nets among
# them, where the level asks for it
if {[info exists repair_enables_last] && $repair_enables_last} {
  repair_design
}
set_case_analysis 0 [get_ports $test_enables]

# Only new and resized cells move: the rest are locked while the rows are
# legalized.
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [pin_places $net]} {
    lappend touched $net
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $changed)}]
puts "eco: $changed cells new or resized, $removed removed, [llength $touched] nets to route again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

if {[llength $touched] > 0} {
  # A level whose route keeps markers that no pass clears gives the router
  # the layout tool's settings for that, and its last markers are mended as
  # at the route stage.
  set keeps_markers [expr {[info exists eco_route_keeps_markers] && $eco_route_keeps_markers}]
  set route_args {}
  if {$keeps_markers} {
    set route_args [eco_route_args]
  }
  if {[info exists eco_route_iterations]} {
    lappend route_args -droute_end_iter $eco_route_iterations
  }
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_routing_layer {*}$route_args \
    -top_routing_layer $max_routing_layer -verbose 1
  if {$keeps_markers} {
    finish_routes
  }
}

filler_placement $fill_cells
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
