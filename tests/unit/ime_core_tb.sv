// Core datapath unit testbench

`timescale 1ns / 1ps

module ime_core_tb;

`ifndef CORE_ROUND_UNITS
`define CORE_ROUND_UNITS 2
`endif

  localparam int ROUND_UNITS = `CORE_ROUND_UNITS;
  localparam int LATENCY_BOUND = (ROUND_UNITS == 1) ? 45 : 25;

  // Steady-state window of the 2:1 mix
  localparam int  THROUGHPUT_LINES = 3000;
  localparam int  WINDOW_FIRST = 1500;
  localparam int  WINDOW_LAST = 2900;
  localparam real THROUGHPUT_BOUND = 16.0 * 2.0 / ROUND_UNITS;

  localparam int  REFUSAL_COMMANDS = 12;

  // Clocks with aligned rising edges
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #5;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #5;
      clk = 1'b0;
    end
  end

  logic         rst_n;
  logic         cfg_rst_n;
  logic [15:0]  scan_out;

  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_write;
  logic [3:0]   host_req_host;
  logic [7:0]   host_req_tag;
  logic [33:0]  host_req_addr;
  logic         host_wdata_valid;
  logic         host_wdata_ready;
  logic [255:0] host_wdata_data;
  logic [31:0]  host_wdata_strb;
  logic         host_wdata_last;
  logic         host_rdata_valid;
  logic         host_rdata_ready;
  logic [255:0] host_rdata_data;
  logic [3:0]   host_rdata_host;
  logic [7:0]   host_rdata_tag;
  logic         host_rdata_error;
  logic         host_rdata_last;
  logic         media_req_valid;
  logic         media_req_ready;
  logic         media_req_write;
  logic [33:0]  media_req_addr;
  logic [5:0]   media_req_tag;
  logic         media_wdata_valid;
  logic         media_wdata_ready;
  logic [255:0] media_wdata_data;
  logic         media_wdata_last;
  logic         media_rdata_valid;
  logic         media_rdata_ready;
  logic [255:0] media_rdata_data;
  logic [5:0]   media_rdata_tag;
  logic         media_rdata_last;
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

  ruhr_ime #(
    .ROUND_UNITS (ROUND_UNITS)
  ) dut (
    .clk               (clk),
    .cfg_clk           (cfg_clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_write    (host_req_write),
    .host_req_host     (host_req_host),
    .host_req_tag      (host_req_tag),
    .host_req_addr     (host_req_addr),
    .host_wdata_valid  (host_wdata_valid),
    .host_wdata_ready  (host_wdata_ready),
    .host_wdata_data   (host_wdata_data),
    .host_wdata_strb   (host_wdata_strb),
    .host_wdata_last   (host_wdata_last),
    .host_rdata_valid  (host_rdata_valid),
    .host_rdata_ready  (host_rdata_ready),
    .host_rdata_data   (host_rdata_data),
    .host_rdata_host   (host_rdata_host),
    .host_rdata_tag    (host_rdata_tag),
    .host_rdata_error  (host_rdata_error),
    .host_rdata_last   (host_rdata_last),
    .media_req_valid   (media_req_valid),
    .media_req_ready   (media_req_ready),
    .media_req_write   (media_req_write),
    .media_req_addr    (media_req_addr),
    .media_req_tag     (media_req_tag),
    .media_wdata_valid (media_wdata_valid),
    .media_wdata_ready (media_wdata_ready),
    .media_wdata_data  (media_wdata_data),
    .media_wdata_last  (media_wdata_last),
    .media_rdata_valid (media_rdata_valid),
    .media_rdata_ready (media_rdata_ready),
    .media_rdata_data  (media_rdata_data),
    .media_rdata_tag   (media_rdata_tag),
    .media_rdata_last  (media_rdata_last),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp)
  );

  // AES model

  logic [7:0] sbox_table [256];
  logic [7:0] inv_sbox_table [256];

  function automatic logic [7:0] field_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= a;
      end
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic void build_tables();
    logic [7:0] inverse;
    logic [7:0] value;
    for (int x = 0; x < 256; x++) begin
      inverse = 8'h00;
      for (int y = 1; y < 256; y++) begin
        if (x != 0 && field_multiply(8'(x), 8'(y)) == 8'h01) begin
          inverse = 8'(y);
        end
      end
      value = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
              ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
      sbox_table[x] = value;
      inv_sbox_table[value] = 8'(x);
    end
  endfunction

  typedef logic [127:0] block_t;
  typedef logic [511:0] line_t;

  function automatic block_t next_round_key(block_t key, logic [7:0] constant);
    logic [31:0] rotated;
    logic [31:0] word;
    block_t result;
    rotated = {key[103:96], key[127:104]};
    word = {sbox_table[rotated[31:24]], sbox_table[rotated[23:16]], sbox_table[rotated[15:8]], sbox_table[rotated[7:0]]};
    word = word ^ {24'd0, constant};
    result[31:0] = key[31:0] ^ word;
    result[63:32] = key[63:32] ^ result[31:0];
    result[95:64] = key[95:64] ^ result[63:32];
    result[127:96] = key[127:96] ^ result[95:64];
    return result;
  endfunction

  function automatic void expand_key(block_t key, output block_t round_keys [11]);
    logic [7:0] constant;
    constant = 8'h01;
    round_keys[0] = key;
    for (int round = 1; round < 11; round++) begin
      round_keys[round] = next_round_key(round_keys[round-1], constant);
      constant = {constant[6:0], 1'b0} ^ (constant[7] ? 8'h1b : 8'h00);
    end
  endfunction

  function automatic block_t mix_column_state(block_t state, bit inverse);
    block_t result;
    logic [7:0] a0, a1, a2, a3;
    for (int column = 0; column < 4; column++) begin
      a0 = state[32*column +: 8];
      a1 = state[32*column + 8 +: 8];
      a2 = state[32*column + 16 +: 8];
      a3 = state[32*column + 24 +: 8];
      if (!inverse) begin
        result[32*column +: 8] = field_multiply(a0, 2) ^ field_multiply(a1, 3) ^ a2 ^ a3;
        result[32*column + 8 +: 8] = a0 ^ field_multiply(a1, 2) ^ field_multiply(a2, 3) ^ a3;
        result[32*column + 16 +: 8] = a0 ^ a1 ^ field_multiply(a2, 2) ^ field_multiply(a3, 3);
        result[32*column + 24 +: 8] = field_multiply(a0, 3) ^ a1 ^ a2 ^ field_multiply(a3, 2);
      end else begin
        result[32*column +: 8] = field_multiply(a0, 14) ^ field_multiply(a1, 11) ^ field_multiply(a2, 13) ^ field_multiply(a3, 9);
        result[32*column + 8 +: 8] = field_multiply(a0, 9) ^ field_multiply(a1, 14) ^ field_multiply(a2, 11) ^ field_multiply(a3, 13);
        result[32*column + 16 +: 8] = field_multiply(a0, 13) ^ field_multiply(a1, 9) ^ field_multiply(a2, 14) ^ field_multiply(a3, 11);
        result[32*column + 24 +: 8] = field_multiply(a0, 11) ^ field_multiply(a1, 13) ^ field_multiply(a2, 9) ^ field_multiply(a3, 14);
      end
    end
    return result;
  endfunction

  function automatic block_t aes_encrypt(block_t key, block_t plaintext);
    block_t round_keys [11];
    block_t state;
    block_t shifted;
    expand_key(key, round_keys);
    state = plaintext ^ round_keys[0];
    for (int round = 1; round < 11; round++) begin
      for (int index = 0; index < 16; index++) begin
        state[8*index +: 8] = sbox_table[state[8*index +: 8]];
      end
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          shifted[32*column + 8*row +: 8] = state[32*((column + row) % 4) + 8*row +: 8];
        end
      end
      state = (round == 10) ? shifted : mix_column_state(shifted, 1'b0);
      state = state ^ round_keys[round];
    end
    return state;
  endfunction

  function automatic block_t aes_decrypt(block_t key, block_t ciphertext);
    block_t round_keys [11];
    block_t state;
    block_t shifted;
    expand_key(key, round_keys);
    state = ciphertext ^ round_keys[10];
    for (int round = 9; round >= 0; round--) begin
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          shifted[32*((column + row) % 4) + 8*row +: 8] = state[32*column + 8*row +: 8];
        end
      end
      for (int index = 0; index < 16; index++) begin
        shifted[8*index +: 8] = inv_sbox_table[shifted[8*index +: 8]];
      end
      state = shifted ^ round_keys[round];
      if (round != 0) begin
        state = mix_column_state(state, 1'b1);
      end
    end
    return state;
  endfunction

  function automatic block_t alpha(block_t tweak);
    return {tweak[126:0], 1'b0} ^ (tweak[127] ? 128'h87 : 128'h0);
  endfunction

  function automatic line_t encrypt_line(block_t key1, block_t key2, logic [33:0] addr, line_t plaintext);
    block_t tweak;
    line_t result;
    tweak = aes_encrypt(key2, {94'd0, addr});
    for (int block = 0; block < 4; block++) begin
      result[128*block +: 128] = aes_encrypt(key1, plaintext[128*block +: 128] ^ tweak) ^ tweak;
      tweak = alpha(tweak);
    end
    return result;
  endfunction

  function automatic line_t decrypt_line(block_t key1, block_t key2, logic [33:0] addr, line_t ciphertext);
    block_t tweak;
    line_t result;
    tweak = aes_encrypt(key2, {94'd0, addr});
    for (int block = 0; block < 4; block++) begin
      result[128*block +: 128] = aes_decrypt(key1, ciphertext[128*block +: 128] ^ tweak) ^ tweak;
      tweak = alpha(tweak);
    end
    return result;
  endfunction

  function automatic line_t merge_line(line_t old_line, line_t new_line, logic [63:0] enables);
    line_t result;
    for (int index = 0; index < 64; index++) begin
      result[8*index +: 8] = enables[index] ? new_line[8*index +: 8] : old_line[8*index +: 8];
    end
    return result;
  endfunction

  // Bookkeeping

  bit bus_reset = 0;
  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // AXI4-Lite

  // Drive and sample the port on the falling edge, between the cfg_clk
  // edges that take the handshakes, so that both simulators agree
  task automatic axil_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_take;
    bit data_take;
    @(negedge cfg_clk);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      address_take = axil_awvalid && axil_awready;
      data_take = axil_wvalid && axil_wready;
      @(negedge cfg_clk);
      if (address_take) begin
        address_done = 1;
        axil_awvalid = 1'b0;
      end
      if (data_take) begin
        data_done = 1;
        axil_wvalid = 1'b0;
      end
    end
    axil_bready = 1'b1;
    while (!axil_bvalid) begin
      @(negedge cfg_clk);
    end
    response = axil_bresp;
    @(negedge cfg_clk);
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    while (!axil_arready) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    while (!axil_rvalid) begin
      @(negedge cfg_clk);
    end
    data = axil_rdata;
    @(negedge cfg_clk);
    axil_rready = 1'b0;
  endtask

  task automatic axil_command(logic [1:0] operation, logic [5:0] index);
    logic [1:0] response;
    axil_write(12'h008, {22'd0, operation, 2'd0, index}, response);
    check(response == 2'b00, $sformatf("command %0d index %0d answered %b", operation, index, response));
  endtask

  // Configuration

  localparam int SLOTS = 4;

  block_t key1 [SLOTS];
  block_t key2 [SLOTS];
  bit     slot_enabled [SLOTS];
  logic [3:0][31:0] host_ranges [16];
  bit     host_loaded [16];

  task automatic load_slot(int slot);
    logic [1:0] response;
    for (int word = 0; word < 4; word++) begin
      axil_write(12'h010 + 12'(4*word), key1[slot][32*word +: 32], response);
      axil_write(12'h020 + 12'(4*word), key2[slot][32*word +: 32], response);
    end
    axil_command(2'd0, 6'(slot));
  endtask

  task automatic load_host(int host);
    logic [1:0] response;
    for (int range = 0; range < 4; range++) begin
      axil_write(12'h030 + 12'(4*range), host_ranges[host][range], response);
    end
    axil_command(2'd1, 6'(host));
    host_loaded[host] = 1;
  endtask

  function automatic logic [31:0] range_word(bit valid, int slot, int base, int limit);
    return {valid, 1'b0, 6'(slot), 12'(base), 12'(limit)};
  endfunction

  // Map a request to its slot, or -1 when unmapped, -2 when the slot is invalid
  function automatic int map_request(int host, logic [33:0] addr);
    logic [31:0] word;
    if (!host_loaded[host]) begin
      return -1;
    end
    for (int range = 0; range < 4; range++) begin
      word = host_ranges[host][range];
      if (word[31] && addr[33:22] >= word[23:12] && addr[33:22] <= word[11:0]) begin
        if (word[29:24] < SLOTS && slot_enabled[word[29:24]]) begin
          return int'(word[29:24]);
        end
        return -2;
      end
    end
    return -1;
  endfunction

  // Line reference

  line_t initial_line [logic [33:0]];
  line_t reference_line [logic [33:0]];
  line_t media_line [logic [33:0]];
  line_t expected_media_write [logic [33:0]][$];

  function automatic line_t random_line();
    line_t value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic void touch_line(logic [33:0] addr);
    if (!initial_line.exists(addr)) begin
      initial_line[addr] = random_line();
      reference_line[addr] = initial_line[addr];
      media_line[addr] = initial_line[addr];
    end
  endfunction

  // Host model

  typedef struct {
    bit          write;
    int          host;
    logic [7:0]  tag;
    logic [33:0] addr;
    line_t       data;
    logic [63:0] enables;
  } request_t;

  request_t request_queue [$];
  line_t    wdata_queue_data [$];
  logic [63:0] wdata_queue_enables [$];
  int       host_wdata_gap = 0;
  int       host_rdata_stall = 0;

  // expected read replies by host and tag
  line_t    expected_data [int];
  bit       expected_error [int];
  int       reads_outstanding = 0;
  int       lines_accepted = 0;
  bit       record_accepts = 0;
  longint   accept_cycles [$];
  int       expected_unmapped = 0;
  int       expected_invalid = 0;

  function automatic int reply_key(int host, logic [7:0] tag);
    return host * 256 + int'(tag);
  endfunction

  // Present requests and apply each accepted one to the reference
  initial begin
    host_req_valid = 1'b0;
    host_req_write = 1'b0;
    host_req_host = 4'd0;
    host_req_tag = 8'd0;
    host_req_addr = 34'd0;
  end

  always @(posedge clk) begin
    request_t accepted;
    int slot;
    line_t old_plain;
    if (bus_reset) begin
      host_req_valid <= 1'b0;
    end else begin
      if (host_req_valid && host_req_ready) begin
        accepted = request_queue.pop_front();
        lines_accepted++;
        if (record_accepts) begin
          accept_cycles.push_back(cycle);
        end
        touch_line(accepted.addr);
        slot = map_request(accepted.host, accepted.addr);
        if (slot == -1) begin
          expected_unmapped++;
        end else if (slot == -2) begin
          expected_invalid++;
        end
        if (accepted.write) begin
          if (slot >= 0) begin
            if (&accepted.enables) begin
              reference_line[accepted.addr] = encrypt_line(key1[slot], key2[slot], accepted.addr, accepted.data);
            end else begin
              old_plain = decrypt_line(key1[slot], key2[slot], accepted.addr, reference_line[accepted.addr]);
              reference_line[accepted.addr] = encrypt_line(key1[slot], key2[slot], accepted.addr,
                                                           merge_line(old_plain, accepted.data, accepted.enables));
            end
            expected_media_write[accepted.addr].push_back(reference_line[accepted.addr]);
          end
        end else begin
          check(!expected_data.exists(reply_key(accepted.host, accepted.tag)), "host tag reused while outstanding");
          reads_outstanding++;
          if (slot >= 0) begin
            expected_data[reply_key(accepted.host, accepted.tag)] = decrypt_line(key1[slot], key2[slot], accepted.addr, reference_line[accepted.addr]);
            expected_error[reply_key(accepted.host, accepted.tag)] = 1'b0;
          end else begin
            expected_data[reply_key(accepted.host, accepted.tag)] = '0;
            expected_error[reply_key(accepted.host, accepted.tag)] = 1'b1;
          end
        end
      end
      if (host_req_valid && !host_req_ready) begin
        // hold
      end else if (request_queue.size() > 0) begin
        host_req_valid <= 1'b1;
        host_req_write <= request_queue[0].write;
        host_req_host <= 4'(request_queue[0].host);
        host_req_tag <= request_queue[0].tag;
        host_req_addr <= request_queue[0].addr;
      end else begin
        host_req_valid <= 1'b0;
      end
    end
  end

  // Present write beats in request order, ahead of or behind the requests
  int wdata_beat = 0;

  initial begin
    host_wdata_valid = 1'b0;
    host_wdata_data = '0;
    host_wdata_strb = '0;
    host_wdata_last = 1'b0;
  end

  always @(posedge clk) begin
    if (bus_reset) begin
      host_wdata_valid <= 1'b0;
      wdata_beat = 0;
    end else begin
      if (host_wdata_valid && host_wdata_ready) begin
        if (wdata_beat == 1) begin
          void'(wdata_queue_data.pop_front());
          void'(wdata_queue_enables.pop_front());
        end
        wdata_beat = 1 - wdata_beat;
      end
      if (host_wdata_valid && !host_wdata_ready) begin
        // hold
      end else if (wdata_queue_data.size() > 0 && ($urandom_range(99) >= host_wdata_gap)) begin
        host_wdata_valid <= 1'b1;
        host_wdata_data <= wdata_queue_data[0][256*wdata_beat +: 256];
        host_wdata_strb <= wdata_queue_enables[0][32*wdata_beat +: 32];
        host_wdata_last <= (wdata_beat == 1);
      end else begin
        host_wdata_valid <= 1'b0;
      end
    end
  end

  // Check read replies
  line_t  reply_data;
  int     reply_beat = 0;
  int     reply_host;
  logic [7:0] reply_tag;
  bit     reply_error;
  longint last_beat_presented [int];

  initial begin
    host_rdata_ready = 1'b1;
  end

  always @(posedge clk) begin
    int key;
    if (bus_reset) begin
      reply_beat = 0;
    end else begin
      if (host_rdata_valid && host_rdata_last && !last_beat_presented.exists(reply_key(host_rdata_host, host_rdata_tag))) begin
        last_beat_presented[reply_key(host_rdata_host, host_rdata_tag)] = cycle;
      end
      if (host_rdata_valid && host_rdata_ready) begin
        if (reply_beat == 0) begin
          check(!host_rdata_last, "last set on beat 0");
          reply_host = host_rdata_host;
          reply_tag = host_rdata_tag;
          reply_error = host_rdata_error;
          reply_data[255:0] = host_rdata_data;
          reply_beat = 1;
        end else begin
          check(host_rdata_last, "last missing on beat 1");
          check(reply_host == host_rdata_host && reply_tag == host_rdata_tag, "beats of two lines interleaved");
          check(reply_error == host_rdata_error, "error differs between beats");
          reply_data[511:256] = host_rdata_data;
          reply_beat = 0;
          key = reply_key(reply_host, reply_tag);
          if (!expected_data.exists(key)) begin
            check(0, $sformatf("reply for host %0d tag %0d that was not requested", reply_host, reply_tag));
          end else begin
            check(reply_error == expected_error[key], $sformatf("host %0d tag %0d error %0b, expected %0b", reply_host, reply_tag, reply_error, expected_error[key]));
            begin
              logic [3:0] differ;
              for (int block = 0; block < 4; block++) begin
                differ[block] = reply_data[128*block +: 128] != expected_data[key][128*block +: 128];
              end
              check(differ == 4'b0000, $sformatf("host %0d tag %0d data mismatch in blocks %b", reply_host, reply_tag, differ));
            end
            expected_data.delete(key);
            expected_error.delete(key);
            reads_outstanding--;
          end
        end
      end
      host_rdata_ready <= ($urandom_range(99) >= host_rdata_stall);
    end
  end

  // Media model

  typedef struct {
    bit          write;
    logic [33:0] addr;
    logic [5:0]  tag;
  } media_request_t;

  typedef struct {
    logic [5:0] tag;
    line_t      data;
    longint     ready_cycle;
  } media_return_t;

  media_request_t media_requests [$];
  line_t          media_wdata [$];
  logic [255:0]   media_wdata_beat0;
  int             media_wdata_count = 0;
  media_return_t  media_returns [$];
  bit             tag_outstanding [64];
  int             media_latency_min = 0;
  int             media_latency_max = 60;
  int             media_req_stall = 0;
  int             media_wdata_stall = 0;
  int             unknown_injections = 0;
  int             unknown_rate = 0;
  int             media_writes = 0;
  int             media_reads = 0;

  // media read timing for the latency figure
  longint         return_last_beat_cycle [logic [33:0]];
  logic [33:0]    sending_addr;
  logic [33:0]    tag_addr [64];

  initial begin
    media_req_ready = 1'b0;
    media_wdata_ready = 1'b0;
    media_rdata_valid = 1'b0;
    media_rdata_data = '0;
    media_rdata_tag = '0;
    media_rdata_last = 1'b0;
    for (int tag = 0; tag < 64; tag++) begin
      tag_outstanding[tag] = 0;
    end
  end

  always @(posedge clk) begin
    media_request_t request;
    if (bus_reset) begin
      media_req_ready <= 1'b0;
      media_wdata_ready <= 1'b0;
      media_wdata_count = 0;
    end else begin
      if (media_req_valid && media_req_ready) begin
        request.write = media_req_write;
        request.addr = media_req_addr;
        request.tag = media_req_tag;
        if (media_req_write) begin
          check(media_req_tag == 6'd0, "media write with a nonzero tag");
        end else begin
          check(!tag_outstanding[media_req_tag], $sformatf("media tag %0d reused while outstanding", media_req_tag));
          tag_outstanding[media_req_tag] = 1;
          tag_addr[media_req_tag] = media_req_addr;
        end
        media_requests.push_back(request);
      end
      if (media_wdata_valid && media_wdata_ready) begin
        if (media_wdata_count == 0) begin
          check(!media_wdata_last, "media last set on beat 0");
          media_wdata_beat0 = media_wdata_data;
          media_wdata_count = 1;
        end else begin
          check(media_wdata_last, "media last missing on beat 1");
          media_wdata.push_back({media_wdata_data, media_wdata_beat0});
          media_wdata_count = 0;
        end
      end
      // Complete requests in bus order
      while (media_requests.size() > 0) begin
        if (media_requests[0].write) begin
          if (media_wdata.size() == 0) begin
            break;
          end
          touch_line(media_requests[0].addr);
          media_line[media_requests[0].addr] = media_wdata.pop_front();
          media_writes++;
          if (expected_media_write[media_requests[0].addr].size() == 0) begin
            check(0, $sformatf("media write to %h that no accepted write explains", media_requests[0].addr));
          end else begin
            check(media_line[media_requests[0].addr] == expected_media_write[media_requests[0].addr].pop_front(),
                  $sformatf("media write to %h out of order or wrong", media_requests[0].addr));
          end
        end else begin
          media_return_t entry;
          touch_line(media_requests[0].addr);
          entry.tag = media_requests[0].tag;
          entry.data = media_line[media_requests[0].addr];
          entry.ready_cycle = cycle + $urandom_range(media_latency_max, media_latency_min);
          media_returns.push_back(entry);
          media_reads++;
        end
        void'(media_requests.pop_front());
      end
      media_req_ready <= ($urandom_range(99) >= media_req_stall) && !inject_hold;
      media_wdata_ready <= ($urandom_range(99) >= media_wdata_stall);
    end
  end

  // Return lines out of order, both beats back to back
  // An unknown-tag return holds media requests off from one cycle before it
  // is chosen until it is taken, so that its tag cannot become outstanding
  // while it waits.
  int     send_state = 0;
  bit     inject_hold = 0;
  int     inject_wait = 0;
  logic [5:0] inject_tag;
  line_t  return_data;
  logic [5:0] return_tag;
  bit     return_known;

  always @(posedge clk) begin
    int pick;
    int ready_count;
    bit started;
    if (bus_reset) begin
      media_rdata_valid <= 1'b0;
      send_state = 0;
      inject_hold = 0;
      inject_wait = 0;
    end else begin
      if (media_rdata_valid && media_rdata_ready) begin
        if (send_state == 1) begin
          send_state = 2;
          media_rdata_data <= return_data[511:256];
          media_rdata_last <= 1'b1;
        end else begin
          if (return_known) begin
            tag_outstanding[return_tag] = 0;
            return_last_beat_cycle[tag_addr[return_tag]] = cycle + 1;
          end
          inject_hold = 0;
          send_state = 0;
          media_rdata_valid <= 1'b0;
        end
      end
      if (send_state == 0) begin
        started = 0;
        if (inject_wait > 0) begin
          inject_wait--;
          if (inject_wait == 0) begin
            bit pending;
            pending = tag_outstanding[inject_tag];
            foreach (media_returns[index]) begin
              if (media_returns[index].tag == inject_tag) begin
                pending = 1;
              end
            end
            if (pending) begin
              inject_hold = 0;
            end else begin
              return_known = 0;
              return_tag = inject_tag;
              return_data = random_line();
              unknown_injections++;
              started = 1;
            end
          end
        end else if (unknown_rate > 0 && $urandom_range(999) < unknown_rate) begin
          inject_tag = 6'($urandom_range(63));
          inject_hold = 1;
          inject_wait = 2;
        end
        ready_count = 0;
        foreach (media_returns[index]) begin
          if (media_returns[index].ready_cycle <= cycle) begin
            ready_count++;
          end
        end
        if (!started && !inject_hold && ready_count > 0) begin
          pick = $urandom_range(ready_count - 1);
          foreach (media_returns[index]) begin
            if (media_returns[index].ready_cycle <= cycle) begin
              if (pick == 0) begin
                return_known = 1;
                return_tag = media_returns[index].tag;
                return_data = media_returns[index].data;
                media_returns.delete(index);
                started = 1;
                break;
              end
              pick--;
            end
          end
        end
        if (started) begin
          send_state = 1;
          media_rdata_valid <= 1'b1;
          media_rdata_data <= return_data[255:0];
          media_rdata_tag <= return_tag;
          media_rdata_last <= 1'b0;
        end
      end
    end
  end

  // Key table claims

  bit  claim_align = 0;
  int  claim_wait = 0;
  int  loader_claims = 0;
  int  return_refusals = 0;
  int  merge_refusals = 0;
  int  tracker_contests = 0;

  // Count the claims and the refused key steps of the read return
  always @(posedge clk) begin
    if (dut.u_key_table.port_claim) begin
      loader_claims++;
    end
    if (dut.u_key_table.core_ready && dut.u_key_table.read_req[0] && !dut.u_key_table.read_grant[0]) begin
      return_refusals++;
      if (dut.u_read_return.to_merge) begin
        merge_refusals++;
      end
      if (dut.encrypt_tracker_read) begin
        tracker_contests++;
      end
    end
  end

  // Line the loader's claim up with a read return's key step
  // Line traffic leaves the port idle too often for a word to wait out its
  // four cycles, and a claim would seldom meet the single cycle in which a
  // return asks. While a word waits, the port is therefore forced to look
  // busy and the wait counter is held at 3 until a return starts, so that
  // the loader's own count reaches 4 in the cycle in which port 0 asks.
  // A word held for 200 cycles is let go to claim on its own.
  always @(negedge clk) begin
    if (claim_align && dut.u_key_table.u_loader.write_state) begin
      force dut.u_key_table.port_free = 1'b0;
      if (dut.u_key_table.u_loader.wait_count == 3'd0) begin
        claim_wait = 0;
      end
      claim_wait++;
      if (dut.u_read_return.start || claim_wait > 200) begin
        release dut.u_key_table.u_loader.wait_count;
      end else if (dut.u_key_table.u_loader.wait_count == 3'd3) begin
        force dut.u_key_table.u_loader.wait_count = 3'd3;
      end
    end else if (claim_wait > 0) begin
      claim_wait = 0;
      release dut.u_key_table.port_free;
      release dut.u_key_table.u_loader.wait_count;
    end
  end

  // Stimulus

  logic [33:0] address_pool [$];
  int          next_tag [16];

  function automatic request_t make_request(bit write, int host, logic [33:0] addr, bit partial);
    request_t request;
    request.write = write;
    request.host = host;
    request.tag = 8'(next_tag[host]);
    next_tag[host] = (next_tag[host] + 1) % 256;
    request.addr = addr;
    request.data = random_line();
    request.enables = '1;
    if (partial) begin
      for (int word = 0; word < 2; word++) begin
        request.enables[32*word +: 32] = $urandom();
      end
    end
    return request;
  endfunction

  task automatic queue_request(request_t request);
    request_queue.push_back(request);
    if (request.write) begin
      wdata_queue_data.push_back(request.data);
      wdata_queue_enables.push_back(request.enables);
    end
  endtask

  function automatic int writes_pending();
    int count;
    count = 0;
    foreach (expected_media_write[addr]) begin
      count += expected_media_write[addr].size();
    end
    return count;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || reads_outstanding > 0 || wdata_queue_data.size() > 0 || writes_pending() > 0
            || media_requests.size() > 0 || media_returns.size() > 0 || media_rdata_valid)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("traffic did not drain in %0d cycles (requests %0d, reads %0d, beats %0d)",
                                    limit, request_queue.size(), reads_outstanding, wdata_queue_data.size()));
    repeat (100) @(posedge clk);
  endtask

  // Drop everything in flight, as the line switch and the media scheduler do
  // on rst_n, and take the media contents as the new reference
  task automatic reset_models();
    request_queue.delete();
    wdata_queue_data.delete();
    wdata_queue_enables.delete();
    expected_data.delete();
    expected_error.delete();
    reads_outstanding = 0;
    expected_media_write.delete();
    media_requests.delete();
    media_wdata.delete();
    media_returns.delete();
    for (int tag = 0; tag < 64; tag++) begin
      tag_outstanding[tag] = 0;
    end
    foreach (media_line[addr]) begin
      reference_line[addr] = media_line[addr];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_enabled[slot] = 0;
    end
    for (int host = 0; host < 16; host++) begin
      host_loaded[host] = 0;
    end
    expected_unmapped = 0;
    expected_invalid = 0;
    unknown_injections = 0;
  endtask

  // Confirm the AES model against the FIPS-197 example
  task automatic check_model();
    block_t key;
    block_t plain;
    block_t cipher;
    key = 128'h0f0e0d0c0b0a09080706050403020100;
    plain = 128'hffeeddccbbaa99887766554433221100;
    cipher = aes_encrypt(key, plain);
    check(cipher == 128'h5ac5b47080b7cdd830047b6ad8e0c469, $sformatf("AES model gives %h", cipher));
    check(aes_decrypt(key, cipher) == plain, "AES model does not invert");
  endtask

  task automatic configure(bit new_keys);
    // Load four slots and the ranges of six hosts
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (new_keys) begin
        key1[slot] = {$urandom(), $urandom(), $urandom(), $urandom()};
        key2[slot] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      slot_enabled[slot] = 0;
      load_slot(slot);
    end
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      axil_command(2'd2, 6'(slot));
      slot_enabled[slot] = 1;
    end
    host_ranges[0] = {range_word(1, 1, 1, 1), range_word(0, 2, 0, 4095), range_word(1, 0, 0, 0), range_word(1, 2, 0, 0)};
    host_ranges[1] = {range_word(0, 0, 0, 0), range_word(0, 0, 0, 0), range_word(1, 0, 1, 1), range_word(1, 1, 0, 0)};
    host_ranges[2] = {range_word(0, 0, 0, 0), range_word(0, 0, 0, 0), range_word(0, 0, 0, 0), range_word(1, 2, 0, 1)};
    host_ranges[3] = {range_word(0, 0, 0, 0), range_word(0, 0, 0, 0), range_word(0, 0, 0, 0), range_word(1, 3, 0, 1)};
    host_ranges[4] = {range_word(0, 0, 0, 0), range_word(0, 0, 0, 0), range_word(0, 0, 0, 0), range_word(0, 1, 0, 1)};
    for (int host = 0; host < 5; host++) begin
      load_host(host);
    end
    $display("phase config: %0d slots and 5 hosts loaded at cycle %0d", SLOTS, cycle);

  endtask

  // Wait until the host request port has taken a number of requests
  task automatic wait_accepted(int count, int limit);
    int waited;
    waited = 0;
    while (lines_accepted < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Stop the front end behind a full hazard queue
  // Media requests are held, so a write of the line keeps its buffer line.
  // Four reads of that line fill the hazard queue, five reads of other
  // lines must still be taken, and a sixth read of the line stops the
  // front end, after which at most two more requests may be taken.
  task automatic stop_behind_full_queue(logic [33:0] held_addr, logic [33:0] other_base, output int accepted_base);
    int ready_cycles;
    media_req_stall = 100;
    repeat (20) @(posedge clk);
    accepted_base = lines_accepted;
    queue_request(make_request(1, 0, held_addr, 0));
    wait_accepted(accepted_base + 1, 200);
    repeat (40) @(posedge clk);
    for (int index = 0; index < 4; index++) begin
      queue_request(make_request(0, 0, held_addr, 0));
    end
    wait_accepted(accepted_base + 5, 200);
    repeat (20) @(posedge clk);
    check(lines_accepted == accepted_base + 5, $sformatf("four reads behind a held line took %0d requests", lines_accepted - accepted_base - 1));
    for (int index = 0; index < 5; index++) begin
      queue_request(make_request(0, 0, other_base + 34'(index), 0));
    end
    wait_accepted(accepted_base + 10, 300);
    check(lines_accepted == accepted_base + 10,
          $sformatf("only %0d of five reads of other lines taken while the hazard queue is full", lines_accepted - accepted_base - 5));
    queue_request(make_request(0, 0, held_addr, 0));
    for (int index = 0; index < 4; index++) begin
      queue_request(make_request(0, 0, other_base + 34'(8 + index), 0));
    end
    repeat (100) @(posedge clk);
    ready_cycles = 0;
    repeat (100) begin
      @(posedge clk);
      ready_cycles += int'(host_req_ready);
    end
    check(lines_accepted >= accepted_base + 11, "the read that must wait was not taken into the input buffer");
    check(lines_accepted <= accepted_base + 13,
          $sformatf("%0d requests taken after the read that stopped the front end", lines_accepted - accepted_base - 11));
    check(ready_cycles == 0, $sformatf("host_req_ready high for %0d cycles while the front end is stopped", ready_cycles));
  endtask

  longint latency_worst = 0;

  initial begin
    int seed;
    logic [31:0] value;
    logic [1:0] response;
    request_t request;
    longint start_cycle;
    real cycles_per_line;
    real filling_cycles_per_line;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_tables();
    check_model();
    $display("phase model: AES reference checked, ROUND_UNITS %0d", ROUND_UNITS);

    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    for (int host = 0; host < 16; host++) begin
      next_tag[host] = 0;
      host_loaded[host] = 0;
      host_ranges[host] = '0;
    end

    // Reset both domains and wait for the wipe
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(!$isunknown({host_req_ready, host_wdata_ready, host_rdata_valid, host_rdata_error, host_rdata_last,
                       media_req_valid, media_req_write, media_wdata_valid, media_wdata_last, media_rdata_ready,
                       axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}),
          "a control output is unknown after reset");
    check(!host_req_ready && !media_rdata_ready && !host_wdata_ready, "a ready is high during the wipe");
    do begin
      axil_read(12'h004, value);
    end while (!value[0]);
    repeat (4) @(posedge clk);
    check(!$isunknown({host_req_ready, host_wdata_ready, host_rdata_valid, host_rdata_error, host_rdata_last,
                       media_req_valid, media_req_write, media_wdata_valid, media_wdata_last, media_rdata_ready}),
          "a control output is unknown after the wipe");
    $display("phase reset: core ready at cycle %0d", cycle);

    configure(1);

    // Single reads and writes, back to back on one line
    for (int index = 0; index < 6; index++) begin
      address_pool.push_back(34'(index));
      address_pool.push_back(34'((1 << 22) | index));
    end
    queue_request(make_request(1, 0, 34'd5, 0));
    queue_request(make_request(0, 0, 34'd5, 0));
    queue_request(make_request(1, 1, 34'd5, 1));
    queue_request(make_request(0, 2, 34'd5, 0));
    queue_request(make_request(0, 1, 34'd5, 0));
    queue_request(make_request(1, 2, 34'd5, 1));
    queue_request(make_request(0, 0, 34'd5, 0));
    queue_request(make_request(0, 3, 34'd5, 0));
    queue_request(make_request(1, 4, 34'd5, 0));
    queue_request(make_request(0, 5, 34'd5, 0));
    wait_idle(5000);
    $display("phase directed: %0d checks, %0d errors", checks, errors);

    // Random traffic with back-pressure on every bus
    host_wdata_gap = 30;
    host_rdata_stall = 30;
    media_req_stall = 30;
    media_wdata_stall = 30;
    unknown_rate = 20;
    for (int index = 0; index < 600; index++) begin
      int host;
      host = $urandom_range(5);
      request = make_request($urandom_range(2) == 0, host, address_pool[$urandom_range(address_pool.size() - 1)], $urandom_range(1));
      queue_request(request);
      if (reads_outstanding > 100) begin
        wait_idle(20000);
      end
      if ($urandom_range(3) == 0) begin
        @(posedge clk);
      end
    end
    wait_idle(40000);
    unknown_rate = 0;
    $display("phase random: %0d checks, %0d errors, %0d media reads, %0d media writes, %0d unknown returns",
             checks, errors, media_reads, media_writes, unknown_injections);

    // Media holds what the reference holds
    foreach (reference_line[addr]) begin
      check(media_line[addr] == reference_line[addr], $sformatf("media line %h differs from the reference", addr));
    end

    // Uncontended reads, one at a time
    host_wdata_gap = 0;
    host_rdata_stall = 0;
    media_req_stall = 0;
    media_wdata_stall = 0;
    media_latency_min = 30;
    media_latency_max = 30;
    repeat (50) @(posedge clk);
    last_beat_presented.delete();
    for (int index = 0; index < 8; index++) begin
      request = make_request(0, index % 3, 34'(index), 0);
      queue_request(request);
      wait_idle(2000);
      begin
        longint latency;
        latency = last_beat_presented[reply_key(request.host, request.tag)] - return_last_beat_cycle[request.addr];
        last_beat_presented.delete(reply_key(request.host, request.tag));
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
      end
    end
    check(latency_worst <= LATENCY_BOUND, $sformatf("read latency %0d cycles", latency_worst));
    $display("phase latency: worst uncontended read latency %0d cycles", latency_worst);

    // Sustained two reads to one full write on distinct lines
    // The figure is taken from line 1,500 on. The first few hundred lines
    // are taken faster than the slice carries them while the tags, the
    // hazard queue and the write buffer fill, so they would flatter it.
    media_latency_min = 40;
    media_latency_max = 80;
    accept_cycles.delete();
    record_accepts = 1;
    for (int index = 0; index < THROUGHPUT_LINES; index++) begin
      request = make_request(index % 3 == 2, index % 3, 34'h1000 + 34'(index), 0);
      queue_request(request);
    end
    wait_idle(100 * THROUGHPUT_LINES);
    record_accepts = 0;
    if (accept_cycles.size() <= WINDOW_LAST) begin
      check(0, $sformatf("only %0d of %0d lines of the 2:1 mix accepted", accept_cycles.size(), THROUGHPUT_LINES));
    end else begin
      cycles_per_line = real'(accept_cycles[WINDOW_LAST] - accept_cycles[WINDOW_FIRST]) / real'(WINDOW_LAST - WINDOW_FIRST);
      filling_cycles_per_line = real'(accept_cycles[299] - accept_cycles[0]) / 299.0;
      check(cycles_per_line <= THROUGHPUT_BOUND,
            $sformatf("steady-state throughput %0.2f cycles per line, above the bound of %0.2f at ROUND_UNITS %0d",
                      cycles_per_line, THROUGHPUT_BOUND, ROUND_UNITS));
      $display("phase throughput: %0.2f cycles per line over lines %0d to %0d, bound %0.2f (%0.2f over the first 300)",
               cycles_per_line, WINDOW_FIRST, WINDOW_LAST, THROUGHPUT_BOUND, filling_cycles_per_line);
    end

    // Key and range loads in heavy read traffic
    // Only hosts 0 to 2 send, on slots 0 to 2. LOAD_KEYS goes to slot 3,
    // which stays invalid, and LOAD_RANGES rewrites host 3 with its own
    // ranges, so no line's outcome hangs on when a command takes effect.
    host_wdata_gap = 0;
    host_rdata_stall = 0;
    media_req_stall = 0;
    media_wdata_stall = 0;
    media_latency_min = 0;
    media_latency_max = 30;
    begin
      logic [33:0] lines [$];
      bit          commands_done;
      int          claims_before;
      int          refusals_before;
      int          merges_before;
      int          contests_before;
      for (int index = 0; index < 16; index++) begin
        lines.push_back(34'h400 + 34'(index));
        lines.push_back(34'((1 << 22) | (34'h400 + index)));
      end
      claims_before = loader_claims;
      refusals_before = return_refusals;
      merges_before = merge_refusals;
      contests_before = tracker_contests;
      commands_done = 0;
      claim_align = 1;
      fork
        begin
          for (int command = 0; command < REFUSAL_COMMANDS; command++) begin
            repeat (20 + $urandom_range(60)) @(posedge clk);
            if (command % 2 == 0) begin
              key1[3] = {$urandom(), $urandom(), $urandom(), $urandom()};
              key2[3] = {$urandom(), $urandom(), $urandom(), $urandom()};
              load_slot(3);
            end else begin
              load_host(3);
            end
          end
          commands_done = 1;
        end
        begin
          while (!commands_done) begin
            if (request_queue.size() < 4 && reads_outstanding < 48) begin
              queue_request(make_request($urandom_range(3) == 0, $urandom_range(2), lines[$urandom_range(lines.size() - 1)],
                                         $urandom_range(1)));
            end
            @(posedge clk);
          end
        end
      join
      claim_align = 0;
      wait_idle(20000);
      foreach (reference_line[addr]) begin
        check(media_line[addr] == reference_line[addr], $sformatf("media line %h differs from the reference after the key loads", addr));
      end
      check(return_refusals > refusals_before, "no read return was refused the key table port during the key loads");
      $display("phase key refusal: %0d commands, %0d claims, %0d refusals of port 0 (%0d for merges, %0d against a tracker read of write encryption), %0d checks, %0d errors",
               REFUSAL_COMMANDS, loader_claims - claims_before, return_refusals - refusals_before,
               merge_refusals - merges_before, tracker_contests - contests_before, checks, errors);
    end

    // Counters
    axil_read(12'h050, value);
    check(value[15:0] == 16'(unknown_injections), $sformatf("UNKNOWN_TAG_COUNT %0d, expected %0d", value[15:0], unknown_injections));
    axil_read(12'h054, value);
    check(value[15:0] == 16'(expected_unmapped), $sformatf("UNMAPPED_COUNT %0d, expected %0d", value[15:0], expected_unmapped));
    axil_read(12'h058, value);
    check(value[15:0] == 16'(expected_invalid), $sformatf("INVALID_SLOT_COUNT %0d, expected %0d", value[15:0], expected_invalid));

    // Reload a slot with no line of it in flight; its lines drain first
    key1[1] = {$urandom(), $urandom(), $urandom(), $urandom()};
    key2[1] = {$urandom(), $urandom(), $urandom(), $urandom()};
    slot_enabled[1] = 0;
    load_slot(1);
    axil_command(2'd2, 6'd1);
    slot_enabled[1] = 1;
    queue_request(make_request(1, 0, 34'((1 << 22) | 1), 0));
    queue_request(make_request(0, 0, 34'((1 << 22) | 1), 0));
    queue_request(make_request(1, 1, 34'd1, 1));
    queue_request(make_request(0, 1, 34'd1, 0));
    wait_idle(5000);
    $display("phase reload: %0d checks, %0d errors", checks, errors);

    // Full hazard queue, and key commands while requests wait in the input buffer
    // The requests stopped in the front end and its input buffer were
    // accepted while slot 2 was valid, so they must be served under its
    // old state and keys whatever the commands do while they wait.
    host_wdata_gap = 0;
    host_rdata_stall = 0;
    media_wdata_stall = 0;
    media_latency_min = 0;
    media_latency_max = 20;
    begin
      int  accepted_base;
      bit  load_done;
      stop_behind_full_queue(34'h100, 34'h200, accepted_base);
      axil_command(2'd3, 6'd2);
      slot_enabled[2] = 0;
      media_req_stall = 0;
      wait_idle(5000);
      axil_command(2'd2, 6'd2);
      slot_enabled[2] = 1;
      stop_behind_full_queue(34'h180, 34'h280, accepted_base);
      key1[2] = {$urandom(), $urandom(), $urandom(), $urandom()};
      key2[2] = {$urandom(), $urandom(), $urandom(), $urandom()};
      slot_enabled[2] = 0;
      load_done = 0;
      fork
        begin
          load_slot(2);
          load_done = 1;
        end
      join_none
      repeat (300) @(posedge clk);
      check(!load_done, "LOAD_KEYS finished while requests accepted before it were in flight");
      media_req_stall = 0;
      wait (load_done);
      wait_idle(5000);
      axil_command(2'd2, 6'd2);
      slot_enabled[2] = 1;
      queue_request(make_request(0, 0, 34'h180, 0));
      queue_request(make_request(1, 0, 34'h180, 1));
      queue_request(make_request(0, 0, 34'h180, 0));
      wait_idle(5000);
    end
    $display("phase full queue: %0d checks, %0d errors", checks, errors);

    // Reset the core domain in mid-traffic, then run again on the same keys
    host_wdata_gap = 30;
    host_rdata_stall = 30;
    media_req_stall = 30;
    media_wdata_stall = 30;
    media_latency_min = 0;
    media_latency_max = 60;
    for (int index = 0; index < 200; index++) begin
      queue_request(make_request($urandom_range(2) == 0, $urandom_range(5), address_pool[$urandom_range(address_pool.size() - 1)], $urandom_range(1)));
    end
    repeat (300 + $urandom_range(200)) @(posedge clk);
    @(negedge clk);
    bus_reset = 1;
    rst_n = 1'b0;
    reset_models();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    bus_reset = 0;
    do begin
      axil_read(12'h004, value);
    end while (!value[0]);
    configure(0);
    axil_read(12'h054, value);
    check(value[15:0] == 16'd0, $sformatf("UNMAPPED_COUNT %0d after rst_n", value[15:0]));
    for (int index = 0; index < 200; index++) begin
      queue_request(make_request($urandom_range(2) == 0, $urandom_range(5), address_pool[$urandom_range(address_pool.size() - 1)], $urandom_range(1)));
    end
    wait_idle(40000);
    foreach (reference_line[addr]) begin
      check(media_line[addr] == reference_line[addr], $sformatf("media line %h differs from the reference after rst_n", addr));
    end
    axil_read(12'h054, value);
    check(value[15:0] == 16'(expected_unmapped), $sformatf("UNMAPPED_COUNT %0d, expected %0d after rst_n", value[15:0], expected_unmapped));
    $display("phase reset in traffic: %0d checks, %0d errors", checks, errors);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("core unit test failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("FAIL: time limit reached");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $error("core unit test timed out");
    $finish;
  end

endmodule
