diff -ruN a/rtl/ime_axil_port.sv b/rtl/ime_axil_port.sv
--- a/rtl/ime_axil_port.sv
+++ b/rtl/ime_axil_port.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic         cfg_clk,
   input  logic         cfg_rst,
+  input  logic         cfg_rst_next,
   input  logic         scan_en,
 
   input  logic         axil_awvalid,
@@ -49,7 +50,7 @@
 
   localparam logic [1:0] OP_LOAD_KEYS = 2'd0;
   localparam logic [1:0] OP_LOAD_RANGES = 2'd1;
-  localparam logic [31:0] VERSION = 32'h0001_0001;
+  localparam logic [31:0] VERSION = 32'h0001_0003;
   localparam logic [31:0] FEATURES = {30'd0, 2'(ROUND_UNITS)};
 
   // Word addresses of the register map
@@ -125,8 +126,10 @@
         write_value <= axil_wdata;
         write_strobe <= axil_wstrb;
       end
-      axil_awready <= (write_state == COLLECT) && !address_held && !(axil_awvalid && axil_awready);
-      axil_wready <= (write_state == COLLECT) && !data_held && !(axil_wvalid && axil_wready);
+      // The readys are low from the edge before the one at which the
+      // synchronized reset acts, so no handshake completes at that edge.
+      axil_awready <= (write_state == COLLECT) && !address_held && !(axil_awvalid && axil_awready) && !cfg_rst_next;
+      axil_wready <= (write_state == COLLECT) && !data_held && !(axil_wvalid && axil_wready) && !cfg_rst_next;
     end
   end
 
@@ -335,6 +338,8 @@
   assign axil_rresp = {read_slave_error, 1'b0};
 
   // Answer one read at a time
+  // arready stays low from the edge before the one at which the
+  // synchronized reset acts, as the write readys do.
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
       axil_arready <= 1'b0;
@@ -354,10 +359,10 @@
     end else if (axil_rvalid) begin
       if (axil_rready) begin
         axil_rvalid <= 1'b0;
-        axil_arready <= 1'b1;
+        axil_arready <= !cfg_rst_next;
       end
     end else begin
-      axil_arready <= 1'b1;
+      axil_arready <= !cfg_rst_next;
     end
   end
 
diff -ruN a/rtl/ime_reset_sync.sv b/rtl/ime_reset_sync.sv
--- a/rtl/ime_reset_sync.sv
+++ b/rtl/ime_reset_sync.sv
@@ -3,7 +3,8 @@
 module ime_reset_sync (
   input  logic clk,
   input  logic rst_n_async,
-  output logic rst
+  output logic rst,
+  output logic rst_next
 );
 
   logic [1:0] sync_stage;
@@ -19,4 +20,10 @@
     rst <= ~sync_stage[1];
   end
 
+  // The value that rst takes at the next edge
+  // It comes from the synchronizer's last stage, so registered readys can
+  // fall one edge ahead of the reset and no handshake completes at the edge
+  // at which the reset acts.
+  assign rst_next = ~sync_stage[1];
+
 endmodule
diff -ruN a/rtl/ruhr_ime.sv b/rtl/ruhr_ime.sv
--- a/rtl/ruhr_ime.sv
+++ b/rtl/ruhr_ime.sv
@@ -82,6 +82,9 @@
   // resets
   logic rst;
   logic cfg_rst;
+  logic rst_next;
+  logic cfg_rst_next;
+  logic bus_accept_enable;
 
   // key table, commands and status
   logic [3:0]        key_read_request;
@@ -302,21 +305,30 @@
   ime_reset_sync u_reset_sync (
     .clk         (clk),
     .rst_n_async (rst_n),
-    .rst         (rst)
+    .rst         (rst),
+    .rst_next    (rst_next)
   );
 
   ime_reset_sync u_cfg_reset_sync (
     .clk         (cfg_clk),
     .rst_n_async (cfg_rst_n),
-    .rst         (cfg_rst)
+    .rst         (cfg_rst),
+    .rst_next    (cfg_rst_next)
   );
 
+  // Accept host and media transfers only out of reset
+  // The host and media readys are registered from this enable, so they are
+  // low from the edge before the one at which the synchronized reset acts,
+  // and stay low until the key table wipe is done.
+  assign bus_accept_enable = core_ready & ~rst_next;
+
   // Configuration port
   ime_axil_port #(
     .ROUND_UNITS (ROUND_UNITS)
   ) u_axil_port (
     .cfg_clk             (cfg_clk),
     .cfg_rst             (cfg_rst),
+    .cfg_rst_next        (cfg_rst_next),
     .scan_en             (scan_en),
     .axil_awvalid        (axil_awvalid),
     .axil_awready        (axil_awready),
@@ -426,7 +438,7 @@
     .clk                 (clk),
     .rst                 (rst),
     .scan_en             (scan_en),
-    .core_ready          (core_ready),
+    .core_ready          (bus_accept_enable),
     .epoch               (epoch),
     .slot_valid          (slot_valid),
     .range_loaded        (range_loaded),
@@ -494,7 +506,7 @@
     .clk               (clk),
     .rst               (rst),
     .scan_en           (scan_en),
-    .core_ready        (core_ready),
+    .core_ready        (bus_accept_enable),
     .media_req_valid   (media_req_valid),
     .media_req_ready   (media_req_ready),
     .media_req_write   (media_req_write),
