# Top supply: M8 and M9 straps over the die, dropped onto the tiles' M5
# straps and onto M5 straps over the top's rows and the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the strips beside the tile row, from the tiles' outlines
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_low 1e12
set tile_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_tile"} {
    set tile_low [expr {min($tile_low, [[$inst getBBox] yMin])}]
    set tile_high [expr {max($tile_high, [[$inst getBBox] yMax])}]
  }
}
set core_low [expr {double([$core yMin]) / $dbu}]
set south_middle [expr {(double([$core yMin]) + $tile_low) / 2 / $dbu - $core_low}]
set north_middle [expr {(double([$core yMax]) + $tile_high) / 2 / $dbu - $core_low}]
set row_low [expr {double($tile_low) / $dbu - $core_low}]
set row_height [expr {double($tile_high - $tile_low) / $dbu}]

# core grid, with the supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer $rail_layer -width 0.018 -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]

# The strips are too low for the mesh's pitch, so each gets a pair of M8
# straps of its own along its middle.
foreach middle [list $south_middle $north_middle] {
  add_pdn_stripe -grid top -layer M8 -width $strip_mesh_width -spacing $strip_mesh_spacing \
    -pitch $row_height -offset [expr {$middle - $strip_mesh_width - $strip_mesh_spacing / 2}] -number_of_straps 1
}
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$row_low + $mesh_pitch / 4}] -number_of_straps [expr {int($row_height / $mesh_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]

add_pdn_connect -grid top -layers [list $rail_layer $strap_layer]
add_pdn_connect -grid top -layers [list $strap_layer M8]
# M8 and M9 vias at the default cut pitch break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their own M5 straps meet the M8 straps; the halo keeps the top's M5
# straps out of the routing channels along the tiles' pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {xtc_tile} \
  -halo [list $macro_halo $tile_halo_south $macro_halo $tile_halo_north]
add_pdn_connect -grid tiles -layers [list $strap_layer M8]

# SRAMs: M5 straps across their M4 rails
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_stripe -grid srams -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid srams -layers [list M4 $strap_layer]
add_pdn_connect -grid srams -layers [list $strap_layer M8]

pdngen
