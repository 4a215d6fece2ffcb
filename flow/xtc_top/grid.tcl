# Top supply: M1 rails, M5 straps over the top's rows and the SRAMs, M8
# straps over the strips and across the tiles, M9 straps over the die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strips and tile row, in um from the core's south edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_low 1e12
set tile_high 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "xtc_tile"} {
    set tile_low [expr {min($tile_low, [[$inst getBBox] yMin])}]
    set tile_high [expr {max($tile_high, [[$inst getBBox] yMax])}]
  }
  if {[string match fakeram* [$master getName]]} {
    set sram_width [expr {double([$master getWidth]) / $dbu}]
  }
}
set core_low [$core yMin]
set tile_low [expr {double($tile_low - $core_low) / $dbu}]
set tile_high [expr {double($tile_high - $core_low) / $dbu}]
set tile_middle [expr {($tile_low + $tile_high) / 2}]
set south_middle [expr {($tile_low - $tile_halo_south) / 2}]
set core_height [expr {double([$core yMax] - $core_low) / $dbu}]
set north_middle [expr {($tile_high + $tile_halo_north + $core_height) / 2}]
set site_width 0.054

# core grid, with the supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer $rail_layer -width 0.018 -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {round($strap_pitch / 4 / $site_width) * $site_width}]

# A pair of M8 straps over the rows of each strip, ground to the south.
# pdngen refuses a pair whose offset and widths together pass the core's
# edge, although the offset places the first strap's centre, so the north
# pair may sit lower by up to half a strap.
set strip_pair [expr {2 * $strip_mesh_width + $strip_mesh_spacing}]
foreach middle [list $south_middle $north_middle] {
  set first [expr {min($middle - ($strip_mesh_width + $strip_mesh_spacing) / 2, $core_height - $strip_pair)}]
  add_pdn_stripe -grid top -layer M8 -width $strip_mesh_width -spacing $strip_mesh_spacing \
    -pitch [expr {2 * $strip_pair}] -number_of_straps 1 -offset $first
}

# The drop analysis draws each tile's current at the ends and the middle of
# its M5 straps, so M8 crosses the tiles there: VDD over the south edge, VSS
# over the north edge and a pair across the middle, which also sets the mesh.
foreach {net centre} [list VDD [expr {$tile_low + $tile_edge_width / 2}] \
    VSS [expr {$tile_high - $tile_edge_width / 2}]] {
  add_pdn_stripe -grid top -layer M8 -width $tile_edge_width -nets $net -number_of_straps 1 \
    -pitch [expr {4 * $tile_edge_width}] -offset $centre
}

# The channels along the tiles carry the other net, for the rows beside the
# SRAM columns. pdngen keeps only one of several single straps with equal
# settings, so these differ in their (unused) pitch.
foreach {net centre} [list VSS [expr {$tile_low - $tile_halo_south / 2}] \
    VDD [expr {$tile_high + $tile_halo_north / 2}]] {
  add_pdn_stripe -grid top -layer M8 -width $channel_strap_width -nets $net -number_of_straps 1 \
    -pitch [expr {5 * $channel_strap_width}] -offset $centre
}
set mesh_steps [expr {int(($tile_middle - $tile_low - $tile_edge_width - $tile_mesh_width
  - 1.5 * $tile_mesh_spacing) / $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $tile_mesh_width -spacing $tile_mesh_spacing \
  -pitch $mesh_pitch -number_of_straps [expr {2 * $mesh_steps + 1}] \
  -offset [expr {$tile_middle - ($tile_mesh_width + $tile_mesh_spacing) / 2 - $mesh_steps * $mesh_pitch}]
add_pdn_stripe -grid top -layer M9 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}]

add_pdn_connect -grid top -layers [list $rail_layer $strap_layer] -max_columns $rail_cuts
add_pdn_connect -grid top -layers [list $strap_layer M8] -cut_pitch $stack_cut_pitch \
  -max_rows $stack_rows
# M8 and M9 vias at the default cut pitch break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their own M5 straps meet the M8 straps; the halo keeps the top's M5
# straps out of the routing channels along the tiles' pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {xtc_tile} \
  -halo [list $macro_halo $tile_halo_south $macro_halo $tile_halo_north]
add_pdn_connect -grid tiles -layers [list $strap_layer M8] -cut_pitch $stack_cut_pitch \
  -max_rows $stack_rows

# SRAMs: M5 straps across their M4 rails, with a pair on the middle, where
# the drop analysis draws each SRAM's current from its rails. Both SRAM
# views are 16.72 um wide, so one offset serves both.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
set sram_middle [expr {$sram_width / 2}]
add_pdn_stripe -grid srams -layer $strap_layer -width $strap_width -spacing $sram_strap_spacing \
  -pitch $sram_strap_pitch \
  -offset [expr {fmod($sram_middle - ($strap_width + $sram_strap_spacing) / 2, $sram_strap_pitch)}]
add_pdn_connect -grid srams -layers [list M4 $strap_layer]
add_pdn_connect -grid srams -layers [list $strap_layer M8] -cut_pitch $stack_cut_pitch \
  -max_rows $stack_rows

pdngen

# Edge arrays. The drop analysis draws a tile's current at the middle and the
# ends of its M5 straps, which are 120 nm wide (3.9 ohm/um). With one
# eight-row array in the middle of a 2 um M8 strap, the current of a tile's
# middle ran 1.2 um along M5 to the array, which was half of the drop there.
# One taller array breaks the deck's 640 nm limit on M6, so the stack gets a
# copy of its three vias, with pads of its own, at the strap's edge nearer the
# tile's middle or end. Over the tap bank, copies go to both edges.
proc edge_arrays {} {
  global tile_mesh_width tile_mesh_spacing tile_edge_width dense_srams
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(0.1 * $dbu)}]
  set tile_reach [expr {round(($tile_mesh_width + $tile_mesh_spacing / 2) * $dbu)}]
  set edge_reach [expr {round($tile_edge_width * $dbu)}]
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set master [[$inst getMaster] getName]
      if {$master eq "xtc_tile" || $master in $dense_srams} {
        lappend places [$inst getBBox] [expr {$master eq "xtc_tile"}]
      }
    }
  }
  set added 0
  set copied_stacks 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m8 {}
    set m5 {}
    set stacks [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set bottom ""
          set level 99
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $level} {
              set level [$layer getRoutingLevel]
              set bottom [$layer getName]
            }
          }
          if {$bottom in {M5 M6 M7}} {
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            dict lappend stacks "$x $y" [list $bottom $sbox $swire $via]
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
          lappend m8 $sbox
        } elseif {[[$sbox getTechLayer] getName] eq "M5"} {
          lappend m5 $sbox
        }
      }
    }
    dict for {place stack} $stacks {
      lassign $place x y
      if {[llength $stack] != 3} {
        continue
      }
      set wanted 0
      foreach {box is_tile} $places {
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
          continue
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {!$is_tile || abs($y - $middle) <= $tile_reach || $y - [$box yMin] <= $edge_reach
            || [$box yMax] - $y <= $edge_reach} {
          set wanted 1
        }
      }
      if {!$wanted} {
        continue
      }
      set strap ""
      foreach sbox $m8 {
        if {$x >= [$sbox xMin] && $x <= [$sbox xMax] && $y >= [$sbox yMin] && $y <= [$sbox yMax]} {
          set strap $sbox
          break
        }
      }
      if {$strap eq ""} {
        continue
      }
      # the pads' height is the M5 to M6 via's
      set pad 0
      foreach item $stack {
        lassign $item bottom sbox
        if {$bottom eq "M5"} {
          set pad [expr {[$sbox yMax] - [$sbox yMin]}]
        }
      }
      set centers {}
      foreach centre [list [expr {[$strap yMin] + $pad / 2}] [expr {[$strap yMax] - $pad / 2}]] {
        if {abs($centre - $y) < $pad + $gap} {
          continue
        }
        # Over an SRAM, the copy's M5 pad must lie on the level's own M5
        # strap, which ends at the SRAM's edge; a tile's M5 pins run its
        # whole height.
        set on_strap 0
        foreach sbox $m5 {
          if {$x >= [$sbox xMin] && $x <= [$sbox xMax] && $centre - $pad / 2 >= [$sbox yMin]
              && $centre + $pad / 2 <= [$sbox yMax]} {
            set on_strap 1
          }
        }
        set over_tile 0
        foreach {box is_tile} $places {
          if {$is_tile && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set over_tile 1
          }
        }
        if {!$on_strap && !$over_tile} {
          continue
        }
        # over a tile, only the copy nearer the point where the tile draws
        set nearest 1
        foreach {box is_tile} $places {
          if {!$is_tile || $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
          }
          set middle [expr {([$box yMin] + [$box yMax]) / 2}]
          set target [expr {abs($y - $middle) <= $tile_reach ? $middle : ($y - [$box yMin] <= $edge_reach ? [$box yMin] : [$box yMax])}]
          if {abs($centre - $target) > abs($y - $target)} {
            set nearest 0
          }
        }
        if {$nearest} {
          lappend centers $centre
        }
      }
      if {$centers eq ""} {
        continue
      }
      incr copied_stacks
      foreach item $stack {
        lassign $item bottom sbox swire via
        # The copies' M6 and M8 shapes are as tall as the pads: pdngen's M6
        # to M7 via ends its M6 shape 11 nm short of the M5 to M6 via's,
        # which the router's rules take as a shape that is not a rectangle
        # once the pad stands alone.
        if {$bottom in {M6 M7}} {
          set name [$via getName]_pad
          set short [$block findVia $name]
          if {$short eq "NULL"} {
            set short [odb::dbVia_create $block $name]
            set params [$via getViaParams]
            set rows [$params getNumCutRows]
            set cuts [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
            if {$bottom eq "M6"} {
              $params setYBottomEnclosure [expr {($pad - $cuts) / 2}]
            } else {
              $params setYTopEnclosure [expr {($pad - $cuts) / 2}]
            }
            $short setViaGenerateRule [$via getViaGenerateRule]
            $short setViaParams $params
          }
          set via $short
        }
        foreach centre $centers {
          odb::dbSBox_create $swire $via $x $centre [$sbox getWireShapeType]
          incr added
        }
      }
    }
  }
  puts "grid: $added vias in edge arrays at $copied_stacks macro crossings"
}
edge_arrays

# Rails at the strips' edges. Where pdngen builds the grid a second time, the
# M5 straps over the strips stop short of the rail that lies on a tile's halo
# edge, and that rail (the whole north strip's lowest one) is fed from its far
# end only. Each such strap is carried on to the rail with a stack of the
# rail vias that the strap's other rails have.
proc edge_rail_vias {} {
  global strap_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.6 * $dbu)}]
  set width [expr {round($strap_width * $dbu)}]
  set added 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set vias [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set bottom 99
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
              set bottom [expr {min($bottom, [$layer getRoutingLevel])}]
            }
          }
          if {$bottom <= 4} {
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            dict lappend vias "$x $y" [list $bottom $via $swire [$sbox getWireShapeType]]
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M1"} {
          lappend rails $sbox
        } elseif {[[$sbox getTechLayer] getName] eq "M5" && [$sbox xMax] - [$sbox xMin] == $width} {
          lappend straps [list $sbox $swire]
        }
      }
    }

    # the rail stack of this net, from M1 up to M5
    set template {}
    dict for {place stack} $vias {
      if {[llength $stack] == 4} {
        set template [lsort -integer -index 0 $stack]
        break
      }
    }
    if {$template eq ""} {
      error "grid: no rail via stack on $net_name"
    }
    set pad 0
    foreach box [[lindex $template end 1] getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        set pad [expr {([$box yMax] - [$box yMin]) / 2}]
      }
    }

    foreach item $straps {
      lassign $item strap swire
      set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
      foreach rail $rails {
        if {$x < [$rail xMin] || $x > [$rail xMax]} {
          continue
        }
        set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        if {$y < [$strap yMin] && [$strap yMin] - $y <= $reach} {
          set box [list [expr {$y - $pad}] [$strap yMin]]
        } elseif {$y > [$strap yMax] && $y - [$strap yMax] <= $reach} {
          set box [list [$strap yMax] [expr {$y + $pad}]]
        } else {
          continue
        }
        if {[dict exists $vias "$x $y"]} {
          continue
        }
        odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] [lindex $box 0] \
          [$strap xMax] [lindex $box 1] [$strap getWireShapeType]
        foreach level $template {
          lassign $level bottom via
          odb::dbSBox_create $swire $via $x $y [lindex $level 3]
        }
        dict set vias "$x $y" $template
        incr added
      }
    }
  }
  puts "grid: $added rail via stacks at the ends of straps"
}
edge_rail_vias
