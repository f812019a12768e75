--- a/rtl/ime_host_port.sv
+++ b/rtl/ime_host_port.sv
@@ -72,6 +72,7 @@
   input  logic                                  fill_entry,
   input  logic [255:0]                          fill_word,
   input  logic                                  fill_beat0_error,
+  input  logic                                  entry_open,
   input  logic                                  entry_close,
   input  logic                                  close_beat1_error,
 
@@ -127,6 +128,7 @@
   logic              can_load;
   logic [1:0]        head_beat_ready;
   logic [1:0][255:0] head_beat_data;
+  logic              head_open;
   logic              load_entry_beat0;
   logic              load_entry_beat1;
   logic              load_error_beat0;
@@ -246,8 +248,8 @@
     end
 
     // Take media beat 1's flag once the line is loaded
-    // Beat 1 may arrive after host beat 0 has gone out, but always more than
-    // 20 cycles before host beat 1 is ready.
+    // Host beat 0 waits for this close, so the flag is in place before
+    // either host beat of the line leaves.
     always_ff @(posedge clk) begin
       if (entry_close && fill_entry == entry[0]) begin
         held_beat1_error <= close_beat1_error;
@@ -344,10 +346,16 @@
     end
   end
 
+  // Hold a line's beat 0 until its last block is loaded
+  // Once beat 0 is out, nothing else may leave before beat 1. A line that
+  // still waits for its last media beat would then block the error replies
+  // and every later line for as long as that beat is missing.
+  assign head_open = entry_open & (fill_entry == head_pointer);
+
   // Form the head entry's beats, taking blocks that arrive this cycle
   always_comb begin
     for (int beat = 0; beat < 2; beat++) begin
-      head_beat_ready[beat] = entry_allocated[head_pointer];
+      head_beat_ready[beat] = entry_allocated[head_pointer] & ((beat == 1) | ~head_open);
       for (int half = 0; half < 2; half++) begin
         if (block_valid[head_pointer][2*beat + half]) begin
           head_beat_data[beat][128*half +: 128] = block_data[head_pointer][2*beat + half];
--- a/rtl/ime_read_return.sv
+++ b/rtl/ime_read_return.sv
@@ -36,6 +36,7 @@
   output logic                 merge_alloc,
   output logic                 merge_fill,
   output logic                 fill_entry,
+  output logic                 read_entry_open,
   output logic                 read_entry_close,
 
   // blocks to the decrypt scheduler
@@ -232,4 +233,7 @@
   assign tag_free = last_load & ~to_merge;
   assign read_entry_close = last_load & ~to_merge;
 
+  // Mark the read entry that still waits for its last block
+  assign read_entry_open = ((state == KEY) | (state == LOAD)) & ~to_merge;
+
 endmodule
--- a/rtl/ruhr_ime.sv
+++ b/rtl/ruhr_ime.sv
@@ -146,6 +146,7 @@
   logic              read_entry_alloc;
   logic              read_entry_fill;
   logic              read_entry_close;
+  logic              read_entry_open;
   logic              fill_entry;
   logic              error_push;
   logic [3:0]        error_host;
@@ -487,6 +488,7 @@
     .fill_entry          (fill_entry),
     .fill_word           (tracker_word),
     .fill_beat0_error    (return_beat0_misframed),
+    .entry_open          (read_entry_open),
     .entry_close         (read_entry_close),
     .close_beat1_error   (return_beat1_misframed),
     .done_valid          (decrypt_done_valid),
@@ -715,6 +717,7 @@
     .read_entry_alloc  (read_entry_alloc),
     .read_entry_fill   (read_entry_fill),
     .read_entry_close  (read_entry_close),
+    .read_entry_open   (read_entry_open),
     .merge_alloc       (merge_alloc),
     .merge_fill        (merge_fill),
     .fill_entry        (fill_entry),
