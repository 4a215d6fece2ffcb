# Charoite-XTC tile, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 640 [get_ports clk]
set_clock_uncertainty -setup 19 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# The scan enable is low in normal operation, which also holds the clock
# gates' test enables open to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set outside [at_mean_arrival clk]

# samples and valid from the feeders
# Every input of the tile comes straight from a flop of the top, so its
# earliest arrival is a flop's clock-to-output at FF (about 25 ps), not zero.
set_input_delay {*}$outside -max 384 [get_ports {x_en x_data[*]}]
set_input_delay {*}$outside -min 25 [get_ports {x_en x_data[*]}]

# live taps from the tap control
# The taps and their load leave flops in the top's south strip, which reach the
# tiles' south edge with over 40 ps to spare, while inside the tile they spread
# over its whole height (tap_load to every copy of the tap clock gate). The
# split of the cycle gives the tile the larger share.
set_input_delay {*}$outside -max 280 [get_ports {tap_load}]
set_input_delay {*}$outside -max 350 [get_ports {tap_data[*]}]
set_input_delay {*}$outside -min 25 [get_ports {tap_load tap_data[*]}]

# output phase to the collector
# R_out is one flop away in the north strip, with over 120 ps to spare.
set_output_delay {*}$outside -max 300 [get_ports {y_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {y_data[*]}]

# test
set_input_delay {*}$outside -max 384 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 384 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
