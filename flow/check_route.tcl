# Holds a routed level to a clean route: router rules, routed nets, supply pins,
# global-route overflow, and setup and hold slack in one mode at one corner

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

# open items of sign-off, NAME:CHECK:ITEM with * allowed; a missing file lists none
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
proc is_pending {item} {
  global pending level
  foreach key $pending {
    if {[string match $key "$level:slack:$item"]} {
      return 1
    }
  }
  return 0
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
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$level.$mode.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  result parasitics 0 "$::env(SPEF) not found"
}
foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set item "$check/$mode/$corner"
  set text [format "worst slack %.1f ps" $slack]
  if {$slack < 0 && [is_pending $item]} {
    puts "PASS $item: $text, pending"
  } else {
    result $item [expr {$slack >= 0}] $text
  }
}

verdict
