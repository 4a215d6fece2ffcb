# Port timing of one level at one corner, from its final layout or from its Liberty view

set level $::env(LEVEL)
set corner $::env(CORNER)
set side $::env(SIDE)

proc fail_session {text} {
  puts "FAIL session: $text"
  exit 1
}

# design
if {$side eq "layout" && [file extension $::env(FINAL_DB)] eq ".v"} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  read_verilog $::env(FINAL_DB)
  link_design $level
} elseif {$side eq "layout"} {
  if {![file exists $::env(FINAL_DB)]} {
    fail_session "$::env(FINAL_DB) not found"
  }
  source flow/load.tcl
  read_db $::env(FINAL_DB)
} else {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  if {![file exists $::env(LIBERTY)]} {
    fail_session "$::env(LIBERTY) not found"
  }
  if {[catch {read_liberty $::env(LIBERTY)} message]} {
    fail_session "the timer refuses $::env(LIBERTY): $message"
  }
  if {[get_lib_cells -quiet */$level] eq ""} {
    fail_session "$::env(LIBERTY) has no cell $level"
  }

  # The model is timed as the only instance of a wrapper with the level's own
  # ports, so that the level's SDC reads as it is.
  set netlist [open $::env(NETLIST)]
  set header ""
  while {[gets $netlist line] >= 0 && ![regexp {^\s*(wire|assign)\s|\(\s*\.} $line]} {
    append header $line "\n"
  }
  close $netlist
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*[^;\s]+\s*;} $header]
  if {![llength $declarations]} {
    fail_session "no port declarations in $::env(NETLIST)"
  }
  set names {}
  foreach declaration $declarations {
    regexp {([^;\s]+)\s*;} $declaration -> name
    lappend names $name
  }
  set wrapper [file join $::env(OUT_DIR) ${level}_view.v]
  set handle [open $wrapper w]
  puts $handle "module ${level}_view ([join $names {, }]);"
  foreach declaration $declarations {
    puts $handle "  [string trim $declaration]"
  }
  puts $handle "  $level view ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${level}_view
}

# Constraints: the level's SDC, with each port's budget replaced by a delay of
# zero on the port's own clock, so that the slack at a port is its arc alone.
set port_clock {}
set port_object {}
proc record_port_delay {args} {
  global port_clock port_object
  set clock ""
  set index [lsearch -exact $args -clock]
  if {$index >= 0} {
    set clock [lindex $args $index+1]
  }
  foreach port [lindex $args end] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {$clock ne "" && ![dict exists $port_clock $name]} {
      dict set port_clock $name $clock
      dict set port_object $name $port
    }
  }
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  record_port_delay {*}$args
}
proc set_output_delay {args} {
  record_port_delay {*}$args
}
# Ports held by case analysis, or whose paths an exception starts or ends,
# have no arc of their own to compare.
set port_note {}
proc note_ports {note objects} {
  global port_note
  foreach object $objects {
    if {![catch {get_property $object direction}]} {
      dict set port_note [string map {\\ {}} [get_full_name $object]] $note
    }
  }
}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  note_ports constant $objects
  sdc_set_case_analysis $value $objects
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    foreach option {-from -to} {
      set index [lsearch -exact $args $option]
      if {$index >= 0} {
        note_ports exception [lindex $args $index+1]
      }
    }
    # The timer reads its caller's command as a list, which {*} is not.
    eval [linsert $args 0 sdc_COMMAND]
  }]
}

# Without the drivers, the ports are timed as the views are written.
set drivers [expr {![info exists ::env(DRIVERS)] || $::env(DRIVERS)}]
if {!$drivers} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
}
source $::env(SDC)
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
foreach command {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command {}
  rename sdc_$command $command
}
if {!$drivers} {
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
}

dict for {name clock} $port_clock {
  set port [dict get $port_object $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}
set_propagated_clock [all_clocks]

if {$side eq "layout" && $::env(SPEF) ne ""} {
  source $::env(RC_TCL)
  if {![file exists $::env(SPEF)]} {
    fail_session "$::env(SPEF) not found"
  }
  read_spef $::env(SPEF)
}

# slack at every budgeted port, setup (late) and hold (early)
set table [open $::env(TABLE) w]
dict for {name clock} $port_clock {
  set port [dict get $port_object $name]
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  set note [expr {[dict exists $port_note $name] ? [dict get $port_note $name] : ""}]
  puts $table [join [list $name [get_property $port direction] $clock $late $early $note] "\t"]
}
close $table
puts "ports: [dict size $port_clock] timed at $corner, table $::env(TABLE)"
