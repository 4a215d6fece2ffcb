# Tile supply: M1 rails under M5 straps, which the top feeds from above

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid tile -layer $rail_layer -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_boundary
# The scan flops hold V1 cuts of their own 27 nm beside the rail. Against the
# stock three-cut V1 row, a flop one site right of a strap left 28 nm corner to
# corner (V1.S.3 wants 30). Two cuts at the site pitch, on straps centred on
# the site grid, leave 32 nm or more at every placement.
add_pdn_connect -grid tile -layers [list $rail_layer $strap_layer] -cut_pitch $rail_cut_pitch

pdngen
