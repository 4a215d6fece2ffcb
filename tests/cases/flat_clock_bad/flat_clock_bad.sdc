# Clock and port budgets of the flat timing check's clock tree case (ps, fF)

source /opt/signoff/sdc.tcl

create_clock -name clk -period 1000 [get_ports clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 100 [get_ports a]
set_input_delay {*}$outside -min 50 [get_ports a]
set_output_delay {*}$outside -max 100 [get_ports y]
set_output_delay {*}$outside -min 0 [get_ports y]
