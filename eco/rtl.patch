diff -ru a/rtl/vdec_ahb_slave.sv b/rtl/vdec_ahb_slave.sv
--- a/rtl/vdec_ahb_slave.sv	2026-12-20 12:25:41.668908507 +0000
+++ b/rtl/vdec_ahb_slave.sv	2026-12-20 12:25:48.010380949 +0000
@@ -23,6 +23,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5644_4543;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   logic        acknowledge_sync;
   logic        accept;
@@ -58,7 +59,7 @@
 
   // address decode
   assign accept = hsel && hready && htrans_active;
-  assign fabric_target = (haddr[11:4] == 8'h00);
+  assign fabric_target = (haddr[11:5] == 7'h00) && (haddr[4:2] <= 3'd4);
   assign channel_target = (haddr[11:8] == 4'h1) && (haddr[5:2] != 4'hf);
   assign microcode_target = (haddr[11:8] == 4'h8);
   assign core_target = channel_target || microcode_target;
@@ -73,11 +74,12 @@
   assign irq_enable_next = write_enable ? hwdata[7:0] : irq_enable;
 
   always_comb begin
-    case (haddr[3:2])
-      2'd0:    fabric_read = ID_VALUE;
-      2'd1:    fabric_read = {31'd0, !core_active};
-      2'd2:    fabric_read = {24'd0, irq_status_next};
-      default: fabric_read = {24'd0, irq_enable_next};
+    case (haddr[4:2])
+      3'd0:    fabric_read = ID_VALUE;
+      3'd1:    fabric_read = {31'd0, !core_active};
+      3'd2:    fabric_read = {24'd0, irq_status_next};
+      3'd3:    fabric_read = {24'd0, irq_enable_next};
+      default: fabric_read = REVISION_VALUE;
     endcase
   end
 
diff -ru a/rtl/vdec_channel_regs.sv b/rtl/vdec_channel_regs.sv
--- a/rtl/vdec_channel_regs.sv	2026-12-20 12:25:41.669070351 +0000
+++ b/rtl/vdec_channel_regs.sv	2026-12-20 12:25:48.009483366 +0000
@@ -11,6 +11,7 @@
   output logic [31:0]           creg_rdata,
 
   output logic [3:0][7:0]       chan_cfg,
+  output logic [3:0]            byte_order,
   output logic [3:0][2:0]       punct_segs,
   output logic [3:0][4:0][31:0] seg_pattern,
   output logic [3:0][4:0][18:0] seg_ctrl,
@@ -77,6 +78,15 @@
     end
   end
 
+  // byte order, the ninth bit of CHAN_CFG
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      byte_order <= '0;
+    end else if (local_write && row == 3'd0 && !ctrl_word) begin
+      byte_order[channel] <= access_wdata[8];
+    end
+  end
+
   // held puncture programs, clock gated per channel
   for (genvar c = 0; c < 4; c++) begin : g_program
     logic                 program_clk;
@@ -154,7 +164,7 @@
         if (ctrl_word) begin
           local_rdata[2:0] = punct_segs[channel];
         end else begin
-          local_rdata[7:0] = chan_cfg[channel];
+          local_rdata[8:0] = {byte_order[channel], chan_cfg[channel]};
         end
       end
       3'd6: begin
diff -ru a/rtl/vdec_output_merger.sv b/rtl/vdec_output_merger.sv
--- a/rtl/vdec_output_merger.sv	2026-12-20 12:25:41.669729357 +0000
+++ b/rtl/vdec_output_merger.sv	2026-12-20 12:25:48.009813795 +0000
@@ -7,6 +7,7 @@
   input  logic [3:0][31:0] word_data,
   input  logic [3:0][5:0] word_count,
   input  logic [3:0]      word_last,
+  input  logic [3:0]      byte_order,
 
   output logic            dec_valid,
   input  logic            dec_ready,
@@ -143,9 +144,23 @@
     end
   end
 
+  // byte order is applied as a word enters the pin register, so a word never changes while offered
+  logic [40:0] pin_word;
+  logic [31:0] pin_data;
+  logic        pin_reversed;
+
+  assign pin_word     = skid_valid ? skid_word : {in_chan, in_word};
+  assign pin_reversed = byte_order[pin_word[40:39]];
+
+  always_comb begin
+    for (int i = 0; i < 32; i++) begin
+      pin_data[i] = pin_reversed ? pin_word[7 + 8 * (i / 8) + 7 - i % 8] : pin_word[7 + i];
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (pin_free) begin
-      {dec_chan, dec_data, dec_count, dec_last} <= skid_valid ? skid_word : {in_chan, in_word};
+      {dec_chan, dec_data, dec_count, dec_last} <= {pin_word[40:39], pin_data, pin_word[6:0]};
     end
     if (in_valid) begin
       skid_word <= {in_chan, in_word};
diff -ru a/rtl/vdec_top.sv b/rtl/vdec_top.sv
--- a/rtl/vdec_top.sv	2026-12-20 12:25:41.670383233 +0000
+++ b/rtl/vdec_top.sv	2026-12-20 12:25:48.010111404 +0000
@@ -85,6 +85,7 @@
 
   // channel registers
   logic [3:0][7:0]       chan_cfg;
+  logic [3:0]            byte_order;
   logic [3:0][2:0]       punct_segs;
   logic [3:0][4:0][31:0] seg_pattern;
   logic [3:0][4:0][18:0] seg_ctrl;
@@ -110,6 +111,7 @@
     .creg_done    (creg_done),
     .creg_rdata   (creg_rdata),
     .chan_cfg     (chan_cfg),
+    .byte_order   (byte_order),
     .punct_segs   (punct_segs),
     .seg_pattern  (seg_pattern),
     .seg_ctrl     (seg_ctrl),
@@ -422,6 +424,7 @@
     .word_data (word_data),
     .word_count(word_count),
     .word_last (word_last),
+    .byte_order(byte_order),
     .dec_valid (dec_valid),
     .dec_ready (dec_ready),
     .dec_data  (dec_data),
