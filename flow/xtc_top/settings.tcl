# Charoite-XTC top settings, by stage

# floorplan
set utilization 0.62

# Placement adds port buffers, the test enables' trees and the buffering of
# the long buses, 29% of the area on the layout of commit abc8a39, so the
# strips are sized for the placed design. The rows that this adds relieved
# the north strip, where long nets had gone round by twice their length.
set placement_growth 1.30
set aspect_ratio 1.25
set core_margin 0.54
set macro_halo 1.08
# The tiles' pins stand on nearly every M5 track of their north and south
# edges, where the strips' rows left the router no room to reach them (most of
# the 53,642 violations of the first route were within a micron of those
# edges). M7 over a tile has fewer tracks than the tile has tap pins, so
# those pins can only be reached on M5 from below. A routing channel without
# rows therefore runs along each pin edge. The south one carries the tap bus,
# 480 trunks on M2, M4 and M6 (about 64 tracks a micron) with a drop on M5 to
# every pin, and the north one the drops to the sample and result pins.
set tile_halo_south 10.8
set tile_halo_north 4.32
set north_share 0.5

# Tiles and SRAMs stand on a 0.432 um grid, a common multiple of the site and
# of the M3 and M5 pitches, so that every copy of the tile meets the top's
# tracks as the tile's own did.
set macro_grid 0.432

# SRAM columns, listed from the south; the west one is flipped so that both
# face the lane, whose rows must be at least 14 um long to get taps. The west
# column starts above the tile row's south edge, so that the south strip and
# the south channel run on under it into the lane: the tap bus leaves the lane
# that way, where a column down to the core's edge left it only the M6 tracks
# over the SRAM that the grid leaves free. The tap bank stands on the east
# column, which has the room above it.
set sram_west_column {*u_output.u_macro}
set sram_east_column {*u_feedback.u_macro *u_tap_bank.u_macro}
set sram_west_above_channel 1
set sram_gap 0.48
set sram_pin_pitch 0.048
set lane_rows 14.04

# Pass-through stages in bands of their strips, away from the tile row, each
# with the density of its registers. The first stage drives the 210 um crossing
# of the tile row, so its band keeps room for a strong driver at every flop,
# and for the hold buffers that each rx_in input needs on the 450 ps tree.
set unit_bands {
  rx_first north top 0.45 {u_passthrough.stage1*}
  rx_last south bottom 0.7 {u_passthrough.stage2* u_passthrough.rx_out*}
}

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers M5-M7


# The tiles' south edge has more tap pins than M7 over the tile has tracks,
# so in the route stage the nets into them keep to M3 to M6 and reach the
# pins on M3 and M5 from the channel below the tile row.
set block_pin_layers {tap_* M3-M6}

# The global route of the top closed without overflow once the channels
# were in, but the stage goes on to detailed routing with an overflow rather
# than stopping, so that the route check reports it.
set route_with_overflow 1

# The detailed route converged slowly at the tiles' tap pins (4,303
# violations after five iterations), so it gets more than the six that it had.
set route_iterations 16

# No second pass of the router (reroute_iterations): on a copy of an earlier
# layout, a second pass in a session of its own took 2,853 markers to 425,
# but on the layout of commit 4f4e93e it took the first pass's 4,006 to
# 8,443 in one round and stopped, giving up on the same pins over the tiles.

# The shorts that the route still leaves are extracted as drawn, so that the
# ECO, the timing and the checks run on the layout; the route check and the
# sign-off report them.
set extract_with_faults 1

# The ECO's route may take as many iterations as the route stage.
set eco_route_iterations 16

# pins, by edge and stretch as shares of the edge from its west or south end;
# the first group that a pin matches holds. The sample ports stand at the
# north ends of the west and east edges, next to the rows of the north strip
# and the space above the east column, where their registers go: 513 pins
# three tracks apart on M4 and M6 take about 42 um of edge.
set pin_regions {
  north 0.00 0.15 {scan_en test_mode scan_in[*] scan_out[*]}
  north 0.47 0.53 {clk rst_n}
  north 0.85 1.00 {cfg_clk cfg_rst_n reg_*}
  north 0.00 1.00 {rx_in[*]}
  west  0.75 1.00 {in_*}
  east  0.75 1.00 {out_*}
  south 0.85 1.00 {fb_*}
  south 0.00 1.00 {rx_out[*]}
}
set pin_mirrors {rx_in rx_out}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
# Pins two tracks apart left their vias and end-of-line rules in conflict at
# the die's edges; every group has room for three.
set pin_min_tracks 3

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# grid
# The north strip draws 17 W/mm2, and over 30 in its lowest rows, where the
# M1 rails (70 ohm/um) took 64 of the 75 mV of drop with straps 10.8 um
# apart. At 1.944 um (36 sites) they take 5 mV, and the straps hold 8 of the
# 40 M5 tracks in each pitch.
set rail_layer M1
set strap_layer M5
set strap_width 0.12
set strap_pitch 1.944
set sram_strap_pitch 5.4
set sram_strap_spacing 0.12
# M8 carries no signals. Long M8 straps need 1 um between them, and a 2 um
# strap in a channel was dropped at 1.2 um from its neighbours, so the channel
# straps are narrower.
set strip_mesh_width 1.6
set strip_mesh_spacing 1.0
set tile_mesh_width 2.0
set tile_mesh_spacing 1.0
set tile_edge_width 2.0
set channel_strap_width 1.0
set mesh_pitch 10.8
set top_strap_width 1.6
set top_strap_pitch 10.8
# Stacked cuts from M5 to M8 at 78 nm, for the deck's V6 and V7 spacing.
# Across a 1.6 or 2 um M8 strap the stack drew M6 and M7 pads as tall as the
# strap, which break the deck's 640 nm limit on M6 and, where V7 got one row
# more than V6, its M7 end enclosure. The pads also took every M6 track under
# the strips' M8 straps at each M5 strap, 1.944 um apart, so that nets along
# the strips went round the SRAM columns. Eight rows give pads of 600 nm.
set stack_cut_pitch 0.078
set stack_rows 8
# The tap bank draws 5.5 mW from 16.7 x 21 um, half as much again for its
# area as a capture SRAM, and only its crossings take extra arrays. Over the
# capture SRAMs they closed M6 under the mesh straps, and a clock net went
# 355 um round both columns.
set dense_srams {fakeram7_128x64}
# Two cuts on each rail under a strap, as in the tile, with the M2 end caps
# of the rail via stage.
set rail_cuts 2

# scan: one chain on cfg_clk and the rest of the top's own ports on clk
set scan_chains {cfg_clk 1 clk *}
set scan_chain_limit 500
set scan_row_step 5
# first stages of the synchronizers, which no chain may end on
set scan_no_tail {*u_reset_sync.stage1* *u_cfg_reset.stage1* *_to_cfg.stage1* *_to_clk.stage1*}

# placement
set port_buffer BUFx2_ASAP7_75t_L
# Timing repair at placement took the port buffers of reg_addr[0] to [3] and
# reg_wdata[3] out, and sign-off wants a buffer at every port.
set keep_port_buffers 1
set hardened_blocks {xtc_tile}
set block_output_buffer BUFx8_ASAP7_75t_L
set test_enables {scan_en test_mode}

# The strips hold more than the top's mean once repaired. At 0.72 the placer
# spread their cells up to the die's edge and the tiles' pins, and the global
# route overflowed on 3,856 edges there, against 215 at 0.85.
set place_density 0.85

# cells kept off the tile row before legalization
set row_blocks {xtc_tile}

# Port buffers and registers stay where timed placement puts them. Moved to
# the row nearest their pins, the sample inputs' 1,026 buffers and registers
# packed into the north strip's west end (the west pins stand beside the
# tile row, 40 to 55 um from the nearest row), and the cells legalized
# around them took the paths there to -497 ps after the tree; the result
# registers beside the east pins left the whole 280 um from tile 0 to the
# path into them (-183 ps placed).

# Samples, results and taps are routed on M4 to M7, so their wires are
# estimated on M4 and M5. Long nets get a buffer at least every 190 um, about
# the height of the tile row.
set wire_layers {M4 M5}
set max_wire_length 190

# clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The strips are long and thin, so the tree reaches 410 to 530 ps at SS. A
# skew limit of 50 and the top's clock gates left whole gave the shortest.
set cts_max_skew 50
set clock_wire_layers {M6 M7}
set clock_gate_sinks 120

# The tiles' clock pins are driven from a branch of their own at the clock
# port, and the register tree waits behind buffers until the tiles' insides
# meet its mean arrival.
set early_clock_masters $hardened_blocks
set early_clock_pin clk
set early_clock_port clk
set early_clock_groups 2
set early_clock_buffer BUFx16f_ASAP7_75t_L
set early_clock_delay BUFx4_ASAP7_75t_L
set early_clock_step 20

# SRAM clock pins, held off the tree while it is built
set detached_clock_masters {fakeram_256x64 fakeram7_128x64}
set detached_clock_pin clk

# repair after the tree
set scan_enables {scan_en}
set setup_margin 5
set hold_margin 2

# Every input port misses hold by some 50 ps at SS, the derates on the 450 ps
# tree. Plain buffers took 5,943 cells for it, four or five an input, in the
# strips by the die's edges, so hold repair may also use the kit's delay
# cells, which the list of cells kept out of the flow otherwise bars.
set hold_buffer_percent 60
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The repair puts its delay cells between driver and loads, and on the
# layout before an HB2 drove 43 fF of a pass-through output (490 ps). Those
# that stand over 10 um from their loads move to them, so the nets' own
# drivers keep the long wires; moving all 4,864 of one run packed them
# round the loads. Hold repair keeps setup slack in hand for the wires to
# come.
set hold_cells_at_loads 1
set hold_move_distance 10
set hold_setup_margin 20

# Hold is repaired once more on the global routes, where the tree's
# estimate had left 41 ends missing by up to 21.5 ps at SS on the routed
# layout of the wider strips. Detailed routing then took up to 11.5 ps more
# from ends that the global routes' estimate had met, so the margin there
# is 12 ps.
set hold_after_global_route 1
set global_route_hold_margin 12

# No repair on the global routes (repair_after_global_route): on the layout
# of commit c387b65 it took setup from -268.8 to -422.0 ps and hold repair
# there from -71 to -121 ps, and its cells took the global route from 4,929
# tracks over 115% to 54,376 with 47 edges short, after which the detailed
# route left 51,992 markers (5,226 on the layout before).

# ECO on the routed design: hold repair on the extracted parasitics, then the
# design routed afresh. The layout tool's own repair of routed designs
# declines a route that keeps the SRAM pins' markers, and a route of the
# touched nets alone left about 500 markers more at the SRAM pins and along
# the tiles' south edges, however few nets it took (34 nets: 1,324 markers
# to 1,838), some of them in the GDS. Hold repair pads only the ends that
# miss: with those that met narrowly padded too, it took 2,412 delay cells
# for 133 ends. Setup repair there resized cells on 759 nets and gained
# nothing, so it is left out. The margin covers the flow's extraction
# against sign-off's, which read 3.5 ps apart on scan_in[3] into tile 0.
set eco_setup_margin 0
set eco_hold_margin 6
set eco_hold_missed_only 1
set eco_setup_repair 0
set eco_route_keeps_markers 1
set eco_route_afresh 1

# In the ECO's route afresh the tap nets may take any layer. Kept to M3 to
# M6 there, they left 36 to 131 router markers along the tiles' south edges
# in eight trial ECOs ("more nets than tracks" at the pins), some of which
# the drc deck's windows caught; free, none in two.
set eco_free_block_pin_layers 1

# In the ECO's route afresh, input nets with 100 um or more between the port
# and its buffer are held to 1.2 times that span and 5 um, on M4 to M7. The
# views lump such a net into the pin's capacitance, so behind the
# constraints' BUFx2 they read the input later than the layout does, the more
# so the longer and more resistive its wire: on the layout of commit e9528dc
# in_data[208] ran 224 um over a span of 144 um, 31 um of it on M2, and the
# views differed by 44.9 ps.
set eco_input_span {100 1.2 5 M4-M7}

# The global route of the ECO has half the M6 and M7 capacity in a band of
# 4.32 um (the north channel's depth) inside each tile's north edge, where
# the nets that drop to the tiles' north pins cross the nets running along
# the tile row. Without it the detailed route left 14 to 196 markers over
# the tiles in six trials, cut spacing on V6 and end-of-line spacing on M6 and
# M7 among them, and with it 0 to 5 in four. The mouth of the passage under
# the west SRAM column (2.16 um either side of the column's west edge) has
# half its M2 and M3 capacity: the strap there has a rail via stack at every
# VDD rail, which takes M2, M3 and M4 tracks from the nets entering the
# passage, and the route left shorts and corner spacing there.
set eco_block_north_band {4.32 0.5 {M6 M7}}
set eco_passage_mouth {2.16 0.5 {M2 M3}}

# The floorplan carries the ends of M5 straps on to a rail within reach, and
# with the strips of 22 rows it did so for four straps of the SRAMs' own
# grid: above the tap bank one crossed the strip grid's VSS strap 36 nm
# beside it, a short of VDD to VSS. The ECO takes those ends out, since a
# change of the floorplan's grid moves the whole placement.
set eco_remove_sram_strap_ends 1

# The route afresh moved the hold of the tiles' inputs by up to 20 ps, and
# left up to 12 of them missing by 4.5 ps where the ECO's repair had met its
# margin. Those within 25 ps of missing get a buffer at the pin where setup
# has 50 ps to spare; a delay cell there drove up to 26.2 fF of the tile's
# pin against its limit of 23.0 fF. With 30 and 60 ps the 370 buffers took
# slew over its limit at 348 pins.
set block_hold_margin 25
set block_hold_setup_room 50
set block_hold_cell BUFx2_ASAP7_75t_L

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
