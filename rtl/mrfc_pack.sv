module mrfc_pack
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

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
  output logic pack_full,

  output logic fifo0_push,
  output logic [DATA_W-1:0] fifo0_push_data,
  input  logic fifo0_high,
  output logic fifo1_push,
  output logic [DATA_W-1:0] fifo1_push_data,
  input  logic fifo1_high,

  output logic map_write_next,
  output logic map_write_next_buf,
  output logic map_write,
  output logic map_write_buf,
  output logic [7:0] map_write_addr,
  output logic [31:0] map_write_data,
  output logic map_write_last,
  output logic map_write_plane,
  output logic [10:0] map_write_row,

  output logic rowd_valid,
  output logic rowd_plane,
  output logic [10:0] rowd_row,
  output logic [10:0] rowd_words,
  output logic rowd_frame_last
);

  localparam int QUAD_W = 4 * ZIG_W;
  localparam int PACKED_W = 16 * ZIG_W;
  localparam int CODE_W = PACKED_W + 8;
  localparam int SHIFTED_W = 2 * DATA_W;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // checks start once reset has been applied
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // input registers
  logic in_valid;
  logic in_clk;
  logic [1:0] in_index;
  logic [3:0] in_code;
  logic [WIDTH_W-1:0] in_width;
  logic [16*ZIG_W-1:0] in_fields;
  logic [COST_W-1:0] in_bytes;
  logic in_plane;
  logic [8:0] in_col;
  logic [10:0] in_row;
  logic in_row_first;
  logic in_row_last;
  logic in_frame_last;
  logic in_map_buf;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pk_valid;
    end
  end

  mrfc_clock_gate u_in_gate (
    .clk(clk),
    .enable(pk_valid),
    .test_enable(test_enable),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_index <= pk_index;
    in_code <= pk_code;
    in_width <= pk_width;
    in_fields <= pk_fields;
    in_bytes <= pk_bytes;
    in_plane <= pk_plane;
    in_col <= pk_col;
    in_row <= pk_row;
    in_row_first <= pk_row_first;
    in_row_last <= pk_row_last;
    in_frame_last <= pk_frame_last;
    in_map_buf <= pk_map_buf;
  end

  // group length and bit offset
  logic in_floor;
  logic in_row_start;
  logic in_row_end;
  logic [8:0] in_length;
  logic [7:0] offset;
  logic [7:0] in_offset;
  logic [8:0] in_total;

  assign in_floor = in_code == FLOOR_CODE;
  assign in_row_start = in_row_first && in_index == 2'd0;
  assign in_row_end = in_row_last && in_index == 2'd3;

  always_comb begin
    if (in_floor) begin
      in_length = in_index == 2'd0 ? 9'd16 : 9'd0;
    end else begin
      in_length = 9'd4 + {1'b0, in_width, 4'd0};
      if (in_index == 2'd0 || in_index == 2'd3) begin
        in_length = in_length + 9'd4;
      end
    end
  end

  assign in_offset = in_row_start ? 8'd0 : offset;
  assign in_total = {1'b0, in_offset} + in_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      offset <= 8'd0;
    end else if (in_valid) begin
      offset <= in_row_end ? 8'd0 : in_total[7:0];
    end
  end

  // fields cut to the group width, then merged in pairs and quads
  logic [ZIG_W-1:0] width_mask;
  logic [ZIG_W-1:0] field [16];
  logic [2*ZIG_W-1:0] pair [8];
  logic [QUAD_W-1:0] quad_next [4];

  assign width_mask = ~(ZIG_W'({ZIG_W{1'b1}}) << in_width);

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      field[p] = in_fields[ZIG_W*p +: ZIG_W] & width_mask;
    end
    for (int p = 0; p < 8; p++) begin
      pair[p] = {{ZIG_W{1'b0}}, field[2*p]} | ((2*ZIG_W)'(field[2*p+1]) << in_width);
    end
    for (int p = 0; p < 4; p++) begin
      quad_next[p] = {{2*ZIG_W{1'b0}}, pair[2*p]} | (QUAD_W'(pair[2*p+1]) << {in_width, 1'b0});
    end
  end

  // merge stage 1
  logic merge_valid;
  logic merge_clk;
  logic [QUAD_W-1:0] merge_quad [4];
  logic [1:0] merge_index;
  logic [3:0] merge_code;
  logic merge_floor;
  logic [WIDTH_W-1:0] merge_width;
  logic [9:0] merge_dc;
  logic [5:0] merge_offset;
  logic [8:0] merge_total;
  logic merge_row_start;
  logic merge_row_end;
  logic merge_plane;
  logic [10:0] merge_row;
  logic merge_frame_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= in_valid;
    end
  end

  mrfc_clock_gate u_merge_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_quad <= quad_next;
    merge_index <= in_index;
    merge_code <= in_code;
    merge_floor <= in_floor;
    merge_width <= in_width;
    merge_dc <= in_fields[9:0];
    merge_offset <= in_offset[7:2];
    merge_total <= in_total;
    merge_row_start <= in_row_start;
    merge_row_end <= in_row_end;
    merge_plane <= in_plane;
    merge_row <= in_row;
    merge_frame_last <= in_frame_last;
  end

  // size map, two entries a word, written at each odd column and at the row end
  logic [15:0] in_entry;
  logic [15:0] even_entry;

  assign in_entry = {4'd0, in_code, in_bytes};

  // the write-out reads the map SRAMs and yields the cycle that a write takes, so it sees each write a cycle early
  assign map_write_next = in_valid && in_index == 2'd0 && (in_col[0] || in_row_last);
  assign map_write_next_buf = in_map_buf;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_write <= 1'b0;
    end else begin
      map_write <= map_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_index == 2'd0) begin
      even_entry <= in_entry;
      map_write_buf <= in_map_buf;
      map_write_addr <= in_col[8:1];
      map_write_data <= in_col[0] ? {in_entry, even_entry} : {16'd0, in_entry};
      map_write_last <= in_row_last;
      map_write_plane <= in_plane;
      map_write_row <= in_row;
    end
  end

  // merge stage 2 and the header
  logic [2*QUAD_W-1:0] eight [2];
  logic [PACKED_W-1:0] packed_fields;
  logic [CODE_W-1:0] code_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      eight[p] = {{QUAD_W{1'b0}}, merge_quad[2*p]} | ((2*QUAD_W)'(merge_quad[2*p+1]) << {merge_width, 2'd0});
    end
    packed_fields = {{2*QUAD_W{1'b0}}, eight[0]} | (PACKED_W'(eight[1]) << {merge_width, 3'd0});
    if (merge_floor) begin
      code_next = merge_index == 2'd0 ? CODE_W'({merge_dc, FLOOR_CODE}) : '0;
    end else if (merge_index == 2'd0) begin
      code_next = {packed_fields, merge_width, merge_code};
    end else begin
      code_next = CODE_W'({packed_fields, merge_width});
    end
  end

  logic code_valid;
  logic code_clk;
  logic [CODE_W-1:0] code_bits;
  logic [5:0] code_offset;
  logic [8:0] code_total;
  logic code_row_end;
  logic code_plane;
  logic [10:0] code_row;
  logic code_frame_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= merge_valid;
    end
  end

  mrfc_clock_gate u_code_gate (
    .clk(clk),
    .enable(merge_valid),
    .test_enable(test_enable),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_bits <= code_next;
    code_offset <= merge_offset;
    code_total <= merge_total;
    code_row_end <= merge_row_end;
    code_plane <= merge_plane;
    code_row <= merge_row;
    code_frame_last <= merge_frame_last;
  end

  // shift to the bit offset and merge into the open word
  logic [SHIFTED_W-1:0] shifted;
  logic [DATA_W-1:0] shifted_low;
  logic [DATA_W-1:0] shifted_high;
  logic word_done;
  logic partial;
  logic [DATA_W-1:0] open_word;
  logic [DATA_W-1:0] open_base;
  logic [DATA_W-1:0] merged;
  logic flush;
  logic flush_next;
  logic flush_plane;
  logic open_clear;

  assign shifted = SHIFTED_W'(code_bits) << {code_offset, 2'd0};
  assign shifted_low = shifted[DATA_W-1:0];
  assign shifted_high = shifted[SHIFTED_W-1:DATA_W];
  assign word_done = code_total[8];
  assign partial = code_total[7:0] != 8'd0;
  assign open_base = open_clear ? '0 : open_word;
  assign merged = open_base | shifted_low;

  // a row end that fills a word and leaves a remainder pushes the remainder next cycle
  logic push_now;
  logic push_plane;
  logic open_load;
  logic [DATA_W-1:0] open_next;
  logic push_clk;
  logic open_clk;
  logic [DATA_W-1:0] push_data;

  always_comb begin
    push_now = flush;
    push_plane = flush_plane;
    open_next = open_base;
    if (code_valid) begin
      if (word_done) begin
        push_now = 1'b1;
        push_plane = code_plane;
        open_next = shifted_high;
      end else if (code_row_end) begin
        push_now = partial;
        push_plane = code_plane;
        open_next = '0;
      end else begin
        open_next = merged;
      end
    end
  end

  assign open_load = code_valid || flush;
  assign flush_next = code_valid && code_row_end && word_done && partial;

  // a row's first group also starts from a clear word, so bits of a row cut short by reset never reach the next one
  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= 1'b0;
      open_clear <= 1'b0;
      fifo0_push <= 1'b0;
      fifo1_push <= 1'b0;
    end else begin
      flush <= flush_next;
      open_clear <= flush_next || (merge_valid && merge_row_start);
      fifo0_push <= push_now && !push_plane;
      fifo1_push <= push_now && push_plane;
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid) begin
      flush_plane <= code_plane;
    end
  end

  mrfc_clock_gate u_open_gate (
    .clk(clk),
    .enable(open_load || reset),
    .test_enable(test_enable),
    .gated_clk(open_clk)
  );

  always_ff @(posedge open_clk) begin
    if (reset) begin
      open_word <= '0;
    end else begin
      open_word <= open_next;
    end
  end

  mrfc_clock_gate u_push_gate (
    .clk(clk),
    .enable(push_now),
    .test_enable(test_enable),
    .gated_clk(push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_data <= flush ? open_word : merged;
  end

  assign fifo0_push_data = push_data;
  assign fifo1_push_data = push_data;

  // row descriptor at the row end, ahead of any word of the next row
  logic [10:0] row_words;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_words <= '0;
      rowd_valid <= 1'b0;
    end else begin
      rowd_valid <= code_valid && code_row_end;
      if (code_valid) begin
        row_words <= code_row_end ? 11'd0 : row_words + 11'(word_done);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid && code_row_end) begin
      rowd_plane <= code_plane;
      rowd_row <= code_row;
      rowd_words <= row_words + 11'(word_done) + 11'(partial);
      rowd_frame_last <= code_frame_last;
    end
  end

  // high-water from either plane
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_full <= 1'b0;
    end else begin
      pack_full <= fifo0_high || fifo1_high;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(flush && code_valid && (word_done || code_row_end)));
    end
  end

endmodule
