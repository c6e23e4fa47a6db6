create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {scan_in[0]}]
set_output_delay 0 -clock clk [get_ports y]
