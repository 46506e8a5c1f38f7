module carry_save_check #(
  parameter int ROWS = 12,
  parameter int WIDTH = 4,
  parameter bit WRONG = 1'b0
) (
  input logic [ROWS*WIDTH-1:0] rows
);

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] total;

  mrfc_carry_save #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_rows (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  always_comb begin
    total = '0;
    for (int r = 0; r < ROWS - int'(WRONG); r++) begin
      total = total + rows[WIDTH*r +: WIDTH];
    end
    assert (sum + carry == total);
  end

endmodule
