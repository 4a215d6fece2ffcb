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

# The floorplan carries the ends of M5 straps on to a rail within reach, and
# did so for straps of the SRAMs' own grid too: above the tap bank one such
# end crossed the strip grid's strap of the other net 36 nm beside it. Those
# ends and their via stacks are taken out.
proc remove_sram_strap_ends {} {
  global strap_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($strap_width * $dbu)}]
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams [$inst getBBox]
    }
  }
  set removed 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    set candidates {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5" || [$sbox xMax] - [$sbox xMin] != $width} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        foreach box $srams {
          if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
          }
          if {[$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
            lappend straps [list $x [$sbox yMin] [$sbox yMax]]
          } elseif {[$sbox yMax] - [$sbox yMin] <= $dbu} {
            lappend candidates $sbox
          }
        }
      }
    }
    # an end touches a strap of the SRAMs' grid at one side only; a piece
    # that joins two of them across the gap between SRAMs stays
    set ends {}
    foreach sbox [lsort -unique $candidates] {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set sides 0
      foreach strap $straps {
        lassign $strap sx sy1 sy2
        if {$sx == $x && ($sy2 == [$sbox yMin] || $sy1 == [$sbox yMax])} {
          incr sides
        }
      }
      if {$sides == 1} {
        lappend ends $sbox
      }
    }
    foreach sbox $ends {
      puts [format "eco: end of an SRAM %s strap at x %.3f, y %.3f to %.3f taken out" $name \
        [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] [expr {double([$sbox yMin]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
    }
    set gone {}
    foreach sbox $ends {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      lappend gone $sbox
      foreach swire [$net getSWires] {
        foreach via [$swire getWires] {
          if {[$via isVia] && ([$via xMin] + [$via xMax]) / 2 == $x
              && ([$via yMin] + [$via yMax]) / 2 >= [$sbox yMin] && ([$via yMin] + [$via yMax]) / 2 <= [$sbox yMax]} {
            lappend gone $via
          }
        }
      }
    }
    foreach sbox [lsort -unique $gone] {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  return $removed
}
if {[info exists eco_remove_sram_strap_ends] && $eco_remove_sram_strap_ends} {
  remove_sram_strap_ends
}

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

# blockages over the blocks' metal that their lists name (BLOCK_PIN_METAL:
# master:file pairs; a line of a file is a layer and a rectangle in microns)
proc block_pin_metal {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set made {}
  if {![info exists ::env(BLOCK_PIN_METAL)]} {
    return $made
  }
  foreach entry $::env(BLOCK_PIN_METAL) {
    set split [string first : $entry]
    set master [string range $entry 0 [expr {$split - 1}]]
    set stream [open [string range $entry [expr {$split + 1}] end]]
    set rects [lsearch -all -inline -not [split [read $stream] "\n"] {}]
    close $stream
    set insts 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      incr insts
      set transform [$inst getTransform]
      foreach line $rects {
        lassign $line name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || ![string is double -strict $y2]} {
          error "eco: unreadable line of the pin metal of $master: $line"
        }
        set rect [odb::Rect]
        $rect init [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        $transform apply $rect
        lappend made [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    if {$insts == 0} {
      error "eco: no instance of $master, whose pin metal is listed"
    }
  }
  return $made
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
# A level that routes its ECO afresh keeps the route stage's guides until the
# repairs are done; the others route only the touched nets again.
set afresh [expr {[info exists eco_route_afresh] && $eco_route_afresh}]
if {!$afresh} {
  global_route -start_incremental
}

if {![info exists eco_setup_repair] || $eco_setup_repair} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
unset_case_analysis [get_ports $test_enables]

# Inputs of hardened blocks whose hold is closer than the level's margin for
# them get a buffer at the pin, where setup has room for it, ahead of the
# hold repair, which would put a delay cell there. A route afresh moved their
# hold by up to 15 ps, more than any other ends'.
if {[info exists block_hold_margin]} {
  set padded 0
  foreach path [find_timing_paths -path_delay min -slack_max $block_hold_margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [$path endpoint]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$setup eq "" || [$setup slack] * 1e12 < $block_hold_setup_room} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $block_hold_cell -load_pins $pin \
      -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
      -buffer_name block_hold_$padded -net_name block_hold_$padded
    incr padded
  }
  puts "eco: $padded block inputs padded for hold"
}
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
if {$afresh && [llength $touched] > 0} {
  # Every wire goes and the design is routed again as at the route stage:
  # an incremental route on this layout reroutes the nets that keep markers
  # in a few passes, and left about 500 markers more at the SRAM pins and
  # along the tiles' south edges than the route stage, some of them in the
  # GDS.
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Where the level asks for it, the nets into the blocks' pin edges may take
  # any layer in this route, where the route stage kept them to a range.
  set free_block_pin_layers [expr {[info exists eco_free_block_pin_layers] && $eco_free_block_pin_layers}]
  source flow/route_layers.tcl

  # A view lumps the net from an input port to its buffer into the pin's
  # capacitance, so the longer that wire, the later the view reads the input
  # behind a driver than the layout does. Where the level asks for it, long
  # input nets are held near their span (shortest span, factor and allowance
  # in um, and optionally a layer range).
  if {[info exists eco_input_span]} {
    lassign $eco_input_span shortest factor allowance layers
    set dbu [$block getDbUnitsPerMicron]
    set lengths [dict create]
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$bterm getBBox]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set x1 [expr {min($x1, [$pin xMin])}]
        set y1 [expr {min($y1, [$pin yMin])}]
        set x2 [expr {max($x2, [$pin xMax])}]
        set y2 [expr {max($y2, [$pin yMax])}]
      }
      set span [expr {double($x2 - $x1 + $y2 - $y1) / $dbu}]
      if {$span >= $shortest} {
        dict set lengths [$net getName] [expr {$factor * $span + $allowance}]
      }
    }
    hold_net_lengths $lengths $layers
    puts "eco: [dict size $lengths] input nets of $shortest um or more held to $factor times their span"
  }

  # Global routing capacity is taken away where the detailed route ran short
  # of tracks, where the level asks for it: a band along the north pin edge
  # of each hardened block on the layers over it (depth in um, share,
  # layers), and the mouth of the passage under the west SRAM column (half
  # its width in um, share, layers).
  set dbu [$block getDbUnitsPerMicron]
  set bands {}
  if {[info exists eco_block_north_band]} {
    lassign $eco_block_north_band depth share layers
    foreach inst [$block getInsts] {
      if {[lsearch -exact $hardened_blocks [[$inst getMaster] getName]] >= 0} {
        set box [$inst getBBox]
        lappend bands $layers $share [list [expr {double([$box xMin]) / $dbu}] \
          [expr {double([$box yMax]) / $dbu - $depth}] [expr {double([$box xMax]) / $dbu}] \
          [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  if {[info exists eco_passage_mouth]} {
    lassign $eco_passage_mouth half share layers
    set lowest ""
    foreach inst [$block getInsts] {
      foreach pattern $sram_west_column {
        if {[string match $pattern [$inst getName]]
            && ($lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin])} {
          set lowest $inst
        }
      }
    }
    set box [$lowest getBBox]
    lappend bands $layers $share [list [expr {double([$box xMin]) / $dbu - $half}] \
      [expr {double([[$block getCoreArea] yMin]) / $dbu}] [expr {double([$box xMin]) / $dbu + $half}] \
      [expr {double([$box yMin]) / $dbu}]]
  }
  foreach {layers share box} $bands {
    foreach layer $layers {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $share
    }
  }
  puts "eco: [expr {[llength $bands] / 3}] bands with less global routing capacity"
  global_route -allow_congestion -congestion_report_file $build/eco_congestion.rpt

  # The blocks' abstracts open their obstructions round each pin, and their
  # own metal inside those holes is blocked for the detailed route, so that
  # the wires keep their spacing to it. The global route sees the holes
  # clear, as the route stage did: blocked there too, it sent more nets over
  # the tiles along their north pins, and the detailed route left 68 markers
  # there against 14. The blockages go once the route is done.
  set pin_metal [block_pin_metal]
  puts "eco: [llength $pin_metal] rectangles of the blocks' own metal blocked in their pin holes"
  set route_args {}
  if {[info exists route_iterations]} {
    set route_args [list -droute_end_iter $route_iterations]
  }
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_routing_layer {*}$route_args \
    -top_routing_layer $max_routing_layer -verbose 1
  finish_routes
  foreach obstruction $pin_metal {
    odb::dbObstruction_destroy $obstruction
  }
  set touched {}
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {!$afresh} {
  global_route -end_incremental
}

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
