module mrfc_regs_core
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic test_enable,

  // frame settings held in the fabric domain
  input  logic start_take,
  input  logic [8:0] shadow_width0,
  input  logic [10:0] shadow_height0,
  input  logic [8:0] shadow_width1,
  input  logic [10:0] shadow_height1,
  input  logic [1:0] shadow_ratio,
  input  logic [31:0] shadow_budget,
  input  logic [34:0] shadow_base0,
  input  logic [34:0] shadow_base1,
  input  logic [18:0] shadow_stride0,
  input  logic [18:0] shadow_stride1,
  input  logic [29:0] shadow_mapbase0,
  input  logic [29:0] shadow_mapbase1,
  input  logic [N_STEPS*RECIP_W-1:0] shadow_recip,
  input  logic [2:0] shadow_refstep,
  input  logic refstep_take,
  input  logic [2:0] refstep_value,

  // frame settings towards the core
  output logic frame_start,
  output logic [8:0] cfg_width0,
  output logic [10:0] cfg_height0,
  output logic [8:0] cfg_width1,
  output logic [10:0] cfg_height1,
  output logic [1:0] cfg_ratio,
  output logic [31:0] cfg_budget,
  output logic [39:0] cfg_base0,
  output logic [39:0] cfg_base1,
  output logic [23:0] cfg_stride0,
  output logic [23:0] cfg_stride1,
  output logic [39:0] cfg_mapbase0,
  output logic [39:0] cfg_mapbase1,
  output logic [8*RECIP_W-1:0] cfg_recip,
  output logic [2:0] cfg_refstep,

  // status from the core
  input  logic st_frame_done,
  input  logic st_sideband,
  input  logic st_discard,
  input  logic st_axi_error,
  input  logic [31:0] st_bytes_used,
  input  logic [7:0] st_turn_max,

  // status towards the fabric domain
  output logic running,
  input  logic status_idle,
  input  logic status_abort,
  output logic status_launch,
  output logic [3:0] status_events,
  output logic [31:0] status_bytes_used,
  output logic [7:0] status_turn_max,
  output logic [15:0] status_sideband_count
);

  // settings copy
  logic settings_clk;
  logic [8:0] width0;
  logic [10:0] height0;
  logic [8:0] width1;
  logic [10:0] height1;
  logic [1:0] ratio;
  logic [31:0] budget;
  logic [34:0] base0;
  logic [34:0] base1;
  logic [18:0] stride0;
  logic [18:0] stride1;
  logic [29:0] mapbase0;
  logic [29:0] mapbase1;
  logic [N_STEPS*RECIP_W-1:0] recip;

  mrfc_clock_gate u_settings_gate (
    .clk(clk),
    .enable(start_take || core_reset),
    .test_enable(test_enable),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (core_reset) begin
      width0 <= '0;
      height0 <= '0;
      width1 <= '0;
      height1 <= '0;
      ratio <= '0;
      budget <= '0;
      base0 <= '0;
      base1 <= '0;
      stride0 <= '0;
      stride1 <= '0;
      mapbase0 <= '0;
      mapbase1 <= '0;
      recip <= '0;
    end else begin
      width0 <= shadow_width0;
      height0 <= shadow_height0;
      width1 <= shadow_width1;
      height1 <= shadow_height1;
      ratio <= shadow_ratio;
      budget <= shadow_budget;
      base0 <= shadow_base0;
      base1 <= shadow_base1;
      stride0 <= shadow_stride0;
      stride1 <= shadow_stride1;
      mapbase0 <= shadow_mapbase0;
      mapbase1 <= shadow_mapbase1;
      recip <= shadow_recip;
    end
  end

  assign cfg_width0 = width0;
  assign cfg_height0 = height0;
  assign cfg_width1 = width1;
  assign cfg_height1 = height1;
  assign cfg_ratio = ratio;
  assign cfg_budget = budget;
  assign cfg_base0 = {base0, 5'd0};
  assign cfg_base1 = {base1, 5'd0};
  assign cfg_stride0 = {stride0, 5'd0};
  assign cfg_stride1 = {stride1, 5'd0};
  assign cfg_mapbase0 = {mapbase0, 10'd0};
  assign cfg_mapbase1 = {mapbase1, 10'd0};
  assign cfg_recip = (8*RECIP_W)'(recip);

  // frame start and the running flag
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_start <= 1'b0;
      running <= 1'b0;
    end else begin
      frame_start <= start_take;
      running <= start_take || (running && !st_frame_done);
    end
  end

  // reference step
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_refstep <= 3'd0;
    end else if (refstep_take) begin
      cfg_refstep <= refstep_value;
    end else if (start_take) begin
      cfg_refstep <= shadow_refstep;
    end
  end

  // sideband mismatches since frame start
  logic [15:0] sideband_count;
  logic [15:0] sideband_total;

  assign sideband_total = sideband_count + {15'd0, st_sideband && sideband_count != 16'hffff};

  always_ff @(posedge clk) begin
    if (core_reset || start_take) begin
      sideband_count <= 16'd0;
    end else begin
      sideband_count <= sideband_total;
    end
  end

  // counters of the frame that ended
  // They take no reset, because the fabric side may still be reading them
  // when a core reset starts.
  always_ff @(posedge clk) begin
    if (st_frame_done) begin
      status_bytes_used <= st_bytes_used;
      status_turn_max <= st_turn_max;
      status_sideband_count <= sideband_total;
    end
  end

  // events gathered between transfers
  logic [3:0] events;
  logic [3:0] pending;

  assign events = {st_discard, st_axi_error, st_sideband, st_frame_done};
  assign status_launch = status_idle && !status_abort && pending != 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset || status_abort) begin
      pending <= 4'd0;
    end else if (status_launch) begin
      pending <= events;
    end else begin
      pending <= pending | events;
    end
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      status_events <= pending;
    end
  end

endmodule
