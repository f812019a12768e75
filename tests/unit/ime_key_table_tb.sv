// Key table and configuration port testbench

`timescale 1ps / 1ps

module ime_key_table_tb;

  localparam int CLK_HALF_PS = 556;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] OP_LOAD_KEYS = 2'd0;
  localparam logic [1:0] OP_LOAD_RANGES = 2'd1;
  localparam logic [1:0] OP_SET_VALID = 2'd2;
  localparam logic [1:0] OP_CLEAR_VALID = 2'd3;

  // Longest response of a load while every port asks, in clk cycles from the
  // last old line's leave edge: 1 to end the drain, 11 for the expansion,
  // 5 for each of round key 10 and K2, 2 to the next cfg_clk edge.
  localparam int LOAD_KEYS_CYCLES = 24;
  localparam int LOAD_RANGES_CYCLES = 8;

  // FIPS-197 appendix A.1 key and its round key 10
  localparam logic [127:0] FIPS_KEY = 128'h3c4fcf098815f7aba6d2ae2816157e2b;
  localparam logic [127:0] FIPS_ROUND_10 = 128'ha60c63b6c80c3fe18925eec9a8f914d0;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic rst;
  logic cfg_rst;
  logic scan_en;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic [3:0]      read_req;
  logic [3:0][7:0] read_addr;
  logic [3:0]      read_grant;
  logic [127:0]    read_data;
  logic [63:0]     slot_valid;
  logic [15:0]     range_loaded;
  logic            core_ready;

  logic         command_req;
  logic [1:0]   command_op;
  logic [5:0]   command_index;
  logic         command_ack;
  logic         loader_busy;
  logic [127:0] staged_k1;
  logic [127:0] staged_k2;
  logic [127:0] staged_ranges;
  logic         epoch_flip;
  logic         epoch;
  logic         old_epoch_empty;

  logic        line_accept;
  logic        line_accept_epoch;
  logic [2:0]  line_leave;
  logic [2:0]  line_leave_epoch;
  logic        unknown_tag_event;
  logic        unmapped_event;
  logic        invalid_slot_event;
  logic        host_framing_event;
  logic        media_framing_event;
  logic [15:0] unknown_tag_count;
  logic [15:0] unmapped_count;
  logic [15:0] invalid_slot_count;
  logic [15:0] host_framing_count;
  logic [15:0] media_framing_count;

  int passed;
  int failed;

  // Generate both clocks in one process
  // With two processes, some simulators clock one domain before the other
  // at a common edge.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #CLK_HALF_PS;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #CLK_HALF_PS;
      clk = 1'b0;
    end
  end

  // Devices under test
  ime_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  ime_reset_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  ime_axil_port u_axil (
    .cfg_clk             (cfg_clk),
    .cfg_rst             (cfg_rst),
    .scan_en             (scan_en),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .command_req         (command_req),
    .command_op          (command_op),
    .command_index       (command_index),
    .command_ack         (command_ack),
    .loader_busy         (loader_busy),
    .staged_k1           (staged_k1),
    .staged_k2           (staged_k2),
    .staged_ranges       (staged_ranges),
    .core_ready          (core_ready),
    .slot_valid          (slot_valid),
    .range_loaded        (range_loaded),
    .unknown_tag_count   (unknown_tag_count),
    .unmapped_count      (unmapped_count),
    .invalid_slot_count  (invalid_slot_count),
    .host_framing_count  (host_framing_count),
    .media_framing_count (media_framing_count)
  );

  ime_key_table u_key_table (
    .clk             (clk),
    .rst             (rst),
    .cfg_rst         (cfg_rst),
    .scan_en         (scan_en),
    .read_req        (read_req),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .slot_valid      (slot_valid),
    .range_loaded    (range_loaded),
    .core_ready      (core_ready),
    .command_req     (command_req),
    .command_op      (command_op),
    .command_index   (command_index),
    .staged_k1       (staged_k1),
    .staged_k2       (staged_k2),
    .staged_ranges   (staged_ranges),
    .command_ack     (command_ack),
    .loader_busy     (loader_busy),
    .epoch_flip      (epoch_flip),
    .old_epoch_empty (old_epoch_empty)
  );

  ime_status u_status (
    .clk                 (clk),
    .rst                 (rst),
    .epoch_flip          (epoch_flip),
    .line_accept         (line_accept),
    .line_accept_epoch   (line_accept_epoch),
    .line_leave          (line_leave),
    .line_leave_epoch    (line_leave_epoch),
    .unknown_tag_event   (unknown_tag_event),
    .unmapped_event      (unmapped_event),
    .invalid_slot_event  (invalid_slot_event),
    .host_framing_event  (host_framing_event),
    .media_framing_event (media_framing_event),
    .epoch               (epoch),
    .old_epoch_empty     (old_epoch_empty),
    .unknown_tag_count   (unknown_tag_count),
    .unmapped_count      (unmapped_count),
    .invalid_slot_count  (invalid_slot_count),
    .host_framing_count  (host_framing_count),
    .media_framing_count (media_framing_count)
  );

  // Other memory wrappers with their macro models
  logic         ram_enable;
  logic         ram_write;
  logic [6:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] even_read_data;
  logic [255:0] tracker_read_data;
  logic [63:0]  enable_read_data;

  ime_wbuf_data_ram u_even_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address[5:0]),
    .write_data (ram_write_data),
    .read_data  (even_read_data)
  );

  ime_tracker_ram u_tracker_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address[5:0]),
    .write_data (~ram_write_data),
    .read_data  (tracker_read_data)
  );

  ime_wbuf_enable_ram u_enable_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[63:0]),
    .read_data  (enable_read_data)
  );

  // Log every memory write
  int           ram_writes;
  logic [7:0]   last_write_address;
  logic [255:0] written_words;

  always @(posedge clk) begin
    if (u_key_table.u_key_ram.u_macro.ce_in === 1'b1 && u_key_table.u_key_ram.u_macro.we_in === 1'b1) begin
      ram_writes <= ram_writes + 1;
      last_write_address <= u_key_table.u_key_ram.u_macro.addr_in;
      written_words[u_key_table.u_key_ram.u_macro.addr_in] <= 1'b1;
    end
  end

  // Time the reset synchronizer and the wipe in clk edges
  int   edge_count;
  int   fall_edge;
  int   rise_edge;
  int   assert_edges;
  int   release_edges;
  int   wipe_cycles;
  logic rst_n_last;
  logic rst_last;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    rst_n_last <= rst_n;
    rst_last <= rst;
    if (rst_n === 1'b0 && rst_n_last === 1'b1) begin
      fall_edge <= edge_count;
    end
    if (rst_n === 1'b1 && rst_n_last === 1'b0) begin
      rise_edge <= edge_count;
    end
    if (rst === 1'b1 && rst_last === 1'b0) begin
      assert_edges <= edge_count - fall_edge;
    end
    if (rst === 1'b0 && rst_last === 1'b1) begin
      release_edges <= edge_count - rise_edge;
    end
    if (rst === 1'b1) begin
      wipe_cycles <= 0;
    end else if (core_ready === 1'b0) begin
      wipe_cycles <= wipe_cycles + 1;
    end
  end

  // Time the key loader against the readers
  // Each write notes how many cycles its word waited for the port, and
  // every refused request is counted. The leave, flip and bvalid edges
  // time a command from its last old line to its response.
  int   word_wait;
  int   word_waits [$];
  int   refused_cycles;
  int   shared_writes;
  int   leave_edge;
  int   flip_edge;
  int   response_edge;
  logic bvalid_last;
  logic key_write;

  assign key_write = u_key_table.u_key_ram.u_macro.ce_in === 1'b1 && u_key_table.u_key_ram.u_macro.we_in === 1'b1;

  always @(posedge clk) begin
    bvalid_last <= axil_bvalid;
    if (u_key_table.u_loader.write_state === 1'b1) begin
      if (key_write) begin
        word_waits.push_back(word_wait);
        word_wait <= 0;
      end else begin
        word_wait <= word_wait + 1;
      end
    end else begin
      word_wait <= 0;
    end
    if (core_ready === 1'b1 && read_req != 4'd0 && read_grant == 4'd0) begin
      refused_cycles <= refused_cycles + 1;
    end
    if (key_write && read_grant != 4'd0) begin
      shared_writes <= shared_writes + 1;
    end
    if (line_leave != 3'd0) begin
      leave_edge <= edge_count;
    end
    if (epoch_flip === 1'b1) begin
      flip_edge <= edge_count;
    end
    if (axil_bvalid === 1'b1 && bvalid_last !== 1'b1) begin
      response_edge <= edge_count - 1;
    end
  end

  // Note the loader state where cfg_rst first arrives
  logic       cfg_rst_last;
  logic [3:0] abort_state;

  always @(posedge clk) begin
    cfg_rst_last <= cfg_rst;
    if (cfg_rst === 1'b1 && cfg_rst_last === 1'b0) begin
      abort_state <= u_key_table.u_loader.state;
    end
  end

  // Record pass or fail
  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0t] pass  %s", $time, name);
    end else begin
      failed++;
      $display("[%0t] FAIL  %s", $time, name);
    end
  endtask

  // Drive and sample just after a falling edge, clear of every rising edge
  task automatic clk_tick();
    @(negedge clk);
    #1;
  endtask

  task automatic cfg_tick();
    @(negedge cfg_clk);
    #1;
  endtask

  // AXI4-Lite master on cfg_clk
  task automatic axil_send(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    cfg_tick();
    if (order != 2) begin
      axil_awvalid = 1'b1;
      axil_awaddr = address;
    end
    if (order != 1) begin
      axil_wvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = strobe;
    end
    while (!(address_done && data_done) && cycles < TIMEOUT_CYCLES) begin
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      cfg_tick();
      cycles++;
      if (address_taken) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done && !axil_wvalid) begin
        axil_wvalid = 1'b1;
        axil_wdata = data;
        axil_wstrb = strobe;
      end
      if (order == 2 && data_done && !address_done && !axil_awvalid) begin
        axil_awvalid = 1'b1;
        axil_awaddr = address;
      end
    end
  endtask

  task automatic axil_response(input int limit, output bit seen, output logic [1:0] response);
    int cycles;
    seen = 1'b0;
    response = 2'bxx;
    cycles = 0;
    cfg_tick();
    axil_bready = 1'b1;
    while (!seen && cycles < limit) begin
      if (axil_bvalid) begin
        seen = 1'b1;
        response = axil_bresp;
      end
      cfg_tick();
      cycles++;
    end
    axil_bready = 1'b0;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit seen;
    axil_send(address, data, 4'hf, 0);
    axil_response(TIMEOUT_CYCLES, seen, response);
    if (!seen) begin
      response = 2'bxx;
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    bit done;
    bit address_taken;
    cycles = 0;
    done = 1'b0;
    data = 32'hxxxx_xxxx;
    response = 2'bxx;
    cfg_tick();
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    while (!done && cycles < TIMEOUT_CYCLES) begin
      address_taken = axil_arvalid && axil_arready;
      if (axil_rvalid) begin
        done = 1'b1;
        data = axil_rdata;
        response = axil_rresp;
      end
      cfg_tick();
      cycles++;
      if (address_taken) begin
        axil_arvalid = 1'b0;
      end
    end
    axil_rready = 1'b0;
  endtask

  task automatic stage_keys(input logic [127:0] key_1, input logic [127:0] key_2);
    logic [1:0] response;
    for (int word = 0; word < 4; word++) begin
      axil_write(12'h010 + 12'(4 * word), key_1[32 * word +: 32], response);
      axil_write(12'h020 + 12'(4 * word), key_2[32 * word +: 32], response);
    end
  endtask

  task automatic stage_ranges(input logic [127:0] ranges);
    logic [1:0] response;
    for (int word = 0; word < 4; word++) begin
      axil_write(12'h030 + 12'(4 * word), ranges[32 * word +: 32], response);
    end
  endtask

  function automatic logic [31:0] command_word(input logic [1:0] op, input logic [5:0] index);
    return {22'd0, op, 2'd0, index};
  endfunction

  // Read the key table through one port
  task automatic table_read(input int port, input logic [7:0] address, output logic [127:0] data);
    int cycles;
    cycles = 0;
    clk_tick();
    read_req[port] = 1'b1;
    read_addr[port] = address;
    #1;
    while (!read_grant[port] && cycles < TIMEOUT_CYCLES) begin
      clk_tick();
      cycles++;
    end
    clk_tick();
    read_req[port] = 1'b0;
    data = read_data;
  endtask

  // Access the other memories for one cycle
  task automatic ram_access(input logic enable, input logic write, input logic [6:0] address, input logic [255:0] data);
    clk_tick();
    ram_enable = enable;
    ram_write = write;
    ram_address = address;
    ram_write_data = data;
    clk_tick();
    ram_enable = 1'b0;
    ram_write = 1'b0;
  endtask

  function automatic bit ram_holds(input logic [255:0] data);
    return even_read_data === data && tracker_read_data === ~data && enable_read_data === data[63:0];
  endfunction

  // Act as the core for the in-flight counters
  task automatic accept_line(input logic line_epoch);
    clk_tick();
    line_accept = 1'b1;
    line_accept_epoch = line_epoch;
    clk_tick();
    line_accept = 1'b0;
  endtask

  task automatic leave_line(input int port, input logic line_epoch);
    clk_tick();
    line_leave[port] = 1'b1;
    line_leave_epoch[port] = line_epoch;
    clk_tick();
    line_leave[port] = 1'b0;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) clk_tick();
  endtask

  task automatic wait_core_ready(output int cycles);
    cycles = 0;
    while (!core_ready && cycles < TIMEOUT_CYCLES) begin
      clk_tick();
      cycles++;
    end
  endtask

  task automatic wait_epoch_flip();
    int cycles;
    cycles = 0;
    clk_tick();
    while (epoch_flip !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      clk_tick();
      cycles++;
    end
  endtask

  task automatic pulse_cfg_reset();
    cfg_tick();
    cfg_rst_n = 1'b0;
    repeat (2) cfg_tick();
    cfg_rst_n = 1'b1;
    while (cfg_rst !== 1'b1) begin
      clk_tick();
    end
    clk_tick();
  endtask

  // Load a slot and check its three words
  task automatic load_slot(input int slot, input logic [127:0] key_1, input logic [127:0] key_2, input logic [127:0] round_10, input string name);
    logic [1:0]   response;
    logic [127:0] word;
    stage_keys(key_1, key_2);
    axil_write(12'h008, command_word(OP_LOAD_KEYS, 6'(slot)), response);
    check(response === OKAY, {name, ": LOAD_KEYS answered OKAY"});
    check(staged_k1 === 128'd0 && staged_k2 === 128'd0 && staged_ranges === 128'd0, {name, ": staging cleared"});
    table_read(2, 8'(3 * slot), word);
    check(word === key_1, {name, ": K1 word"});
    table_read(1, 8'(3 * slot + 1), word);
    check(word === round_10, {name, ": round key 10 word"});
    table_read(2, 8'(3 * slot + 2), word);
    check(word === key_2, {name, ": K2 word"});
  endtask

  // Run a load while every read port asks in every cycle
  // With an old line in flight the command is timed from the edge at which
  // that line leaves, otherwise from the flip. The response must come within
  // the clk cycles that the loader's steps allow.
  task automatic load_under_reads(input logic [1:0] op, input int index, input bit old_line, input int skew, input int limit, output int elapsed, output bit seen);
    logic [1:0] response;
    logic       line_epoch;
    line_epoch = epoch;
    if (old_line) begin
      accept_line(line_epoch);
    end
    clk_tick();
    read_req = 4'b1111;
    read_addr = {8'd200, 8'd201, 8'd202, 8'd203};
    axil_send(12'h008, command_word(op, 6'(index)), 4'hf, 0);
    if (old_line) begin
      wait_clk(30 + skew);
      check(loader_busy && u_key_table.u_loader.state == u_key_table.u_loader.DRAIN, "command waits for its old line while the ports ask");
      leave_line(1, line_epoch);
    end
    axil_response(limit, seen, response);
    read_req = 4'b0000;
    elapsed = response_edge - (old_line ? leave_edge : flip_edge);
    seen = seen && response === OKAY;
  endtask

  // Expand a key in the testbench for the loads that FIPS-197 does not list
  function automatic logic [7:0] reference_sbox(input logic [7:0] value);
    logic [7:0] inverse;
    logic [7:0] product;
    logic [7:0] a;
    logic [7:0] b;
    inverse = 8'd0;
    for (int candidate = 1; candidate < 256; candidate++) begin
      a = value;
      b = 8'(candidate);
      product = 8'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (b[0]) begin
          product = product ^ a;
        end
        a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
        b = b >> 1;
      end
      if (product == 8'd1) begin
        inverse = 8'(candidate);
      end
    end
    return inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]} ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
  endfunction

  function automatic logic [127:0] reference_expand(input logic [127:0] key);
    logic [127:0] round_key;
    logic [31:0]  mixed;
    logic [7:0]   round_constant;
    round_key = key;
    round_constant = 8'h01;
    for (int round = 1; round <= 10; round++) begin
      mixed = {reference_sbox(round_key[103:96]), reference_sbox(round_key[127:120]), reference_sbox(round_key[119:112]), reference_sbox(round_key[111:104]) ^ round_constant};
      round_key[31:0] = round_key[31:0] ^ mixed;
      round_key[63:32] = round_key[63:32] ^ round_key[31:0];
      round_key[95:64] = round_key[95:64] ^ round_key[63:32];
      round_key[127:96] = round_key[127:96] ^ round_key[95:64];
      round_constant = {round_constant[6:0], 1'b0} ^ (round_constant[7] ? 8'h1b : 8'h00);
    end
    return round_key;
  endfunction

  // Tests
  initial begin
    logic [1:0]   response;
    logic [31:0]  value;
    logic [127:0] word;
    logic [127:0] key_1;
    logic [127:0] key_2;
    logic [127:0] ranges;
    bit           seen;
    bit           all_zero;
    int           cycles;
    int           writes_before;
    int           wipe_writes;
    int           refused_before;
    int           shared_before;
    int           elapsed;
    logic         flip_epoch;

    passed = 0;
    failed = 0;
    edge_count = 0;
    word_wait = 0;
    refused_cycles = 0;
    shared_writes = 0;
    leave_edge = 0;
    flip_edge = 0;
    response_edge = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = 12'd0;
    axil_wvalid = 1'b0;
    axil_wdata = 32'd0;
    axil_wstrb = 4'd0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = 12'd0;
    axil_rready = 1'b0;
    read_req = 4'd0;
    read_addr = '0;
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = 7'd0;
    ram_write_data = '0;
    line_accept = 1'b0;
    line_accept_epoch = 1'b0;
    line_leave = 3'd0;
    line_leave_epoch = 3'd0;
    unknown_tag_event = 1'b0;
    unmapped_event = 1'b0;
    invalid_slot_event = 1'b0;
    host_framing_event = 1'b0;
    media_framing_event = 1'b0;

    $display("ime_key_table_tb: reset and wipe");
    wait_clk(8);

    // Count memory writes only once the reset has flushed the start state
    ram_writes = 0;
    written_words = '0;
    cfg_tick();
    cfg_rst_n = 1'b1;
    wait_clk(10);
    check(core_ready === 1'b0, "core_ready low while rst is asserted");
    axil_read(12'h004, value, response);
    check(response === OKAY && value === 32'd0, "STATUS answers OKAY while the clk domain is in reset");
    axil_read(12'h00c, value, response);
    check(response === OKAY && value === 32'd1, "FEATURES answers OKAY while the clk domain is in reset");
    axil_write(12'h008, command_word(OP_SET_VALID, 6'd1), response);
    check(response === SLVERR, "COMMAND during rst gets SLVERR");
    axil_read(12'h040, value, response);
    check(response === SLVERR && value === 32'd0, "SLOT_VALID_LO read during rst gets SLVERR and 0");
    check(ram_writes == 0, "no memory write while rst is asserted");
    clk_tick();
    rst_n = 1'b1;
    wait_clk(6);
    check(core_ready === 1'b0 && u_key_table.u_loader.state == u_key_table.u_loader.WIPE, "wipe starts after rst");
    axil_write(12'h008, command_word(OP_SET_VALID, 6'd1), response);
    check(response === SLVERR, "COMMAND during wipe gets SLVERR");
    axil_read(12'h054, value, response);
    check(response === SLVERR && value === 32'd0, "counter read during wipe gets SLVERR and 0");
    axil_read(12'h060, value, response);
    check(response === SLVERR && value === 32'd0, "MEDIA_FRAMING_COUNT read during wipe gets SLVERR and 0");
    wait_core_ready(cycles);
    check(core_ready === 1'b1 && release_edges == 3, "rst falls on the third clk edge after rst_n rises");
    check(wipe_cycles == 256, "core_ready rises 256 cycles after rst falls");
    check(ram_writes == 256 && written_words === {256{1'b1}}, "wipe writes each of the 256 words once");
    all_zero = 1'b1;
    for (int address = 0; address < 256; address++) begin
      table_read(3, 8'(address), word);
      all_zero = all_zero && (word === 128'd0);
    end
    check(all_zero, "every word reads zero after the wipe");

    $display("ime_key_table_tb: register map");
    axil_read(12'h000, value, response);
    check(response === OKAY && value === 32'h0001_0000, "VERSION reads 0x00010000");
    axil_read(12'h004, value, response);
    check(response === OKAY && value === 32'h0000_0001, "STATUS shows CORE_READY and no command");
    axil_write(12'h014, 32'hdead_beef, response);
    check(response === OKAY && staged_k1[63:32] === 32'hdead_beef, "K1_1 write reaches the staging register");
    axil_read(12'h014, value, response);
    check(response === OKAY && value === 32'd0, "K1_1 reads 0");
    axil_write(12'h028, 32'h1234_5678, response);
    axil_read(12'h028, value, response);
    check(response === OKAY && value === 32'd0 && staged_k2[95:64] === 32'h1234_5678, "K2_2 is written and reads 0");
    axil_send(12'h038, 32'h8123_4567, 4'hf, 1);
    axil_response(TIMEOUT_CYCLES, seen, response);
    check(seen && response === OKAY, "write with address before data");
    axil_read(12'h038, value, response);
    check(response === OKAY && value === 32'h8123_4567, "RANGE_2 reads back");
    axil_send(12'h03c, 32'h4000_0fff, 4'hf, 2);
    axil_response(TIMEOUT_CYCLES, seen, response);
    axil_read(12'h03c, value, response);
    check(seen && value === 32'h0000_0fff, "write with data before address, bit 30 reads zero");
    axil_send(12'h038, 32'h0000_0000, 4'h3, 0);
    axil_response(TIMEOUT_CYCLES, seen, response);
    check(seen && response === SLVERR, "partial wstrb gets SLVERR");
    axil_read(12'h038, value, response);
    check(value === 32'h8123_4567, "partial wstrb write is ignored");
    axil_write(12'h100, 32'h1, response);
    check(response === SLVERR, "write to an unmapped address gets SLVERR");
    axil_read(12'h100, value, response);
    check(response === SLVERR && value === 32'd0, "read of an unmapped address gets SLVERR and 0");
    axil_read(12'h00c, value, response);
    check(response === OKAY && value === 32'd1, "FEATURES reads one round unit");
    axil_write(12'h00c, 32'h0000_0003, response);
    axil_read(12'h00c, value, response);
    check(response === OKAY && value === 32'd1, "FEATURES ignores a write");
    axil_read(12'h064, value, response);
    check(response === SLVERR && value === 32'd0, "read of the gap at 0x064 gets SLVERR");
    axil_read(12'h04c, value, response);
    check(response === SLVERR && value === 32'd0, "read of the gap at 0x04C gets SLVERR");
    axil_read(12'h008, value, response);
    check(response === OKAY && value === 32'd0, "COMMAND reads 0");
    axil_write(12'h000, 32'h5555_5555, response);
    axil_read(12'h000, value, response);
    check(response === OKAY && value === 32'h0001_0000, "VERSION ignores a write");
    writes_before = ram_writes;
    axil_write(12'h008, command_word(OP_LOAD_RANGES, 6'd16), response);
    check(response === SLVERR && ram_writes == writes_before && !loader_busy, "LOAD_RANGES of host 16 gets SLVERR and does nothing");
    axil_read(12'h048, value, response);
    check(response === OKAY && value === 32'd0, "RANGE_LOADED reads 0 after reset");

    $display("ime_key_table_tb: LOAD_KEYS with the FIPS-197 key");
    key_2 = 128'h0f0e0d0c0b0a09080706050403020100;
    load_slot(5, FIPS_KEY, key_2, FIPS_ROUND_10, "slot 5");
    axil_read(12'h03c, value, response);
    check(value === 32'd0, "RANGE staging reads 0 after LOAD_KEYS");
    check(slot_valid[5] === 1'b0, "slot 5 stays invalid until SET_VALID");
    check(u_key_table.u_loader.u_expand.round_key === 128'd0, "expansion register cleared after the load");

    $display("ime_key_table_tb: SET_VALID and CLEAR_VALID");
    axil_write(12'h008, command_word(OP_SET_VALID, 6'd5), response);
    check(response === OKAY, "SET_VALID 5 answered OKAY");
    axil_write(12'h008, command_word(OP_SET_VALID, 6'd40), response);
    axil_read(12'h040, value, response);
    check(value === 32'h0000_0020, "SLOT_VALID_LO shows slot 5");
    axil_read(12'h044, value, response);
    check(value === 32'h0000_0100, "SLOT_VALID_HI shows slot 40");
    axil_write(12'h008, command_word(OP_CLEAR_VALID, 6'd40), response);
    axil_read(12'h044, value, response);
    check(response === OKAY && value === 32'd0, "CLEAR_VALID 40 clears it");

    $display("ime_key_table_tb: LOAD_RANGES");
    ranges = {32'h8104_0fff, 32'h0000_0000, 32'h8340_0800, 32'h8501_2013};
    stage_ranges(ranges);
    axil_write(12'h008, command_word(OP_LOAD_RANGES, 6'd3), response);
    check(response === OKAY, "LOAD_RANGES 3 answered OKAY");
    table_read(3, 8'd195, word);
    check(word === ranges, "range word of host 3 written to word 195");
    axil_read(12'h048, value, response);
    check(value === 32'h0000_0008, "RANGE_LOADED shows host 3");
    check(staged_ranges === 128'd0, "RANGE staging cleared after LOAD_RANGES");

    $display("ime_key_table_tb: drain before a reload");
    flip_epoch = epoch;
    accept_line(flip_epoch);
    accept_line(flip_epoch);
    key_1 = 128'h00112233445566778899aabbccddeeff;
    key_2 = 128'hffeeddccbbaa99887766554433221100;
    check(reference_expand(FIPS_KEY) === FIPS_ROUND_10, "testbench key expansion matches FIPS-197");
    stage_keys(key_1, key_2);
    writes_before = ram_writes;
    axil_send(12'h008, command_word(OP_LOAD_KEYS, 6'd5), 4'hf, 0);
    cycles = 0;
    while (epoch === flip_epoch && cycles < 100) begin
      clk_tick();
      cycles++;
    end
    check(epoch !== flip_epoch && slot_valid[5] === 1'b0, "LOAD_KEYS clears the valid bit and flips the epoch");
    axil_response(200, seen, response);
    check(!seen && ram_writes == writes_before, "no response and no write while old lines are in flight");
    axil_read(12'h004, value, response);
    check(value === 32'h0000_0003, "STATUS shows CMD_BUSY during the drain");
    leave_line(1, flip_epoch);
    axil_response(100, seen, response);
    check(!seen && ram_writes == writes_before, "still waiting with one old line in flight");
    leave_line(2, flip_epoch);
    axil_response(TIMEOUT_CYCLES, seen, response);
    check(seen && response === OKAY && ram_writes == writes_before + 3, "load completes once the old epoch is empty");
    table_read(2, 8'd15, word);
    check(word === key_1, "new K1 in word 15");
    table_read(0, 8'd16, word);
    check(word === reference_expand(key_1), "new round key 10 in word 16");

    // A line accepted at the flip edge is counted one edge later
    $display("ime_key_table_tb: line counted one cycle after the flip");
    flip_epoch = epoch;
    stage_keys(key_1, key_2);
    writes_before = ram_writes;
    axil_send(12'h008, command_word(OP_LOAD_KEYS, 6'd6), 4'hf, 0);
    wait_epoch_flip();
    clk_tick();
    line_accept = 1'b1;
    line_accept_epoch = flip_epoch;
    clk_tick();
    line_accept = 1'b0;
    axil_response(100, seen, response);
    check(!seen && ram_writes == writes_before, "late counted line holds the load");
    leave_line(0, flip_epoch);
    axil_response(TIMEOUT_CYCLES, seen, response);
    check(seen && response === OKAY && ram_writes == writes_before + 3, "load completes after the late line leaves");

    $display("ime_key_table_tb: arbiter");
    clk_tick();
    read_req = 4'b1111;
    #1;
    check(read_grant === 4'b0001, "port 0 wins over all");
    read_req = 4'b1110;
    #1;
    check(read_grant === 4'b0010, "port 1 wins over 2 and 3");
    read_req = 4'b1100;
    #1;
    check(read_grant === 4'b0100, "port 2 wins over 3");
    read_req = 4'b1000;
    #1;
    check(read_grant === 4'b1000, "port 3 alone is granted");
    read_req = 4'b0000;
    key_1 = 128'h0123456789abcdef0123456789abcdef;
    stage_keys(key_1, key_2);
    writes_before = ram_writes;
    refused_before = refused_cycles;
    shared_before = shared_writes;
    word_waits.delete();
    clk_tick();
    read_req = 4'b1000;
    axil_send(12'h008, command_word(OP_LOAD_KEYS, 6'd12), 4'hf, 0);
    axil_response(200, seen, response);
    read_req = 4'b0000;
    check(seen && response === OKAY && ram_writes == writes_before + 3, "load completes while port 3 asks in every cycle");
    check(word_waits.size() == 3 && word_waits[0] == 4 && word_waits[1] == 4 && word_waits[2] == 4, "each word waits four cycles for the port");
    check(refused_cycles - refused_before == 3 && shared_writes == shared_before, "port 3 is refused in the three write cycles only");
    table_read(2, 8'd36, word);
    check(word === key_1, "K1 of slot 12");
    table_read(1, 8'd37, word);
    check(word === reference_expand(key_1), "round key 10 of slot 12");
    table_read(2, 8'd38, word);
    check(word === key_2, "K2 of slot 12");
    check(u_key_table.u_loader.state == u_key_table.u_loader.IDLE, "loader back in idle");

    // Four commands, in both phases of cfg_clk against the leave edge
    $display("ime_key_table_tb: bounded wait while every port asks");
    for (int trial = 0; trial < 4; trial++) begin
      key_1 = {4{32'(trial) ^ 32'h5a5a_0f0f}};
      stage_keys(key_1, key_2);
      writes_before = ram_writes;
      refused_before = refused_cycles;
      shared_before = shared_writes;
      word_waits.delete();
      load_under_reads(OP_LOAD_KEYS, 20 + trial, 1'b1, trial, 40, elapsed, seen);
      $display("ime_key_table_tb: LOAD_KEYS response %0d clk cycles after the old line left", elapsed);
      check(seen && elapsed <= LOAD_KEYS_CYCLES && ram_writes == writes_before + 3, "LOAD_KEYS answered within 24 clk cycles of the last old line");
      check(word_waits.size() == 3 && word_waits[0] == 4 && word_waits[1] == 4 && word_waits[2] == 4, "each LOAD_KEYS word waits four cycles");
      check(refused_cycles - refused_before == 3 && shared_writes == shared_before, "every port is refused in the write cycles only");
      table_read(2, 8'(3 * (20 + trial)), word);
      check(word === key_1, "K1 written under steady reads");
      table_read(0, 8'(3 * (20 + trial) + 1), word);
      check(word === reference_expand(key_1), "round key 10 written under steady reads");
    end
    key_1 = 128'h0011_2233_4455_6677_8899_aabb_ccdd_eeff;
    stage_keys(key_1, key_2);
    load_under_reads(OP_LOAD_KEYS, 30, 1'b0, 0, 40, elapsed, seen);
    $display("ime_key_table_tb: LOAD_KEYS response %0d clk cycles after the flip", elapsed);
    check(seen && elapsed <= LOAD_KEYS_CYCLES + 1, "LOAD_KEYS with no old line answered within 25 clk cycles of the flip");
    ranges = {32'h8204_0fff, 32'h0, 32'h0, 32'h8701_2013};
    stage_ranges(ranges);
    word_waits.delete();
    load_under_reads(OP_LOAD_RANGES, 9, 1'b1, 1, 40, elapsed, seen);
    $display("ime_key_table_tb: LOAD_RANGES response %0d clk cycles after the old line left", elapsed);
    check(seen && elapsed <= LOAD_RANGES_CYCLES && word_waits.size() == 1 && word_waits[0] == 4, "LOAD_RANGES answered within 8 clk cycles of the last old line");
    table_read(3, 8'd201, word);
    check(word === ranges && range_loaded[9] === 1'b1, "range word of host 9 written under steady reads");

    $display("ime_key_table_tb: event counters");
    axil_read(12'h004, value, response);
    check(value === 32'h0000_0001, "STATUS shows no framing error before the first");
    for (int pulse = 0; pulse < 5; pulse++) begin
      clk_tick();
      unknown_tag_event = 1'b1;
      clk_tick();
      unknown_tag_event = 1'b0;
    end
    clk_tick();
    unmapped_event = 1'b1;
    repeat (3) clk_tick();
    unmapped_event = 1'b0;
    for (int pulse = 0; pulse < 2; pulse++) begin
      clk_tick();
      host_framing_event = 1'b1;
      clk_tick();
      host_framing_event = 1'b0;
    end
    axil_read(12'h004, value, response);
    check(value === 32'h0000_0005, "STATUS shows HOST_FRAMING_ERROR alone");
    clk_tick();
    invalid_slot_event = 1'b1;
    media_framing_event = 1'b1;
    repeat (65540) clk_tick();
    invalid_slot_event = 1'b0;
    media_framing_event = 1'b0;
    axil_read(12'h004, value, response);
    check(value === 32'h0000_000d, "STATUS shows both framing errors");
    axil_read(12'h05c, value, response);
    check(response === OKAY && value === 32'd2, "HOST_FRAMING_COUNT counts single pulses");
    axil_read(12'h060, value, response);
    check(response === OKAY && value === 32'h0000_ffff, "MEDIA_FRAMING_COUNT saturates");
    axil_write(12'h05c, 32'd0, response);
    axil_read(12'h05c, value, response);
    check(response === OKAY && value === 32'd2, "HOST_FRAMING_COUNT ignores a write");
    axil_read(12'h050, value, response);
    check(response === OKAY && value === 32'd5, "UNKNOWN_TAG_COUNT counts single pulses");
    axil_read(12'h054, value, response);
    check(value === 32'd3, "UNMAPPED_COUNT counts back-to-back pulses");
    axil_read(12'h058, value, response);
    check(value === 32'h0000_ffff, "INVALID_SLOT_COUNT saturates");

    $display("ime_key_table_tb: cfg_rst during the drain");
    axil_write(12'h008, command_word(OP_SET_VALID, 6'd7), response);
    flip_epoch = epoch;
    accept_line(flip_epoch);
    stage_keys(key_1, key_2);
    writes_before = ram_writes;
    axil_send(12'h008, command_word(OP_LOAD_KEYS, 6'd7), 4'hf, 0);
    wait_clk(30);
    check(loader_busy && slot_valid[7] === 1'b0, "load of slot 7 waits in the drain");
    pulse_cfg_reset();
    check(abort_state == u_key_table.u_loader.DRAIN, "cfg_rst reaches the loader during the drain");
    axil_read(12'h004, value, response);
    check(response === OKAY && value === 32'h0000_000d, "STATUS read in the first cycle after cfg_rst shows the loader idle and both framing errors");
    axil_read(12'h05c, value, response);
    check(response === OKAY && value === 32'd2, "HOST_FRAMING_COUNT holds through cfg_rst");
    axil_response(100, seen, response);
    check(!seen, "aborted command gets no response");
    check(slot_valid[7] === 1'b0 && ram_writes == writes_before, "slot 7 left invalid and unwritten");
    check(staged_k1 === 128'd0 && staged_k2 === 128'd0, "cfg_rst clears the staging registers");
    key_1 = 128'hfedcba9876543210fedcba9876543210;
    stage_keys(key_1, key_2);
    axil_send(12'h008, command_word(OP_LOAD_KEYS, 6'd8), 4'hf, 0);
    axil_response(100, seen, response);
    check(!seen && ram_writes == writes_before, "next load waits for the aborted load's old epoch");
    leave_line(0, flip_epoch);
    axil_response(TIMEOUT_CYCLES, seen, response);
    check(seen && response === OKAY, "next load completes after the drain");
    table_read(2, 8'd24, word);
    check(word === key_1, "slot 8 K1 loaded");
    table_read(2, 8'd25, word);
    check(word === reference_expand(key_1), "slot 8 round key 10 loaded");

    $display("ime_key_table_tb: cfg_rst during the key expansion");
    stage_keys(FIPS_KEY, key_2);
    writes_before = ram_writes;
    axil_send(12'h008, command_word(OP_LOAD_KEYS, 6'd9), 4'hf, 0);
    wait_epoch_flip();
    pulse_cfg_reset();
    check(abort_state == u_key_table.u_loader.EXPAND, "cfg_rst reaches the loader during the expansion");
    check(last_write_address == 8'd27, "K1 of slot 9 was written before the abort");
    axil_response(100, seen, response);
    check(!seen && ram_writes == writes_before + 1, "no response and no further write after the abort");
    check(u_key_table.u_loader.u_expand.round_key === 128'd0 && !loader_busy, "expansion register cleared and loader idle");
    load_slot(9, FIPS_KEY, key_2, FIPS_ROUND_10, "slot 9 after the abort");
    check(slot_valid[9] === 1'b0, "slot 9 stays invalid until SET_VALID");

    $display("ime_key_table_tb: rst during a command");
    flip_epoch = epoch;
    accept_line(flip_epoch);
    stage_keys(key_1, key_2);
    axil_send(12'h008, command_word(OP_LOAD_KEYS, 6'd10), 4'hf, 0);
    wait_clk(20);
    wipe_writes = ram_writes;
    clk_tick();
    rst_n = 1'b0;
    repeat (2) clk_tick();
    rst_n = 1'b1;
    repeat (3) clk_tick();
    check(assert_edges == 3, "rst rises on the third clk edge after rst_n falls");
    axil_response(TIMEOUT_CYCLES, seen, response);
    check(seen && response === SLVERR, "command cut by rst gets SLVERR");
    check(command_req === 1'b0 && staged_k1 === key_1, "request dropped and staging kept for a retry");
    wait_core_ready(cycles);
    check(core_ready === 1'b1 && ram_writes - wipe_writes == 256, "wipe runs again after rst alone");
    check(release_edges == 3 && wipe_cycles == 256, "same release and wipe timing after rst alone");
    all_zero = 1'b1;
    for (int address = 0; address < 256; address++) begin
      table_read(3, 8'(address), word);
      all_zero = all_zero && (word === 128'd0);
    end
    check(all_zero, "every word reads zero after rst alone");
    check(slot_valid === 64'd0 && range_loaded === 16'd0, "valid and range-loaded bits cleared by rst");
    check(unknown_tag_count === 16'd0 && invalid_slot_count === 16'd0 && old_epoch_empty, "counters cleared by rst");
    axil_read(12'h004, value, response);
    check(host_framing_count === 16'd0 && media_framing_count === 16'd0 && value === 32'h0000_0001, "framing counts and their STATUS bits cleared by rst");
    load_slot(10, key_1, key_2, reference_expand(key_1), "slot 10 after rst");

    $display("ime_key_table_tb: scan shift blocks the memory");
    clk_tick();
    scan_en = 1'b1;
    read_req = 4'b0001;
    read_addr[0] = 8'd30;
    #1;
    check(u_key_table.u_key_ram.u_macro.ce_in === 1'b0, "chip enable low while scan_en is high");
    clk_tick();
    scan_en = 1'b0;
    read_req = 4'b0000;

    $display("ime_key_table_tb: other memory wrappers");
    key_1 = 128'h0f1e2d3c4b5a69788796a5b4c3d2e1f0;
    ram_access(1'b1, 1'b1, 7'd3, {key_1, ~key_1});
    ram_access(1'b1, 1'b1, 7'd4, {key_2, key_1});
    ram_access(1'b1, 1'b0, 7'd3, '0);
    check(ram_holds({key_1, ~key_1}), "read returns the word written");
    ram_access(1'b1, 1'b1, 7'd3, {key_2, key_2});
    check(ram_holds({key_1, ~key_1}), "write returns the old word");
    ram_access(1'b0, 1'b0, 7'd4, '0);
    check(ram_holds({key_1, ~key_1}), "read data holds while the chip enable is low");
    ram_access(1'b1, 1'b0, 7'd3, '0);
    check(ram_holds({key_2, key_2}), "write replaces the whole word");
    clk_tick();
    scan_en = 1'b1;
    ram_access(1'b1, 1'b1, 7'd4, '1);
    clk_tick();
    scan_en = 1'b0;
    ram_access(1'b1, 1'b0, 7'd4, '0);
    check(ram_holds({key_2, key_1}), "no write while scan_en is high");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2 * CLK_HALF_PS * 400000);
    $display("ime_key_table_tb: watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
