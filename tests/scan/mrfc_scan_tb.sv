`timescale 1ns/1ps

module mrfc_scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;
  localparam int EXTRA_BITS = 64;

  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mrfc dut (
    .clk(clk),
    .rst_n(1'b1),
    .fclk(fclk),
    .frst_n(1'b1),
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
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // fclk runs a quarter period behind clk, as the two are asynchronous in shift
  always #(HALF_PERIOD) clk = ~clk;
  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) fclk = ~fclk;
  end

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + EXTRA_BITS;

  int errors [CHAINS];
  int compared [CHAINS];
  int finished = 0;
  int failed = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = chain == 7 ? fclk : clk;
    bit pattern [CYCLES];
    logic [30:0] prbs;

    // a PRBS31 pattern, because a short repeating one also matches a chain that is longer or shorter by its period
    // bit k goes in at negedge k, is captured at posedge k and leaves the chain after posedge k + length - 1
    initial begin
      prbs = 31'h1234567 * (chain + 1);
      for (int k = 0; k < CYCLES; k++) begin
        pattern[k] = prbs[30];
        prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
      end
      errors[chain] = 0;
      compared[chain] = 0;
      @(negedge shift_clock);
      for (int k = 0; k < CYCLES; k++) begin
        if (k >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[k - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain])) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: bit %0d came out as %b, expected %b", chain, k - CHAIN_LENGTH[chain],
                scan_out[chain], pattern[k - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[k];
        @(negedge shift_clock);
      end
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
        CHAIN_INVERT[chain] ? "inverted" : "not inverted", compared[chain], errors[chain]);
      failed += errors[chain] != 0 || compared[chain] < EXTRA_BITS;
    end
    if (failed) begin
      $error("SCAN FAIL: %0d chains", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
