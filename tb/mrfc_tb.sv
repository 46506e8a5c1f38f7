module mrfc_tb;
  import mrfc_model::*;
  import mrfc_tb_pkg::*;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] GEOM0 = 12'h014;
  localparam logic [11:0] GEOM1 = 12'h018;
  localparam logic [11:0] RATIO = 12'h01c;
  localparam logic [11:0] BUDGET = 12'h020;
  localparam logic [11:0] REFSTEP = 12'h024;
  localparam logic [11:0] BASE0_LO = 12'h028;
  localparam logic [11:0] BASE0_HI = 12'h02c;
  localparam logic [11:0] BASE1_LO = 12'h030;
  localparam logic [11:0] BASE1_HI = 12'h034;
  localparam logic [11:0] STRIDE0 = 12'h038;
  localparam logic [11:0] STRIDE1 = 12'h03c;
  localparam logic [11:0] MAPBASE0_LO = 12'h040;
  localparam logic [11:0] MAPBASE0_HI = 12'h044;
  localparam logic [11:0] MAPBASE1_LO = 12'h048;
  localparam logic [11:0] MAPBASE1_HI = 12'h04c;
  localparam logic [11:0] QRECIP0 = 12'h050;
  localparam logic [11:0] BYTES_USED = 12'h070;
  localparam logic [11:0] TURN_MAX = 12'h074;
  localparam logic [11:0] SIDEBAND_COUNT = 12'h078;

  localparam logic [31:0] ID_VALUE = 32'h4d52_4643;

  localparam int FRAME_DONE = 0;
  localparam int SIDEBAND = 1;
  localparam int AXI_ERR = 2;
  localparam int CFG_ERR = 3;
  localparam int DISCARD = 4;

  // row gap at the sample port: the turnaround lies inside ROW_GAP_CYCLES, so with no packer or
  // size-map hold the next row's first block is taken right after them
  localparam int ROW_GAP_CYCLES = 4;
  localparam int ROW_GAP_MIN = ROW_GAP_CYCLES + 1;
  localparam int ROW_GAP_MAX = ROW_GAP_MIN;

  typedef enum int {MIXED, NOISY, SMALL, FLAT_THEN_TEXTURED, COLUMNS, CONTRAST} frame_style_t;

  // clocks and resets
  // Both clocks start low in their declarations. Set by a statement at time 0, a four-state
  // simulator sees a falling edge from X there, which runs every negedge process once more.
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n;
  logic frst_n;
  real clk_period;
  real fclk_period;
  logic [63:0] cycle;
  logic [63:0] fcycle;

  // sample input
  logic smp_valid;
  logic smp_ready;
  logic [159:0] smp_data;
  logic smp_plane;
  logic [8:0] smp_tile_x;
  logic [10:0] smp_tile_y;
  logic smp_row_end;

  // AXI4 write
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awlock;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic [3:0] axi_awqos;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;

  // pass-through
  logic mc_in_valid;
  logic mc_in_last;
  logic [1:0] mc_in_resp;
  logic [16:0] mc_in_id;
  logic [255:0] mc_in_data;
  logic mc_out_valid;
  logic mc_out_last;
  logic [1:0] mc_out_resp;
  logic [16:0] mc_out_id;
  logic [255:0] mc_out_data;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;

  // test
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mrfc dut (
    .clk(clk),
    .rst_n(rst_n),
    .fclk(fclk),
    .frst_n(frst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_plane(smp_plane),
    .smp_tile_x(smp_tile_x),
    .smp_tile_y(smp_tile_y),
    .smp_row_end(smp_row_end),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .mc_in_valid(mc_in_valid),
    .mc_in_last(mc_in_last),
    .mc_in_resp(mc_in_resp),
    .mc_in_id(mc_in_id),
    .mc_in_data(mc_in_data),
    .mc_out_valid(mc_out_valid),
    .mc_out_last(mc_out_last),
    .mc_out_resp(mc_out_resp),
    .mc_out_id(mc_out_id),
    .mc_out_data(mc_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  int errors;
  int frames_checked;
  int turn_max_run;
  int row_gap_max;
  real tile_cycles;
  bit tile_cycles_measured;
  bit print_hash;

  // Both clocks run on whole picoseconds, the precision of the bench. A period of an odd number
  // of picoseconds has a high phase 1 ps shorter than its low phase, the same in every cycle.
  function automatic real whole_picoseconds(real period);
    return real'(longint'(period * 1000.0)) / 1000.0;
  endfunction

  function automatic real clock_high(real period);
    return real'(longint'(period * 1000.0) / 2) / 1000.0;
  endfunction

  function automatic real clock_low(real period);
    return period - clock_high(period);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // fclk runs 0.08% fast, so that 40 ns always holds 16 of its edges
  // and its phase against clk drifts through every offset
  initial begin
    #0.001;
    forever begin
      #(clock_low(clk_period)) clk = 1;
      #(clock_high(clk_period)) clk = 0;
    end
  end

  initial begin
    #0.001;
    #(real'((seed * 377 + 123) % 2498) / 1000.0);
    forever begin
      #(clock_low(fclk_period)) fclk = 1;
      #(clock_high(fclk_period)) fclk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge fclk) fcycle <= fcycle + 1;

  // Port checks are armed once the first core reset has been applied and released.
  // These flags take their value from the declaration, ahead of every process at time 0.
  // The pass-through driver reads ports_armed on the same edge, so it is set without
  // blocking, or the order of the two processes would decide when its stimulus starts.
  bit core_reset_seen = 1'b0;
  bit ports_armed = 1'b0;

  always @(negedge clk) begin
    if (rst_n === 1'b0) core_reset_seen = 1;
    else if (rst_n === 1'b1 && core_reset_seen) ports_armed <= 1;
  end

  initial begin
    cycle = 0;
    fcycle = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
  end

  // AXI slave, reset together with the core
  logic axi_reset;
  bit axi_hold_reset;
  int axi_ready_mode;
  int axi_response_delay;
  logic [63:0] stall_from;
  logic [63:0] stall_until;
  logic [63:0] response_from;
  logic [63:0] response_until;
  int axi_errors;
  int axi_bursts;
  int axi_beats;
  int axi_outstanding_peak;
  int axi_outstanding;
  logic [63:0] axi_last_write;

  assign axi_reset = !rst_n || axi_hold_reset;

  initial begin
    axi_hold_reset = 0;
    axi_ready_mode = 0;
    axi_response_delay = 0;
    stall_from = 0;
    stall_until = 0;
    response_from = 0;
    response_until = 0;
  end

  mrfc_tb_axi axi_slave (
    .clk(clk),
    .reset(axi_reset),
    .core_reset(!rst_n),
    .cycle(cycle),
    .seed(seed),
    .ready_mode(axi_ready_mode),
    .response_delay(axi_response_delay),
    .stall_from(stall_from),
    .stall_until(stall_until),
    .response_from(response_from),
    .response_until(response_until),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .errors(axi_errors),
    .bursts(axi_bursts),
    .beats(axi_beats),
    .outstanding_peak(axi_outstanding_peak),
    .outstanding(axi_outstanding),
    .last_write_cycle(axi_last_write)
  );

  // pass-through traffic
  int pass_density;
  int pass_errors;
  int pass_beats;
  int pass_latency_min;
  int pass_latency_max;
  int pass_high_ids;
  logic [3:0] pass_responses;

  initial pass_density = 20;

  mrfc_tb_pass pass_traffic (
    .clk(clk),
    .cycle(cycle),
    .seed(seed),
    .density(pass_density),
    .armed(ports_armed),
    .mc_in_valid(mc_in_valid),
    .mc_in_last(mc_in_last),
    .mc_in_resp(mc_in_resp),
    .mc_in_id(mc_in_id),
    .mc_in_data(mc_in_data),
    .mc_out_valid(mc_out_valid),
    .mc_out_last(mc_out_last),
    .mc_out_resp(mc_out_resp),
    .mc_out_id(mc_out_id),
    .mc_out_data(mc_out_data),
    .errors(pass_errors),
    .beats(pass_beats),
    .latency_min(pass_latency_min),
    .latency_max(pass_latency_max),
    .high_ids(pass_high_ids),
    .responses_seen(pass_responses)
  );

  // sample source
  typedef struct packed {
    logic [159:0] data;
    logic plane;
    logic [8:0] x;
    logic [10:0] y;
    logic row_end;
    logic [11:0] row;
    logic first;
    logic last;
  } sample_t;

  sample_t source_queue[$];
  int offer_percent = 100;
  bit source_scramble = 1'b0;
  logic source_taking = 1'b0;
  int accepted_blocks = 0;
  longint row_first_cycle[int];
  longint row_last_cycle[int];
  int row_blocks[int];
  int row_gap[int];
  longint source_idle_cycle = -1;
  longint write_stall_cycle = -1;
  int stall_row_start = -1;
  int stall_start_cycles;
  int stall_row_end = -1;
  int stall_end_delay;
  int stall_end_cycles;
  int response_row_start = -1;
  int response_hold_cycles;
  int core_reset_cycles = 0;
  random_source source_rng;

  // sample port inside rows, from the handshakes
  bit port_row_open = 1'b0;
  int port_after_row_end = 0;
  int port_blocks = 0;
  int port_row_cycles = 0;
  int port_refused = 0;
  int port_refused_after_gap = 0;
  int port_idle = 0;

  initial begin
    smp_valid = 0;
    smp_data = 0;
    smp_plane = 0;
    smp_tile_x = 0;
    smp_tile_y = 0;
    smp_row_end = 0;
  end

  // The source and the slave drive at the falling edge, so both are sampled here at the rising edge.
  // A cycle is numbered as the source numbers the block taken at that edge.
  always @(posedge clk) begin
    if (smp_valid !== 1'b1) source_idle_cycle = cycle + 1;
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1) write_stall_cycle = cycle + 1;
  end

  always @(negedge clk) begin
    if (source_rng == null) source_rng = new(64'(seed) + 11);

    // a noise block left offered by the scrambled start has no queue entry
    if (source_taking && source_queue.size() > 0) begin
      automatic sample_t taken = source_queue.pop_front();
      accepted_blocks++;
      if (taken.first) row_first_cycle[int'(taken.row)] = cycle;
      if (taken.last) row_last_cycle[int'(taken.row)] = cycle;

      // Row gap, kept only where the source offered and the writes were ready throughout. A late
      // target stalls the port only once the row's first tiles fill the pipeline, so the cycles
      // refused inside the row count too.
      row_blocks[int'(taken.row)] = row_blocks.exists(int'(taken.row)) ? row_blocks[int'(taken.row)] + 1 : 1;
      if (taken.last && row_last_cycle.exists(int'(taken.row) - 1)) begin
        automatic int above = int'(taken.row) - 1;
        if (source_idle_cycle <= row_last_cycle[above] && write_stall_cycle < row_first_cycle[above]) begin
          row_gap[int'(taken.row)] = int'(cycle - row_last_cycle[above]) - row_blocks[int'(taken.row)] + 1;
        end
      end
      if (taken.first && int'(taken.row) == stall_row_start) begin
        stall_from = cycle;
        stall_until = cycle + 64'(stall_start_cycles);
      end
      if (taken.first && int'(taken.row) == response_row_start) begin
        response_from = cycle;
        response_until = cycle + 64'(response_hold_cycles);
      end
      if (taken.last && int'(taken.row) == stall_row_end) begin
        stall_from = cycle + 64'(stall_end_delay);
        stall_until = cycle + 64'(stall_end_delay + stall_end_cycles);
      end
    end

    // no block is taken while the core is in reset
    core_reset_cycles = rst_n === 1'b0 ? core_reset_cycles + 1 : 0;
    if (ports_armed && core_reset_cycles > 3 && smp_ready === 1'b1) fail("smp_ready high during core reset");

    if (source_scramble) begin
      smp_valid = source_rng.chance(50);
      smp_data = 160'(source_rng.wide());
      {smp_plane, smp_tile_x, smp_tile_y, smp_row_end} = 22'(source_rng.word());
      source_taking = 0;
    end else begin
      if (!smp_valid || source_taking) begin
        if (source_queue.size() > 0 && source_rng.chance(offer_percent)) begin
          automatic sample_t offer = source_queue[0];
          smp_valid = 1;
          smp_data = offer.data;
          smp_plane = offer.plane;
          smp_tile_x = offer.x;
          smp_tile_y = offer.y;
          smp_row_end = offer.row_end;
        end else begin
          smp_valid = 0;
          smp_data = 160'(source_rng.wide());
          {smp_plane, smp_tile_x, smp_tile_y, smp_row_end} = 22'(source_rng.word());
        end
      end
      source_taking = smp_valid && smp_ready === 1'b1;

      // A row runs from its first block taken to its last. After a row end only the cycles refused
      // past ROW_GAP_CYCLES count, because the gap belongs to the turnaround.
      if (port_row_open || source_taking) port_row_cycles++;
      if (port_row_open && !smp_valid) port_idle++;
      if (smp_valid && !source_taking) begin
        if (port_row_open) port_refused++;
        else if (port_after_row_end >= ROW_GAP_CYCLES) port_refused_after_gap++;
      end
      if (source_taking) begin
        port_blocks++;
        port_row_open = !smp_row_end;
        port_after_row_end = 0;
      end else if (!port_row_open) begin
        port_after_row_end++;
      end
    end
  end

  // AHB-Lite master with a bus model
  typedef struct packed {
    logic [31:0] tag;
    logic other;
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [7:0] waits;
  } ahb_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic error;
    logic error_form;
  } ahb_result_t;

  ahb_request_t ahb_queue[$];
  ahb_result_t ahb_results[int];
  int ahb_next_tag;
  bit ahb_hold = 1'b0;
  bit ahb_release_reset = 1'b0;
  bit ahb_scramble = 1'b0;
  logic address_valid = 1'b0;
  ahb_request_t address_request;
  logic data_valid = 1'b0;
  ahb_request_t data_request;
  logic data_ours;
  logic data_other;
  logic other_ready;
  int other_waits;
  logic hready_seen = 1'b1;
  logic error_first;
  int wait_states;
  random_source ahb_rng;

  // HREADY as the interconnect makes it: the data-phase slave's HREADYOUT, else high
  assign ahb_hready = data_ours ? ahb_hreadyout : (data_other ? other_ready : 1'b1);

  initial begin
    ahb_next_tag = 0;
    data_ours = 0;
    data_other = 0;
    other_ready = 1;
    other_waits = 0;
    error_first = 0;
    wait_states = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 0;
  end

  always @(negedge fclk) begin
    logic hready_now;

    if (ahb_rng == null) ahb_rng = new(64'(seed) + 23);

    if (ahb_scramble) begin
      {ahb_hsel, ahb_hwrite, ahb_htrans, ahb_hsize, ahb_hburst} = 10'(ahb_rng.word());
      ahb_haddr = 12'(ahb_rng.word());
      ahb_hprot = 4'(ahb_rng.word());
      ahb_hwdata = ahb_rng.word();
      address_valid = 0;
      data_valid = 0;
      data_ours = 0;
      data_other = 0;
      hready_seen = 1;
    end else begin
      // the edge just passed ended the data phase and took the address phase
      if (hready_seen) begin
        data_valid = address_valid;
        data_request = address_request;
        address_valid = 0;
        data_ours = data_valid && !data_request.other;
        data_other = data_valid && data_request.other;
        other_waits = data_other ? int'(data_request.waits) : 0;
        error_first = 0;
      end

      if (!address_valid && ahb_queue.size() > 0 && (!ahb_hold || ahb_release_reset)) begin
        address_request = ahb_queue.pop_front();
        address_valid = 1;
        if (ahb_release_reset) begin
          frst_n = 1;
          ahb_release_reset = 0;
          ahb_hold = 0;
        end
      end

      ahb_hsel = address_valid && !address_request.other;
      ahb_htrans = address_valid ? 2'b10 : 2'b00;
      ahb_haddr = address_valid ? address_request.address : 12'(ahb_rng.word());
      ahb_hwrite = address_valid ? address_request.write : 1'b0;
      ahb_hsize = address_valid ? address_request.size : 3'd2;
      ahb_hburst = 3'd0;
      ahb_hprot = 4'b0011;
      if (data_valid && data_request.write) ahb_hwdata = data_request.wdata;
      else if (!data_valid) ahb_hwdata = ahb_rng.word();

      other_ready = other_waits == 0;
      if (data_other && other_waits > 0) other_waits--;

      hready_now = data_ours ? ahb_hreadyout === 1'b1 : (data_other ? other_ready : 1'b1);
      wait_states = data_valid && !hready_now ? wait_states + 1 : 0;
      if (data_ours && wait_states == 64) begin
        $display("note %0t: AHB %s of %h held for 64 wait states", $realtime, data_request.write ? "write" : "read", data_request.address);
      end
      if (data_valid && hready_now) begin
        ahb_results[int'(data_request.tag)] = '{
          rdata: data_ours ? ahb_hrdata : 32'd0,
          error: data_ours && ahb_hresp === 1'b1,
          error_form: error_first
        };
      end
      if (data_ours && !hready_now && ahb_hresp === 1'b1) error_first = 1;
      hready_seen = hready_now;
    end
  end

  function automatic int ahb_issue(bit other, bit write, logic [11:0] address, logic [31:0] wdata,
                                   logic [2:0] size, int waits);
    int tag = ahb_next_tag++;
    ahb_queue.push_back('{tag: tag, other: other, write: write, address: address, size: size,
                          wdata: wdata, waits: 8'(waits)});
    return tag;
  endfunction

  // row streams and size maps at addresses and strides that differ in every run and frame
  // and between them set every bit of the 40-bit address
  random_source layout_rng;

  function automatic longint draw_address(longint span, longint align);
    longint room = (longint'(1) << 40) - span;
    longint value = longint'(layout_rng.next() >> 24) % room;
    return value & ~(align - 1);
  endfunction

  function automatic void place_frame(frame_settings cfg);
    longint start[4];
    longint span[4];
    bit apart;

    if (layout_rng == null) begin
      longint name_code = 0;
      foreach (test_name[i]) name_code = name_code * 31 + longint'(test_name[i]);
      layout_rng = new(64'(seed) * 7919 + 64'(name_code));
    end

    for (int p = 0; p < 2; p++) begin
      if (layout_rng.chance(50)) cfg.stride[p] = cfg.minimum_stride(p) + 32 * layout_rng.range(0, 7);
      else cfg.stride[p] = 32 * longint'(layout_rng.range(int'(cfg.minimum_stride(p) / 32), (1 << 19) - 1));
    end

    do begin
      for (int p = 0; p < 2; p++) begin
        span[p] = longint'(cfg.height[p] + 1) * cfg.stride[p];
        span[2 + p] = 1024 * longint'(cfg.height[p] + 1);
        start[p] = draw_address(span[p], 32);
        start[2 + p] = draw_address(span[2 + p], 1024);
      end
      apart = 1;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < i; j++) begin
          if (start[i] < start[j] + span[j] && start[j] < start[i] + span[i]) apart = 0;
        end
      end
    end while (!apart);

    cfg.base = '{start[0], start[1]};
    cfg.mapbase = '{start[2], start[3]};
  endfunction

  // reciprocals in falling order: close together near 65536, spread out, or small
  typedef enum int {CLOSE_STEPS, SPREAD_STEPS, SMALL_STEPS} step_style_t;

  function automatic void draw_steps(frame_settings cfg, step_style_t style);
    int value;
    int lowest = style == CLOSE_STEPS ? 85 : 45;
    int highest = style == CLOSE_STEPS ? 98 : 92;

    case (style)
      CLOSE_STEPS: value = layout_rng.chance(25) ? 65536 : layout_rng.range(57344, 65535);
      SMALL_STEPS: value = layout_rng.range(64, 2047) | 1;
      default: value = layout_rng.chance(25) ? 65536 : layout_rng.range(24576, 65535);
    endcase
    for (int k = 0; k < 8; k++) begin
      cfg.recip[k] = value;
      value = value * layout_rng.range(lowest, highest) / 100;
      if (value < 1) value = 1;
    end
    cfg.refstep = layout_rng.range(0, 7);
  endfunction

  // frame settings and stimulus
  function automatic frame_settings default_settings(int width0, int height0, int width1, int height1, int ratio);
    frame_settings cfg = new();
    cfg.width = '{width0, width1};
    cfg.height = '{height0, height1};
    cfg.ratio = ratio;
    cfg.budget = cfg.minimum_budget() + 12 * cfg.tiles();
    cfg.refstep = 2;
    place_frame(cfg);
    return cfg;
  endfunction

  function automatic void frame_blocks(frame_settings cfg, frame_style_t style, random_source rng,
                                       ref logic [159:0] blocks[$]);
    frame_model order = new(cfg);
    blocks.delete();
    foreach (order.row_plane[r]) begin
      int p = order.row_plane[r];
      int y = order.row_y[r];
      for (int j = 0; j < cfg.width[p]; j++) begin
        logic [159:0] tile[4];
        texture_t texture;
        int level;
        int detail;

        // Draw every value in its own statement, because simulators evaluate the
        // arguments of one call in different orders and would then differ in stimulus.
        case (style)
          NOISY: begin
            texture = NOISE;
            level = rng.range(400, 600);
            detail = rng.range(350, 500);
          end
          SMALL: begin
            texture = rng.chance(50) ? FLAT : NOISE;
            level = texture == FLAT ? rng.range(0, 7) : rng.range(2, 6);
            detail = texture == FLAT ? 0 : 1;
          end
          FLAT_THEN_TEXTURED: begin
            texture = 2 * y < cfg.height[p] ? FLAT : NOISE;
            level = texture == FLAT ? 3 : 512;
            detail = texture == FLAT ? 0 : 450;
          end
          COLUMNS: begin
            texture = 2 * j < cfg.width[p] || j % 2 == 0 ? NOISE : BARS;
            level = 2 * j < cfg.width[p] ? 96 : 512;
            detail = 2 * j < cfg.width[p] ? 5 : j % 2 == 0 ? 320 : rng.range(380, 511);
          end
          CONTRAST: begin
            case (rng.range(0, 2))
              0: begin
                texture = EDGE;
                level = rng.range(480, 540);
                detail = rng.range(380, 511);
              end
              1: begin
                texture = BARS;
                level = 512;
                detail = rng.range(300, 511);
              end
              default: begin
                texture = NOISE;
                level = 512;
                detail = rng.range(300, 511);
              end
            endcase
          end
          default: begin
            texture = texture_t'(rng.range(0, 3));
            level = rng.range(0, 1023);
            detail = (j % 8) * rng.range(0, 60);
          end
        endcase
        make_tile(rng, texture, level, detail, tile);
        for (int b = 0; b < 4; b++) blocks.push_back(tile[b]);
      end
    end
  endfunction

  // The first rows of a full-size frame. The first row of each plane is all full-swing checkerboards,
  // which cost 99 bytes at every step above 32800, so that it is the longest row stream.
  // Later rows mix flat, noisy, edge and checkerboard tiles in random columns, so that the weights
  // of the row above differ on both sides of column 256.
  function automatic void first_rows_blocks(frame_settings cfg, int rows, random_source rng,
                                            ref logic [159:0] blocks[$]);
    frame_model order = new(cfg);
    blocks.delete();
    for (int r = 0; r < rows; r++) begin
      int p = order.row_plane[r];
      for (int j = 0; j < cfg.width[p]; j++) begin
        logic [159:0] tile[4];
        int kind;
        int level;
        int detail;

        kind = order.row_y[r] == 0 ? 4 : rng.range(0, 4);
        level = rng.range(0, 1023);
        detail = rng.range(0, 511);
        case (kind)
          0: make_tile(rng, FLAT, level, 0, tile);
          1: make_tile(rng, NOISE, level, detail / 16, tile);
          2: make_tile(rng, NOISE, 512, detail, tile);
          3: make_tile(rng, EDGE, 512, detail, tile);
          default: begin
            for (int b = 0; b < 4; b++) begin
              for (int line = 0; line < 4; line++) begin
                for (int c = 0; c < 4; c++) tile[b][40 * line + 10 * c +: 10] = (line + c) % 2 == 0 ? 10'd1023 : 10'd0;
              end
            end
          end
        endcase
        for (int b = 0; b < 4; b++) blocks.push_back(tile[b]);
      end
    end
  endfunction

  // a budget that puts the targets among the trial costs, around the cost at the given step
  function automatic longint fit_budget(frame_settings cfg, logic [159:0] blocks[$], int step);
    frame_settings open = cfg.copy();
    frame_model trial;
    longint budget = cfg.minimum_budget();

    open.budget = 64'hffff_ffff;
    trial = new(open);
    trial.run(blocks);
    foreach (trial.tile_cost[i]) budget += longint'(trial.tile_cost[i][step] - 2);
    return budget;
  endfunction

  // sideband of every block from the row order
  function automatic void frame_samples(frame_model model, logic [159:0] blocks[$], ref sample_t samples[$]);
    int index = 0;
    samples.delete();
    for (int r = 0; r < model.rows_run(); r++) begin
      int p = model.row_plane[r];
      int width = model.cfg.width[p];
      for (int j = 0; j < width; j++) begin
        for (int b = 0; b < 4; b++) begin
          sample_t sample;
          sample.data = blocks[index];
          sample.plane = 1'(p);
          sample.x = 9'(j);
          sample.y = 11'(model.row_y[r]);
          sample.row_end = j == width - 1 && b == 3;
          sample.row = 12'(r);
          sample.first = j == 0 && b == 0;
          sample.last = j == width - 1 && b == 3;
          samples.push_back(sample);
          index++;
        end
      end
    end
  endfunction

  // tasks that wait are static methods of a class, because the simulator inlines a module task with
  // timing into every caller, and the run dispatcher then took many minutes to compile
  class bench;

    // waits and register access
    static task clocks(int count);
      repeat (count) @(negedge clk);
    endtask

    static task fclocks(int count);
      repeat (count) @(negedge fclk);
    endtask

    static task wait_source_empty(int limit);
      int waited = 0;
      while (source_queue.size() > 0 || smp_valid) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("sample port took no block for %0d cycles, %0d left", limit, source_queue.size()));
          source_queue.delete();
          return;
        end
      end
    endtask

    static task ahb_collect(int tag, output ahb_result_t result);
      int waited = 0;
      while (!ahb_results.exists(tag)) begin
        @(negedge fclk);
        waited++;
        if (waited == 2000) begin
          fail($sformatf("AHB transfer %0d never completed", tag));
          result = '{rdata: 32'hdead_beef, error: 1'b1, error_form: 1'b1};
          return;
        end
      end
      result = ahb_results[tag];
      ahb_results.delete(tag);
    endtask

    static task reg_write(logic [11:0] address, logic [31:0] value);
      ahb_result_t result;
      ahb_collect(ahb_issue(0, 1, address, value, 3'd2, 0), result);
      if (result.error) fail($sformatf("write of %h got ERROR", address));
    endtask

    static task reg_read(logic [11:0] address, output logic [31:0] value);
      ahb_result_t result;
      ahb_collect(ahb_issue(0, 0, address, 0, 3'd2, 0), result);
      if (result.error) fail($sformatf("read of %h got ERROR", address));
      value = result.rdata;
    endtask

    static task reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
      end
    endtask

    // frame programming and checks
    // REFSTEP also steers a running frame, so it is left out while one runs
    static task program_frame(frame_settings cfg, bit with_refstep = 1);
      reg_write(GEOM0, {5'd0, 11'(cfg.height[0]), 7'd0, 9'(cfg.width[0])});
      reg_write(GEOM1, {5'd0, 11'(cfg.height[1]), 7'd0, 9'(cfg.width[1])});
      reg_write(RATIO, 32'(cfg.ratio));
      reg_write(BUDGET, 32'(cfg.budget));
      if (with_refstep) reg_write(REFSTEP, 32'(cfg.refstep));
      reg_write(BASE0_LO, cfg.base[0][31:0]);
      reg_write(BASE0_HI, 32'(cfg.base[0][39:32]));
      reg_write(BASE1_LO, cfg.base[1][31:0]);
      reg_write(BASE1_HI, 32'(cfg.base[1][39:32]));
      reg_write(STRIDE0, 32'(cfg.stride[0]));
      reg_write(STRIDE1, 32'(cfg.stride[1]));
      reg_write(MAPBASE0_LO, cfg.mapbase[0][31:0]);
      reg_write(MAPBASE0_HI, 32'(cfg.mapbase[0][39:32]));
      reg_write(MAPBASE1_LO, cfg.mapbase[1][31:0]);
      reg_write(MAPBASE1_HI, 32'(cfg.mapbase[1][39:32]));
      for (int k = 0; k < 8; k++) reg_write(QRECIP0 + 12'(4 * k), 32'(cfg.recip[k]));
    endtask

    static task clear_status();
      reg_write(IRQ_STATUS, 32'h1f);
    endtask

    static task start_frame(frame_settings next_settings = null, int lead_cycles = 64);
      logic [31:0] status;
      clear_memory();
      row_first_cycle.delete();
      row_last_cycle.delete();
      row_blocks.delete();
      row_gap.delete();
      reg_write(CTRL, 32'd1);
      if (next_settings != null) program_frame(next_settings, 0);

      // the start crosses into the core before the first block is offered
      clocks(lead_cycles);
      reg_read(IRQ_STATUS, status);
      if (status[CFG_ERR]) fail("valid frame start refused");
    endtask

    static task wait_frame_done(int limit);
      logic [31:0] status;
      logic [31:0] irq_status;
      int waited = 0;
      forever begin
        reg_read(STATUS, status);
        reg_read(IRQ_STATUS, irq_status);
        if (!status[0] && irq_status[FRAME_DONE]) break;
        fclocks(16);
        waited += 16;
        if (waited > limit) begin
          fail($sformatf("frame not done after %0d fclk cycles (STATUS %h, IRQ_STATUS %h)", limit, status, irq_status));
          break;
        end
      end
    endtask

    static task check_memory(frame_model model);
      int missing = 0;
      int wrong = 0;
      int stray = 0;
      int wrong_id = 0;
      longint last_address[int];

      foreach (model.image[key]) begin
        if (!memory.exists(key)) begin
          if (missing++ < 4) fail($sformatf("word at %h (%s) never written", key * 32, model.image_id[key] == 2 ? "map" : "row"));
        end else if (memory[key] !== model.image[key]) begin
          if (wrong++ < 4) begin
            fail($sformatf("word at %h (%s, frame row %0d) is %h, expected %h", key * 32,
                           model.image_id[key] == 2 ? "map" : "row", model.image_row[key], memory[key], model.image[key]));
          end
        end
      end
      foreach (memory[key]) begin
        if (!model.image.exists(key)) begin
          if (stray++ < 4) fail($sformatf("write outside the frame at %h", key * 32));
        end
      end

      // IDs and the order of a row's bursts
      foreach (burst_log[i]) begin
        longint key = longint'(burst_log[i].address) >> 5;
        if (model.image_id.exists(key)) begin
          int row = int'(model.image_row[key]);
          if (model.image_id[key] != int'(burst_log[i].id)) begin
            if (wrong_id++ < 4) fail($sformatf("burst at %h has ID %0d, expected %0d", burst_log[i].address, burst_log[i].id, model.image_id[key]));
          end
          if (burst_log[i].id != 4'd2) begin
            if (last_address.exists(row) && longint'(burst_log[i].address) <= last_address[row]) begin
              fail($sformatf("row %0d burst at %h after one at %h", row, burst_log[i].address, last_address[row]));
            end
            last_address[row] = longint'(burst_log[i].address);
          end
        end
      end
      if (missing + wrong + stray + wrong_id > 0) begin
        fail($sformatf("memory: %0d missing, %0d wrong, %0d stray words, %0d bursts with a wrong ID", missing, wrong, stray, wrong_id));
      end
    endtask

    static task check_frame(frame_model model, string what);
      logic [31:0] value;
      logic [31:0] turn;

      check_memory(model);
      if (print_hash) $display("hash %s: %s", what, model.hashes());
      if (model.errors > 0) fail($sformatf("%s: reference model reported %0d errors", what, model.errors));
      reg_read(BYTES_USED, value);
      if (longint'(value) != model.bytes_used) fail($sformatf("%s: BYTES_USED %0d, expected %0d", what, value, model.bytes_used));
      if (longint'(value) > model.cfg.budget) fail($sformatf("%s: BYTES_USED %0d over the budget %0d", what, value, model.cfg.budget));
      reg_read(TURN_MAX, turn);
      if (int'(turn[7:0]) > turn_max_run) turn_max_run = int'(turn[7:0]);
      reg_expect(STATUS, 32'd0, 32'h1, {what, ": BUSY after the frame"});
      reg_expect(IRQ_STATUS, 32'h1, 32'h1, {what, ": FRAME_DONE"});
      $display("frame %s: %0d tiles, %0d bytes of %0d, %0d floor codes, turnaround %0d, %0d bursts",
               what, model.cfg.tiles(), model.bytes_used, model.cfg.budget, model.floor_tiles, turn[7:0], burst_log.size());
      frames_checked++;
    endtask

    // A frame cut short after its first rows. Every word of those rows must be in memory as the
    // model gives it and written once, and nothing else may be written, before and after the core
    // reset that ends the frame.
    static task check_partial_frame(frame_model model, string what, int limit);
      int waited = 0;
      int repeated = 0;
      int words;
      int writes = 0;
      int writes_after = 0;

      while ((memory.size() < model.image.size() || axi_outstanding > 0) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      clocks(2000);
      check_memory(model);
      foreach (memory_writes[key]) begin
        writes += memory_writes[key];
        if (memory_writes[key] != 1) repeated++;
      end
      if (repeated > 0) fail($sformatf("%s: %0d words written more than once", what, repeated));
      if (print_hash) $display("hash %s: %s", what, model.hashes());
      if (model.errors > 0) fail($sformatf("%s: reference model reported %0d errors", what, model.errors));
      reg_expect(STATUS, 32'h1, 32'h3, {what, ": BUSY while the next row is awaited"});
      $display("frame %s: %0d of %0d rows, %0d tiles, %0d bytes, %0d floor codes, %0d bursts",
               what, model.rows_run(), model.cfg.rows(), model.tile_bytes.size(), model.bytes_used,
               model.floor_tiles, burst_log.size());
      frames_checked++;

      words = memory.size();
      #0.37;
      pulse_core_reset(40.0);
      clocks(200);
      foreach (memory_writes[key]) writes_after += memory_writes[key];
      if (memory.size() != words || writes_after != writes) fail($sformatf("%s: written during or after the core reset", what));
      reg_expect(STATUS, 32'h0, 32'h3, {what, ": STATUS after the core reset"});
      reg_expect(IRQ_STATUS, 32'h0, 32'h1, {what, ": FRAME_DONE after the core reset"});
    endtask

    // irq against IRQ_STATUS and IRQ_ENABLE
    static task check_irq(string what);
      logic [31:0] status;
      logic [31:0] enable;
      fclocks(4);
      reg_read(IRQ_STATUS, status);
      reg_read(IRQ_ENABLE, enable);
      fclocks(4);
      if (irq !== |(status[4:0] & enable[4:0])) begin
        fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, irq, status, enable));
      end
    endtask

    // a frame's settings and start, with all of its blocks queued at the source
    static task start_and_feed(frame_settings cfg, frame_model model, logic [159:0] blocks[$],
                               output sample_t samples[$], input frame_settings next_settings = null,
                               input int lead_cycles = 64);
      frame_samples(model, blocks, samples);
      program_frame(cfg);
      clear_status();
      start_frame(next_settings, lead_cycles);
      foreach (samples[i]) source_queue.push_back(samples[i]);
    endtask

    // one complete frame
    static task run_frame(frame_settings cfg, frame_style_t style, string what, output frame_model model,
                          input frame_settings next_settings = null, input int lead_cycles = 64,
                          input int fit_step = -1);
      logic [159:0] blocks[$];
      sample_t samples[$];
      random_source rng = new(64'(seed) * 1000 + 64'(frames_checked));

      frame_blocks(cfg, style, rng, blocks);
      if (fit_step >= 0) cfg.budget = fit_budget(cfg, blocks, fit_step);
      model = new(cfg);
      model.run(blocks);
      start_and_feed(cfg, model, blocks, samples, next_settings, lead_cycles);
      wait_source_empty(20000);
      wait_frame_done(20000);
      check_frame(model, what);
    endtask

    // A tile whose only coefficients are T = level in group 0 and 904 at position lane of group 1.
    // Each pattern has zero mean over every lift that it feeds, so all other differences stay zero.
    static function void lane_tile(int lane, int level, output logic [159:0] block[4]);
      int delta = lane == 3 || lane >= 12 ? 226 : 452;
      int sign;

      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            int quadrant = 2 * (r / 2) + c / 2;
            case (lane)
              0: sign = b < 2 ? 1 : -1;
              1: sign = c < 2 ? 1 : -1;
              2: sign = r < 2 ? 1 : -1;
              3: sign = (r < 2) == (c < 2) ? 1 : -1;
              default: begin
                if (quadrant != (lane - 4) % 4) sign = 0;
                else if (lane < 8) sign = c % 2 == 0 ? 1 : -1;
                else if (lane < 12) sign = r % 2 == 0 ? 1 : -1;
                else sign = r % 2 == c % 2 ? 1 : -1;
              end
            endcase
            if (lane != 0 && b != 1) sign = 0;
            block[b][40 * r + 10 * c +: 10] = 10'(level + delta * sign);
          end
        end
      end
    endfunction

    // targets that lie exactly on cost boundaries
    static task boundary_frames();
      frame_settings lanes = default_settings(16, 1, 0, 0, 1);
      frame_settings rows = default_settings(48, 2, 0, 0, 1);
      frame_model model;
      logic [159:0] blocks[$];
      logic [159:0] tile[4];
      random_source rng = new(64'(seed) * 99);

      // One tile per coefficient position, each with a lone 904 that is 11 bits wide at step 2 only
      // through bit 16 of its upper partial product. The spare bytes are exactly 43 per tile, so the
      // share lies 2^-16 below 43 and the target of 44 sits one byte under the costs of steps 0 to 2.
      lanes.recip = '{65536, 62000, 58000, 29000, 14500, 7250, 3625, 1812};
      lanes.refstep = 0;
      lanes.budget = lanes.minimum_budget() + 43 * lanes.tiles();
      for (int lane = 0; lane < 16; lane++) begin
        int coef[4][16];
        int stray = 0;
        lane_tile(lane, 500, tile);
        frame_model::transform(tile, coef);
        foreach (coef[g, i]) if (coef[g][i] != (g == 0 && i == 0 ? 500 : (g == 1 && i == lane ? 904 : 0))) stray++;
        if (stray > 0) fail($sformatf("lane tile %0d has %0d coefficients off its pattern", lane, stray));
        for (int b = 0; b < 4; b++) blocks.push_back(tile[b]);
      end
      run_blocks(lanes, blocks, "lone wide coefficients", 20000, model);
      if (model.row_base_share[0] % 65536 < 65536 - 256) fail("the lane row's share is not just below a whole byte");
      foreach (model.tile_target[i]) begin
        if (model.tile_target[i] + 1 != model.tile_cost[i][2] || model.tile_target[i] + 1 != model.tile_cost[i][0] || model.tile_header[i] != 3) begin
          fail($sformatf("lane tile %0d: target %0d, costs %0d and %0d at steps 0 and 2, step %0d chosen", i,
                         model.tile_target[i], model.tile_cost[i][0], model.tile_cost[i][2], model.tile_header[i]));
        end
      end

      // Flat tiles, a row at level 3 (cost 9 at step 0) and a row at level 100 (19, 19, 17, 15).
      // A search of the budget found 1138 spare bytes, for which the second row's share G * 9 / 2^16
      // lies 2^-12 above 17. Its target of 19 then equals its cost at step 0, and the product of the
      // spare bytes and 1/T must be exact within 2^20 for step 0 to be chosen.
      rows.recip = '{65536, 49152, 32768, 16384, 8192, 4096, 2048, 1024};
      rows.refstep = 0;
      rows.budget = rows.minimum_budget() + 1138;
      blocks.delete();
      for (int j = 0; j < 96; j++) begin
        make_tile(rng, FLAT, j < 48 ? 3 : 100, 0, tile);
        for (int b = 0; b < 4; b++) blocks.push_back(tile[b]);
      end
      run_blocks(rows, blocks, "second-row share on a cost boundary", 20000, model);
      if ((model.row_gain[1] * model.tile_cost[0][0]) % 65536 >= 256) fail("the second row's share is not just above a whole byte");
      if (model.tile_target[48] != model.tile_cost[48][0] || model.tile_header[48] != 0) begin
        fail($sformatf("second row: target %0d, cost %0d at step 0, step %0d chosen", model.tile_target[48], model.tile_cost[48][0], model.tile_header[48]));
      end
    endtask

    // the core reset, with the system-cache port
    static task pulse_core_reset(real length);
      rst_n = 0;
      #(length);
      rst_n = 1;
    endtask

    static task pulse_fabric_reset(real length);
      frst_n = 0;
      #(length);
      frst_n = 1;
    endtask

    static task power_on_reset();
      rst_n = 0;
      frst_n = 0;
      #50.3;
      rst_n = 1;
      #3.7;
      frst_n = 1;
      clocks(20);
    endtask

    // runs
    // sustained full-rate input, the figure for throughput and the activity for power
    static task run_workload();
      frame_settings cfg = default_settings(64, 6, 64, 3, 2);
      frame_model model;
      real sum = 0;
      int rows = 0;

      power_on_reset();
      pass_density = 60;
      reg_write(IRQ_ENABLE, 32'h1);
      cfg.budget = cfg.minimum_budget() + 28 * cfg.tiles();

      // the first row's targets are ready about 80 core cycles after the start reaches the core,
      // so the first block waits 200 cycles to keep that start-up out of the throughput figure
      run_frame(cfg, MIXED, "workload", model, null, 200);
      check_irq("workload");

      foreach (model.row_plane[r]) begin
        if (row_first_cycle.exists(r) && row_last_cycle.exists(r)) begin
          real span = real'(row_last_cycle[r] - row_first_cycle[r] + 1);
          real per_tile = span / real'(cfg.width[model.row_plane[r]]);
          $display("row %0d: %0.0f cycles, %0.3f a tile", r, span, per_tile);
          sum += per_tile;
          rows++;
        end
      end
      if (rows != model.row_plane.size()) fail("rows missing from the throughput measurement");
      if (rows > 0) begin
        tile_cycles = sum / real'(rows);
        tile_cycles_measured = 1;
      end

      // row gaps at the sample port
      for (int r = 1; r < model.row_plane.size(); r++) begin
        if (!row_gap.exists(r)) begin
          fail($sformatf("no row gap measured before row %0d", r));
        end else begin
          if (row_gap[r] > row_gap_max) row_gap_max = row_gap[r];
          if (row_gap[r] < ROW_GAP_MIN || row_gap[r] > ROW_GAP_MAX) begin
            fail($sformatf("row %0d: gap of %0d cycles after the row above, expected %0d to %0d",
                           r, row_gap[r], ROW_GAP_MIN, ROW_GAP_MAX));
          end
        end
      end
    endtask

    // packer at its highest rate against a W channel taking two beats in three
    static task run_packer();
      frame_settings cfg = default_settings(64, 4, 64, 2, 2);
      frame_model model;

      power_on_reset();
      axi_ready_mode = 1;
      cfg.budget = 64'hffff_ffff;
      cfg.refstep = 0;
      run_frame(cfg, NOISY, "packer", model);
      if (model.step_tiles[0] != cfg.tiles()) fail("not every tile was coded at step 0");
    endtask

    // short rows against long write stalls, with the maps written out during a stall
    static task run_stalls();
      frame_settings cfg = default_settings(16, 8, 16, 4, 2);
      frame_settings fast = default_settings(32, 3, 16, 1, 3);
      frame_settings held = default_settings(32, 4, 32, 2, 2);
      frame_model model;

      power_on_reset();
      draw_steps(cfg, SPREAD_STEPS);
      cfg.budget = 64'hffff_ffff;
      stall_row_start = 2;
      stall_start_cycles = 500;
      stall_row_end = 7;
      stall_end_delay = 6;
      stall_end_cycles = 150;
      run_frame(cfg, SMALL, "short rows", model);

      fast.budget = 64'hffff_ffff;
      stall_row_start = -1;
      stall_row_end = 0;
      stall_end_delay = 4;
      stall_end_cycles = 300;
      run_frame(fast, NOISY, "stall after a row end", model);
      stall_row_end = -1;

      // responses held back while the row streams keep coming, so the master reaches 8 outstanding bursts
      held.budget = 64'hffff_ffff;
      response_row_start = 1;
      response_hold_cycles = 900;
      run_frame(held, NOISY, "responses held", model);
      response_row_start = -1;
      if (axi_outstanding_peak < 8) fail($sformatf("at most %0d bursts outstanding with the responses held", axi_outstanding_peak));
    endtask

    // minimum budget, and a budget that leaves only floor codes for the textured half
    static task run_budget();
      frame_settings cfg = default_settings(20, 3, 16, 2, 1);
      frame_settings split = default_settings(32, 8, 0, 0, 1);
      frame_model model;
      int bottom_floor = 0;

      power_on_reset();
      cfg.budget = cfg.minimum_budget();
      run_frame(cfg, MIXED, "minimum budget", model);

      split.budget = 10 * split.tiles() + 31 * split.rows();
      split.refstep = 0;
      run_frame(split, FLAT_THEN_TEXTURED, "flat then textured", model);
      foreach (model.tile_header[i]) begin
        if (i >= split.tiles() / 2 && model.tile_header[i] == 15) bottom_floor++;
      end
      $display("%0d floor codes in the textured half", bottom_floor);
      if (bottom_floor == 0) fail("the textured half has no floor code");

      boundary_frames();
    endtask

    // reference-step changes between rows, written while the input waits before a row's last tile,
    // so that the weights of the rows come from every step
    static task run_refstep();
      frame_settings cfg = default_settings(32, 6, 0, 0, 1);
      frame_model model;
      frame_model unchanged;
      logic [159:0] blocks[$];
      sample_t samples[$];
      random_source rng = new(64'(seed) * 77);
      int written[6] = '{1, 1, 7, 2, 0, 3};
      int row_end[6];
      int next = 0;
      bit differs = 0;

      power_on_reset();
      draw_steps(cfg, SPREAD_STEPS);
      cfg.refstep = written[0];
      frame_blocks(cfg, COLUMNS, rng, blocks);
      cfg.budget = fit_budget(cfg, blocks, STEPS / 2);
      model = new(cfg);
      foreach (written[r]) model.row_refstep[r] = written[r];
      model.run(blocks);
      unchanged = new(cfg);
      unchanged.run(blocks);
      foreach (model.image[key]) begin
        if (!unchanged.image.exists(key) || model.image[key] !== unchanged.image[key]) differs = 1;
      end
      if (!differs) fail("the reference-step change does not show in memory");
      frame_samples(model, blocks, samples);
      foreach (row_end[r]) row_end[r] = 4 * cfg.width[0] * (r + 1);

      program_frame(cfg);
      clear_status();
      start_frame();
      for (int r = 1; r < 5; r++) begin
        while (next < row_end[r] - 4) source_queue.push_back(samples[next++]);
        wait_source_empty(5000);
        clocks(300);
        reg_write(REFSTEP, 32'(written[r + 1]));
        clocks(300);
      end
      while (next < samples.size()) source_queue.push_back(samples[next++]);
      wait_source_empty(5000);
      wait_frame_done(20000);
      check_frame(model, "reference step");
    endtask

    // core reset alone in mid-frame, with pass-through beats flowing
    static task run_core_reset();
      frame_settings cfg = default_settings(32, 4, 16, 2, 2);
      frame_model model;
      logic [159:0] blocks[$];
      sample_t samples[$];
      random_source rng = new(64'(seed) * 91);
      logic [31:0] status;

      power_on_reset();
      pass_density = 50;
      draw_steps(cfg, CLOSE_STEPS);
      frame_blocks(cfg, CONTRAST, rng, blocks);
      cfg.budget = fit_budget(cfg, blocks, STEPS / 2);
      model = new(cfg);
      model.run(blocks);
      start_and_feed(cfg, model, blocks, samples);
      while (accepted_blocks < samples.size() / 2 || axi_bursts == 0) @(negedge clk);

      #0.37;
      fork
        pulse_core_reset(40.0);
        begin
          clear_memory();
          #18.0;
          reg_read(STATUS, status);
          if (!status[1]) fail("STATUS.CORE_RESET low during the core reset");
        end
      join

      // the rest of the interrupted frame is taken and discarded
      wait_source_empty(5000);
      clocks(200);
      if (memory.size() != 0) fail($sformatf("%0d words written after the core reset", memory.size()));
      reg_expect(STATUS, 32'd0, 32'h3, "STATUS after the core reset");
      reg_expect(IRQ_STATUS, 32'h10, 32'h11, "discard after the core reset");

      // the same settings are still in the registers
      clear_status();
      start_frame();
      foreach (samples[i]) source_queue.push_back(samples[i]);
      wait_source_empty(20000);
      wait_frame_done(20000);
      check_frame(model, "after the core reset");
    endtask

    // hold the master, pulse frst_n and issue the given transfers in the first cycle after it rises
    static task fabric_reset_access(bit write, logic [11:0] address, logic [31:0] value,
                                    output logic [31:0] read_value, output bit read_error);
      int first_tag;
      int second_tag;
      ahb_result_t first;
      ahb_result_t second;

      ahb_hold = 1;
      while (address_valid || data_valid || ahb_queue.size() > 0) @(negedge fclk);
      @(negedge fclk);
      #0.3;
      frst_n = 0;
      repeat (17) @(negedge fclk);
      if (write) first_tag = ahb_issue(0, 1, address, value, 3'd2, 0);
      second_tag = ahb_issue(0, 0, address, 0, 3'd2, 0);
      ahb_release_reset = 1;
      if (write) ahb_collect(first_tag, first);
      ahb_collect(second_tag, second);
      if (write && first.error) fail("write in the first cycle after frst_n got ERROR");
      read_value = second.rdata;
      read_error = second.error;
    endtask

    // fabric reset alone in mid-frame
    static task run_fabric_reset();
      frame_settings cfg = default_settings(48, 4, 16, 2, 2);
      frame_settings next_cfg = default_settings(24, 2, 16, 2, 1);
      frame_model model;
      logic [159:0] blocks[$];
      sample_t samples[$];
      random_source rng = new(64'(seed) * 93);
      logic [31:0] value;
      bit read_error;

      power_on_reset();
      pass_density = 30;
      offer_percent = 70;
      draw_steps(cfg, SPREAD_STEPS);
      draw_steps(next_cfg, CLOSE_STEPS);
      frame_blocks(cfg, MIXED, rng, blocks);
      model = new(cfg);
      model.run(blocks);
      frame_samples(model, blocks, samples);
      program_frame(cfg);
      reg_write(IRQ_ENABLE, 32'h1);
      clear_status();
      start_frame();
      foreach (samples[i]) source_queue.push_back(samples[i]);

      while (accepted_blocks < samples.size() / 3) @(negedge clk);
      fabric_reset_access(1, GEOM0, 32'h0003_0011, value, read_error);
      if (read_error || value !== 32'h0003_0011) fail($sformatf("read after the first-cycle write returned %h", value));
      reg_expect(GEOM0, 32'h0003_0011, '1, "first-cycle write");
      reg_expect(STATUS, 32'h1, 32'h3, "frame running after the fabric reset");
      reg_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after the fabric reset");
      reg_expect(BUDGET, 32'h0, '1, "BUDGET after the fabric reset");
      program_frame(next_cfg, 0);

      while (accepted_blocks < 2 * samples.size() / 3) @(negedge clk);
      fabric_reset_access(0, ID, 0, value, read_error);
      if (read_error || value !== ID_VALUE) fail($sformatf("ID read in the first cycle after frst_n returned %h", value));
      reg_expect(STATUS, 32'h1, 32'h3, "frame running after the second fabric reset");

      wait_source_empty(20000);
      wait_frame_done(20000);
      check_frame(model, "through fabric resets");
      check_irq("enable cleared by the fabric reset");
      reg_write(IRQ_ENABLE, 32'h1);
      check_irq("enable set again");

      offer_percent = 100;
      run_frame(next_cfg, MIXED, "after the fabric resets", model);
    endtask

    // frst_n released at each offset before a frame end, which follows the end of a response hold
    // by a fixed number of cycles
    static task fabric_release_sweep(frame_settings cfg, sample_t samples[$], frame_model model);
      logic [31:0] status;
      int stuck = 0;
      real first_stuck = 0.0;
      real last_stuck = 0.0;

      // frst_n falls up to 55.9 ns before the end of the hold, and a negative delay stops the simulator
      int lead = int'($ceil(60.0 / clk_period));

      for (int offset = 0; offset < 44; offset++) begin
        real release_ns = 0.5 * real'(offset) - 15.9;
        program_frame(cfg);
        clear_status();
        start_frame();
        response_until = 0;
        response_row_start = model.row_plane.size() - 1;
        response_hold_cycles = 300;
        foreach (samples[i]) source_queue.push_back(samples[i]);
        while (response_until == 0) @(negedge clk);
        while (cycle < response_until - 64'(lead)) @(negedge clk);
        #(real'(lead) * clk_period + release_ns - 40.0);
        pulse_fabric_reset(40.0);
        clocks(300);
        check_memory(model);
        reg_read(STATUS, status);

        // a core reset clears the run state, so the sweep can go on
        if (status[0]) begin
          $display("note %0t: BUSY high 300 cycles after frst_n rose %0.1f ns from the end of the hold", $realtime, release_ns);
          if (stuck == 0) first_stuck = release_ns;
          last_stuck = release_ns;
          stuck++;
          pulse_core_reset(40.0);
          clocks(60);
        end
      end
      response_row_start = -1;
      if (stuck > 0) begin
        fail($sformatf("BUSY stayed high after the frame end for %0d of 44 releases of frst_n, from %0.1f to %0.1f ns after the response hold",
                       stuck, first_stuck, last_stuck));
      end
    endtask

    // resets from a random state and across the crossings of a frame start and a frame end
    static task run_resets();
      frame_settings cfg = default_settings(16, 2, 0, 0, 1);
      frame_model model;
      logic [159:0] blocks[$];
      sample_t samples[$];
      random_source rng = new(64'(seed) * 95);
      logic [31:0] status;
      int started = 0;

      draw_steps(cfg, CLOSE_STEPS);

      // random state: no reset, noise on every input
      rst_n = 1;
      frst_n = 1;
      axi_hold_reset = 1;
      source_scramble = 1;
      ahb_scramble = 1;
      pass_density = 40;
      #123.4;
      rst_n = 0;
      frst_n = 0;
      source_scramble = 0;
      ahb_scramble = 0;
      #40.0;
      rst_n = 1;
      frst_n = 1;
      axi_hold_reset = 0;
      clocks(20);
      run_frame(cfg, MIXED, "after both resets", model);

      frame_blocks(cfg, MIXED, rng, blocks);
      model = new(cfg);
      model.run(blocks);
      frame_samples(model, blocks, samples);

      // core reset, fabric reset and both, at each offset of a frame start's crossing
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 12; offset++) begin
          program_frame(cfg);
          clear_status();
          clear_memory();
          reg_write(CTRL, 32'd1);
          #(real'(offset) + 0.25);
          if (kind != 1) rst_n = 0;
          if (kind != 0) frst_n = 0;
          #40.0;
          rst_n = 1;
          frst_n = 1;
          clocks(40);
          reg_read(STATUS, status);
          if (status[1]) fail("STATUS.CORE_RESET after the reset ended");
          if (status[0]) begin
            if (kind != 1) fail($sformatf("frame running after a core reset at offset %0d", offset));
            started++;
            foreach (samples[i]) source_queue.push_back(samples[i]);
            wait_source_empty(5000);
            wait_frame_done(5000);
            check_frame(model, $sformatf("started before a fabric reset at offset %0d", offset));
          end else begin
            for (int i = 0; i < 8; i++) source_queue.push_back(samples[i]);
            wait_source_empty(5000);
            clocks(100);
            if (memory.size() != 0) fail($sformatf("%0d words written without a frame (reset kind %0d, offset %0d)", memory.size(), kind, offset));
            reg_expect(IRQ_STATUS, 32'h10, 32'h11, $sformatf("discard without a frame (reset kind %0d, offset %0d)", kind, offset));
          end
        end
      end
      $display("%0d frame starts survived a fabric reset", started);

      // core or fabric reset at each offset after a frame's last response
      for (int offset = 0; offset < 10; offset++) begin
        int waited = 0;
        bit core = offset % 2 == 1;
        program_frame(cfg);
        clear_status();
        start_frame();
        foreach (samples[i]) source_queue.push_back(samples[i]);
        wait_source_empty(5000);
        while ((memory.size() < model.image.size() || axi_outstanding > 0) && waited < 5000) begin
          @(negedge clk);
          waited++;
        end
        #(real'(offset / 2) * 1.3 + 0.25);
        if (core) pulse_core_reset(40.0);
        else pulse_fabric_reset(40.0);
        clocks(60);
        check_memory(model);
        reg_read(STATUS, status);
        if (status[0]) fail($sformatf("BUSY after a reset at the end of a frame (offset %0d)", offset));
        reg_read(IRQ_STATUS, status);
        if (status[FRAME_DONE]) begin
          reg_expect(BYTES_USED, 32'(model.bytes_used), '1, "BYTES_USED of a frame that ended around a reset");
        end
      end

      fabric_release_sweep(cfg, samples, model);
      run_frame(cfg, MIXED, "after the reset sweeps", model);
    endtask

    // registers, refused starts, a start while busy, error responses and wrong sideband
    static task run_errors();
      frame_settings cfg;
      frame_model model;
      logic [159:0] blocks[$];
      sample_t samples[$];
      random_source rng = new(64'(seed) * 97);
      logic [31:0] value;
      ahb_result_t result;
      int tags[5];

      power_on_reset();

      // reset values, masks and read-only registers
      reg_expect(ID, ID_VALUE, '1, "ID");
      reg_expect(STATUS, 32'(STEPS) << 4, '1, "STATUS after reset");
      begin
        logic [11:0] address[] = '{IRQ_ENABLE, GEOM0, GEOM1, RATIO, BUDGET, REFSTEP, BASE0_LO, BASE0_HI, BASE1_LO,
                                   BASE1_HI, STRIDE0, STRIDE1, MAPBASE0_LO, MAPBASE0_HI, MAPBASE1_LO, MAPBASE1_HI,
                                   QRECIP0, QRECIP0 + 4, QRECIP0 + 8, QRECIP0 + 12, QRECIP0 + 16, QRECIP0 + 20,
                                   QRECIP0 + 24, QRECIP0 + 28};
        logic [31:0] mask[] = '{32'h1f, 32'h07ff_01ff, 32'h07ff_01ff, 32'h3, 32'hffff_ffff, 32'h7, 32'hffff_ffe0, 32'hff,
                                32'hffff_ffe0, 32'hff, 32'hff_ffe0, 32'hff_ffe0, 32'hffff_fc00, 32'hff, 32'hffff_fc00,
                                32'hff, 32'h1_ffff, 32'h1_ffff, 32'h1_ffff, 32'h1_ffff, 32'h1_ffff, 32'h1_ffff,
                                32'h1_ffff, 32'h1_ffff};
        foreach (address[i]) reg_expect(address[i], 32'd0, '1, "reset value");
        foreach (address[i]) reg_write(address[i], '1);
        foreach (address[i]) reg_expect(address[i], mask[i], '1, "all ones");
        foreach (address[i]) begin
          value = rng.word();
          reg_write(address[i], value);
          reg_expect(address[i], value & mask[i], '1, "pattern");
        end
        foreach (address[i]) reg_write(address[i], 32'd0);
      end
      reg_write(ID, 32'd0);
      reg_write(STATUS, '1);
      reg_write(BYTES_USED, '1);
      reg_write(TURN_MAX, '1);
      reg_write(SIDEBAND_COUNT, '1);
      reg_expect(ID, ID_VALUE, '1, "ID after a write");
      reg_expect(STATUS, 32'(STEPS) << 4, '1, "STATUS after a write");
      reg_expect(BYTES_USED, 32'd0, '1, "BYTES_USED after a write");
      reg_expect(TURN_MAX, 32'd0, '1, "TURN_MAX after a write");
      reg_expect(SIDEBAND_COUNT, 32'd0, '1, "SIDEBAND_COUNT after a write");
      reg_expect(CTRL, 32'd0, '1, "CTRL reads zero");
      reg_write(IRQ_STATUS, '1);
      reg_expect(IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after writing ones");
      for (int i = 0; i < 6; i++) begin
        logic [11:0] unmapped = i == 0 ? 12'h07c : i == 1 ? 12'h080 : i == 2 ? 12'h0fc : i == 3 ? 12'h100 : i == 4 ? 12'h800 : 12'hffc;
        reg_write(unmapped, '1);
        reg_expect(unmapped, 32'd0, '1, "unmapped address");
      end

      // byte and halfword accesses
      reg_write(GEOM0, 32'h0002_0020);
      for (int size = 0; size < 2; size++) begin
        ahb_collect(ahb_issue(0, 1, GEOM0, 32'h0001_0011, 3'(size), 0), result);
        if (!result.error || !result.error_form) fail($sformatf("write of size %0d: no two-cycle ERROR", size));
        ahb_collect(ahb_issue(0, 0, GEOM0, 0, 3'(size), 0), result);
        if (!result.error || !result.error_form) fail($sformatf("read of size %0d: no two-cycle ERROR", size));
      end
      reg_expect(GEOM0, 32'h0002_0020, '1, "GEOM0 after refused narrow writes");

      // back to back with another slave that inserts wait states
      tags[0] = ahb_issue(1, 1, RATIO, 32'h3, 3'd2, 3);
      tags[1] = ahb_issue(0, 0, ID, 0, 3'd2, 0);
      tags[2] = ahb_issue(1, 0, ID, 0, 3'd2, 2);
      tags[3] = ahb_issue(0, 1, RATIO, 32'h2, 3'd2, 0);
      tags[4] = ahb_issue(0, 0, RATIO, 0, 3'd2, 0);
      for (int i = 0; i < 5; i++) begin
        ahb_collect(tags[i], result);
        if (result.error) fail($sformatf("transfer %0d beside another slave got ERROR", i));
        if (i == 1 && result.rdata !== ID_VALUE) fail($sformatf("ID read beside another slave returned %h", result.rdata));
        if (i == 4 && result.rdata !== 32'h2) fail($sformatf("RATIO read after a write returned %h", result.rdata));
      end

      // refused starts, one rule at a time
      for (int rule = 0; rule < 11; rule++) begin
        frame_settings bad = default_settings(16, 2, 16, 1, 1);
        case (rule)
          0: bad.width[0] = 15;
          1: bad.width[0] = 481;
          2: bad.height[0] = 0;
          3: bad.width[1] = 15;
          4: bad.width[1] = 481;
          5: bad.stride[0] = bad.minimum_stride(0) - 32;
          6: bad.stride[1] = bad.minimum_stride(1) - 32;
          7: bad.budget = bad.minimum_budget() - 1;
          8: bad.ratio = 0;
          9: bad.recip[0] = 0;
          default: bad.recip[STEPS - 1] = 65537;
        endcase
        if (bad.valid()) fail($sformatf("refusal rule %0d: settings are valid", rule));
        program_frame(bad);
        clear_status();
        clear_memory();
        reg_write(CTRL, 32'd1);
        fclocks(16);
        reg_expect(IRQ_STATUS, 32'h8, 32'h9, $sformatf("CFG_ERR for rule %0d", rule));
        clocks(40);
        reg_expect(STATUS, 32'd0, 32'h1, $sformatf("BUSY after refusal %0d", rule));
        frame_blocks(bad.height[0] == 0 ? default_settings(16, 1, 0, 0, 1) : bad, SMALL, rng, blocks);
        for (int i = 0; i < 8; i++) source_queue.push_back('{data: blocks[i], default: '0});
        wait_source_empty(2000);
        clocks(100);
        if (memory.size() != 0) fail($sformatf("refused start %0d wrote %0d words", rule, memory.size()));
        reg_expect(IRQ_STATUS, 32'h18, 32'h19, $sformatf("discard after refusal %0d", rule));
      end

      // a frame with error responses, wrong sideband and a start while busy
      cfg = default_settings(32, 3, 16, 2, 2);
      draw_steps(cfg, SPREAD_STEPS);
      frame_blocks(cfg, MIXED, rng, blocks);
      model = new(cfg);
      model.run(blocks);
      frame_samples(model, blocks, samples);
      samples[10].plane = !samples[10].plane;
      samples[21].x = samples[21].x + 1;
      samples[40].y = samples[40].y + 1;
      samples[55].row_end = 1;
      samples[127].row_end = 0;
      samples[300].x = 9'd0;
      error_response.delete();
      error_response[axi_bursts + 2] = 2;
      error_response[axi_bursts + 5] = 3;
      program_frame(cfg);
      reg_write(IRQ_ENABLE, 32'h0);
      clear_status();
      start_frame();
      reg_expect(STATUS, 32'h1, 32'h1, "BUSY after the start");
      reg_write(CTRL, 32'd1);
      reg_expect(IRQ_STATUS, 32'h8, 32'h9, "CFG_ERR for a start while busy");
      reg_expect(STATUS, 32'h1, 32'h1, "BUSY after a start while busy");
      foreach (samples[i]) source_queue.push_back(samples[i]);
      wait_source_empty(20000);
      wait_frame_done(20000);
      check_frame(model, "with errors");
      error_response.delete();
      reg_expect(IRQ_STATUS, 32'h0f, 32'h0f, "status after the frame with errors");
      reg_expect(SIDEBAND_COUNT, 32'd6, '1, "SIDEBAND_COUNT");

      // W1C and the interrupt
      reg_read(IRQ_STATUS, value);
      reg_write(IRQ_STATUS, 32'd0);
      reg_expect(IRQ_STATUS, value, '1, "IRQ_STATUS after writing zero");
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        reg_write(IRQ_ENABLE, 32'(1) << bit_index);
        check_irq($sformatf("IRQ_ENABLE bit %0d", bit_index));
      end
      reg_write(IRQ_ENABLE, 32'h1f);
      reg_write(IRQ_STATUS, 32'h1);
      reg_expect(IRQ_STATUS, value & 32'h1e, '1, "FRAME_DONE cleared alone");
      check_irq("after clearing FRAME_DONE");
      reg_write(IRQ_STATUS, 32'h1f);
      reg_expect(IRQ_STATUS, 32'd0, '1, "all cleared");
      check_irq("all cleared");
    endtask

    // seeded geometry, gappy input, random ready and late responses
    static task run_random();
      frame_model model;
      random_source rng = new(64'(seed) * 131);
      frame_settings cfg[2];

      power_on_reset();
      axi_ready_mode = 2;
      axi_response_delay = 12;
      pass_density = 30;

      for (int frame = 0; frame < 2; frame++) begin
        int width0, height0, width1, height1, ratio, spare, odd;

        width0 = rng.range(16, 40);
        height0 = rng.range(1, 4);
        width1 = rng.range(16, 40);
        height1 = rng.range(0, 3);
        ratio = rng.range(1, 3);
        spare = rng.range(0, 90);
        odd = rng.range(0, 31);
        cfg[frame] = default_settings(width0, height0, width1, height1, ratio);
        if (cfg[frame].height[1] == 0) cfg[frame].width[1] = 0;
        cfg[frame].budget = cfg[frame].minimum_budget() + spare * cfg[frame].tiles() + odd;
        draw_steps(cfg[frame], step_style_t'(rng.range(0, 2)));
      end

      // the next frame's settings are written right behind the start
      for (int frame = 0; frame < 2; frame++) begin
        offer_percent = rng.range(50, 95);
        run_frame(cfg[frame], frame_style_t'(rng.range(0, 5)), $sformatf("random %0d", frame), model,
                  frame == 0 ? cfg[1] : null);
      end
    endtask

    // one whole frame of blocks that a run has made itself, with a wait limit that suits its size
    static task run_blocks(frame_settings cfg, logic [159:0] blocks[$], string what, int limit,
                           output frame_model model);
      sample_t samples[$];

      model = new(cfg);
      model.run(blocks);
      start_and_feed(cfg, model, blocks, samples);
      wait_source_empty(limit);
      wait_frame_done(20000);
      check_frame(model, what);
    endtask

    // The first rows of a full-size frame, both planes 480 tiles wide and 2047 rows high, which a
    // whole frame could not reach in the time of a run. The frame is ended by a core reset.
    // Two whole frames of 480-tile rows follow. In the first the rows of 99-byte tiles are a large
    // part of the budget, and the second has a budget just above 2^31, so that the spare bytes
    // need every bit of the multiplier.
    static task run_wide();
      frame_settings cfg = default_settings(480, 2047, 480, 2047, 1);
      frame_settings short_cfg = default_settings(480, 3, 480, 2, 2);
      frame_settings high_cfg = default_settings(480, 2, 480, 1, 1);
      frame_model model;
      logic [159:0] blocks[$];
      sample_t samples[$];
      random_source rng = new(64'(seed) * 101);
      int rows = 24;

      power_on_reset();
      draw_steps(cfg, CLOSE_STEPS);
      cfg.budget = cfg.minimum_budget() + 100 * cfg.tiles();
      first_rows_blocks(cfg, rows, rng, blocks);
      model = new(cfg);
      model.rows_to_run = rows;
      model.run(blocks);
      if (model.row_bytes[0] != 99 * 480 || model.row_bytes[1] != 99 * 480) fail("the first rows are not the longest row streams");
      start_and_feed(cfg, model, blocks, samples);
      wait_source_empty(100000);
      check_partial_frame(model, "widest rows", 100000);

      draw_steps(short_cfg, CLOSE_STEPS);
      short_cfg.budget = short_cfg.minimum_budget() + 100 * short_cfg.tiles();
      first_rows_blocks(short_cfg, short_cfg.rows(), rng, blocks);
      run_blocks(short_cfg, blocks, "widest rows, whole frame", 100000, model);

      draw_steps(high_cfg, SPREAD_STEPS);
      high_cfg.budget = (64'd1 << 31) + high_cfg.minimum_budget() + 64'(rng.range(0, 4095));
      first_rows_blocks(high_cfg, high_cfg.rows(), rng, blocks);
      run_blocks(high_cfg, blocks, "widest rows, budget above 2^31", 100000, model);
    endtask

    // A frame at the minimum strides against a system cache that never stalls, in which no block may be
    // refused inside a row. Long streams are noisy tiles at the largest budget, so that the row streams
    // share the W channel with the map beats.
    static task unequal_rows_frame(int width0, int height0, int width1, int height1, int ratio, bit long_streams = 0);
      frame_settings cfg = default_settings(width0, height0, width1, height1, ratio);
      frame_model model;
      string what = $sformatf("rows of %0d and %0d tiles, RATIO %0d, %s budget", width0, width1, ratio,
                              long_streams ? "largest" : "minimum");
      longint start = cycle;
      int blocks = port_blocks;
      int row_cycles = port_row_cycles;
      int refused = port_refused;
      int after_gap = port_refused_after_gap;
      int idle = port_idle;
      int held;
      real per_tile;

      for (int p = 0; p < 2; p++) cfg.stride[p] = cfg.minimum_stride(p);
      cfg.budget = long_streams ? 64'hffff_ffff : cfg.minimum_budget();
      port_row_open = 0;
      run_frame(cfg, long_streams ? NOISY : MIXED, what, model, null, 200);

      blocks = port_blocks - blocks;
      row_cycles = port_row_cycles - row_cycles;
      refused = port_refused - refused;
      after_gap = port_refused_after_gap - after_gap;
      idle = port_idle - idle;
      held = refused + after_gap;
      per_tile = real'(row_cycles + after_gap) / real'(cfg.tiles());

      // held rows
      foreach (model.row_plane[r]) begin
        if (row_first_cycle.exists(r) && row_last_cycle.exists(r)) begin
          int width = cfg.width[model.row_plane[r]];
          int span = int'(row_last_cycle[r] - row_first_cycle[r]) + 1;
          if (span > 4 * width) begin
            $display("row %0d (plane %0d, %0d tiles): %0d cycles, %0d refused", r, model.row_plane[r], width, span, span - 4 * width);
          end
        end
      end
      $display("%s: smp_ready low for %0d cycles inside rows (%0d past a row gap), %0.3f cycles a tile",
               what, held, after_gap, per_tile);

      if (write_stall_cycle >= start) fail({what, ": the system cache stalled"});
      if (idle > 0) fail($sformatf("%s: no block offered in %0d cycles inside rows", what, idle));
      if (blocks != 4 * cfg.tiles()) fail($sformatf("%s: %0d blocks taken, expected %0d", what, blocks, 4 * cfg.tiles()));
      if (held > 0 || per_tile > 4.0) begin
        fail($sformatf("%s: smp_ready low for %0d cycles inside rows, %0.3f cycles a tile", what, held, per_tile));
      end
      if (!tile_cycles_measured || per_tile > tile_cycles) tile_cycles = per_tile;
      tile_cycles_measured = 1;
    endtask

    // wide rows followed by narrow ones
    static task run_rows();
      power_on_reset();
      axi_ready_mode = 0;
      axi_response_delay = 0;
      unequal_rows_frame(480, 3, 16, 3, 1);
      unequal_rows_frame(51, 6, 17, 3, 2);
      unequal_rows_frame(51, 6, 17, 3, 2, 1);
      unequal_rows_frame(64, 3, 16, 3, 1);
      unequal_rows_frame(480, 3, 120, 3, 1);
      unequal_rows_frame(16, 6, 480, 3, 3);
      unequal_rows_frame(480, 6, 16, 3, 3);
    endtask

    // The first rows of a frame of two 16 x 2047 planes, ended by a core reset. The frame holds
    // R = 4,094 rows and T = 65,504 tiles, which a whole frame could not run in the time of a run.
    static task tallest_planes_start(longint budget, string what);
      frame_settings cfg = default_settings(16, 2047, 16, 2047, 2);
      frame_model model;
      logic [159:0] blocks[$];
      sample_t samples[$];
      random_source rng = new(64'(seed) * 107 + 64'(budget));

      draw_steps(cfg, SPREAD_STEPS);
      frame_blocks(cfg, MIXED, rng, blocks);
      cfg.budget = budget < 0 ? fit_budget(cfg, blocks, STEPS / 2) : budget;
      model = new(cfg);
      model.rows_to_run = 48;
      blocks = blocks[0:model.blocks_run() - 1];
      model.run(blocks);
      start_and_feed(cfg, model, blocks, samples);
      wait_source_empty(100000);
      check_partial_frame(model, what, 100000);
    endtask

    // One whole frame with a plane of 2047 rows, whose rows above 1023 and size maps up to
    // y = 2046 follow one after another once the short plane has run out.
    static task tall_plane_frame(frame_settings cfg, bit fitted, string what);
      frame_model model;
      logic [159:0] blocks[$];
      random_source rng = new(64'(seed) * 103 + 64'(cfg.height[1]));

      draw_steps(cfg, SPREAD_STEPS);
      frame_blocks(cfg, MIXED, rng, blocks);
      cfg.budget = fitted ? fit_budget(cfg, blocks, STEPS / 2) : 64'hffff_ffff;
      run_blocks(cfg, blocks, what, 1000000, model);
    endtask

    // both planes 2047 rows high at a fitted budget, then plane 0 to its last row at the largest budget
    static task run_tall();
      power_on_reset();
      tallest_planes_start(-1, "tallest planes, fitted budget, first rows");
      tall_plane_frame(default_settings(16, 2047, 16, 3, 2), 0, "plane 0 of 2047 rows, largest budget");
    endtask

    // both planes 2047 rows high at the largest budget, then plane 1 to its last row at a fitted budget
    static task run_tall_plane1();
      power_on_reset();
      tallest_planes_start(64'hffff_ffff, "tallest planes, largest budget, first rows");
      tall_plane_frame(default_settings(16, 3, 16, 2047, 1), 1, "plane 1 of 2047 rows, fitted budget");
    endtask

    static task finish_run();
      clocks(20);
      if (axi_errors > 0) fail($sformatf("%0d AXI protocol errors", axi_errors));
      if (pass_errors > 0) fail($sformatf("%0d pass-through errors", pass_errors));
      if (frames_checked == 0) fail("no frame was checked");
      $display("AXI: %0d bursts, %0d beats, at most %0d outstanding", axi_bursts, axi_beats, axi_outstanding_peak);
      $display("FIGURE turnaround_cycles %0d", turn_max_run);
      if (tile_cycles_measured) $display("FIGURE tile_cycles %0.3f", tile_cycles);
      if (row_gap_max >= 0) $display("FIGURE row_gap_cycles %0d", row_gap_max);
      if (pass_beats > 0) begin
        $display("pass-through: %0d beats, %0d with ID bit 16, responses seen %b", pass_beats, pass_high_ids, pass_responses);
        if (pass_errors == 0 && pass_latency_min == pass_latency_max) begin
          $display("FIGURE passthrough_cycles %0d", pass_latency_min);
        end else begin
          fail($sformatf("pass-through latency from %0d to %0d cycles", pass_latency_min, pass_latency_max));
        end
      end
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

  endclass

  // watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 2.0e6;
    #(limit_ns);
    fail($sformatf("watchdog expired after %0.0f ns", limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("fclk_ns=%f", fclk_period)) fclk_period = 2.498;
    clk_period = whole_picoseconds(clk_period);
    fclk_period = whole_picoseconds(fclk_period);
    print_hash = $test$plusargs("hash");
    errors = 0;
    frames_checked = 0;
    turn_max_run = 0;
    row_gap_max = -1;
    tile_cycles_measured = 0;

    // the reset run starts from whatever state the flops come up in
    rst_n = test_name == "resets";
    frst_n = test_name == "resets";
    #0.002;
    $timeformat(-9, 3, " ns", 0);
    $display("test %s seed %0d clk %0.3f ns fclk %0.3f ns N_STEPS %0d", test_name, seed, clk_period, fclk_period, STEPS);
    case (test_name)
      "workload": bench::run_workload();
      "packer": bench::run_packer();
      "stalls": bench::run_stalls();
      "budget": begin
        bench::run_budget();
        bench::run_refstep();
      end
      "refstep": bench::run_refstep();
      "core_reset": bench::run_core_reset();
      "fabric_reset": bench::run_fabric_reset();
      "resets": bench::run_resets();
      "errors": bench::run_errors();
      "random": bench::run_random();
      "wide": begin
        bench::run_wide();
        bench::run_rows();
      end
      "tall": bench::run_tall();
      "tall_plane1": bench::run_tall_plane1();
      "rows": bench::run_rows();
      default: fail({"unknown test ", test_name});
    endcase
    bench::finish_run();
  end

endmodule
