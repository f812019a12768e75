// Scan shift testbench of the laid-out netlist

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_ime_pkg::*;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;

  // Register map and commands
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_K1 = 12'h010;
  localparam logic [11:0] REG_K2 = 12'h020;
  localparam logic [11:0] REG_RANGE = 12'h030;
  localparam logic [11:0] REG_SLOT_VALID_LO = 12'h040;
  localparam logic [11:0] REG_RANGE_LOADED = 12'h048;
  localparam int OP_LOAD_KEYS = 0;
  localparam int OP_LOAD_RANGES = 1;
  localparam int OP_SET_VALID = 2;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // Both resets held for eight cfg_clk cycles, the longer of the two minimums
  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 4000;

  // Keys, slot, host and lines of the traffic
  localparam block_t KEY1 = 128'h8f3a61d2_c4b709e5_72a1d84c_3be6f059;
  localparam block_t KEY2 = 128'h1c9e47b3_a520de68_0f7c93b1_64ad28e7;
  localparam int SLOT = 5;
  localparam int HOST = 3;
  localparam int LINES = 4;
  localparam logic [31:0] RANGE_WORD = {1'b1, 1'b0, 6'(SLOT), 12'h000, 12'hfff};

  // Ports
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  ruhr_ime dut (.*);

  // Chip enable watches on every SRAM macro
  int ce_watchers;
  int ce_samples;
  int ce_violations;

  bind fakeram_256x128 scan_ce_watch u_ce_watch (.clk(clk), .ce_in(ce_in));
  bind fakeram7_64x256 scan_ce_watch u_ce_watch (.clk(clk), .ce_in(ce_in));
  bind fakeram7_128x64 scan_ce_watch u_ce_watch (.clk(clk), .ce_in(ce_in));

  // Run state
  bit shift_mode;
  longint cycle_count;
  int record_file;
  int traffic_errors;
  logic [31:0] slot_valid_read;
  logic [31:0] range_loaded_read;

  // AXI4-Lite master
  bit write_active;
  bit write_aw_done;
  bit write_w_done;
  bit write_done;
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [1:0] write_response;
  bit read_active;
  bit read_ar_done;
  bit read_done;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic [1:0] read_response;

  // Host side
  typedef struct {
    bit write;
    logic [33:0] addr;
    logic [7:0] tag;
  } host_request_t;

  typedef struct {
    logic [255:0] data;
    logic last;
  } write_beat_t;

  host_request_t host_requests[$];
  write_beat_t host_beats[$];
  line_t read_lines[int];
  int read_beat_count[int];
  int read_beats;
  bit read_error_seen;

  // Media side
  typedef struct {
    logic [255:0] data;
    logic [5:0] tag;
    logic last;
    longint due;
  } return_beat_t;

  logic [33:0] media_write_addrs[$];
  logic [255:0] media_write_beats[$];
  line_t media_lines[logic [33:0]];
  return_beat_t media_returns[$];
  int media_writes_done;

  // Clocks
  // In shift both clocks run together from the tester. In function cfg_clk
  // toggles on each clk rise, so their rising edges are aligned.
  task automatic clock_cycle();
    #(HALF_PERIOD);
    clk = 1;
    if (shift_mode)
      cfg_clk = 1;
    else
      cfg_clk = ~cfg_clk;
    #(HALF_PERIOD);
    clk = 0;
    if (shift_mode)
      cfg_clk = 0;
    cycle_count++;
  endtask

  // Take the transfers of the coming edge
  function automatic void take_transfers(bit cfg_edge);
    return_beat_t beat;
    line_t stored;

    if (host_req_valid && host_req_ready === 1'b1)
      void'(host_requests.pop_front());
    if (host_wdata_valid && host_wdata_ready === 1'b1)
      void'(host_beats.pop_front());
    if (host_rdata_valid === 1'b1) begin
      read_beats++;
      if (host_rdata_error !== 1'b0)
        read_error_seen = 1;
      if (read_beat_count.exists(int'(host_rdata_tag))) begin
        read_lines[int'(host_rdata_tag)][256*read_beat_count[int'(host_rdata_tag)] +: 256] = host_rdata_data;
        read_beat_count[int'(host_rdata_tag)]++;
      end else begin
        read_lines[int'(host_rdata_tag)] = '0;
        read_lines[int'(host_rdata_tag)][255:0] = host_rdata_data;
        read_beat_count[int'(host_rdata_tag)] = 1;
      end
    end

    if (media_req_valid === 1'b1) begin
      if (media_req_write === 1'b1) begin
        media_write_addrs.push_back(media_req_addr);
      end else begin
        stored = media_lines.exists(media_req_addr) ? media_lines[media_req_addr] : '0;
        for (int b = 0; b < 2; b++) begin
          beat.data = stored[256*b +: 256];
          beat.tag = media_req_tag;
          beat.last = 1'(b);
          beat.due = cycle_count + 6;
          media_returns.push_back(beat);
        end
      end
    end
    if (media_wdata_valid === 1'b1)
      media_write_beats.push_back(media_wdata_data);
    while (media_write_addrs.size() > 0 && media_write_beats.size() >= 2) begin
      stored[255:0] = media_write_beats.pop_front();
      stored[511:256] = media_write_beats.pop_front();
      media_lines[media_write_addrs.pop_front()] = stored;
      media_writes_done++;
    end
    if (media_rdata_valid && media_rdata_ready === 1'b1)
      void'(media_returns.pop_front());

    if (cfg_edge) begin
      if (axil_awvalid && axil_awready === 1'b1)
        write_aw_done = 1;
      if (axil_wvalid && axil_wready === 1'b1)
        write_w_done = 1;
      if (axil_bvalid === 1'b1 && write_active && write_aw_done && write_w_done) begin
        write_response = axil_bresp;
        write_done = 1;
      end
      if (axil_arvalid && axil_arready === 1'b1)
        read_ar_done = 1;
      if (axil_rvalid === 1'b1 && read_active && read_ar_done) begin
        read_value = axil_rdata;
        read_response = axil_rresp;
        read_done = 1;
      end
    end
  endfunction

  // Drive the inputs for the next edge
  function automatic void drive_inputs();
    host_req_valid = host_requests.size() > 0;
    host_req_write = 0;
    host_req_host = 4'(HOST);
    host_req_tag = '0;
    host_req_addr = '0;
    if (host_req_valid) begin
      host_req_write = host_requests[0].write;
      host_req_addr = host_requests[0].addr;
      host_req_tag = host_requests[0].tag;
    end
    host_wdata_valid = host_beats.size() > 0;
    host_wdata_data = host_wdata_valid ? host_beats[0].data : '0;
    host_wdata_last = host_wdata_valid ? host_beats[0].last : 1'b0;
    host_wdata_strb = '1;
    host_rdata_ready = 1;

    media_req_ready = 1;
    media_wdata_ready = 1;
    media_rdata_valid = media_returns.size() > 0 && media_returns[0].due <= cycle_count;
    media_rdata_data = media_rdata_valid ? media_returns[0].data : '0;
    media_rdata_tag = media_rdata_valid ? media_returns[0].tag : '0;
    media_rdata_last = media_rdata_valid ? media_returns[0].last : 1'b0;

    axil_awvalid = write_active && !write_aw_done;
    axil_awaddr = write_address;
    axil_wvalid = write_active && !write_w_done;
    axil_wdata = write_value;
    axil_wstrb = 4'hf;
    axil_bready = 1;
    axil_arvalid = read_active && !read_ar_done;
    axil_araddr = read_address;
    axil_rready = 1;
  endfunction

  // Advance one clk cycle with the bus models
  task automatic tick(int count = 1);
    repeat (count) begin
      if (!shift_mode)
        take_transfers(cfg_clk == 1'b0);
      clock_cycle();
      if (!shift_mode)
        drive_inputs();
    end
  endtask

  task automatic stop_run(string reason);
    $display("scan_shift_tb: %s", reason);
    $fdisplay(record_file, "check run fail %s", reason);
    $fclose(record_file);
    $finish;
  endtask

  // AXI4-Lite accesses
  task automatic axil_write(logic [11:0] address, logic [31:0] value);
    longint start;
    write_address = address;
    write_value = value;
    write_aw_done = 0;
    write_w_done = 0;
    write_done = 0;
    write_active = 1;
    drive_inputs();
    start = cycle_count;
    while (!write_done) begin
      tick();
      if (cycle_count - start > WAIT_LIMIT)
        stop_run($sformatf("AXI4-Lite write of 0x%03h got no response", address));
    end
    write_active = 0;
    drive_inputs();
    if (write_response !== RESP_OKAY) begin
      traffic_errors++;
      $display("scan_shift_tb: write of 0x%03h answered %b", address, write_response);
    end
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] value);
    longint start;
    read_address = address;
    read_ar_done = 0;
    read_done = 0;
    read_active = 1;
    drive_inputs();
    start = cycle_count;
    while (!read_done) begin
      tick();
      if (cycle_count - start > WAIT_LIMIT)
        stop_run($sformatf("AXI4-Lite read of 0x%03h got no response", address));
    end
    read_active = 0;
    drive_inputs();
    value = read_value;
    if (read_response !== RESP_OKAY) begin
      traffic_errors++;
      $display("scan_shift_tb: read of 0x%03h answered %b", address, read_response);
    end
  endtask

  task automatic issue_command(int op, int index);
    axil_write(REG_COMMAND, {22'b0, 2'(op), 2'b0, 6'(index)});
  endtask

  // Line index and plaintext of traffic line i
  function automatic logic [33:0] line_addr(int i);
    return 34'h2_5a3c_0000 + 34'(i * 34'h0_0104_2201);
  endfunction

  function automatic line_t line_data(int i);
    line_t data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = 32'h6d2b_79f1 * (w + 1) ^ (32'h0135_ace1 * (i + 3));
    return data;
  endfunction

  // Shift with scan_in from the stimulus file and record scan_out
  task automatic shift(string phase, int cycles, int stimulus_file);
    logic [15:0] bits;
    int status;
    for (int t = 0; t < cycles; t++) begin
      bits = '0;
      if (stimulus_file != 0) begin
        status = $fscanf(stimulus_file, "%b\n", bits);
        if (status != 1)
          stop_run($sformatf("stimulus ends at shift cycle %0d", t));
      end
      scan_in = bits;
      $fdisplay(record_file, "%s %0d %b", phase, t, scan_out);
      tick();
      if (t % 256 == 255)
        $display("scan_shift_tb: %s cycle %0d", phase, t + 1);
    end
  endtask

  // Empty the bus models and set the inputs idle
  // Flops hold shift data until the resets act, so transfers seen before
  // then are dropped with the rest of the model state.
  function automatic void clear_models();
    host_requests.delete();
    host_beats.delete();
    read_lines.delete();
    read_beat_count.delete();
    read_beats = 0;
    read_error_seen = 0;
    media_write_addrs.delete();
    media_write_beats.delete();
    media_lines.delete();
    media_returns.delete();
    media_writes_done = 0;
    write_active = 0;
    read_active = 0;
    drive_inputs();
  endfunction

  task automatic load_keys_and_range();
    logic [31:0] value;
    longint start;

    $display("scan_shift_tb: wait for CORE_READY");
    start = cycle_count;
    value = '0;
    while (value[0] !== 1'b1) begin
      axil_read(REG_STATUS, value);
      if (cycle_count - start > WAIT_LIMIT)
        stop_run("CORE_READY did not rise");
    end
    $display("scan_shift_tb: core ready at cycle %0d", cycle_count);

    $display("scan_shift_tb: stage and load the keys of slot %0d", SLOT);
    for (int i = 0; i < 4; i++)
      axil_write(REG_K1 + 12'(4 * i), KEY1[32*i +: 32]);
    for (int i = 0; i < 4; i++)
      axil_write(REG_K2 + 12'(4 * i), KEY2[32*i +: 32]);
    issue_command(OP_LOAD_KEYS, SLOT);
    issue_command(OP_SET_VALID, SLOT);

    $display("scan_shift_tb: load the ranges of host %0d", HOST);
    axil_write(REG_RANGE, RANGE_WORD);
    for (int r = 1; r < 4; r++)
      axil_write(REG_RANGE + 12'(4 * r), 32'h0);
    issue_command(OP_LOAD_RANGES, HOST);

    axil_read(REG_SLOT_VALID_LO, slot_valid_read);
    if (slot_valid_read !== 32'(1) << SLOT) begin
      traffic_errors++;
      $display("scan_shift_tb: SLOT_VALID_LO reads 0x%08h", slot_valid_read);
    end
    axil_read(REG_RANGE_LOADED, range_loaded_read);
    if (range_loaded_read !== 32'(1) << HOST) begin
      traffic_errors++;
      $display("scan_shift_tb: RANGE_LOADED reads 0x%08h", range_loaded_read);
    end
  endtask

  task automatic run_traffic();
    host_request_t request;
    write_beat_t beat;
    line_t expected;
    longint start;

    $display("scan_shift_tb: write %0d full lines", LINES);
    for (int i = 0; i < LINES; i++) begin
      request.write = 1;
      request.addr = line_addr(i);
      request.tag = 8'(i);
      host_requests.push_back(request);
      for (int b = 0; b < 2; b++) begin
        beat.data = line_data(i)[256*b +: 256];
        beat.last = 1'(b);
        host_beats.push_back(beat);
      end
    end
    drive_inputs();
    start = cycle_count;
    while (media_writes_done < LINES) begin
      tick();
      if (cycle_count - start > WAIT_LIMIT)
        stop_run($sformatf("%0d of %0d lines reached media", media_writes_done, LINES));
    end

    $display("scan_shift_tb: read the lines back");
    for (int i = 0; i < LINES; i++) begin
      request.write = 0;
      request.addr = line_addr(i);
      request.tag = 8'(16 + i);
      host_requests.push_back(request);
    end
    drive_inputs();
    start = cycle_count;
    while (read_beats < 2 * LINES) begin
      tick();
      if (cycle_count - start > WAIT_LIMIT)
        stop_run("the reads did not return");
    end

    // Compare media ciphertext and the returned plaintext
    for (int i = 0; i < LINES; i++) begin
      expected = encrypt_line(KEY1, KEY2, line_addr(i), line_data(i));
      if (!media_lines.exists(line_addr(i)) || media_lines[line_addr(i)] !== expected) begin
        traffic_errors++;
        $display("scan_shift_tb: line %0d on media is not its XTS ciphertext", i);
      end
      if (read_lines[16 + i] !== line_data(i)) begin
        traffic_errors++;
        $display("scan_shift_tb: line %0d read back differs", i);
      end
    end
    if (read_error_seen) begin
      traffic_errors++;
      $display("scan_shift_tb: a read returned with host_rdata_error");
    end
    tick(64);
  endtask

  initial begin
    string stimulus_name;
    string record_name;
    int stimulus_file;
    int load_cycles;
    int unload_cycles;
    round_keys_t round_keys;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("record=%s", record_name)
        || !$value$plusargs("load_cycles=%d", load_cycles) || !$value$plusargs("unload_cycles=%d", unload_cycles)) begin
      $display("scan_shift_tb: needs +stimulus=, +record=, +load_cycles= and +unload_cycles=");
      $fatal(1);
    end
    record_file = $fopen(record_name, "w");
    stimulus_file = $fopen(stimulus_name, "r");
    if (record_file == 0 || stimulus_file == 0) begin
      $display("scan_shift_tb: cannot open %s or %s", record_name, stimulus_name);
      $fatal(1);
    end

    // Shift the pattern from an unknown start
    clk = 0;
    cfg_clk = 0;
    rst_n = 1;
    cfg_rst_n = 1;
    shift_mode = 1;
    scan_en = 1;
    clear_models();
    $display("scan_shift_tb: shift %0d cycles through all chains", load_cycles);
    shift("load", load_cycles, stimulus_file);
    $fclose(stimulus_file);

    // Reset and run traffic in function
    shift_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    cfg_rst_n = 0;
    $display("scan_shift_tb: both resets for %0d clk cycles", RESET_CYCLES);
    tick(RESET_CYCLES);
    clear_models();
    rst_n = 1;
    cfg_rst_n = 1;
    load_keys_and_range();
    run_traffic();
    $fdisplay(record_file, "check traffic %s %0d errors in key loading, %0d lines written and read back",
              traffic_errors == 0 ? "pass" : "fail", traffic_errors, LINES);

    // Note register values that the unload must show
    $fdisplay(record_file, "state slot_valid %08h", slot_valid_read);
    $fdisplay(record_file, "state range_loaded %08h", range_loaded_read);

    // List every round key word of both keys
    round_keys = expand_key(KEY1);
    for (int r = 0; r < 11; r++)
      $fdisplay(record_file, "key K1 %0d %032h", r, round_keys[r]);
    round_keys = expand_key(KEY2);
    for (int r = 0; r < 11; r++)
      $fdisplay(record_file, "key K2 %0d %032h", r, round_keys[r]);

    // Shift every chain out, from a cfg_clk low phase
    if (cfg_clk)
      tick();
    clear_models();
    shift_mode = 1;
    scan_en = 1;
    $display("scan_shift_tb: shift %0d cycles out after the traffic", unload_cycles);
    shift("unload", unload_cycles, 0);

    $fdisplay(record_file, "check chip_enables %s %0d macros watched, %0d shift edges, %0d with ce_in not low",
              ce_watchers == 5 && ce_samples > 0 && ce_violations == 0 ? "pass" : "fail",
              ce_watchers, ce_samples, ce_violations);
    $fdisplay(record_file, "end");
    $fclose(record_file);
    $display("scan_shift_tb: done after %0d cycles", cycle_count);
    $finish;
  end

endmodule
