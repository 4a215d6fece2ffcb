# Charoite-XTC top settings, by stage

# floorplan
set utilization 0.62
set utilization_ceiling 0.80
set aspect_ratio 1.25
set core_margin 0.54
set macro_halo 1.08
set tile_halo_y 0.54
set north_share 0.5

# Tiles and SRAMs stand on a 0.432 um grid, a common multiple of the site and
# of the M3 and M5 pitches, so that every copy of the tile meets the top's
# tracks as the tile's own did.
set macro_grid 0.432

# SRAM columns, listed from the south; the west one is flipped so that both
# face the lane, whose rows must be at least 14 um long to get taps.
set sram_west_column {*u_output.u_macro *u_tap_bank.u_macro}
set sram_east_column {*u_feedback.u_macro}
set sram_gap 0.48
set lane_rows 14.04

# Pass-through stages in bands of their strips, away from the tile row, each
# with the density of its registers. The first stage drives the 210 um crossing
# of the tile row, so its band keeps room for a strong driver at every flop.
set unit_bands {
  rx_first north top 0.6 {u_passthrough.stage1*}
  rx_last south bottom 0.7 {u_passthrough.stage2* u_passthrough.rx_out*}
}

# routing
set min_routing_layer M2
set max_routing_layer M7

# pins, by edge and stretch as shares of the edge from its west or south end;
# the first group that a pin matches holds
set pin_regions {
  north 0.00 0.15 {scan_en test_mode scan_in[*] scan_out[*]}
  north 0.47 0.53 {clk rst_n}
  north 0.85 1.00 {cfg_clk cfg_rst_n reg_*}
  north 0.00 1.00 {rx_in[*]}
  west  0.50 1.00 {in_*}
  east  0.50 1.00 {out_*}
  south 0.85 1.00 {fb_*}
  south 0.00 1.00 {rx_out[*]}
}
set pin_mirrors {rx_in rx_out}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# grid
set rail_layer M1
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch 21.6
set strip_mesh_width 1.2
set strip_mesh_spacing 1.0

# scan: one chain on cfg_clk and the rest of the top's own ports on clk
set scan_chains {cfg_clk 1 clk *}
set scan_chain_limit 500
set scan_row_step 5
# first stages of the synchronizers, which no chain may end on
set scan_no_tail {*u_reset_sync.stage1* *u_cfg_reset.stage1* *_to_cfg.stage1* *_to_clk.stage1*}

# placement
set port_buffer BUFx2_ASAP7_75t_L
set test_enables {scan_en test_mode}

# The strips hold more than the top's mean, about 80% once repaired. At a
# target of 0.70 the placer pushed their cells out into far rows.
set place_density 0.85

# cells kept off the tile row before legalization
set row_blocks {xtc_tile}

# Samples, results and taps are routed on M4 to M7, so their wires are
# estimated on M4 and M5. Long nets get a buffer at least every 190 um, about
# the height of the tile row.
set wire_layers {M4 M5}
set max_wire_length 190
