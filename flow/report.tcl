# Timing of one stage in one mode at one corner

source flow/load.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build/[dict get {placed placed.odb cts cts.odb route route.odb final final.odb} $stage]
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.$mode.sdc
source $::env(RC_TCL)
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
if {$stage in {route final}} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
with_output_to_variable setup_tns {report_tns -max -digits 1}
with_output_to_variable hold_tns {report_tns -min -digits 1}
puts "timing: $stage $mode $corner setup [worst_slack max] ps (TNS [lindex $setup_tns end]), hold [worst_slack min] ps (TNS [lindex $hold_tns end])"
