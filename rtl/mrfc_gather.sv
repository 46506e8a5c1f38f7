module mrfc_gather
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic hold,

  input  logic smp_valid,
  output logic smp_ready,
  input  logic [159:0] smp_data,
  input  logic smp_plane,
  input  logic [8:0] smp_tile_x,
  input  logic [10:0] smp_tile_y,
  input  logic smp_row_end,

  input  logic frame_start,
  input  logic [8:0] cfg_width0,
  input  logic [10:0] cfg_height0,
  input  logic [8:0] cfg_width1,
  input  logic [10:0] cfg_height1,
  input  logic [1:0] cfg_ratio,

  output logic blk_valid,
  output logic [1:0] blk_index,
  output logic [159:0] blk_data,
  output logic blk_plane,
  output logic [8:0] blk_col,
  output logic [10:0] blk_row,
  output logic blk_row_first,
  output logic blk_row_last,
  output logic blk_frame_last,

  output logic st_sideband,
  output logic st_discard
);

  localparam int TAG_W = 26;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // position of the next block
  logic in_frame;
  logic [1:0] index;
  logic plane;
  logic [8:0] col;
  logic [8:0] col_last;
  logic [10:0] row0;
  logic [10:0] row1;
  logic [10:0] rows_left0;
  logic [10:0] rows_left1;
  logic [1:0] ratio_count;

  logic [10:0] row;
  logic row_first;
  logic row_last;
  logic tile_done;
  logic plane0_out;
  logic plane1_out;
  logic final_row;
  logic ratio_reached;
  logic next_plane;
  logic [TAG_W-1:0] tag;

  assign row = plane ? row1 : row0;
  assign row_first = col == 9'd0;
  assign row_last = col == col_last;
  assign tile_done = index == 2'd3;

  // planes without rows once the current row is done
  assign plane0_out = plane ? rows_left0 == 11'd0 : rows_left0 == 11'd1;
  assign plane1_out = plane ? rows_left1 == 11'd1 : rows_left1 == 11'd0;
  assign final_row = plane0_out && plane1_out;

  // row order
  assign ratio_reached = 2'(ratio_count + 2'd1) == cfg_ratio;
  assign next_plane = plane0_out || (!plane1_out && !plane && ratio_reached);

  assign tag = {index, plane, col, row, row_first, row_last, row_last && final_row};

  // handshake
  logic accept;
  logic push;
  logic row_done;
  logic in_frame_next;

  assign accept = smp_valid && smp_ready;
  assign push = accept && in_frame;
  assign row_done = push && tile_done && row_last;
  assign in_frame_next = frame_start || (in_frame && !(row_done && final_row));

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
    end
  end

  // position counters
  always_ff @(posedge clk) begin
    if (reset) begin
      index <= 2'd0;
      col <= 9'd0;
      plane <= 1'b0;
      row0 <= 11'd0;
      row1 <= 11'd0;
      rows_left0 <= 11'd0;
      rows_left1 <= 11'd0;
      ratio_count <= 2'd0;
      col_last <= 9'd0;
    end else if (frame_start) begin
      index <= 2'd0;
      col <= 9'd0;
      plane <= 1'b0;
      row0 <= 11'd0;
      row1 <= 11'd0;
      rows_left0 <= cfg_height0;
      rows_left1 <= cfg_height1;
      ratio_count <= 2'd0;
      col_last <= cfg_width0 - 9'd1;
    end else if (push) begin
      index <= index + 2'd1;
      if (tile_done) begin
        col <= row_last ? 9'd0 : col + 9'd1;
      end
      if (row_done) begin
        plane <= next_plane;
        col_last <= next_plane ? cfg_width1 - 9'd1 : cfg_width0 - 9'd1;
        if (plane) begin
          row1 <= row1 + 11'd1;
          rows_left1 <= rows_left1 - 11'd1;
          ratio_count <= 2'd0;
        end else begin
          row0 <= row0 + 11'd1;
          rows_left0 <= rows_left0 - 11'd1;
          ratio_count <= ratio_count + 2'd1;
        end
      end
    end
  end

  // sideband check and status
  logic expect_row_end;
  logic mismatch;

  assign expect_row_end = tile_done && row_last;
  assign mismatch = smp_plane != plane || smp_tile_x != col || smp_tile_y != row || smp_row_end != expect_row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      st_sideband <= 1'b0;
      st_discard <= 1'b0;
    end else begin
      st_sideband <= push && mismatch;
      st_discard <= accept && !in_frame;
    end
  end

  // no block for ROW_GAP_CYCLES after a row's last one, so that the rate-loop turnaround falls between rows
  localparam int GAP_W = $clog2(ROW_GAP_CYCLES);

  logic [GAP_W-1:0] gap_count;
  logic gap_next;

  assign gap_next = row_done || gap_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_count <= '0;
    end else if (row_done) begin
      gap_count <= GAP_W'(ROW_GAP_CYCLES - 1);
    end else if (gap_count != '0) begin
      gap_count <= gap_count - GAP_W'(1);
    end
  end

  // output register with one skid entry behind it
  logic out_free;
  logic out_load;
  logic skid_load;
  logic skid_valid;
  logic blk_valid_next;
  logic skid_valid_next;
  logic [159:0] skid_data;
  logic [TAG_W-1:0] skid_tag;
  logic out_clk;
  logic skid_clk;

  assign out_free = !blk_valid || !hold;
  assign out_load = out_free && (skid_valid || push);
  assign skid_load = push && (skid_valid || !out_free);
  assign blk_valid_next = out_free ? skid_valid || push : 1'b1;
  assign skid_valid_next = out_free ? skid_valid && push : skid_valid || push;

  // ready is registered and falls one block late, which the skid entry absorbs
  always_ff @(posedge clk) begin
    if (reset) begin
      smp_ready <= 1'b0;
      blk_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      smp_ready <= !gap_next && (!in_frame_next || !(blk_valid_next && skid_valid_next));
      blk_valid <= blk_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  mrfc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= smp_data;
    skid_tag <= tag;
  end

  mrfc_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    blk_data <= skid_valid ? skid_data : smp_data;
    {blk_index, blk_plane, blk_col, blk_row, blk_row_first, blk_row_last, blk_frame_last} <= skid_valid ? skid_tag : tag;
  end

endmodule
