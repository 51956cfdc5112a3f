# CORE CLOCK
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
