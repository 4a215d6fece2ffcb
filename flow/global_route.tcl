# Diagnostic global route of a placed level, with its congestion

source flow/load.tcl
read_db $build/placed.odb
read_sdc constraints/$level.func.sdc
source $::env(RC_TCL)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_route -allow_congestion -verbose \
  -congestion_report_file $build/groute_congestion.rpt

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
write_guides $build/groute.guide
