module rate_multiply_check #(
  parameter bit WRONG = 1'b0
) (
  input logic clk,
  input logic reset,
  input logic start,
  input logic [31:0] multiplicand,
  input logic [27:0] multiplier
);

  logic busy;
  logic [59:0] product;

  mrfc_rate_multiply u_multiply (
    .clk(clk),
    .reset(reset),
    .start(start),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .busy(busy),
    .product(product)
  );

  // reference product, one partial product of S * RT added per cycle
  logic first = 1'b1;
  logic started = 1'b0;
  logic [5:0] cycles;
  logic [4:0] taken;
  logic [59:0] partial;
  logic [27:0] bits;
  logic [59:0] expected;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (reset) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
    if (start) begin
      cycles <= '0;
      taken <= '0;
      partial <= {28'b0, multiplicand};
      bits <= multiplier;
      expected <= '0;
    end else begin
      if (cycles != 6'd63) begin
        cycles <= cycles + 6'd1;
      end
      if (taken != 5'd28) begin
        taken <= taken + 5'd1;
        partial <= partial << 1;
        bits <= bits >> 1;
        expected <= expected + (bits[0] ? partial : 60'd0) + 60'(WRONG && taken == 5'd0);
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // result and latency
  always_comb begin
    if (!first && !reset && started) begin
      assert (busy == (cycles < 6'd32));
      assert (taken == ((cycles < 6'd28) ? 5'(cycles) : 5'd28));
      if (!busy) begin
        assert (product == expected);
      end
    end
    if (!first && !reset && !started) begin
      assert (!busy);
    end
  end

  // accumulation and carry resolution, against the reference
  always_comb begin
    if (!first && !reset && busy && !u_multiply.resolving) begin
      assert (cycles < 6'd28);
      assert (u_multiply.count == 5'(cycles));
      assert (taken == 5'(cycles));
      assert (u_multiply.addend == partial);
      assert (u_multiply.remaining == bits);
      assert (u_multiply.chunk_carry == 1'b0);
      assert (u_multiply.sum + u_multiply.carry == expected);
    end
    if (!first && !reset && busy && u_multiply.resolving) begin
      assert (cycles >= 6'd28 && cycles < 6'd32);
      assert (u_multiply.count == 5'(cycles - 6'd28));
      assert (taken == 5'd28);
      case (u_multiply.count)
        5'd0: assert (u_multiply.sum + u_multiply.carry == expected && !u_multiply.chunk_carry);
        5'd1: assert ({u_multiply.sum[44:0] + u_multiply.carry[44:0] + 45'(u_multiply.chunk_carry), product[59:45]} == expected);
        5'd2: assert ({u_multiply.sum[29:0] + u_multiply.carry[29:0] + 30'(u_multiply.chunk_carry), product[59:30]} == expected);
        default: assert ({u_multiply.sum[14:0] + u_multiply.carry[14:0] + 15'(u_multiply.chunk_carry), product[59:15]} == expected);
      endcase
    end
  end

endmodule
