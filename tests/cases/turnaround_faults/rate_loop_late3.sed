# The row's rate loop starts 3 cycles after the last choice has been seen, and TURN_MAX starts
# counting when the loop starts instead of at the last choice, so it reads 3 cycles less than the
# turnaround of 11 cycles, one over the specification's bound.
s/^  assign loop_start = (job_state == JOB_READY) & (first_pending | turn_pending);$/  logic [2:0] turn_delay;\n  always_ff @(posedge clk) turn_delay <= {turn_delay[1:0], turn_pending};\n  assign loop_start = (job_state == JOB_READY) \& (first_pending | (turn_pending \& turn_delay[2]));/
s/^    end else if (choice_valid && choice_row_last && !choice_frame_last) begin$/    end else if (loop_start \&\& turn_pending) begin/
