# apb crossing
# pclk and clk_line are asynchronous, and every path between them ends on a two-stage synchronizer or on a register
# that the handshake holds stable, so it is bounded to one clk_line period and has no hold check.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_line]
set_max_delay $line_period -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks pclk]

# asynchronous resets
# rst_line_n and presetn are asserted at any time and released through reset synchronizers,
# so they are bounded like a crossing and have no hold check.
set_max_delay $line_period -ignore_clock_latency -from [get_ports {rst_line_n presetn}]
set_false_path -hold -from [get_ports {rst_line_n presetn}]
