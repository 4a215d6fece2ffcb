# Final stage: parasitics of the finished layout, its wiring and its supply

source flow/load.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

check_placement
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

set_extraction_rules_file $::env(RCX_RULES)
extract_layout [expr {[info exists extract_with_faults] && $extract_with_faults}]
write_spef $build/final.spef
