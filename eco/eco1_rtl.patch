--- a/rtl/mrfc.sv
+++ b/rtl/mrfc.sv
@@ -112,6 +112,7 @@
   logic [39:0] cfg_mapbase1;
   logic [8*RECIP_W-1:0] cfg_recip;
   logic [2:0] cfg_refstep;
+  logic [7:0] cfg_axi_attr;
 
   // status towards the registers
   logic st_frame_done;
@@ -257,6 +258,7 @@
     .cfg_mapbase1(cfg_mapbase1),
     .cfg_recip(cfg_recip),
     .cfg_refstep(cfg_refstep),
+    .cfg_axi_attr(cfg_axi_attr),
     .st_frame_done(st_frame_done),
     .st_sideband(st_sideband),
     .st_discard(st_discard),
@@ -519,6 +521,7 @@
     .cfg_stride1(cfg_stride1),
     .cfg_mapbase0(cfg_mapbase0),
     .cfg_mapbase1(cfg_mapbase1),
+    .cfg_axi_attr(cfg_axi_attr),
     .rowd_valid(rowd_valid),
     .rowd_plane(rowd_plane),
     .rowd_row(rowd_row),
--- a/rtl/mrfc_axi.sv
+++ b/rtl/mrfc_axi.sv
@@ -12,6 +12,7 @@
   input  logic [23:0] cfg_stride1,
   input  logic [39:0] cfg_mapbase0,
   input  logic [39:0] cfg_mapbase1,
+  input  logic [7:0] cfg_axi_attr,
 
   input  logic rowd_valid,
   input  logic rowd_plane,
@@ -283,7 +284,6 @@
   assign axi_awsize = 3'd5;
   assign axi_awburst = 2'd1;
   assign axi_awlock = 1'b0;
-  assign axi_awcache = 4'd3;
   assign axi_awprot = 3'd0;
   assign axi_awqos = 4'd0;
 
@@ -291,6 +291,7 @@
     if (reset) begin
       axi_awvalid <= 1'b0;
       axi_awid <= '0;
+      axi_awcache <= 4'd3;
       axi_awaddr <= '0;
       axi_awlen <= '0;
       last_grant <= 2'd2;
@@ -301,10 +302,12 @@
         last_grant <= grant_src;
         if (grant[2]) begin
           axi_awid <= ID_MAP;
+          axi_awcache <= cfg_axi_attr[7:4];
           axi_awaddr <= {map_row_addr, 5'd0} | {30'd0, map_beat, 5'd0};
           axi_awlen <= 8'd0;
         end else begin
           axi_awid <= grant[1] ? ID_PLANE1 : ID_PLANE0;
+          axi_awcache <= cfg_axi_attr[3:0];
           axi_awaddr <= {burst_addr[grant_src[0]], 5'd0};
           axi_awlen <= 8'(request_len[grant_src[0]]) - 8'd1;
         end
--- a/rtl/mrfc_frame_check.sv
+++ b/rtl/mrfc_frame_check.sv
@@ -13,6 +13,7 @@
   input  logic [18:0] stride0,
   input  logic [18:0] stride1,
   input  logic [N_STEPS*RECIP_W-1:0] recip,
+  input  logic [7:0] axi_attr,
   output logic done,
   output logic pass
 );
@@ -40,6 +41,7 @@
   logic [10:0] row_words0;
   logic [10:0] row_words1;
   logic [N_STEPS-1:0] recip_in_range;
+  logic attributes_ok;
 
   assign plane1_used = height1 != 11'd0;
   assign width0_ok = width0 >= 9'd16 && width0 <= 9'd480;
@@ -58,6 +60,10 @@
     end
   end
 
+  // AWCACHE values that AXI4 reserves: bit 1 clear with bit 2 or bit 3 set
+  // The attributes are not staged, because the start copy holds them from the start until the result.
+  assign attributes_ok = (axi_attr[1] || axi_attr[3:2] == 2'd0) && (axi_attr[5] || axi_attr[7:6] == 2'd0);
+
   always_ff @(posedge fclk) begin
     if (reset) begin
       stage_valid <= 3'd0;
@@ -92,7 +98,7 @@
       pass <= 1'b0;
     end else begin
       done <= stage_valid[2];
-      pass <= stage_valid[2] && fields_ok && budget >= {9'd0, minimum_budget};
+      pass <= stage_valid[2] && fields_ok && attributes_ok && budget >= {9'd0, minimum_budget};
     end
   end
 
--- a/rtl/mrfc_regs.sv
+++ b/rtl/mrfc_regs.sv
@@ -40,6 +40,7 @@
   output logic [39:0] cfg_mapbase1,
   output logic [8*RECIP_W-1:0] cfg_recip,
   output logic [2:0] cfg_refstep,
+  output logic [7:0] cfg_axi_attr,
 
   // status from the core
   input  logic st_frame_done,
@@ -76,6 +77,10 @@
   localparam logic [4:0] REG_BYTES_USED = 5'd28;
   localparam logic [4:0] REG_TURN_MAX = 5'd29;
   localparam logic [4:0] REG_SIDEBAND_COUNT = 5'd30;
+  localparam logic [4:0] REG_AXI_ATTR = 5'd31;
+
+  // AWCACHE 3 for both kinds, as released
+  localparam logic [7:0] AXI_ATTR_RESET = 8'h33;
 
   // unit resets
   // Each reset state is sent to the other domain stretched by two cycles.
@@ -185,6 +190,7 @@
   logic [21:0] mapbase1_low;
   logic [7:0] mapbase1_high;
   logic [7:0][RECIP_W-1:0] qrecip;
+  logic [7:0] axi_attr;
 
   mrfc_clock_gate u_settings_gate (
     .clk(fclk),
@@ -213,6 +219,7 @@
       mapbase1_low <= '0;
       mapbase1_high <= '0;
       qrecip <= '0;
+      axi_attr <= AXI_ATTR_RESET;
     end else begin
       if (write_select[REG_GEOM0]) begin
         width0 <= write_data[8:0];
@@ -266,6 +273,9 @@
           qrecip[k] <= write_data[RECIP_W-1:0];
         end
       end
+      if (write_select[REG_AXI_ATTR]) begin
+        axi_attr <= write_data[7:0];
+      end
     end
   end
 
@@ -313,6 +323,7 @@
   logic [29:0] shadow_mapbase0;
   logic [29:0] shadow_mapbase1;
   logic [N_STEPS*RECIP_W-1:0] shadow_recip;
+  logic [7:0] shadow_axi_attr;
 
   mrfc_clock_gate u_shadow_gate (
     .clk(fclk),
@@ -338,6 +349,7 @@
     for (int k = 0; k < N_STEPS; k++) begin
       shadow_recip[k*RECIP_W +: RECIP_W] <= qrecip[k];
     end
+    shadow_axi_attr <= axi_attr;
   end
 
   mrfc_frame_check u_check (
@@ -353,6 +365,7 @@
     .stride0(shadow_stride0),
     .stride1(shadow_stride1),
     .recip(shadow_recip),
+    .axi_attr(shadow_axi_attr),
     .done(check_done),
     .pass(check_pass)
   );
@@ -436,6 +449,7 @@
     .shadow_mapbase1(shadow_mapbase1),
     .shadow_recip(shadow_recip),
     .shadow_refstep(shadow_refstep),
+    .shadow_axi_attr(shadow_axi_attr),
     .refstep_take(refstep_take),
     .refstep_value(refstep_value),
     .frame_start(frame_start),
@@ -453,6 +467,7 @@
     .cfg_mapbase1(cfg_mapbase1),
     .cfg_recip(cfg_recip),
     .cfg_refstep(cfg_refstep),
+    .cfg_axi_attr(cfg_axi_attr),
     .st_frame_done(st_frame_done),
     .st_sideband(st_sideband),
     .st_discard(st_discard),
@@ -586,6 +601,7 @@
         REG_BYTES_USED: read_data = bytes_used;
         REG_TURN_MAX: read_data = {24'd0, turn_max};
         REG_SIDEBAND_COUNT: read_data = {16'd0, sideband_count};
+        REG_AXI_ATTR: read_data = {24'd0, axi_attr};
         default: begin
           if (read_address[4:0] >= REG_QRECIP0 && read_address[4:0] < REG_BYTES_USED) begin
             read_data = {15'd0, qrecip[3'(read_address[4:0] - REG_QRECIP0)]};
--- a/rtl/mrfc_regs_core.sv
+++ b/rtl/mrfc_regs_core.sv
@@ -21,6 +21,7 @@
   input  logic [29:0] shadow_mapbase1,
   input  logic [N_STEPS*RECIP_W-1:0] shadow_recip,
   input  logic [2:0] shadow_refstep,
+  input  logic [7:0] shadow_axi_attr,
   input  logic refstep_take,
   input  logic [2:0] refstep_value,
 
@@ -40,6 +41,7 @@
   output logic [39:0] cfg_mapbase1,
   output logic [8*RECIP_W-1:0] cfg_recip,
   output logic [2:0] cfg_refstep,
+  output logic [7:0] cfg_axi_attr,
 
   // status from the core
   input  logic st_frame_done,
@@ -75,6 +77,7 @@
   logic [29:0] mapbase0;
   logic [29:0] mapbase1;
   logic [N_STEPS*RECIP_W-1:0] recip;
+  logic [7:0] axi_attr;
 
   mrfc_clock_gate u_settings_gate (
     .clk(clk),
@@ -98,6 +101,7 @@
       mapbase0 <= '0;
       mapbase1 <= '0;
       recip <= '0;
+      axi_attr <= 8'h33;
     end else begin
       width0 <= shadow_width0;
       height0 <= shadow_height0;
@@ -112,6 +116,7 @@
       mapbase0 <= shadow_mapbase0;
       mapbase1 <= shadow_mapbase1;
       recip <= shadow_recip;
+      axi_attr <= shadow_axi_attr;
     end
   end
 
@@ -128,6 +133,7 @@
   assign cfg_mapbase0 = {mapbase0, 10'd0};
   assign cfg_mapbase1 = {mapbase1, 10'd0};
   assign cfg_recip = (8*RECIP_W)'(recip);
+  assign cfg_axi_attr = axi_attr;
 
   // frame start and the running flag
   always_ff @(posedge clk) begin
