# Holds a routed level to a clean route: router rules, routed nets, supply pins,
# global-route overflow, setup and hold slack in one mode at one corner, and in
# shift the scan ports' clocks

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set failures 0

proc result {name pass text} {
  global failures
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
  if {!$pass} {
    incr failures
  }
}

proc verdict {} {
  global failures level mode corner
  puts [expr {$failures ? "route check: $failures failed" : "route check: all passed"}]
  exit [expr {$failures ? 1 : 0}]
}

# open items of sign-off, one key a line (none without the file)
set pending {}
if {[file exists $::env(PENDING)]} {
  set handle [open $::env(PENDING)]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $handle
}

# Slack items have keys of their own, route_timing/LEVEL/CHECK/MODE/CORNER,
# since this check's parasitics are not sign-off's and the sign-off command
# refuses a row under which none of its own items fails. A key holds exactly
# one item, and a wildcard fails, because it would also cover a new miss in
# another mode or corner.
foreach key $pending {
  if {[string match route_timing/* $key] && [string match {*[*?[]*} $key]} {
    result pending 0 "$key is a wildcard, where each item needs a key of its own"
  }
}
proc is_pending {item} {
  global pending level
  return [expr {"route_timing/$level/$item" in $pending}]
}

# a layout check that fails, unless the pending list names it (KEY_LEVEL)
proc layout_result {name pass text} {
  global pending level
  if {!$pass && "${name}_$level" in $pending} {
    puts "PASS $name: $text, pending"
  } else {
    result $name $pass $text
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
  read_liberty $lib
}
if {![file exists $::env(DEF)]} {
  result database 0 "$::env(DEF) not found"
  verdict
}
read_def $::env(DEF)
set block [ord::get_db_block]

if {$::env(LAYOUT_CHECKS)} {
  # global route overflow, from the route stage's last congestion report
  set overflow -1
  if {[file exists $::env(ROUTE_LOG)]} {
    set handle [open $::env(ROUTE_LOG)]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
      }
    }
    close $handle
  }
  set overflow_check [expr {$overflow < 0 ? "result" : "layout_result"}]
  $overflow_check overflow [expr {$overflow == 0}] \
    [expr {$overflow < 0 ? "no congestion report in $::env(ROUTE_LOG)" : "$overflow overflowed gcell edges"}]

  # signal nets with two pins or more and no wire
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  result routed_nets [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] nets without wires[expr {[llength $unrouted] ? ": [lrange $unrouted 0 9]" : ""}]"

  # supply pins on their nets, and each supply net joined to its grid
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result supply_pins [expr {[llength $loose] == 0}] \
    "[llength $loose] supply pins on no net[expr {[llength $loose] ? ": [lrange $loose 0 9]" : ""}]"
  foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net} message]
    result "grid $net" [expr {$status == 0}] [expr {$status ? $message : "every instance reaches the grid"}]
  }

  # the router's own count, from the reports of its last runs
  set markers 0
  set missing {}
  set reports $::env(DRC_REPORTS)
  if {[info exists ::env(DRC_ECO_REPORT)] && [file exists $::env(DRC_ECO_REPORT)]} {
    lappend reports $::env(DRC_ECO_REPORT)
  }
  foreach report $reports {
    if {![file exists $report]} {
      lappend missing $report
      continue
    }
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $handle
  }
  # A missing report fails, whatever the pending list says.
  set drc_check [expr {[llength $missing] ? "result" : "layout_result"}]
  $drc_check router_drc [expr {$markers == 0 && [llength $missing] == 0}] \
    "$markers violations in [llength $reports] reports[expr {[llength $missing] ? ", missing: $missing" : ""}]"
}

# setup and hold on the extracted layout
# The parasitics come first and the clocks are propagated before the SDC's
# port budgets are measured from the mean clock arrival, as in sign-off.
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  result parasitics 0 "$::env(SPEF) not found"
}

# OpenSTA passes no rising edge through a clock gate whose SE or ENA is held
# at 1, which would leave its registers untimed in shift and out of the mean
# clock arrival. Every gate's SE and each ENA tied to 1 are set to don't-care
# before the SDC holds the test enables, so the gates' clock arcs are timed
# as in normal operation.
sta::find_logic_constants
set held {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"]] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "SE" || ($name eq "ENA" && [sta::pin_sim_logic_value $pin] eq "1")} {
    lappend held $pin
  }
}
if {[llength $held]} {
  suppress_message STA 1521
  set_logic_dc $held
}
puts "note: [llength $held] clock gate enables set to don't-care"

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$level.$mode.sdc
set_propagated_clock [all_clocks]

foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set item "$check/$mode/$corner"
  set text [format "worst slack %.1f ps, TNS %.1f ps" $slack [total_negative_slack -$side]]
  if {$slack < 0 && [is_pending $item]} {
    puts "PASS $item: $text, pending"
  } else {
    result $item [expr {$slack >= 0}] $text
  }
}

# scan ports in shift
# Each scan port's path to or from the end register of its chain must be
# timed against that register's clock, with a setup and a hold check in the
# cycle after launch and on the launch edge. An exception on it fails: a
# set_max_delay or set_min_delay shows as a path delay, a false path or
# clock group as a missing check, a multicycle path as a shifted edge.
proc scan_port_faults {port} {
  set input [string match scan_in* [get_name $port]]
  set faults {}
  foreach {check side} {setup max hold min} {
    if {$input} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
      lappend faults "no $check check"
    }
    foreach end $ends {
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      if {$launch ne $capture} {
        lappend faults "$check from [get_name $launch] to [get_name $capture]"
      }
      if {[$end is_path_delay]} {
        lappend faults "[expr {$side eq "max" ? "set_max_delay" : "set_min_delay"}] on $check"
        continue
      }
      if {!($input ? [$end is_check] : [$end is_output_delay])} {
        lappend faults "$check at [get_full_name [get_property $end endpoint]] on no register"
        continue
      }
      # The capture edge, taken back from the required time, counts in periods.
      set edge [expr {[$end data_required_time] - [$end target_clk_delay]}]
      set edge [expr {$side eq "max" ? $edge + [$end margin] : $edge - [$end margin]}]
      set cycles [expr {round($edge / [$capture period])}]
      if {$cycles != ($side eq "max" ? 1 : 0)} {
        lappend faults "$check captured $cycles cycles after launch"
      }
    }
  }
  return [lsort -unique $faults]
}

if {$mode eq "shift"} {
  set ports [concat [get_ports -quiet scan_in*] [get_ports -quiet scan_out*]]
  set faults {}
  foreach port $ports {
    set found [scan_port_faults $port]
    if {[llength $found]} {
      lappend faults "[get_name $port] ([join $found {, }])"
    }
  }
  set item "scan_ports/$mode/$corner"
  if {![llength $ports]} {
    result $item 0 "no scan_in or scan_out ports"
  } else {
    result $item [expr {![llength $faults]}] [expr {[llength $faults] \
      ? "[llength $faults] of [llength $ports] ports: [join [lrange $faults 0 5] {; }]" \
      : "[llength $ports] ports, each timed against its chain's clock"}]
  }
}

verdict
