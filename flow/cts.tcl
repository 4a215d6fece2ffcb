# Clock tree stage: tree, port budgets on the built tree, setup and hold repair at SS and FF

source flow/load.tcl
read_db $build/placed.odb
read_sdc constraints/$level.func.sdc
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists wire_layers]} {
  set_wire_rc -signal -layers $wire_layers
}

# The platform prices clock wires at 51 ohm/um, where the tree is routed on
# the upper layers at about 20.
set_wire_rc -clock -layers $clock_wire_layers

set block [ord::get_db_block]

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# far ahead of the registers beside them. Their clock pins leave the clock
# net for the build and join the register tree after it.
set detached {}
if {[info exists detached_clock_masters]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $detached_clock_masters} {
      set iterm [$inst findITerm $detached_clock_pin]
      lappend detached $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
  puts "cts: [expr {[llength $detached] / 2}] SRAM clock pins held off the tree"
}

# Blocks with a tree of their own get a branch of their own as well, off the
# clock port ahead of the register tree, so that their clock pins can come
# early by their insertion delay. Their pins are held off the build.
set early {}
if {[info exists early_clock_masters]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $early_clock_masters} {
      set iterm [$inst findITerm $early_clock_pin]
      lappend early $iterm
      $iterm disconnect
    }
  }
  puts "cts: [llength $early] block clock pins held off the tree"
}

# A clock gate that clocks registers all over the block sits far up its
# tree, so early that its enable, which arrives by the port budget, misses
# its setup. Each gate is copied, one copy for each band of its registers,
# so that each copy is clocked nearly as late as they are.
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  # bands across the longer side of the registers' spread
  set sinks [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    lappend xs $sink_x
    lappend ys $sink_y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sinks [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set bands [expr {int(ceil(double([llength $sinks]) / $clock_gate_sinks))}]
  if {$bands < 2} {
    continue
  }
  set size [expr {int(ceil(double([llength $sinks]) / $bands))}]
  for {set band 1} {$band < $bands} {incr band} {
    set name "[$gate getName]_copy$band"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    set members [lrange $sinks [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  # the original keeps the first band and moves to its middle
  set x 0
  set y 0
  set members [lrange $sinks 0 [expr {$size - 1}]]
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $gate setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}
puts "cts: $gate_copies clock gate copies"
detailed_placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Each SRAM clock pin joins the leaf net of the nearest register cluster on
# its own clock.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set register_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr register_loads
      }
    }
    if {$register_loads > 0 && [$net getName] ne [$root getName]} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach {iterm root} $detached {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net [leaf_nets $root] {
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# the blocks' branch: a root buffer at the port, and a buffer for each group
# of blocks
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc clock_buffer {name input location} {
  global block early_clock_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $early_clock_buffer] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output
}
if {[llength $early]} {
  set port_net [[$block findBTerm $early_clock_port] getNet]
  set port_box [[$block findBTerm $early_clock_port] getBBox]
  set core [$block getCoreArea]
  set root_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$core yMax] - 2000}]]
  set trunk [clock_buffer block_clock_root $port_net $root_location]
  set early [lsort -command {apply {{a b} {
    expr {[lindex [centre [list $a]] 0] - [lindex [centre [list $b]] 0]}
  }}} $early]
  set size [expr {int(ceil(double([llength $early]) / $early_clock_groups))}]
  for {set group 0} {$group < $early_clock_groups} {incr group} {
    set members [lrange $early [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    lassign [centre $members] x y
    set leaf [clock_buffer block_clock_$group $trunk [list $x [expr {[$core yMax] - 2000}]]]
    foreach iterm $members {
      $iterm connect $leaf
    }
  }
  detailed_placement

  # The blocks' own insertion delay, from their slow model.
  set insertion 0.0
  foreach lib $::env(MACRO_LIBS_SS) {
    if {![string match "*[lindex $early_clock_masters 0]*" [file tail $lib]]} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([\d.]+),([\d.]+)} \
        [regsub -all {\s*:\s*} $text {}] -> first second]} {
      set insertion [expr {($first + $second) / 2}]
    }
  }

  # Buffers go ahead of the register tree or into the blocks' branch, one at
  # a time, until the blocks' insides meet the registers' mean arrival at SS.
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set register_delays 0
  set block_delays 0
  while {$register_delays + $block_delays < 40} {
    estimate_parasitics -placement
    set pin_arrival 0.0
    foreach iterm $early {
      set pin_arrival [expr {$pin_arrival + [get_property [get_pins [[$iterm getInst] getName]/$early_clock_pin] arrival_max_rise]}]
    }
    set pin_arrival [expr {$pin_arrival / [llength $early]}]
    set register_arrival [mean_clock_arrival $early_clock_port [lindex $corners 0]]
    set gap [expr {$register_arrival - $pin_arrival - $insertion}]
    puts [format "cts: block pins at %.1f ps, their insides at %.1f, registers at %.1f" \
      $pin_arrival [expr {$pin_arrival + $insertion}] $register_arrival]
    if {abs($gap) <= $early_clock_step / 2} {
      break
    }
    if {$gap > 0} {
      set net [[[$block findInst block_clock_root] findITerm Y] getNet]
      set name block_clock_delay
      incr block_delays
    } else {
      set net $port_net
      set name register_clock_delay
      incr register_delays
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "block_clock_root"} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $early_clock_delay -load_pins $loads -buffer_name $name -net_name $name
    detailed_placement
  }
  puts "cts: $register_delays buffers ahead of the register tree, $block_delays in the blocks' branch"
}
detailed_placement

# Port budgets count from the mean arrival at the registers, which the
# built tree now gives.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
foreach name $corners {
  puts [format "cts: insertion delay at %s %.1f" $name [mean_clock_arrival clk $name]]
}

# setup in functional mode
set repair_args {}
if {[info exists max_wire_length]} {
  set repair_args [list -max_wire_length $max_wire_length]
}
set_opt_config -keep_sizing_vt 1
before_repair
# The clock gate copies load the test enables' nets, which repair leaves
# alone under case analysis, so the enables are freed for it (the tile's
# gates' SE pins read 483 ps of slew against 320 at sign-off otherwise).
unset_case_analysis [get_ports $test_enables]
repair_design {*}$repair_args
set_case_analysis 0 [get_ports $test_enables]
# After the tree the derates on its 250 ps cost each path some 30 ps, which
# sizing alone did not win back; swaps to SLVT are allowed from here on.
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Hold is repaired with the scan enable free, so that the shift paths
# through the scan inputs get their padding too. Other test enables stay
# held, where they are set apart.
if {![info exists scan_enables]} {
  set scan_enables $test_enables
}
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enables]
repair_hold $hold_margin
detailed_placement
set_case_analysis 0 [get_ports $scan_enables]

# Hold buffers and the cells that made way for them cost setup, which a
# second setup repair wins back.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement

# Setup repair rebuffers nets of the test enables too, which the earlier
# repair of design rules cannot see (one buffer ended up driving the SE pins of
# 38 clock gate copies over the tile's height), so where a level asks for it
# the rules are repaired once more with the enables freed. At the top the
# strips are too full for it: the new buffers were legalized far off and a
# sample net into tile 2 took 764 ps more.
if {[info exists repair_enables_last] && $repair_enables_last} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports $test_enables]
  repair_design {*}$repair_args
  set_case_analysis 0 [get_ports $test_enables]
  detailed_placement
}

check_placement
estimate_parasitics -placement
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

write_db $build/cts.odb
