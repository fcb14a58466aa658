create_clock -name clk -period 400 [get_ports clk]
set_input_delay 80 -clock clk [get_ports {scan_en scan_in event clear sel a b}]
set_output_delay 80 -clock clk [get_ports {rdata y scan_out}]
