create_clock -name clk -period 1176.47 [get_ports {clk}]
set_input_delay 470 -clock [get_clocks {clk}] [get_ports {rack3_valid}]
