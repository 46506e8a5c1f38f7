module mrfc_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int l = 0; l < 32; l++) begin
      if (rows_at(l) > 2) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // rows beyond a level's count are tied to zero and left unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS] /* verilator split_var */;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign level_rows[0][r] = rows[WIDTH*r +: WIDTH];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = reduced(COUNT);

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_rows[l][3*g];
      assign b = level_rows[l][3*g+1];
      assign c = level_rows[l][3*g+2];
      assign level_rows[l+1][2*g] = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_rows[l+1][r-GROUPS] = level_rows[l][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign level_rows[l+1][r] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
