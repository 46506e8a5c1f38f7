module mrfc_quant
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic hold,
  input  logic [8*RECIP_W-1:0] cfg_recip,

  // groups from the Haar stage
  input  logic grp_valid,
  input  logic [1:0] grp_index,
  input  logic [16*COEF_W-1:0] grp_coef,
  input  logic grp_plane,
  input  logic [8:0] grp_col,
  input  logic [10:0] grp_row,
  input  logic grp_row_first,
  input  logic grp_row_last,
  input  logic grp_frame_last,

  // costed tile
  output logic cand_valid,
  output logic cand_ahead,
  output logic [N_STEPS*COST_W-1:0] cand_cost,
  output logic [9:0] cand_dc,
  output logic cand_plane,
  output logic [8:0] cand_col,
  output logic [10:0] cand_row,
  output logic cand_row_first,
  output logic cand_row_last,
  output logic cand_frame_last,

  // coding of the chosen step
  input  logic sel_valid,
  input  logic [2:0] sel_step,
  output logic coded_valid,
  output logic [1:0] coded_index,
  output logic [WIDTH_W-1:0] coded_width,
  output logic [16*ZIG_W-1:0] coded_fields
);

  localparam int MAG_W = COEF_W - 1;
  localparam int TAG_W = 24;
  localparam int ENTRY_W = 16 * COEF_W;
  localparam int SLOTS = 3;

  function automatic logic [WIDTH_W-1:0] bit_length(input logic [ZIG_W-1:0] value);
    bit_length = '0;
    for (int i = 0; i < ZIG_W; i++) begin
      if (value[i]) begin
        bit_length = WIDTH_W'(i + 1);
      end
    end
  endfunction

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  logic advance;

  assign advance = !hold;

  // stage loads and their clock gates
  logic [4:1] stage_valid;
  logic [3:0] stage_load;
  logic [3:0] stage_clk;

  assign stage_load[0] = advance & grp_valid;
  assign stage_load[1] = advance & stage_valid[1];
  assign stage_load[2] = advance & stage_valid[2];
  assign stage_load[3] = advance & stage_valid[3];

  for (genvar k = 0; k < 4; k++) begin : g_stage_gate
    mrfc_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[k]),
      .test_enable(test_enable),
      .gated_clk(stage_clk[k])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[3:1], grp_valid};
    end
  end

  // position, tag and tile coefficient along the stages
  logic [1:0] stage_index [1:4];
  logic [TAG_W-1:0] stage_tag [1:4];
  logic [9:0] stage_dc [1:4];

  for (genvar k = 1; k <= 4; k++) begin : g_stage_tag
    logic [1:0] index;
    logic [TAG_W-1:0] tag;
    logic [9:0] dc;

    if (k == 1) begin : g_first
      always_ff @(posedge stage_clk[0]) begin
        index <= grp_index;
        tag <= {grp_plane, grp_col, grp_row, grp_row_first, grp_row_last, grp_frame_last};
        if (grp_index == 2'd0) begin
          dc <= grp_coef[9:0];
        end
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[k-1]) begin
        index <= stage_index[k-1];
        tag <= stage_tag[k-1];
        dc <= stage_dc[k-1];
      end
    end

    assign stage_index[k] = index;
    assign stage_tag[k] = tag;
    assign stage_dc[k] = dc;
  end

  // stage 1: magnitude and sign
  logic [16*MAG_W-1:0] magnitude;
  logic [15:0] negative;

  always_ff @(posedge stage_clk[0]) begin
    for (int p = 0; p < 16; p++) begin
      negative[p] <= grp_coef[COEF_W*p + COEF_W-1];
      magnitude[MAG_W*p +: MAG_W] <= grp_coef[COEF_W*p + COEF_W-1] ? MAG_W'(-grp_coef[COEF_W*p +: COEF_W]) : grp_coef[COEF_W*p +: MAG_W];
    end
  end

  // stages 2 and 3: one trial quantizer per step
  logic [ZIG_W-1:0] step_or [N_STEPS];

  for (genvar k = 0; k < N_STEPS; k++) begin : g_step
    mrfc_quant_step #(
      .KEEP_FIELDS(1'b0)
    ) u_step (
      .product_clk(stage_clk[1]),
      .field_clk(stage_clk[2]),
      .magnitude(magnitude),
      .negative(negative),
      .recip(cfg_recip[RECIP_W*k +: RECIP_W]),
      /* verilator lint_off PINCONNECTEMPTY */
      .fields(),
      /* verilator lint_on PINCONNECTEMPTY */
      .field_or(step_or[k])
    );
  end

  // stage 4: width sum, started at 1 so that the cost is {sum, 1}
  logic [5:0] width_sum [N_STEPS];

  always_ff @(posedge stage_clk[3]) begin
    for (int k = 0; k < N_STEPS; k++) begin
      width_sum[k] <= (stage_index[3] == 2'd0 ? 6'd1 : width_sum[k]) + 6'(bit_length(step_or[k]));
    end
  end

  assign cand_valid = stage_valid[4] & (stage_index[4] == 2'd3);
  assign cand_ahead = stage_valid[3] & (stage_index[3] == 2'd3);
  assign cand_dc = stage_dc[4];
  assign {cand_plane, cand_col, cand_row, cand_row_first, cand_row_last, cand_frame_last} = stage_tag[4];

  for (genvar k = 0; k < N_STEPS; k++) begin : g_cost
    assign cand_cost[COST_W*k +: COST_W] = {1'b0, width_sum[k], 1'b1};
  end

  // coefficient store, three tiles of four groups
  logic [1:0] write_slot;
  logic [SLOTS*4-1:0] entry_load;
  logic [SLOTS*4-1:0] entry_clk;
  logic [ENTRY_W-1:0] entry [SLOTS*4];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
    end else if (stage_load[1] && stage_index[1] == 2'd3) begin
      write_slot <= (write_slot == 2'(SLOTS-1)) ? 2'd0 : write_slot + 2'd1;
    end
  end

  for (genvar e = 0; e < SLOTS*4; e++) begin : g_entry
    assign entry_load[e] = stage_load[1] & (write_slot == 2'(e / 4)) & (stage_index[1] == 2'(e % 4));

    mrfc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .test_enable(test_enable),
      .gated_clk(entry_clk[e])
    );

    logic [ENTRY_W-1:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= {negative, magnitude};
    end

    assign entry[e] = data;
  end

  // read sequence of a chosen tile
  logic read_active;
  logic [1:0] read_group;
  logic [1:0] read_slot;
  logic [RECIP_W-1:0] read_recip;
  logic read_now;
  logic [1:0] read_index;

  assign read_now = sel_valid | read_active;
  assign read_index = sel_valid ? 2'd0 : read_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_group <= '0;
      read_slot <= '0;
    end else begin
      if (sel_valid) begin
        read_active <= 1'b1;
        read_group <= 2'd1;
      end else if (read_active) begin
        read_active <= (read_group != 2'd3);
        read_group <= read_group + 2'd1;
      end
      if (read_now && read_index == 2'd3) begin
        read_slot <= (read_slot == 2'(SLOTS-1)) ? 2'd0 : read_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      read_recip <= cfg_recip[RECIP_W*sel_step +: RECIP_W];
    end
  end

  // recode stages
  logic [3:1] recode_valid;
  logic [2:0] recode_clk;
  logic [ENTRY_W-1:0] recode_entry;
  logic [RECIP_W-1:0] recode_recip;
  logic [1:0] recode_index1;
  logic [1:0] recode_index2;
  logic [1:0] recode_index3;
  logic [ZIG_W-1:0] recode_or;

  always_ff @(posedge clk) begin
    if (reset) begin
      recode_valid <= '0;
    end else begin
      recode_valid <= {recode_valid[2:1], read_now};
    end
  end

  mrfc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_now),
    .test_enable(test_enable),
    .gated_clk(recode_clk[0])
  );

  mrfc_clock_gate u_product_gate (
    .clk(clk),
    .enable(recode_valid[1]),
    .test_enable(test_enable),
    .gated_clk(recode_clk[1])
  );

  mrfc_clock_gate u_field_gate (
    .clk(clk),
    .enable(recode_valid[2]),
    .test_enable(test_enable),
    .gated_clk(recode_clk[2])
  );

  logic [ENTRY_W-1:0] read_entry;

  always_comb begin
    read_entry = '0;
    for (int e = 0; e < SLOTS*4; e++) begin
      if (read_slot == 2'(e / 4) && read_index == 2'(e % 4)) begin
        read_entry = entry[e];
      end
    end
  end

  always_ff @(posedge recode_clk[0]) begin
    recode_entry <= read_entry;
    recode_recip <= sel_valid ? cfg_recip[RECIP_W*sel_step +: RECIP_W] : read_recip;
    recode_index1 <= read_index;
  end

  always_ff @(posedge recode_clk[1]) begin
    recode_index2 <= recode_index1;
  end

  always_ff @(posedge recode_clk[2]) begin
    recode_index3 <= recode_index2;
  end

  mrfc_quant_step #(
    .KEEP_FIELDS(1'b1)
  ) u_recode (
    .product_clk(recode_clk[1]),
    .field_clk(recode_clk[2]),
    .magnitude(recode_entry[16*MAG_W-1:0]),
    .negative(recode_entry[ENTRY_W-1 -: 16]),
    .recip(recode_recip),
    .fields(coded_fields),
    .field_or(recode_or)
  );

  assign coded_valid = recode_valid[3];
  assign coded_index = recode_index3;
  assign coded_width = bit_length(recode_or);

endmodule
