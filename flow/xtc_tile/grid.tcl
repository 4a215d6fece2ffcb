# Tile supply: M1 rails under M5 straps, which the top feeds from above

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid tile -layer $rail_layer -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_boundary
# Cell and router V1 cuts stand 27 nm beside the rail, where V1.S.3 wants 30
# nm corner to corner unless their ends line up. The stock row of three cuts
# met a scan flop's own cut one site right of a strap. Two cuts at the stock
# pitch, on straps centred on the site grid, line up with the router's cuts and
# stay 18 nm clear of every flop cut.
add_pdn_connect -grid tile -layers [list $rail_layer $strap_layer] -max_columns $rail_cuts

pdngen
