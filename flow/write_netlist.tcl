# Netlist of the last layout stage, and a copy without the scan outputs

read_db $::env(DB)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)

# The scan outputs leave the copy as ports. Their nets stay, so the tail
# buffers are still driven and read by nothing.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match $::env(DROP_PORTS) [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST_WITHOUT_SCAN)
