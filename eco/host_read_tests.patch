--- a/tests/ruhr_ime_tb.sv
+++ b/tests/ruhr_ime_tb.sv
@@ -67,6 +67,8 @@
 
   localparam int ERROR_LIMIT = 20;
   localparam int STALL_LIMIT = 4000;
+  localparam int READ_HANG_LIMIT = 3000;
+  localparam int REJECTED_REPLY_BOUND = 200;
   localparam int LIVENESS_WAIT_LIMIT = 12000;
   localparam int LOG_SIZE = 65536;
 
@@ -296,6 +298,14 @@
   int beat_one_held = -1;
   bit [3:0] read_frames_seen = '0;
 
+  // Lone media beats, and the beat count of the slice
+  int lone_beats_wanted = 0;
+  bit lone_return = 0;
+  bit media_position = 0;
+  int splice_tag = -1;
+  bit splice_last = 0;
+  line_t spliced_line [int];
+
   // AXI4-Lite master
   bit write_active = 0;
   bit write_aw_done = 0;
@@ -418,6 +428,11 @@
     injecting = 0;
     return_frame = '0;
     unknown_misframes_wanted = 0;
+    lone_beats_wanted = 0;
+    lone_return = 0;
+    media_position = 0;
+    splice_tag = -1;
+    spliced_line.delete();
   endfunction
 
   // Request bookkeeping
@@ -536,6 +551,8 @@
   // The ciphertext that a read of this request finds on media
   function automatic line_t read_source(tb_request request, output bit known);
     known = 1;
+    if (spliced_line.exists(request.id))
+      return spliced_line[request.id];
     if (request.previous_write < 0)
       return request.base;
     known = requests[request.previous_write].cipher_known;
@@ -943,6 +960,43 @@
     end
   endfunction
 
+  // Pair media beats by position while the beat count is out of step with the returns
+  // A line takes the tag of its beat at position 0. A read then gets the
+  // tail of its own return and the head of the next one.
+  function automatic void take_spliced_beat();
+    int owner;
+    logic [1:0] frame;
+    if (!lone_return && (return_frame != 2'b00 || return_unknown))
+      fail("bench: misframed or unknown-tag return sent while the beat count is out of step");
+    if (!media_position) begin
+      splice_tag = return_unknown ? -1 : return_tag;
+      splice_last = media_rdata_last;
+      owner = splice_tag >= 0 ? tag_owner[splice_tag] : -1;
+      if (owner >= 0) begin
+        spliced_line[owner] = {256'b0, media_rdata_data};
+        requests[owner].media_frame = {1'b0, media_rdata_last};
+      end
+      return;
+    end
+    frame = {!media_rdata_last, splice_last};
+    if (frame != 2'b00) begin
+      count_min[COUNT_MEDIA_FRAMING]++;
+      count_max[COUNT_MEDIA_FRAMING]++;
+      misframed_returns_sent++;
+    end
+    if (splice_tag < 0) begin
+      unknown_returns_sent++;
+      count_min[COUNT_UNKNOWN_TAG]++;
+      count_max[COUNT_UNKNOWN_TAG]++;
+      return;
+    end
+    owner = tag_owner[splice_tag];
+    if (owner >= 0) begin
+      spliced_line[owner][511:256] = media_rdata_data;
+      requests[owner].media_frame = frame;
+    end
+  endfunction
+
   function automatic void monitor_media_ports();
     int owner;
     int tag;
@@ -1024,12 +1078,16 @@
         if (return_beat == 1)
           tag_busy[return_tag] = 0;
       end
+      if (lone_return || return_beat != int'(media_position))
+        take_spliced_beat();
+      media_position = !media_position;
       return_beat++;
-      if (return_beat == 2) begin
+      if (return_beat == 2 || lone_return) begin
         return_tag = -1;
         return_unknown = 0;
         return_beat = 0;
         injecting = 0;
+        lone_return = 0;
       end
     end
   endfunction
@@ -1357,7 +1415,7 @@
     int start;
     start = model.pick(0, 63);
     for (int i = 0; i < 64; i++)
-      if (!tag_busy[(start + i) % 64])
+      if (!tag_busy[(start + i) % 64] && !(media_position && splice_tag == (start + i) % 64))
         return (start + i) % 64;
     return -1;
   endfunction
@@ -1405,7 +1463,22 @@
     if (!rst_n || !models_on) begin
       return_presenting = 0;
     end else if (return_tag < 0 && !return_unknown) begin
-      if (unknown_returns_wanted > 0 && !media_req_valid) begin
+
+      // Offer a lone beat with last set and a tag that has no read outstanding
+      if (lone_beats_wanted > 0 && !media_req_valid) begin
+        tag = pick_free_tag();
+        if (tag >= 0) begin
+          lone_beats_wanted--;
+          lone_return = 1;
+          return_unknown = 1;
+          return_tag = tag;
+          return_beat = 0;
+          return_data = model.random_line();
+          return_frame = 2'b01;
+          injecting = 1;
+          return_presenting = 1;
+        end
+      end else if (unknown_returns_wanted > 0 && !media_req_valid) begin
         tag = pick_free_tag();
         if (tag >= 0) begin
           unknown_returns_wanted--;
@@ -2831,6 +2904,158 @@
       wait_done(ids[i], 2000);
   endtask
 
+  // A lone media beat, then rejected reads while a read waits for its last media beat
+  // The lone beat goes ahead of four held returns, so each of the four reads
+  // takes the tail of its own return and the head of the next, and the
+  // fourth waits for the first beat of a later return. A second lone beat,
+  // with last set, closes the line that this leaves open and brings the
+  // beat count back in step.
+  task automatic stray_beat_replies();
+    logic [127:0] ranges;
+    logic [11:0] region;
+    int reads [5];
+    int rejected [8];
+    int owed [$];
+    int beats;
+    int last_beats;
+    int unanswered;
+    int released;
+    longint start;
+    longint offered;
+    longint last_beat_edge;
+    bit closed;
+    bit judged;
+    bit finished;
+    int id;
+
+    // Map one region of host 3 after both resets
+    set_quiet_buses();
+    apply_resets(1, 1);
+    wait_core_ready();
+    load_keys(6, model.random_block(), model.random_block());
+    set_slot_valid(6, 1);
+    load_keys(9, model.random_block(), model.random_block());
+    set_slot_valid(9, 1);
+    region = 12'h2a5;
+    ranges[31:0] = range_word(1, 6, region, region);
+    ranges[63:32] = range_word(1, 9, 12'h300, 12'h30f);
+    ranges[95:64] = range_word(0, 6, 12'h000, 12'hfff);
+    ranges[127:96] = range_word(0, 9, 12'h000, 12'hfff);
+    load_ranges(3, ranges);
+    expect_register(REG_RANGE_LOADED, 32'h0000_0008);
+
+    // Hold the returns of four reads
+    for (int i = 0; i < 4; i++) begin
+      reads[i] = issue_read(3, {region, 22'(model.word())});
+      requests[reads[i]].return_from = RETURN_HELD;
+    end
+    start = edge_count;
+    for (int i = 0; i < 4; i++) begin
+      while (!requests[reads[i]].media_read_issued) begin
+        if (edge_count - start > 500) begin
+          fail($sformatf("no media read for %s within 500 cycles", requests[reads[i]].describe()));
+          abort_run("media read missing");
+        end
+        tick();
+      end
+    end
+    note($sformatf("stray beat: returns held for tags %0d, %0d, %0d and %0d", requests[reads[0]].media_tag,
+                   requests[reads[1]].media_tag, requests[reads[2]].media_tag, requests[reads[3]].media_tag));
+
+    // Send the lone beat, then the four returns in order and back to back
+    // Each return is let go while the one before it is still on the bus.
+    lone_beats_wanted = 1;
+    released = 0;
+    start = edge_count;
+    while (released < 4 || tag_busy[requests[reads[3]].media_tag]) begin
+      if (released < 4 && lone_beats_wanted == 0
+          && (released == 0 || (!return_unknown && return_tag == requests[reads[released - 1]].media_tag))) begin
+        requests[reads[released]].return_from = 0;
+        released++;
+      end
+      if (edge_count - start > 1000) begin
+        fail("bench: the lone beat and the four held returns were not all taken within 1000 cycles");
+        abort_run("media returns stuck");
+      end
+      tick();
+    end
+    note($sformatf("stray beat: lone beat and four returns taken by edge %0d", edge_count));
+
+    // Offer rejected reads of host 12 and one more read of host 3
+    tick(200);
+    offered = edge_count;
+    for (int i = 0; i < 8; i++)
+      rejected[i] = issue_read(12, {12'(model.pick(0, 4095)), 22'(model.word())});
+    reads[4] = issue_read(3, {region, 22'(model.word())});
+    foreach (reads[i])
+      owed.push_back(reads[i]);
+    foreach (rejected[i])
+      owed.push_back(rejected[i]);
+    note($sformatf("stray beat: 8 rejected reads of host 12 and %s offered at edge %0d", requests[reads[4]].describe(),
+                   offered));
+
+    // Wait for every reply, and close the open line once the last return is in
+    // The bound of 200 cycles on the rejected replies covers the nine
+    // requests, their 16 reply beats and the slice's read latency several
+    // times over. A line that waits for a media beat must not hold them.
+    closed = 0;
+    judged = 0;
+    last_beats = -1;
+    last_beat_edge = edge_count;
+    forever begin
+      beats = 0;
+      finished = 1;
+      foreach (owed[i]) begin
+        beats += requests[owed[i]].beats_returned;
+        finished &= requests[owed[i]].done;
+      end
+      if (finished)
+        break;
+      if (beats != last_beats) begin
+        last_beats = beats;
+        last_beat_edge = edge_count;
+      end
+      if (!closed && requests[reads[4]].media_read_issued && !tag_busy[requests[reads[4]].media_tag]) begin
+        // Allow the closing beat to count as an unknown-tag return too, since
+        // its own tag has no read outstanding.
+        count_max[COUNT_UNKNOWN_TAG]++;
+        lone_beats_wanted = 1;
+        closed = 1;
+      end
+      if (!judged && edge_count - offered >= REJECTED_REPLY_BOUND) begin
+        judged = 1;
+        unanswered = 0;
+        foreach (rejected[i])
+          unanswered += int'(!requests[rejected[i]].done);
+        if (unanswered > 0)
+          fail($sformatf("%0d of 8 rejected reads of host 12 unanswered %0d cycles after they were offered", unanswered,
+                         REJECTED_REPLY_BOUND));
+        if (!requests[reads[4]].accepted)
+          fail($sformatf("%s not accepted %0d cycles after it was offered", requests[reads[4]].describe(),
+                         REJECTED_REPLY_BOUND));
+      end
+      if (edge_count - last_beat_edge >= READ_HANG_LIMIT) begin
+        fail($sformatf("host read data hung: no beat for %0d cycles while replies are owed", READ_HANG_LIMIT));
+        dump_open_requests();
+        abort_run("host read data hung");
+      end
+      tick();
+    end
+
+    // Check the error flag of the four reads that took two returns' beats
+    for (int i = 0; i < 4; i++)
+      if (!requests[reads[i]].received_error)
+        fail($sformatf("%s returned without host_rdata_error after the lone beat", requests[reads[i]].describe()));
+    note($sformatf("stray beat: every reply in by edge %0d, %0d cycles after the rejected reads were offered", edge_count,
+                   edge_count - offered));
+
+    // Read framed lines back in step
+    for (int i = 0; i < 4; i++)
+      id = issue_read(3, {region, 22'(model.word())});
+    drain();
+    check_counters();
+  endtask
+
   // Many lines at once, so that tweaks and write pairs of different lines meet in the encrypt units
   task automatic encrypt_burst(int count, int write_percent, int partial_percent);
     int host;
@@ -3393,6 +3618,9 @@
     expect_register(REG_SLOT_VALID_HI, 32'h0);
     expect_register(REG_RANGE_LOADED, 32'h0);
     check_counters();
+
+    note("phase: a lone media beat, then rejected reads while a read waits for its last media beat");
+    stray_beat_replies();
   endtask
 
   task automatic test_backpressure();
