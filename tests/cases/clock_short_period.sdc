# Core clock at 300 ps, where 5% of the period is less than the built tree's skew
create_clock -name clk -period 300 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_propagated_clock [all_clocks]
