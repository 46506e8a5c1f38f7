`timescale 1ns/1ps

module mrfc_reset_bypass_tb;

  `include "unit_resets.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam real PIN_DELAY = 1.0;
  localparam real SAMPLE_DELAY = 1.0;
  localparam int LIMIT_EDGES = 8;
  localparam int SETTLE_EDGES = 4;
  localparam real TIME_LIMIT = 5000.0;

  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;
  logic test_mode = 1'b1;

  mrfc dut (
    .clk(clk),
    .rst_n(rst_n),
    .fclk(fclk),
    .frst_n(frst_n),
    .smp_valid(1'b0),
    .smp_ready(),
    .smp_data('0),
    .smp_plane(1'b0),
    .smp_tile_x('0),
    .smp_tile_y('0),
    .smp_row_end(1'b0),
    .axi_awid(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awlock(),
    .axi_awcache(),
    .axi_awprot(),
    .axi_awqos(),
    .axi_awvalid(),
    .axi_awready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_wvalid(),
    .axi_wready(1'b0),
    .axi_bid('0),
    .axi_bresp('0),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .mc_in_valid(1'b0),
    .mc_in_last(1'b0),
    .mc_in_resp('0),
    .mc_in_id('0),
    .mc_in_data('0),
    .mc_out_valid(),
    .mc_out_last(),
    .mc_out_resp(),
    .mc_out_id(),
    .mc_out_data(),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hburst('0),
    .ahb_hprot('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .irq(),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out()
  );

  // capture: both clocks at the test period, fclk a quarter period behind
  always #(HALF_PERIOD) clk = ~clk;
  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) fclk = ~fclk;
  end

  int edges [UNITS];
  logic after [UNITS];
  int checks = 0;
  int wrong = 0;

  // rising edges of the register's own clock until it leaves its start value
  task automatic watch(input int unit);
    logic start = unit_reset[unit];
    edges[unit] = 0;
    do begin
      if (UNIT_FABRIC[unit]) begin
        @(posedge fclk);
      end else begin
        @(posedge clk);
      end
      #(SAMPLE_DELAY);
      edges[unit]++;
    end while (unit_reset[unit] === start && edges[unit] <= LIMIT_EDGES);
    after[unit] = unit_reset[unit];
  endtask

  task automatic watch_all();
    for (int unit = 0; unit < UNITS; unit++) begin
      fork
        automatic int index = unit;
        watch(index);
      join_none
    end
    wait fork;
  endtask

  function automatic string counted(int number, string noun);
    return $sformatf("%0d %s%s", number, noun, number == 1 ? "" : "s");
  endfunction

  function automatic bit follows(int unit, bit core, bit fabric);
    return UNIT_FABRIC[unit] ? fabric : core;
  endfunction

  // registers of the pulsed pins must change to the pin's reset state after the expected edges, the others never
  function automatic void judge(string label, bit core, bit fabric, logic value, int expected);
    int followers = 0;
    int fewest = LIMIT_EDGES + 1;
    int most = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      checks++;
      if (!follows(unit, core, fabric)) begin
        if (edges[unit] <= LIMIT_EDGES) begin
          $display("%s: %s changed after %s, but its pin stayed high", label, UNIT_NAME[unit],
            counted(edges[unit], "edge"));
          wrong++;
        end
        continue;
      end
      if (edges[unit] > LIMIT_EDGES) begin
        $display("%s: %s stayed %b for %s", label, UNIT_NAME[unit], after[unit], counted(LIMIT_EDGES, "edge"));
        wrong++;
        continue;
      end
      followers++;
      fewest = edges[unit] < fewest ? edges[unit] : fewest;
      most = edges[unit] > most ? edges[unit] : most;
      if (after[unit] !== value || edges[unit] != expected) begin
        $display("%s: %s became %b after %s", label, UNIT_NAME[unit], after[unit], counted(edges[unit], "edge"));
        wrong++;
      end
    end
    if (fewest == most) begin
      $display("%s: %s changed after %s, expected %0d", label, counted(followers, "register"), counted(most, "edge"),
        expected);
    end else begin
      $display("%s: %s changed after %0d to %0d edges, expected %0d", label, counted(followers, "register"), fewest,
        most, expected);
    end
  endfunction

  function automatic void expect_released(string label);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_reset[unit] !== 1'b0) begin
        $display("%s: %s is %b before the pulse", label, UNIT_NAME[unit], unit_reset[unit]);
        wrong++;
      end
    end
  endfunction

  task automatic pulse(bit core, bit fabric);
    string pins = core && fabric ? "both pins" : core ? "rst_n alone" : "frst_n alone";
    string label = $sformatf("test_mode %0d, %s", test_mode, pins);
    int release_edges = test_mode ? 1 : 3;

    @(negedge clk);
    expect_released(label);
    #(PIN_DELAY);
    rst_n = core ? 1'b0 : rst_n;
    frst_n = fabric ? 1'b0 : frst_n;
    watch_all();
    judge({label, ", assertion"}, core, fabric, 1'b1, 1);

    @(negedge clk);
    #(PIN_DELAY);
    rst_n = 1'b1;
    frst_n = 1'b1;
    watch_all();
    judge({label, ", release"}, core, fabric, 1'b0, release_edges);

    // the synchronizers need two edges after a release before test_mode may change
    repeat (SETTLE_EDGES) @(negedge clk);
  endtask

  initial begin
    #(TIME_LIMIT);
    $error("RESET BYPASS FAIL: time-out at %0.1f ns", $realtime);
    $finish;
  end

  // start from both resets, then pulse each pin alone and both together, in test and then in functional mode
  initial begin
    repeat (SETTLE_EDGES) @(negedge clk);
    #(PIN_DELAY);
    rst_n = 1'b1;
    frst_n = 1'b1;
    repeat (SETTLE_EDGES) @(negedge clk);

    for (int mode = 1; mode >= 0; mode--) begin
      test_mode = 1'(mode);
      pulse(1'b1, 1'b0);
      pulse(1'b0, 1'b1);
      pulse(1'b1, 1'b1);
    end

    if (wrong != 0 || checks == 0) begin
      $error("RESET BYPASS FAIL: %0d of %0d checks wrong", wrong, checks);
    end else begin
      $display("RESET BYPASS PASS: %0d checks", checks);
    end
    $finish;
  end

endmodule
