# scan_in moves only while scan_en is high, so in this mode it is a static input with a bound instead of a budget
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]

# a static input has no hold relation to either clock
set_false_path -hold -from [get_ports {scan_in[*]}]

# scan_out is read only while shifting, so here it is bounded like a static output
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

# a static output has no hold relation to either clock
set_false_path -hold -to [get_ports {scan_out[*]}]
