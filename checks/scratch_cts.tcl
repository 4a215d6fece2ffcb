# Clock tree of a placed level in a scratch database, for the skew check before the flow has its own tree

source flow/load.tcl
read_db $build/placed.odb
read_sdc constraints/$level.func.sdc
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew
write_db $::env(CTS_DB)
