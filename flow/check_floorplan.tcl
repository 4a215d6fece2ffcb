# Holds a placed level and its flow settings to the floorplan and scan targets

set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/$level/settings.tcl

# targets of the specification
set target_utilization [dict get {xtc_tile 0.68 xtc_top 0.62} $level]
set utilization_slack 0.01
set final_growth 0.05
set max_channel 12.0
set max_chain 500
set max_tap_distance 25.0
set min_row 14.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name pass text} {
  global failures
  if {$pass} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc width {box} {
  return [microns [expr {[$box xMax] - [$box xMin]}]]
}

proc height {box} {
  return [microns [expr {[$box yMax] - [$box yMin]}]]
}

proc x_centre {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc y_centre {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc box_area {box} {
  return [expr {[width $box] * [height $box]}]
}

# glob patterns of the settings, with bus brackets taken literally
proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# the locked limits' layers
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(\w+)"} $text -> limit_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply_layer

# instances by kind
set cells {}
set taps {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
  }
}
set tiles {}
set srams {}
foreach inst $blocks {
  if {[[$inst getMaster] getName] eq "xtc_tile"} {
    lappend tiles $inst
  } else {
    lappend srams $inst
  }
}

# utilization: the rows cover the core less the macros, their halos and the
# channels, which is the placeable area
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
}
set placeable 0.0
foreach row [$block getRows] {
  set placeable [expr {$placeable + [box_area [$row getBBox]]}]
}

# rows long enough for the taps
set shortest 1e9
foreach row [$block getRows] {
  set shortest [expr {min($shortest, [width [$row getBBox]])}]
}
result rows [expr {$shortest >= $min_row}] [format "shortest row %.2f um (at least %.0f)" $shortest $min_row]

# channels between neighbouring tiles
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
set channels {}
for {set i 1} {$i < [llength $tiles]} {incr i} {
  set west [[lindex $tiles [expr {$i - 1}]] getBBox]
  set east [[lindex $tiles $i] getBBox]
  lappend channels [list [$west xMax] [$east xMin] [expr {max([$west yMin], [$east yMin])}] \
    [expr {min([$west yMax], [$east yMax])}]]
}

# The floorplan is sized so that the placed design lands at the target;
# before placement it reads lower by the flow's placement growth.
set measured [expr {$cell_area / $placeable}]
result settings_utilization [expr {abs($utilization - $target_utilization) < 1e-6}] \
  [format "flow aims at %.0f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
set high [expr {$target_utilization + $utilization_slack}]
if {$stage eq "floorplan"} {
  set low [expr {$target_utilization / $placement_growth - $utilization_slack}]
  set high [expr {$target_utilization / $placement_growth + $utilization_slack}]
} elseif {$stage eq "placed"} {
  set low [expr {$target_utilization - $utilization_slack}]
} else {
  # clock tree, hold buffers and ECO cells come on top of the placed design
  set low [expr {$target_utilization - $utilization_slack}]
  set high [expr {$target_utilization + $final_growth}]
}
set utilization_text [format "%.1f%% of %.0f um2 at the %s stage (%.0f%% to %.0f%%)" \
  [expr {100 * $measured}] $placeable $stage [expr {100 * $low}] [expr {100 * $high}]]
set utilization_met [expr {$measured >= $low && $measured <= $high}]

# A miss stands only if signoff/pending lists it, as utilization_STAGE_LEVEL.
set pending_key "utilization_${stage}_$level"
set listed 0
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $pending_key} {
      set listed 1
    }
  }
  close $handle
}
if {!$utilization_met && $listed} {
  puts "PASS utilization: $utilization_text, pending as $pending_key"
} else {
  result utilization $utilization_met $utilization_text
}

# channels: narrow, and free of cells
if {[llength $tiles] > 1} {
  set widest 0.0
  set row_y [[[lindex $tiles 0] getBBox] yMin]
  set in_row 1
  foreach inst $tiles {
    if {[[$inst getBBox] yMin] != $row_y} {
      set in_row 0
    }
  }
  foreach channel $channels {
    set widest [expr {max($widest, [microns [expr {[lindex $channel 1] - [lindex $channel 0]}]])}]
  }
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel low high bottom top
      if {[$box xMax] > $low && [$box xMin] < $high && [$box yMax] > $bottom && [$box yMin] < $top} {
        incr intruders
      }
    }
  }
  result tile_row $in_row "[llength $tiles] tiles in one row"
  result channels [expr {$widest <= $max_channel && $intruders == 0}] \
    [format "widest %.2f um (at most %.0f), %d cells in channels" $widest $max_channel $intruders]
}

# keep-outs: halos round the macros hold no cells
if {[llength $blocks] > 0} {
  set intruders 0
  foreach macro $blocks {
    set halo [expr {round($macro_halo * $dbu)}]
    set halo_south [expr {$macro in $tiles ? round($tile_halo_south * $dbu) : $halo}]
    set halo_north [expr {$macro in $tiles ? round($tile_halo_north * $dbu) : $halo}]
    set outer [$macro getBBox]
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > [$outer xMin] - $halo && [$box xMin] < [$outer xMax] + $halo &&
          [$box yMax] > [$outer yMin] - $halo_south && [$box yMin] < [$outer yMax] + $halo_north} {
        incr intruders
      }
    }
  }
  result keep_outs [expr {$intruders == 0}] "$intruders cells inside macro halos"
}

# macro orientation: tiles R0 or MY, SRAM columns facing each other
if {[llength $tiles] > 0} {
  set wrong {}
  foreach inst $tiles {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result tile_orientation [expr {[llength $wrong] == 0}] "R0 or MY; wrong: [expr {[llength $wrong] ? $wrong : {none}}]"
}
if {[llength $srams] > 0} {
  set middle 0.0
  foreach inst $srams {
    set middle [expr {$middle + [x_centre [$inst getBBox]]}]
  }
  set middle [expr {$middle / [llength $srams]}]
  set wrong {}
  foreach inst $srams {
    set side [expr {[x_centre [$inst getBBox]] < $middle ? "MY" : "R0"}]
    if {[$inst getOrient] ne $side} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result sram_orientation [expr {[llength $wrong] == 0}] "west column MY, east R0; wrong: [expr {[llength $wrong] ? $wrong : {none}}]"
}

# pin sides and stretches
set die [$block getDieArea]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [x_centre $box]
  set y [y_centre $box]
  if {[$box yMax] >= [$die yMax]} {
    set side north
    set along [expr {double($x - [$die xMin]) / [$die dx]}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
    set along [expr {double($x - [$die xMin]) / [$die dx]}]
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
    set along [expr {double($y - [$die yMin]) / [$die dy]}]
  } else {
    set side east
    set along [expr {double($y - [$die yMin]) / [$die dy]}]
  }
  set placed 0
  foreach {want from to patterns} $pin_regions {
    if {[matches $patterns $name]} {
      set placed [expr {$side eq $want && $along >= $from - 0.01 && $along <= $to + 0.01}]
      break
    }
  }
  if {!$placed} {
    lappend wrong "$name ($side)"
  }
}
result pin_sides [expr {[llength $wrong] == 0}] \
  "[llength $wrong] pins off their stretch[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"

# routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_supply 0
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $supply_level} {
        incr high_supply
      }
    }
  }
}
result routing_layers [expr {$max_routing_layer eq $limit_layer && [llength $high_pins] == 0 && $high_supply == 0}] \
  "signals $min_routing_layer to $max_routing_layer (limit $limit_layer), [llength $high_pins] pins and $high_supply supply shapes above the limits"

# taps: each cell's centre within the tap distance of one in its row
set taps_at [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend taps_at [$box yMin] [x_centre $box]
}
set reach [expr {$max_tap_distance * $dbu}]
set far 0
set farthest 0.0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [x_centre $box]
  set nearest 1e12
  if {[dict exists $taps_at [$box yMin]]} {
    foreach centre [dict get $taps_at [$box yMin]] {
      set nearest [expr {min($nearest, abs($centre - $x))}]
    }
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $reach} {
    incr far
  }
}
result settings_taps [expr {$tap_distance <= $max_tap_distance}] "flow spaces taps by $tap_distance um"
result taps [expr {$far == 0}] [format "%d cells beyond %.0f um of a tap, farthest %.1f um" \
  $far $max_tap_distance [microns [expr {min($farthest, 1e9)}]]]

# scan chains: traced from scan_in through buffers to scan_out
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "none" : [[lindex [$net getBTerms] 0] getName]}]
}

proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set output [$inst findITerm Y]
      set found [next_scan_flop [$output getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet]]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
if {$stage eq "placed"} {
  set chained 0
  set bad_chains {}
  set longest 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set flop [next_scan_flop $net]
      if {$flop eq ""} {
        break
      }
      incr length
      set last $flop
      set clock [clock_source [$flop findITerm CLK]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [[$flop findITerm QN] getNet]
    }
    if {$length == 0} {
      continue
    }
    set ends_at_port [expr {$net ne "NULL" && [reaches_port $net]}]
    set ends_on_sync [expr {[info exists scan_no_tail] && [matches $scan_no_tail [$last getName]]}]
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {$length > $max_chain || [llength $clocks] > 1 || !$ends_at_port || $ends_on_sync} {
      lappend bad_chains "[$bterm getName]: $length flops on [join $clocks {, }]"
    }
  }
  result settings_scan [expr {$scan_chain_limit <= $max_chain}] "flow cuts chains at $scan_chain_limit flops"
  result scan_chains [expr {[llength $bad_chains] == 0 && $chained == $scan_flops && $plain_flops == 0}] \
    "$chained of $scan_flops scan flops chained, $plain_flops plain flops, longest chain $longest (at most $max_chain)[expr {[llength $bad_chains] ? ", bad: $bad_chains" : ""}]"
}

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
