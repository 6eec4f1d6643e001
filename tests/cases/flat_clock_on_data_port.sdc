# clk_core is defined on a data input, so no register is clocked by it
create_clock -name clk_core -period 13.333 [get_ports smp_win]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
