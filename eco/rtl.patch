--- a/rtl/vdec_ahb_slave.sv
+++ b/rtl/vdec_ahb_slave.sv
@@ -25,7 +25,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5644_4543;
   localparam logic [7:0]  REVISION_MAJOR = 8'h01;
-  localparam logic [7:0]  REVISION_MINOR = 8'h02;
+  localparam logic [7:0]  REVISION_MINOR = 8'h03;
 
   logic        acknowledge_sync;
   logic        accept;
@@ -38,10 +38,12 @@
   logic [1:0]  fabric_write_index;
   logic        write_status;
   logic        write_enable;
-  logic [7:0]  irq_status;
-  logic [7:0]  irq_status_next;
-  logic [7:0]  irq_enable;
-  logic [7:0]  irq_enable_next;
+  logic        core_reset_last;
+  logic        core_ready_set;
+  logic [8:0]  irq_status;
+  logic [8:0]  irq_status_next;
+  logic [8:0]  irq_enable;
+  logic [8:0]  irq_enable_next;
   logic [31:0] fabric_read;
   logic        core_busy;
   logic        start_refused;
@@ -86,15 +88,21 @@
   // write or an event sees it.
   assign write_status = fabric_write && (fabric_write_index == 2'd2);
   assign write_enable = fabric_write && (fabric_write_index == 2'd3);
-  assign irq_status_next = (irq_status & ~(write_status ? hwdata[7:0] : 8'h00)) | event_pulse;
-  assign irq_enable_next = write_enable ? hwdata[7:0] : irq_enable;
+  assign irq_status_next = (irq_status & ~(write_status ? hwdata[8:0] : 9'h000)) | {core_ready_set, event_pulse};
+  assign irq_enable_next = write_enable ? hwdata[8:0] : irq_enable;
+
+  // core ready
+  // The last value of the core-reset flag is cleared to "flag clear" by this
+  // domain's reset, so a fabric reset alone never sets CORE_READY, and a core
+  // reset that ends within a fabric reset is not reported.
+  assign core_ready_set = core_reset_last && core_active;
 
   always_comb begin
     case (haddr[4:2])
       3'd0:    fabric_read = ID_VALUE;
       3'd1:    fabric_read = {31'd0, !core_active};
-      3'd2:    fabric_read = {24'd0, irq_status_next};
-      3'd3:    fabric_read = {24'd0, irq_enable_next};
+      3'd2:    fabric_read = {23'd0, irq_status_next};
+      3'd3:    fabric_read = {23'd0, irq_enable_next};
       default: fabric_read = revision_value;
     endcase
   end
@@ -103,10 +111,12 @@
     if (!rst_n) begin
       fabric_write <= 1'b0;
       fabric_write_index <= 2'd0;
-      irq_status <= 8'd0;
-      irq_enable <= 8'd0;
+      core_reset_last <= 1'b0;
+      irq_status <= 9'd0;
+      irq_enable <= 9'd0;
       irq <= 1'b0;
     end else begin
+      core_reset_last <= !core_active;
       fabric_write <= accept && address_valid && fabric_target && hwrite;
       fabric_write_index <= haddr[3:2];
       irq_status <= irq_status_next;
