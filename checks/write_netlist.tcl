# Netlist of one level at a stage of the flow, for the netlist simulations

source flow/load.tcl
read_db $build/$::env(STAGE).odb
write_verilog $::env(NETLIST)
