# a bound on a port that the design does not have
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_async_n]
