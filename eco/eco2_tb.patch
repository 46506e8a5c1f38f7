--- a/tb/README.rst
+++ b/tb/README.rst
@@ -103,7 +103,9 @@
 It is reset with ``rst_n``, and it can hold back every response for a window that starts with a chosen row.
 It checks every burst: INCR, 1 to 16 beats, ``awsize`` 5, the fixed AW fields, aligned and within a 4 KB page, IDs 0 to 2 with one-beat size-map bursts, all strobes set, ``wlast`` on the last beat, at most 8 bursts outstanding, stable payloads while waiting, and ``axi_wvalid`` held high from the first beat of a burst to its last.
 ``axi_awcache`` must be ``ROW_CACHE`` on the row-stream bursts (IDs 0 and 1) and ``MAP_CACHE`` on the size-map bursts (ID 2), as the frame's accepted start copied them from ``AXI_ATTR``, and it is part of the AW payload that must hold while waiting.
-While the core is in reset ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` must be low and ``axi_awcache`` must be 3.
+``axi_awprot`` must be ``PROT`` of the frame's accepted start on every burst of either kind, and it must not change in any cycle in which ``axi_awvalid`` stays high.
+While the core is in reset ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` must be low, ``axi_awcache`` must be 3 and ``axi_awprot`` 0.
+A core reset clears the core copy of ``PROT``, which ``axi_awprot`` follows, so from the reset to the next write of ``CTRL.START`` the bench also requires ``axi_awprot`` to read 0.
 
 Every port check is armed only after the first core reset has been applied and released.
 Before that the outputs of the design mean nothing, because the gate-level runs start every flop from random values or from ones.
@@ -134,8 +136,9 @@
 The contrast tiles (edges, bars and noise at full swing) give the largest detail coefficients.
 
 The settings also hold ``ROW_CACHE`` and ``MAP_CACHE``, 3 unless a run sets them, and the refusal rules include their reserved values.
-The bench keeps its own copy of ``AXI_ATTR`` (the last value written, 0x33 after a fabric reset) and writes the register only when a frame's value differs from it.
-A run that never sets them therefore never writes ``AXI_ATTR``, and every burst must carry 3.
+They hold ``PROT`` as well, 0 unless a run sets it.
+The bench keeps its own copy of ``AXI_ATTR`` (the last value written, 0x033 after a fabric reset) and writes the register only when a frame's value differs from it.
+A run that never sets them therefore never writes ``AXI_ATTR``, and every burst must carry ``AWCACHE`` 3 and ``AWPROT`` 0.
 
 
 Runs
@@ -144,6 +147,7 @@
 Each run was timed in Verilator 5.046 on one machine, with the bench built once, in the change that split the tall geometry over ``test=tall`` and ``test=tall_plane1``.
 All twelve runs take about 5.5 s together, of which ``test=tall`` takes 2.2 s and ``test=tall_plane1`` 1.8 s.
 ECO 1 adds the checks of ``AXI_ATTR`` (``test=attr``, about 0.2 s) to ``test=errors``, which runs them after its own, since the sign-off command takes at most twelve runs.
+ECO 2 adds its checks of ``PROT`` to the same run, and to the burst checks of every run, without a run or a frame of its own.
 Their wall times on the synthesized and the final netlist are in the release record, and every run must finish there within a quarter of the sign-off's gate-level time-out.
 ``test=refstep`` still runs alone, and ``test=budget`` runs its frame after its own.
 
@@ -191,7 +195,7 @@
      - The first 48 rows of a frame of two 16 x 2047 planes at the largest budget, as above. Then a whole frame of a 16 x 3 plane 0 and a 16 x 2047 plane 1 (``RATIO`` 1) at a fitted budget, in which rows 3 to 2,046 of plane 1 follow one after another once plane 0 has run out.
      - 1.8
    * - ``test=attr``
-     - ``AXI_ATTR`` of ECO 1, run by ``test=errors`` after its own checks, with random readies. Its reset value 0x33 and its eight writable bits, then a frame with ``ROW_CACHE`` 15 and ``MAP_CACHE`` 3 and the register read back. A write during a frame, after its first size-map burst, leaves the rest of the frame at its start's value and applies to the next frame. Each reserved value (4, 5, 8, 9, 12 and 13) in each field is refused with ``CFG_ERR`` and no frame, and the same value with bit 1 set then runs a one-row frame. ``frst_n`` in mid-frame, with a read of ``AXI_ATTR`` in the first cycle after it (0x33): the frame keeps its value, and the next frame, with no write, carries 3. ``rst_n`` in mid-frame with the slave reset alongside, and a read in the first ``fclk`` cycle after it: the register keeps its value, nothing more is written, and the next frame carries it.
+     - ``AXI_ATTR`` of ECO 1 and ECO 2, run by ``test=errors`` after its own checks, with random readies. Its reset value 0x033, its eleven writable bits and each bit of ``PROT`` alone, then a frame with ``ROW_CACHE`` 15, ``MAP_CACHE`` 3 and ``PROT`` 5 and the register read back. A write during a frame (``PROT`` 2 to 3), after its first size-map burst and while a burst waits on a stall of the slave, leaves the rest of the frame at its start's value and applies to the next frame. Each reserved value (4, 5, 8, 9, 12 and 13) in each field is refused with ``CFG_ERR`` and no frame, ``axi_awprot`` keeps the last frame's ``PROT``, and the same value with bit 1 set then runs a one-row frame. These twelve frames take ``PROT`` from 7 down to 0 and then from 7 to 4, so every value is carried by both kinds of burst. ``frst_n`` in mid-frame (``PROT`` 6), with a read of ``AXI_ATTR`` in the first cycle after it (0x033): the frame keeps its values, and the next frame, with no write, carries ``AWCACHE`` 3 and ``AWPROT`` 0. ``rst_n`` in mid-frame (``PROT`` 5) with the slave reset alongside, and a read in the first ``fclk`` cycle after it: the register keeps its value, nothing more is written, ``axi_awprot`` reads 0 until the next start, and the next frame carries the register's values.
      - 0.2
 
 
--- a/tb/mrfc_model.sv
+++ b/tb/mrfc_model.sv
@@ -20,6 +20,7 @@
     int recip[8];
     int row_cache;
     int map_cache;
+    int prot;
 
     function new();
       width = '{16, 16};
@@ -35,6 +36,7 @@
       end
       row_cache = 3;
       map_cache = 3;
+      prot = 0;
     endfunction
 
     function int tiles();
@@ -53,8 +55,8 @@
       return 32 * ((99 * width[plane] + 31) / 32);
     endfunction
 
-    function logic [7:0] attr();
-      return {4'(map_cache), 4'(row_cache)};
+    function logic [10:0] attr();
+      return {3'(prot), 4'(map_cache), 4'(row_cache)};
     endfunction
 
     // AWCACHE values that AXI4 reserves: bit 1 clear with bit 2 or bit 3 set
@@ -107,6 +109,7 @@
       other.recip = recip;
       other.row_cache = row_cache;
       other.map_cache = map_cache;
+      other.prot = prot;
       return other;
     endfunction
   endclass
--- a/tb/mrfc_tb.sv
+++ b/tb/mrfc_tb.sv
@@ -273,11 +273,20 @@
   assign axi_reset = !rst_n || axi_hold_reset;
 
   // AXI_ATTR as the bench has written it, and as the running frame's start copied it
-  logic [7:0] attr_register = 8'h33;
-  logic [7:0] frame_attr = 8'h33;
+  logic [10:0] attr_register = 11'h033;
+  logic [10:0] frame_attr = 11'h033;
 
   always @(negedge fclk) begin
-    if (frst_n !== 1'b1) attr_register = 8'h33;
+    if (frst_n !== 1'b1) attr_register = 11'h033;
+  end
+
+  // A core reset clears the core copy of PROT, which awprot follows, so awprot must read 0 from the
+  // reset to the next start. The flag is cleared as a start is written, well ahead of its crossing.
+  bit prot_cleared = 1'b0;
+
+  always @(negedge clk) begin
+    if (rst_n === 1'b0) prot_cleared = 1;
+    else if (ports_armed && prot_cleared && axi_awprot !== 3'd0) fail($sformatf("awprot %0d after a core reset, before a start", axi_awprot));
   end
 
   initial begin
@@ -873,9 +882,10 @@
 
     static task reg_write(logic [11:0] address, logic [31:0] value);
       ahb_result_t result;
+      if (address == CTRL && value[0]) prot_cleared = 0;
       ahb_collect(ahb_issue(0, 1, address, value, 3'd2, 0), result);
       if (result.error) fail($sformatf("write of %h got ERROR", address));
-      if (address == AXI_ATTR && !result.error) attr_register = value[7:0];
+      if (address == AXI_ATTR && !result.error) attr_register = value[10:0];
     endtask
 
     static task reg_read(logic [11:0] address, output logic [31:0] value);
@@ -1978,7 +1988,42 @@
       value = result.rdata;
     endtask
 
-    // AXI_ATTR: reset value, both kinds of burst, reserved values, and a write and each reset during a frame
+    // A frame with a write of AXI_ATTR in the AHB transfer right behind its start, which lands before
+    // the start has crossed into the core
+    static task run_frame_attr_behind(frame_settings cfg, logic [10:0] behind, string what, output frame_model model);
+      logic [159:0] blocks[$];
+      sample_t samples[$];
+      random_source rng = new(64'(seed) * 1000 + 64'(frames_checked));
+      ahb_result_t start;
+      ahb_result_t write;
+      int start_tag;
+      int write_tag;
+
+      frame_blocks(cfg, MIXED, rng, blocks);
+      model = new(cfg);
+      model.run(blocks);
+      frame_samples(model, blocks, samples);
+      program_frame(cfg);
+      clear_status();
+      clear_memory();
+      prot_cleared = 0;
+      start_tag = ahb_issue(0, 1, CTRL, 32'd1, 3'd2, 0);
+      write_tag = ahb_issue(0, 1, AXI_ATTR, 32'(behind), 3'd2, 0);
+      ahb_collect(start_tag, start);
+      ahb_collect(write_tag, write);
+      if (start.error || write.error) fail({what, ": start or write of AXI_ATTR got ERROR"});
+      frame_attr = cfg.attr();
+      attr_register = behind;
+
+      clocks(64);
+      reg_expect(IRQ_STATUS, 32'h0, 32'h8, {what, ": start refused"});
+      foreach (samples[i]) source_queue.push_back(samples[i]);
+      wait_source_empty(20000);
+      wait_frame_done(20000);
+      check_frame(model, what);
+    endtask
+
+    // AXI_ATTR: reset value, both kinds of burst, PROT, reserved values, and a write and each reset during a frame
     static task run_attr();
       frame_settings cfg = default_settings(32, 4, 16, 2, 2);
       frame_model model;
@@ -1992,32 +2037,49 @@
       offer_percent = 80;
 
       // reset value and writable bits
-      reg_expect(AXI_ATTR, 32'h33, '1, "AXI_ATTR after reset");
+      reg_expect(AXI_ATTR, 32'h033, '1, "AXI_ATTR after reset");
       reg_write(AXI_ATTR, '1);
-      reg_expect(AXI_ATTR, 32'hff, '1, "AXI_ATTR after writing ones");
+      reg_expect(AXI_ATTR, 32'h7ff, '1, "AXI_ATTR after writing ones");
+      for (int b = 8; b < 11; b++) begin
+        reg_write(AXI_ATTR, 32'h033 | 32'(1) << b);
+        reg_expect(AXI_ATTR, 32'h033 | 32'(1) << b, '1, $sformatf("AXI_ATTR with PROT bit %0d alone", b - 8));
+      end
 
       // each kind its own value from the frame's first burst on
       cfg.row_cache = 15;
       cfg.map_cache = 3;
-      run_frame(cfg, MIXED, "row cache 15, map cache 3", model);
-      reg_expect(AXI_ATTR, 32'h3f, '1, "AXI_ATTR after its frame");
+      cfg.prot = 5;
+      run_frame(cfg, MIXED, "row cache 15, map cache 3, prot 5", model);
+      reg_expect(AXI_ATTR, 32'h53f, '1, "AXI_ATTR after its frame");
 
       // a write during a frame applies from the next frame
       cfg.row_cache = 11;
       cfg.map_cache = 6;
+      cfg.prot = 2;
       frame_under_way(cfg, model);
-      reg_write(AXI_ATTR, 32'ha2);
+
+      // the write lands while a burst waits on a stalled slave, where awprot must hold
+      stall_from = cycle;
+      stall_until = cycle + 400;
+      while (axi_awvalid !== 1'b1 && cycle + 100 < stall_until) @(negedge clk);
+      if (axi_awvalid !== 1'b1) fail("no burst waiting for the write of AXI_ATTR");
+      reg_write(AXI_ATTR, 32'h3a2);
       mark = burst_log.size();
       wait_source_empty(20000);
       wait_frame_done(20000);
       check_frame(model, "AXI_ATTR written during the frame");
       check_bursts_since(mark, "the write of AXI_ATTR");
-      reg_expect(AXI_ATTR, 32'ha2, '1, "AXI_ATTR written during a frame");
+      reg_expect(AXI_ATTR, 32'h3a2, '1, "AXI_ATTR written during a frame");
+
+      // The next frame carries it without a write, and a write right behind its start is left to the frame after.
       cfg.row_cache = 2;
       cfg.map_cache = 10;
-      run_frame(cfg, MIXED, "row cache 2, map cache 10 from the next frame", model);
+      cfg.prot = 3;
+      run_frame_attr_behind(cfg, 11'h4b7, "row cache 2, map cache 10, prot 3 from the next frame", model);
+      reg_expect(AXI_ATTR, 32'h4b7, '1, "AXI_ATTR written right behind a start");
 
-      // each reserved value refused in either field, then the same value with bit 1 set accepted
+      // Each reserved value refused in either field, then the same value with bit 1 set accepted. PROT
+      // steps down through all eight values, and a refused start must leave awprot at the last frame's.
       foreach (reserved[i]) begin
         for (int field = 0; field < 2; field++) begin
           frame_settings one_row = default_settings(16, 1, 0, 0, 1);
@@ -2025,6 +2087,7 @@
 
           one_row.row_cache = field == 0 ? reserved[i] : i % 2;
           one_row.map_cache = field == 1 ? reserved[i] : i % 2;
+          one_row.prot = (15 - 2 * i - field) % 8;
           if (one_row.valid()) fail({name, ": settings are valid"});
           program_frame(one_row);
           clear_status();
@@ -2032,38 +2095,43 @@
           fclocks(16);
           reg_expect(IRQ_STATUS, 32'h8, 32'h9, {"CFG_ERR for ", name});
           reg_expect(STATUS, 32'd0, 32'h1, {"BUSY after refusing ", name});
+          if (axi_awprot !== frame_attr[10:8]) fail($sformatf("awprot %0d after refusing %s, last frame's PROT %0d", axi_awprot, name, frame_attr[10:8]));
           if (field == 0) one_row.row_cache += 2;
           else one_row.map_cache += 2;
-          run_frame(one_row, SMALL, $sformatf("row cache %0d, map cache %0d", one_row.row_cache, one_row.map_cache), model);
+          run_frame(one_row, SMALL, $sformatf("row cache %0d, map cache %0d, prot %0d", one_row.row_cache, one_row.map_cache, one_row.prot), model);
         end
       end
 
-      // fabric reset in mid-frame: the register returns to 0x33 and the frame keeps its copy
+      // fabric reset in mid-frame: the register returns to 0x033 and the frame keeps its copy
       cfg.row_cache = 14;
       cfg.map_cache = 7;
+      cfg.prot = 6;
       frame_under_way(cfg, model);
       mark = burst_log.size();
       fabric_reset_access(0, AXI_ATTR, 0, value, read_error);
-      if (read_error || value !== 32'h33) fail($sformatf("AXI_ATTR read in the first cycle after frst_n returned %h", value));
+      if (read_error || value !== 32'h033) fail($sformatf("AXI_ATTR read in the first cycle after frst_n returned %h", value));
       wait_source_empty(20000);
       wait_frame_done(20000);
       check_frame(model, "through a fabric reset");
       check_bursts_since(mark, "the fabric reset");
       cfg.row_cache = 3;
       cfg.map_cache = 3;
+      cfg.prot = 0;
       run_frame(cfg, MIXED, "reset value after the fabric reset", model);
 
-      // core reset in mid-frame: the frame is abandoned and the register keeps its value for the next one
+      // Core reset in mid-frame: the frame is abandoned and the register keeps its value for the next
+      // one. The core copy is cleared, so awprot must read 0 until that frame starts.
       cfg.row_cache = 10;
       cfg.map_cache = 15;
+      cfg.prot = 5;
       frame_under_way(cfg, model);
       core_reset_read(AXI_ATTR, value);
-      if (value !== 32'hfa) fail($sformatf("AXI_ATTR read in the first cycle after rst_n returned %h", value));
+      if (value !== 32'h5fa) fail($sformatf("AXI_ATTR read in the first cycle after rst_n returned %h", value));
       wait_source_empty(5000);
       clocks(200);
       if (memory.size() != 0) fail($sformatf("%0d words written after the core reset", memory.size()));
       reg_expect(STATUS, 32'd0, 32'h3, "STATUS after the core reset");
-      run_frame(cfg, MIXED, "row cache 10, map cache 15 after the core reset", model);
+      run_frame(cfg, MIXED, "row cache 10, map cache 15, prot 5 after the core reset", model);
     endtask
 
     static task finish_run();
--- a/tb/mrfc_tb_axi.sv
+++ b/tb/mrfc_tb_axi.sv
@@ -12,7 +12,7 @@
   input  logic [63:0] stall_until,
   input  logic [63:0] response_from,
   input  logic [63:0] response_until,
-  input  logic [7:0] frame_attr,
+  input  logic [10:0] frame_attr,
 
   input  logic [3:0] axi_awid,
   input  logic [39:0] axi_awaddr,
@@ -83,7 +83,8 @@
   logic last_awvalid;
   logic last_aw_taken;
   request_t last_request;
-  logic [10:0] last_awcontrol;
+  logic [13:0] last_awcontrol;
+  logic [2:0] last_awprot;
   logic last_wvalid;
   logic last_w_taken;
   beat_t last_beat;
@@ -133,7 +134,7 @@
     logic b_taken;
     logic stalled;
     request_t request;
-    logic [10:0] awcontrol;
+    logic [13:0] awcontrol;
 
     core_reset_cycles = core_reset ? core_reset_cycles + 1 : 0;
     if (reset) begin
@@ -152,6 +153,7 @@
         fail("awvalid, wvalid or bready high during reset");
       end
       if (armed && core_reset_cycles > 3 && axi_awcache !== 4'd3) fail($sformatf("awcache %0d during reset", axi_awcache));
+      if (armed && core_reset_cycles > 3 && axi_awprot !== 3'd0) fail($sformatf("awprot %0d during reset", axi_awprot));
     end else if (!armed) begin
       axi_awready = 0;
       axi_wready = 0;
@@ -159,7 +161,12 @@
     end else begin
       reset_cycles = 0;
       request = '{number: bursts, id: axi_awid, address: axi_awaddr, length: axi_awlen};
-      awcontrol = {axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot == 3'd0 && axi_awqos == 4'd0};
+      awcontrol = {axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos};
+
+      // awprot holds while awvalid is high, across a handshake too
+      if (last_awvalid && axi_awvalid === 1'b1 && axi_awprot !== last_awprot) begin
+        fail($sformatf("awprot changed from %0d to %0d while awvalid was high", last_awprot, axi_awprot));
+      end
 
       // stability of pending requests
       if (last_awvalid && !last_aw_taken) begin
@@ -225,12 +232,15 @@
       if (aw_taken) begin
         if (axi_awsize != 3'd5) fail($sformatf("awsize %0d", axi_awsize));
         if (axi_awburst != 2'd1) fail($sformatf("awburst %0d", axi_awburst));
-        if (axi_awlock != 1'b0 || axi_awprot != 3'd0 || axi_awqos != 4'd0) fail("awlock, awprot or awqos");
+        if (axi_awlock != 1'b0 || axi_awqos != 4'd0) fail("awlock or awqos");
 
         // ROW_CACHE for the row streams and MAP_CACHE for the size maps, as the frame's start copied them
         if (axi_awcache !== (axi_awid == 4'd2 ? frame_attr[7:4] : frame_attr[3:0])) begin
           fail($sformatf("awcache %0d on a burst of ID %0d, frame attributes %h", axi_awcache, axi_awid, frame_attr));
         end
+        if (axi_awprot !== frame_attr[10:8]) begin
+          fail($sformatf("awprot %0d on a burst of ID %0d, frame PROT %0d", axi_awprot, axi_awid, frame_attr[10:8]));
+        end
         if (axi_awlen > 8'd15) fail($sformatf("awlen %0d", axi_awlen));
         if (axi_awaddr[4:0] != 5'd0) fail($sformatf("unaligned awaddr %h", axi_awaddr));
         if (int'(axi_awaddr[11:0]) + 32 * (int'(axi_awlen) + 1) > 4096) begin
@@ -283,6 +293,7 @@
       last_aw_taken = aw_taken;
       last_request = request;
       last_awcontrol = awcontrol;
+      last_awprot = axi_awprot;
       last_wvalid = axi_wvalid === 1'b1;
       last_w_taken = w_taken;
       last_beat = '{data: axi_wdata, last: axi_wlast};
