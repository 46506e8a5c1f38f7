# an AXI output left without its budget
unset_output_delay -clock [get_clocks clk] [get_ports axi_wlast]
