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
set_input_delay {*}$outside -max 384 [get_ports {x_en x_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {x_en x_data[*]}]

# live taps from the tap control
set_input_delay {*}$outside -max 384 [get_ports {tap_load tap_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tap_load tap_data[*]}]

# output phase to the collector
set_output_delay {*}$outside -max 384 [get_ports {y_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {y_data[*]}]

# test
set_input_delay {*}$outside -max 384 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 384 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
