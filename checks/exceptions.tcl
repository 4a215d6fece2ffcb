# Timing exceptions of one mode that reach the tap, valid or swap nets

set level $::env(LEVEL)
set mode $::env(MODE)

foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# Nets that must stay plain one-cycle paths, by the registers that drive them,
# the registers and clock gates that they reach (scan pins aside), and the
# ports and tile pins on them. The swap nets (command_swap, auto_swap, swap) are gates between
# the swap registers and the tap_load register and live set's clock gate.
set protected {
  xtc_top {
    drivers {
      u_control.u_tap_control.live_taps* u_control.u_tap_control.tap_load*
      u_input_stage.sample_valid* u_input_stage.tile_enable* u_control.u_reg_file.swap_command_q*
    }
    receivers {
      u_control.u_tap_control.tap_load* u_control.u_tap_control.u_live_gate.*
      u_input_stage.sample_valid* u_input_stage.tile_enable*
    }
    ports {in_valid}
    block_pins {u_tile*/tap_data[*] u_tile*/tap_load u_tile*/x_en}
  }
  xtc_tile {
    drivers {}
    receivers {tap_q* u_tap_gate.* u_sample_gate.*}
    ports {x_en tap_load tap_data[*]}
    block_pins {}
  }
}
set nets [dict get $protected $level]

set through {}
set ends {}
set touched {}
foreach pattern [dict get $nets drivers] {
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend through $pin
    }
  }
}
foreach pattern [dict get $nets receivers] {
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock] && [get_property $pin lib_pin_name] ni {SE SI}} {
        lappend ends $pin
      }
    }
  }
}
foreach pattern [dict get $nets ports] {
  foreach port [get_ports -quiet $pattern] {
    lappend through $port
  }
}
foreach pattern [dict get $nets block_pins] {
  foreach pin [get_pins -quiet $pattern] {
    lappend ends $pin
  }
}
foreach object [concat $through $ends] {
  dict set touched [get_full_name $object] 1
}
puts "note: $level $mode, [llength $through] driver pins and ports, [llength $ends] receiving pins on the tap, valid and swap nets"
if {![llength $through] && ![llength $ends]} {
  puts "FAIL nets: none of the tap, valid and swap nets found in $::env(NETLIST)"
  puts "EXCEPTIONS FAIL: $level $mode"
  exit 1
}

# The SDC is read with its exceptions recorded and left out, so that the paths
# they cover can be traced. Case analysis stays, since it defines the mode.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    global exceptions
    lappend exceptions [list COMMAND $args]
  }]
}
set case_analysis {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  global case_analysis
  lappend case_analysis [list $value $objects]
  sdc_set_case_analysis $value $objects
}
source $::env(SDC)

proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }
    lappend names $name
  }
  return $names
}

proc describe {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[llength $argument] > 1 || [string match _* $argument]} {
      set names [object_names $argument]
      if {[llength $names] > 4} {
        set names [concat [lrange $names 0 3] "... [llength $names] objects"]
      }
      lappend words "{[join $names]}"
    } else {
      lappend words $argument
    }
  }
  return [join $words]
}

proc object_pins {objects} {
  set pins {}
  foreach object $objects {
    if {[catch {get_property $object direction}]} {
      if {![catch {get_pins -quiet -of_objects $object} found]} {
        set pins [concat $pins $found]
      }
    } else {
      lappend pins $object
    }
  }
  return $pins
}

proc path_text {paths} {
  set path [lindex $paths 0]
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Each exception's own scope, traced through the protected nets
set failures 0
foreach exception $exceptions {
  lassign $exception command arguments
  set from {}
  set through_points {}
  set to {}
  set delays {-path_delay min_max}
  set direct {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -glob -- $word {
      -setup { set delays {-path_delay max} }
      -hold { set delays {-path_delay min} }
      -*from { set from [lindex $arguments [incr index]] }
      -*through { lappend through_points [lindex $arguments [incr index]] }
      -*to { set to [lindex $arguments [incr index]] }
      -from_pin - -to_pin - -reference_pin { incr index }
      -* {}
      default {
        if {$command eq "set_disable_timing"} {
          lappend direct {*}[object_pins $word]
        }
      }
    }
  }
  foreach group [concat [list $from] $through_points [list $to]] {
    lappend direct {*}[object_pins $group]
  }
  set hits [lmap pin $direct {expr {[dict exists $touched [get_full_name $pin]] ? [get_full_name $pin] : [continue]}}]

  set scope {}
  if {[llength $from]} {
    lappend scope -from $from
  }
  foreach points $through_points {
    lappend scope -through $points
  }
  if {$command eq "set_disable_timing"} {
    set scope [list -through $direct]
  }
  set to_clocks [expr {[llength $to] && [catch {get_property [lindex $to 0] direction}] && ![catch {get_property [lindex $to 0] period}]}]
  set paths {}
  if {![llength $hits] && [llength $through]} {
    set paths [find_timing_paths {*}$scope -through $through {*}[expr {[llength $to] ? [list -to $to] : {}}] \
                 {*}$delays -group_path_count 1]
  }
  if {![llength $hits] && ![llength $paths] && [llength $ends] && (![llength $to] || $to_clocks)} {
    foreach path [find_timing_paths {*}$scope -to $ends {*}$delays -group_path_count 20 -endpoint_path_count 1] {
      if {!$to_clocks || [get_full_name [get_property $path endpoint_clock]] in [object_names $to]} {
        lappend paths $path
        break
      }
    }
  }

  if {[llength $hits]} {
    puts "TOUCH [describe $command $arguments]: names [join [lrange $hits 0 3]]"
    incr failures
  } elseif {[llength $paths]} {
    puts "TOUCH [describe $command $arguments]: covers the path from [path_text $paths]"
    incr failures
  } else {
    puts "CLEAR [describe $command $arguments]"
  }
}

# Case analysis must leave every protected net timed in the functional mode.
foreach entry $case_analysis {
  lassign $entry value objects
  puts "note: case analysis [join [object_names $objects]] = $value"
}
set untimed {}
foreach pin [concat $through [expr {$mode eq "func" ? $ends : {}}]] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend untimed [get_full_name $pin]
  }
}
if {[llength $untimed]} {
  puts "FAIL timed: [llength $untimed] pins of the tap, valid and swap nets have no timed path, such as [join [lrange $untimed 0 3]]"
  incr failures
} else {
  puts "PASS timed: every driver[expr {$mode eq "func" ? " and receiver" : ""}] pin of the tap, valid and swap nets on a timed path"
}

puts "EXCEPTIONS [expr {$failures ? "FAIL" : "PASS"}]: $level $mode, [llength $exceptions] exceptions, $failures failed"
exit [expr {$failures ? 1 : 0}]
