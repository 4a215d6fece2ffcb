Runs
====

One row for each run that decided something. Slacks are at SS with 5% OCV and the
specification's uncertainties, at the stage named; hold is at SS before any clock tree.
Area is the standard-cell area of the level (tiles and SRAMs not counted at the top).
The record of each run is in the file that the last column names.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis, T = 1, 2, 3
     - ff52e78
     - tile, top
     - synthesis
     - see record
     -
     -
     -
     -
     - see record
     - first_synthesis.rst
   * - tile, first datapath
     - 6ec0b23
     - tile
     - placement
     - -19.5
     - -196
     - 8.0
     - not routed
     - not routed
     - 3,347
     - tile_placement.rst
   * - tile, recoded taps
     - b43954c
     - tile
     - placement
     - 0.0
     - 0
     - 7.6
     - not routed
     - not routed
     - 3,803
     - tile_placement.rst
   * - top, first placement
     - b43954c
     - top
     - placement
     - -462.4
     - -10,180
     - 11.5
     - not routed
     - not routed
     - 4,240
     - top_placement.rst
   * - top, legalized repair, control paths in the RTL
     - 4d34362
     - top
     - placement
     - 0.0 (worst +18.8)
     - 0
     - 10.3
     - 23,483 edges (diagnostic global route)
     - not routed
     - not read
     - top_placement.rst
   * - tile, first routed
     - 4f181ee
     - tile
     - final
     - -25.9
     - -851
     - 9.0 (FF)
     - 0
     - 0
     - not read
     - tile_routing.rst
   * - tile, boundary budgets and growth
     - 7ec4153
     - tile
     - final
     - +3.2
     - 0
     - 9.6 (FF)
     - 0
     - 0
     - 4,146 (sign-off)
     - tile_routing.rst
   * - top, clock tree and route attempt
     - 4f181ee
     - top
     - detailed route
     - -159 (after the tree)
     - -1,520
     - -0.3 (FF)
     - 56 edges
     - 53,642
     - not read
     - top_routing.rst
   * - tile, whole sign-off
     - 7ec4153
     - tile
     - sign-off
     - +10.6
     - 0
     - 9.4
     - 0
     - 5 (V1.S.3)
     - 4,146
     - tile_signoff.rst
   * - tile, supply straps at 5.4 um and two-cut rail vias
     - e4f28a7
     - tile
     - sign-off (ir, drc, slack, clocks, layout)
     - +19.3
     - 0
     - 9.4
     - 0
     - 1 (V1.S.3)
     - 4,361
     - tile_signoff.rst
   * - tile, final flow, whole sign-off
     - abf077b
     - tile
     - sign-off
     - +7.7
     - 0
     - 8.2
     - 0
     - 14 (V1.S.3)
     - 4,109
     - tile_signoff.rst
   * - tile, M2 end caps on the rail vias
     - 32bf16e
     - tile
     - sign-off (drc), route check
     - +6.5
     - 0
     - 11.6
     - 0
     - 0 (three draws of windows)
     - not read
     - tile_v1_spacing.rst

   * - top, channels 5.4 and 2.16 um, delay cells for hold
     - 3a3d26c
     - top
     - detailed route
     - -2.4 (after the tree)
     - -2.4
     - 7.7
     - 70 edges
     - 16,676
     - not read
     - top_routing.rst

   * - top, channels 10.8 and 4.32 um, tile pins on M3 and M5
     - abf077b
     - top
     - final
     - -325.7
     - not read
     - -22.4 (shift, FF)
     - 3 edges
     - 115,484 markers
     - not read
     - top_routing.rst

   * - top, placement by the nets' pins, one router pass
     - 38bd300
     - top
     - placement
     - -52.1
     - -118.0
     - 10.9
     -
     -
     - not read
     - top_routing.rst

   * - top, placement by the nets' pins, one router pass
     - 38bd300
     - top
     - final
     - -586.0
     - -74,312 (flow report)
     - -47.5 (FF)
     - 1 edge
     - 55,130 markers
     - not read
     - top_signoff.rst

   * - reset_start from random starts, gaps and swap on both final netlists
     - 8f9f5f9
     - top with tiles
     - RTL, final netlists
     -
     -
     -
     -
     -
     -
     - reset_runs.rst

   * - top, ports at their pins, placements A to E
     - c387b65 (working copies)
     - top
     - placement, tree
     - -35.2 to -3,994.9
     - see record
     -
     - not routed
     - not routed
     - not read
     - top_ports_and_repair.rst

   * - top, repair on the global routes (F)
     - c387b65
     - top
     - route
     - -422.0 (global routes)
     -
     - -30.7
     - 47 edges short
     - 51,992 markers
     - not read
     - top_ports_and_repair.rst

   * - top, buffers at the tiles' pins, new supply grid (G)
     - de0be0f
     - top
     - final
     - -305.4 (sign-off)
     - -276,136 (flow report)
     - -147.5 (sign-off)
     - 0
     - 4,076 markers (route stage)
     - not read
     - top_ports_and_repair.rst

   * - top, supply grid from the strips' power density
     - 0265f7d
     - top
     - grid on the routed layout of 38bd300
     -
     -
     -
     -
     -
     -
     - top_grid.rst

   * - top, live set's gate split along the strip (trial, not landed)
     - de0be0f with the split
     - top
     - route
     - -313.6 (flow report)
     - -75,472 (flow report)
     - -39.1 (SS), -50.6 (FF)
     - 0
     - 6,030 markers (route stage)
     - not read
     - top_ports_and_repair.rst
   * - tile pitch on the grid, split live-set gate, bridge fix
     - 1cb319c
     - top
     - final (sign-off)
     - -368.2
     - -81,250 (1,640 ends)
     - -111.4 (SS), -105.8 (FF)
     - 0
     - 2,069 markers (route stage), 171 shorts
     - not read
     - top_pitch_and_gates.rst
   * - trial: SRAM pin holes two pitches across
     - 1cb319c and a change not landed
     - top
     - route
     - -528.5 (flow report)
     - -95,322 (flow report)
     - -63.6 (SS), -94.5 (FF)
     - 0
     - 2,654 markers (route stage)
     - not read
     - top_pitch_and_gates.rst
   * - release 1.0, make signoff from a clean checkout
     - ff7cc99
     - tile, top
     - sign-off (release)
     - tile +7.7, top -305.4
     -
     - tile +8.2, top -147.5
     - 0
     - tile 0; top 196 shorts, drc 12 of 15 rules
     - tile 4,109.4, top 4,847.8
     - release_1.0.rst
   * - eight-row grid stacks, two-cut rail vias with end caps
     - b461ec6
     - top
     - final (sign-off)
     - -178.0
     - -34,530 (1,081 ends)
     - passes (SS), -2.8 (FF)
     - 2 tracks (global route)
     - 1,622 markers (route stage), 75 shorts
     - not read
     - top_grid_stacks.rst
   * - trial: tap sets held to the middle of the south strip (three variants)
     - b461ec6 and changes not landed
     - top
     - placement
     - -1,352, -2,502, -1,302 (flow report)
     - see record
     - see record
     - not run
     - not run
     - not read
     - top_grid_stacks.rst
   * - trial: clock gate copies kept to one region of rows
     - b461ec6 and a change not landed
     - top
     - route
     - -209.8 (flow report)
     - -63,744 (flow report)
     - -20.7 (SS), -23.5 (FF)
     - 17 tracks (global route)
     - 1,796 markers (route stage)
     - not read
     - top_grid_stacks.rst
   * - trial: per-cut pads in the tiles' stacks, SRAM pairs every 2.7 um
     - a7ec686 (taken back in 7b092f6)
     - top
     - route
     - -268.8 (flow report)
     - -53,061 (flow report)
     - -13.2 (SS), -17.4 (FF)
     - 12 tracks (global route)
     - 104,371 in the route report
     - not read
     - top_grid_stacks.rst
   * - grid edge arrays over the tiles and the tap bank, tiles' result chains cut
     - f527e1d, 31271aa
     - top
     - final (sign-off)
     - -140.4
     - -27,350 (935 ends)
     - -7.9 (SS, 5 ends), -2.1 (FF, 3 ends)
     - not read
     - 1,610 markers (route stage), 95 shorts
     - not read
     - top_edge_arrays.rst
   * - trial: edge arrays at every tile and SRAM crossing (three variants)
     - changes not landed
     - top
     - route
     - -313.0 (flow report, third variant)
     - -477,872 (flow report, third variant)
     - -112.2 (SS, third variant)
     - not read
     - 3,991 / 1,724 / 1,611 markers; extraction stopped on the first two
     - not read
     - top_edge_arrays.rst
   * - south passage under the west SRAM column, tap bank on the east column
     - eade72e (sign-off at b190d09)
     - top
     - final (sign-off)
     - -85.5
     - -5,733 (281 ends)
     - -13.8 (SS, 11 ends), -8.1 (FF, 23 ends)
     - 0 (global route)
     - 1,412 markers (route stage), 73 shorts
     - 4,941.6
     - top_south_passage.rst
   * - the strips' edge rails carried on to the straps
     - 282efc5
     - top
     - final (sign-off)
     - -134.3
     - -8,142 (307 ends)
     - -7.1 (TT, 2 ends), -8.9 (FF, 45 ends); passes at SS
     - 0 (global route)
     - 1,418 markers (route stage), 66 shorts
     - 5,086.9
     - top_south_passage.rst
   * - trials: estimate capacitance, setup margin, port buffers at pins, reset pin, grid halo
     - changes not landed
     - top
     - placement to route
     - -3,321.8 (placed) / -138.0 (route) / -367.5 (tree) / -68.2 (placed) / not run
     - see record
     - see record
     - not read
     - not read
     - not read
     - top_south_passage.rst
   * - the bridge's reset fixes, top from synthesis again (1fc8337 rebuilt for comparison)
     - abc8a39 (sign-off at 69d745f)
     - top
     - final (sign-off)
     - -164.7
     - -29,160 (1,128 ends)
     - -3.1 (SS, 1 end), -1.2 (TT, 2 ends), -1.8 (FF, 4 ends)
     - 0 (global route)
     - 1,448 markers (route stage), 96 shorts
     - 5,084.0
     - bridge_resets.rst
   * - trials: long nets held to their span, port buffers at pins, sample registers at the west end, estimates from the extraction rules, ECO variants
     - changes not landed
     - top
     - route to final
     - -150.1 / -135.8 (placed) / -816.0 (tree) / -102.3 / see record
     - see record
     - see record
     - not read
     - see record
     - not read
     - top_strips_growth.rst
   * - strips sized for the placed design, hold on the global routes, ECO of hold routed afresh; top from synthesis
     - fbdeece (sign-off at 54f267a)
     - top
     - final (sign-off)
     - -59.0
     - -433 (31 ends)
     - passes (SS, TT), -0.7 (FF, 2 ends)
     - 0 (global route)
     - 1,324 markers (route stage), 51 shorts
     - 5,375.0
     - top_strips_growth.rst
   * - trials for the views with the driver and for drc: port buffers near their pins, input nets held to their span, bands at the tiles' pin edges, ECO variants
     - changes not landed
     - top
     - route to final
     - -49.2 / -57.7 (sign-off, alone) / see record
     - see record
     - see record
     - not read
     - 3 rules, 15 markers / 7 rules, 24 markers (drc) / see record
     - not read
     - top_views_drc_trials.rst
   * - ECO routed afresh with the tap nets free of their layer range, on the route stage of fbdeece
     - 1a06d6e (sign-off at 294896a)
     - top
     - final (sign-off)
     - -57.2
     - -385 (19 ends)
     - passes (SS, TT, FF)
     - 0 (global route)
     - 1,324 markers (route stage), 1,291 (ECO), 34 shorts; drc 2 rules, 5 markers
     - 5,375.0
     - top_views_drc_trials.rst
   * - whole top laid out again on the abstract with the tiles' metal in their pin holes
     - change not landed
     - top
     - final (flow's timing)
     - -62.4
     - -4,253
     - +5.0 (SS)
     - 0 (global route)
     - 1,638 markers (route stage); 9 metal spacing gaps over the whole GDS
     - not read
     - top_metal_spacing.rst
   * - ECO routed afresh with the tiles' metal in their pin holes blocked; nets of its markers routed again (three variants)
     - e9528dc; the rerouting not landed
     - top
     - final (sign-off) / after the reroute
     - -69.8
     - -465 (36 ends)
     - passes (SS, TT, FF)
     - 0 (global route)
     - 1,324 markers (route stage), 1,353 (ECO), 23 shorts; drc 3 rules, 5 markers; 10 metal spacing gaps / 1,732 to 1,747 markers at the SRAMs after the reroute
     - 5,375.0
     - top_metal_spacing.rst
   * - ECO trials: the tiles' pin metal blocked after the global route, long input nets held near their span, bands of less global capacity (nine variants)
     - changes not landed
     - top
     - final (flow's timing)
     - -37.8 to -63.4
     - see record
     - +0.5 to +19.8 (SS)
     - 0 (global route)
     - 1,270 to 1,501 markers (ECO), 18 to 255 away from the SRAMs' pins
     - not read
     - top_eco_pin_access.rst
   * - ECO with the tiles' pin metal blocked for the detailed route only, input nets of 100 um or more held on M4 to M7, less capacity over the tiles' north pins and at the passage mouth
     - 1da4b16
     - top
     - final (sign-off)
     - -38.3
     - -239 (23 ends)
     - passes (SS, TT, FF)
     - 0 (global route)
     - 1,324 markers (route stage), 1,279 (ECO), 10 shorts; drc 1 rule, 2 markers; 2 metal spacing gaps
     - 5,375.0
     - top_eco_pin_access.rst
