# The row's rate loop starts 5 cycles after the last choice has been seen, as five more pipeline
# stages in the loop would make it, and TURN_MAX starts counting when the loop starts instead of at
# the last choice, so it reads as before while the turnaround is 13 cycles.
s/^  assign loop_start = (job_state == JOB_READY) & (first_pending | turn_pending);$/  logic [4:0] turn_delay;\n  always_ff @(posedge clk) turn_delay <= {turn_delay[3:0], turn_pending};\n  assign loop_start = (job_state == JOB_READY) \& (first_pending | (turn_pending \& turn_delay[4]));/
s/^    end else if (choice_valid && choice_row_last && !choice_frame_last) begin$/    end else if (loop_start \&\& turn_pending) begin/
