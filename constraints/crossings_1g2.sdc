# clk and fclk are asynchronous. Every crossing lands in a synchronizer or a held word in u_regs, and the bound
# keeps its wire short, so the first stage gets nearly a whole core cycle to settle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk]

# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]

# fclk to clk is asynchronous, bounded to one clk period for the same reason
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]

# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
