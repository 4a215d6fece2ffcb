# Charoite-XTC tile settings, by stage

# floorplan
# The rows are chosen so that eight tiles, the SRAM columns and the top's
# strips make a die of 1.25:1 with the channels at their least. The width
# then follows from the area.
set core_rows 724
set utilization 0.68
set utilization_ceiling 0.80

# routing
set min_routing_layer M2
set max_routing_layer M5

# pins
set pin_regions {
  north 0 1 {clk x_en x_data[*] y_data[*] scan_en scan_in[*] scan_out[*]}
  south 0 1 {tap_load tap_data[*]}
}
set pin_hor_layers {M4}
set pin_ver_layers {M3 M5}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# grid
set rail_layer M1
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4

# scan
set scan_chains {clk *}
set scan_chain_limit 500
set scan_row_step 5

# placement
set port_buffer BUFx2_ASAP7_75t_L
set test_enables {scan_en}
set place_density 0.75
