--- a/rtl/mrfc.sv
+++ b/rtl/mrfc.sv
@@ -112,7 +112,7 @@
   logic [39:0] cfg_mapbase1;
   logic [8*RECIP_W-1:0] cfg_recip;
   logic [2:0] cfg_refstep;
-  logic [7:0] cfg_axi_attr;
+  logic [10:0] cfg_axi_attr;
 
   // status towards the registers
   logic st_frame_done;
--- a/rtl/mrfc_axi.sv
+++ b/rtl/mrfc_axi.sv
@@ -12,7 +12,7 @@
   input  logic [23:0] cfg_stride1,
   input  logic [39:0] cfg_mapbase0,
   input  logic [39:0] cfg_mapbase1,
-  input  logic [7:0] cfg_axi_attr,
+  input  logic [10:0] cfg_axi_attr,
 
   input  logic rowd_valid,
   input  logic rowd_plane,
@@ -284,7 +284,6 @@
   assign axi_awsize = 3'd5;
   assign axi_awburst = 2'd1;
   assign axi_awlock = 1'b0;
-  assign axi_awprot = 3'd0;
   assign axi_awqos = 4'd0;
 
   always_ff @(posedge clk) begin
@@ -292,11 +291,15 @@
       axi_awvalid <= 1'b0;
       axi_awid <= '0;
       axi_awcache <= 4'd3;
+      axi_awprot <= 3'd0;
       axi_awaddr <= '0;
       axi_awlen <= '0;
       last_grant <= 2'd2;
       outstanding <= '0;
     end else begin
+      // PROT follows the core copy every cycle instead of loading with the grant. The copy changes only at an
+      // accepted start, when no burst is pending.
+      axi_awprot <= cfg_axi_attr[10:8];
       if (grant != 3'b000) begin
         axi_awvalid <= 1'b1;
         last_grant <= grant_src;
--- a/rtl/mrfc_regs.sv
+++ b/rtl/mrfc_regs.sv
@@ -40,7 +40,7 @@
   output logic [39:0] cfg_mapbase1,
   output logic [8*RECIP_W-1:0] cfg_recip,
   output logic [2:0] cfg_refstep,
-  output logic [7:0] cfg_axi_attr,
+  output logic [10:0] cfg_axi_attr,
 
   // status from the core
   input  logic st_frame_done,
@@ -79,8 +79,8 @@
   localparam logic [4:0] REG_SIDEBAND_COUNT = 5'd30;
   localparam logic [4:0] REG_AXI_ATTR = 5'd31;
 
-  // AWCACHE 3 for both kinds, as released
-  localparam logic [7:0] AXI_ATTR_RESET = 8'h33;
+  // AWCACHE 3 for both kinds and PROT 0, as released
+  localparam logic [10:0] AXI_ATTR_RESET = 11'h033;
 
   // unit resets
   // Each reset state is sent to the other domain stretched by two cycles.
@@ -190,7 +190,7 @@
   logic [21:0] mapbase1_low;
   logic [7:0] mapbase1_high;
   logic [7:0][RECIP_W-1:0] qrecip;
-  logic [7:0] axi_attr;
+  logic [10:0] axi_attr;
 
   mrfc_clock_gate u_settings_gate (
     .clk(fclk),
@@ -274,7 +274,7 @@
         end
       end
       if (write_select[REG_AXI_ATTR]) begin
-        axi_attr <= write_data[7:0];
+        axi_attr <= write_data[10:0];
       end
     end
   end
@@ -323,7 +323,7 @@
   logic [29:0] shadow_mapbase0;
   logic [29:0] shadow_mapbase1;
   logic [N_STEPS*RECIP_W-1:0] shadow_recip;
-  logic [7:0] shadow_axi_attr;
+  logic [10:0] shadow_axi_attr;
 
   mrfc_clock_gate u_shadow_gate (
     .clk(fclk),
@@ -365,7 +365,7 @@
     .stride0(shadow_stride0),
     .stride1(shadow_stride1),
     .recip(shadow_recip),
-    .axi_attr(shadow_axi_attr),
+    .axi_attr(shadow_axi_attr[7:0]),
     .done(check_done),
     .pass(check_pass)
   );
@@ -601,7 +601,7 @@
         REG_BYTES_USED: read_data = bytes_used;
         REG_TURN_MAX: read_data = {24'd0, turn_max};
         REG_SIDEBAND_COUNT: read_data = {16'd0, sideband_count};
-        REG_AXI_ATTR: read_data = {24'd0, axi_attr};
+        REG_AXI_ATTR: read_data = {21'd0, axi_attr};
         default: begin
           if (read_address[4:0] >= REG_QRECIP0 && read_address[4:0] < REG_BYTES_USED) begin
             read_data = {15'd0, qrecip[3'(read_address[4:0] - REG_QRECIP0)]};
--- a/rtl/mrfc_regs_core.sv
+++ b/rtl/mrfc_regs_core.sv
@@ -21,7 +21,7 @@
   input  logic [29:0] shadow_mapbase1,
   input  logic [N_STEPS*RECIP_W-1:0] shadow_recip,
   input  logic [2:0] shadow_refstep,
-  input  logic [7:0] shadow_axi_attr,
+  input  logic [10:0] shadow_axi_attr,
   input  logic refstep_take,
   input  logic [2:0] refstep_value,
 
@@ -41,7 +41,7 @@
   output logic [39:0] cfg_mapbase1,
   output logic [8*RECIP_W-1:0] cfg_recip,
   output logic [2:0] cfg_refstep,
-  output logic [7:0] cfg_axi_attr,
+  output logic [10:0] cfg_axi_attr,
 
   // status from the core
   input  logic st_frame_done,
@@ -77,7 +77,7 @@
   logic [29:0] mapbase0;
   logic [29:0] mapbase1;
   logic [N_STEPS*RECIP_W-1:0] recip;
-  logic [7:0] axi_attr;
+  logic [10:0] axi_attr;
 
   mrfc_clock_gate u_settings_gate (
     .clk(clk),
@@ -101,7 +101,7 @@
       mapbase0 <= '0;
       mapbase1 <= '0;
       recip <= '0;
-      axi_attr <= 8'h33;
+      axi_attr <= 11'h033;
     end else begin
       width0 <= shadow_width0;
       height0 <= shadow_height0;
