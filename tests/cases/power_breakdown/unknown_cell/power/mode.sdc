create_clock -name clk -period 0.952 [get_ports {clk}]
