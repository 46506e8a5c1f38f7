module mrfc_rate_divide (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic [20:0] divisor,
  output logic busy,
  output logic [27:0] quotient
);

  // (2^32 - 1) / divisor, one quotient bit a cycle; the dividend is all ones
  logic [20:0] remainder;
  logic [20:0] divisor_held;
  logic [4:0] count;
  // bit 21 of the trial is zero whenever the subtraction does not borrow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */

  assign trial = {1'b0, remainder, 1'b1} - {2'b0, divisor_held};

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && count == 5'd31) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      divisor_held <= divisor;
      count <= '0;
    end else if (busy) begin
      remainder <= trial[22] ? {remainder[19:0], 1'b1} : trial[20:0];
      quotient <= {quotient[26:0], !trial[22]};
      count <= count + 5'd1;
    end
  end

endmodule
