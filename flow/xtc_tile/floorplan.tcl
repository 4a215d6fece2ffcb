# Tile outline: fixed rows, width from the cell area after the scan swap

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# area as placed, with every flop already in its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set height [expr {$core_rows * $row_height}]
set core_sites [expr {int(ceil($cell_area * $placement_growth / $utilization / $height / $site_width))}]
set width [expr {$core_sites * $site_width}]
puts [format "tile: cells %.1f um2, core %.3f x %.3f um, utilization %.1f%% now and %.1f%% once placed" \
  $cell_area $width $height [expr {100.0 * $cell_area / ($width * $height)}] \
  [expr {100.0 * $cell_area * $placement_growth / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
