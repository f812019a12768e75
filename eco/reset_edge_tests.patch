diff -ruN a/tests/ruhr_ime_tb.sv b/tests/ruhr_ime_tb.sv
--- a/tests/ruhr_ime_tb.sv
+++ b/tests/ruhr_ime_tb.sv
@@ -31,7 +31,7 @@
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
-  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;
+  localparam logic [31:0] VERSION_VALUE = 32'h0001_0003;
 
   // Event counters in register order
   localparam int COUNTERS = 5;
@@ -58,6 +58,13 @@
   localparam int COMMAND_RESPONSE_BOUND = 200;
   localparam int KEY_LOAD_BOUND_CFG_CYCLES = 13;
 
+  // Each synchronizer samples its reset twice and then registers it, so the
+  // logic behind a port is in reset from the third edge after the first
+  // that samples the port low. The AXI4-Lite readys rise at the third
+  // cfg_clk edge after the first that samples cfg_rst_n high.
+  localparam int RESET_ACT_EDGES = 3;
+  localparam int CFG_READY_EDGES = 3;
+
   localparam int ERROR_LIMIT = 20;
   localparam int STALL_LIMIT = 4000;
   localparam int LIVENESS_WAIT_LIMIT = 12000;
@@ -340,6 +347,20 @@
   longint rst_release_edge = -1;
   int cfg_low_edges = 0;
 
+  // Input windows of the two resets, from the acting edge to the last edge
+  // before the readys may rise, with an end of -1 while the reset is held
+  bit core_low_seen = 0;
+  longint core_quiet_from = -1;
+  longint core_quiet_to = -1;
+  longint cfg_edge_count = 0;
+  bit cfg_low_seen = 0;
+  longint cfg_quiet_from = -1;
+  longint cfg_quiet_to = -1;
+
+  // Transfers offered across a reset, outside the models
+  bit bus_offer_on = 0;
+  bit axi_offer_on = 0;
+
   // Latency logs, indexed by edge
   int media_beat_log [LOG_SIZE];
   int presented_log [LOG_SIZE];
@@ -863,7 +884,7 @@
     tb_request request;
 
     // Host request
-    if (host_req_valid && host_req_ready === 1'b1) begin
+    if (host_req_valid && host_req_ready === 1'b1 && !bus_offer_on) begin
       last_progress_edge = edge_count;
       request_presenting = 0;
       if (pending_requests.size() == 0) begin
@@ -875,7 +896,7 @@
     end
 
     // Host write data
-    if (host_wdata_valid && host_wdata_ready === 1'b1) begin
+    if (host_wdata_valid && host_wdata_ready === 1'b1 && !bus_offer_on) begin
       last_progress_edge = edge_count;
       wdata_presenting = 0;
       if (pending_beats.size() == 0) begin
@@ -973,7 +994,7 @@
 
     // Media read data
     media_beat_log[edge_count % LOG_SIZE] = 0;
-    if (media_rdata_valid && media_rdata_ready === 1'b1) begin
+    if (media_rdata_valid && media_rdata_ready === 1'b1 && !bus_offer_on) begin
       last_progress_edge = edge_count;
       if (trace_on)
         $display("[%0d] trace: media return beat %0d tag %0d%s, last %b", edge_count, return_beat, return_tag,
@@ -1068,7 +1089,7 @@
       if (trace_on)
         $display("[%0d] trace: AXI write 0x%03h = 0x%08h taken", edge_count, write_address, write_value);
     end
-    if (!cfg_rst_n)
+    if (!cfg_rst_n || axi_offer_on)
       return;
     // bvalid is sampled before the edge, so it rose at the previous cfg_clk edge
     if (axil_bvalid === 1'b1 && !write_response_seen)
@@ -1123,6 +1144,60 @@
     end
   endfunction
 
+  // Inputs from the edge at which a reset acts
+
+  function automatic bit in_window(longint edge_number, longint from, longint to);
+    return from >= 0 && edge_number >= from && (to < 0 || edge_number <= to);
+  endfunction
+
+  function automatic void check_input_quiet(string channel, logic valid, logic ready, string when);
+    if (valid === 1'b1 && ready === 1'b1)
+      fail($sformatf("%s handshake %s", channel, when));
+    else if (ready === 1'b1)
+      fail($sformatf("%s ready high %s", channel, when));
+  endfunction
+
+  // Open a window at each rst_n and close it where the key table wipe may end
+  // A reset that falls again while the window is open leaves its start alone.
+  function automatic void watch_core_reset();
+    string when;
+    if (rst_n === 1'b0) begin
+      if (!core_low_seen && !in_window(edge_count, core_quiet_from, core_quiet_to))
+        core_quiet_from = edge_count + RESET_ACT_EDGES;
+      core_quiet_to = -1;
+    end else if (core_low_seen) begin
+      core_quiet_to = edge_count + WIPE_CYCLES;
+    end
+    core_low_seen = rst_n === 1'b0;
+    if (!in_window(edge_count, core_quiet_from, core_quiet_to))
+      return;
+    when = $sformatf("at clk edge %0d, %0d edges after rst_n acted", edge_count, edge_count - core_quiet_from);
+    check_input_quiet("host_req", host_req_valid, host_req_ready, when);
+    check_input_quiet("host_wdata", host_wdata_valid, host_wdata_ready, when);
+    check_input_quiet("media_rdata", media_rdata_valid, media_rdata_ready, when);
+  endfunction
+
+  // Open a window at each cfg_rst_n and close it where the AXI4-Lite readys may rise
+  function automatic void watch_cfg_reset();
+    string when;
+    cfg_edge_count++;
+    if (cfg_rst_n === 1'b0) begin
+      if (!cfg_low_seen && !in_window(cfg_edge_count, cfg_quiet_from, cfg_quiet_to))
+        cfg_quiet_from = cfg_edge_count + RESET_ACT_EDGES;
+      cfg_quiet_to = -1;
+    end else if (cfg_low_seen) begin
+      cfg_quiet_to = cfg_edge_count + CFG_READY_EDGES;
+    end
+    cfg_low_seen = cfg_rst_n === 1'b0;
+    if (!in_window(cfg_edge_count, cfg_quiet_from, cfg_quiet_to))
+      return;
+    when = $sformatf("at clk edge %0d, %0d cfg_clk edges after cfg_rst_n acted", edge_count,
+                     cfg_edge_count - cfg_quiet_from);
+    check_input_quiet("AXI4-Lite write address", axil_awvalid, axil_awready, when);
+    check_input_quiet("AXI4-Lite write data", axil_wvalid, axil_wready, when);
+    check_input_quiet("AXI4-Lite read address", axil_arvalid, axil_arready, when);
+  endfunction
+
   always @(posedge clk) begin
     edge_count++;
     if (error_count >= ERROR_LIMIT)
@@ -1141,6 +1216,11 @@
       rst_low_edges = 0;
     end
 
+    // Check the inputs in every test
+    watch_core_reset();
+    if (cfg_clk)
+      watch_cfg_reset();
+
     if (models_on && !random_inputs) begin
       if (x_checks_on)
         check_unknowns();
@@ -1256,6 +1336,21 @@
 
     // Host read data
     host_rdata_ready = rst_n && models_on && edge_count >= rdata_hold_until && model.chance(rdata_ready_percent);
+
+    // Offer a write and its data across rst_n
+    // The slice may take them up to the edge before rst_n acts, and they are
+    // then lost with the lines in flight.
+    if (bus_offer_on) begin
+      host_req_valid = 1;
+      host_req_write = 1;
+      host_req_host = 4'd0;
+      host_req_tag = 8'd0;
+      host_req_addr = '0;
+      host_wdata_valid = 1;
+      host_wdata_data = '0;
+      host_wdata_strb = '1;
+      host_wdata_last = 0;
+    end
   endfunction
 
   function automatic int pick_free_tag();
@@ -1358,10 +1453,32 @@
     media_req_ready = rst_n && models_on && !injecting && edge_count >= media_req_hold_until
                    && model.chance(media_req_ready_percent);
     media_wdata_ready = rst_n && models_on && model.chance(media_wdata_ready_percent);
+
+    // Offer a return beat across rst_n
+    if (bus_offer_on) begin
+      media_rdata_valid = 1;
+      media_rdata_tag = '0;
+      media_rdata_data = '0;
+      media_rdata_last = 0;
+    end
   endfunction
 
   function automatic void drive_axi();
 
+    // Offer a write and a read of VERSION across cfg_rst_n
+    if (models_on && axi_offer_on) begin
+      axil_awvalid = 1;
+      axil_awaddr = REG_VERSION;
+      axil_wvalid = 1;
+      axil_wdata = '1;
+      axil_wstrb = 4'hf;
+      axil_bready = 1;
+      axil_arvalid = 1;
+      axil_araddr = REG_VERSION;
+      axil_rready = 1;
+      return;
+    end
+
     // Offer a counter write to the port in reset
     if (!cfg_rst_n && models_on && reset_write_on) begin
       axil_awvalid = 1;
@@ -3852,6 +3969,19 @@
     traffic(80, 60, 25);
     drain();
     check_counters();
+
+    note("phase: rst_n with a host write and a media return offered across it");
+    bus_offer_on = 1;
+    tick();
+    rst_n = 0;
+    tick(RESET_CYCLES);
+    bus_offer_on = 0;
+    rst_n = 1;
+    wait_core_ready();
+    setup_standard();
+    traffic(40, 60, 25);
+    drain();
+    check_counters();
   endtask
 
   task automatic test_reset_cfg();
@@ -3981,6 +4111,17 @@
     tick(10);
     drain();
     check_counters();
+
+    note("phase: cfg_rst_n with a write and a read offered across it");
+    cfg_tick();
+    axi_offer_on = 1;
+    cfg_tick();
+    cfg_rst_n = 0;
+    cfg_tick(CFG_RESET_CYCLES);
+    axi_offer_on = 0;
+    cfg_rst_n = 1;
+    expect_register(REG_VERSION, VERSION_VALUE);
+    check_counters();
   endtask
 
   task automatic test_reset_both();
diff -ruN a/tests/unit/ime_key_table_tb.sv b/tests/unit/ime_key_table_tb.sv
--- a/tests/unit/ime_key_table_tb.sv
+++ b/tests/unit/ime_key_table_tb.sv
@@ -29,6 +29,8 @@
   logic cfg_rst_n;
   logic rst;
   logic cfg_rst;
+  logic rst_next;
+  logic cfg_rst_next;
   logic scan_en;
 
   logic         axil_awvalid;
@@ -109,18 +111,21 @@
   ime_reset_sync u_rst_sync (
     .clk         (clk),
     .rst_n_async (rst_n),
-    .rst         (rst)
+    .rst         (rst),
+    .rst_next    (rst_next)
   );
 
   ime_reset_sync u_cfg_rst_sync (
     .clk         (cfg_clk),
     .rst_n_async (cfg_rst_n),
-    .rst         (cfg_rst)
+    .rst         (cfg_rst),
+    .rst_next    (cfg_rst_next)
   );
 
   ime_axil_port u_axil (
     .cfg_clk             (cfg_clk),
     .cfg_rst             (cfg_rst),
+    .cfg_rst_next        (cfg_rst_next),
     .scan_en             (scan_en),
     .axil_awvalid        (axil_awvalid),
     .axil_awready        (axil_awready),
@@ -755,7 +760,7 @@
 
     $display("ime_key_table_tb: register map");
     axil_read(12'h000, value, response);
-    check(response === OKAY && value === 32'h0001_0001, "VERSION reads 0x00010001");
+    check(response === OKAY && value === 32'h0001_0003, "VERSION reads 0x00010003");
     axil_read(12'h004, value, response);
     check(response === OKAY && value === 32'h0000_0001, "STATUS shows CORE_READY and no command");
     axil_write(12'h014, 32'hdead_beef, response);
@@ -796,7 +801,7 @@
     check(response === OKAY && value === 32'd0, "COMMAND reads 0");
     axil_write(12'h000, 32'h5555_5555, response);
     axil_read(12'h000, value, response);
-    check(response === OKAY && value === 32'h0001_0001, "VERSION ignores a write");
+    check(response === OKAY && value === 32'h0001_0003, "VERSION ignores a write");
     writes_before = ram_writes;
     axil_write(12'h008, command_word(OP_LOAD_RANGES, 6'd16), response);
     check(response === SLVERR && ram_writes == writes_before && !loader_busy, "LOAD_RANGES of host 16 gets SLVERR and does nothing");
