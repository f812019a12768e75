diff -ru a/rtl/ime_axil_port.sv b/rtl/ime_axil_port.sv
--- a/rtl/ime_axil_port.sv
+++ b/rtl/ime_axil_port.sv
@@ -50,7 +50,7 @@
 
   localparam logic [1:0] OP_LOAD_KEYS = 2'd0;
   localparam logic [1:0] OP_LOAD_RANGES = 2'd1;
-  localparam logic [31:0] VERSION = 32'h0001_0003;
+  localparam logic [31:0] VERSION = 32'h0001_0004;
   localparam logic [31:0] FEATURES = {30'd0, 2'(ROUND_UNITS)};
 
   // Word addresses of the register map
@@ -298,7 +298,9 @@
     read_core_domain = 1'b0;
     case (read_word)
       WORD_VERSION: read_value = VERSION;
-      WORD_STATUS: read_value = {28'd0, media_framing_count != 16'd0, host_framing_count != 16'd0, command_req || loader_busy, core_ready};
+      // Bit 4, UNKNOWN_TAG_ERROR, follows UNKNOWN_TAG_COUNT as bits 2 and 3
+      // follow the framing counters
+      WORD_STATUS: read_value = {27'd0, unknown_tag_count != 16'd0, media_framing_count != 16'd0, host_framing_count != 16'd0, command_req || loader_busy, core_ready};
       WORD_FEATURES: read_value = FEATURES;
       WORD_COMMAND, 10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00a, 10'h00b: read_value = 32'd0;
       10'h00c, 10'h00d, 10'h00e, 10'h00f: read_value = staged_ranges[32 * read_word[1:0] +: 32];
