module mrfc_regs
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic fclk,
  input  logic fabric_rst_n,
  input  logic test_enable,

  // register slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic irq,

  // frame settings in the core domain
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
  input  logic [7:0] st_turn_max
);

  localparam logic [31:0] ID_VALUE = 32'h4D524643;

  localparam logic [4:0] REG_ID = 5'd0;
  localparam logic [4:0] REG_CTRL = 5'd1;
  localparam logic [4:0] REG_STATUS = 5'd2;
  localparam logic [4:0] REG_IRQ_STATUS = 5'd3;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'd4;
  localparam logic [4:0] REG_GEOM0 = 5'd5;
  localparam logic [4:0] REG_GEOM1 = 5'd6;
  localparam logic [4:0] REG_RATIO = 5'd7;
  localparam logic [4:0] REG_BUDGET = 5'd8;
  localparam logic [4:0] REG_REFSTEP = 5'd9;
  localparam logic [4:0] REG_BASE0_LO = 5'd10;
  localparam logic [4:0] REG_BASE0_HI = 5'd11;
  localparam logic [4:0] REG_BASE1_LO = 5'd12;
  localparam logic [4:0] REG_BASE1_HI = 5'd13;
  localparam logic [4:0] REG_STRIDE0 = 5'd14;
  localparam logic [4:0] REG_STRIDE1 = 5'd15;
  localparam logic [4:0] REG_MAPBASE0_LO = 5'd16;
  localparam logic [4:0] REG_MAPBASE0_HI = 5'd17;
  localparam logic [4:0] REG_MAPBASE1_LO = 5'd18;
  localparam logic [4:0] REG_MAPBASE1_HI = 5'd19;
  localparam logic [4:0] REG_QRECIP0 = 5'd20;
  localparam logic [4:0] REG_BYTES_USED = 5'd28;
  localparam logic [4:0] REG_TURN_MAX = 5'd29;
  localparam logic [4:0] REG_SIDEBAND_COUNT = 5'd30;

  // unit resets
  // Each reset state is sent to the other domain stretched by two cycles.
  // The far side then launches a request only after the request
  // synchronizers here hold real values again.
  logic fabric_reset;
  logic [1:0] fabric_reset_tail;
  logic fabric_reset_out;
  logic core_reset;
  logic [1:0] core_reset_tail;
  logic core_reset_out;

  always_ff @(posedge fclk) begin
    fabric_reset <= !fabric_rst_n;
    fabric_reset_tail <= {fabric_reset_tail[0], fabric_reset};
    fabric_reset_out <= fabric_reset || fabric_reset_tail != 2'd0;
  end

  always_ff @(posedge clk) begin
    core_reset <= !core_rst_n;
    core_reset_tail <= {core_reset_tail[0], core_reset};
    core_reset_out <= core_reset || core_reset_tail != 2'd0;
  end

  // reset and run states across the clocks
  // The core states are not cleared by the fabric reset, so STATUS shows
  // them correctly in the first cycle after it.
  logic core_in_reset;
  logic core_running;
  logic fabric_in_reset;
  logic running;

  mrfc_sync u_core_reset_sync (
    .clk(fclk),
    .rst(1'b0),
    .async_in(core_reset_out),
    .sync_out(core_in_reset)
  );

  mrfc_sync u_running_sync (
    .clk(fclk),
    .rst(1'b0),
    .async_in(running),
    .sync_out(core_running)
  );

  mrfc_sync u_fabric_reset_sync (
    .clk(clk),
    .rst(core_reset),
    .async_in(fabric_reset_out),
    .sync_out(fabric_in_reset)
  );

  // bus slave
  logic write;
  logic [9:0] write_address;
  logic [31:0] write_data;
  logic [9:0] read_address;
  logic [31:0] read_data;

  mrfc_regs_ahb u_ahb (
    .fclk(fclk),
    .fabric_reset(fabric_reset),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .write(write),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data)
  );

  logic [31:0] write_select;

  always_comb begin
    write_select = 32'd0;
    if (write && write_address[9:5] == 5'd0) begin
      write_select[write_address[4:0]] = 1'b1;
    end
  end

  // frame settings
  logic settings_clk;
  logic [8:0] width0;
  logic [10:0] height0;
  logic [8:0] width1;
  logic [10:0] height1;
  logic [1:0] ratio;
  logic [31:0] budget;
  logic [2:0] refstep;
  logic [26:0] base0_low;
  logic [7:0] base0_high;
  logic [26:0] base1_low;
  logic [7:0] base1_high;
  logic [18:0] stride0;
  logic [18:0] stride1;
  logic [21:0] mapbase0_low;
  logic [7:0] mapbase0_high;
  logic [21:0] mapbase1_low;
  logic [7:0] mapbase1_high;
  logic [7:0][RECIP_W-1:0] qrecip;

  mrfc_clock_gate u_settings_gate (
    .clk(fclk),
    .enable(write || fabric_reset),
    .test_enable(test_enable),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (fabric_reset) begin
      width0 <= '0;
      height0 <= '0;
      width1 <= '0;
      height1 <= '0;
      ratio <= '0;
      budget <= '0;
      refstep <= '0;
      base0_low <= '0;
      base0_high <= '0;
      base1_low <= '0;
      base1_high <= '0;
      stride0 <= '0;
      stride1 <= '0;
      mapbase0_low <= '0;
      mapbase0_high <= '0;
      mapbase1_low <= '0;
      mapbase1_high <= '0;
      qrecip <= '0;
    end else begin
      if (write_select[REG_GEOM0]) begin
        width0 <= write_data[8:0];
        height0 <= write_data[26:16];
      end
      if (write_select[REG_GEOM1]) begin
        width1 <= write_data[8:0];
        height1 <= write_data[26:16];
      end
      if (write_select[REG_RATIO]) begin
        ratio <= write_data[1:0];
      end
      if (write_select[REG_BUDGET]) begin
        budget <= write_data;
      end
      if (write_select[REG_REFSTEP]) begin
        refstep <= write_data[2:0];
      end
      if (write_select[REG_BASE0_LO]) begin
        base0_low <= write_data[31:5];
      end
      if (write_select[REG_BASE0_HI]) begin
        base0_high <= write_data[7:0];
      end
      if (write_select[REG_BASE1_LO]) begin
        base1_low <= write_data[31:5];
      end
      if (write_select[REG_BASE1_HI]) begin
        base1_high <= write_data[7:0];
      end
      if (write_select[REG_STRIDE0]) begin
        stride0 <= write_data[23:5];
      end
      if (write_select[REG_STRIDE1]) begin
        stride1 <= write_data[23:5];
      end
      if (write_select[REG_MAPBASE0_LO]) begin
        mapbase0_low <= write_data[31:10];
      end
      if (write_select[REG_MAPBASE0_HI]) begin
        mapbase0_high <= write_data[7:0];
      end
      if (write_select[REG_MAPBASE1_LO]) begin
        mapbase1_low <= write_data[31:10];
      end
      if (write_select[REG_MAPBASE1_HI]) begin
        mapbase1_high <= write_data[7:0];
      end
      for (int k = 0; k < 8; k++) begin
        if (write_select[REG_QRECIP0 + 5'(k)]) begin
          qrecip[k] <= write_data[RECIP_W-1:0];
        end
      end
    end
  end

  // frame start request
  logic busy;
  logic start_write;
  logic start_accept;
  logic start_load;
  logic starting;
  logic check_done;
  logic check_pass;
  logic start_idle;
  logic start_done;
  logic start_take;
  logic frame_running;

  assign busy = starting || !start_idle || frame_running || core_running;
  assign start_write = write_select[REG_CTRL] && write_data[0];
  assign start_accept = start_write && !busy && !core_in_reset;

  always_ff @(posedge fclk) begin
    if (fabric_reset || core_in_reset) begin
      start_load <= 1'b0;
      starting <= 1'b0;
    end else begin
      start_load <= start_accept;
      starting <= start_accept || (starting && !check_done);
    end
  end

  // shadow copy
  // It is held from the frame check until the core domain has taken it.
  logic shadow_clk;
  logic [8:0] shadow_width0;
  logic [10:0] shadow_height0;
  logic [8:0] shadow_width1;
  logic [10:0] shadow_height1;
  logic [1:0] shadow_ratio;
  logic [31:0] shadow_budget;
  logic [2:0] shadow_refstep;
  logic [34:0] shadow_base0;
  logic [34:0] shadow_base1;
  logic [18:0] shadow_stride0;
  logic [18:0] shadow_stride1;
  logic [29:0] shadow_mapbase0;
  logic [29:0] shadow_mapbase1;
  logic [N_STEPS*RECIP_W-1:0] shadow_recip;

  mrfc_clock_gate u_shadow_gate (
    .clk(fclk),
    .enable(start_load),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_width0 <= width0;
    shadow_height0 <= height0;
    shadow_width1 <= width1;
    shadow_height1 <= height1;
    shadow_ratio <= ratio;
    shadow_budget <= budget;
    shadow_refstep <= refstep;
    shadow_base0 <= {base0_high, base0_low};
    shadow_base1 <= {base1_high, base1_low};
    shadow_stride0 <= stride0;
    shadow_stride1 <= stride1;
    shadow_mapbase0 <= {mapbase0_high, mapbase0_low};
    shadow_mapbase1 <= {mapbase1_high, mapbase1_low};
    for (int k = 0; k < N_STEPS; k++) begin
      shadow_recip[k*RECIP_W +: RECIP_W] <= qrecip[k];
    end
  end

  mrfc_frame_check u_check (
    .fclk(fclk),
    .reset(fabric_reset || core_in_reset),
    .start(start_load),
    .width0(shadow_width0),
    .height0(shadow_height0),
    .width1(shadow_width1),
    .height1(shadow_height1),
    .ratio(shadow_ratio),
    .budget(shadow_budget),
    .stride0(shadow_stride0),
    .stride1(shadow_stride1),
    .recip(shadow_recip),
    .done(check_done),
    .pass(check_pass)
  );

  mrfc_handshake u_start_channel (
    .source_clk(fclk),
    .source_reset(fabric_reset),
    .source_abort(core_in_reset),
    .source_launch(check_pass),
    .source_idle(start_idle),
    .source_done(start_done),
    .target_clk(clk),
    .target_reset(core_reset),
    .target_take(start_take)
  );

  // reference step
  // It is sent again after a write, after a frame start and after a core
  // reset, so the core copy always ends at the latest value.
  logic refstep_dirty;
  logic refstep_idle;
  logic refstep_launch;
  logic refstep_take;
  logic [2:0] refstep_value;

  assign refstep_launch = refstep_dirty && refstep_idle && !core_in_reset;

  always_ff @(posedge fclk) begin
    if (fabric_reset) begin
      refstep_dirty <= 1'b0;
    end else if (write_select[REG_REFSTEP] || start_done || core_in_reset) begin
      refstep_dirty <= 1'b1;
    end else if (refstep_launch) begin
      refstep_dirty <= 1'b0;
    end
  end

  always_ff @(posedge fclk) begin
    if (refstep_launch) begin
      refstep_value <= refstep;
    end
  end

  mrfc_handshake u_refstep_channel (
    .source_clk(fclk),
    .source_reset(fabric_reset),
    .source_abort(core_in_reset),
    .source_launch(refstep_launch),
    .source_idle(refstep_idle),
    .source_done(),
    .target_clk(clk),
    .target_reset(core_reset),
    .target_take(refstep_take)
  );

  // core domain
  logic status_idle;
  logic status_launch;
  logic status_take;
  logic [3:0] status_events;
  logic [31:0] status_bytes_used;
  logic [7:0] status_turn_max;
  logic [15:0] status_sideband_count;

  mrfc_regs_core u_core (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .start_take(start_take),
    .shadow_width0(shadow_width0),
    .shadow_height0(shadow_height0),
    .shadow_width1(shadow_width1),
    .shadow_height1(shadow_height1),
    .shadow_ratio(shadow_ratio),
    .shadow_budget(shadow_budget),
    .shadow_base0(shadow_base0),
    .shadow_base1(shadow_base1),
    .shadow_stride0(shadow_stride0),
    .shadow_stride1(shadow_stride1),
    .shadow_mapbase0(shadow_mapbase0),
    .shadow_mapbase1(shadow_mapbase1),
    .shadow_recip(shadow_recip),
    .shadow_refstep(shadow_refstep),
    .refstep_take(refstep_take),
    .refstep_value(refstep_value),
    .frame_start(frame_start),
    .cfg_width0(cfg_width0),
    .cfg_height0(cfg_height0),
    .cfg_width1(cfg_width1),
    .cfg_height1(cfg_height1),
    .cfg_ratio(cfg_ratio),
    .cfg_budget(cfg_budget),
    .cfg_base0(cfg_base0),
    .cfg_base1(cfg_base1),
    .cfg_stride0(cfg_stride0),
    .cfg_stride1(cfg_stride1),
    .cfg_mapbase0(cfg_mapbase0),
    .cfg_mapbase1(cfg_mapbase1),
    .cfg_recip(cfg_recip),
    .cfg_refstep(cfg_refstep),
    .st_frame_done(st_frame_done),
    .st_sideband(st_sideband),
    .st_discard(st_discard),
    .st_axi_error(st_axi_error),
    .st_bytes_used(st_bytes_used),
    .st_turn_max(st_turn_max),
    .running(running),
    .status_idle(status_idle),
    .status_abort(fabric_in_reset),
    .status_launch(status_launch),
    .status_events(status_events),
    .status_bytes_used(status_bytes_used),
    .status_turn_max(status_turn_max),
    .status_sideband_count(status_sideband_count)
  );

  mrfc_handshake u_status_channel (
    .source_clk(clk),
    .source_reset(core_reset),
    .source_abort(fabric_in_reset),
    .source_launch(status_launch),
    .source_idle(status_idle),
    .source_done(),
    .target_clk(fclk),
    .target_reset(fabric_reset),
    .target_take(status_take)
  );

  // status received
  logic frame_done;
  logic [31:0] bytes_used;
  logic [7:0] turn_max;
  logic [15:0] sideband_count;

  assign frame_done = status_take && status_events[0];

  // A frame that runs on over a fabric reset is found from the run state. Its status can be dropped while the
  // core side still sees the fabric reset, so such a frame also ends when the run state falls.
  logic core_running_last;
  logic frame_found;

  always_ff @(posedge fclk) begin
    if (fabric_reset || core_in_reset) begin
      core_running_last <= 1'b0;
      frame_running <= 1'b0;
      frame_found <= 1'b0;
    end else begin
      core_running_last <= core_running;
      if (start_done) begin
        frame_running <= 1'b1;
        frame_found <= 1'b0;
      end else if (core_running && !core_running_last && !frame_running) begin
        frame_running <= 1'b1;
        frame_found <= 1'b1;
      end else if (frame_done || (frame_found && !core_running)) begin
        frame_running <= 1'b0;
        frame_found <= 1'b0;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (fabric_reset) begin
      bytes_used <= 32'd0;
      turn_max <= 8'd0;
      sideband_count <= 16'd0;
    end else if (frame_done) begin
      bytes_used <= status_bytes_used;
      turn_max <= status_turn_max;
      sideband_count <= status_sideband_count;
    end
  end

  // interrupt
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;
  logic config_error;

  assign config_error = (start_write && !start_accept) || (check_done && !check_pass);
  assign irq_set[0] = frame_done;
  assign irq_set[1] = status_take && status_events[1];
  assign irq_set[2] = status_take && status_events[2];
  assign irq_set[3] = config_error;
  assign irq_set[4] = status_take && status_events[3];
  assign irq_clear = write_select[REG_IRQ_STATUS] ? write_data[4:0] : 5'd0;

  always_ff @(posedge fclk) begin
    if (fabric_reset) begin
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_select[REG_IRQ_ENABLE]) begin
        irq_enable <= write_data[4:0];
      end
      irq <= (irq_status & irq_enable) != 5'd0;
    end
  end

  // read
  logic [31:0] status_word;

  assign status_word = {24'd0, 4'(N_STEPS), 2'd0, core_in_reset, busy};

  always_comb begin
    read_data = 32'd0;
    if (read_address[9:5] == 5'd0) begin
      case (read_address[4:0])
        REG_ID: read_data = ID_VALUE;
        REG_STATUS: read_data = status_word;
        REG_IRQ_STATUS: read_data = {27'd0, irq_status};
        REG_IRQ_ENABLE: read_data = {27'd0, irq_enable};
        REG_GEOM0: read_data = {5'd0, height0, 7'd0, width0};
        REG_GEOM1: read_data = {5'd0, height1, 7'd0, width1};
        REG_RATIO: read_data = {30'd0, ratio};
        REG_BUDGET: read_data = budget;
        REG_REFSTEP: read_data = {29'd0, refstep};
        REG_BASE0_LO: read_data = {base0_low, 5'd0};
        REG_BASE0_HI: read_data = {24'd0, base0_high};
        REG_BASE1_LO: read_data = {base1_low, 5'd0};
        REG_BASE1_HI: read_data = {24'd0, base1_high};
        REG_STRIDE0: read_data = {8'd0, stride0, 5'd0};
        REG_STRIDE1: read_data = {8'd0, stride1, 5'd0};
        REG_MAPBASE0_LO: read_data = {mapbase0_low, 10'd0};
        REG_MAPBASE0_HI: read_data = {24'd0, mapbase0_high};
        REG_MAPBASE1_LO: read_data = {mapbase1_low, 10'd0};
        REG_MAPBASE1_HI: read_data = {24'd0, mapbase1_high};
        REG_BYTES_USED: read_data = bytes_used;
        REG_TURN_MAX: read_data = {24'd0, turn_max};
        REG_SIDEBAND_COUNT: read_data = {16'd0, sideband_count};
        default: begin
          if (read_address[4:0] >= REG_QRECIP0 && read_address[4:0] < REG_BYTES_USED) begin
            read_data = {15'd0, qrecip[3'(read_address[4:0] - REG_QRECIP0)]};
          end
        end
      endcase
    end
  end

endmodule
