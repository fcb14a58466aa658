create_clock -name clk -period 1176.47 [get_ports clk]

set_false_path -from [get_ports rst_n]
