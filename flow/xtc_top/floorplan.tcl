# Top floorplan: the tile row across the middle, two SRAM columns at the east
# end, and rows for the top's cells in a north strip, a south strip, the lane
# between the columns and the space above them

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

# macros, found by their masters and names
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_tile"} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {
  expr {[regsub -all {\D} [$a getName] ""] - [regsub -all {\D} [$b getName] ""]}
}}} $tiles]

proc column {patterns} {
  global block
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend group $inst
      }
    }
    lappend found {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group]
  }
  return $found
}
set west_column [column $sram_west_column]
set east_column [column $sram_east_column]

proc column_height {insts} {
  global sram_gap
  set height [um [expr {-$sram_gap}]]
  foreach inst $insts {
    set height [expr {$height + [[$inst getMaster] getHeight] + [um $sram_gap]}]
  }
  return $height
}

set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
set sram_width [[[lindex $east_column 0] getMaster] getWidth]
set west_height [column_height $west_column]
set east_height [column_height $east_column]
set halo [um $macro_halo]
set halo_south [um $tile_halo_south]
set halo_north [um $tile_halo_north]
set grid [um $macro_grid]
set margin [um $core_margin]
set lane [expr {[snap [um $lane_rows] $site_width] + 2 * $halo + $site_width}]

# the top's own cell area, with every flop already in its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# The outline for a given number of strip rows. From the west: a halo, eight
# tiles with seven channels, the halos of tile 7 and the west column, the
# column, the lane and the east column flush with the core. The height is the
# tile row and its strips, or the taller column. The width follows the aspect
# ratio, and the channels take up what the fixed parts leave of it.
proc outline {strip_rows} {
  global row_height tile_width tile_height sram_width west_height east_height
  global halo halo_south halo_north grid margin lane aspect_ratio north_share site_width
  global sram_west_above_channel sram_pin_pitch
  set south_rows [expr {int(round((1 - $north_share) * $strip_rows))}]
  set tile_y [expr {$margin + $south_rows * $row_height + $halo_south}]
  # the west column's first SRAM, at the core's edge or above the south channel
  set west_y [snap $margin [um $sram_pin_pitch]]
  if {[info exists sram_west_above_channel] && $sram_west_above_channel} {
    set west_y [snap [expr {$tile_y + $halo}] [um $sram_pin_pitch]]
  }
  set core_height [expr {max($strip_rows * $row_height + $tile_height + $halo_south + $halo_north,
    $west_y - $margin + $west_height + $halo, $east_height + $halo)}]
  set core_height [snap $core_height $row_height]
  set core_width [expr {round($aspect_ratio * ($core_height + 2 * $margin)) - 2 * $margin}]
  set tile_x [snap [expr {$margin + $halo}] $grid]
  set room [expr {$core_width - ($tile_x - $margin) - $tile_width - 4 * $halo - 2 * $sram_width - $lane}]
  # the narrowest pitch is also on the grid, or every tile but the first and
  # the fifth meets the top's M5 tracks off their own
  set pitch [expr {max([snap [expr {$tile_width + 2 * $halo}] $grid], ($room / 7 / $grid) * $grid)}]
  set west_x [snap [expr {$tile_x + 7 * $pitch + $tile_width + 2 * $halo}] $grid]
  set east_x [expr {$west_x + $sram_width + $lane}]
  set core_width [expr {$east_x + $sram_width - $margin}]
  set core_top [expr {$margin + $core_height}]
  set regions [list \
    south [list $margin $margin [expr {$west_x - $halo}] [expr {$tile_y - $halo_south}]] \
    below_west [list [expr {$west_x - $halo}] $margin [expr {$west_x + $sram_width + $halo}] \
      [expr {$west_y - $halo}]] \
    north [list $margin [expr {$tile_y + $tile_height + $halo_north}] [expr {$west_x - $halo}] $core_top] \
    lane [list [expr {$west_x + $sram_width + $halo}] $margin [expr {$east_x - $halo}] $core_top] \
    above_west [list [expr {$west_x - $halo}] [expr {$west_y + $west_height + $halo}] \
      [expr {$west_x + $sram_width + $halo}] $core_top] \
    above_east [list [expr {$east_x - $halo}] [expr {$margin + $east_height + $halo}] \
      [expr {$east_x + $sram_width}] $core_top]]
  set row_area 0.0
  foreach {name box} $regions {
    lassign $box x1 y1 x2 y2
    set x1 [expr {$margin + [snap [expr {$x1 - $margin}] $site_width]}]
    set rows [expr {($y2 - $margin) / $row_height - int(ceil(double($y1 - $margin) / $row_height))}]
    set sites [expr {($x2 - $x1) / $site_width}]
    set row_area [expr {$row_area + max(0, $rows) * double($sites) * $site_width * $row_height}]
  }
  return [dict create core_width $core_width core_height $core_height tile_x $tile_x pitch $pitch \
    tile_y $tile_y west_x $west_x west_y $west_y east_x $east_x regions $regions row_area $row_area \
    north_rows [expr {$strip_rows - $south_rows}] south_rows $south_rows]
}

# Strip rows are added until the placed design fills the rows at the target.
set strip_rows 0
while {$cell_area * $placement_growth / ([dict get [outline $strip_rows] row_area] / ($dbu * $dbu)) > $utilization} {
  incr strip_rows
}
set plan [outline $strip_rows]
dict with plan {}
puts [format "top: cells %.1f um2 in %.1f um2 of rows, %.1f%%; core %.3f x %.3f um; channels %.3f um; strips of %d and %d rows" \
  $cell_area [expr {$row_area / ($dbu * $dbu)}] [expr {100 * $cell_area * $dbu * $dbu / $row_area}] \
  [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {double($pitch - $tile_width) / $dbu}] $north_rows $south_rows]

set die_width [expr {($core_width + 2 * $margin) / double($dbu)}]
set die_height [expr {($core_height + 2 * $margin) / double($dbu)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tile row, u_tile0 at the west
set x $tile_x
foreach tile $tiles {
  $tile setOrient R0
  $tile setLocation $x $tile_y
  $tile setPlacementStatus FIRM
  incr x $pitch
}

# SRAM columns from the south edge of the core, the west one flipped. Their
# pins meet the M4 tracks only where a column starts on a multiple of the M4
# pitch; off it, the router finds no access to them (DRT-0073).
foreach {insts column_x orient column_y} [list $west_column $west_x MY $west_y \
    $east_column $east_x R0 [snap $margin [um $sram_pin_pitch]]] {
  set y $column_y
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $column_x $y
    $inst setPlacementStatus FIRM
    set y [expr {$y + [[$inst getMaster] getHeight] + [um $sram_gap]}]
  }
}

# Rows stand only where the top's cells go, alternating from the core's south
# edge, and none beside a macro is shorter than the lane's.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_count 0
foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  set x1 [expr {$margin + [snap [expr {$x1 - $margin}] $site_width]}]
  set sites [expr {($x2 - $x1) / $site_width}]
  if {$sites * $site_width < [snap [um $lane_rows] $site_width]} {
    continue
  }
  set last [expr {($y2 - $margin) / $row_height}]
  for {set index [expr {int(ceil(double($y1 - $margin) / $row_height))}]} {$index < $last} {incr index} {
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block "ROW_${name}_$index" $site $x1 [expr {$margin + $index * $row_height}] \
      $orient HORIZONTAL $sites $site_width
    incr row_count
  }
}
puts "top: $row_count rows"


# The pass-through crosses the tile row between its first and second stage,
# so each stage keeps to a band of rows at the outer edge of its strip, sized
# for its registers. The band holds them as a fence, and other cells may use
# the room left in it, which the hold buffers of the pass-through take.
foreach {name strip edge density patterns} $unit_bands {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set twin [$db findMaster [scan_twin [$master getName]]]
        if {$twin ne "NULL"} {
          set master $twin
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  lassign [dict get $regions $strip] x1 y1 x2 y2
  set rows [expr {int(ceil($area / ($density * ($x2 - $x1) * $row_height)))}]
  if {$edge eq "top"} {
    set y1 [expr {$y2 - $rows * $row_height}]
  } else {
    set y2 [expr {$y1 + $rows * $row_height}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "top: [llength $members] cells in $rows rows at the $edge of the $strip strip"
}
