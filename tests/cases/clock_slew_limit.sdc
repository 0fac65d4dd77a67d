# Functional clock with a limit on clock-path slew, which calls for a measurement on the layout
create_clock -name clk -period 704.2 [get_ports clk]
set_max_transition 60 -clock_path [get_clocks clk]
