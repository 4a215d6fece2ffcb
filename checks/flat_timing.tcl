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

# pending figures
# The keys have no colon, which the sign-off command leaves to the project.
# A key holds exactly one item, flat_timing/DESIGN/CHECK/MODE/CORNER, and a
# wildcard fails, because it would let a new miss in another mode or corner
# pass as well.
set pending {}
if {[file exists $::env(PENDING)]} {
  set handle [open $::env(PENDING)]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {![string match flat_timing/* $key]} {
      continue
    }
    if {[string match {*[*?[]*} $key]} {
      result pending 0 "$key is a wildcard, where each item needs a key of its own"
    } else {
      lappend pending $key
    }
  }
  close $handle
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

# constraints
# With a clock tree, the clocks are propagated and the SDC's port budgets
# count from the mean clock arrival, as in sign-off. The SDC is read after the
# parasitics, because at_mean_arrival times the tree as it is loaded then.
set propagated [expr {[info exists ::env(CLOCKS_PROPAGATED)] && $::env(CLOCKS_PROPAGATED)}]
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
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
  if {$wns < 0 && "flat_timing/$design/$item" in $pending} {
    puts "PASS $item: $text, pending"
  } else {
    result $item [expr {$wns >= 0}] $text
  }
}
report_parasitic_annotation -report_unannotated
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts "note: parasitics $parasitics; [expr {$propagated ? "clocks propagated, port budgets from the mean arrival" \
  : "clocks ideal, port budgets from the clock edge"}]"
verdict
