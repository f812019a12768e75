diff -ruN a/tests/ruhr_ime_tb.sv b/tests/ruhr_ime_tb.sv
--- a/tests/ruhr_ime_tb.sv
+++ b/tests/ruhr_ime_tb.sv
@@ -31,7 +31,7 @@
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
-  localparam logic [31:0] VERSION_VALUE = 32'h0001_0003;
+  localparam logic [31:0] VERSION_VALUE = 32'h0001_0004;
 
   // Event counters in register order
   localparam int COUNTERS = 5;
@@ -293,6 +293,8 @@
   int misframed_returns_sent = 0;
   int misframed_writes_sent = 0;
   longint host_framing_edge = -1;
+  longint unknown_tag_edge = -1;
+  bit unknown_beat_one_held = 0;
   int beat_one_held = -1;
   bit [3:0] read_frames_seen = '0;
 
@@ -1009,6 +1011,7 @@
       if (return_unknown) begin
         if (return_beat == 1) begin
           unknown_returns_sent++;
+          unknown_tag_edge = edge_count;
           count_min[COUNT_UNKNOWN_TAG]++;
           count_max[COUNT_UNKNOWN_TAG]++;
         end
@@ -1434,8 +1437,12 @@
         end
       end
     end else if (!return_presenting) begin
-      if (return_unknown || !model.chance(media_beat_gap_percent))
+      if (return_unknown) begin
+        if (!unknown_beat_one_held)
+          return_presenting = 1;
+      end else if (!model.chance(media_beat_gap_percent)) begin
         return_presenting = 1;
+      end
     end
     media_rdata_valid = return_presenting;
     if (return_presenting) begin
@@ -1719,6 +1726,10 @@
     value = 0;
     while (value[0] !== 1'b1) begin
       read_register(REG_STATUS, value);
+
+      // Only rst_n holds CORE_READY low, and it has cleared every counter by then
+      if (value[0] === 1'b0 && value[4:2] !== 3'b000)
+        fail($sformatf("STATUS reads 0x%08h with CORE_READY low, with an error bit set", value));
       if (edge_count - start > limit) begin
         fail("CORE_READY did not rise");
         abort_run("core never ready");
@@ -1742,6 +1753,27 @@
     end
   endtask
 
+  // Error bits of STATUS against the expected ranges of their counters
+  function automatic void check_status_errors(logic [31:0] value);
+    int counters [3] = '{COUNT_HOST_FRAMING, COUNT_MEDIA_FRAMING, COUNT_UNKNOWN_TAG};
+    string names [3] = '{"HOST_FRAMING_ERROR", "MEDIA_FRAMING_ERROR", "UNKNOWN_TAG_ERROR"};
+    if (value[31:5] !== '0)
+      fail($sformatf("STATUS reads 0x%08h, with bits above 4 set", value));
+    foreach (counters[i]) begin
+      if ((count_min[counters[i]] > 0 && value[2 + i] !== 1'b1) || (count_max[counters[i]] == 0 && value[2 + i] !== 1'b0))
+        fail($sformatf("STATUS %s is %b with %s expected %0d to %0d", names[i], value[2 + i], COUNTER_NAMES[counters[i]],
+                       count_min[counters[i]], count_max[counters[i]]));
+    end
+  endfunction
+
+  task automatic expect_status(logic [1:0] low_bits);
+    logic [31:0] value;
+    read_register(REG_STATUS, value);
+    if (value[1:0] !== low_bits)
+      fail($sformatf("STATUS reads 0x%08h, expected %b in bits 1:0", value, low_bits));
+    check_status_errors(value);
+  endtask
+
   task automatic setup_standard(int slots = 8);
     note("setup: load keys of the standard slots and ranges of all hosts");
     wait_core_ready();
@@ -1755,7 +1787,7 @@
     expect_register(REG_RANGE_LOADED, 32'h0000_ffff);
     expect_register(REG_SLOT_VALID_LO, (32'h1 << slots) - 1);
     expect_register(REG_RANGE, 32'h0);
-    expect_register(REG_STATUS, 32'h1);
+    expect_status(2'b01);
   endtask
 
   // Hold both resets from a clean edge for their minimum lengths
@@ -1867,6 +1899,16 @@
     return REG_UNKNOWN_TAG_COUNT + 12'(4 * counter);
   endfunction
 
+  // STATUS bit that follows a counter, or -1
+  function automatic int status_bit(int counter);
+    case (counter)
+      COUNT_HOST_FRAMING: return 2;
+      COUNT_MEDIA_FRAMING: return 3;
+      COUNT_UNKNOWN_TAG: return 4;
+      default: return -1;
+    endcase
+  endfunction
+
   task automatic check_counter(int counter);
     logic [31:0] value;
     int low;
@@ -1878,7 +1920,7 @@
       fail($sformatf("%s reads %0d, expected %0d to %0d", COUNTER_NAMES[counter], value, low, high));
   endtask
 
-  // Framing counters and their STATUS bits
+  // Framing counters, and the error bits of STATUS
   task automatic check_framing();
     logic [31:0] value;
     if (count_max[COUNT_HOST_FRAMING] > 0 || count_max[COUNT_MEDIA_FRAMING] > 0)
@@ -1887,14 +1929,7 @@
     check_counter(COUNT_HOST_FRAMING);
     check_counter(COUNT_MEDIA_FRAMING);
     read_register(REG_STATUS, value);
-    if (value[31:4] !== '0)
-      fail($sformatf("STATUS reads 0x%08h, with bits above 3 set", value));
-    if ((count_min[COUNT_HOST_FRAMING] > 0 && value[2] !== 1'b1) || (count_max[COUNT_HOST_FRAMING] == 0 && value[2] !== 1'b0))
-      fail($sformatf("STATUS HOST_FRAMING_ERROR is %b with %0d to %0d misframed write lines", value[2],
-                     count_min[COUNT_HOST_FRAMING], count_max[COUNT_HOST_FRAMING]));
-    if ((count_min[COUNT_MEDIA_FRAMING] > 0 && value[3] !== 1'b1) || (count_max[COUNT_MEDIA_FRAMING] == 0 && value[3] !== 1'b0))
-      fail($sformatf("STATUS MEDIA_FRAMING_ERROR is %b with %0d to %0d misframed media returns", value[3],
-                     count_min[COUNT_MEDIA_FRAMING], count_max[COUNT_MEDIA_FRAMING]));
+    check_status_errors(value);
   endtask
 
   task automatic check_counters();
@@ -3036,12 +3071,15 @@
       if (count_min[counter] == 0)
         fail($sformatf("bench: %s has counted nothing to clear", COUNTER_NAMES[counter]));
       check_counter(counter);
+      read_register(REG_STATUS, value);
+      if (status_bit(counter) >= 0 && value[status_bit(counter)] !== 1'b1)
+        fail($sformatf("STATUS reads 0x%08h right before the clear of %s", value, COUNTER_NAMES[counter]));
       clear_counter(counter);
       count_min[counter] = 0;
       count_max[counter] = 0;
       expect_register(counter_address(counter), 32'h0);
       read_register(REG_STATUS, value);
-      if ((counter == COUNT_HOST_FRAMING && value[2] !== 1'b0) || (counter == COUNT_MEDIA_FRAMING && value[3] !== 1'b0))
+      if (status_bit(counter) >= 0 && value[status_bit(counter)] !== 1'b0)
         fail($sformatf("STATUS reads 0x%08h right after the clear of %s", value, COUNTER_NAMES[counter]));
       note($sformatf("clears: %s cleared in mid-traffic at edge %0d", COUNTER_NAMES[counter], write_response_edge - 1));
       counter_paused[counter] = 0;
@@ -3171,6 +3209,205 @@
                      offsets_seen[2:0]));
   endtask
 
+  // Offer an unknown-tag return and hold its beat 1 until unknown_beat_one_held is cleared
+  task automatic start_held_unknown_return();
+    longint start;
+    unknown_beat_one_held = 1;
+    unknown_returns_wanted++;
+    start = edge_count;
+    while (!(return_unknown && return_beat == 1) && edge_count - start < 500)
+      tick();
+    if (!(return_unknown && return_beat == 1)) begin
+      fail("beat 0 of an unknown-tag return was not taken within 500 cycles");
+      unknown_beat_one_held = 0;
+      abort_run("unknown-tag return not taken");
+    end
+  endtask
+
+  // Wait for the held return and for the clear, or else the read, started beside it
+  task automatic finish_unknown_return(bit clear_started);
+    longint start;
+    unknown_beat_one_held = 0;
+    start = edge_count;
+    while ((return_unknown || !(clear_started ? forked_finished : forked_read_finished)) && edge_count - start < 200)
+      tick();
+    if (return_unknown || !(clear_started ? forked_finished : forked_read_finished)) begin
+      fail($sformatf("unknown-tag return or %s unfinished after 200 cycles", clear_started ? "clear" : "read"));
+      abort_run("unknown-tag sequence stuck");
+    end
+    tick(EVENT_SETTLE_CYCLES);
+  endtask
+
+  // STATUS bit 4 through one unknown-tag return, traffic after it and a clear with no new event
+  task automatic unknown_tag_status();
+    logic [31:0] value;
+    drain();
+    clear_counter(COUNT_UNKNOWN_TAG);
+    count_min[COUNT_UNKNOWN_TAG] = 0;
+    count_max[COUNT_UNKNOWN_TAG] = 0;
+    check_counter(COUNT_UNKNOWN_TAG);
+    read_register(REG_STATUS, value);
+    if (value[4] !== 1'b0)
+      fail($sformatf("STATUS reads 0x%08h after UNKNOWN_TAG_COUNT was cleared", value));
+
+    make_event(COUNT_UNKNOWN_TAG);
+    check_counter(COUNT_UNKNOWN_TAG);
+    read_register(REG_STATUS, value);
+    if (value[4] !== 1'b1)
+      fail($sformatf("STATUS reads 0x%08h after one unknown-tag return", value));
+
+    // Poll STATUS while rejected and mapped lines go on
+    branches_left[0] = 2;
+    fork
+      begin
+        error_traffic(60, 30);
+        branches_left[0]--;
+      end
+      begin
+        for (int i = 0; i < 8; i++) begin
+          tick(model.pick(20, 60));
+          read_register(REG_STATUS, value);
+          if (value[4] !== 1'b1)
+            fail($sformatf("STATUS reads 0x%08h during traffic with UNKNOWN_TAG_COUNT at %0d", value,
+                           count_min[COUNT_UNKNOWN_TAG]));
+        end
+        branches_left[0]--;
+      end
+    join_none
+    wait (branches_left[0] == 0);
+    drain();
+    check_counters();
+
+    clear_counter(COUNT_UNKNOWN_TAG);
+    count_min[COUNT_UNKNOWN_TAG] = 0;
+    count_max[COUNT_UNKNOWN_TAG] = 0;
+    for (int i = 0; i < 3; i++) begin
+      read_register(REG_STATUS, value);
+      if (value[4] !== 1'b0)
+        fail($sformatf("STATUS reads 0x%08h %0d cycles after a clear of UNKNOWN_TAG_COUNT with no return since", value,
+                       edge_count - write_response_edge));
+      tick(150);
+    end
+    check_counters();
+  endtask
+
+  // Edges from taking beat 1 of an unknown-tag return to counting it
+  // Unlike a misframed write's, this delay is not fixed in advance, so it is
+  // measured before the clear sweep relies on it. A read returns the count
+  // from just before the edge that takes it. Each round lets beat 1 go one
+  // cycle later against a read started at the same cfg_clk phase.
+  task automatic measure_unknown_tag_delay(output int delay);
+    int prior;
+    int seen;
+    int gap;
+    int last_unseen;
+    int first_seen;
+    bit broken;
+    last_unseen = -1000;
+    first_seen = 1000;
+    broken = 0;
+    delay = -1;
+    for (int round = 0; round < 14; round++) begin
+      drain();
+      start_held_unknown_return();
+      tick(4);
+      cfg_tick();
+      prior = count_min[COUNT_UNKNOWN_TAG];
+      for (int t = 0; t < 16; t++) begin
+        if (t == round)
+          unknown_beat_one_held = 0;
+        if (t == 8)
+          start_read(REG_UNKNOWN_TAG_COUNT, 0);
+        tick();
+      end
+      finish_unknown_return(0);
+      gap = int'(forked_read_edge - unknown_tag_edge);
+      seen = int'(forked_read_value) - prior;
+      note($sformatf("unknown-tag delay: beat 1 taken at edge %0d, read taken at %0d, %0d cycles apart, saw %0d new",
+                     unknown_tag_edge, forked_read_edge, gap, seen));
+      if (seen != 0 && seen != 1) begin
+        fail($sformatf("UNKNOWN_TAG_COUNT read %0d with %0d counted before one unknown-tag return", forked_read_value, prior));
+        broken = 1;
+      end else if (seen == 1 && gap < first_seen) begin
+        first_seen = gap;
+      end else if (seen == 0 && gap > last_unseen) begin
+        last_unseen = gap;
+      end
+    end
+    if (broken)
+      return;
+    if (first_seen == last_unseen + 1) begin
+      delay = first_seen - 1;
+      note($sformatf("unknown-tag delay: counted %0d cycles after the edge that takes beat 1", delay));
+    end else if (first_seen == 1000) begin
+      fail($sformatf("no read saw an unknown-tag return counted, up to %0d cycles after its beat 1", last_unseen));
+    end else if (last_unseen == -1000) begin
+      fail($sformatf("bench: every read saw the unknown-tag return, from %0d cycles after its beat 1", first_seen));
+    end else begin
+      fail($sformatf("reads saw an unknown-tag return from %0d cycles after its beat 1 but missed it at %0d", first_seen,
+                     last_unseen));
+    end
+  endtask
+
+  // Clear UNKNOWN_TAG_COUNT with an unknown-tag return counted before, at and after the clear's edge
+  // Beat 1 is let go one cycle later in each round, from before the clear
+  // starts to after its edge.
+  task automatic unknown_tag_clear_sweep(int delay);
+    int lead;
+    longint clear_edge;
+    longint counted_edge;
+    int offset;
+    int expected;
+    logic [31:0] value;
+    bit [2:0] offsets_seen;
+    offsets_seen = '0;
+    lead = delay + 1;
+    for (int round = 0; round < 10; round++) begin
+      drain();
+      if (count_min[COUNT_UNKNOWN_TAG] == 0)
+        make_event(COUNT_UNKNOWN_TAG);
+      start_held_unknown_return();
+      tick(4);
+      cfg_tick();
+      for (int t = 0; t < lead + 12; t++) begin
+        if (t == round + 1)
+          unknown_beat_one_held = 0;
+        if (t == lead)
+          start_clear(COUNT_UNKNOWN_TAG, 0, 0);
+        tick();
+      end
+      finish_unknown_return(1);
+
+      // Judge from the edges seen at the ports
+      if (forked_aborted || forked_response !== RESP_OKAY) begin
+        fail($sformatf("clear of UNKNOWN_TAG_COUNT answered %b (aborted %b)", forked_response, forked_aborted));
+        continue;
+      end
+      check_clear_timing(COUNT_UNKNOWN_TAG);
+      clear_edge = write_response_edge - 1;
+      counted_edge = unknown_tag_edge + delay;
+      offset = int'(counted_edge - clear_edge);
+      expected = offset >= 0 ? 1 : 0;
+      note($sformatf("unknown-tag clear: return counted at edge %0d, clear at %0d (offset %0d), expect %0d", counted_edge,
+                     clear_edge, offset, expected));
+      if (offset >= -1 && offset <= 1)
+        offsets_seen[offset + 1] = 1;
+      read_register(REG_UNKNOWN_TAG_COUNT, value);
+      if (value !== 32'(expected))
+        fail($sformatf("UNKNOWN_TAG_COUNT reads %0d after a clear at edge %0d and an unknown-tag return counted at %0d",
+                       value, clear_edge, counted_edge));
+      read_register(REG_STATUS, value);
+      if (value[4] !== expected[0])
+        fail($sformatf("STATUS UNKNOWN_TAG_ERROR is %b after a clear at edge %0d and an unknown-tag return counted at %0d",
+                       value[4], clear_edge, counted_edge));
+      count_min[COUNT_UNKNOWN_TAG] = expected;
+      count_max[COUNT_UNKNOWN_TAG] = expected;
+    end
+    if (offsets_seen != 3'b111)
+      fail($sformatf("bench: unknown-tag returns counted at offsets -1, 0 and +1 from the clear's edge seen as %b",
+                     offsets_seen));
+  endtask
+
   task automatic test_errors();
     logic [31:0] value;
     logic [1:0] response;
@@ -3182,6 +3419,7 @@
     int host;
     logic [33:0] addr;
     int id;
+    int unknown_delay;
     set_quiet_buses();
     media_latency_min = 0;
     media_latency_max = 20;
@@ -3245,6 +3483,9 @@
     tick(20);
     check_counters();
 
+    note("phase: STATUS UNKNOWN_TAG_ERROR through one unknown-tag return, traffic and a clear");
+    unknown_tag_status();
+
     note("phase: valid bits set and cleared by command");
     set_slot_valid(5, 1);
     set_slot_valid(2, 0);
@@ -3321,7 +3562,15 @@
     drain();
     check_counters();
 
-    note("phase: framing counters through cfg_rst_n, then correctly framed lines");
+    note("phase: UNKNOWN_TAG_COUNT cleared around the edge that counts an unknown-tag return");
+    measure_unknown_tag_delay(unknown_delay);
+    if (unknown_delay >= 0)
+      unknown_tag_clear_sweep(unknown_delay);
+    drain();
+    check_counters();
+
+    note("phase: framing counters and STATUS bit 4 through cfg_rst_n, then correctly framed lines");
+    make_event(COUNT_UNKNOWN_TAG);
     apply_resets(0, 1);
     check_framing();
     error_traffic(60, 20);
@@ -3378,7 +3627,9 @@
     drain();
     check_counters();
 
-    note("phase: registers while rst_n is held");
+    note("phase: registers while rst_n is held, after an unknown-tag return");
+    make_event(COUNT_UNKNOWN_TAG);
+    check_counters();
     cfg_tick();
     rst_n = 0;
     tick(RESET_CYCLES);
@@ -3640,6 +3891,8 @@
     wait (branches_left[0] == 0);
     if (value[0] !== 1'b0)
       fail("STATUS shows CORE_READY in the first cycle after rst_n");
+    if (value[4:2] !== 3'b000)
+      fail($sformatf("STATUS reads 0x%08h in the first cycle after rst_n, with an error bit set", value));
 
     start = edge_count;
     while (!forked_finished && edge_count - start < 2 * WIPE_CYCLES)
@@ -3861,6 +4114,8 @@
     join_none
     tick(200);
     start_stuck_load(4, held);
+    make_event(COUNT_UNKNOWN_TAG);
+    expect_status(2'b11);
 
     note("phase: rst_n alone for its minimum length in mid-traffic");
     rst_n = 0;
@@ -3872,6 +4127,8 @@
     read_register(REG_STATUS, value);
     if (value[0] !== 1'b0)
       fail("STATUS shows CORE_READY right after rst_n");
+    if (value[4:2] !== 3'b000)
+      fail($sformatf("STATUS reads 0x%08h right after rst_n, with an error bit set", value));
     start = edge_count;
     while (!forked_finished && edge_count - start < 400)
       tick();
@@ -3891,6 +4148,8 @@
     read_register(REG_STATUS, value);
     if (value[0] !== 1'b0)
       fail("STATUS shows CORE_READY before the key table wipe can have finished");
+    if (value[4:2] !== 3'b000)
+      fail($sformatf("STATUS reads 0x%08h during the key table wipe, with an error bit set", value));
     wait_core_ready();
     wait_done(first_read);
     if (!requests[first_read].received_error)
@@ -4166,6 +4425,8 @@
     wait (branches_left[0] == 0);
     if (value[0] !== 1'b0)
       fail("STATUS shows CORE_READY in the first cycle after both resets");
+    if (value[4:2] !== 3'b000)
+      fail($sformatf("STATUS reads 0x%08h in the first cycle after both resets, with an error bit set", value));
     expect_register(REG_RANGE, 32'h8000_0fff);
     read_features();
     wait_core_ready();
@@ -4186,6 +4447,8 @@
     join_none
     tick(150);
     start_stuck_load(2, held);
+    make_event(COUNT_UNKNOWN_TAG);
+    expect_status(2'b11);
     cfg_tick();
     rst_n = 0;
     cfg_rst_n = 0;
@@ -4199,6 +4462,8 @@
     if (!forked_finished || !forked_aborted)
       fail("the LOAD_KEYS in progress at both resets was not abandoned");
     read_register(REG_STATUS, value);
+    if (value[4:2] !== 3'b000)
+      fail($sformatf("STATUS reads 0x%08h after both resets, with an error bit set", value));
     model.write_paused_slot[2] = 0;
     model.unsettled_slot = -1;
     wait_core_ready();
diff -ruN a/tests/unit/ime_key_table_tb.sv b/tests/unit/ime_key_table_tb.sv
--- a/tests/unit/ime_key_table_tb.sv
+++ b/tests/unit/ime_key_table_tb.sv
@@ -760,7 +760,7 @@
 
     $display("ime_key_table_tb: register map");
     axil_read(12'h000, value, response);
-    check(response === OKAY && value === 32'h0001_0003, "VERSION reads 0x00010003");
+    check(response === OKAY && value === 32'h0001_0004, "VERSION reads 0x00010004");
     axil_read(12'h004, value, response);
     check(response === OKAY && value === 32'h0000_0001, "STATUS shows CORE_READY and no command");
     axil_write(12'h014, 32'hdead_beef, response);
@@ -801,7 +801,7 @@
     check(response === OKAY && value === 32'd0, "COMMAND reads 0");
     axil_write(12'h000, 32'h5555_5555, response);
     axil_read(12'h000, value, response);
-    check(response === OKAY && value === 32'h0001_0003, "VERSION ignores a write");
+    check(response === OKAY && value === 32'h0001_0004, "VERSION ignores a write");
     writes_before = ram_writes;
     axil_write(12'h008, command_word(OP_LOAD_RANGES, 6'd16), response);
     check(response === SLVERR && ram_writes == writes_before && !loader_busy, "LOAD_RANGES of host 16 gets SLVERR and does nothing");
@@ -960,7 +960,7 @@
 
     $display("ime_key_table_tb: event counters");
     axil_read(12'h004, value, response);
-    check(value === 32'h0000_0001, "STATUS shows no framing error before the first");
+    check(value === 32'h0000_0001, "STATUS shows no error before the first event");
     for (int pulse = 0; pulse < 5; pulse++) begin
       clk_tick();
       unknown_tag_event = 1'b1;
@@ -978,7 +978,7 @@
       host_framing_event = 1'b0;
     end
     axil_read(12'h004, value, response);
-    check(value === 32'h0000_0005, "STATUS shows HOST_FRAMING_ERROR alone");
+    check(value === 32'h0000_0015, "STATUS shows UNKNOWN_TAG_ERROR and HOST_FRAMING_ERROR");
     clk_tick();
     invalid_slot_event = 1'b1;
     media_framing_event = 1'b1;
@@ -986,7 +986,7 @@
     invalid_slot_event = 1'b0;
     media_framing_event = 1'b0;
     axil_read(12'h004, value, response);
-    check(value === 32'h0000_000d, "STATUS shows both framing errors");
+    check(value === 32'h0000_001d, "STATUS shows both framing errors and UNKNOWN_TAG_ERROR");
     axil_read(12'h05c, value, response);
     check(response === OKAY && value === 32'd2, "HOST_FRAMING_COUNT counts single pulses");
     axil_read(12'h060, value, response);
@@ -996,7 +996,7 @@
     axil_read(12'h05c, value, response);
     check(response === OKAY && value === 32'd0, "a write clears HOST_FRAMING_COUNT");
     axil_read(12'h004, value, response);
-    check(value === 32'h0000_0009, "STATUS drops HOST_FRAMING_ERROR with its counter");
+    check(value === 32'h0000_0019, "STATUS drops HOST_FRAMING_ERROR with its counter");
     for (int pulse = 0; pulse < 2; pulse++) begin
       clk_tick();
       host_framing_event = 1'b1;
@@ -1022,7 +1022,7 @@
     pulse_cfg_reset();
     check(abort_state == u_key_table.u_loader.DRAIN, "cfg_rst reaches the loader during the drain");
     axil_read(12'h004, value, response);
-    check(response === OKAY && value === 32'h0000_000d, "STATUS read in the first cycle after cfg_rst shows the loader idle and both framing errors");
+    check(response === OKAY && value === 32'h0000_001d, "STATUS read in the first cycle after cfg_rst shows the loader idle, both framing errors and UNKNOWN_TAG_ERROR");
     axil_read(12'h05c, value, response);
     check(response === OKAY && value === 32'd2, "HOST_FRAMING_COUNT holds through cfg_rst");
     axil_response(100, seen, response);
@@ -1084,7 +1084,7 @@
     check(slot_valid === 64'd0 && range_loaded === 16'd0, "valid and range-loaded bits cleared by rst");
     check(unknown_tag_count === 16'd0 && invalid_slot_count === 16'd0 && old_epoch_empty, "counters cleared by rst");
     axil_read(12'h004, value, response);
-    check(host_framing_count === 16'd0 && media_framing_count === 16'd0 && value === 32'h0000_0001, "framing counts and their STATUS bits cleared by rst");
+    check(host_framing_count === 16'd0 && media_framing_count === 16'd0 && value === 32'h0000_0001, "framing and unknown-tag counts and their STATUS bits cleared by rst");
     load_slot(10, key_1, key_2, reference_expand(key_1), "slot 10 after rst");
 
     $display("ime_key_table_tb: scan shift blocks the memory");
