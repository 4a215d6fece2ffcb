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
proc finish_routes {} {}
proc extract_layout {keep_faults} {
  extract_parasitics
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
