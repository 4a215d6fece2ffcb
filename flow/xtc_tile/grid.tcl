# Tile supply: M1 rails under M5 straps, which the top feeds from above

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid tile -layer $rail_layer -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid tile -layers [list $rail_layer $strap_layer]

pdngen
