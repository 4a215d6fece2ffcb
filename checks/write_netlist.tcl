# Placed netlist of one level, for the scan simulation

source flow/load.tcl
read_db $build/placed.odb
write_verilog $::env(NETLIST)
