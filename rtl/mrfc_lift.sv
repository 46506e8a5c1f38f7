module mrfc_lift #(
  parameter int WIDTH = 10,
  parameter bit SIGNED = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] average,
  output logic [WIDTH:0] difference
);

  logic signed [WIDTH:0] a_wide;
  logic signed [WIDTH:0] b_wide;

  assign a_wide = {SIGNED & a[WIDTH-1], a};
  assign b_wide = {SIGNED & b[WIDTH-1], b};

  // the average is taken from the sum rather than from b + (d >>> 1), which gives the same floor and keeps one adder level
  assign difference = a_wide - b_wide;
  assign average = WIDTH'((a_wide + b_wide) >>> 1);

endmodule
