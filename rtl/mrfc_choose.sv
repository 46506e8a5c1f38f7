module mrfc_choose
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  output logic hold,
  input  logic pack_full,
  input  logic [1:0] map_free,

  // costed tile
  input  logic cand_valid,
  input  logic cand_ahead,
  input  logic [N_STEPS*COST_W-1:0] cand_cost,
  input  logic [9:0] cand_dc,
  input  logic cand_plane,
  input  logic [8:0] cand_col,
  input  logic [10:0] cand_row,
  input  logic cand_row_first,
  input  logic cand_row_last,
  input  logic cand_frame_last,

  // coding of the chosen step
  output logic sel_valid,
  output logic [2:0] sel_step,
  input  logic coded_valid,
  input  logic [1:0] coded_index,
  input  logic [WIDTH_W-1:0] coded_width,
  input  logic [16*ZIG_W-1:0] coded_fields,

  // rate controller
  input  logic target_valid,
  input  logic [COST_W-1:0] target_bytes,
  output logic target_ready,
  output logic choice_valid,
  output logic [N_STEPS*COST_W-1:0] choice_costs,
  output logic [COST_W-1:0] choice_bytes,
  output logic choice_plane,
  output logic [8:0] choice_col,
  output logic choice_row_last,
  output logic choice_frame_last,

  // packer
  output logic pk_valid,
  output logic [1:0] pk_index,
  output logic [3:0] pk_code,
  output logic [WIDTH_W-1:0] pk_width,
  output logic [16*ZIG_W-1:0] pk_fields,
  output logic [COST_W-1:0] pk_bytes,
  output logic pk_plane,
  output logic [8:0] pk_col,
  output logic [10:0] pk_row,
  output logic pk_row_first,
  output logic pk_row_last,
  output logic pk_frame_last,
  output logic pk_map_buf
);

  localparam int TAG_W = 24;
  localparam int QUEUE_DEPTH = 4;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  logic advance;
  logic load;

  assign advance = !hold;
  assign load = cand_valid & advance;

  // tile at the chooser
  logic tile_valid;
  logic tile_clk;
  logic [N_STEPS*COST_W-1:0] tile_cost;
  logic [9:0] tile_dc;
  logic [TAG_W-1:0] tile_tag;
  logic tile_plane;
  logic [8:0] tile_col;
  logic tile_row_first;
  logic tile_row_last;
  logic tile_frame_last;

  mrfc_clock_gate u_tile_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_cost <= cand_cost;
    tile_dc <= cand_dc;
    tile_tag <= {cand_plane, cand_col, cand_row, cand_row_first, cand_row_last, cand_frame_last};
  end

  assign tile_plane = tile_tag[TAG_W-1];
  assign tile_col = tile_tag[TAG_W-2 -: 9];
  assign tile_row_first = tile_tag[2];
  assign tile_row_last = tile_tag[1];
  assign tile_frame_last = tile_tag[0];

  // choice
  logic row_parity;
  logic map_ready;
  logic choose;
  logic [N_STEPS-1:0] fits;
  logic [2:0] step;
  logic floor_code;
  logic [COST_W-1:0] bytes;

  logic queue_full;

  assign map_ready = !tile_row_first | map_free[row_parity];
  assign target_ready = tile_valid & !pack_full & map_ready & !queue_full;
  assign choose = target_ready & target_valid;

  always_comb begin
    step = '0;
    for (int k = 0; k < N_STEPS; k++) begin
      fits[k] = tile_cost[COST_W*k +: COST_W] <= target_bytes;
    end
    for (int k = N_STEPS - 1; k >= 0; k--) begin
      if (fits[k]) begin
        step = 3'(k);
      end
    end
    floor_code = !(|fits);
    bytes = floor_code ? COST_W'(FLOOR_BYTES) : tile_cost[COST_W*step +: COST_W];
  end

  // Hold is a register, so it is raised one cycle ahead: when the tile here
  // is still waiting and the next tile will be complete at the quantizers.
  logic tile_pending_next;
  logic cand_pending_next;

  assign tile_pending_next = load | (tile_valid & !choose);
  assign cand_pending_next = advance ? cand_ahead : cand_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      tile_valid <= 1'b0;
      row_parity <= 1'b0;
    end else begin
      hold <= pack_full | (tile_pending_next & cand_pending_next);
      tile_valid <= tile_pending_next;
      if (choose && tile_frame_last) begin
        row_parity <= 1'b0;
      end else if (choose && tile_row_last) begin
        row_parity <= !row_parity;
      end
    end
  end

  // report to the rate controller
  logic choice_clk;

  mrfc_clock_gate u_choice_gate (
    .clk(clk),
    .enable(choose),
    .test_enable(test_enable),
    .gated_clk(choice_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= choose;
    end
  end

  always_ff @(posedge choice_clk) begin
    choice_costs <= tile_cost;
    choice_bytes <= bytes;
    choice_plane <= tile_plane;
    choice_col <= tile_col;
    choice_row_last <= tile_row_last;
    choice_frame_last <= tile_frame_last;
  end

  // chosen tiles waiting for their fields
  localparam int ENTRY_W = 4 + COST_W + 10 + TAG_W + 1;

  logic [2:0] queue_write;
  logic [2:0] queue_issue;
  logic [2:0] queue_read;
  logic [ENTRY_W-1:0] queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [3:0] choice_code;

  assign choice_code = floor_code ? FLOOR_CODE : {1'b0, step};
  assign queue_full = (3'(queue_write - queue_read) == 3'(QUEUE_DEPTH));

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    assign queue_load[q] = choose & (queue_write[1:0] == 2'(q));

    mrfc_clock_gate u_gate (
      .clk(clk),
      .enable(queue_load[q]),
      .test_enable(test_enable),
      .gated_clk(queue_clk[q])
    );

    logic [ENTRY_W-1:0] data;

    always_ff @(posedge queue_clk[q]) begin
      data <= {choice_code, bytes, tile_dc, tile_tag, row_parity};
    end

    assign queue[q] = data;
  end

  // one read request every four cycles, in choice order
  logic [1:0] issue_wait;
  logic issue;

  assign issue = (queue_write != queue_issue) & (issue_wait == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_issue <= '0;
      queue_read <= '0;
      issue_wait <= '0;
      sel_valid <= 1'b0;
    end else begin
      if (choose) begin
        queue_write <= queue_write + 3'd1;
      end
      if (issue) begin
        queue_issue <= queue_issue + 3'd1;
        issue_wait <= 2'd3;
      end else if (issue_wait != 2'd0) begin
        issue_wait <= issue_wait - 2'd1;
      end
      sel_valid <= issue;
      if (coded_valid && coded_index == 2'd3) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sel_step <= queue[queue_issue[1:0]][ENTRY_W-2 -: 3];
    end
  end

  // packer output
  logic [ENTRY_W-1:0] read_entry;
  logic [3:0] read_code;
  logic [COST_W-1:0] read_bytes;
  logic [9:0] read_dc;
  logic [TAG_W-1:0] read_tag;
  logic read_map_buf;
  logic read_floor;
  logic output_clk;

  assign read_entry = queue[queue_read[1:0]];
  assign {read_code, read_bytes, read_dc, read_tag, read_map_buf} = read_entry;
  assign read_floor = (read_code == FLOOR_CODE);

  mrfc_clock_gate u_output_gate (
    .clk(clk),
    .enable(coded_valid),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pk_valid <= 1'b0;
    end else begin
      pk_valid <= coded_valid;
    end
  end

  // the floor code carries only the tile coefficient, in group 0
  always_ff @(posedge output_clk) begin
    pk_index <= coded_index;
    pk_code <= read_code;
    pk_width <= read_floor ? '0 : coded_width;
    if (!read_floor) begin
      pk_fields <= coded_fields;
    end else if (coded_index == 2'd0) begin
      pk_fields <= {(16*ZIG_W-10)'(0), read_dc};
    end else begin
      pk_fields <= '0;
    end
    pk_bytes <= read_bytes;
    {pk_plane, pk_col, pk_row, pk_row_first, pk_row_last, pk_frame_last} <= read_tag;
    pk_map_buf <= read_map_buf;
  end

endmodule
