create_clock -name clk_line -period 40.0 [get_ports clk_line]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
