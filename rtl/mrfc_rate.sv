module mrfc_rate
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // frame settings
  input  logic frame_start,
  input  logic [8:0] cfg_width0,
  input  logic [10:0] cfg_height0,
  input  logic [8:0] cfg_width1,
  input  logic [10:0] cfg_height1,
  input  logic [1:0] cfg_ratio,
  input  logic [31:0] cfg_budget,
  input  logic [2:0] cfg_refstep,

  // tiles entering the chooser
  input  logic hold,
  input  logic cand_valid,
  input  logic [N_STEPS*COST_W-1:0] cand_cost,
  input  logic cand_plane,
  input  logic cand_row_last,
  input  logic cand_frame_last,

  // chooser
  output logic target_valid,
  output logic [COST_W-1:0] target_bytes,
  input  logic target_ready,
  input  logic choice_valid,
  input  logic [N_STEPS*COST_W-1:0] choice_costs,
  input  logic [COST_W-1:0] choice_bytes,
  input  logic choice_plane,
  input  logic [8:0] choice_col,
  input  logic choice_row_last,
  input  logic choice_frame_last,

  // status
  output logic [31:0] st_bytes_used,
  output logic [7:0] st_turn_max
);

  localparam int TILES_W = 21;
  localparam int ROWS_W = 12;
  localparam int RT_W = 28;
  localparam int PRODUCT_W = 60;
  localparam int UNITS_W = 11;
  localparam int SUM_W = 16;
  localparam int BASE_W = 24;
  localparam int WR_W = 15;
  localparam int G_PRODUCT_W = BASE_W + WR_W;
  localparam int SHARE_W = 32;

  function automatic logic [3:0] top_bit(input logic [SUM_W-1:0] value);
    top_bit = '0;
    for (int i = 0; i < SUM_W; i++) begin
      if (value[i]) begin
        top_bit = 4'(i);
      end
    end
  endfunction

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  logic [2:0] refstep;

  assign refstep = (int'(cfg_refstep) >= N_STEPS) ? 3'(N_STEPS - 1) : cfg_refstep;

  // row order
  logic [10:0] rows_done0;
  logic [10:0] rows_done1;
  logic [1:0] ratio_count;
  logic left0;
  logic left1;
  logic next_plane;
  logic next_first;
  logic [8:0] next_width;
  logic take_row;

  assign left0 = (rows_done0 != cfg_height0);
  assign left1 = (rows_done1 != cfg_height1);
  assign next_plane = left1 & (!left0 | (ratio_count == cfg_ratio));
  assign next_first = next_plane ? (rows_done1 == '0) : (rows_done0 == '0);
  assign next_width = next_plane ? cfg_width1 : cfg_width0;

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      rows_done0 <= '0;
      rows_done1 <= '0;
      ratio_count <= '0;
    end else if (take_row) begin
      if (next_plane) begin
        rows_done1 <= rows_done1 + 11'd1;
        ratio_count <= '0;
      end else if (left0) begin
        rows_done0 <= rows_done0 + 11'd1;
        ratio_count <= (ratio_count == 2'd3) ? 2'd3 : ratio_count + 2'd1;
      end
    end
  end

  // preparation of the coming row
  typedef enum logic [3:0] {
    JOB_IDLE,
    JOB_TOTAL,
    JOB_SUM,
    JOB_DIVIDE,
    JOB_DIVIDE_WAIT,
    JOB_TILES,
    JOB_RESERVE,
    JOB_SPARE,
    JOB_START,
    JOB_WAIT,
    JOB_READY
  } job_state_t;

  job_state_t job_state;
  logic [19:0] plane_tiles0;
  logic [19:0] plane_tiles1;
  logic coming_plane;
  logic coming_first;
  logic [8:0] coming_width;
  logic [TILES_W-1:0] coming_tiles;
  logic [ROWS_W-1:0] coming_rows;
  logic [RT_W-1:0] coming_recip;
  logic [PRODUCT_W-1:0] coming_product;
  logic [PRODUCT_W-1:0] coming_negated;
  logic [UNITS_W-1:0] coming_limit;
  logic coming_negative;
  logic [TILES_W-1:0] following_tiles;
  logic [RT_W-1:0] following_recip;
  logic [22:0] reserve_part;
  logic [22:0] reserve;
  logic [33:0] spare_start;
  logic [31:0] remaining_bytes;
  logic [UNITS_W-1:0] row_units;
  logic first_pending;
  logic turn_pending;
  logic loop_start;
  logic job_done;

  logic divide_start;
  logic [TILES_W-1:0] divide_divisor;
  logic divide_busy;
  logic [RT_W-1:0] divide_quotient;
  logic multiply_start;
  logic multiply_busy;
  logic [PRODUCT_W-1:0] multiply_product;

  assign coming_width = coming_plane ? cfg_width1 : cfg_width0;
  assign loop_start = (job_state == JOB_READY) & (first_pending | turn_pending);
  assign take_row = (job_state == JOB_SUM) | loop_start;
  assign job_done = (job_state == JOB_WAIT) & !divide_busy & !multiply_busy;
  assign divide_start = (job_state == JOB_DIVIDE) | ((job_state == JOB_START) & (following_tiles != '0));
  assign divide_divisor = (job_state == JOB_DIVIDE) ? coming_tiles : following_tiles;
  assign multiply_start = (job_state == JOB_START);

  mrfc_rate_divide u_divide (
    .clk(clk),
    .reset(reset),
    .start(divide_start),
    .divisor(divide_divisor),
    .busy(divide_busy),
    .quotient(divide_quotient)
  );

  mrfc_rate_multiply u_multiply (
    .clk(clk),
    .reset(reset),
    .start(multiply_start),
    .multiplicand(spare_start[31:0]),
    .multiplier(coming_recip),
    .busy(multiply_busy),
    .product(multiply_product)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      job_state <= JOB_IDLE;
    end else if (frame_start) begin
      job_state <= JOB_TOTAL;
    end else begin
      case (job_state)
        JOB_TOTAL: job_state <= JOB_SUM;
        JOB_SUM: job_state <= JOB_DIVIDE;
        JOB_DIVIDE: job_state <= JOB_DIVIDE_WAIT;
        JOB_DIVIDE_WAIT: job_state <= divide_busy ? JOB_DIVIDE_WAIT : JOB_TILES;
        JOB_TILES: job_state <= JOB_RESERVE;
        JOB_RESERVE: job_state <= JOB_SPARE;
        JOB_SPARE: job_state <= JOB_START;
        JOB_START: job_state <= JOB_WAIT;
        JOB_WAIT: job_state <= job_done ? JOB_READY : JOB_WAIT;
        JOB_READY: begin
          if (loop_start) begin
            job_state <= (following_tiles == '0) ? JOB_IDLE : JOB_TILES;
          end
        end
        default: job_state <= JOB_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_state == JOB_TOTAL) begin
      plane_tiles0 <= cfg_width0 * cfg_height0;
      plane_tiles1 <= cfg_width1 * cfg_height1;
    end

    if (job_state == JOB_SUM) begin
      coming_tiles <= TILES_W'(plane_tiles0) + TILES_W'(plane_tiles1);
      coming_rows <= ROWS_W'(cfg_height0) + ROWS_W'(cfg_height1);
      coming_plane <= next_plane;
      coming_first <= next_first;
    end else if (loop_start) begin
      coming_tiles <= following_tiles;
      coming_rows <= coming_rows - ROWS_W'(1);
      coming_plane <= next_plane;
      coming_first <= next_first;
    end

    if (job_state == JOB_DIVIDE_WAIT && !divide_busy) begin
      coming_recip <= divide_quotient;
    end else if (loop_start) begin
      coming_recip <= following_recip;
    end

    // reserve 2T + 31R and spare bytes B - 2T - 31R
    if (job_state == JOB_TILES) begin
      following_tiles <= coming_tiles - TILES_W'(coming_width);
      reserve_part <= {1'b0, coming_tiles, 1'b0} + {6'b0, coming_rows, 5'b0};
    end

    if (job_state == JOB_RESERVE) begin
      reserve <= reserve_part - 23'(coming_rows);
    end

    if (job_state == JOB_SPARE) begin
      spare_start <= {2'b0, remaining_bytes} - 34'(reserve);
    end

    if (job_state == JOB_START) begin
      coming_negative <= spare_start[33];
      coming_limit <= (|spare_start[32:16]) ? '1 : spare_start[15:5];
    end

    if (job_done) begin
      following_recip <= divide_quotient;
    end
  end

  // product and negated reciprocal are wide, so they load through a gate
  logic product_clk;

  mrfc_clock_gate u_product_gate (
    .clk(clk),
    .enable(job_done),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    coming_product <= multiply_product;
    coming_negated <= PRODUCT_W'(0) - {27'b0, coming_recip, 5'b0};
  end

  // bytes of the row, counted from 31 so that the top bits round up to 32
  logic [SUM_W-1:0] row_bytes;
  logic [SUM_W-1:0] row_total;
  logic used_pending;
  logic [31:0] bytes_used;

  assign row_total = row_bytes + SUM_W'(choice_bytes);

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      row_bytes <= SUM_W'(31);
      row_units <= '0;
      turn_pending <= 1'b0;
      used_pending <= 1'b0;
      bytes_used <= '0;
      remaining_bytes <= cfg_budget;
    end else begin
      if (choice_valid) begin
        row_bytes <= choice_row_last ? SUM_W'(31) : row_total;
      end
      if (choice_valid && choice_row_last) begin
        row_units <= row_total[SUM_W-1:5];
      end
      if (choice_valid && choice_row_last && !choice_frame_last) begin
        turn_pending <= 1'b1;
      end else if (loop_start) begin
        turn_pending <= 1'b0;
      end
      used_pending <= choice_valid & choice_row_last;
      if (used_pending) begin
        bytes_used <= bytes_used + {16'b0, row_units, 5'b0};
      end
      if (loop_start) begin
        remaining_bytes <= {remaining_bytes[31:5] - 27'(row_units), remaining_bytes[4:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
    end else if (frame_start) begin
      first_pending <= 1'b1;
    end else if (loop_start) begin
      first_pending <= 1'b0;
    end
  end

  assign st_bytes_used = bytes_used;

  // candidate sums of this row and of the row above in each plane
  logic cand_load;
  logic row_end_load;
  logic [SUM_W-1:0] row_sum [N_STEPS];
  logic [SUM_W-1:0] above_sum [2][N_STEPS];
  logic [SUM_W-1:0] weight_sum;
  logic [8:0] weight_width;
  logic [2:0] row_refstep;

  assign cand_load = cand_valid & !hold;
  assign row_end_load = cand_load & cand_row_last & !cand_frame_last;

  always_ff @(posedge clk) begin
    for (int k = 0; k < N_STEPS; k++) begin
      if (reset || frame_start) begin
        row_sum[k] <= '0;
      end else if (cand_load) begin
        row_sum[k] <= cand_row_last ? '0 : row_sum[k] + SUM_W'(cand_cost[COST_W*k +: COST_W]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < N_STEPS; k++) begin
      if (cand_load && cand_row_last) begin
        above_sum[cand_plane][k] <= row_sum[k] + SUM_W'(cand_cost[COST_W*k +: COST_W]);
      end
    end
  end

  // reference-step column of this row's sums, of the row above and of the tile
  logic [SUM_W-1:0] row_sum_selected;
  logic [SUM_W-1:0] above_sum_selected;
  logic [COST_W-1:0] cand_cost_selected;

  always_comb begin
    row_sum_selected = '0;
    above_sum_selected = '0;
    cand_cost_selected = '0;
    for (int k = 0; k < N_STEPS; k++) begin
      if (refstep == 3'(k)) begin
        row_sum_selected = row_sum[k];
        above_sum_selected = above_sum[coming_plane][k];
        cand_cost_selected = cand_cost[COST_W*k +: COST_W];
      end
    end
  end

  // The weight sum is taken as the row's last tile enters the chooser,
  // one cycle ahead of its choice, and REFSTEP is sampled with it.
  always_ff @(posedge clk) begin
    if (row_end_load) begin
      if (coming_plane == cand_plane) begin
        weight_sum <= row_sum_selected + SUM_W'(cand_cost_selected);
      end else begin
        weight_sum <= above_sum_selected;
      end
      weight_width <= coming_width;
      row_refstep <= refstep;
    end
  end

  // WR = W * RW >> (e + 1), four stages from the weight sum
  logic [3:0] weight_top;
  logic [8:0] table_index;
  logic [4:0] table_shift;
  logic [16:0] table_out;
  logic [16:0] table_recip;
  logic [4:0] product_shift;
  logic [4:0] width_shift;
  logic [21:0] width_low;
  logic [20:0] width_high;
  logic [WR_W-1:0] weight_recip;

  assign weight_top = top_bit(weight_sum);

  mrfc_recip_table u_table (
    .index(table_index),
    .recip(table_out)
  );

  always_ff @(posedge clk) begin
    table_index <= 9'((weight_sum << (4'd15 - weight_top)) >> 6);
    table_shift <= 5'(weight_top) + 5'd1;
    table_recip <= table_out;
    product_shift <= table_shift;
    width_low <= 22'(weight_width[4:0]) * 22'(table_recip);
    width_high <= 21'(weight_width[8:5]) * 21'(table_recip);
    width_shift <= product_shift;
    weight_recip <= WR_W'(({width_high, 5'b0} + 26'(width_low)) >> width_shift);
  end

  // targets of the coming row: base, then G, four stages from the row's end
  logic [3:1] loop_valid;
  logic [3:1] loop_first;
  logic loop_negative;
  logic [12*PRODUCT_W-1:0] base_rows;
  logic [PRODUCT_W-1:0] base_sum_next;
  logic [PRODUCT_W-1:0] base_carry_next;
  logic [PRODUCT_W-1:0] base_sum;
  logic [PRODUCT_W-1:0] base_carry;
  logic [24:0] base_low;
  logic [19:0] base_high_sum;
  logic [19:0] base_high_carry;
  logic base_high_zero;
  logic base_high_all_ones;
  logic base_saturate;
  logic [BASE_W-1:0] base;
  logic [BASE_W-1:0] base_delayed;
  logic [WR_W*G_PRODUCT_W-1:0] g_rows;
  logic [G_PRODUCT_W-1:0] g_sum_next;
  logic [G_PRODUCT_W-1:0] g_carry_next;
  logic [G_PRODUCT_W-1:0] g_sum;
  logic [G_PRODUCT_W-1:0] g_carry;
  logic [G_PRODUCT_W-17:0] g_total;
  logic [BASE_W-1:0] g_value;
  logic g_valid;
  logic g_first;
  logic [2:0] g_refstep;

  // S * RT = P - 32u * RT, with P = (B - 2T - 31R) * RT prepared during the row
  assign base_rows[PRODUCT_W-1:0] = coming_product;

  for (genvar i = 0; i < UNITS_W; i++) begin : g_base_row
    assign base_rows[PRODUCT_W*(i+1) +: PRODUCT_W] = row_units[i] ? (coming_negated << i) : '0;
  end

  mrfc_carry_save #(
    .ROWS(12),
    .WIDTH(PRODUCT_W)
  ) u_base_rows (
    .rows(base_rows),
    .sum(base_sum_next),
    .carry(base_carry_next)
  );

  logic base_clk;
  logic g_clk;

  mrfc_clock_gate u_base_gate (
    .clk(clk),
    .enable(loop_start),
    .test_enable(test_enable),
    .gated_clk(base_clk)
  );

  mrfc_clock_gate u_g_gate (
    .clk(clk),
    .enable(loop_valid[2]),
    .test_enable(test_enable),
    .gated_clk(g_clk)
  );

  always_ff @(posedge base_clk) begin
    base_sum <= base_sum_next;
    base_carry <= base_carry_next;
    loop_negative <= coming_negative | (row_units > coming_limit);
  end

  // The top 20 bits are zero when the carry-save halves add to 0 (no carry
  // in from bit 40) or to all ones (carry in), which needs no carry chain.
  assign base_low = 25'(({1'b0, base_sum[39:0]} + {1'b0, base_carry[39:0]}) >> 16);
  assign base_high_sum = base_sum[PRODUCT_W-1:40];
  assign base_high_carry = base_carry[PRODUCT_W-1:40];
  assign base_high_zero = ((base_high_sum ^ base_high_carry) == {base_high_sum[18:0] | base_high_carry[18:0], 1'b0});
  assign base_high_all_ones = ((base_high_sum ^ base_high_carry) == '1);
  assign base_saturate = base_low[24] ? !base_high_all_ones : !base_high_zero;

  always_ff @(posedge clk) begin
    if (loop_valid[1]) begin
      if (loop_negative) begin
        base <= '0;
      end else if (base_saturate) begin
        base <= '1;
      end else begin
        base <= base_low[23:0];
      end
    end
  end

  for (genvar i = 0; i < WR_W; i++) begin : g_g_row
    assign g_rows[G_PRODUCT_W*i +: G_PRODUCT_W] = weight_recip[i] ? (G_PRODUCT_W'(base) << i) : '0;
  end

  mrfc_carry_save #(
    .ROWS(WR_W),
    .WIDTH(G_PRODUCT_W)
  ) u_g_rows (
    .rows(g_rows),
    .sum(g_sum_next),
    .carry(g_carry_next)
  );

  always_ff @(posedge g_clk) begin
    g_sum <= g_sum_next;
    g_carry <= g_carry_next;
    base_delayed <= base;
  end

  assign g_total = (G_PRODUCT_W-16)'((g_sum + g_carry) >> 16);

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_valid <= '0;
    end else begin
      loop_valid <= {loop_valid[2:1], loop_start};
    end
  end

  always_ff @(posedge clk) begin
    if (loop_start) begin
      loop_first[1] <= coming_first;
    end
    loop_first[3:2] <= loop_first[2:1];
    if (loop_valid[3]) begin
      g_value <= loop_first[3] ? base_delayed : BASE_W'(g_total);
      g_first <= loop_first[3];
      g_refstep <= row_refstep;
    end
  end

  // weight reads, two words ahead of the share pipeline
  logic read_active;
  logic read_plane;
  logic [8:0] read_width;
  logic [8:0] read_col;
  logic read_go;
  logic read_pending;
  logic read_last;
  logic [1:0] read_macro;
  logic [1:0] read_macro_delayed;
  logic read_last_delayed;
  logic [63:0] macro_data [4];
  logic [1:0] weight_count;
  logic weight_write;
  logic weight_read;
  logic [64:0] weight_entry [2];
  logic [63:0] weight_word;
  logic weight_last;
  logic share_go;

  assign read_last = (read_col == read_width - 9'd1);
  assign read_macro = {read_plane, read_col[8]};
  assign read_go = read_active & ((weight_count + 2'(read_pending)) < 2'd2);

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      read_active <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
      if (job_state == JOB_SUM) begin
        read_active <= 1'b1;
        read_plane <= next_plane;
        read_width <= next_width;
        read_col <= '0;
      end else if (read_go && read_last) begin
        read_active <= (coming_tiles != '0);
        read_plane <= coming_plane;
        read_width <= coming_width;
        read_col <= '0;
      end else if (read_go) begin
        read_col <= read_col + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_macro_delayed <= read_macro;
    read_last_delayed <= read_last;
  end

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      weight_count <= '0;
      weight_write <= 1'b0;
      weight_read <= 1'b0;
    end else begin
      weight_count <= weight_count + 2'(read_pending) - 2'(share_go);
      if (read_pending) begin
        weight_write <= !weight_write;
      end
      if (share_go) begin
        weight_read <= !weight_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      weight_entry[weight_write] <= {read_last_delayed, macro_data[read_macro_delayed]};
    end
  end

  assign {weight_last, weight_word} = weight_entry[weight_read];

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      g_valid <= 1'b0;
    end else if (loop_valid[3]) begin
      g_valid <= 1'b1;
    end else if (share_go && weight_last) begin
      g_valid <= 1'b0;
    end
  end

  // share = G * w >> 16, taken with the 2-byte floor as target = min(share + 2, 255)
  logic share_valid;
  logic [1:0] target_count;
  logic [7:0] weight;
  logic [9*SHARE_W-1:0] share_rows;
  logic [SHARE_W-1:0] share_sum_next;
  logic [SHARE_W-1:0] share_carry_next;
  logic [SHARE_W-1:0] share_sum;
  logic [SHARE_W-1:0] share_carry;
  logic [SHARE_W-17:0] share_total;
  logic [7:0] share_target;
  logic share_clk;

  assign share_go = (weight_count != '0) & g_valid & ((target_count + 2'(share_valid)) < 2'd2);
  assign weight = g_first ? 8'd1 : weight_word[8*g_refstep +: 8];

  for (genvar i = 0; i < 8; i++) begin : g_share_row
    assign share_rows[SHARE_W*i +: SHARE_W] = weight[i] ? (SHARE_W'(g_value) << i) : '0;
  end

  assign share_rows[SHARE_W*8 +: SHARE_W] = SHARE_W'(FLOOR_BYTES) << 16;

  mrfc_carry_save #(
    .ROWS(9),
    .WIDTH(SHARE_W)
  ) u_share_rows (
    .rows(share_rows),
    .sum(share_sum_next),
    .carry(share_carry_next)
  );

  mrfc_clock_gate u_share_gate (
    .clk(clk),
    .enable(share_go),
    .test_enable(test_enable),
    .gated_clk(share_clk)
  );

  always_ff @(posedge share_clk) begin
    share_sum <= share_sum_next;
    share_carry <= share_carry_next;
  end

  assign share_total = (SHARE_W-16)'((share_sum + share_carry) >> 16);
  assign share_target = (|share_total[SHARE_W-17:8]) ? 8'd255 : share_total[7:0];

  // targets waiting for the chooser
  logic [7:0] target_entry [2];
  logic target_write;
  logic target_read;
  logic target_pop;

  assign target_pop = target_valid & target_ready;
  assign target_valid = (target_count != '0);
  assign target_bytes = target_entry[target_read];

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      share_valid <= 1'b0;
      target_count <= '0;
      target_write <= 1'b0;
      target_read <= 1'b0;
    end else begin
      share_valid <= share_go;
      target_count <= target_count + 2'(share_valid) - 2'(target_pop);
      if (share_valid) begin
        target_write <= !target_write;
      end
      if (target_pop) begin
        target_read <= !target_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (share_valid) begin
      target_entry[target_write] <= share_target;
    end
  end

  // candidate words waiting for a free cycle of their macro
  localparam int WRITE_DEPTH = 4;

  logic [2:0] write_head;
  logic [2:0] write_tail;
  logic [73:0] write_entry [WRITE_DEPTH];
  logic [63:0] write_word;
  logic write_plane;
  logic [8:0] write_col;
  logic [1:0] write_macro;
  logic write_go;
  logic [63:0] choice_word;

  always_comb begin
    choice_word = '0;
    choice_word[N_STEPS*COST_W-1:0] = choice_costs;
  end

  assign {write_plane, write_col, write_word} = write_entry[write_head[1:0]];
  assign write_macro = {write_plane, write_col[8]};
  assign write_go = (write_head != write_tail) & !(read_go & (read_macro == write_macro));

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      write_head <= '0;
      write_tail <= '0;
    end else begin
      if (choice_valid) begin
        write_tail <= write_tail + 3'd1;
      end
      if (write_go) begin
        write_head <= write_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      write_entry[write_tail[1:0]] <= {choice_plane, choice_col, choice_word};
    end
  end

  // cost SRAMs: plane and column bit 8 select the macro
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic macro_read;
    logic macro_write;

    assign macro_read = read_go & (read_macro == 2'(m));
    assign macro_write = write_go & (write_macro == 2'(m));

    mrfc_sram_cost u_sram (
      .clk(clk),
      .enable(macro_read | macro_write),
      .write(macro_write),
      .address(macro_write ? write_col[7:0] : read_col[7:0]),
      .write_data(write_word),
      .read_data(macro_data[m])
    );
  end

  // turnaround: cycles from a row's last choice to the next row's first target
  logic turn_counting;
  logic [7:0] turn_count;

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      turn_counting <= 1'b0;
      turn_count <= '0;
      st_turn_max <= '0;
    end else if (choice_valid && choice_row_last && !choice_frame_last) begin
      turn_counting <= 1'b1;
      turn_count <= 8'd2;
    end else if (turn_counting && target_valid) begin
      turn_counting <= 1'b0;
      if (turn_count > st_turn_max) begin
        st_turn_max <= turn_count;
      end
    end else if (turn_counting && turn_count != 8'hff) begin
      turn_count <= turn_count + 8'd1;
    end
  end

endmodule
