# Parasitics of a placed level estimated from its placement, for flat timing before routing

source flow/load.tcl
read_db $build/placed.odb
read_sdc constraints/$level.func.sdc
source $::env(RC_TCL)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
