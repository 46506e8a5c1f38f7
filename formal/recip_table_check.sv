module recip_table_check #(
  parameter bit WRONG = 1'b0
) (
  input logic [8:0] index
);

  logic [16:0] recip;
  logic [26:0] normalized;
  logic [26:0] expected;

  mrfc_recip_table u_table (
    .index(index),
    .recip(recip)
  );

  // RW = floor(2^26 / (n + 1)) with n = 512 + index
  assign normalized = 27'd512 + 27'(index);
  assign expected = 27'h400_0000 / (WRONG ? normalized : normalized + 27'd1);

  always_comb begin
    assert ({10'b0, recip} == expected);
  end

endmodule
