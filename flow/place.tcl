# Placement stage: global placement, scan chains, repair and legal placement

source flow/load.tcl
read_db $build/floorplan.odb
read_sdc constraints/$level.func.sdc
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A buffer at every port that switches. Port buffering and repair leave the
# nets of ports under case analysis alone, so the test enables are freed
# until the design rules are repaired, and get a buffer tree then.
unset_case_analysis [get_ports $test_enables]
buffer_ports -buffer_cell $port_buffer

# Repairs keep each cell's threshold flavour, so SLVT stays where synthesis
# put it. Swaps to SLVT closed timing too, but took the share to 40%.
set_opt_config -keep_sizing_vt 1
global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $test_enables]
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement

# placed timing at SS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/placed.odb
write_def $build/placed.def
