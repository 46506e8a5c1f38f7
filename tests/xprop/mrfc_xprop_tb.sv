`timescale 1ns/1ps

module mrfc_xprop_tb;

  localparam real CLK_HALF = 0.5;
  localparam real FCLK_HALF = 1.25;
  localparam real RESET_TIME = 40.0;
  localparam real WATCH_TIME = 200.0;

  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;

  logic smp_ready;
  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_bready;
  logic mc_out_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;

  mrfc dut (
    .clk(clk),
    .rst_n(rst_n),
    .fclk(fclk),
    .frst_n(frst_n),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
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
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b0),
    .axi_bid('0),
    .axi_bresp('0),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .mc_in_valid(1'b0),
    .mc_in_last(1'b0),
    .mc_in_resp('0),
    .mc_in_id('0),
    .mc_in_data('0),
    .mc_out_valid(mc_out_valid),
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
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  always #(CLK_HALF) clk = ~clk;
  always #(FCLK_HALF) fclk = ~fclk;

  int unknown = 0;
  int samples = 0;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("%0.1f ns: %s is %b", $realtime, name, value);
      end
      unknown++;
    end
  endtask

  // the pass-through valid has no reset and is known two clk edges after its input
  initial begin
    repeat (2) @(posedge clk);
    while ($realtime < RESET_TIME + WATCH_TIME) begin
      @(negedge clk);
      expect_known("mc_out_valid", mc_out_valid);
    end
  end

  initial begin
    #(RESET_TIME);
    rst_n = 1'b1;
    frst_n = 1'b1;
    while ($realtime < RESET_TIME + WATCH_TIME) begin
      @(negedge clk);
      samples++;
      expect_known("smp_ready", smp_ready);
      expect_known("axi_awvalid", axi_awvalid);
      expect_known("axi_wvalid", axi_wvalid);
      expect_known("axi_bready", axi_bready);
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      expect_known("irq", irq);
    end
    $display("%0d samples after reset, %0d unknown", samples, unknown);
    if (unknown != 0 || samples == 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
