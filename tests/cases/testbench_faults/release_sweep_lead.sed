# the frst_n release sweep of the released testbench: a fixed 60-cycle lead, which gives a negative
# delay below a clk period of 0.9317 ns, so test=resets stops with "Missed a time slot?"
s/while (cycle < response_until - 64'(lead))/while (cycle < response_until - 64'd60)/
s/#(real'(lead) \* clk_period + release_ns - 40.0)/#(60.0 * clk_period + release_ns - 40.0)/
