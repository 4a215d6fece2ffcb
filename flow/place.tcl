# Placement stage: global placement, scan chains, repair and legal placement

source flow/load.tcl
read_db $build/floorplan.odb
read_sdc constraints/$level.func.sdc
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The platform's signal wire is a mean over all layers. Where a level's long
# nets are planned on upper layers, they are estimated on those.
if {[info exists wire_layers]} {
  set_wire_rc -signal -layers $wire_layers
}

# A buffer at every port that switches. Port buffering and repair leave the
# nets of ports under case analysis alone, so the test enables are freed
# until the design rules are repaired, and get a buffer tree then.
unset_case_analysis [get_ports $test_enables]
buffer_ports -buffer_cell $port_buffer

# Timing repair removes buffers that it finds of no use, port buffers too
# (six of the top's ports met logic directly after it). Where the level's
# settings ask, the port buffers are kept from the repairs of every stage.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
        [$iterm getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "place: $kept port buffers kept from the repairs"
}

# A hardened block's outputs leave it through its own small port buffers, so
# each net that a block drives gets a strong buffer right at the pin, as a
# port of the level does.
if {[info exists block_output_buffer]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set block_out_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $hardened_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
      }
      set box [$iterm getBBox]
      set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
      insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell $block_output_buffer -location $location \
        -buffer_name block_out_$count -net_name block_out_$count
      lappend block_out_pins $iterm
      incr count
    }
  }
  puts "place: $count block outputs buffered at their pins"

  # Repair took out all but 48 of 560 such buffers on the layout before, and
  # a tile's own small port buffer then drove up to 73 fF across the strip.
  if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set kept 0
    foreach inst [$block getInsts] {
      if {[string match block_out_* [$inst getName]] && [[$inst getMaster] getName] eq $block_output_buffer} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
    puts "place: $kept block output buffers kept from the repairs"
  }
}

# Repairs keep each cell's threshold flavour, so SLVT stays where synthesis
# put it. Swaps to SLVT closed timing too, but took the share to 40%.
set_opt_config -keep_sizing_vt 1
global_placement -timing_driven -density $place_density

# Timed global placement buffers long nets as it goes, and put its buffers
# between 100 of the tiles' 560 result pins and their output buffers, which
# it had pulled to the far loads: the tile's small driver then took the wire
# (tile 1's y_data[37], 42 fF, 0.56 ns). The repairer refuses to remove
# them (RSZ-0097, the output buffers are kept from the repairs), so each
# such chain is taken out in the database, and the pin drives its output
# buffer directly again.
if {[info exists block_out_pins]} {
  set removed 0
  set rejoined 0
  foreach iterm $block_out_pins {
    set pin_net [$iterm getNet]
    set net $pin_net
    set chain {}
    set nets {}
    set output_buffer ""
    while {1} {
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads $other
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {[string match block_out_* [$inst getName]]} {
        set output_buffer [lindex $loads 0]
        break
      }
      if {[$inst isDoNotTouch] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        break
      }
      lappend chain $inst
      set out ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set out [$other getNet]
        }
      }
      if {$out eq "" || $out eq "NULL"} {
        break
      }
      lappend nets $out
      set net $out
    }
    if {$output_buffer eq "" || $chain eq ""} {
      continue
    }
    set kept [[$output_buffer getInst] isDoNotTouch]
    [$output_buffer getInst] setDoNotTouch 0
    $output_buffer disconnect
    $output_buffer connect $pin_net
    [$output_buffer getInst] setDoNotTouch $kept
    foreach inst $chain {
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr rejoined
  }
  puts "place: $removed buffers taken out between $rejoined block outputs and their output buffers"
}

# Global placement pulls the block output buffers to their far loads, which
# leaves the blocks' small buffers the wire, so they go back to their pins.
if {[info exists block_out_pins]} {
  foreach iterm $block_out_pins {
    foreach load [[$iterm getNet] getITerms] {
      if {[string match block_out_* [[$load getInst] getName]]} {
        set box [$iterm getBBox]
        [$load getInst] setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}

# Global placement leaves some cells over a row of blocks, and legalization
# then drops each wherever it finds room, often on the far side from its
# loads, so that its nets cross the row unbuffered. Each such cell is moved
# first to the edge of the row on the side of its nets.
if {[info exists row_blocks]} {
  set block [ord::get_db_block]
  set west 1e12
  set east -1e12
  set low 1e12
  set high -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $row_blocks} {
      set box [$inst getBBox]
      set west [expr {min($west, [$box xMin])}]
      set east [expr {max($east, [$box xMax])}]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $west || $x >= $east || $y < $low || $y >= $high} {
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      # the pins' own places: a tile's origin lies at its south edge, far
      # from its north pins
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set box [$other getBBox]
          set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set sum [expr {$sum + [[$bterm getBBox] yMin]}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    if {$sum / $count > ($low + $high) / 2} {
      $inst setLocation $x $high
    } else {
      $inst setLocation $x [expr {$low - [$master getHeight]}]
    }
    incr moved
  }
  puts "place: $moved cells moved off the row of [join $row_blocks]"
}

# Port buffers, and the registers of the ports that the level names, stand
# beside their pins in the nearest row, so that a port's path and its hold
# padding stay local.
if {[info exists port_buffer_ports]} {
  set block [ord::get_db_block]
  set areas {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  proc nearest_row_point {x y width} {
    global areas
    set best {}
    set best_distance 1e18
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      set px [expr {min(max($x, $x1), $x2 - $width)}]
      set distance [expr {abs($px - $x) + abs($y1 - $y)}]
      if {$distance < $best_distance} {
        set best [list $px $y1]
        set best_distance $distance
      }
    }
    return $best
  }
  proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
  }
  set placed 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set moved 0
    foreach pattern $port_buffer_ports {
      if {[string match $pattern $port]} {
        set moved 1
      }
    }
    if {!$moved} {
      continue
    }
    set wanted 0
    foreach pattern $port_register_ports {
      if {[string match $pattern $port]} {
        set wanted 1
      }
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # The port buffer, and the register on its far side. A port that feeds
    # several registers, such as in_valid with its copies for the tiles,
    # keeps them where placement put them.
    set cells {}
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {[[$buffer getMaster] getName] ne $port_buffer} {
        continue
      }
      lappend cells $buffer
      set registers {}
      foreach other [$buffer getITerms] {
        if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL" || [$other getNet] eq $net} {
          continue
        }
        foreach far [[$other getNet] getITerms] {
          if {[$far getInst] ne $buffer && [is_register [$far getInst]]} {
            lappend registers [$far getInst]
          }
        }
      }
      if {$wanted && [llength $registers] == 1} {
        lappend cells {*}$registers
      }
    }
    foreach inst [lsort -unique $cells] {
      set point [nearest_row_point $x $y [[$inst getMaster] getWidth]]
      $inst setLocation {*}$point
      incr placed
    }
  }
  puts "place: $placed port buffers and port registers moved beside their pins"
}

source flow/scan_stitch.tcl

# design rules, legalized before timing repair so that it sees the cells
# where they stay
set repair_args {}
if {[info exists max_wire_length]} {
  set repair_args [list -max_wire_length $max_wire_length]
}
estimate_parasitics -placement
repair_design {*}$repair_args
detailed_placement

# Timing repair moves cells along late paths, and took the block output
# buffers to the far loads, so they are locked where they now stand, and
# so are the port buffers that were moved to their pins.
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {([info exists block_out_pins] && [string match block_out_* [$inst getName]])
      || [info exists port_buffer_ports]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "place: $locked buffers at pins locked"

# timing
estimate_parasitics -placement
set_case_analysis 0 [get_ports $test_enables]
repair_timing -setup -skip_vt_swap
detailed_placement

# what legalization and timing repair left of the design rules
estimate_parasitics -placement
repair_design {*}$repair_args
detailed_placement
check_placement

# placed timing at SS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/placed.odb
write_def $build/placed.def
