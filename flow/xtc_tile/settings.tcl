# Charoite-XTC tile settings, by stage

# floorplan
# The width follows from the area and the rows. The top's floorplan comes to
# 1.46:1 at 724 rows and to 1.25:1 at 798 (26.946 um wide), but at 798 the
# paths from the north and south pins across the tile's height missed setup at
# SS by 14 to 42 ps, so the tile keeps 724 rows for now.
set core_rows 724
set utilization 0.68

# Placement adds port buffers, scan_en's tree and repair, 16.5% of the area at
# the last run, so the core is sized for the placed design.
set placement_growth 1.165

# routing
set min_routing_layer M2
set max_routing_layer M5

# pins
set pin_regions {
  north 0 1 {clk x_en x_data[*] y_data[*] scan_en scan_in[*] scan_out[*]}
  south 0 1 {tap_load tap_data[*]}
}
# M7 over a tile has fewer tracks than its south edge has pins, so the top
# reaches the pins from its routing channels, on M3 and M5, each pin on its
# own track. Pins on every M5 track left the line ends of those wires in
# conflict, so the pins stand on M3 and M5 with a free track beside each:
# the south edge's 481 pins then take about 480 of 720 places. They are long
# enough for the top's vias to stagger along them. Of the corners only the
# first track is kept free, where the router's M4 via to the pin would leave
# the die.
set pin_hor_layers {M4}
set pin_ver_layers {M3 M5}
set pin_length 0.8
set pin_min_tracks 2
set pin_corner_avoidance 0.05

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# grid
# The M1 rails carry the drop, at 70 ohm/um, so the straps stand close: at
# 10.8 um a net dropped 4.7%, at 5.4 um 1.5%. A quarter of the pitch is a whole
# number of sites, so that every strap is centred on the site grid.
set rail_layer M1
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4
set rail_cuts 2

# scan
set scan_chains {clk *}
set scan_chain_limit 500
set scan_row_step 5

# placement
set port_buffer BUFx2_ASAP7_75t_L
set test_enables {scan_en}
set place_density 0.75

# clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew 15
set clock_wire_layers {M4 M5}
set clock_gate_sinks 24

# The clock gate copies hang on the scan enable's nets, which setup repair
# may rebuffer, so the design rules are repaired last with the enables freed.
set repair_enables_last 1

# Repair after the tree. Hold inside the tile reads some 5 ps worse in flat
# timing at the top than alone, so the tile keeps that much in hand.
set setup_margin 5
set hold_margin 6

# ECO on the routed design
set eco_setup_margin 0
set eco_hold_margin 4

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
