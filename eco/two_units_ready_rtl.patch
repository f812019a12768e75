diff -ruN a/rtl/ime_axil_port.sv b/rtl/ime_axil_port.sv
--- a/rtl/ime_axil_port.sv
+++ b/rtl/ime_axil_port.sv
@@ -116,6 +116,11 @@
     end else if (write_ready && !write_wait) begin
       address_held <= 1'b0;
       data_held <= 1'b0;
+      // Lower the readys here too. After reset they are already low with
+      // both words held, but from a power-up state they would stay high
+      // into the edge at which the reset acts.
+      axil_awready <= 1'b0;
+      axil_wready <= 1'b0;
     end else begin
       if (axil_awvalid && axil_awready) begin
         address_held <= 1'b1;
@@ -357,10 +362,13 @@
         read_slave_error <= 1'b0;
       end
     end else if (axil_rvalid) begin
+      // Lower arready while a response waits. After reset it is already
+      // low then, but from a power-up state it would stay high into the
+      // edge at which the reset acts.
       if (axil_rready) begin
         axil_rvalid <= 1'b0;
-        axil_arready <= !cfg_rst_next;
       end
+      axil_arready <= axil_rready && !cfg_rst_next;
     end else begin
       axil_arready <= !cfg_rst_next;
     end
