# Netlist of the last layout stage, and a copy without the scan outputs

read_db $::env(DB)
set block [ord::get_db_block]

# The clock tree stage copies a clock gate once for each band of its
# registers, and the equivalence check pairs no state with the copies. Each
# copy is folded back into its original, which is the same function only if
# both take their inputs from the same nets through buffers alone; the script
# stops where they don't.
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
    if {$from_copy eq "NULL" || $from_copy ne $from_original} {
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
