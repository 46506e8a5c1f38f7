# test_mode tied low at every cell input, so the netlist loses its bypass
s/\(\.[A-Z0-9]*\)(test_mode)/\1(1'b0)/g
