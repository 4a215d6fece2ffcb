# Route check's bad case in the shift mode, timed alike (ps, fF)

create_clock -name clk -period 50
set_input_delay -clock clk 10 [get_ports a]
set_output_delay -clock clk 40 [get_ports y]
