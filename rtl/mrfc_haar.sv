module mrfc_haar
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic hold,

  input  logic blk_valid,
  input  logic [1:0] blk_index,
  input  logic [159:0] blk_data,
  input  logic blk_plane,
  input  logic [8:0] blk_col,
  input  logic [10:0] blk_row,
  input  logic blk_row_first,
  input  logic blk_row_last,
  input  logic blk_frame_last,

  output logic grp_valid,
  output logic [1:0] grp_index,
  output logic [16*COEF_W-1:0] grp_coef,
  output logic grp_plane,
  output logic [8:0] grp_col,
  output logic [10:0] grp_row,
  output logic grp_row_first,
  output logic grp_row_last,
  output logic grp_frame_last
);

  localparam int TAG_W = 24;
  localparam int DETAIL_W = 11 + 11 + 12 + 4 * 11 + 4 * 11 + 4 * 12;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // pipeline control
  logic line_valid;
  logic column_valid;
  logic half_valid;
  logic block_valid;
  logic cross_valid;
  logic [1:0] line_index;
  logic [1:0] column_index;
  logic [1:0] half_index;
  logic [1:0] block_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      column_valid <= 1'b0;
      half_valid <= 1'b0;
      block_valid <= 1'b0;
      cross_valid <= 1'b0;
    end else if (!hold) begin
      line_valid <= blk_valid;
      column_valid <= line_valid;
      half_valid <= column_valid;
      block_valid <= half_valid;
      cross_valid <= block_valid && block_index == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      line_index <= blk_index;
      column_index <= line_index;
      half_index <= column_index;
      block_index <= half_index;
    end
  end

  // lines
  logic [3:0][1:0][9:0] line_low_next;
  logic [3:0][1:0][10:0] line_high_next;
  logic [3:0][1:0][9:0] line_low;
  logic [3:0][1:0][10:0] line_high;
  logic line_clk;

  for (genvar r = 0; r < 4; r++) begin : g_line
    for (genvar j = 0; j < 2; j++) begin : g_pair
      mrfc_lift #(
        .WIDTH(10),
        .SIGNED(1'b0)
      ) u_lift (
        .a(blk_data[40*r + 20*j +: 10]),
        .b(blk_data[40*r + 20*j + 10 +: 10]),
        .average(line_low_next[r][j]),
        .difference(line_high_next[r][j])
      );
    end
  end

  mrfc_clock_gate u_line_gate (
    .clk(clk),
    .enable(blk_valid && !hold),
    .test_enable(test_enable),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_low <= line_low_next;
    line_high <= line_high_next;
  end

  // columns
  logic [1:0][1:0][9:0] ll_next;
  logic [1:0][1:0][10:0] lh_next;
  logic [1:0][1:0][10:0] hl_next;
  logic [1:0][1:0][11:0] hh_next;
  logic [1:0][1:0][9:0] column_ll;
  logic [1:0][1:0][10:0] column_lh;
  logic [1:0][1:0][10:0] column_hl;
  logic [1:0][1:0][11:0] column_hh;
  logic column_clk;

  for (genvar i = 0; i < 2; i++) begin : g_column
    for (genvar j = 0; j < 2; j++) begin : g_pair
      mrfc_lift #(
        .WIDTH(10),
        .SIGNED(1'b0)
      ) u_low (
        .a(line_low[2*i][j]),
        .b(line_low[2*i + 1][j]),
        .average(ll_next[i][j]),
        .difference(lh_next[i][j])
      );

      mrfc_lift #(
        .WIDTH(11),
        .SIGNED(1'b1)
      ) u_high (
        .a(line_high[2*i][j]),
        .b(line_high[2*i + 1][j]),
        .average(hl_next[i][j]),
        .difference(hh_next[i][j])
      );
    end
  end

  mrfc_clock_gate u_column_gate (
    .clk(clk),
    .enable(line_valid && !hold),
    .test_enable(test_enable),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_ll <= ll_next;
    column_lh <= lh_next;
    column_hl <= hl_next;
    column_hh <= hh_next;
  end

  // second level, lines of LL
  logic [1:0][9:0] half_a_next;
  logic [1:0][10:0] half_b_next;
  logic [1:0][9:0] half_a;
  logic [1:0][10:0] half_b;
  logic [1:0][1:0][10:0] half_lh;
  logic [1:0][1:0][10:0] half_hl;
  logic [1:0][1:0][11:0] half_hh;
  logic half_clk;

  for (genvar i = 0; i < 2; i++) begin : g_half
    mrfc_lift #(
      .WIDTH(10),
      .SIGNED(1'b0)
    ) u_lift (
      .a(column_ll[i][0]),
      .b(column_ll[i][1]),
      .average(half_a_next[i]),
      .difference(half_b_next[i])
    );
  end

  mrfc_clock_gate u_half_gate (
    .clk(clk),
    .enable(column_valid && !hold),
    .test_enable(test_enable),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_a <= half_a_next;
    half_b <= half_b_next;
    half_lh <= column_lh;
    half_hl <= column_hl;
    half_hh <= column_hh;
  end

  // second level, columns
  logic [9:0] dc_next;
  logic [10:0] v_next;
  logic [10:0] u_next;
  logic [11:0] d_next;
  logic [9:0] block_dc;
  logic [DETAIL_W-1:0] block_detail;
  logic block_clk;

  mrfc_lift #(
    .WIDTH(10),
    .SIGNED(1'b0)
  ) u_second_low (
    .a(half_a[0]),
    .b(half_a[1]),
    .average(dc_next),
    .difference(v_next)
  );

  mrfc_lift #(
    .WIDTH(11),
    .SIGNED(1'b1)
  ) u_second_high (
    .a(half_b[0]),
    .b(half_b[1]),
    .average(u_next),
    .difference(d_next)
  );

  mrfc_clock_gate u_block_gate (
    .clk(clk),
    .enable(half_valid && !hold),
    .test_enable(test_enable),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_dc <= dc_next;
    block_detail <= {half_hh, half_lh, half_hl, d_next, v_next, u_next};
  end

  // one slot per block of the tile
  logic [3:0][DETAIL_W-1:0] slot_detail;

  for (genvar b = 0; b < 4; b++) begin : g_slot
    logic slot_clk;
    logic [DETAIL_W-1:0] detail;

    mrfc_clock_gate u_gate (
      .clk(clk),
      .enable(block_valid && block_index == 2'(b) && !hold),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      detail <= block_detail;
    end

    assign slot_detail[b] = detail;
  end

  // DC terms across the tile
  logic [9:0] dc_first;
  logic [9:0] dc_third;
  logic [9:0] pair01_average;
  logic [10:0] pair01_difference;
  logic [9:0] pair23_average;
  logic [10:0] pair23_difference;
  logic [9:0] pair01_average_next;
  logic [10:0] pair01_difference_next;
  logic [9:0] pair23_average_next;
  logic [10:0] pair23_difference_next;
  logic [9:0] tile_average;
  logic [10:0] tile_difference;

  mrfc_lift #(
    .WIDTH(10),
    .SIGNED(1'b0)
  ) u_pair01 (
    .a(dc_first),
    .b(block_dc),
    .average(pair01_average_next),
    .difference(pair01_difference_next)
  );

  mrfc_lift #(
    .WIDTH(10),
    .SIGNED(1'b0)
  ) u_pair23 (
    .a(dc_third),
    .b(block_dc),
    .average(pair23_average_next),
    .difference(pair23_difference_next)
  );

  mrfc_lift #(
    .WIDTH(10),
    .SIGNED(1'b0)
  ) u_tile (
    .a(pair01_average),
    .b(pair23_average),
    .average(tile_average),
    .difference(tile_difference)
  );

  always_ff @(posedge clk) begin
    if (block_valid && !hold) begin
      case (block_index)
        2'd0: begin
          dc_first <= block_dc;
        end
        2'd1: begin
          pair01_average <= pair01_average_next;
          pair01_difference <= pair01_difference_next;
        end
        2'd2: begin
          dc_third <= block_dc;
        end
        default: begin
          pair23_average <= pair23_average_next;
          pair23_difference <= pair23_difference_next;
        end
      endcase
    end
  end

  // tile tag, taken with the last block and moved on before the next tile can replace it
  logic [TAG_W-1:0] tag_in;
  logic [TAG_W-1:0] tag_mid;

  always_ff @(posedge clk) begin
    if (blk_valid && blk_index == 2'd3 && !hold) begin
      tag_in <= {blk_plane, blk_col, blk_row, blk_row_first, blk_row_last, blk_frame_last};
    end
    if (half_valid && half_index == 2'd3 && !hold) begin
      tag_mid <= tag_in;
    end
  end

  // group output
  logic emit;
  logic [1:0] emit_index;
  logic [10:0] tile_edge;
  logic [10:0] pair01_edge;
  logic [10:0] pair23_edge;
  logic [DETAIL_W-1:0] detail;
  logic [COEF_W-1:0] position0;
  logic out_clk;

  assign emit = cross_valid || (grp_valid && grp_index != 2'd3);
  assign emit_index = cross_valid ? 2'd0 : grp_index + 2'd1;
  assign detail = slot_detail[emit_index];

  always_comb begin
    case (emit_index)
      2'd0: position0 = {2'b00, tile_average};
      2'd1: position0 = {tile_edge[10], tile_edge};
      2'd2: position0 = {pair01_edge[10], pair01_edge};
      default: position0 = {pair23_edge[10], pair23_edge};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grp_valid <= 1'b0;
      grp_index <= 2'd0;
    end else if (!hold) begin
      grp_valid <= emit;
      grp_index <= emit_index;
    end
  end

  // the differences wait here because the next tile rewrites the pair registers during groups 1 to 3
  always_ff @(posedge clk) begin
    if (cross_valid && !hold) begin
      tile_edge <= tile_difference;
      pair01_edge <= pair01_difference;
      pair23_edge <= pair23_difference;
    end
  end

  mrfc_clock_gate u_out_gate (
    .clk(clk),
    .enable(emit && !hold),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  // positions 1 to 15 are U, V, D, then HL, LH and HH in block order
  always_ff @(posedge out_clk) begin
    grp_coef[0 +: COEF_W] <= position0;
    grp_coef[1*COEF_W +: COEF_W] <= {detail[10], detail[10:0]};
    grp_coef[2*COEF_W +: COEF_W] <= {detail[21], detail[21:11]};
    grp_coef[3*COEF_W +: COEF_W] <= detail[33:22];
    grp_coef[4*COEF_W +: COEF_W] <= {detail[44], detail[44:34]};
    grp_coef[5*COEF_W +: COEF_W] <= {detail[55], detail[55:45]};
    grp_coef[6*COEF_W +: COEF_W] <= {detail[66], detail[66:56]};
    grp_coef[7*COEF_W +: COEF_W] <= {detail[77], detail[77:67]};
    grp_coef[8*COEF_W +: COEF_W] <= {detail[88], detail[88:78]};
    grp_coef[9*COEF_W +: COEF_W] <= {detail[99], detail[99:89]};
    grp_coef[10*COEF_W +: COEF_W] <= {detail[110], detail[110:100]};
    grp_coef[11*COEF_W +: COEF_W] <= {detail[121], detail[121:111]};
    grp_coef[12*COEF_W +: COEF_W] <= detail[133:122];
    grp_coef[13*COEF_W +: COEF_W] <= detail[145:134];
    grp_coef[14*COEF_W +: COEF_W] <= detail[157:146];
    grp_coef[15*COEF_W +: COEF_W] <= detail[169:158];
    if (cross_valid) begin
      {grp_plane, grp_col, grp_row, grp_row_first, grp_row_last, grp_frame_last} <= tag_mid;
    end
  end

endmodule
