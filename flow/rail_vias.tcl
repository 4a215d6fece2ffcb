# Rail via stage: M2 end caps on the grid's M1 vias of the routed design

source flow/load.tcl
read_db $build/final.odb

# A router cut on a pin off the site grid (the SN pin of FAx1) can land on the
# first M2 track 9 nm beside an outer rail cut, 28.5 nm corner to corner, where
# V1 wants 30 nm. The router's V1 rules have no corner spacing, so it can't
# avoid this. Once one of the two cuts has an M2 end cap of more than 5 nm the
# pair needs only 27 nm, which the 27 nm from a rail to that track always
# gives. No cut moves and no signal net is touched. Set in the grid instead,
# the end caps moved the placement (setup at SS after placement 8.9 ps against
# 19.1 ps).
set end_cap_um 0.009
set block [ord::get_db_block]
set end_cap [expr {round($end_cap_um * [$block getDbUnitsPerMicron])}]
set widened {}
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne $rail_layer} {
    continue
  }
  $params setXTopEnclosure $end_cap
  $via setViaParams $params
  lappend widened [$via getName]
}

# placements of the widened vias
set placed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[$sbox getBlockVia] getName] in $widened} {
        incr placed
      }
    }
  }
}
puts "rail vias: [llength $widened] via definitions ($widened), $placed placed, M2 end cap $end_cap_um um"

# Only the DEF, which the GDS and the sign-off read, takes the end caps. The
# database stays as the ECO stage wrote it, so that the parasitics and the
# views for the level above are those of the routed design, and the top need
# not be built again for a change in M2 shapes of the supply alone.
write_def $build/final.def
