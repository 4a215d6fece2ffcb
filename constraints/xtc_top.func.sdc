# Charoite-XTC top level, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 640 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 19 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# mode
# Scan and test mode are off in normal operation, which holds the clock gates'
# test enables low and the SRAMs enabled.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# samples in, west
set_input_delay {*}$compute -max 256 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {in_valid in_data[*]}]

# samples out, east
set_output_delay {*}$compute -max 288 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$compute -min 0 [get_ports {out_valid out_data[*]}]

# monitor feedback, south
set_input_delay {*}$compute -max 352 [get_ports {fb_valid fb_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {fb_valid fb_data[*]}]

# receive pass-through, north to south
set_input_delay {*}$compute -max 320 [get_ports {rx_in[*]}]
set_input_delay {*}$compute -min 0 [get_ports {rx_in[*]}]
set_output_delay {*}$compute -max 320 [get_ports {rx_out[*]}]
set_output_delay {*}$compute -min 0 [get_ports {rx_out[*]}]

# register port on cfg_clk
set_input_delay {*}$config -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata[*]}]

# test
# The top's first own chain, after the tiles' 48, shifts on cfg_clk, so its
# ports count from that clock.
set compute_scan_in {}
set compute_scan_out {}
# Some readers escape the brackets of bus bits in port names, so the names
# are compared with the escapes taken out.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [string map {\\ {}} [get_name $port]]
  if {$name in {scan_in[48] scan_out[48]}} {
    continue
  }
  if {[string match scan_in* $name]} {
    lappend compute_scan_in $port
  } else {
    lappend compute_scan_out $port
  }
}
set_input_delay {*}$compute -max 100 [get_ports {scan_en test_mode}]
set_input_delay {*}$compute -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$compute -max 100 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 100 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$config -max 100 [get_ports {scan_in[48]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[48]}]
set_output_delay {*}$config -max 100 [get_ports {scan_out[48]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[48]}]

# resets
set_input_delay {*}$compute -max 0 [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]
set_input_delay {*}$config -max 0 [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# The resets are asynchronous and enter through two-flop synchronizers, so
# their paths keep a bound of one compute cycle and no hold check.
set_max_delay 640 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clock crossings
# The request, seen and acknowledge levels end on synchronizers' first stages.
# The held request and the read data are stable from before their level rises
# until the handshake closes, so they are used a cycle or more after they
# settle. Each path keeps a bound of one compute cycle and no hold check.
set_max_delay 640 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 640 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
