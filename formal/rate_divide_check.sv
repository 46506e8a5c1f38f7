module rate_divide_check #(
  parameter int MSB = 20,
  parameter int NEXT = 2,
  parameter bit WRONG = 1'b0
) (
  input logic clk,
  input logic start,
  input logic [20:0] divisor
);

  logic busy;
  logic [27:0] quotient;

  mrfc_rate_divide u_divide (
    .clk(clk),
    .reset(1'b0),
    .start(start),
    .divisor(divisor),
    .busy(busy),
    .quotient(quotient)
  );

  // Every register starts free, and the start in step 0 must overwrite all that the result depends on.
  logic [5:0] step = '0;
  logic [20:0] tiles;
  logic [32:0] dividend;
  logic [32:0] expected;

  always_ff @(posedge clk) begin
    if (step != 6'd63) begin
      step <= step + 6'd1;
    end
    if (start) begin
      tiles <= divisor;
    end
  end

  // RT = floor((2^32 - 1) / T)
  assign dividend = WRONG ? 33'h1_0000_0000 : 33'h0_ffff_ffff;
  assign expected = dividend / {12'b0, tiles};

  // one tile count range per task, split by its top bit and for large counts also by the next one
  always_comb begin
    assume (start == (step == 6'd0));
    if (start) begin
      assume ((divisor >> MSB) == 21'd1);
      if (NEXT < 2) begin
        assume (divisor[MSB-1] == 1'(NEXT));
      end
    end
  end

  always_comb begin
    if (step >= 6'd1 && step <= 6'd32) begin
      assert (busy);
    end
    if (step >= 6'd33) begin
      assert (!busy);
      assert (expected[32:28] == '0);
      assert (quotient == expected[27:0]);
    end
  end

endmodule
