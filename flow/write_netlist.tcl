# Netlist of the last layout stage, and a copy without the scan outputs

read_db $::env(DB)
set block [ord::get_db_block]

# The clock tree stage copies a clock gate once for each band of its
# registers, and the equivalence check pairs no state with the copies. Each
# copy is folded back into its original, which is the same function only if
# both take their inputs from the same nets through buffers alone, or from
# two copies of one gate (timing repair clones gates) whose inputs do in turn;
# the script stops where they don't.
proc source_net {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# the kind of a cell, without its drive strength and threshold flavour
proc cell_kind {inst} {
  regsub {x[0-9p]+(f)?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" kind
  return $kind
}

proc same_source {net_a net_b depth} {
  if {$net_a eq "NULL" || $net_b eq "NULL"} {
    return 0
  }
  if {$net_a eq $net_b} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  set driver_a [$net_a getFirstOutput]
  set driver_b [$net_b getFirstOutput]
  if {$driver_a eq "NULL" || $driver_b eq "NULL"} {
    return 0
  }
  set gate_a [$driver_a getInst]
  set gate_b [$driver_b getInst]
  if {[cell_kind $gate_a] ne [cell_kind $gate_b]
      || [[$driver_a getMTerm] getName] ne [[$driver_b getMTerm] getName]} {
    return 0
  }
  foreach iterm [$gate_a getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set other [$gate_b findITerm [[$iterm getMTerm] getName]]
    if {$other eq "NULL" || ![same_source [source_net $iterm] [source_net $other] [expr {$depth - 1}]]} {
      return 0
    }
  }
  return 1
}

set folded 0
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_copy[0-9]+$} [$copy getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL" || [[$original getMaster] getName] ne [[$copy getMaster] getName]} {
    error "netlist: [$copy getName] has no original of its kind"
  }
  foreach pin {CLK ENA SE} {
    set from_copy [source_net [$copy findITerm $pin]]
    set from_original [source_net [$original findITerm $pin]]
    if {![same_source $from_copy $from_original 2]} {
      error "netlist: [$copy getName]/$pin and its original's come from different nets"
    }
  }
  set copy_output [[$copy findITerm GCLK] getNet]
  set original_output [[$original findITerm GCLK] getNet]
  foreach iterm [$copy_output getITerms] {
    if {[$iterm getInst] ne $copy} {
      $iterm disconnect
      $iterm connect $original_output
    }
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $copy_output
  incr folded
}
puts "netlist: $folded clock gate copies folded into their originals"

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)

# The scan outputs leave the copy as ports. Their nets stay, so the tail
# buffers are still driven and read by nothing.
foreach bterm [$block getBTerms] {
  if {[string match $::env(DROP_PORTS) [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST_WITHOUT_SCAN)
