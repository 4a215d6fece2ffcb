# Scan chains by location, one clock to a chain, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $port_buffer]

# The port or inner pin that a clock pin hangs from, through gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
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
  return [[lindex [$net getBTerms] 0] getName]
}

# A buffer between a scan port and its chain, placed at the pin, as
# buffer_ports gives every other port.
proc port_buffer {bterm input output} {
  global block buffer_master
  set name "[regsub -all {[][]} [$bterm getName] _]buffer"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[info exists ::keep_port_buffers] && $::keep_port_buffers} {
    $buffer setDoNotTouch 1
  }
}

# a net left with its driver alone: the driver goes, back through buffers to a tie
proc remove_tie_cone {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      return
    }
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    # a port buffer that the repairs were told to keep
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# scan flops by clock, ordered along rows that alternate in direction
set step [expr {round($scan_row_step * $dbu)}]
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $step}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend flops [clock_source [$inst findITerm CLK]] [list $band $along $inst]
}

# The chains take the scan ports that nothing reads yet, in their order; at
# the top the others already lead to the tiles' own chains. A clock given *
# takes the ports that the others leave.
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
set named 0
foreach {clock chains} $scan_chains {
  if {$chains ne "*"} {
    incr named $chains
  }
}

set next_port 0
foreach {clock chains} $scan_chains {
  if {$chains eq "*"} {
    set chains [expr {[llength $ports] - $named}]
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set members [lmap member [lsort -integer -index 0 $members] { lindex $member 2 }]
  set total [llength $members]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set chain_index [lindex $ports $next_port]
    incr next_port
    if {$last - $first + 1 > $scan_chain_limit} {
      error "scan chain $chain_index of $clock holds [expr {$last - $first + 1}] flops"
    }

    # A chain must not end on a synchronizer's first stage, so the last flop
    # that is none changes places with the tail.
    set links [lrange $members $first $last]
    if {[info exists scan_no_tail]} {
      for {set end [expr {[llength $links] - 1}]} {$end > 0} {incr end -1} {
        set name [[lindex $links $end] getName]
        if {[lsearch -exact [lmap pattern $scan_no_tail { string match $pattern $name }] 1] < 0} {
          break
        }
      }
      set links [concat [lreplace $links $end $end] [list [lindex $links $end]]]
    }

    # head from scan_in, then each flop's QN to the next one's SI
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set previous [odb::dbNet_create $block "scan_head_$chain_index"]
    port_buffer $scan_in [$scan_in getNet] $previous
    foreach inst $links {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The RTL ties the scan outputs low: the tail takes the port, and the tie
    # cell that drove the port goes with the buffers between them. A buffer
    # left behind would keep the port's net name and drive it a second time in
    # the written netlist.
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_tie_cone $tied
    set tail_net [odb::dbNet_create $block "scan_tail_$chain_index"]
    $scan_out connect $tail_net
    port_buffer $scan_out $previous $tail_net
    puts "scan chain $chain_index: $clock, [expr {$last - $first + 1}] flops"
  }
}
