# Charoite-XTC tile, scan shift at 200 MHz (ps, fF)

source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 19 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# The scan enable is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set outside [at_mean_arrival clk]

# every port, on the tester's budget
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]

# The samples and taps come straight from flops of the top in shift as well,
# so their earliest arrival is a flop's clock-to-output at FF.
set_input_delay {*}$outside -min 25 [get_ports {x_en x_data[*] tap_load tap_data[*]}]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
