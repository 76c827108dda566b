create_clock -name clk_reg -period 50 [get_ports clk_reg]
