# The row's rate loop starts 2 cycles after the last choice has been seen, as two added pipeline
# stages in the loop would make it: a turnaround of 10 cycles, which the specification allows, so
# every run must pass.
s/^  assign loop_start = (job_state == JOB_READY) & (first_pending | turn_pending);$/  logic [1:0] turn_delay;\n  always_ff @(posedge clk) turn_delay <= {turn_delay[0], turn_pending};\n  assign loop_start = (job_state == JOB_READY) \& (first_pending | (turn_pending \& turn_delay[1]));/
