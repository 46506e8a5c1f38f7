module haar_miter
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic blk_valid,
  input  logic [1:0] blk_index,
  input  logic [159:0] blk_data,
  input  logic blk_plane,
  input  logic [8:0] blk_col,
  input  logic [10:0] blk_row,
  input  logic blk_row_first,
  input  logic blk_row_last,
  input  logic blk_frame_last
);

  logic gold_grp_valid;
  logic [1:0] gold_grp_index;
  logic [16*COEF_W-1:0] gold_grp_coef;
  logic gold_grp_plane;
  logic [8:0] gold_grp_col;
  logic [10:0] gold_grp_row;
  logic gold_grp_row_first;
  logic gold_grp_row_last;
  logic gold_grp_frame_last;
  logic mutant_grp_valid;
  logic [1:0] mutant_grp_index;
  logic [16*COEF_W-1:0] mutant_grp_coef;
  logic mutant_grp_plane;
  logic [8:0] mutant_grp_col;
  logic [10:0] mutant_grp_row;
  logic mutant_grp_row_first;
  logic mutant_grp_row_last;
  logic mutant_grp_frame_last;

  mrfc_haar u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .hold(hold),
    .blk_valid(blk_valid),
    .blk_index(blk_index),
    .blk_data(blk_data),
    .blk_plane(blk_plane),
    .blk_col(blk_col),
    .blk_row(blk_row),
    .blk_row_first(blk_row_first),
    .blk_row_last(blk_row_last),
    .blk_frame_last(blk_frame_last),
    .grp_valid(gold_grp_valid),
    .grp_index(gold_grp_index),
    .grp_coef(gold_grp_coef),
    .grp_plane(gold_grp_plane),
    .grp_col(gold_grp_col),
    .grp_row(gold_grp_row),
    .grp_row_first(gold_grp_row_first),
    .grp_row_last(gold_grp_row_last),
    .grp_frame_last(gold_grp_frame_last)
  );

  mrfc_haar_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .hold(hold),
    .blk_valid(blk_valid),
    .blk_index(blk_index),
    .blk_data(blk_data),
    .blk_plane(blk_plane),
    .blk_col(blk_col),
    .blk_row(blk_row),
    .blk_row_first(blk_row_first),
    .blk_row_last(blk_row_last),
    .blk_frame_last(blk_frame_last),
    .grp_valid(mutant_grp_valid),
    .grp_index(mutant_grp_index),
    .grp_coef(mutant_grp_coef),
    .grp_plane(mutant_grp_plane),
    .grp_col(mutant_grp_col),
    .grp_row(mutant_grp_row),
    .grp_row_first(mutant_grp_row_first),
    .grp_row_last(mutant_grp_row_last),
    .grp_frame_last(mutant_grp_frame_last)
  );

  // gather to Haar: a tile's blocks in index order with one tag, and none while the stage is in reset
  logic [1:0] next_index;
  logic [22:0] block_tag;
  logic [22:0] tile_tag;

  assign block_tag = {blk_plane, blk_col, blk_row, blk_row_first, blk_row_last, blk_frame_last};

  always_ff @(posedge clk) begin
    if (u_gold.reset) begin
      next_index <= '0;
    end else if (blk_valid && !hold) begin
      next_index <= next_index + 2'd1;
    end
    if (blk_valid && !hold && blk_index == 2'd0) begin
      tile_tag <= block_tag;
    end
  end

  always_comb begin
    if (u_gold.reset) begin
      assume (!blk_valid);
    end
    if (blk_valid) begin
      assume (blk_index == next_index);
    end
    if (blk_valid && blk_index != 2'd0) begin
      assume (block_tag == tile_tag);
    end
  end

  // both copies start from the same state and are compared from the first edge in reset
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b1;
    end
  end

  always_comb begin
    if (!settled) begin
      assume (!rst_n);
    end
    if (settled) begin
      assert (gold_grp_valid == mutant_grp_valid);
      assert (gold_grp_index == mutant_grp_index);
      assert (gold_grp_coef == mutant_grp_coef);
      assert (gold_grp_plane == mutant_grp_plane);
      assert (gold_grp_col == mutant_grp_col);
      assert (gold_grp_row == mutant_grp_row);
      assert (gold_grp_row_first == mutant_grp_row_first);
      assert (gold_grp_row_last == mutant_grp_row_last);
      assert (gold_grp_frame_last == mutant_grp_frame_last);
    end
  end

endmodule
