# Well taps: the kit's pattern, then a tap wherever a row piece still has a
# stretch further than the tap distance from one

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [$db findMaster $tap_cell]
set tap_width [$tap_master getWidth]

# The floorplan has already kept the rows clear of macros and their halos.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x 0 -halo_width_y 0

# tap centres by row
set taps_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taps_at [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Rows shorter than 14 um beside a macro get none from tapcell.
set reach [expr {round($tap_distance * $dbu)}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set centres {}
  if {[dict exists $taps_at $y]} {
    set centres [lsort -integer [dict get $taps_at $y]]
  }
  lappend centres [expr {$high + $reach}]
  set covered $low
  foreach centre $centres {
    while {$centre - $reach > $covered && $covered < $high} {
      set x [expr {min($covered + $reach - $tap_width / 2, $high - $tap_width)}]
      set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
      set tap [odb::dbInst_create $block $tap_master "TAP_row_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      set covered [expr {$x + $tap_width / 2 + $reach}]
      incr added
    }
    set covered [expr {max($covered, $centre + $reach)}]
  }
}
puts "taps: $added added to row pieces"
