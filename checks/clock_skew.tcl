# Clock arrival spread over every register, and around the mean of each port group, at one corner

source flow/load.tcl
set design [expr {[info exists ::env(SKEW_TOP)] ? $::env(SKEW_TOP) : $level}]
set failures 0
proc result {name pass text} {
  global failures
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
  if {!$pass} {
    incr failures
  }
}
proc verdict {} {
  global failures design corner
  puts "SKEW [expr {$failures ? "FAIL" : "PASS"}]: $design at $corner, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

set skew_limit 120.0
set group_limit 32.0
# A clock port that drives more sinks than this has no tree yet.
set direct_sink_limit 64

# port groups by interface; scan ports and the test enables are left out
set port_groups [dict create \
  xtc_tile {
    samples {x_en x_data[*]}
    taps {tap_load tap_data[*]}
    results {y_data[*]}
  } \
  xtc_top {
    sample_in {in_valid in_data[*]}
    sample_out {out_valid out_data[*]}
    feedback {fb_valid fb_data[*]}
    receive_in {rx_in[*]}
    receive_out {rx_out[*]}
    register_port {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
    resets {rst_n cfg_rst_n}
  }]
if {[info exists ::env(PORT_GROUPS)]} {
  source $::env(PORT_GROUPS)
}

# database after the clock tree, or a linked netlist
set database $::env(SKEW_DB)
if {![file exists $database]} {
  result database 0 "$database not found"
  verdict
}
if {[string match *.odb $database]} {
  read_db $database
} elseif {[string match *.def $database]} {
  read_def $database
} else {
  read_verilog $database
  link_design $design
}
read_sdc $::env(SKEW_SDC)
source $::env(RC_TCL)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "from [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# a tree on every clock port
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set sinks [llength [[$bterm getNet] getITerms]]
    result "tree [get_name $clock]" [expr {$sinks <= $direct_sink_limit}] "port net drives $sinks pins"
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc is_register {inst} {
  set master [get_property $inst ref_name]
  return [regexp {^(SDF|DFF|fakeram)} $master]
}

proc clock_of {pin} {
  set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  return [expr {[llength $names] == 1 ? [lindex $names 0] : ""}]
}

# Each hardened block adds its own registers' spread behind its clock pin,
# as its own run of this check wrote it.
set block_latency {}
if {[info exists ::env(BLOCK_LATENCY)]} {
  foreach path $::env(BLOCK_LATENCY) {
    if {![file exists $path]} {
      result "block latency" 0 "$path not found"
      continue
    }
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    foreach line $lines {
      if {[llength $line] == 5 && [lindex $line 1] eq $corner} {
        dict set block_latency [lindex $line 0] [lrange $line 3 4]
      }
    }
    if {[dict size $block_latency] == 0} {
      result "block latency" 0 "$path: no line for $corner"
    }
  }
}

# earliest and latest arrival of each clock, over registers and the blocks' insides
set spans [dict create]
proc take {clock name early late} {
  global spans
  if {![dict exists $spans $clock]} {
    dict set spans $clock [list $early $name $late $name]
    return
  }
  lassign [dict get $spans $clock] lowest low_name highest high_name
  if {$early < $lowest} {
    set lowest $early
    set low_name $name
  }
  if {$late > $highest} {
    set highest $late
    set high_name $name
  }
  dict set spans $clock [list $lowest $low_name $highest $high_name]
}

set unclocked 0
set counted 0
set blocks 0
foreach pin [all_registers -clock_pins] {
  set value [arrival $pin]
  set clock [clock_of $pin]
  if {$value eq "" || $clock eq ""} {
    incr unclocked
    continue
  }
  set master [get_property [get_property $pin instance] ref_name]
  if {[dict exists $block_latency $master]} {
    lassign [dict get $block_latency $master] inner_low inner_high
    take $clock "[get_full_name $pin] inside" [expr {$value + $inner_low}] [expr {$value + $inner_high}]
    incr blocks
  } else {
    take $clock [get_full_name $pin] $value $value
    incr counted
  }
}
result "register clocks" [expr {$unclocked == 0 && $counted > 0}] \
  "$counted register and macro clock pins, $blocks blocks with their insides, $unclocked pins without one clock"

dict for {clock span} $spans {
  lassign $span lowest low_name highest high_name
  set spread [expr {$highest - $lowest}]
  result "skew $clock" [expr {$spread <= $skew_limit}] [format "%.1f ps (%.1f at %s to %.1f at %s), limit %.0f" \
    $spread $lowest $low_name $highest $high_name $skew_limit]
}
if {[info exists ::env(LATENCY_OUT)]} {
  set handle [open $::env(LATENCY_OUT) w]
  dict for {clock span} $spans {
    puts $handle [format "%s %s %s %.3f %.3f" $design $corner $clock [lindex $span 0] [lindex $span 2]]
  }
  close $handle
}

# port groups, each around its own mean
if {![dict exists $port_groups $design]} {
  result "port groups" 0 "none defined for $design"
  verdict
}
dict for {group patterns} [dict get $port_groups $design] {
  set ports [get_ports -quiet $patterns]
  set members [dict create]
  if {[llength $ports] > 0} {
    set inputs [lsearch -all -inline -exact -index 1 [lmap port $ports {list $port [get_property $port direction]}] input]
    set outputs [lsearch -all -inline -exact -index 1 [lmap port $ports {list $port [get_property $port direction]}] output]
    set reached {}
    if {[llength $inputs]} {
      lappend reached {*}[get_fanout -flat -endpoints_only -from [lmap item $inputs {lindex $item 0}]]
    }
    if {[llength $outputs]} {
      lappend reached {*}[get_fanin -flat -startpoints_only -to [lmap item $outputs {lindex $item 0}]]
    }
    foreach pin $reached {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![is_register $inst]} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {$clock_pin eq ""} {
        set clock_pin [get_pins -quiet [get_full_name $inst]/clk]
      }
      if {$clock_pin eq ""} {
        continue
      }
      set value [arrival $clock_pin]
      set clock [clock_of $clock_pin]
      if {$value ne "" && $clock ne ""} {
        dict set members $clock [get_full_name $inst] $value
      }
    }
  }
  if {[dict size $members] == 0} {
    result "group $group" 0 "no register found on the paths of [llength $ports] ports"
    continue
  }
  dict for {clock registers} $members {
    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set worst 0.0
    set worst_name ""
    dict for {name value} $registers {
      if {abs($value - $mean) >= $worst} {
        set worst [expr {abs($value - $mean)}]
        set worst_name $name
      }
    }
    result "group $group $clock" [expr {$worst <= $group_limit}] \
      [format "%d registers, mean %.1f ps, worst %.1f ps off (%s), limit %.0f" \
      [llength $values] $mean $worst $worst_name $group_limit]
  }
}

puts "note: arrivals are late and derated, with parasitics $parasitics"
verdict
