# Views, settings and procedures shared by the layout stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/$level/settings.tcl

# physical views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# timing views of one corner, or of several for the repairs after the tree
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [concat $::env(LIBS_$name) $::env(MACRO_LIBS_$name)] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
    read_liberty $lib
  }
}

# hooks of the layout tool, if it has any
proc before_repair {} {}
proc keep_routing_layers {nets layers} {}
proc free_routing_layers {nets} {}
proc finish_routes {} {}
proc hold_missed_only_args {} {
  return {}
}
proc eco_route_args {} {
  return {}
}
proc extract_layout {keep_faults} {
  extract_parasitics
}
proc repair_routed {setup_margin hold_margin rounds keep_faults hold_args route_args} {
  error "the layout tool has no repair of routed timing; leave routed_repair_rounds unset"
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# The scan twin of a plain flop keeps its drive and threshold flavour.
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin]} {
    return $twin
  }
  return ""
}

# worst slack of one side, max or min, as a number
proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 1}
  return [lindex $text end]
}

# Hold repair with the level's delay cells, which the list of cells kept out
# of the flow otherwise bars. The repair puts its cells between the driver and
# the loads, so on a long net a weak delay cell ends up driving most of the
# wire. Where the level asks for it, each new cell that stands farther than
# hold_move_distance from the loads it serves moves to them, and the net's
# own driver keeps the wire.
proc repair_hold {margin {missed_only 0}} {
  global hold_buffer_percent hold_delay_cells hold_cells_at_loads hold_setup_margin hold_move_distance
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  set args [list -hold -hold_margin $margin]
  if {[info exists hold_buffer_percent]} {
    lappend args -max_buffer_percent $hold_buffer_percent
  }
  if {[info exists hold_setup_margin]} {
    lappend args -setup_margin $hold_setup_margin
  }
  if {$missed_only} {
    lappend args {*}[hold_missed_only_args]
  }
  if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
  }
  repair_timing {*}$args
  if {[info exists hold_delay_cells]} {
    set_dont_use [get_lib_cells $hold_delay_cells]
  }

  if {![info exists hold_cells_at_loads] || !$hold_cells_at_loads} {
    return
  }
  set new [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      dict set new [$inst getName] $inst
    }
  }

  # loads past each chain of new cells
  set moved 0
  dict for {name inst} $new {
    set loads {}
    set pending [list $inst]
    while {[llength $pending]} {
      set cell [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          if {[dict exists $new [[$load getInst] getName]]} {
            lappend pending [$load getInst]
          } else {
            lappend loads $load
          }
        }
      }
    }
    if {![llength $loads]} {
      continue
    }
    set x 0
    set y 0
    foreach load $loads {
      set box [$load getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lassign [$inst getLocation] cell_x cell_y
    if {abs($cell_x - $x) + abs($cell_y - $y) < $hold_move_distance * [$block getDbUnitsPerMicron]} {
      continue
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "hold: [dict size $new] new cells, $moved moved to their loads"
}
