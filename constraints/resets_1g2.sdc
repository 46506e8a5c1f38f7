# rst_n is asserted asynchronously and released through u_core_reset, so it has no clock.
# The bound keeps its wire into the synchronizer short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# the asynchronous reset has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# frst_n is the same for u_fabric_reset on fclk, under the same bound as every asynchronous input
set_max_delay $core_period -ignore_clock_latency -from [get_ports frst_n]

# the asynchronous reset has no hold relation to fclk
set_false_path -hold -from [get_ports frst_n]
