# Setup and hold across the hierarchy at one corner and mode, each tile instance linked from its own netlist

set corner $::env(CORNER)
set mode $::env(MODE)
set design $::env(FLAT_TOP)
set failures 0
proc result {name pass text} {
  global failures
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
  if {!$pass} {
    incr failures
  }
}
proc verdict {} {
  global failures design corner mode
  puts "FLAT [expr {$failures ? "FAIL" : "PASS"}]: $design in $mode at $corner, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# pending figures, flat_timing/NAME/ITEM with * allowed (a key without a
# colon, which the sign-off command leaves to the project)
set pending {}
if {[file exists $::env(PENDING)]} {
  set handle [open $::env(PENDING)]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match flat_timing/* $key]} {
      lappend pending $key
    }
  }
  close $handle
}
proc is_pending {item} {
  global pending design
  foreach key $pending {
    if {[string match $key "flat_timing/$design/$item"]} {
      return 1
    }
  }
  return 0
}

foreach path [concat $::env(LIBS_$corner) $::env(FLAT_MACRO_LIBS)] {
  read_liberty $path
}
foreach path [concat $::env(FLAT_BLOCKS) $::env(FLAT_NETLIST)] {
  if {![file exists $path]} {
    result netlist 0 "$path not found"
    verdict
  }
  read_verilog $path
}
link_design $design
read_sdc $::env(FLAT_SDC)

# parasitics of the top, then of every block instance under its own path
set parasitics "none"
if {$::env(FLAT_SPEF) ne ""} {
  if {![file exists $::env(FLAT_SPEF)]} {
    result parasitics 0 "$::env(FLAT_SPEF) not found"
    verdict
  }
  read_spef $::env(FLAT_SPEF)
  set parasitics [file tail $::env(FLAT_SPEF)]
}
set instances 0
foreach {pattern spef} $::env(FLAT_BLOCK_SPEF) {
  if {![file exists $spef]} {
    result parasitics 0 "$spef not found"
    verdict
  }
  foreach inst [get_cells $pattern] {
    read_spef -path [get_full_name $inst] $spef
    incr instances
  }
  append parasitics ", [file tail $spef] on $instances instances"
}
if {[info exists ::env(CLOCKS_PROPAGATED)] && $::env(CLOCKS_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

foreach {side delay} {setup max hold min} {
  set item "$side/$mode/$corner"
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  if {$wns eq "" || ![string is double $wns]} {
    result $item 0 "no slack reported"
    continue
  }
  set text [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
  if {$wns < 0 && [is_pending $item]} {
    puts "PASS $item: $text, pending"
  } else {
    result $item [expr {$wns >= 0}] $text
  }
}
report_parasitic_annotation -report_unannotated
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts "note: parasitics $parasitics; clocks [expr {[info exists ::env(CLOCKS_PROPAGATED)] && $::env(CLOCKS_PROPAGATED) ? "propagated" : "ideal"}]"
verdict
