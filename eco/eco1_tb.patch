--- a/tb/README.rst
+++ b/tb/README.rst
@@ -102,7 +102,8 @@
 Its ready patterns are always ready, W taking two beats in three, and random, with stalls of AW and W from chosen points and responses delayed at random and reordered between IDs.
 It is reset with ``rst_n``, and it can hold back every response for a window that starts with a chosen row.
 It checks every burst: INCR, 1 to 16 beats, ``awsize`` 5, the fixed AW fields, aligned and within a 4 KB page, IDs 0 to 2 with one-beat size-map bursts, all strobes set, ``wlast`` on the last beat, at most 8 bursts outstanding, stable payloads while waiting, and ``axi_wvalid`` held high from the first beat of a burst to its last.
-While the core is in reset ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` must be low.
+``axi_awcache`` must be ``ROW_CACHE`` on the row-stream bursts (IDs 0 and 1) and ``MAP_CACHE`` on the size-map bursts (ID 2), as the frame's accepted start copied them from ``AXI_ATTR``, and it is part of the AW payload that must hold while waiting.
+While the core is in reset ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` must be low and ``axi_awcache`` must be 3.
 
 Every port check is armed only after the first core reset has been applied and released.
 Before that the outputs of the design mean nothing, because the gate-level runs start every flop from random values or from ones.
@@ -132,12 +133,17 @@
 Where a run fits its budget to the content, the model first costs the frame with an open budget, and the budget is set so that the average target equals the average cost at a middle step.
 The contrast tiles (edges, bars and noise at full swing) give the largest detail coefficients.
 
+The settings also hold ``ROW_CACHE`` and ``MAP_CACHE``, 3 unless a run sets them, and the refusal rules include their reserved values.
+The bench keeps its own copy of ``AXI_ATTR`` (the last value written, 0x33 after a fabric reset) and writes the register only when a frame's value differs from it.
+A run that never sets them therefore never writes ``AXI_ATTR``, and every burst must carry 3.
+
 
 Runs
 ----
 
 Each run was timed in Verilator 5.046 on one machine, with the bench built once, in the change that split the tall geometry over ``test=tall`` and ``test=tall_plane1``.
 All twelve runs take about 5.5 s together, of which ``test=tall`` takes 2.2 s and ``test=tall_plane1`` 1.8 s.
+ECO 1 adds the checks of ``AXI_ATTR`` (``test=attr``, about 0.2 s) to ``test=errors``, which runs them after its own, since the sign-off command takes at most twelve runs.
 Their wall times on the synthesized and the final netlist are in the release record, and every run must finish there within a quarter of the sign-off's gate-level time-out.
 ``test=refstep`` still runs alone, and ``test=budget`` runs its frame after its own.
 
@@ -187,6 +193,9 @@
    * - ``test=tall_plane1``
      - The first 48 rows of a frame of two 16 x 2047 planes at the largest budget, as above. Then a whole frame of a 16 x 3 plane 0 and a 16 x 2047 plane 1 (``RATIO`` 1) at a fitted budget, in which rows 3 to 2,046 of plane 1 follow one after another once plane 0 has run out.
      - 1.8
+   * - ``test=attr``
+     - ``AXI_ATTR`` of ECO 1, run by ``test=errors`` after its own checks, with random readies. Its reset value 0x33 and its eight writable bits, then a frame with ``ROW_CACHE`` 15 and ``MAP_CACHE`` 3 and the register read back. A write during a frame, after its first size-map burst, leaves the rest of the frame at its start's value and applies to the next frame. Each reserved value (4, 5, 8, 9, 12 and 13) in each field is refused with ``CFG_ERR`` and no frame, and the same value with bit 1 set then runs a one-row frame. ``frst_n`` in mid-frame, with a read of ``AXI_ATTR`` in the first cycle after it (0x33): the frame keeps its value, and the next frame, with no write, carries 3. ``rst_n`` in mid-frame with the slave reset alongside, and a read in the first ``fclk`` cycle after it: the register keeps its value, nothing more is written, and the next frame carries it.
+     - 0.2
 
 
 Geometry faults
--- a/tb/mrfc_model.sv
+++ b/tb/mrfc_model.sv
@@ -18,6 +18,8 @@
     longint stride[2];
     longint mapbase[2];
     int recip[8];
+    int row_cache;
+    int map_cache;
 
     function new();
       width = '{16, 16};
@@ -31,6 +33,8 @@
       for (int k = 0; k < 8; k++) begin
         recip[k] = 65536 >> k;
       end
+      row_cache = 3;
+      map_cache = 3;
     endfunction
 
     function int tiles();
@@ -49,6 +53,15 @@
       return 32 * ((99 * width[plane] + 31) / 32);
     endfunction
 
+    function logic [7:0] attr();
+      return {4'(map_cache), 4'(row_cache)};
+    endfunction
+
+    // AWCACHE values that AXI4 reserves: bit 1 clear with bit 2 or bit 3 set
+    static function bit reserved_cache(int value);
+      return value[1] == 1'b0 && value[3:2] != 2'b00;
+    endfunction
+
     // the start checks of the register block
     function bit valid();
       if (height[0] < 1) return 0;
@@ -63,6 +76,7 @@
       for (int k = 0; k < STEPS; k++) begin
         if (recip[k] < 1 || recip[k] > 65536) return 0;
       end
+      if (reserved_cache(row_cache) || reserved_cache(map_cache)) return 0;
       return 1;
     endfunction
 
@@ -91,6 +105,8 @@
       other.stride = stride;
       other.mapbase = mapbase;
       other.recip = recip;
+      other.row_cache = row_cache;
+      other.map_cache = map_cache;
       return other;
     endfunction
   endclass
--- a/tb/mrfc_tb.sv
+++ b/tb/mrfc_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] BYTES_USED = 12'h070;
   localparam logic [11:0] TURN_MAX = 12'h074;
   localparam logic [11:0] SIDEBAND_COUNT = 12'h078;
+  localparam logic [11:0] AXI_ATTR = 12'h07c;
 
   localparam logic [31:0] ID_VALUE = 32'h4d52_4643;
 
@@ -271,6 +272,14 @@
 
   assign axi_reset = !rst_n || axi_hold_reset;
 
+  // AXI_ATTR as the bench has written it, and as the running frame's start copied it
+  logic [7:0] attr_register = 8'h33;
+  logic [7:0] frame_attr = 8'h33;
+
+  always @(negedge fclk) begin
+    if (frst_n !== 1'b1) attr_register = 8'h33;
+  end
+
   initial begin
     axi_hold_reset = 0;
     axi_ready_mode = 0;
@@ -293,6 +302,7 @@
     .stall_until(stall_until),
     .response_from(response_from),
     .response_until(response_until),
+    .frame_attr(frame_attr),
     .axi_awid(axi_awid),
     .axi_awaddr(axi_awaddr),
     .axi_awlen(axi_awlen),
@@ -890,6 +900,7 @@
       ahb_result_t result;
       ahb_collect(ahb_issue(0, 1, address, value, 3'd2, 0), result);
       if (result.error) fail($sformatf("write of %h got ERROR", address));
+      if (address == AXI_ATTR && !result.error) attr_register = value[7:0];
     endtask
 
     static task reg_read(logic [11:0] address, output logic [31:0] value);
@@ -926,6 +937,9 @@
       reg_write(MAPBASE1_LO, cfg.mapbase[1][31:0]);
       reg_write(MAPBASE1_HI, 32'(cfg.mapbase[1][39:32]));
       for (int k = 0; k < 8; k++) reg_write(QRECIP0 + 12'(4 * k), 32'(cfg.recip[k]));
+
+      // written only where it differs, so that runs with the default attributes leave the reset value
+      if (cfg.attr() != attr_register) reg_write(AXI_ATTR, 32'(cfg.attr()));
     endtask
 
     static task clear_status();
@@ -940,6 +954,7 @@
       row_blocks.delete();
       row_gap.delete();
       reg_write(CTRL, 32'd1);
+      frame_attr = attr_register;
       if (next_settings != null) program_frame(next_settings, 0);
 
       // the start crosses into the core before the first block is offered
@@ -1691,8 +1706,8 @@
       reg_expect(CTRL, 32'd0, '1, "CTRL reads zero");
       reg_write(IRQ_STATUS, '1);
       reg_expect(IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after writing ones");
-      for (int i = 0; i < 6; i++) begin
-        logic [11:0] unmapped = i == 0 ? 12'h07c : i == 1 ? 12'h080 : i == 2 ? 12'h0fc : i == 3 ? 12'h100 : i == 4 ? 12'h800 : 12'hffc;
+      for (int i = 0; i < 5; i++) begin
+        logic [11:0] unmapped = i == 0 ? 12'h080 : i == 1 ? 12'h0fc : i == 2 ? 12'h100 : i == 3 ? 12'h800 : 12'hffc;
         reg_write(unmapped, '1);
         reg_expect(unmapped, 32'd0, '1, "unmapped address");
       end
@@ -2001,6 +2016,146 @@
       tall_plane_frame(default_settings(16, 3, 16, 2047, 1), 1, "plane 1 of 2047 rows, fitted budget");
     endtask
 
+    // a frame fed from its start, returned once its first size-map burst is written and a third of its blocks taken
+    static task frame_under_way(frame_settings cfg, output frame_model model);
+      logic [159:0] blocks[$];
+      sample_t samples[$];
+      random_source rng = new(64'(seed) * 1000 + 64'(frames_checked));
+      int first = accepted_blocks;
+
+      frame_blocks(cfg, MIXED, rng, blocks);
+      model = new(cfg);
+      model.run(blocks);
+      start_and_feed(cfg, model, blocks, samples);
+      while (accepted_blocks - first < samples.size() / 3 || bursts_since(0, 1) == 0) @(negedge clk);
+    endtask
+
+    // bursts of the frame from the given one of the log on, size maps or row streams
+    static function int bursts_since(int first, bit map);
+      int count = 0;
+      for (int i = first; i < burst_log.size(); i++) begin
+        if ((burst_log[i].id == 4'd2) == map) count++;
+      end
+      return count;
+    endfunction
+
+    static function void check_bursts_since(int first, string what);
+      int rows = bursts_since(first, 0);
+      int maps = bursts_since(first, 1);
+      if (rows == 0 || maps == 0) fail($sformatf("%0d row-stream and %0d size-map bursts after %s", rows, maps, what));
+    endfunction
+
+    // core reset with the AHB master idle, and a read in the first fclk cycle after rst_n rises
+    static task core_reset_read(logic [11:0] address, output logic [31:0] value);
+      ahb_result_t result;
+      int tag;
+
+      while (address_valid || data_valid || ahb_queue.size() > 0) @(negedge fclk);
+      #0.37;
+      rst_n = 0;
+      #40.0;
+      clear_memory();
+
+      // the read is queued after the master's edge, so that it is driven at the next one, just ahead of the release
+      @(negedge fclk);
+      #0.3;
+      tag = ahb_issue(0, 0, address, 0, 3'd2, 0);
+      @(negedge fclk);
+      #0.3;
+      rst_n = 1;
+      ahb_collect(tag, result);
+      if (result.error) fail("read in the first cycle after rst_n got ERROR");
+      value = result.rdata;
+    endtask
+
+    // AXI_ATTR: reset value, both kinds of burst, reserved values, and a write and each reset during a frame
+    static task run_attr();
+      frame_settings cfg = default_settings(32, 4, 16, 2, 2);
+      frame_model model;
+      int reserved[6] = '{4, 5, 8, 9, 12, 13};
+      logic [31:0] value;
+      bit read_error;
+      int mark;
+
+      power_on_reset();
+      axi_ready_mode = 2;
+      offer_percent = 80;
+
+      // reset value and writable bits
+      reg_expect(AXI_ATTR, 32'h33, '1, "AXI_ATTR after reset");
+      reg_write(AXI_ATTR, '1);
+      reg_expect(AXI_ATTR, 32'hff, '1, "AXI_ATTR after writing ones");
+
+      // each kind its own value from the frame's first burst on
+      cfg.row_cache = 15;
+      cfg.map_cache = 3;
+      run_frame(cfg, MIXED, "row cache 15, map cache 3", model);
+      reg_expect(AXI_ATTR, 32'h3f, '1, "AXI_ATTR after its frame");
+
+      // a write during a frame applies from the next frame
+      cfg.row_cache = 11;
+      cfg.map_cache = 6;
+      frame_under_way(cfg, model);
+      reg_write(AXI_ATTR, 32'ha2);
+      mark = burst_log.size();
+      wait_source_empty(20000);
+      wait_frame_done(20000);
+      check_frame(model, "AXI_ATTR written during the frame");
+      check_bursts_since(mark, "the write of AXI_ATTR");
+      reg_expect(AXI_ATTR, 32'ha2, '1, "AXI_ATTR written during a frame");
+      cfg.row_cache = 2;
+      cfg.map_cache = 10;
+      run_frame(cfg, MIXED, "row cache 2, map cache 10 from the next frame", model);
+
+      // each reserved value refused in either field, then the same value with bit 1 set accepted
+      foreach (reserved[i]) begin
+        for (int field = 0; field < 2; field++) begin
+          frame_settings one_row = default_settings(16, 1, 0, 0, 1);
+          string name = $sformatf("%s %0d", field == 0 ? "ROW_CACHE" : "MAP_CACHE", reserved[i]);
+
+          one_row.row_cache = field == 0 ? reserved[i] : i % 2;
+          one_row.map_cache = field == 1 ? reserved[i] : i % 2;
+          if (one_row.valid()) fail({name, ": settings are valid"});
+          program_frame(one_row);
+          clear_status();
+          reg_write(CTRL, 32'd1);
+          fclocks(16);
+          reg_expect(IRQ_STATUS, 32'h8, 32'h9, {"CFG_ERR for ", name});
+          reg_expect(STATUS, 32'd0, 32'h1, {"BUSY after refusing ", name});
+          if (field == 0) one_row.row_cache += 2;
+          else one_row.map_cache += 2;
+          run_frame(one_row, SMALL, $sformatf("row cache %0d, map cache %0d", one_row.row_cache, one_row.map_cache), model);
+        end
+      end
+
+      // fabric reset in mid-frame: the register returns to 0x33 and the frame keeps its copy
+      cfg.row_cache = 14;
+      cfg.map_cache = 7;
+      frame_under_way(cfg, model);
+      mark = burst_log.size();
+      fabric_reset_access(0, AXI_ATTR, 0, value, read_error);
+      if (read_error || value !== 32'h33) fail($sformatf("AXI_ATTR read in the first cycle after frst_n returned %h", value));
+      wait_source_empty(20000);
+      wait_frame_done(20000);
+      check_frame(model, "through a fabric reset");
+      check_bursts_since(mark, "the fabric reset");
+      cfg.row_cache = 3;
+      cfg.map_cache = 3;
+      run_frame(cfg, MIXED, "reset value after the fabric reset", model);
+
+      // core reset in mid-frame: the frame is abandoned and the register keeps its value for the next one
+      cfg.row_cache = 10;
+      cfg.map_cache = 15;
+      frame_under_way(cfg, model);
+      core_reset_read(AXI_ATTR, value);
+      if (value !== 32'hfa) fail($sformatf("AXI_ATTR read in the first cycle after rst_n returned %h", value));
+      wait_source_empty(5000);
+      clocks(200);
+      if (memory.size() != 0) fail($sformatf("%0d words written after the core reset", memory.size()));
+      reg_expect(STATUS, 32'd0, 32'h3, "STATUS after the core reset");
+      run_frame(cfg, MIXED, "row cache 10, map cache 15 after the core reset", model);
+    endtask
+
     static task finish_run();
       clocks(20);
       if (axi_errors > 0) fail($sformatf("%0d AXI protocol errors", axi_errors));
@@ -2067,7 +2222,10 @@
       "core_reset": bench::run_core_reset();
       "fabric_reset": bench::run_fabric_reset();
       "resets": bench::run_resets();
-      "errors": bench::run_errors();
+      "errors": begin
+        bench::run_errors();
+        bench::run_attr();
+      end
       "random": bench::run_random();
       "wide": begin
         bench::run_wide();
@@ -2076,6 +2234,7 @@
       "tall": bench::run_tall();
       "tall_plane1": bench::run_tall_plane1();
       "rows": bench::run_rows();
+      "attr": bench::run_attr();
       default: fail({"unknown test ", test_name});
     endcase
     bench::finish_run();
--- a/tb/mrfc_tb_axi.sv
+++ b/tb/mrfc_tb_axi.sv
@@ -12,6 +12,7 @@
   input  logic [63:0] stall_until,
   input  logic [63:0] response_from,
   input  logic [63:0] response_until,
+  input  logic [7:0] frame_attr,
 
   input  logic [3:0] axi_awid,
   input  logic [39:0] axi_awaddr,
@@ -82,7 +83,7 @@
   logic last_awvalid;
   logic last_aw_taken;
   request_t last_request;
-  logic [7:0] last_awcontrol;
+  logic [10:0] last_awcontrol;
   logic last_wvalid;
   logic last_w_taken;
   beat_t last_beat;
@@ -132,7 +133,7 @@
     logic b_taken;
     logic stalled;
     request_t request;
-    logic [7:0] awcontrol;
+    logic [10:0] awcontrol;
 
     core_reset_cycles = core_reset ? core_reset_cycles + 1 : 0;
     if (reset) begin
@@ -150,6 +151,7 @@
       if (armed && core_reset_cycles > 3 && (axi_awvalid === 1'b1 || axi_wvalid === 1'b1 || axi_bready === 1'b1)) begin
         fail("awvalid, wvalid or bready high during reset");
       end
+      if (armed && core_reset_cycles > 3 && axi_awcache !== 4'd3) fail($sformatf("awcache %0d during reset", axi_awcache));
     end else if (!armed) begin
       axi_awready = 0;
       axi_wready = 0;
@@ -157,7 +159,7 @@
     end else begin
       reset_cycles = 0;
       request = '{number: bursts, id: axi_awid, address: axi_awaddr, length: axi_awlen};
-      awcontrol = {axi_awsize, axi_awburst, axi_awlock, axi_awcache == 4'd3, axi_awprot == 3'd0 && axi_awqos == 4'd0};
+      awcontrol = {axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot == 3'd0 && axi_awqos == 4'd0};
 
       // stability of pending requests
       if (last_awvalid && !last_aw_taken) begin
@@ -223,8 +225,11 @@
       if (aw_taken) begin
         if (axi_awsize != 3'd5) fail($sformatf("awsize %0d", axi_awsize));
         if (axi_awburst != 2'd1) fail($sformatf("awburst %0d", axi_awburst));
-        if (axi_awlock != 1'b0 || axi_awcache != 4'd3 || axi_awprot != 3'd0 || axi_awqos != 4'd0) begin
-          fail("awlock, awcache, awprot or awqos");
+        if (axi_awlock != 1'b0 || axi_awprot != 3'd0 || axi_awqos != 4'd0) fail("awlock, awprot or awqos");
+
+        // ROW_CACHE for the row streams and MAP_CACHE for the size maps, as the frame's start copied them
+        if (axi_awcache !== (axi_awid == 4'd2 ? frame_attr[7:4] : frame_attr[3:0])) begin
+          fail($sformatf("awcache %0d on a burst of ID %0d, frame attributes %h", axi_awcache, axi_awid, frame_attr));
         end
         if (axi_awlen > 8'd15) fail($sformatf("awlen %0d", axi_awlen));
         if (axi_awaddr[4:0] != 5'd0) fail($sformatf("unaligned awaddr %h", axi_awaddr));
