diff -ruN a/rtl/ime_axil_port.sv b/rtl/ime_axil_port.sv
--- a/rtl/ime_axil_port.sv
+++ b/rtl/ime_axil_port.sv
@@ -30,6 +30,9 @@
   output logic [5:0]   command_index,
   input  logic         command_ack,
   input  logic         loader_busy,
+  output logic         clear_req,
+  output logic [4:0]   clear_select,
+  input  logic         clear_ack,
   output logic [127:0] staged_k1,
   output logic [127:0] staged_k2,
   output logic [127:0] staged_ranges,
@@ -46,7 +49,7 @@
 
   localparam logic [1:0] OP_LOAD_KEYS = 2'd0;
   localparam logic [1:0] OP_LOAD_RANGES = 2'd1;
-  localparam logic [31:0] VERSION = 32'h0001_0000;
+  localparam logic [31:0] VERSION = 32'h0001_0001;
   localparam logic [31:0] FEATURES = {30'd0, 2'(ROUND_UNITS)};
 
   // Word addresses of the register map
@@ -68,7 +71,8 @@
   typedef enum logic [1:0] {
     COLLECT,
     COMMAND,
-    RESPOND
+    RESPOND,
+    CLEAR
   } write_state_t;
 
   write_state_t write_state;
@@ -81,6 +85,8 @@
   logic         write_full;
   logic         write_staging;
   logic         write_command;
+  logic         write_clear;
+  logic [4:0]   write_clear_select;
   logic         command_valid;
   logic         command_load;
   logic         write_error;
@@ -133,15 +139,31 @@
   assign command_valid = core_ready && !(write_op == OP_LOAD_RANGES && write_index[5:4] != 2'd0);
   assign command_load = (command_op == OP_LOAD_KEYS) || (command_op == OP_LOAD_RANGES);
 
+  // Pick the counter that a write clears
+  always_comb begin
+    case (write_word)
+      WORD_UNKNOWN_TAG: write_clear_select = 5'b00001;
+      WORD_UNMAPPED: write_clear_select = 5'b00010;
+      WORD_INVALID_SLOT: write_clear_select = 5'b00100;
+      WORD_HOST_FRAMING: write_clear_select = 5'b01000;
+      WORD_MEDIA_FRAMING: write_clear_select = 5'b10000;
+      default: write_clear_select = 5'b00000;
+    endcase
+  end
+
+  assign write_clear = (write_clear_select != 5'b00000);
+
   always_comb begin
     write_error = 1'b0;
     if (!write_full) begin
       write_error = 1'b1;
     end else if (write_command) begin
       write_error = !command_valid;
+    end else if (write_clear) begin
+      write_error = !core_ready;
     end else if (!write_staging) begin
       case (write_word)
-        WORD_VERSION, WORD_STATUS, WORD_FEATURES, WORD_SLOT_VALID_LO, WORD_SLOT_VALID_HI, WORD_RANGE_LOADED, WORD_UNKNOWN_TAG, WORD_UNMAPPED, WORD_INVALID_SLOT, WORD_HOST_FRAMING, WORD_MEDIA_FRAMING: begin
+        WORD_VERSION, WORD_STATUS, WORD_FEATURES, WORD_SLOT_VALID_LO, WORD_SLOT_VALID_HI, WORD_RANGE_LOADED: begin
           write_error = 1'b0;
         end
         default: begin
@@ -161,6 +183,8 @@
       command_req <= 1'b0;
       command_op <= 2'd0;
       command_index <= 6'd0;
+      clear_req <= 1'b0;
+      clear_select <= 5'b00000;
       axil_bvalid <= 1'b0;
       write_slave_error <= 1'b0;
     end else begin
@@ -172,6 +196,10 @@
               command_req <= 1'b1;
               command_op <= write_op;
               command_index <= write_index;
+            end else if (write_full && write_clear && core_ready) begin
+              write_state <= CLEAR;
+              clear_req <= 1'b1;
+              clear_select <= write_clear_select;
             end else begin
               write_state <= RESPOND;
               axil_bvalid <= 1'b1;
@@ -191,6 +219,19 @@
             axil_bvalid <= 1'b1;
             write_slave_error <= 1'b1;
           end
+        end
+        CLEAR: begin
+          if (clear_ack) begin
+            write_state <= RESPOND;
+            clear_req <= 1'b0;
+            axil_bvalid <= 1'b1;
+            write_slave_error <= 1'b0;
+          end else if (!core_ready) begin
+            write_state <= RESPOND;
+            clear_req <= 1'b0;
+            axil_bvalid <= 1'b1;
+            write_slave_error <= 1'b1;
+          end
         end
         RESPOND: begin
           if (axil_bready) begin
diff -ruN a/rtl/ime_status.sv b/rtl/ime_status.sv
--- a/rtl/ime_status.sv
+++ b/rtl/ime_status.sv
@@ -13,6 +13,9 @@
   input  logic        invalid_slot_event,
   input  logic        host_framing_event,
   input  logic        media_framing_event,
+  input  logic        clear_req,
+  input  logic [4:0]  clear_select,
+  output logic        clear_ack,
   output logic        epoch,
   output logic        old_epoch_empty,
   output logic [15:0] unknown_tag_count,
@@ -26,6 +29,7 @@
   logic [1:0][8:0] in_flight_next;
   logic [1:0]      accepted;
   logic [1:0][1:0] leaving;
+  logic            clear;
 
   // Flip the epoch on command
   always_ff @(posedge clk) begin
@@ -59,7 +63,21 @@
   // Leave this unregistered so that a flip never shows a stale empty flag
   assign old_epoch_empty = (in_flight[~epoch] == 9'd0);
 
+  // Take each clear request once
+  // clear_req comes from the cfg_clk domain, whose edges coincide with every
+  // second clk edge, and stays high until clear_ack has been seen there.
+  assign clear = clear_req & ~clear_ack;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_ack <= 1'b0;
+    end else begin
+      clear_ack <= clear_req;
+    end
+  end
+
   // Count events, saturating
+  // An event in the cycle of a clear is counted after it, so none is lost.
   always_ff @(posedge clk) begin
     if (rst) begin
       unknown_tag_count <= 16'd0;
@@ -68,19 +86,29 @@
       host_framing_count <= 16'd0;
       media_framing_count <= 16'd0;
     end else begin
-      if (unknown_tag_event && unknown_tag_count != 16'hffff) begin
+      if (clear && clear_select[0]) begin
+        unknown_tag_count <= {15'd0, unknown_tag_event};
+      end else if (unknown_tag_event && unknown_tag_count != 16'hffff) begin
         unknown_tag_count <= unknown_tag_count + 16'd1;
       end
-      if (unmapped_event && unmapped_count != 16'hffff) begin
+      if (clear && clear_select[1]) begin
+        unmapped_count <= {15'd0, unmapped_event};
+      end else if (unmapped_event && unmapped_count != 16'hffff) begin
         unmapped_count <= unmapped_count + 16'd1;
       end
-      if (invalid_slot_event && invalid_slot_count != 16'hffff) begin
+      if (clear && clear_select[2]) begin
+        invalid_slot_count <= {15'd0, invalid_slot_event};
+      end else if (invalid_slot_event && invalid_slot_count != 16'hffff) begin
         invalid_slot_count <= invalid_slot_count + 16'd1;
       end
-      if (host_framing_event && host_framing_count != 16'hffff) begin
+      if (clear && clear_select[3]) begin
+        host_framing_count <= {15'd0, host_framing_event};
+      end else if (host_framing_event && host_framing_count != 16'hffff) begin
         host_framing_count <= host_framing_count + 16'd1;
       end
-      if (media_framing_event && media_framing_count != 16'hffff) begin
+      if (clear && clear_select[4]) begin
+        media_framing_count <= {15'd0, media_framing_event};
+      end else if (media_framing_event && media_framing_count != 16'hffff) begin
         media_framing_count <= media_framing_count + 16'd1;
       end
     end
diff -ruN a/rtl/ruhr_ime.sv b/rtl/ruhr_ime.sv
--- a/rtl/ruhr_ime.sv
+++ b/rtl/ruhr_ime.sv
@@ -98,6 +98,9 @@
   logic [127:0]      staged_k2;
   logic [127:0]      staged_ranges;
   logic              command_ack;
+  logic              clear_req;
+  logic [4:0]        clear_select;
+  logic              clear_ack;
   logic              loader_busy;
   logic              epoch_flip;
   logic              old_epoch_empty;
@@ -337,6 +340,9 @@
     .command_index       (command_index),
     .command_ack         (command_ack),
     .loader_busy         (loader_busy),
+    .clear_req           (clear_req),
+    .clear_select        (clear_select),
+    .clear_ack           (clear_ack),
     .staged_k1           (staged_k1),
     .staged_k2           (staged_k2),
     .staged_ranges       (staged_ranges),
@@ -400,6 +406,9 @@
     .invalid_slot_event  (invalid_slot_event),
     .host_framing_event  (host_framing_event),
     .media_framing_event (media_framing_event),
+    .clear_req           (clear_req),
+    .clear_select        (clear_select),
+    .clear_ack           (clear_ack),
     .epoch               (epoch),
     .old_epoch_empty     (old_epoch_empty),
     .unknown_tag_count   (unknown_tag_count),
