# Views of a routed block for the level above: the abstract, or the timing
# model of one corner, each written in a session of its own

source flow/load.tcl
read_db $build/final.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/${level}_abstract.lef
} elseif {$::env(VIEW) eq "netlist"} {
  # taps and fill carry no function, so the netlist leaves them out
  write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/$level.v
} else {
  # The model is written from the functional SDC without its driving cells,
  # because the clock port's driver would be counted into every arc.
  set sdc [open constraints/$level.func.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_driving_cell}]
  close $sdc
  set view_sdc [open $build/views.$corner.sdc w]
  puts $view_sdc [join $lines "\n"]
  close $view_sdc

  set ::clock_tree_built 1
  read_sdc $build/views.$corner.sdc
  set_propagated_clock [all_clocks]
  source $::env(RC_TCL)
  read_spef $build/final.spef
  write_timing_model -library_name ${level}_[string tolower $corner] $build/${level}_[string tolower $corner].lib
}
