create_clock -name core_clk -period 8.695 [get_ports clk]
