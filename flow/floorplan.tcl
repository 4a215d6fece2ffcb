# Floorplan stage: outline, scan flops, taps, supply grid and pins

source flow/load.tcl
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
source $::env(RC_TCL)

source flow/$level/floorplan.tcl
source flow/scan_swap.tcl
source flow/taps.tcl
source flow/$level/grid.tcl

# Pins come after the grid, so that they keep clear of its straps.
source flow/pins.tcl

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
