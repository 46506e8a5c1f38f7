module mrfc_rate_multiply (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic [31:0] multiplicand,
  input  logic [27:0] multiplier,
  output logic busy,
  output logic [59:0] product
);

  // carry-save accumulation, one multiplier bit a cycle, then the carries
  // are resolved 15 bits a cycle
  logic [59:0] sum;
  logic [59:0] carry;
  logic [59:0] addend;
  logic [27:0] remaining;
  logic [4:0] count;
  logic resolving;
  logic chunk_carry;
  logic [59:0] selected;
  logic [15:0] chunk;

  assign selected = remaining[0] ? addend : '0;
  assign chunk = {1'b0, sum[14:0]} + {1'b0, carry[14:0]} + {15'b0, chunk_carry};

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && resolving && count == 5'd3) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sum <= '0;
      carry <= '0;
      addend <= {28'b0, multiplicand};
      remaining <= multiplier;
      count <= '0;
      resolving <= 1'b0;
      chunk_carry <= 1'b0;
    end else if (busy && !resolving) begin
      sum <= sum ^ carry ^ selected;
      carry <= ((sum & carry) | (sum & selected) | (carry & selected)) << 1;
      addend <= addend << 1;
      remaining <= remaining >> 1;
      count <= (count == 5'd27) ? 5'd0 : count + 5'd1;
      resolving <= (count == 5'd27);
    end else if (busy) begin
      product <= {chunk[14:0], product[59:15]};
      sum <= sum >> 15;
      carry <= carry >> 15;
      chunk_carry <= chunk[15];
      count <= count + 5'd1;
    end
  end

endmodule
