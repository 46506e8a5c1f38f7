module pack_miter
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pk_valid,
  input  logic [1:0] pk_index,
  input  logic [3:0] pk_code,
  input  logic [WIDTH_W-1:0] pk_width,
  input  logic [16*ZIG_W-1:0] pk_fields,
  input  logic [COST_W-1:0] pk_bytes,
  input  logic pk_plane,
  input  logic [8:0] pk_col,
  input  logic [10:0] pk_row,
  input  logic pk_row_first,
  input  logic pk_row_last,
  input  logic pk_frame_last,
  input  logic pk_map_buf,
  input  logic fifo0_high,
  input  logic fifo1_high
);

  logic gold_pack_full;
  logic gold_fifo0_push;
  logic [DATA_W-1:0] gold_fifo0_push_data;
  logic gold_fifo1_push;
  logic [DATA_W-1:0] gold_fifo1_push_data;
  logic gold_map_write_next;
  logic gold_map_write_next_buf;
  logic gold_map_write;
  logic gold_map_write_buf;
  logic [7:0] gold_map_write_addr;
  logic [31:0] gold_map_write_data;
  logic gold_map_write_last;
  logic gold_map_write_plane;
  logic [10:0] gold_map_write_row;
  logic gold_rowd_valid;
  logic gold_rowd_plane;
  logic [10:0] gold_rowd_row;
  logic [10:0] gold_rowd_words;
  logic gold_rowd_frame_last;
  logic mutant_pack_full;
  logic mutant_fifo0_push;
  logic [DATA_W-1:0] mutant_fifo0_push_data;
  logic mutant_fifo1_push;
  logic [DATA_W-1:0] mutant_fifo1_push_data;
  logic mutant_map_write_next;
  logic mutant_map_write_next_buf;
  logic mutant_map_write;
  logic mutant_map_write_buf;
  logic [7:0] mutant_map_write_addr;
  logic [31:0] mutant_map_write_data;
  logic mutant_map_write_last;
  logic mutant_map_write_plane;
  logic [10:0] mutant_map_write_row;
  logic mutant_rowd_valid;
  logic mutant_rowd_plane;
  logic [10:0] mutant_rowd_row;
  logic [10:0] mutant_rowd_words;
  logic mutant_rowd_frame_last;

  mrfc_pack u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .pk_valid(pk_valid),
    .pk_index(pk_index),
    .pk_code(pk_code),
    .pk_width(pk_width),
    .pk_fields(pk_fields),
    .pk_bytes(pk_bytes),
    .pk_plane(pk_plane),
    .pk_col(pk_col),
    .pk_row(pk_row),
    .pk_row_first(pk_row_first),
    .pk_row_last(pk_row_last),
    .pk_frame_last(pk_frame_last),
    .pk_map_buf(pk_map_buf),
    .fifo0_high(fifo0_high),
    .fifo1_high(fifo1_high),
    .pack_full(gold_pack_full),
    .fifo0_push(gold_fifo0_push),
    .fifo0_push_data(gold_fifo0_push_data),
    .fifo1_push(gold_fifo1_push),
    .fifo1_push_data(gold_fifo1_push_data),
    .map_write_next(gold_map_write_next),
    .map_write_next_buf(gold_map_write_next_buf),
    .map_write(gold_map_write),
    .map_write_buf(gold_map_write_buf),
    .map_write_addr(gold_map_write_addr),
    .map_write_data(gold_map_write_data),
    .map_write_last(gold_map_write_last),
    .map_write_plane(gold_map_write_plane),
    .map_write_row(gold_map_write_row),
    .rowd_valid(gold_rowd_valid),
    .rowd_plane(gold_rowd_plane),
    .rowd_row(gold_rowd_row),
    .rowd_words(gold_rowd_words),
    .rowd_frame_last(gold_rowd_frame_last)
  );

  mrfc_pack_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .pk_valid(pk_valid),
    .pk_index(pk_index),
    .pk_code(pk_code),
    .pk_width(pk_width),
    .pk_fields(pk_fields),
    .pk_bytes(pk_bytes),
    .pk_plane(pk_plane),
    .pk_col(pk_col),
    .pk_row(pk_row),
    .pk_row_first(pk_row_first),
    .pk_row_last(pk_row_last),
    .pk_frame_last(pk_frame_last),
    .pk_map_buf(pk_map_buf),
    .fifo0_high(fifo0_high),
    .fifo1_high(fifo1_high),
    .pack_full(mutant_pack_full),
    .fifo0_push(mutant_fifo0_push),
    .fifo0_push_data(mutant_fifo0_push_data),
    .fifo1_push(mutant_fifo1_push),
    .fifo1_push_data(mutant_fifo1_push_data),
    .map_write_next(mutant_map_write_next),
    .map_write_next_buf(mutant_map_write_next_buf),
    .map_write(mutant_map_write),
    .map_write_buf(mutant_map_write_buf),
    .map_write_addr(mutant_map_write_addr),
    .map_write_data(mutant_map_write_data),
    .map_write_last(mutant_map_write_last),
    .map_write_plane(mutant_map_write_plane),
    .map_write_row(mutant_map_write_row),
    .rowd_valid(mutant_rowd_valid),
    .rowd_plane(mutant_rowd_plane),
    .rowd_row(mutant_rowd_row),
    .rowd_words(mutant_rowd_words),
    .rowd_frame_last(mutant_rowd_frame_last)
  );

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
      assert (gold_pack_full == mutant_pack_full);
      assert (gold_fifo0_push == mutant_fifo0_push);
      assert (gold_fifo0_push_data == mutant_fifo0_push_data);
      assert (gold_fifo1_push == mutant_fifo1_push);
      assert (gold_fifo1_push_data == mutant_fifo1_push_data);
      assert (gold_map_write_next == mutant_map_write_next);
      assert (gold_map_write_next_buf == mutant_map_write_next_buf);
      assert (gold_map_write == mutant_map_write);
      assert (gold_map_write_buf == mutant_map_write_buf);
      assert (gold_map_write_addr == mutant_map_write_addr);
      assert (gold_map_write_data == mutant_map_write_data);
      assert (gold_map_write_last == mutant_map_write_last);
      assert (gold_map_write_plane == mutant_map_write_plane);
      assert (gold_map_write_row == mutant_map_write_row);
      assert (gold_rowd_valid == mutant_rowd_valid);
      assert (gold_rowd_plane == mutant_rowd_plane);
      assert (gold_rowd_row == mutant_rowd_row);
      assert (gold_rowd_words == mutant_rowd_words);
      assert (gold_rowd_frame_last == mutant_rowd_frame_last);
    end
  end

endmodule
