# Resets and the clk-pclk crossings

# rst_n is asynchronous. It reaches the logic through its reset synchronizer, or directly in test mode,
# so it is bounded to one core period instead of being timed against a clock edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n has no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk and goes through its own synchronizer, so it is bounded the same way.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# presetn has no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports presetn]

# clk and pclk are asynchronous. Every path from pclk to clk ends on a two-flop synchronizer or on the
# holding register, which stays still while the apply request is open, so it is bounded to the faster period.
set crossing_bound [expr {min($core_period, $apb_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the two unrelated clocks is covered by the synchronizers and the apply handshake.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# From clk to pclk every path ends on a two-flop synchronizer or comes from the status send register,
# which stays still while the status request is open, so it gets the same bound.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the two unrelated clocks is covered by the synchronizers and the status handshake.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
