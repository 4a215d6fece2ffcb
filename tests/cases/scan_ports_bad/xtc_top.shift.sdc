# Top-level shift constraints from before chain 48's scan ports moved to cfg_clk, kept as a failing input (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 19 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# mode
# The chains shift with the test mode on, which also holds the SRAMs disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set compute [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# every port on the tester's budget, the register port on cfg_clk
set compute_inputs [get_ports {rst_n in_valid in_data[*] fb_valid fb_data[*] rx_in[*] scan_en test_mode scan_in[*]}]
set compute_outputs [get_ports {out_valid out_data[*] rx_out[*] scan_out[*]}]
set config_inputs [get_ports {cfg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set config_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$compute -max 2000 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 2000 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs
set_input_delay {*}$config -max 2000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 2000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# The resets are asynchronous and enter through two-flop synchronizers, so
# their paths keep a bound of one shift cycle and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clock crossings
# Every path between clk and cfg_clk ends on a synchronizer's first stage, and
# no chain crosses, so each keeps a bound of one shift cycle and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
