// Ruhr-IME top-level testbench

module ruhr_ime_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_ime_pkg::*;

  // Register map
  localparam logic [11:0] REG_VERSION = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_FEATURES = 12'h00c;
  localparam logic [11:0] REG_K1 = 12'h010;
  localparam logic [11:0] REG_K2 = 12'h020;
  localparam logic [11:0] REG_RANGE = 12'h030;
  localparam logic [11:0] REG_SLOT_VALID_LO = 12'h040;
  localparam logic [11:0] REG_SLOT_VALID_HI = 12'h044;
  localparam logic [11:0] REG_RANGE_LOADED = 12'h048;
  localparam logic [11:0] REG_UNKNOWN_TAG_COUNT = 12'h050;
  localparam logic [11:0] REG_UNMAPPED_COUNT = 12'h054;
  localparam logic [11:0] REG_INVALID_SLOT_COUNT = 12'h058;
  localparam logic [11:0] REG_HOST_FRAMING_COUNT = 12'h05c;
  localparam logic [11:0] REG_MEDIA_FRAMING_COUNT = 12'h060;

  localparam int OP_LOAD_KEYS = 0;
  localparam int OP_LOAD_RANGES = 1;
  localparam int OP_SET_VALID = 2;
  localparam int OP_CLEAR_VALID = 3;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // Figures from the interface specification
  localparam int RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int WIPE_CYCLES = 256;
  localparam int LATENCY_BOUND_TWO_UNITS = 25;
  localparam int LATENCY_PER_MISSING_UNIT = 20;
  localparam int QUIET_TWO_UNITS = 24;
  localparam real LINE_CYCLES_TWO_UNITS = 16.0;
  localparam int MAX_ROUND_UNITS = 3;
  localparam int HAZARD_QUEUE_DEPTH = 4;
  localparam int INPUT_BUFFER_EXTRA = 2;
  localparam int RESET_FALL_EDGES = 5;
  localparam int COMMAND_RESPONSE_BOUND = 200;
  localparam int KEY_LOAD_BOUND_CFG_CYCLES = 13;

  localparam int ERROR_LIMIT = 20;
  localparam int STALL_LIMIT = 4000;
  localparam int LIVENESS_WAIT_LIMIT = 12000;
  localparam int LOG_SIZE = 65536;

  // Media return release edge of a held line
  localparam longint RETURN_HELD = 64'h4000_0000_0000_0000;

  // Read return offsets from the quiet window, in cycles
  localparam int PARTIAL_GAPS [5] = '{-19, -1, 0, 1, 4};

  localparam int MEDIA_TAGS = 64;
  localparam int HIDDEN_TAGS = 4;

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

  // Run state
  string test_name = "workload";
  real period_ns = 1.111;
  real quarter_ns = 0.27775;
  longint edge_count = 0;
  int error_count = 0;
  bit concluded = 0;

  // Knobs of the bus models
  int request_gap_percent = 0;
  int wdata_gap_percent = 0;
  int default_data_lag = 0;
  int rdata_ready_percent = 100;
  int media_req_ready_percent = 100;
  int media_wdata_ready_percent = 100;
  int media_return_gap_percent = 0;
  int media_beat_gap_percent = 0;
  int media_latency_min = 0;
  int media_latency_max = 0;
  int media_return_age_limit = 0;
  longint media_req_hold_until = 0;
  longint rdata_hold_until = 0;
  int axi_delay_max = 0;
  int axi_ready_percent = 100;
  longint axi_hold_until = 0;
  bit random_inputs = 0;
  bit models_on = 0;
  bit x_checks_on = 0;
  bit trace_on = 0;
  bit cfg_x_checks_on = 0;

  // Round units per direction, from FEATURES
  int round_units = 0;

  // Reporting
  string stop_reason;

  // Show the first 64-bit word in which two values differ
  function automatic string difference(logic [511:0] expected, logic [511:0] seen);
    for (int w = 0; w < 8; w++)
      if (expected[64*w +: 64] !== seen[64*w +: 64])
        return $sformatf("bits [%0d:%0d] expected %h, seen %h", 64 * w + 63, 64 * w, expected[64*w +: 64], seen[64*w +: 64]);
    return "no difference";
  endfunction

  // Stop at the next clock edge
  function automatic void abort_run(string reason);
    if (stop_reason == "")
      stop_reason = reason;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", edge_count, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("[%0d] ERROR: %s", edge_count, text);
  endfunction

  // Scale the specification's bounds by the built unit count
  // A FEATURES value out of range has already failed the run, and is taken
  // as one unit here only to keep the arithmetic defined.
  function automatic int built_units();
    return round_units >= 1 && round_units <= MAX_ROUND_UNITS ? round_units : 1;
  endfunction

  function automatic int latency_bound();
    return LATENCY_BOUND_TWO_UNITS + LATENCY_PER_MISSING_UNIT * (built_units() < 2 ? 2 - built_units() : 0);
  endfunction

  function automatic int quiet_window();
    return QUIET_TWO_UNITS + LATENCY_PER_MISSING_UNIT * (built_units() < 2 ? 2 - built_units() : 0);
  endfunction

  function automatic real line_cycles_bound();
    return LINE_CYCLES_TWO_UNITS * 2.0 / real'(built_units());
  endfunction

  // Request records
  tb_request requests [$];
  int pending_requests [$];
  int pending_beats [$];
  int read_by_host_tag [int];
  bit [255:0] host_tags_busy [16];
  int unissued [$];
  int open_count = 0;
  int current_read_line = -1;
  bit request_presenting = 0;
  bit wdata_presenting = 0;

  // Totals
  int accepted_total = 0;
  int writes_accepted_total = 0;
  int beats_taken_total = 0;
  int reads_checked = 0;
  int error_reads_checked = 0;
  int misframed_reads_checked = 0;
  int media_writes_checked = 0;
  int rejected_writes_dropped = 0;
  int abandoned_total = 0;

  tb_model model = new(1);

  // Expected counter ranges
  int unknown_min = 0, unknown_max = 0;
  int unmapped_min = 0, unmapped_max = 0;
  int invalid_min = 0, invalid_max = 0;
  int host_framing_min = 0, host_framing_max = 0;
  int media_framing_min = 0, media_framing_max = 0;

  // Line history for ordering
  int line_last_write [logic [33:0]];
  line_t line_base [logic [33:0]];

  // Media scheduler model
  line_t media_memory [logic [33:0]];
  int media_write_requests = 0;
  int media_writes_committed = 0;
  int media_line_write_seq [logic [33:0]];
  logic [33:0] media_write_addr [$];
  int media_write_owner [$];
  logic [255:0] media_write_beats [$];
  longint media_write_beat_edges [$];
  bit media_beat_parity = 0;
  bit tag_busy [64];
  logic [33:0] tag_addr [64];
  int tag_wait [64];
  bit tag_ready [64];
  line_t tag_data [64];
  longint tag_due [64];
  int tag_owner [64];
  int return_tag = -1;
  bit return_unknown = 0;
  int return_beat = 0;
  bit return_presenting = 0;
  line_t return_data;
  int unknown_returns_wanted = 0;
  int unknown_returns_sent = 0;
  bit injecting = 0;
  logic [1:0] return_frame = '0;
  int media_misframe_percent = 0;
  int unknown_misframes_wanted = 0;
  int misframed_returns_sent = 0;
  int misframed_writes_sent = 0;
  bit [3:0] read_frames_seen = '0;

  // AXI4-Lite master
  bit write_active = 0;
  bit write_aw_done = 0;
  bit write_w_done = 0;
  bit write_done = 0;
  bit write_aborted = 0;
  logic [11:0] write_address = 0;
  logic [31:0] write_value = 0;
  logic [3:0] write_strobe = 0;
  logic [1:0] write_response = 0;
  int write_aw_delay = 0;
  int write_w_delay = 0;
  longint write_handshake_edge = 0;
  bit write_response_seen = 0;
  longint write_response_edge = -1;
  bit read_active = 0;
  bit read_ar_done = 0;
  bit read_done = 0;
  bit read_aborted = 0;
  logic [11:0] read_address = 0;
  logic [31:0] read_value = 0;
  logic [1:0] read_response = 0;
  int read_delay = 0;
  bit command_busy = 0;
  int command_op = 0;
  int command_index = 0;
  longint slice_empty_since = -1;
  bit forked_finished = 0;

  // Branches still running, for an outer and an inner fork
  // A fork ... join is never used, since Verilator loses the join's state where it splits a long process.
  int branches_left [2];
  logic [1:0] forked_response = 0;
  bit forked_aborted = 0;
  int axi_writes = 0;
  int axi_reads = 0;

  // Reset tracking
  int rst_low_edges = 0;
  longint rst_release_edge = -1;
  int cfg_low_edges = 0;

  // Latency logs, indexed by edge
  int media_beat_log [LOG_SIZE];
  int presented_log [LOG_SIZE];
  bit ready_low_log [LOG_SIZE];
  bit command_log [LOG_SIZE];
  int latency_samples = 0;
  int latency_max = -1;
  longint last_progress_edge = 0;

  // Output stability
  bit rdata_stalled = 0;
  logic [269:0] rdata_stalled_payload = 0;
  bit media_req_stalled = 0;
  logic [40:0] media_req_stalled_payload = 0;
  bit media_wdata_stalled = 0;
  logic [256:0] media_wdata_stalled_payload = 0;
  bit axi_b_stalled = 0;
  logic [1:0] axi_b_stalled_payload = 0;
  bit axi_r_stalled = 0;
  logic [33:0] axi_r_stalled_payload = 0;

  // Media memory

  function automatic line_t media_line(logic [33:0] addr);
    if (media_memory.exists(addr))
      return media_memory[addr];
    return initial_line(addr);
  endfunction

  function automatic void snap_return(int tag);
    tag_data[tag] = media_line(tag_addr[tag]);
    tag_ready[tag] = 1;
    tag_due[tag] = edge_count + longint'(model.pick(media_latency_min, media_latency_max));
  endfunction

  function automatic void reset_media_model();
    media_write_addr.delete();
    media_write_owner.delete();
    media_write_beats.delete();
    media_write_beat_edges.delete();
    media_line_write_seq.delete();
    media_write_requests = 0;
    media_writes_committed = 0;
    media_beat_parity = 0;
    for (int t = 0; t < 64; t++) begin
      tag_busy[t] = 0;
      tag_ready[t] = 0;
      tag_owner[t] = -1;
    end
    return_tag = -1;
    return_unknown = 0;
    return_beat = 0;
    return_presenting = 0;
    unknown_returns_wanted = 0;
    injecting = 0;
    return_frame = '0;
    unknown_misframes_wanted = 0;
  endfunction

  // Request bookkeeping

  function automatic int new_request(bit write, int host, logic [33:0] addr, line_t data, logic [63:0] enables);
    tb_request request;
    int tag;
    request = new(requests.size());
    request.write = write;
    request.host = 4'(host);
    request.addr = addr;
    request.data = data;
    request.enables = enables;
    request.data_lag = default_data_lag;
    if (write) begin
      request.tag = 8'(model.word());
    end else begin
      tag = model.pick(0, 255);
      while (host_tags_busy[host][tag])
        tag = (tag + 1) % 256;
      host_tags_busy[host][tag] = 1;
      request.tag = 8'(tag);
    end
    requests.push_back(request);
    pending_requests.push_back(request.id);
    if (write) begin
      pending_beats.push_back(2 * request.id);
      pending_beats.push_back(2 * request.id + 1);
    end
    return request.id;
  endfunction

  function automatic void finish_request(tb_request request);
    if (request.done)
      return;
    request.done = 1;
    request.done_edge = edge_count;
    open_count--;
  endfunction

  function automatic void remove_unissued(int id);
    foreach (unissued[i])
      if (unissued[i] == id) begin
        unissued.delete(i);
        return;
      end
  endfunction

  function automatic void accept_request(tb_request request);
    request.accepted = 1;
    request.accept_edge = edge_count;
    accepted_total++;
    open_count++;
    model.classify(request);
    if (trace_on)
      $display("[%0d] trace: accept %s, %0d outcomes, first %s slot %0d", edge_count, request.describe(),
               request.outcome_count, request.kind[0].name(), request.slot[0]);
    if (!line_last_write.exists(request.addr)) begin
      line_last_write[request.addr] = -1;
      line_base[request.addr] = media_line(request.addr);
    end
    request.previous_write = line_last_write[request.addr];
    if (request.previous_write < 0)
      request.base = line_base[request.addr];
    if (request.write) begin
      writes_accepted_total++;
      if (request.outcome_count == 1 && request.kind[0] == OUTCOME_OK) begin
        request.applied = 1;
        line_last_write[request.addr] = request.id;
        unissued.push_back(request.id);
      end else if (request.may_be_ok()) begin
        fail($sformatf("bench sequencing: %s accepted while its outcome is unsettled", request.describe()));
      end
    end else begin
      read_by_host_tag[{request.host, request.tag}] = request.id;
      if (request.may_be_ok())
        unissued.push_back(request.id);
    end
    for (int k = 0; k < request.outcome_count; k++) begin
      if (request.kind[k] == OUTCOME_UNMAPPED) begin
        unmapped_max++;
        if (request.outcome_count == 1)
          unmapped_min++;
      end
      if (request.kind[k] == OUTCOME_INVALID) begin
        invalid_max++;
        if (request.outcome_count == 1)
          invalid_min++;
      end
    end
  endfunction

  // Work out the ciphertext that a write leaves on media
  function automatic void complete_write_data(tb_request request);
    line_t prior;
    line_t plain;
    if (!request.applied) begin
      rejected_writes_dropped++;
      finish_request(request);
      return;
    end
    prior = request.base;
    if (request.previous_write >= 0) begin
      if (!requests[request.previous_write].cipher_known)
        fail($sformatf("bench ordering: data of %s complete before the earlier write #%0d",
                       request.describe(), request.previous_write));
      prior = requests[request.previous_write].cipher;
    end
    plain = request.data;
    if (request.partial())
      plain = merge_line(decrypt_line(request.key1[0], request.key2[0], request.addr, prior), request.data, request.enables);
    request.cipher = encrypt_line(request.key1[0], request.key2[0], request.addr, plain);
    request.cipher_known = 1;
  endfunction

  // The ciphertext that a read of this request finds on media
  function automatic line_t read_source(tb_request request, output bit known);
    known = 1;
    if (request.previous_write < 0)
      return request.base;
    known = requests[request.previous_write].cipher_known;
    return requests[request.previous_write].cipher;
  endfunction

  function automatic int link_media_read(logic [33:0] addr, int tag);
    int best;
    int candidates;
    tb_request request;
    best = -1;
    candidates = 0;
    foreach (unissued[i]) begin
      request = requests[unissued[i]];
      if (request.addr != addr || request.media_read_issued)
        continue;
      if ((!request.write && request.beats_returned == 0) || (request.write && request.beats_taken == 2 && request.partial())) begin
        candidates++;
        if (best < 0)
          best = request.id;
      end
    end
    if (best < 0) begin
      fail($sformatf("media read of line 0x%09h tag %0d with no read or partial write waiting for it", addr, tag));
      return -1;
    end
    request = requests[best];
    request.media_read_issued = 1;
    request.media_read_edge = edge_count;
    request.media_tag = tag;
    request.link_unique = candidates == 1;
    foreach (unissued[i]) begin
      if (requests[unissued[i]].write && requests[unissued[i]].addr == addr && unissued[i] < best
          && !requests[unissued[i]].media_write_issued)
        fail($sformatf("media read for %s issued before the media write of earlier %s",
                       request.describe(), requests[unissued[i]].describe()));
    end
    if (!request.write)
      remove_unissued(best);
    return best;
  endfunction

  function automatic int link_media_write(logic [33:0] addr);
    int best;
    tb_request request;
    best = -1;
    foreach (unissued[i]) begin
      request = requests[unissued[i]];
      if (request.write && request.addr == addr && !request.media_write_issued) begin
        best = request.id;
        break;
      end
    end
    if (best < 0) begin
      fail($sformatf("media write of line 0x%09h with no accepted write waiting for it", addr));
      return -1;
    end
    request = requests[best];
    if (request.beats_taken != 2)
      fail($sformatf("media write for %s issued before its host data was complete", request.describe()));
    if (request.partial() && !request.media_read_issued)
      fail($sformatf("media write for %s issued without reading its line", request.describe()));
    foreach (unissued[i]) begin
      if (!requests[unissued[i]].write && requests[unissued[i]].addr == addr && unissued[i] < best
          && requests[unissued[i]].outcome_count == 1)
        fail($sformatf("media write for %s overtook the media read of earlier %s",
                       request.describe(), requests[unissued[i]].describe()));
    end
    request.media_write_issued = 1;
    request.media_write_edge = edge_count;
    remove_unissued(best);
    return best;
  endfunction

  function automatic void commit_media_writes();
    logic [33:0] addr;
    int owner;
    line_t value;
    longint last_beat_edge;
    while (media_write_addr.size() > 0 && media_write_beats.size() >= 2) begin
      addr = media_write_addr.pop_front();
      owner = media_write_owner.pop_front();
      value[255:0] = media_write_beats.pop_front();
      value[511:256] = media_write_beats.pop_front();
      void'(media_write_beat_edges.pop_front());
      last_beat_edge = media_write_beat_edges.pop_front();
      media_memory[addr] = value;
      media_writes_committed++;
      if (owner >= 0) begin
        if (!requests[owner].cipher_known)
          fail($sformatf("media write for %s before the bench knew its data", requests[owner].describe()));
        else if (value !== requests[owner].cipher)
          fail($sformatf("media write data of %s slot %0d: %s", requests[owner].describe(), requests[owner].slot[0],
                         difference(requests[owner].cipher, value)));
        else
          media_writes_checked++;
        finish_request(requests[owner]);
        requests[owner].done_edge = last_beat_edge;
        if (requests[owner].leave_deadline >= 0 && last_beat_edge > requests[owner].leave_deadline)
          fail($sformatf("a key or range command responded at edge %0d before %s, accepted at %0d, left at %0d",
                         requests[owner].leave_deadline, requests[owner].describe(), requests[owner].accept_edge,
                         last_beat_edge));
      end
      for (int t = 0; t < 64; t++)
        if (tag_busy[t] && !tag_ready[t] && tag_wait[t] <= media_writes_committed)
          snap_return(t);
    end
  endfunction

  function automatic void measure_latency(tb_request request);
    longint first;
    longint last;
    longint presented;
    int latency;
    first = request.media_first_beat;
    last = request.media_last_beat;
    presented = request.presented_edge;
    if (first < 0 || presented < 0)
      return;
    request.read_latency = int'(presented - last);
    if (!request.link_unique)
      return;
    if (first - quiet_window() < 1 || presented - first > LOG_SIZE / 2)
      return;
    // Leave out a beat a whole window before the first
    // An earlier line frees the decrypt unit one cycle inside the window (43
    // cycles after its last beat at one unit), so a beat a whole window ahead
    // cannot delay this read.
    for (longint e = first - quiet_window() + 1; e <= presented; e++) begin
      if (media_beat_log[e % LOG_SIZE] != 0 && e != first && e != last)
        return;
      if (presented_log[e % LOG_SIZE] != 0 && presented_log[e % LOG_SIZE] != request.id + 1)
        return;
      if (ready_low_log[e % LOG_SIZE] || command_log[e % LOG_SIZE])
        return;
    end
    latency = int'(presented - last);
    request.latency_timed = 1;
    latency_samples++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > latency_bound())
      fail($sformatf("uncontended read latency %0d cycles for %s, bound %0d at %0d round units", latency,
                     request.describe(), latency_bound(), round_units));
  endfunction

  function automatic void check_read_beat();
    int key;
    int id;
    int beat;
    tb_request request;
    bit known;
    line_t source;
    line_t expected;
    int match;
    key = {host_rdata_host, host_rdata_tag};
    if (trace_on)
      $display("[%0d] trace: host read beat host %0d tag 0x%02h error %b last %b", edge_count, host_rdata_host,
               host_rdata_tag, host_rdata_error, host_rdata_last);
    if (!read_by_host_tag.exists(key)) begin
      fail($sformatf("host read beat for host %0d tag 0x%02h with no read outstanding", host_rdata_host, host_rdata_tag));
      return;
    end
    id = read_by_host_tag[key];
    request = requests[id];
    if (current_read_line >= 0 && current_read_line != id)
      fail($sformatf("beat of %s between the two beats of %s", request.describe(), requests[current_read_line].describe()));
    beat = request.beats_returned;
    if (host_rdata_last !== (beat == 1))
      fail($sformatf("host read beat %0d of %s with last = %b", beat, request.describe(), host_rdata_last));
    if (beat == 0) begin
      request.received_error = host_rdata_error;
      request.answered_rejected = host_rdata_error && !request.media_read_issued;
      if (request.answered_rejected) begin
        if (!request.may_be_rejected())
          fail($sformatf("%s slot %0d answered with error", request.describe(), request.slot[0]));
        remove_unissued(id);
      end else begin
        if (!request.may_be_ok())
          fail($sformatf("%s should be rejected (%s) but returned data", request.describe(), request.kind[0].name()));
        else if (request.media_last_beat < 0)
          fail($sformatf("%s returned data before its media return", request.describe()));
        if (host_rdata_error !== request.media_frame[0])
          fail($sformatf("%s beat 0 error flag %b after a media return whose beat 0 had last %s", request.describe(),
                         host_rdata_error, request.media_frame[0] ? "set" : "clear"));
        source = read_source(request, known);
        if (!known)
          fail($sformatf("%s returned before the data of earlier write #%0d was complete", request.describe(),
                         request.previous_write));
        match = -1;
        for (int k = 0; k < request.outcome_count; k++) begin
          if (request.kind[k] != OUTCOME_OK || match >= 0)
            continue;
          expected = decrypt_line(request.key1[k], request.key2[k], request.addr, source);
          if (expected[255:0] === host_rdata_data)
            match = k;
        end
        if (match < 0 && request.may_be_ok()) begin
          for (int k = 0; k < request.outcome_count; k++)
            if (request.kind[k] == OUTCOME_OK)
              expected = decrypt_line(request.key1[k], request.key2[k], request.addr, source);
          fail($sformatf("host read data of %s beat 0: %s", request.describe(),
                         difference({256'b0, expected[255:0]}, {256'b0, host_rdata_data})));
        end
        request.chosen = match;
      end
    end else if (request.answered_rejected) begin
      if (host_rdata_error !== 1'b1)
        fail($sformatf("error flag of rejected %s clear on beat 1", request.describe()));
    end else begin
      if (host_rdata_error !== (request.media_frame != 2'b00))
        fail($sformatf("%s beat 1 error flag %b after a media return with last %s", request.describe(), host_rdata_error,
                       request.media_frame != 2'b00 ? "misframed" : "in place"));
      if (request.chosen >= 0) begin
        source = read_source(request, known);
        expected = decrypt_line(request.key1[request.chosen], request.key2[request.chosen], request.addr, source);
        if (expected[511:256] !== host_rdata_data)
          fail($sformatf("host read data of %s beat 1: %s", request.describe(),
                         difference({256'b0, expected[511:256]}, {256'b0, host_rdata_data})));
      end
    end
    if (request.answered_rejected && host_rdata_data !== '0)
      fail($sformatf("error beat of %s carries data %h...", request.describe(), host_rdata_data[255:192]));
    request.received[256*beat +: 256] = host_rdata_data;
    request.beats_returned++;
    if (beat == 0) begin
      current_read_line = id;
    end else begin
      current_read_line = -1;
      if (request.answered_rejected)
        error_reads_checked++;
      else if (request.media_frame != 2'b00)
        misframed_reads_checked++;
      else
        reads_checked++;
      if (!request.answered_rejected)
        read_frames_seen[request.media_frame] = 1;
      read_by_host_tag.delete(key);
      host_tags_busy[request.host][request.tag] = 0;
      finish_request(request);
      if (!request.answered_rejected && request.media_frame == 2'b00)
        measure_latency(request);
    end
  endfunction

  // Drop everything in flight, as the line switch and media scheduler do on rst_n
  function automatic void reset_line_models();
    foreach (requests[i]) begin
      if (!requests[i].done) begin
        requests[i].abandoned = 1;
        requests[i].done = 1;
        abandoned_total++;
      end
    end
    pending_requests.delete();
    pending_beats.delete();
    read_by_host_tag.delete();
    for (int h = 0; h < 16; h++)
      host_tags_busy[h] = '0;
    unissued.delete();
    open_count = 0;
    current_read_line = -1;
    request_presenting = 0;
    wdata_presenting = 0;
    writes_accepted_total = 0;
    beats_taken_total = 0;
    line_last_write.delete();
    line_base.delete();
    reset_media_model();
    model.clear();
    unknown_min = 0;
    unknown_max = 0;
    unmapped_min = 0;
    unmapped_max = 0;
    invalid_min = 0;
    invalid_max = 0;
    host_framing_min = 0;
    host_framing_max = 0;
    media_framing_min = 0;
    media_framing_max = 0;
  endfunction

  function automatic void dump_open_requests();
    int shown;
    shown = 0;
    foreach (requests[i]) begin
      if (requests[i].accepted && !requests[i].done && shown < 8) begin
        $display("    open: %s accepted at %0d, beats taken %0d, returned %0d, media read %b write %b",
                 requests[i].describe(), requests[i].accept_edge, requests[i].beats_taken,
                 requests[i].beats_returned, requests[i].media_read_issued, requests[i].media_write_issued);
        shown++;
      end
    end
    $display("    waiting at the host ports: %0d requests, %0d data beats", pending_requests.size(), pending_beats.size());
  endfunction

  // Monitors and checks on the rising clk edge

  function automatic void check_unknowns();
    if ($isunknown({host_req_ready, host_wdata_ready, host_rdata_valid, media_req_valid, media_wdata_valid, media_rdata_ready}))
      fail("control output unknown on the host or media buses");
    if (host_rdata_valid === 1'b1 && $isunknown({host_rdata_data, host_rdata_host, host_rdata_tag, host_rdata_error, host_rdata_last}))
      fail("host read beat with unknown bits");
    if (media_req_valid === 1'b1 && $isunknown({media_req_write, media_req_addr, media_req_tag}))
      fail("media request with unknown bits");
    if (media_wdata_valid === 1'b1 && $isunknown({media_wdata_data, media_wdata_last}))
      fail("media write beat with unknown bits");
  endfunction

  function automatic string reset_phase();
    if (rst_low_edges > 0)
      return $sformatf("at clk edge %0d after rst_n fell", rst_low_edges);
    return $sformatf("%0d cycles after rst_n rose, during the key table wipe", edge_count - rst_release_edge);
  endfunction

  function automatic void check_reset_quiet();
    bit quiet;
    quiet = rst_low_edges > RESET_FALL_EDGES
         || (rst_release_edge >= 0 && edge_count <= rst_release_edge + WIPE_CYCLES);
    if (quiet && (host_req_ready === 1'b1 || host_wdata_ready === 1'b1 || media_rdata_ready === 1'b1))
      fail($sformatf("a host or media ready high %0s", reset_phase()));
    if (quiet && (host_rdata_valid === 1'b1 || media_req_valid === 1'b1 || media_wdata_valid === 1'b1))
      fail($sformatf("a host or media valid high %0s", reset_phase()));
  endfunction

  function automatic void check_stability();
    logic [269:0] rdata_payload;
    logic [40:0] media_req_payload;
    logic [256:0] media_wdata_payload;
    rdata_payload = {host_rdata_data, host_rdata_host, host_rdata_tag, host_rdata_error, host_rdata_last};
    media_req_payload = {media_req_write, media_req_addr, media_req_tag};
    media_wdata_payload = {media_wdata_data, media_wdata_last};
    if (rst_low_edges == 0) begin
      if (rdata_stalled && (host_rdata_valid !== 1'b1 || rdata_payload !== rdata_stalled_payload))
        fail("host read beat changed or withdrawn before host_rdata_ready");
      if (media_req_stalled && (media_req_valid !== 1'b1 || media_req_payload !== media_req_stalled_payload))
        fail("media request changed or withdrawn before media_req_ready");
      if (media_wdata_stalled && (media_wdata_valid !== 1'b1 || media_wdata_payload !== media_wdata_stalled_payload))
        fail("media write beat changed or withdrawn before media_wdata_ready");
    end
    rdata_stalled = host_rdata_valid === 1'b1 && host_rdata_ready !== 1'b1 && rst_n;
    rdata_stalled_payload = rdata_payload;
    media_req_stalled = media_req_valid === 1'b1 && media_req_ready !== 1'b1 && rst_n;
    media_req_stalled_payload = media_req_payload;
    media_wdata_stalled = media_wdata_valid === 1'b1 && media_wdata_ready !== 1'b1 && rst_n;
    media_wdata_stalled_payload = media_wdata_payload;
  endfunction

  function automatic void monitor_host_ports();
    int id;
    int beat;
    tb_request request;

    // Host request
    if (host_req_valid && host_req_ready === 1'b1) begin
      last_progress_edge = edge_count;
      request_presenting = 0;
      if (pending_requests.size() == 0) begin
        fail("host request accepted while the bench presented none");
      end else begin
        id = pending_requests.pop_front();
        accept_request(requests[id]);
      end
    end

    // Host write data
    if (host_wdata_valid && host_wdata_ready === 1'b1) begin
      last_progress_edge = edge_count;
      wdata_presenting = 0;
      if (pending_beats.size() == 0) begin
        fail("host write beat accepted while the bench presented none");
      end else begin
        id = pending_beats[0] / 2;
        beat = pending_beats[0] % 2;
        void'(pending_beats.pop_front());
        request = requests[id];
        if (trace_on)
          $display("[%0d] trace: host write beat %0d of #%0d, last %b", edge_count, beat, id, host_wdata_last);
        beats_taken_total++;
        request.beats_taken++;
        if (beat == 0)
          request.first_beat_edge = edge_count;
        if (beat == 1 && request.wdata_frame != 2'b00) begin
          host_framing_min++;
          host_framing_max++;
          misframed_writes_sent++;
        end
        if (request.beats_taken == 2)
          complete_write_data(request);
      end
    end

    // Host read data
    if (host_rdata_valid === 1'b1) begin
      id = -2;
      if (read_by_host_tag.exists({host_rdata_host, host_rdata_tag}))
        id = read_by_host_tag[{host_rdata_host, host_rdata_tag}];
      presented_log[(edge_count - 1) % LOG_SIZE] = id + 1;
      if (id >= 0 && host_rdata_last === 1'b1) begin
        if (requests[id].presented_edge < 0)
          requests[id].presented_edge = edge_count - 1;
      end
    end else begin
      presented_log[(edge_count - 1) % LOG_SIZE] = 0;
    end
    ready_low_log[(edge_count - 1) % LOG_SIZE] = !host_rdata_ready;
    if (host_rdata_valid === 1'b1 && host_rdata_ready) begin
      last_progress_edge = edge_count;
      check_read_beat();
    end
  endfunction

  function automatic void monitor_media_ports();
    int owner;
    int tag;

    // Media request
    if (media_req_valid === 1'b1 && media_req_ready) begin
      last_progress_edge = edge_count;
      if (trace_on)
        $display("[%0d] trace: media %s line 0x%09h tag %0d", edge_count, media_req_write ? "write" : "read",
                 media_req_addr, media_req_tag);
      if (media_req_write) begin
        if (media_req_tag !== 6'd0)
          fail($sformatf("media write request of line 0x%09h with tag %0d", media_req_addr, media_req_tag));
        owner = link_media_write(media_req_addr);
        media_write_addr.push_back(media_req_addr);
        media_write_owner.push_back(owner);
        media_write_requests++;
        media_line_write_seq[media_req_addr] = media_write_requests;
        commit_media_writes();
      end else begin
        tag = int'(media_req_tag);
        if (tag_busy[tag])
          fail($sformatf("media read tag %0d reused before its return was taken", tag));
        owner = link_media_read(media_req_addr, tag);
        tag_busy[tag] = 1;
        tag_addr[tag] = media_req_addr;
        tag_owner[tag] = owner;
        tag_ready[tag] = 0;
        tag_wait[tag] = 0;
        if (media_line_write_seq.exists(media_req_addr))
          tag_wait[tag] = media_line_write_seq[media_req_addr];
        if (media_writes_committed >= tag_wait[tag])
          snap_return(tag);
      end
    end

    // Media write data
    if (media_wdata_valid === 1'b1 && media_wdata_ready) begin
      last_progress_edge = edge_count;
      if (media_wdata_last !== media_beat_parity)
        fail($sformatf("media write beat %0d with last = %b", media_beat_parity, media_wdata_last));
      if (trace_on)
        $display("[%0d] trace: media write beat %0d", edge_count, media_beat_parity);
      media_beat_parity = !media_beat_parity;
      media_write_beats.push_back(media_wdata_data);
      media_write_beat_edges.push_back(edge_count);
      commit_media_writes();
    end

    // Media read data
    media_beat_log[edge_count % LOG_SIZE] = 0;
    if (media_rdata_valid && media_rdata_ready === 1'b1) begin
      last_progress_edge = edge_count;
      if (trace_on)
        $display("[%0d] trace: media return beat %0d tag %0d%s, last %b", edge_count, return_beat, return_tag,
                 return_unknown ? " unknown" : "", media_rdata_last);
      return_presenting = 0;
      if (return_beat == 1 && return_frame != 2'b00) begin
        media_framing_min++;
        media_framing_max++;
        misframed_returns_sent++;
      end
      media_beat_log[edge_count % LOG_SIZE] = return_unknown ? 99 : return_tag + 1;
      if (return_unknown) begin
        if (return_beat == 1) begin
          unknown_returns_sent++;
          unknown_min++;
          unknown_max++;
        end
      end else begin
        owner = tag_owner[return_tag];
        if (owner >= 0) begin
          requests[owner].media_frame = return_frame;
          if (return_beat == 0)
            requests[owner].media_first_beat = edge_count;
          else
            requests[owner].media_last_beat = edge_count;
        end
        if (return_beat == 1)
          tag_busy[return_tag] = 0;
      end
      return_beat++;
      if (return_beat == 2) begin
        return_tag = -1;
        return_unknown = 0;
        return_beat = 0;
        injecting = 0;
      end
    end
  endfunction

  function automatic void monitor_axi();
    logic [1:0] b_payload;
    logic [33:0] r_payload;
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      if (write_active && !write_done)
        write_aborted = 1;
      if (read_active && !read_done)
        read_aborted = 1;
    end else begin
      cfg_low_edges = 0;
    end
    if (random_inputs || !models_on) begin
      axi_b_stalled = 0;
      axi_r_stalled = 0;
      return;
    end
    if (cfg_low_edges > RESET_FALL_EDGES
        && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1 || axil_bvalid === 1'b1 || axil_rvalid === 1'b1))
      fail($sformatf("AXI4-Lite ready or valid high at cfg_clk edge %0d after cfg_rst_n fell", cfg_low_edges));
    if (cfg_x_checks_on) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
        fail("AXI4-Lite control output unknown");
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        fail("AXI4-Lite write response unknown");
      if (axil_rvalid === 1'b1 && $isunknown({axil_rdata, axil_rresp}))
        fail("AXI4-Lite read data unknown");
    end

    // Hold valid responses until taken
    b_payload = axil_bresp;
    r_payload = {axil_rdata, axil_rresp};
    if (cfg_low_edges == 0 && axi_b_stalled && (axil_bvalid !== 1'b1 || b_payload !== axi_b_stalled_payload))
      fail("AXI4-Lite write response changed or withdrawn before bready");
    if (cfg_low_edges == 0 && axi_r_stalled && (axil_rvalid !== 1'b1 || r_payload !== axi_r_stalled_payload))
      fail("AXI4-Lite read data changed or withdrawn before rready");
    axi_b_stalled = axil_bvalid === 1'b1 && !axil_bready && cfg_rst_n;
    axi_b_stalled_payload = b_payload;
    axi_r_stalled = axil_rvalid === 1'b1 && !axil_rready && cfg_rst_n;
    axi_r_stalled_payload = r_payload;

    if (!cfg_rst_n)
      return;
    // bvalid is sampled before the edge, so it rose at the previous cfg_clk edge
    if (axil_bvalid === 1'b1 && !write_response_seen)
      write_response_edge = edge_count - 2;
    if (axil_bvalid === 1'b1)
      write_response_seen = 1;
    if (axil_awvalid && axil_awready === 1'b1)
      write_aw_done = 1;
    if (axil_wvalid && axil_wready === 1'b1)
      write_w_done = 1;
    if (write_aw_done && write_w_done && write_handshake_edge < 0) begin
      write_handshake_edge = edge_count;
      if (trace_on)
        $display("[%0d] trace: AXI write 0x%03h = 0x%08h taken", edge_count, write_address, write_value);
    end
    if (axil_bvalid === 1'b1 && axil_bready && trace_on)
      $display("[%0d] trace: AXI write 0x%03h = 0x%08h answered %b", edge_count, write_address, write_value, axil_bresp);
    if (axil_bvalid === 1'b1 && axil_bready) begin
      if (!write_active || write_done || write_aborted || !write_aw_done || !write_w_done) begin
        fail($sformatf("AXI4-Lite write response with no write waiting for it (bresp %b)", axil_bresp));
      end else begin
        write_response = axil_bresp;
        write_done = 1;
        axi_writes++;
      end
    end
    if (axil_arvalid && axil_arready === 1'b1)
      read_ar_done = 1;
    if (axil_rvalid === 1'b1 && axil_rready) begin
      if (!read_active || read_done || read_aborted || !read_ar_done) begin
        fail("AXI4-Lite read data with no read waiting for it");
      end else begin
        read_value = axil_rdata;
        read_response = axil_rresp;
        read_done = 1;
        axi_reads++;
      end
    end
  endfunction

  // Bound a command's response once no line is left in flight
  // The bound starts again whenever a line is taken, since a line taken
  // before the command's first step may still hold it.
  function automatic void watch_command_response();
    bit judged;
    judged = command_busy && write_active && write_handshake_edge > rst_release_edge && !write_response_seen
          && !write_aborted && rst_n && cfg_rst_n && open_count == 0;
    if (!judged) begin
      slice_empty_since = -1;
      return;
    end
    if (slice_empty_since < 0)
      slice_empty_since = edge_count;
    if (edge_count - slice_empty_since > COMMAND_RESPONSE_BOUND) begin
      fail($sformatf("command %0d index %0d gave no response %0d cycles after the last line in flight left",
                     command_op, command_index, COMMAND_RESPONSE_BOUND));
      slice_empty_since = -1;
      abort_run("command response lost");
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (error_count >= ERROR_LIMIT)
      abort_run("error limit reached");
    if (stop_reason != "")
      conclude(stop_reason);

    // Follow rst_n at the port
    if (!rst_n) begin
      rst_low_edges++;
      if (models_on)
        reset_line_models();
    end else begin
      if (rst_low_edges > 0)
        rst_release_edge = edge_count;
      rst_low_edges = 0;
    end

    if (models_on && !random_inputs) begin
      if (x_checks_on)
        check_unknowns();
      check_reset_quiet();
      check_stability();

      // Write data may only be taken for an accepted write
      if (host_wdata_ready === 1'b1 && rst_n && beats_taken_total >= 2 * writes_accepted_total)
        fail("host_wdata_ready high while no accepted write waits for data");

      monitor_host_ports();
      monitor_media_ports();
      command_log[edge_count % LOG_SIZE] = command_busy;
      if (cfg_clk)
        monitor_axi();
      watch_command_response();

      if (open_count > 0 && edge_count - last_progress_edge > STALL_LIMIT) begin
        fail($sformatf("no transfer on any bus for %0d cycles with lines in flight", STALL_LIMIT));
        dump_open_requests();
        last_progress_edge = edge_count;
        abort_run("stalled");
      end
    end else if (cfg_clk) begin
      monitor_axi();
    end
  end

  // Drivers, away from the active edge

  function automatic void drive_random_inputs();
    host_req_valid = model.word() % 2;
    host_req_write = model.word() % 2;
    host_req_host = 4'(model.word());
    host_req_tag = 8'(model.word());
    host_req_addr = {model.word(), model.word()};
    host_wdata_valid = model.word() % 2;
    host_wdata_data = model.random_line()[255:0];
    host_wdata_strb = model.word();
    host_wdata_last = model.word() % 2;
    host_rdata_ready = model.word() % 2;
    media_req_ready = model.word() % 2;
    media_wdata_ready = model.word() % 2;
    media_rdata_valid = model.word() % 2;
    media_rdata_data = model.random_line()[255:0];
    media_rdata_tag = 6'(model.word());
    media_rdata_last = model.word() % 2;
    scan_en = model.word() % 8 == 0;
    scan_in = 16'(model.word());
  endfunction

  function automatic void drive_random_axi();
    axil_awvalid = model.word() % 2;
    axil_awaddr = 12'(model.word());
    axil_wvalid = model.word() % 2;
    axil_wdata = model.word();
    axil_wstrb = 4'(model.word());
    axil_bready = model.word() % 2;
    axil_arvalid = model.word() % 2;
    axil_araddr = 12'(model.word());
    axil_rready = model.word() % 2;
  endfunction

  function automatic void drive_host_ports();
    tb_request request;
    int beat;
    bit allowed;

    // Host request
    if (!rst_n || !models_on) begin
      request_presenting = 0;
    end else if (!request_presenting && pending_requests.size() > 0 && !model.chance(request_gap_percent)) begin
      request = requests[pending_requests[0]];
      host_req_write = request.write;
      host_req_host = request.host;
      host_req_tag = request.tag;
      host_req_addr = request.addr;
      request_presenting = 1;
    end
    host_req_valid = request_presenting;
    if (!request_presenting) begin
      host_req_write = model.word() % 2;
      host_req_host = 4'(model.word());
      host_req_tag = 8'(model.word());
      host_req_addr = {model.word(), model.word()};
    end

    // Host write data
    if (!rst_n || !models_on) begin
      wdata_presenting = 0;
    end else if (!wdata_presenting && pending_beats.size() > 0) begin
      request = requests[pending_beats[0] / 2];
      beat = pending_beats[0] % 2;
      allowed = !request.hold_data && !model.chance(wdata_gap_percent);
      if (request.data_lag >= 0)
        allowed = allowed && request.accepted && edge_count >= request.accept_edge + request.data_lag;
      if (allowed) begin
        host_wdata_data = request.data[256*beat +: 256];
        host_wdata_strb = request.enables[32*beat +: 32];
        host_wdata_last = (beat == 1) ^ request.wdata_frame[beat];
        wdata_presenting = 1;
      end
    end
    host_wdata_valid = wdata_presenting;
    if (!wdata_presenting) begin
      host_wdata_data = {model.word(), model.word(), model.word(), model.word(), model.word(), model.word(),
                         model.word(), model.word()};
      host_wdata_strb = model.word();
      host_wdata_last = model.word() % 2;
    end

    // Host read data
    host_rdata_ready = rst_n && models_on && edge_count >= rdata_hold_until && model.chance(rdata_ready_percent);
  endfunction

  function automatic int pick_free_tag();
    int start;
    start = model.pick(0, 63);
    for (int i = 0; i < 64; i++)
      if (!tag_busy[(start + i) % 64])
        return (start + i) % 64;
    return -1;
  endfunction

  function automatic int media_tags_busy();
    int busy;
    busy = 0;
    for (int t = 0; t < MEDIA_TAGS; t++)
      busy += int'(tag_busy[t]);
    return busy;
  endfunction

  function automatic bit return_held(int tag);
    return tag_owner[tag] >= 0 && requests[tag_owner[tag]].return_from > edge_count;
  endfunction

  function automatic int pick_due_return();
    int start;
    int tag;
    int oldest;

    // Return a line that has waited too long first, so that no read starves in a long run
    if (media_return_age_limit > 0) begin
      oldest = -1;
      for (int t = 0; t < 64; t++)
        if (tag_busy[t] && tag_ready[t] && tag_due[t] + media_return_age_limit <= edge_count && !return_held(t)
            && (oldest < 0 || tag_due[t] < tag_due[oldest]))
          oldest = t;
      if (oldest >= 0)
        return oldest;
    end
    start = model.pick(0, 63);
    for (int i = 0; i < 64; i++) begin
      tag = (start + i) % 64;
      if (tag_busy[tag] && tag_ready[tag] && tag_due[tag] <= edge_count && !return_held(tag))
        return tag;
    end
    return -1;
  endfunction

  function automatic void drive_media_ports();
    int tag;

    // Start a return
    if (!rst_n || !models_on) begin
      return_presenting = 0;
    end else if (return_tag < 0 && !return_unknown) begin
      if (unknown_returns_wanted > 0 && !media_req_valid) begin
        tag = pick_free_tag();
        if (tag >= 0) begin
          unknown_returns_wanted--;
          return_unknown = 1;
          return_tag = tag;
          return_beat = 0;
          return_data = model.random_line();
          return_frame = '0;
          if (unknown_misframes_wanted > 0) begin
            unknown_misframes_wanted--;
            return_frame = 2'(model.pick(1, 3));
          end
          injecting = 1;
          return_presenting = 1;
        end
      end else if (!model.chance(media_return_gap_percent)) begin
        tag = pick_due_return();
        if (tag >= 0) begin
          return_tag = tag;
          return_beat = 0;
          return_data = tag_data[tag];
          return_frame = '0;
          if (media_misframe_percent > 0 && model.chance(media_misframe_percent))
            return_frame = 2'(model.pick(1, 3));
          return_presenting = 1;
        end
      end
    end else if (!return_presenting) begin
      if (return_unknown || !model.chance(media_beat_gap_percent))
        return_presenting = 1;
    end
    media_rdata_valid = return_presenting;
    if (return_presenting) begin
      media_rdata_tag = 6'(return_tag);
      media_rdata_data = return_data[256*return_beat +: 256];
      media_rdata_last = (return_beat == 1) ^ return_frame[return_beat];
    end else begin
      media_rdata_tag = 6'(model.word());
      media_rdata_data = {model.word(), model.word(), model.word(), model.word(), model.word(), model.word(),
                          model.word(), model.word()};
      media_rdata_last = model.word() % 2;
    end

    // Readies of the media scheduler
    media_req_ready = rst_n && models_on && !injecting && edge_count >= media_req_hold_until
                   && model.chance(media_req_ready_percent);
    media_wdata_ready = rst_n && models_on && model.chance(media_wdata_ready_percent);
  endfunction

  function automatic void drive_axi();
    if (!cfg_rst_n || !models_on) begin
      axil_awvalid = 0;
      axil_wvalid = 0;
      axil_bready = 0;
      axil_arvalid = 0;
      axil_rready = 0;
      return;
    end
    if (write_active && !write_done && !write_aborted) begin
      if (!write_aw_done && write_aw_delay > 0)
        write_aw_delay--;
      if (!write_w_done && write_w_delay > 0)
        write_w_delay--;
      axil_awvalid = !write_aw_done && write_aw_delay == 0;
      axil_wvalid = !write_w_done && write_w_delay == 0;
      axil_awaddr = write_address;
      axil_wdata = write_value;
      axil_wstrb = write_strobe;
    end else begin
      axil_awvalid = 0;
      axil_wvalid = 0;
    end
    if (!axil_awvalid)
      axil_awaddr = 12'(model.word());
    if (!axil_wvalid) begin
      axil_wdata = model.word();
      axil_wstrb = 4'(model.word());
    end
    axil_bready = edge_count >= axi_hold_until && model.chance(axi_ready_percent);
    if (read_active && !read_done && !read_aborted) begin
      if (!read_ar_done && read_delay > 0)
        read_delay--;
      axil_arvalid = !read_ar_done && read_delay == 0;
      axil_araddr = read_address;
    end else begin
      axil_arvalid = 0;
    end
    if (!axil_arvalid)
      axil_araddr = 12'(model.word());
    axil_rready = edge_count >= axi_hold_until && model.chance(axi_ready_percent);
  endfunction

  always @(negedge clk) begin
    if (random_inputs) begin
      drive_random_inputs();
      if (cfg_clk)
        drive_random_axi();
    end else begin
      scan_en = 0;
      scan_in = '0;
      drive_host_ports();
      drive_media_ports();
      if (cfg_clk)
        drive_axi();
    end
  end

  // Sequence helpers

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(quarter_ns);
    end
  endtask

  task automatic cfg_tick(int count = 1);
    repeat (count) begin
      @(posedge cfg_clk);
      #(quarter_ns);
    end
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] value, output logic [1:0] response, output bit aborted,
                            input logic [3:0] strobe = 4'hf);
    while (write_active)
      tick();
    write_address = address;
    write_value = value;
    write_strobe = strobe;
    write_aw_delay = model.pick(0, axi_delay_max);
    write_w_delay = model.pick(0, axi_delay_max);
    write_aw_done = 0;
    write_w_done = 0;
    write_done = 0;
    write_aborted = 0;
    write_handshake_edge = -1;
    write_response_seen = 0;
    write_response_edge = -1;
    write_active = 1;
    while (!write_done && !write_aborted)
      tick();
    response = write_response;
    aborted = write_aborted;
    write_active = 0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] value, output logic [1:0] response, output bit aborted);
    while (read_active)
      tick();
    read_address = address;
    read_delay = model.pick(0, axi_delay_max);
    read_ar_done = 0;
    read_done = 0;
    read_aborted = 0;
    read_active = 1;
    while (!read_done && !read_aborted)
      tick();
    value = read_value;
    response = read_response;
    aborted = read_aborted;
    read_active = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value, logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    axil_write(address, value, response, aborted);
    if (aborted)
      fail($sformatf("AXI4-Lite write of 0x%03h aborted", address));
    else if (response !== expected)
      fail($sformatf("AXI4-Lite write of 0x%03h answered %b, expected %b", address, response, expected));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    axil_read(address, value, response, aborted);
    if (aborted)
      fail($sformatf("AXI4-Lite read of 0x%03h aborted", address));
    else if (response !== expected)
      fail($sformatf("AXI4-Lite read of 0x%03h answered %b, expected %b", address, response, expected));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected_value, logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected_value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected_value, mask));
  endtask

  // Issue a command and wait for its response
  task automatic command(int op, int index, output logic [1:0] response, output bit aborted);
    command_op = op;
    command_index = index;
    command_busy = 1;
    axil_write(REG_COMMAND, {22'b0, 2'(op), 2'b0, 6'(index)}, response, aborted);
    command_busy = 0;
  endtask

  // Every line accepted before the command's handshake must have left by its response
  function automatic void check_drained_before(longint handshake, string what);
    foreach (requests[i]) begin
      if (!requests[i].accepted || requests[i].abandoned || requests[i].accept_edge > handshake || requests[i].done)
        continue;
      if (requests[i].applied) begin
        // A write's beats may precede its media request, so judge it when the request pairs with them
        requests[i].leave_deadline = edge_count;
      end else begin
        fail($sformatf("%s (written at edge %0d) responded while %s accepted at %0d was still in flight", what,
                       handshake, requests[i].describe(), requests[i].accept_edge));
        return;
      end
    end
  endfunction

  task automatic stage_keys(block_t key1, block_t key2);
    for (int i = 0; i < 4; i++)
      write_register(REG_K1 + 12'(4 * i), key1[32*i +: 32]);
    for (int i = 0; i < 4; i++)
      write_register(REG_K2 + 12'(4 * i), key2[32*i +: 32]);
  endtask

  task automatic load_keys(int slot, block_t key1, block_t key2, bit stage = 1);
    logic [1:0] response;
    bit aborted;
    if (stage)
      stage_keys(key1, key2);
    model.unsettle_slot(slot);
    model.slot_valid[slot] = 0;
    model.key1[slot] = key1;
    model.key2[slot] = key2;
    command(OP_LOAD_KEYS, slot, response, aborted);
    if (aborted || response !== RESP_OKAY)
      fail($sformatf("LOAD_KEYS %0d answered %b (aborted %b)", slot, response, aborted));
    check_drained_before(write_handshake_edge, $sformatf("LOAD_KEYS %0d", slot));
    model.unsettled_slot = -1;
  endtask

  task automatic set_slot_valid(int slot, bit valid);
    logic [1:0] response;
    bit aborted;
    model.unsettle_slot(slot);
    model.slot_valid[slot] = valid;
    command(valid ? OP_SET_VALID : OP_CLEAR_VALID, slot, response, aborted);
    if (aborted || response !== RESP_OKAY)
      fail($sformatf("%s %0d answered %b (aborted %b)", valid ? "SET_VALID" : "CLEAR_VALID", slot, response, aborted));
    model.unsettled_slot = -1;
  endtask

  task automatic stage_ranges(logic [127:0] ranges);
    for (int r = 0; r < 4; r++)
      write_register(REG_RANGE + 12'(4 * r), ranges[32*r +: 32]);
  endtask

  task automatic load_ranges(int host, logic [127:0] ranges, bit stage = 1);
    logic [1:0] response;
    bit aborted;
    if (stage)
      stage_ranges(ranges);
    model.unsettle_host(host);
    model.host_loaded[host] = 1;
    model.ranges[host] = ranges;
    command(OP_LOAD_RANGES, host, response, aborted);
    if (aborted || response !== RESP_OKAY)
      fail($sformatf("LOAD_RANGES %0d answered %b (aborted %b)", host, response, aborted));
    check_drained_before(write_handshake_edge, $sformatf("LOAD_RANGES %0d", host));
    model.unsettled_host = -1;
  endtask

  task automatic wait_core_ready(int limit = 2000);
    logic [31:0] value;
    longint start;
    start = edge_count;
    value = 0;
    while (value[0] !== 1'b1) begin
      read_register(REG_STATUS, value);
      if (edge_count - start > limit) begin
        fail("CORE_READY did not rise");
        abort_run("core never ready");
      end
    end
  endtask

  // Take the unit count from FEATURES, the same after every reset
  task automatic read_features();
    logic [31:0] value;
    read_register(REG_FEATURES, value);
    if (value[31:2] !== '0 || value[1:0] < 1 || int'(value[1:0]) > MAX_ROUND_UNITS)
      fail($sformatf("FEATURES reads 0x%08h, expected 1 to %0d round units in bits 1:0 and zero above", value,
                     MAX_ROUND_UNITS));
    if (round_units > 0 && int'(value[1:0]) != round_units)
      fail($sformatf("FEATURES reads %0d round units, earlier %0d", value[1:0], round_units));
    if (round_units <= 0) begin
      round_units = int'(value[1:0]);
      note($sformatf("bench: slice built with %0d round units, latency bound %0d cycles after a quiet %0d, %.1f cycles per line",
                     round_units, latency_bound(), quiet_window(), line_cycles_bound()));
    end
  endtask

  task automatic setup_standard(int slots = 8);
    note("setup: load keys of the standard slots and ranges of all hosts");
    wait_core_ready();
    expect_register(REG_VERSION, VERSION_VALUE);
    for (int s = 0; s < slots; s++) begin
      load_keys(s, model.standard_key1[s], model.standard_key2[s]);
      set_slot_valid(s, 1);
    end
    for (int h = 0; h < 16; h++)
      load_ranges(h, model.standard_ranges(h));
    expect_register(REG_RANGE_LOADED, 32'h0000_ffff);
    expect_register(REG_SLOT_VALID_LO, (32'h1 << slots) - 1);
    expect_register(REG_RANGE, 32'h0);
    expect_register(REG_STATUS, 32'h1);
  endtask

  // Hold both resets from a clean edge for their minimum lengths
  task automatic apply_resets(bit core, bit cfg, int core_cycles = RESET_CYCLES, int cfg_cycles = CFG_RESET_CYCLES);
    cfg_tick();
    if (core)
      rst_n = 0;
    if (cfg)
      cfg_rst_n = 0;
    for (int cycle = 1; rst_n !== 1'b1 || cfg_rst_n !== 1'b1; cycle++) begin
      tick();
      if (cycle == core_cycles)
        rst_n = 1;
      if (cycle == 2 * cfg_cycles)
        cfg_rst_n = 1;
    end
  endtask

  task automatic reset_all();
    note("reset: both resets from time zero");
    rst_n = 0;
    cfg_rst_n = 0;
    models_on = 1;
    tick(RESET_FALL_EDGES);
    x_checks_on = 1;
    tick(RESET_FALL_EDGES);
    cfg_x_checks_on = 1;
    tick(2 * CFG_RESET_CYCLES - RESET_FALL_EDGES);
    cfg_tick();
    rst_n = 1;
    cfg_rst_n = 1;
    read_features();
  endtask

  function automatic int issue_read(int host, logic [33:0] addr);
    return new_request(0, host, addr, '0, '0);
  endfunction

  function automatic int issue_write(int host, logic [33:0] addr, line_t data, logic [63:0] enables = '1);
    return new_request(1, host, addr, data, enables);
  endfunction

  task automatic wait_pending_below(int limit);
    while (pending_requests.size() >= limit)
      tick();
  endtask

  // Random mapped traffic
  task automatic traffic(int count, int read_percent, int partial_percent, int pool_percent = 70, int max_pending = 3);
    int host;
    logic [33:0] addr;
    bit write;
    int id;
    for (int i = 0; i < count; i++) begin
      wait_pending_below(max_pending);
      write = !model.chance(read_percent);
      if (!model.choose_target(write, 0, model.chance(pool_percent), host, addr)) begin
        write = 0;
        if (!model.choose_target(0, 0, 0, host, addr))
          continue;
      end
      if (write)
        id = issue_write(host, addr, model.random_line(), model.chance(partial_percent) ? model.random_enables() : '1);
      else
        id = issue_read(host, addr);
    end
  endtask

  task automatic wait_done(int id, int limit = 3000);
    longint start;
    start = edge_count;
    while (!requests[id].done) begin
      if (edge_count - start > limit) begin
        fail($sformatf("%s did not complete within %0d cycles", requests[id].describe(), limit));
        dump_open_requests();
        abort_run("request lost");
      end
      tick();
    end
  endtask

  task automatic wait_accepted(int id, int limit = 3000);
    longint start;
    start = edge_count;
    while (!requests[id].accepted) begin
      if (edge_count - start > limit) begin
        fail($sformatf("%s was not accepted within %0d cycles", requests[id].describe(), limit));
        abort_run("request not accepted");
      end
      tick();
    end
  endtask

  task automatic drain(int limit = 20000);
    longint start;
    start = edge_count;
    while (open_count > 0 || pending_requests.size() > 0 || pending_beats.size() > 0) begin
      if (edge_count - start > limit) begin
        fail($sformatf("lines still in flight %0d cycles into the drain", limit));
        dump_open_requests();
        abort_run("drain timed out");
      end
      tick();
    end
    tick(20);
  endtask

  task automatic check_counter(logic [11:0] address, string name, int low, int high);
    logic [31:0] value;
    read_register(address, value);
    if (low > 16'hffff)
      low = 16'hffff;
    if (high > 16'hffff)
      high = 16'hffff;
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endtask

  // Framing counters and their STATUS bits
  task automatic check_framing();
    logic [31:0] value;
    if (host_framing_max > 0 || media_framing_max > 0)
      note($sformatf("check: framing counters, host %0d..%0d, media %0d..%0d", host_framing_min, host_framing_max,
                     media_framing_min, media_framing_max));
    check_counter(REG_HOST_FRAMING_COUNT, "HOST_FRAMING_COUNT", host_framing_min, host_framing_max);
    check_counter(REG_MEDIA_FRAMING_COUNT, "MEDIA_FRAMING_COUNT", media_framing_min, media_framing_max);
    read_register(REG_STATUS, value);
    if (value[31:4] !== '0)
      fail($sformatf("STATUS reads 0x%08h, with bits above 3 set", value));
    if ((host_framing_min > 0 && value[2] !== 1'b1) || (host_framing_max == 0 && value[2] !== 1'b0))
      fail($sformatf("STATUS HOST_FRAMING_ERROR is %b with %0d to %0d misframed write lines", value[2],
                     host_framing_min, host_framing_max));
    if ((media_framing_min > 0 && value[3] !== 1'b1) || (media_framing_max == 0 && value[3] !== 1'b0))
      fail($sformatf("STATUS MEDIA_FRAMING_ERROR is %b with %0d to %0d misframed media returns", value[3],
                     media_framing_min, media_framing_max));
  endtask

  task automatic check_counters();
    note($sformatf("check: counters, unknown tag %0d, unmapped %0d..%0d, invalid slot %0d..%0d", unknown_min,
                   unmapped_min, unmapped_max, invalid_min, invalid_max));
    check_counter(REG_UNKNOWN_TAG_COUNT, "UNKNOWN_TAG_COUNT", unknown_min, unknown_max);
    check_counter(REG_UNMAPPED_COUNT, "UNMAPPED_COUNT", unmapped_min, unmapped_max);
    check_counter(REG_INVALID_SLOT_COUNT, "INVALID_SLOT_COUNT", invalid_min, invalid_max);
    check_framing();
  endtask

  function automatic void set_quiet_buses();
    request_gap_percent = 0;
    wdata_gap_percent = 0;
    default_data_lag = 0;
    rdata_ready_percent = 100;
    media_req_ready_percent = 100;
    media_wdata_ready_percent = 100;
    media_return_gap_percent = 0;
    media_beat_gap_percent = 0;
    media_latency_min = 0;
    media_latency_max = 20;
    media_return_age_limit = 0;
    axi_delay_max = 0;
    axi_ready_percent = 100;
  endfunction

  function automatic void conclude(string reason);
    if (concluded)
      return;
    concluded = 1;
    $display("bench: test %s, %0d cycles, %0d requests accepted, %0d reads and %0d error reads checked,",
             test_name, edge_count, accepted_total, reads_checked, error_reads_checked);
    $display("bench: %0d media writes checked, %0d rejected writes dropped, %0d lines abandoned by reset,",
             media_writes_checked, rejected_writes_dropped, abandoned_total);
    $display("bench: %0d unknown-tag returns, %0d AXI4-Lite writes and %0d reads, %0d uncontended reads timed,",
             unknown_returns_sent, axi_writes, axi_reads, latency_samples);
    $display("bench: %0d misframed write lines, %0d misframed media returns, %0d reads checked after one",
             misframed_writes_sent, misframed_returns_sent, misframed_reads_checked);
    if (latency_samples > 0)
      $display("FIGURE read_latency_cycles %0d", latency_max);
    if (error_count == 0 && reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors%s%s", error_count, reason == "" ? "" : ", ", reason);
    $finish;
  endfunction

  // Model self-check

  function automatic void check_model();
    block_t key;
    line_t line;
    key = from_text(128'h000102030405060708090a0b0c0d0e0f);
    if (aes_encrypt(key, from_text(128'h00112233445566778899aabbccddeeff)) !== from_text(128'h69c4e0d86a7b0430d8cdb78070b4c55a))
      fail("bench AES model fails the FIPS-197 example");
    if (aes_decrypt(key, from_text(128'h69c4e0d86a7b0430d8cdb78070b4c55a)) !== from_text(128'h00112233445566778899aabbccddeeff))
      fail("bench AES model fails the FIPS-197 example in decryption");
    line = encrypt_line('0, '0, '0, '0);
    if (line[255:0] !== {from_text(128'hcd43d2f59598ed858c02c2652fbf922e), from_text(128'h917cf69ebd68b2ec9b9fe9a3eadda692)})
      fail("bench XTS model fails IEEE 1619 vector 1");
  endfunction

  // Tests

  bit traffic_stop;

  task automatic test_workload();
    int warmup_limit;
    int measured;
    int base;
    int start_line;
    int start_tags;
    bit measure_done;
    longint first_edge;
    longint last_edge;
    real cycles_per_line;
    int host;
    logic [33:0] addr;
    logic [33:0] last_written;
    int last_host;
    int id;
    set_quiet_buses();
    media_latency_min = 4;
    media_latency_max = 30;
    reset_all();
    setup_standard();
    model.build_pool(2048, 12'h000, 12'h027);
    warmup_limit = 1500;
    measured = 1500;
    note($sformatf("phase: sustained mix of two reads to one full write, %0d lines after the media tags fill",
                   measured));
    base = accepted_total;
    measure_done = 0;
    last_written = '0;
    last_host = -1;
    branches_left[0] = 2;
    fork
      begin
        for (int i = 0; !measure_done; i++) begin
          wait_pending_below(4);
          if (i % 3 == 2) begin
            void'(model.choose_target(1, 0, model.chance(50), host, addr));
            id = issue_write(host, addr, model.random_line());
            last_written = addr;
            last_host = host;
          end else if (i % 25 == 0 && last_host >= 0 && model.host_for_line(last_written, 0) >= 0) begin
            id = issue_read(model.host_for_line(last_written, 0), last_written);
          end else begin
            void'(model.choose_target(0, 0, model.chance(50), host, addr));
            id = issue_read(host, addr);
          end
          if (i % 500 == 499)
            note($sformatf("workload: %0d lines issued, %0d media tags in use", i + 1, media_tags_busy()));
        end
        branches_left[0]--;
      end

      // Start the count once the media tags are full
      // The front end outruns the decrypt unit for about a thousand lines at
      // one unit, until every tag is held. Reads whose tweak is still being
      // encrypted hold tags that the media bus does not show, so the tags
      // count as full at 60. A slice whose tags never fill is measured from
      // the warm-up limit instead.
      begin
        while (media_tags_busy() < MEDIA_TAGS - HIDDEN_TAGS && accepted_total - base < warmup_limit)
          tick();
        start_line = accepted_total - base;
        start_tags = media_tags_busy();
        first_edge = edge_count;
        note($sformatf("workload: steady state from line %0d, %0d of %0d media tags in use", start_line, start_tags,
                       MEDIA_TAGS));
        while (accepted_total < base + start_line + measured)
          tick();
        last_edge = edge_count;
        measure_done = 1;
        branches_left[0]--;
      end
    join_none
    wait (branches_left[0] == 0);
    cycles_per_line = real'(last_edge - first_edge) / real'(measured);
    note($sformatf("workload: %0d lines accepted in %0d cycles from line %0d on", measured, last_edge - first_edge,
                   start_line));
    if (start_tags < MEDIA_TAGS - HIDDEN_TAGS)
      note($sformatf("workload: media tags never filled, measured from the warm-up limit of %0d lines", warmup_limit));
    $display("FIGURE round_units %0d", round_units);
    $display("FIGURE cycles_per_line %.2f", cycles_per_line);
    if (cycles_per_line > line_cycles_bound())
      fail($sformatf("steady mix takes %.2f cycles per line over %0d lines from line %0d, bound %.2f at %0d round units",
                     cycles_per_line, measured, start_line, line_cycles_bound(), round_units));
    note("phase: drain");
    drain();

    note("phase: isolated reads after the mix, a quiet window apart");
    for (int i = 0; i < 12; i++) begin
      void'(model.choose_target(0, 0, 1, host, addr));
      id = issue_read(host, addr);
      wait_done(id);
      tick(quiet_window());
    end
    if (latency_samples == 0)
      fail("no isolated read after the mix was uncontended");
    check_counters();
  endtask

  // Place a read's media return a set number of cycles after a partial write's
  task automatic partial_then_read(int gap, int write_host, logic [33:0] write_line, int read_host,
                                   logic [33:0] read_line);
    int writer;
    int reader;
    longint start;
    bit contended;
    string verdict;
    contended = gap < quiet_window();
    writer = issue_write(write_host, write_line, model.random_line(), model.random_enables());
    reader = issue_read(read_host, read_line);

    // Hold both returns until both media reads are out
    requests[writer].return_from = RETURN_HELD;
    requests[reader].return_from = RETURN_HELD;
    start = edge_count;
    while (!(requests[writer].media_read_issued && requests[reader].media_read_issued) && edge_count - start < 2000)
      tick();
    if (!requests[writer].media_read_issued || !requests[reader].media_read_issued) begin
      fail($sformatf("media reads of %s and %s not issued within 2000 cycles", requests[writer].describe(),
                     requests[reader].describe()));
      abort_run("media read lost");
      return;
    end

    // Release the partial write's return, then the read's after the gap
    requests[writer].return_from = edge_count;
    start = edge_count;
    while (requests[writer].media_last_beat < 0 && edge_count - start < 2000)
      tick();
    requests[reader].return_from = requests[writer].media_last_beat + gap - 1;
    wait_done(reader);
    wait_done(writer);

    // Judge the read's classification and latency
    if (requests[reader].media_first_beat - requests[writer].media_last_beat != gap)
      fail($sformatf("bench sequencing: media return of %s came %0d cycles after that of %s, not %0d",
                     requests[reader].describe(), requests[reader].media_first_beat - requests[writer].media_last_beat,
                     requests[writer].describe(), gap));
    verdict = requests[reader].latency_timed ? "timed as uncontended" : "contended";
    note($sformatf("latency: read returned %0d cycles after a partial write's last media beat took %0d cycles, %s", gap,
                   requests[reader].read_latency, verdict));
    if (contended && requests[reader].latency_timed)
      fail($sformatf("%s, returned %0d cycles after a partial write's, counted as uncontended inside the %0d-cycle window",
                     requests[reader].describe(), gap, quiet_window()));
    if (!contended && !requests[reader].latency_timed)
      fail($sformatf("%s, returned %0d cycles after a partial write's, not counted as uncontended outside the %0d-cycle window",
                     requests[reader].describe(), gap, quiet_window()));
  endtask

  task automatic test_latency();
    int hosts [24];
    logic [33:0] lines [24];
    int id;
    set_quiet_buses();
    media_latency_min = 0;
    media_latency_max = 0;
    reset_all();
    setup_standard();
    note("phase: write the lines to read back");
    for (int i = 0; i < 24; i++) begin
      void'(model.choose_target(1, 0, 0, hosts[i], lines[i]));
      if (i < 16)
        id = issue_write(hosts[i], lines[i], model.random_line());
      else if (i < 20)
        id = issue_write(hosts[i], lines[i], model.random_line(), model.random_enables());
    end
    drain();
    note("phase: isolated reads with zero media latency, a quiet window apart");
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 24; i++) begin
        id = issue_read(round == 0 ? hosts[i] : model.host_for_line(lines[i], 0), lines[i]);
        wait_done(id);
        tick(quiet_window());
      end
    end
    note($sformatf("latency: %0d uncontended reads, largest latency %0d cycles", latency_samples, latency_max));
    if (latency_samples < 40)
      fail($sformatf("only %0d of 48 isolated reads were uncontended", latency_samples));
    drain();

    note("phase: reads returned just inside and outside the quiet window after a partial write's return");
    foreach (PARTIAL_GAPS[i]) begin
      partial_then_read(quiet_window() + PARTIAL_GAPS[i], hosts[i], lines[i], hosts[i + 8], lines[i + 8]);
      drain();
      tick(quiet_window());
    end
    check_counters();
  endtask

  task automatic test_partial();
    logic [63:0] patterns [$];
    int hosts [8];
    logic [33:0] lines [8];
    int host;
    logic [33:0] addr;
    int id;
    set_quiet_buses();
    media_latency_min = 0;
    media_latency_max = 20;
    reset_all();
    setup_standard();

    note("phase: strobe patterns on written lines");
    for (int i = 0; i < 8; i++) begin
      void'(model.choose_target(1, 0, 0, hosts[i], lines[i]));
      id = issue_write(hosts[i], lines[i], model.random_line());
    end
    patterns.push_back('0);
    for (int b = 0; b < 64; b += 15)
      patterns.push_back(64'h1 << b);
    patterns.push_back(64'h1 << 63);
    patterns.push_back(64'h0000_0000_ffff_ffff);
    patterns.push_back(64'hffff_ffff_0000_0000);
    patterns.push_back(64'h5555_5555_5555_5555);
    patterns.push_back(64'haaaa_aaaa_aaaa_aaaa);
    patterns.push_back(~64'h1);
    patterns.push_back(~(64'h1 << 63));
    patterns.push_back(~(64'h1 << 31));
    for (int j = 0; j < 4; j++)
      patterns.push_back(64'hffff << (16 * j));
    for (int j = 0; j < 4; j++)
      patterns.push_back({model.word(), model.word()});
    foreach (patterns[p]) begin
      id = issue_write(hosts[p % 8], lines[p % 8], model.random_line(), patterns[p]);
      if (p % 2 == 1)
        id = issue_read(model.host_for_line(lines[p % 8], 0), lines[p % 8]);
    end
    drain();

    note("phase: back-to-back partial writes to one line");
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 6; j++)
        id = issue_write(hosts[i], lines[i], model.random_line(), model.random_enables());
      id = issue_read(hosts[i], lines[i]);
      for (int j = 0; j < 3; j++)
        id = issue_write(model.host_for_line(lines[i], 1), lines[i], model.random_line(), model.random_enables());
      id = issue_read(hosts[i], lines[i]);
      id = issue_write(hosts[i], lines[i], model.random_line());
      id = issue_write(hosts[i], lines[i], model.random_line(), model.random_enables());
      id = issue_read(hosts[i], lines[i]);
    end
    drain();

    note("phase: partial writes to untouched lines");
    for (int i = 0; i < 8; i++) begin
      void'(model.choose_target(1, 0, 0, host, addr));
      id = issue_write(host, addr, model.random_line(), model.random_enables());
      id = issue_read(host, addr);
    end
    drain();

    note("phase: random mix over a small pool of lines");
    model.build_pool(16, 12'h000, 12'h027);
    traffic(240, 40, 70, 100);
    drain();
    check_counters();
  endtask

  // Reads of other lines go on at every fill level of the hazard queue
  task automatic pass_other_lines(logic [33:0] held_line, int fill);
    int host;
    logic [33:0] addr;
    int ids [$];
    longint start;
    bit all_done;
    for (int i = 0; i < 2; i++) begin
      do
        void'(model.choose_target(0, 0, 0, host, addr));
      while (addr == held_line);
      ids.push_back(issue_read(host, addr));
    end
    start = edge_count;
    all_done = 0;
    while (!all_done && edge_count - start < 600) begin
      tick();
      all_done = 1;
      foreach (ids[i])
        all_done = all_done && requests[ids[i]].done;
    end
    foreach (ids[i])
      if (!requests[ids[i]].done)
        fail($sformatf("%s %s within 600 cycles while the hazard queue held %0d entries", requests[ids[i]].describe(),
                       requests[ids[i]].accepted ? "did not complete" : "was not accepted", fill));
  endtask

  task automatic test_hazard();
    int host;
    int other_host;
    logic [33:0] addr;
    logic [33:0] other_addr;
    int id;
    int held;
    int queued [$];
    int behind [$];
    int blocked;
    int taken;
    longint start;
    set_quiet_buses();
    media_latency_min = 0;
    media_latency_max = 10;
    reset_all();
    setup_standard();

    note("phase: read after write to the same line");
    for (int i = 0; i < 8; i++) begin
      void'(model.choose_target(1, 0, 0, host, addr));
      id = issue_write(host, addr, model.random_line());
      id = issue_read(model.host_for_line(addr, 0), addr);
      if (i % 2 == 0) begin
        id = issue_write(host, addr, model.random_line());
        id = issue_read(host, addr);
      end
    end
    drain();

    note("phase: write after read with the media request bus held");
    for (int i = 0; i < 6; i++) begin
      void'(model.choose_target(1, 0, 0, host, addr));
      id = issue_read(model.host_for_line(addr, 0), addr);
      id = issue_write(host, addr, model.random_line(), i % 2 == 0 ? '1 : model.random_enables());
      wait_accepted(id);
      media_req_hold_until = edge_count + 200;
      tick(210);
    end
    drain();

    note("phase: partial after partial on one line");
    for (int i = 0; i < 4; i++) begin
      void'(model.choose_target(1, 0, 0, host, addr));
      for (int j = 0; j < 3; j++)
        id = issue_write(model.host_for_line(addr, 1), addr, model.random_line(), model.random_enables());
      id = issue_read(host, addr);
    end
    drain();

    note("phase: fill the hazard queue behind a write waiting for data");
    void'(model.choose_target(1, 0, 0, host, addr));
    held = issue_write(host, addr, model.random_line());
    requests[held].hold_data = 1;
    wait_accepted(held);
    for (int fill = 1; fill <= HAZARD_QUEUE_DEPTH; fill++) begin
      queued.push_back(issue_read(model.host_for_line(addr, 0), addr));
      wait_accepted(queued[fill - 1]);
      tick(20);
      pass_other_lines(addr, fill);
    end

    note("hazard: a fifth request of the held line, then requests of other lines");
    blocked = issue_read(model.host_for_line(addr, 0), addr);
    behind.delete();
    for (int i = 0; i < INPUT_BUFFER_EXTRA + 3; i++) begin
      do
        void'(model.choose_target(i % 2, 0, 0, other_host, other_addr));
      while (other_addr == addr);
      if (i % 2 == 1)
        behind.push_back(issue_write(other_host, other_addr, model.random_line()));
      else
        behind.push_back(issue_read(other_host, other_addr));
    end
    tick(150);
    if (!requests[blocked].accepted)
      fail("a request of the held line was not taken while the hazard queue was full and the front end ran");
    note("hazard: release the held write data");
    requests[held].hold_data = 0;
    wait_done(held);
    wait_done(blocked);
    foreach (behind[i])
      wait_done(behind[i]);
    taken = 0;
    foreach (behind[i])
      if (requests[blocked].accept_edge >= 0 && requests[behind[i]].accept_edge > requests[blocked].accept_edge
          && requests[behind[i]].accept_edge <= requests[held].media_write_edge)
        taken++;
    note($sformatf("hazard: the waiting request was taken at edge %0d, %0d more before the first entry could leave at %0d",
                   requests[blocked].accept_edge, taken, requests[held].media_write_edge));
    if (taken > INPUT_BUFFER_EXTRA)
      fail($sformatf("%0d requests taken after a request stopped the front end behind a full hazard queue, at most %0d allowed",
                     taken, INPUT_BUFFER_EXTRA));
    drain();

    note("phase: write after a read whose tweak waits behind other work");
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 12; j++) begin
        void'(model.choose_target(1, 0, 0, other_host, other_addr));
        id = issue_write(other_host, other_addr, model.random_line());
      end
      void'(model.choose_target(1, 0, 0, host, addr));
      id = issue_read(model.host_for_line(addr, 0), addr);
      id = issue_write(host, addr, model.random_line(), i % 2 == 0 ? '1 : model.random_enables());
    end
    drain();

    note("phase: a read between two writes of its line");
    for (int i = 0; i < 4; i++) begin
      void'(model.choose_target(1, 0, 0, host, addr));
      id = issue_write(host, addr, model.random_line(), i < 2 ? '1 : model.random_enables());
      requests[id].data_lag = 60;
      id = issue_read(model.host_for_line(addr, 0), addr);
      id = issue_write(host, addr, model.random_line(), i % 2 == 0 ? '1 : model.random_enables());
    end
    drain();

    note("phase: queued reads and partial writes competing for tags");
    media_latency_min = 150;
    media_latency_max = 250;
    model.build_pool(6, 12'h000, 12'h027);
    for (int i = 0; i < 3; i++) begin
      foreach (model.line_pool[j]) begin
        id = issue_write(model.host_for_line(model.line_pool[j], 1), model.line_pool[j], model.random_line(),
                         model.random_enables());
        id = issue_read(model.host_for_line(model.line_pool[j], 0), model.line_pool[j]);
      end
      for (int j = 0; j < 70; j++) begin
        void'(model.choose_target(0, 0, 0, host, addr));
        id = issue_read(host, addr);
      end
    end
    drain();
    media_latency_min = 0;
    media_latency_max = 10;

    note("phase: a read arriving as its line's media write is taken");
    for (int offset = -2; offset <= 3; offset++) begin
      void'(model.choose_target(1, 0, 0, host, addr));
      media_req_hold_until = edge_count + 100000;
      held = issue_write(host, addr, model.random_line());
      start = edge_count;
      while (!(media_req_valid === 1'b1 && media_req_write === 1'b1) && edge_count - start < 500)
        tick();
      media_req_hold_until = edge_count + offset;
      id = issue_read(model.host_for_line(addr, 0), addr);
      wait_done(id);
      wait_done(held);
    end
    media_req_hold_until = 0;
    drain();

    note("phase: same-line mix at full rate");
    model.build_pool(8, 12'h000, 12'h027);
    traffic(200, 50, 30, 100, 4);
    drain();
    check_counters();
  endtask

  task automatic test_reload();
    block_t key1;
    block_t key2;
    int host;
    logic [33:0] addr;
    int id;
    int held;
    int slot;
    logic [127:0] ranges;
    set_quiet_buses();
    media_latency_min = 0;
    media_latency_max = 30;
    reset_all();
    setup_standard();
    model.build_pool(256, 12'h000, 12'h027);

    note("phase: traffic on every slot");
    traffic(150, 60, 25);

    note("phase: reload the keys of slot 3 with its reads and writes in flight");
    slot = 3;
    for (int i = 0; i < 8; i++) begin
      void'(model.target_in_slot(slot, host, addr));
      if (i % 3 == 0) begin
        id = issue_read(host, addr);
      end else begin
        id = issue_write(host, addr, model.random_line(), i % 3 == 1 ? '1 : model.random_enables());
        requests[id].data_lag = 40;
      end
    end
    write_register(REG_RANGE, range_word(1, 9, 12'h123, 12'h456));
    model.write_paused_slot[slot] = 1;
    wait_pending_below(1);
    key1 = model.random_block();
    key2 = model.random_block();
    branches_left[0] = 2;
    fork
      begin
        load_keys(slot, key1, key2);
        branches_left[0]--;
      end
      begin
        traffic(40, 70, 20);
        branches_left[0]--;
      end
    join_none
    wait (branches_left[0] == 0);
    expect_register(REG_RANGE, 32'h0);
    expect_register(REG_SLOT_VALID_LO, 32'h0, 32'h1 << slot);
    traffic(20, 70, 0);
    set_slot_valid(slot, 1);
    model.write_paused_slot[slot] = 0;
    traffic(120, 60, 25);

    note("phase: reload the ranges of host 5 with its lines in flight");
    host = 5;
    for (int i = 0; i < 6; i++) begin
      void'(model.choose_target(1, 0, 0, id, addr));
      if (model.request_allowed(1, host, addr, 0)) begin
        id = issue_write(host, addr, model.random_line(), i % 2 == 0 ? '1 : model.random_enables());
        requests[id].data_lag = 40;
      end
      if (model.request_allowed(0, host, addr, 0))
        id = issue_read(host, addr);
    end
    model.write_paused_host[host] = 1;
    wait_pending_below(1);
    ranges = model.standard_ranges(host);
    ranges[31:0] = range_word(1, 7, 12'h000, 12'h00f);
    ranges[63:32] = range_word(1, 1, 12'h010, 12'h027);
    branches_left[0] = 2;
    fork
      begin
        load_ranges(host, ranges);
        branches_left[0]--;
      end
      begin
        traffic(40, 70, 20);
        branches_left[0]--;
      end
    join_none
    wait (branches_left[0] == 0);
    model.write_paused_host[host] = 0;
    traffic(120, 60, 25);

    note("phase: LOAD_KEYS waits for a write whose data is held");
    slot = 6;
    void'(model.target_in_slot(slot, host, addr));
    held = issue_write(host, addr, model.random_line());
    requests[held].hold_data = 1;
    wait_accepted(held);
    model.write_paused_slot[slot] = 1;
    wait_pending_below(1);
    key1 = model.random_block();
    key2 = model.random_block();
    stage_keys(key1, key2);
    model.unsettle_slot(slot);
    model.slot_valid[slot] = 0;
    model.key1[slot] = key1;
    model.key2[slot] = key2;
    start_command(OP_LOAD_KEYS, slot);
    traffic(30, 80, 0);
    tick(150);
    if (forked_finished)
      fail("LOAD_KEYS finished while a write accepted before it waited for data");
    requests[held].hold_data = 0;
    while (!forked_finished)
      tick();
    if (forked_aborted || forked_response !== RESP_OKAY)
      fail($sformatf("LOAD_KEYS %0d answered %b", slot, forked_response));
    check_drained_before(write_handshake_edge, "LOAD_KEYS with a held write");
    model.unsettled_slot = -1;
    set_slot_valid(slot, 1);
    model.write_paused_slot[slot] = 0;
    traffic(100, 60, 25);
    drain();
    check_counters();
  endtask

  task automatic error_traffic(int count, int error_percent);
    int host;
    logic [33:0] addr;
    bit write;
    bit want_error;
    int id;
    for (int i = 0; i < count; i++) begin
      wait_pending_below(3);
      write = model.chance(35);
      want_error = model.chance(error_percent);
      if (!model.choose_target(write, want_error, 0, host, addr))
        continue;
      if (write)
        id = issue_write(host, addr, model.random_line(), model.chance(20) ? model.random_enables() : '1);
      else
        id = issue_read(host, addr);
    end
  endtask

  // Random mapped and rejected lines, some writes misframed
  task automatic misframed_traffic(int count, int misframe_percent);
    int host;
    logic [33:0] addr;
    bit write;
    int id;
    for (int i = 0; i < count; i++) begin
      wait_pending_below(3);
      write = model.chance(45);
      if (!model.choose_target(write, model.chance(15), 0, host, addr))
        continue;
      if (write) begin
        id = issue_write(host, addr, model.random_line(), model.chance(25) ? model.random_enables() : '1);
        if (model.chance(misframe_percent))
          requests[id].wdata_frame = 2'(model.pick(1, 3));
      end else begin
        id = issue_read(host, addr);
      end
    end
  endtask

  // Every misframing of full, partial and rejected writes, each followed by a framed write and read back
  task automatic misframed_writes();
    int host;
    logic [33:0] addr;
    int next_host;
    logic [33:0] next_addr;
    int id;
    for (int i = 0; i < 12; i++) begin
      if (!model.choose_target(1, i % 4 >= 2, 0, host, addr) || !model.choose_target(1, 0, 0, next_host, next_addr)) begin
        fail("bench: no target for a misframed write");
        continue;
      end
      id = issue_write(host, addr, model.random_line(), i % 2 == 0 ? '1 : model.random_enables());
      requests[id].wdata_frame = 2'(i / 4 + 1);
      id = issue_write(next_host, next_addr, model.random_line(), i % 2 == 0 ? model.random_enables() : '1);
      id = issue_read(host, addr);
      id = issue_read(next_host, next_addr);
    end
  endtask

  // Answers while the clk domain is in reset or wiping its key table
  task automatic registers_in_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    longint start;
    expect_register(REG_VERSION, VERSION_VALUE);
    read_features();
    read_register(REG_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h while the clk domain is in reset or wiping", value));
    for (logic [11:0] address = REG_SLOT_VALID_LO; address <= REG_MEDIA_FRAMING_COUNT; address += 12'h4) begin
      if (address == 12'h04c)
        continue;
      read_register(address, value, RESP_SLVERR);
    end
    for (int op = 0; op < 4; op++) begin
      start = edge_count;
      command(op, 1, response, aborted);
      if (aborted || response !== RESP_SLVERR || edge_count - start > 20)
        fail($sformatf("command %0d while the clk domain is in reset answered %b after %0d cycles", op, response,
                       edge_count - start));
    end
    write_register(REG_RANGE + 12'hc, 32'h8765_4321);
    expect_register(REG_RANGE + 12'hc, 32'h8765_4321);
    write_register(REG_RANGE + 12'hc, 32'h0);
  endtask

  // Every register, byte lane and unmapped address
  task automatic register_map();
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    logic [11:0] read_only [11];
    logic [11:0] unmapped [10];
    logic [3:0] strobes [6];
    read_only = '{REG_VERSION, REG_STATUS, REG_FEATURES, REG_SLOT_VALID_LO, REG_SLOT_VALID_HI, REG_RANGE_LOADED,
                  REG_UNKNOWN_TAG_COUNT, REG_UNMAPPED_COUNT, REG_INVALID_SLOT_COUNT, REG_HOST_FRAMING_COUNT,
                  REG_MEDIA_FRAMING_COUNT};
    unmapped = '{12'h04c, 12'h04f, 12'h064, 12'h067, 12'h07c, 12'h0fc, 12'h100, 12'h400, 12'h800, 12'hffc};
    strobes = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0111};

    // Read every register at every byte offset
    for (int offset = 0; offset < 4; offset++) begin
      expect_register(REG_VERSION + 12'(offset), VERSION_VALUE);
      expect_register(REG_FEATURES + 12'(offset), 32'(round_units));
    end
    expect_register(REG_STATUS + 12'h3, 32'h1);
    expect_register(REG_HOST_FRAMING_COUNT + 12'h1, 32'h0, 32'h0000_ffff);
    expect_register(REG_MEDIA_FRAMING_COUNT + 12'h2, 32'h0, 32'h0000_ffff);
    expect_register(REG_COMMAND, 32'h0);
    for (int i = 0; i < 4; i++) begin
      write_register(REG_K1 + 12'(4 * i), 32'hffff_ffff);
      write_register(REG_K2 + 12'(4 * i) + 12'(i), 32'hffff_ffff);
      expect_register(REG_K1 + 12'(4 * i), 32'h0);
      expect_register(REG_K2 + 12'(4 * i), 32'h0);
    end
    for (int r = 0; r < 4; r++)
      write_register(REG_RANGE + 12'(4 * r), range_word(r % 2 == 0, 17 * r + 3, 12'h111 * (r + 1), 12'hfff - 12'(r)));
    for (int r = 0; r < 4; r++)
      expect_register(REG_RANGE + 12'(4 * r) + 12'(r), range_word(r % 2 == 0, 17 * r + 3, 12'h111 * (r + 1), 12'hfff - 12'(r)));
    write_register(REG_RANGE + 12'h9, 32'hffff_ffff);
    expect_register(REG_RANGE + 12'h8, 32'hbfff_ffff);

    // Writes to read-only registers are ignored and answered OKAY
    foreach (read_only[i])
      write_register(read_only[i], 32'hffff_ffff);
    expect_register(REG_VERSION, VERSION_VALUE);
    expect_register(REG_STATUS, 32'h1);
    expect_register(REG_FEATURES, 32'(round_units));
    for (int i = 3; i < 11; i++)
      expect_register(read_only[i], 32'h0, i >= 6 ? 32'h0000_ffff : 32'hffff_ffff);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      read_register(unmapped[i], value, RESP_SLVERR);
      if (value !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h returned 0x%08h", unmapped[i], value));
      axil_write(unmapped[i], 32'hffff_ffff, response, aborted, i % 2 == 0 ? 4'hf : 4'h3);
      if (response !== RESP_SLVERR)
        fail($sformatf("write of unmapped 0x%03h answered %b", unmapped[i], response));
    end

    // Writes without all four byte enables are ignored
    write_register(REG_RANGE + 12'h4, 32'h8a12_3456);
    foreach (strobes[i]) begin
      axil_write(REG_RANGE + 12'h4, 32'h0000_0001 << i, response, aborted, strobes[i]);
      if (response !== RESP_SLVERR)
        fail($sformatf("write with wstrb %b answered %b", strobes[i], response));
    end
    expect_register(REG_RANGE + 12'h4, 32'h8a12_3456);
    axil_write(REG_COMMAND, {22'b0, 2'(OP_LOAD_RANGES), 8'd0}, response, aborted, 4'b0011);
    if (response !== RESP_SLVERR)
      fail($sformatf("COMMAND with wstrb 0011 answered %b", response));
    expect_register(REG_RANGE_LOADED, 32'h0);
    expect_register(REG_RANGE + 12'h4, 32'h8a12_3456);
    for (int r = 0; r < 4; r++)
      write_register(REG_RANGE + 12'(4 * r), 32'h0);
    write_register(REG_RANGE + 12'h4, 32'h8a12_3456);
  endtask

  // Range staging keeps its words through key staging, and LOAD_RANGES uses them
  task automatic staging_order(int host);
    logic [127:0] ranges;
    block_t key1;
    block_t key2;
    logic [33:0] addr;
    int id;
    ranges[31:0] = range_word(1, 1, 12'h030, 12'h033);
    ranges[63:32] = range_word(1, 6, 12'h034, 12'h035);
    ranges[95:64] = range_word(0, 2, 12'h036, 12'h037);
    ranges[127:96] = range_word(1, 3, 12'h030, 12'h03f);
    key1 = model.random_block();
    key2 = model.random_block();
    stage_ranges(ranges);
    for (int i = 0; i < 4; i++)
      write_register(REG_K2 + 12'(4 * i), key2[32*i +: 32]);
    for (int i = 0; i < 4; i++)
      write_register(REG_K1 + 12'(4 * i), key1[32*i +: 32]);
    for (int r = 0; r < 4; r++)
      expect_register(REG_RANGE + 12'(4 * r), ranges[32*r +: 32]);

    // Load the staged words without writing them again
    load_ranges(host, ranges, 0);
    expect_register(REG_RANGE_LOADED, 32'h1 << host, 32'h1 << host);
    for (int r = 0; r < 4; r++)
      expect_register(REG_RANGE + 12'(4 * r), 32'h0);

    // Look up every region of the ranges and one on each side
    for (int region = 12'h02f; region <= 12'h040; region++) begin
      addr = {12'(region), 22'(model.word())};
      id = issue_read(host, addr);
      id = issue_write(host, addr, model.random_line(), region % 2 == 0 ? '1 : model.random_enables());
      id = issue_read(host, addr);
    end
    drain();
    check_counters();
  endtask

  // Lines of one way of leaving are in flight as a key or range command starts
  task automatic leave_then_command(int kind, bit range_command);
    string kind_names [5] = '{"mapped read", "rejected read", "full write", "partial write", "rejected write"};
    int ids [$];
    int host;
    logic [33:0] addr;
    block_t key1;
    block_t key2;
    logic [127:0] ranges;
    longint last_leave;
    string command_name;
    int id;

    // Stage first, so that the lines are still in flight at the command's first step
    key1 = model.random_block();
    key2 = model.random_block();
    ranges = {range_word(0, 1, 12'h000, 12'hfff), range_word(0, 2, 12'h000, 12'hfff), range_word(0, 3, 12'h000, 12'hfff),
              range_word(0, 0, 12'h000, 12'hfff)};
    if (range_command)
      stage_ranges(ranges);
    else
      stage_keys(key1, key2);

    // Hold the replies and the write data so that the lines leave after the command's write
    rdata_hold_until = edge_count + 60;
    for (int i = 0; i < 3; i++) begin
      if (!model.choose_target(kind >= 2, kind == 1 || kind == 4, 0, host, addr)) begin
        fail($sformatf("bench: no target for a %s", kind_names[kind]));
        continue;
      end
      if (kind < 2) begin
        id = issue_read(host, addr);
      end else begin
        id = issue_write(host, addr, model.random_line(), kind == 3 ? model.random_enables() : '1);
        requests[id].data_lag = 60;
      end
      ids.push_back(id);
    end
    foreach (ids[i])
      wait_accepted(ids[i]);
    if (range_command) begin
      command_name = "LOAD_RANGES";
      load_ranges(15, ranges, 0);
    end else begin
      command_name = "LOAD_KEYS";
      load_keys(30, key1, key2, 0);
    end
    last_leave = -1;
    foreach (ids[i]) begin
      if ((kind == 1 || kind == 4) != requests[ids[i]].may_be_rejected())
        fail($sformatf("bench: %s is not a %s", requests[ids[i]].describe(), kind_names[kind]));
      wait_done(ids[i]);
      if (requests[ids[i]].done_edge > last_leave)
        last_leave = requests[ids[i]].done_edge;
    end
    note($sformatf("leave: %s lines left by edge %0d, %s written at %0d and answered at %0d", kind_names[kind], last_leave,
                   command_name, write_handshake_edge, edge_count));
  endtask

  // Rejected reads while host read data is held: the slice pushes back and loses no reply
  task automatic rejected_reads_held(int count);
    int ids [$];
    int host;
    logic [33:0] addr;
    int taken;
    longint last_accept;
    int id;
    rdata_hold_until = edge_count + 100000;

    // Mix a rejected write, a mapped write and a mapped read into every eight requests
    for (int i = 0; i < count; i++) begin
      if (i % 8 == 5 && model.choose_target(1, 1, 0, host, addr))
        id = issue_write(host, addr, model.random_line(), '1);
      else if (i % 8 == 7 && model.choose_target(1, 0, 0, host, addr))
        id = issue_write(host, addr, model.random_line(), '1);
      else if (i % 8 == 3 && model.choose_target(0, 0, 0, host, addr))
        id = issue_read(host, addr);
      else if (model.choose_target(0, 1, 0, host, addr))
        id = issue_read(host, addr);
      else
        continue;
      ids.push_back(id);
    end

    // Wait until the front end stops taking requests
    taken = accepted_total;
    last_accept = edge_count;
    while (pending_requests.size() > 0 && edge_count - last_accept < 150) begin
      tick();
      if (accepted_total != taken) begin
        taken = accepted_total;
        last_accept = edge_count;
      end
    end
    note($sformatf("held replies: %0d of %0d requests taken while host read data was held", ids.size() -
                   pending_requests.size(), ids.size()));
    if (pending_requests.size() == 0)
      fail($sformatf("all %0d requests were taken while host read data was held, so host_req_ready never dropped",
                     ids.size()));

    // Release the host read data and wait for every reply
    rdata_hold_until = 0;
    foreach (ids[i])
      wait_done(ids[i], 2000);
  endtask

  // Many lines at once, so that tweaks and write pairs of different lines meet in the encrypt units
  task automatic encrypt_burst(int count, int write_percent, int partial_percent);
    int host;
    logic [33:0] addr;
    bit write;
    int id;
    for (int i = 0; i < count; i++) begin
      write = model.chance(write_percent);
      if (!model.choose_target(write, 0, 0, host, addr))
        continue;
      if (write)
        id = issue_write(host, addr, model.random_line(), model.chance(partial_percent) ? model.random_enables() : '1);
      else
        id = issue_read(host, addr);
    end
    drain();
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    logic [127:0] ranges;
    block_t key1;
    block_t key2;
    int high_slots [3] = '{40, 63, 32};
    int host;
    logic [33:0] addr;
    int id;
    set_quiet_buses();
    media_latency_min = 0;
    media_latency_max = 20;
    reset_all();

    note("phase: clk-domain registers and commands during the key table wipe");
    registers_in_reset();
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("the key table wipe ended before the register checks");
    wait_core_ready();

    note("phase: register map errors");
    register_map();
    command(OP_LOAD_RANGES, 16, response, aborted);
    if (response !== RESP_SLVERR)
      fail($sformatf("LOAD_RANGES 16 answered %b", response));
    command(OP_LOAD_RANGES, 63, response, aborted);
    if (response !== RESP_SLVERR)
      fail($sformatf("LOAD_RANGES 63 answered %b", response));
    expect_register(REG_RANGE_LOADED, 32'h0);
    expect_register(REG_RANGE + 12'h4, 32'h8a12_3456);

    note("phase: configuration with gaps");
    for (int s = 0; s < 4; s++) begin
      load_keys(s, model.standard_key1[s], model.standard_key2[s]);
      set_slot_valid(s, 1);
    end
    load_keys(5, model.standard_key1[5], model.standard_key2[5]);
    for (int h = 0; h < 12; h++) begin
      ranges[31:0] = range_word(1, h % 4, 12'h000, 12'h00f);
      ranges[63:32] = range_word(0, 0, 12'h010, 12'h01f);
      ranges[95:64] = range_word(1, 20, 12'h020, 12'h020);
      ranges[127:96] = range_word(1, 5, 12'h040, 12'h042);
      load_ranges(h, ranges);
    end
    expect_register(REG_RANGE_LOADED, 32'h0000_0fff);
    expect_register(REG_SLOT_VALID_LO, 32'h0000_000f);
    expect_register(REG_SLOT_VALID_HI, 32'h0);

    note("phase: unmapped and invalid-slot requests, boundaries and unloaded hosts");
    for (int i = 0; i < 12; i++) begin
      addr = {i == 0 ? 12'h03f : i == 1 ? 12'h040 : i == 2 ? 12'h042 : i == 3 ? 12'h043 : i == 4 ? 12'h010 :
              i == 5 ? 12'h020 : i == 6 ? 12'h021 : i == 7 ? 12'h00f : i == 8 ? 12'h000 : 12'h01f, 22'(model.word())};
      host = i < 10 ? i : 12 + i % 4;
      id = issue_read(host, addr);
      id = issue_write(host, addr, model.random_line(), i % 2 ? '1 : model.random_enables());
    end
    for (int i = 0; i < 8; i++)
      id = issue_read(13 + i % 3, {12'(i), 22'(model.word())});
    drain();
    check_counters();
    error_traffic(120, 50);
    drain();
    check_counters();

    note("phase: unknown-tag returns back to back while idle");
    unknown_returns_wanted = 6;
    while (unknown_returns_wanted > 0 || return_tag >= 0)
      tick();
    tick(20);
    check_counters();

    note("phase: valid bits set and cleared by command");
    set_slot_valid(5, 1);
    set_slot_valid(2, 0);
    expect_register(REG_SLOT_VALID_LO, 32'h0000_002b);
    error_traffic(60, 30);
    for (int i = 0; i < 4; i++)
      id = issue_read(i, {12'h041, 22'(model.word())});
    drain();
    set_slot_valid(2, 1);
    error_traffic(40, 30);
    drain();
    check_counters();

    note("phase: unknown-tag returns during traffic");
    branches_left[0] = 2;
    fork
      begin
        error_traffic(150, 20);
        branches_left[0]--;
      end
      begin
        for (int i = 0; i < 12; i++) begin
          tick(model.pick(3, 40));
          unknown_returns_wanted += i % 3 == 0 ? 2 : 1;
        end
        branches_left[0]--;
      end
    join_none
    wait (branches_left[0] == 0);
    while (unknown_returns_wanted > 0 || return_tag >= 0)
      tick();
    drain();
    check_counters();

    note("phase: misframed write data and media returns, alone and in mid-traffic");
    misframed_writes();
    drain();
    check_counters();
    media_misframe_percent = 30;
    branches_left[0] = 2;
    fork
      begin
        misframed_traffic(160, 20);
        branches_left[0]--;
      end
      begin
        for (int i = 0; i < 6; i++) begin
          tick(model.pick(10, 60));
          unknown_returns_wanted++;
          if (i % 2 == 0)
            unknown_misframes_wanted++;
        end
        branches_left[0]--;
      end
    join_none
    wait (branches_left[0] == 0);
    while (unknown_returns_wanted > 0 || return_tag >= 0)
      tick();
    media_misframe_percent = 0;
    drain();
    check_counters();
    if (read_frames_seen[3:1] != 3'b111 || misframed_returns_sent <= misframed_reads_checked)
      fail($sformatf("bench: %0d misframed media returns, %0d of them to reads, with the patterns %b", misframed_returns_sent,
                     misframed_reads_checked, read_frames_seen[3:1]));

    note("phase: framing counters through cfg_rst_n, then correctly framed lines");
    apply_resets(0, 1);
    check_framing();
    error_traffic(60, 20);
    drain();
    check_counters();

    note("phase: range staging written before the keys, then loaded");
    staging_order(13);

    note("phase: each way of leaving, then a key or range command in each epoch");
    for (int kind = 0; kind < 5; kind++) begin
      leave_then_command(kind, 0);
      leave_then_command(kind, 1);
    end
    drain();
    check_counters();

    note("phase: rejected reads while host read data is held");
    rejected_reads_held(40);
    drain();
    check_counters();

    note("phase: staging cleared by each load, partly staged keys and the upper slots");
    stage_keys(model.random_block(), model.random_block());
    ranges[31:0] = range_word(1, 40, 12'h100, 12'h1ff);
    ranges[63:32] = range_word(1, 63, 12'h200, 12'h2ff);
    ranges[95:64] = range_word(1, 32, 12'h300, 12'h3ff);
    ranges[127:96] = range_word(1, 47, 12'h400, 12'hfff);
    load_ranges(12, ranges);
    load_keys(40, '0, '0, 0);
    key1 = '0;
    key2 = '0;
    key1[95:64] = model.word();
    key2[63:32] = model.word();
    write_register(REG_K1 + 12'h8, key1[95:64]);
    write_register(REG_K2 + 12'h4, key2[63:32]);
    load_keys(63, key1, key2, 0);
    load_keys(32, model.random_block(), model.random_block());
    load_keys(47, model.random_block(), model.random_block());
    foreach (high_slots[i])
      set_slot_valid(high_slots[i], 1);
    expect_register(REG_SLOT_VALID_HI, 32'h8000_0101);
    expect_register(REG_SLOT_VALID_LO, 32'h0000_002f);
    for (int i = 0; i < 8; i++) begin
      addr = {12'h100 * (i % 4 + 1) + 12'(model.pick(0, 255)), 22'(model.word())};
      id = issue_write(12, addr, model.random_line(), i < 4 ? '1 : model.random_enables());
      id = issue_read(12, addr);
    end
    drain();
    set_slot_valid(63, 0);
    expect_register(REG_SLOT_VALID_HI, 32'h0000_0101);
    for (int i = 0; i < 4; i++)
      id = issue_read(12, {12'h200 + 12'(i), 22'(model.word())});
    drain();
    check_counters();

    note("phase: registers while rst_n is held");
    cfg_tick();
    rst_n = 0;
    tick(RESET_CYCLES);
    registers_in_reset();
    rst_n = 1;
    id = issue_read(12, {12'h100, 22'(model.word())});
    wait_core_ready();
    wait_done(id);
    if (!requests[id].received_error)
      fail("the first read after rst_n was not rejected");
    expect_register(REG_SLOT_VALID_LO, 32'h0);
    expect_register(REG_SLOT_VALID_HI, 32'h0);
    expect_register(REG_RANGE_LOADED, 32'h0);
    check_counters();
  endtask

  task automatic test_backpressure();
    int host;
    logic [33:0] addr;
    int other_host;
    logic [33:0] other_addr;
    int held;
    int reads [$];
    longint start;
    bit all_done;
    set_quiet_buses();
    request_gap_percent = 30;
    wdata_gap_percent = 30;
    rdata_ready_percent = 60;
    media_req_ready_percent = 60;
    media_wdata_ready_percent = 60;
    media_return_gap_percent = 30;
    media_beat_gap_percent = 30;
    media_latency_min = 0;
    media_latency_max = 60;
    axi_delay_max = 3;
    axi_ready_percent = 50;
    reset_all();
    setup_standard();
    model.build_pool(128, 12'h000, 12'h027);

    note("phase: random throttling on every bus, write data early, late and 40 cycles behind");
    for (int round = 0; round < 5; round++) begin
      default_data_lag = round == 0 ? -1 : round == 1 ? 40 : round == 2 ? 0 : round == 3 ? 7 : -1;
      traffic(60, 60, 25, 70, 4);
    end
    default_data_lag = 0;
    drain();

    note("phase: throttled AXI4-Lite commands and reads beside traffic");
    axi_delay_max = 6;
    branches_left[0] = 2;
    fork
      begin
        traffic(100, 60, 25, 70, 4);
        branches_left[0]--;
      end
      begin
        for (int slot = 50; slot < 54; slot++) begin
          load_keys(slot, model.random_block(), model.random_block());
          set_slot_valid(slot, 1);
          expect_register(REG_SLOT_VALID_HI, (32'h1 << (slot - 31)) - 32'h1, 32'h003c_0000);
          check_counters();
        end
        axi_hold_until = edge_count + 60;
        branches_left[1] = 2;
        fork
          begin
            write_register(REG_RANGE + 12'h8, 32'h8155_5aaa);
            branches_left[1]--;
          end
          begin
            expect_register(REG_SLOT_VALID_HI, 32'h003c_0000);
            branches_left[1]--;
          end
        join_none
        wait (branches_left[1] == 0);
        axi_hold_until = edge_count + 40;
        branches_left[1] = 2;
        fork
          begin
            expect_register(REG_RANGE + 12'h8, 32'h8155_5aaa);
            branches_left[1]--;
          end
          begin
            set_slot_valid(51, 0);
            branches_left[1]--;
          end
        join_none
        wait (branches_left[1] == 0);
        expect_register(REG_SLOT_VALID_HI, 32'h0034_0000);
        write_register(REG_RANGE + 12'h8, 32'h0);
        branches_left[0]--;
      end
    join_none
    wait (branches_left[0] == 0);
    axi_delay_max = 3;
    drain();

    note("phase: reads go on while write data lags by 40 cycles");
    void'(model.choose_target(1, 0, 0, host, addr));
    held = issue_write(host, addr, model.random_line());
    requests[held].data_lag = 40;
    for (int i = 0; i < 4; i++) begin
      do
        void'(model.choose_target(0, 0, 0, other_host, other_addr));
      while (other_addr == addr);
      reads.push_back(issue_read(other_host, other_addr));
    end
    wait_done(held);
    foreach (reads[i])
      if (!requests[reads[i]].accepted || requests[reads[i]].accept_edge > requests[held].first_beat_edge)
        fail($sformatf("%s was not accepted while the write data lagged", requests[reads[i]].describe()));
    drain();

    note("phase: reads complete while a write's data is held back");
    reads.delete();
    held = issue_write(host, addr, model.random_line());
    requests[held].hold_data = 1;
    for (int i = 0; i < 4; i++) begin
      do
        void'(model.choose_target(0, 0, 0, other_host, other_addr));
      while (other_addr == addr);
      reads.push_back(issue_read(other_host, other_addr));
    end
    start = edge_count;
    all_done = 0;
    while (!all_done && edge_count - start < 1500) begin
      tick();
      all_done = 1;
      foreach (reads[i])
        all_done = all_done && requests[reads[i]].done;
    end
    if (!all_done)
      fail("reads of other lines did not complete while a write waited for its data");
    requests[held].hold_data = 0;
    drain();

    note("phase: bursts of lines, so that tweaks and write pairs of different lines share the encrypt units");
    set_quiet_buses();
    encrypt_burst(120, 50, 30);
    note("backpressure: a burst with media write data throttled");
    media_wdata_ready_percent = 20;
    encrypt_burst(80, 70, 20);
    note("backpressure: a burst with write data ahead of its requests and gaps between beats");
    media_wdata_ready_percent = 100;
    default_data_lag = -1;
    wdata_gap_percent = 60;
    encrypt_burst(80, 60, 20);
    default_data_lag = 0;
    check_counters();
  endtask

  // Stoppable background traffic
  task automatic background_traffic(int read_percent, int partial_percent);
    int host;
    logic [33:0] addr;
    bit write;
    int id;
    while (!traffic_stop) begin
      if (pending_requests.size() >= 3 || !rst_n) begin
        tick();
        continue;
      end
      write = !model.chance(read_percent);
      if (!model.choose_target(write, 0, model.chance(70), host, addr)) begin
        tick();
        continue;
      end
      if (write)
        id = issue_write(host, addr, model.random_line(), model.chance(partial_percent) ? model.random_enables() : '1);
      else
        id = issue_read(host, addr);
      tick(model.pick(0, 6));
    end
  endtask

  // Run a command beside the sequence
  task automatic start_command(int op, int index);
    forked_finished = 0;
    write_handshake_edge = -1;
    fork
      begin
        logic [1:0] response;
        bit aborted;
        command(op, index, response, aborted);
        forked_response = response;
        forked_aborted = aborted;
        forked_finished = 1;
      end
    join_none
  endtask

  // Hold a write of the slot back so that a LOAD_KEYS stays in its wait
  task automatic start_stuck_load(int slot, output int held);
    int host;
    logic [33:0] addr;
    block_t key1;
    block_t key2;
    void'(model.target_in_slot(slot, host, addr));
    held = issue_write(host, addr, model.random_line());
    requests[held].hold_data = 1;
    model.write_paused_slot[slot] = 1;
    wait_accepted(held);
    key1 = model.random_block();
    key2 = model.random_block();
    stage_keys(key1, key2);
    model.unsettle_slot(slot);
    model.slot_valid[slot] = 0;
    model.key1[slot] = key1;
    model.key2[slot] = key2;
    start_command(OP_LOAD_KEYS, slot);
    tick(300);
    if (forked_finished)
      fail($sformatf("LOAD_KEYS %0d finished while a write accepted before it waited for data", slot));
    expect_register(REG_STATUS, 32'h3);
  endtask

  // Apply rst_n, or both resets, a given number of clk cycles after a command's handshake
  task automatic reset_in_command(bit both, int op, int index, int delay);
    int first_read;
    longint start;
    logic [31:0] value;
    if (op == OP_LOAD_KEYS)
      stage_keys(model.random_block(), model.random_block());
    index = op == OP_LOAD_RANGES ? index % 16 : index % 64;
    if (op == OP_LOAD_RANGES)
      stage_ranges(model.standard_ranges(index));
    start_command(op, index);
    start = edge_count;
    while (write_handshake_edge < 0 && edge_count - start < 200)
      tick();
    tick(delay);
    rst_n = 0;
    if (both)
      cfg_rst_n = 0;
    tick(RESET_CYCLES);

    // Access every port in the first cycle after each reset ends
    rst_n = 1;
    first_read = issue_read(index % 16, model.random_address());
    unknown_returns_wanted = 1;
    if (both) begin
      cfg_tick(CFG_RESET_CYCLES - RESET_CYCLES / 2);
      cfg_rst_n = 1;
    end
    branches_left[0] = 2;
    fork
      begin
        read_register(REG_STATUS, value);
        branches_left[0]--;
      end
      begin
        if (both)
          write_register(REG_K1 + 12'h4, 32'h600d_f00d);
        branches_left[0]--;
      end
    join_none
    wait (branches_left[0] == 0);
    if (value[0] !== 1'b0)
      fail("STATUS shows CORE_READY in the first cycle after rst_n");

    start = edge_count;
    while (!forked_finished && edge_count - start < 2 * WIPE_CYCLES)
      tick();
    if (!forked_finished)
      fail($sformatf("command %0d gave no response after rst_n fell %0d cycles after its write", op, delay));
    else if (!both && (forked_aborted || (forked_response !== RESP_SLVERR && forked_response !== RESP_OKAY)))
      fail($sformatf("command %0d answered %b (aborted %b) with rst_n %0d cycles after its write", op, forked_response,
                     forked_aborted, delay));
    wait_core_ready();
    wait_done(first_read);
    if (!requests[first_read].received_error)
      fail("a read in the first cycle after rst_n was not rejected");
    while (unknown_returns_wanted > 0 || return_tag >= 0)
      tick();
    expect_register(REG_SLOT_VALID_LO, 32'h0);
    expect_register(REG_SLOT_VALID_HI, 32'h0);
    expect_register(REG_RANGE_LOADED, 32'h0);
    if (both)
      expect_register(REG_RANGE, 32'h0);
    check_counters();
  endtask

  task automatic test_reset_core();
    int held;
    logic [1:0] response;
    bit aborted;
    int first_read;
    int second_read;
    logic [31:0] value;
    longint start;
    set_quiet_buses();
    media_latency_min = 0;
    media_latency_max = 30;
    reset_all();
    setup_standard();
    model.build_pool(256, 12'h000, 12'h027);

    note("phase: traffic and a LOAD_KEYS held in its wait");
    traffic_stop = 0;
    fork
      background_traffic(60, 25);
    join_none
    tick(200);
    start_stuck_load(4, held);

    note("phase: rst_n alone for its minimum length in mid-traffic");
    rst_n = 0;
    tick(RESET_CYCLES);
    traffic_stop = 1;
    rst_n = 1;
    first_read = issue_read(1, model.pool_line());
    unknown_returns_wanted = 1;
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS shows CORE_READY right after rst_n");
    start = edge_count;
    while (!forked_finished && edge_count - start < 400)
      tick();
    if (!forked_finished || forked_aborted || forked_response !== RESP_SLVERR)
      fail($sformatf("LOAD_KEYS in progress at rst_n answered %b (finished %b)", forked_response, forked_finished));
    model.write_paused_slot[4] = 0;
    model.unsettled_slot = -1;
    start = edge_count;
    command(OP_SET_VALID, 0, response, aborted);
    if (response !== RESP_SLVERR || edge_count - start > 20)
      fail($sformatf("COMMAND during the key table wipe answered %b after %0d cycles", response, edge_count - start));
    read_register(REG_SLOT_VALID_LO, value, RESP_SLVERR);
    read_register(REG_UNMAPPED_COUNT, value, RESP_SLVERR);
    expect_register(REG_VERSION, VERSION_VALUE);
    write_register(REG_RANGE + 12'h4, 32'h8123_4567);
    expect_register(REG_RANGE + 12'h4, 32'h8123_4567);
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS shows CORE_READY before the key table wipe can have finished");
    wait_core_ready();
    wait_done(first_read);
    if (!requests[first_read].received_error)
      fail("the first read after rst_n was not rejected");
    expect_register(REG_SLOT_VALID_LO, 32'h0);
    expect_register(REG_SLOT_VALID_HI, 32'h0);
    expect_register(REG_RANGE_LOADED, 32'h0);
    tick(10);
    check_counters();

    note("phase: traffic after the reset, over lines written before it");
    setup_standard();
    traffic(120, 60, 25);
    drain();
    check_counters();

    note("phase: rst_n again during the key table wipe");
    apply_resets(1, 0);
    first_read = issue_read(2, model.pool_line());
    tick(100);
    rst_n = 0;
    tick(RESET_CYCLES);
    rst_n = 1;
    second_read = issue_read(3, model.pool_line());
    if (!requests[first_read].abandoned)
      fail("bench: the read before the second reset was not dropped");
    wait_core_ready();
    wait_done(second_read);
    setup_standard();
    traffic(60, 60, 25);
    drain();

    note("phase: rst_n in each clk cycle of a command's transfer");
    for (int offset = 0; offset < 40; offset++) begin
      if (offset < 24)
        reset_in_command(0, OP_LOAD_KEYS, offset + 20, offset);
      else if (offset < 32)
        reset_in_command(0, OP_LOAD_RANGES, offset % 16, offset - 24);
      else
        reset_in_command(0, offset < 36 ? OP_SET_VALID : OP_CLEAR_VALID, offset + 20, offset % 4);
      if (offset % 8 == 7)
        note($sformatf("reset_core: %0d reset positions done", offset + 1));
    end

    note("phase: rst_n with every bus held back");
    traffic_stop = 0;
    fork
      background_traffic(60, 25);
    join_none
    tick(100);
    rdata_hold_until = edge_count + 100000;
    media_req_ready_percent = 0;
    media_wdata_ready_percent = 0;
    tick(80);
    traffic_stop = 1;
    cfg_tick();
    rst_n = 0;
    tick(RESET_CYCLES);
    rst_n = 1;
    rdata_hold_until = 0;
    media_req_ready_percent = 100;
    media_wdata_ready_percent = 100;
    first_read = issue_read(4, model.pool_line());
    wait_core_ready();
    wait_done(first_read);
    setup_standard();
    traffic(80, 60, 25);
    drain();
    check_counters();
  endtask

  task automatic test_reset_cfg();
    int held;
    logic [31:0] value;
    int slot;
    int host;
    logic [33:0] addr;
    int id;
    block_t old_key1;
    block_t old_key2;
    block_t key1;
    block_t key2;
    bit old_valid;
    longint start;
    set_quiet_buses();
    media_latency_min = 0;
    media_latency_max = 30;
    reset_all();
    setup_standard();
    model.build_pool(256, 12'h000, 12'h027);
    traffic_stop = 0;
    fork
      background_traffic(60, 25);
    join_none
    tick(150);

    note("phase: cfg_rst_n alone while LOAD_KEYS waits for a held write");
    slot = 4;
    write_register(REG_RANGE + 12'h8, 32'h8000_0001);
    start_stuck_load(slot, held);
    cfg_tick();
    cfg_rst_n = 0;
    cfg_tick(CFG_RESET_CYCLES);
    cfg_rst_n = 1;
    write_register(REG_K1, 32'h1234_5678);
    if (!forked_finished || !forked_aborted)
      fail("the LOAD_KEYS in progress was not abandoned by cfg_rst_n");
    expect_register(REG_RANGE + 12'h8, 32'h0);
    expect_register(REG_SLOT_VALID_LO, 32'h0, 32'h1 << slot);
    model.unsettled_slot = -1;
    model.slot_valid[slot] = 0;
    note("reset_cfg: release the held write, which keeps the old keys");
    requests[held].hold_data = 0;
    wait_done(held);
    key1 = model.random_block();
    key2 = model.random_block();
    load_keys(slot, key1, key2);
    set_slot_valid(slot, 1);
    model.write_paused_slot[slot] = 0;
    tick(100);

    note("phase: cfg_rst_n in each clk cycle of a command's transfer");
    slot = 6;
    model.write_paused_slot[slot] = 1;
    for (int offset = 0; offset < 32; offset++) begin
      int op;
      op = offset < 24 ? OP_LOAD_KEYS : offset < 28 ? OP_SET_VALID : OP_CLEAR_VALID;
      old_valid = model.slot_valid[slot];
      old_key1 = model.key1[slot];
      old_key2 = model.key2[slot];
      if (op == OP_SET_VALID && old_valid)
        set_slot_valid(slot, 0);
      if (op == OP_CLEAR_VALID && !old_valid)
        set_slot_valid(slot, 1);
      old_valid = model.slot_valid[slot];
      key1 = model.random_block();
      key2 = model.random_block();
      if (op == OP_LOAD_KEYS)
        stage_keys(key1, key2);
      model.unsettled_slot = slot;
      model.unsettled_old_valid = old_valid;
      model.unsettled_old_key1 = old_key1;
      model.unsettled_old_key2 = old_key2;
      model.slot_valid[slot] = op == OP_SET_VALID;
      if (op == OP_LOAD_KEYS) begin
        model.key1[slot] = key1;
        model.key2[slot] = key2;
      end
      start_command(op, slot);
      start = edge_count;
      while (write_handshake_edge < 0 && edge_count - start < 200)
        tick();
      tick(op == OP_LOAD_KEYS ? offset : offset - (op == OP_SET_VALID ? 24 : 28));
      cfg_rst_n = 0;
      cfg_tick(CFG_RESET_CYCLES);
      cfg_rst_n = 1;
      write_register(REG_K1, 32'h0bad_cafe);
      if (!forked_finished)
        fail($sformatf("command %0d did not end at cfg_rst_n %0d cycles after its write", op, offset));
      if (forked_finished && !forked_aborted && forked_response !== RESP_OKAY)
        fail($sformatf("command %0d answered %b", op, forked_response));
      read_register(REG_SLOT_VALID_LO, value);
      if (!forked_aborted && value[slot] !== (op == OP_SET_VALID))
        fail($sformatf("command %0d completed but slot %0d valid is %b", op, slot, value[slot]));
      if (op == OP_LOAD_KEYS && value[slot] && !old_valid)
        fail($sformatf("slot %0d became valid from an abandoned LOAD_KEYS", slot));
      model.slot_valid[slot] = value[slot];
      if (op == OP_LOAD_KEYS && value[slot]) begin
        model.key1[slot] = old_key1;
        model.key2[slot] = old_key2;
      end
      model.unsettled_slot = -1;
      key1 = model.random_block();
      key2 = model.random_block();
      load_keys(slot, key1, key2);
      set_slot_valid(slot, 1);
      void'(model.target_in_slot(slot, host, addr));
      id = issue_write(host, addr, model.random_line());
      wait_done(id);
      id = issue_read(host, addr);
      wait_done(id);
      if (offset % 8 == 7)
        note($sformatf("reset_cfg: %0d reset positions done", offset + 1));
    end
    model.write_paused_slot[slot] = 0;
    traffic_stop = 1;
    tick(10);
    drain();
    check_counters();
  endtask

  task automatic test_reset_both();
    int held;
    logic [31:0] value;
    int first_read;
    set_quiet_buses();
    media_latency_min = 0;
    media_latency_max = 30;

    note("phase: random inputs with no reset applied");
    random_inputs = 1;
    models_on = 0;
    tick(300);
    random_inputs = 0;

    note("phase: both resets together at their minimum lengths");
    cfg_tick();
    rst_n = 0;
    cfg_rst_n = 0;
    tick(RESET_FALL_EDGES);
    models_on = 1;
    x_checks_on = 1;
    tick(RESET_CYCLES - RESET_FALL_EDGES);
    rst_n = 1;
    first_read = issue_read(model.pick(0, 15), model.random_address());
    tick(2 * RESET_FALL_EDGES - RESET_CYCLES);
    cfg_x_checks_on = 1;
    cfg_tick(CFG_RESET_CYCLES - RESET_FALL_EDGES);
    cfg_rst_n = 1;
    branches_left[0] = 2;
    fork
      begin
        write_register(REG_RANGE, 32'h8000_0fff);
        branches_left[0]--;
      end
      begin
        read_register(REG_STATUS, value);
        branches_left[0]--;
      end
    join_none
    wait (branches_left[0] == 0);
    if (value[0] !== 1'b0)
      fail("STATUS shows CORE_READY in the first cycle after both resets");
    expect_register(REG_RANGE, 32'h8000_0fff);
    read_features();
    wait_core_ready();
    wait_done(first_read);
    if (!requests[first_read].received_error)
      fail("a read in the first cycle after both resets was not rejected");
    write_register(REG_RANGE, 32'h0);
    setup_standard();
    model.build_pool(256, 12'h000, 12'h027);
    traffic(120, 60, 25);
    drain();
    check_counters();

    note("phase: both resets in mid-traffic with a LOAD_KEYS in its wait");
    traffic_stop = 0;
    fork
      background_traffic(60, 25);
    join_none
    tick(150);
    start_stuck_load(2, held);
    cfg_tick();
    rst_n = 0;
    cfg_rst_n = 0;
    traffic_stop = 1;
    tick(RESET_CYCLES);
    rst_n = 1;
    first_read = issue_read(0, model.pool_line());
    cfg_tick(CFG_RESET_CYCLES - RESET_CYCLES / 2);
    cfg_rst_n = 1;
    write_register(REG_K2, 32'h5555_aaaa);
    if (!forked_finished || !forked_aborted)
      fail("the LOAD_KEYS in progress at both resets was not abandoned");
    read_register(REG_STATUS, value);
    model.write_paused_slot[2] = 0;
    model.unsettled_slot = -1;
    wait_core_ready();
    wait_done(first_read);
    check_counters();

    note("phase: both resets in each clk cycle of a command's transfer");
    for (int offset = 0; offset < 24; offset++) begin
      if (offset < 16)
        reset_in_command(1, offset % 2 == 0 ? OP_LOAD_KEYS : OP_LOAD_RANGES, offset + 40, offset);
      else
        reset_in_command(1, offset % 2 == 0 ? OP_SET_VALID : OP_CLEAR_VALID, offset + 40, offset - 16);
      if (offset % 8 == 7)
        note($sformatf("reset_both: %0d reset positions done", offset + 1));
    end
    setup_standard();
    traffic(120, 60, 25);
    drain();
    check_counters();
  endtask

  logic [1319:0] vector_rows [64];

  task automatic test_vectors();
    int count;
    block_t key1;
    block_t key2;
    logic [33:0] addr;
    line_t plaintext;
    line_t ciphertext;
    logic [127:0] ranges;
    int host;
    int id;
    set_quiet_buses();
    media_latency_min = 0;
    media_latency_max = 10;

    note("phase: bench model against the reference vectors");
    foreach (vector_rows[i])
      vector_rows[i] = '1;
    $readmemh("tests/cases/xts_vectors.hex", vector_rows);
    count = 0;
    while (count < 64 && vector_rows[count] !== '1 && !$isunknown(vector_rows[count]))
      count++;
    if (count == 0)
      fail("no rows read from tests/cases/xts_vectors.hex");
    for (int i = 0; i < count; i++) begin
      key1 = vector_rows[i][1319:1192];
      key2 = vector_rows[i][1191:1064];
      addr = vector_rows[i][1057:1024];
      plaintext = vector_rows[i][1023:512];
      ciphertext = vector_rows[i][511:0];
      if (encrypt_line(key1, key2, addr, plaintext) !== ciphertext)
        fail($sformatf("bench model encrypts vector row %0d wrongly", i));
      if (decrypt_line(key1, key2, addr, ciphertext) !== plaintext)
        fail($sformatf("bench model decrypts vector row %0d wrongly", i));
    end
    note($sformatf("vectors: %0d rows agree with the bench model", count));

    reset_all();
    wait_core_ready();
    note("phase: known answers through the slice");
    for (int i = 0; i < count; i++) begin
      key1 = vector_rows[i][1319:1192];
      key2 = vector_rows[i][1191:1064];
      addr = vector_rows[i][1057:1024];
      plaintext = vector_rows[i][1023:512];
      ciphertext = vector_rows[i][511:0];
      host = i % 16;
      load_keys(i, key1, key2);
      set_slot_valid(i, 1);
      ranges = '0;
      ranges[31:0] = range_word(1, i, int'(addr[33:22]), int'(addr[33:22]));
      load_ranges(host, ranges);
      if (!line_last_write.exists(addr)) begin
        media_memory[addr] = ciphertext;
        id = issue_read(host, addr);
        wait_done(id);
        if (requests[id].received !== plaintext)
          fail($sformatf("vector row %0d: read of its ciphertext, %s", i, difference(plaintext, requests[id].received)));
      end
      id = issue_write(host, addr, plaintext);
      wait_done(id);
      if (media_line(addr) !== ciphertext)
        fail($sformatf("vector row %0d: write left on media %s", i, difference(ciphertext, media_line(addr))));
      id = issue_write(host, addr, plaintext, 64'h00ff_00ff_00ff_00ff);
      id = issue_read(host, addr);
      wait_done(id);
      if (media_line(addr) !== ciphertext || requests[id].received !== plaintext)
        fail($sformatf("vector row %0d: partial rewrite of the same bytes changed the line", i));
    end
    drain();
    check_counters();
  endtask

  // Key-load liveness under heavy traffic

  bit traffic_held;
  int probes [$];
  int worst_key_load_edges;

  // Keep the host request queue full until stopped, pausing while held
  task automatic heavy_traffic(int reject_percent, int write_percent, int partial_percent);
    int host;
    logic [33:0] addr;
    bit write;
    int id;
    while (!traffic_stop) begin
      if (traffic_held || pending_requests.size() >= 6 || !rst_n) begin
        tick();
        continue;
      end
      write = model.chance(write_percent);
      if (!model.choose_target(write, model.chance(reject_percent), model.chance(30), host, addr)) begin
        tick();
        continue;
      end
      if (write)
        id = issue_write(host, addr, model.random_line(), model.chance(partial_percent) ? model.random_enables() : '1);
      else
        id = issue_read(host, addr);
    end
  endtask

  // A read that the command's step 1 turns from mapped to rejected
  function automatic int issue_probe(bit range_command, int index);
    int host;
    logic [33:0] addr;
    if (range_command) begin
      host = index;
      addr = {12'(model.pick(0, 15)), 22'(model.word())};
    end else if (!model.target_in_slot(index, host, addr)) begin
      fail($sformatf("bench: no line maps to slot %0d", index));
    end
    return issue_read(host, addr);
  endfunction

  // Top up the probes so that no other request is taken between them
  function automatic void feed_probes(bit range_command, int index);
    while (pending_requests.size() < 2 || probes.size() == 0)
      probes.push_back(issue_probe(range_command, index));
  endfunction

  // Run LOAD_KEYS or LOAD_RANGES beside the traffic and time its response
  task automatic timed_command(bit range_command, int index);
    string name;
    block_t key1;
    block_t key2;
    logic [127:0] ranges;
    longint start;
    longint mapped_until;
    longint rejected_from;
    longint last_leave;
    int last_line;
    longint elapsed;
    bit rejected_seen;
    int before_step [$];
    bit all_left;
    longint first_edge;
    int first_accepted;
    int first_beats;
    name = $sformatf("%s %0d", range_command ? "LOAD_RANGES" : "LOAD_KEYS", index);
    first_edge = edge_count;
    first_accepted = accepted_total;
    first_beats = beats_taken_total;

    // Stage the new words
    if (range_command) begin
      ranges = model.standard_ranges(index);
      ranges[31:0] = range_word(1, (index + 1) % 8, 12'h000, 12'h00f);
      stage_ranges(ranges);
    end else begin
      key1 = model.random_block();
      key2 = model.random_block();
      stage_keys(key1, key2);
    end

    // Hold other traffic until a probe is taken, so that only probes are taken around step 1
    probes.delete();
    traffic_held = 1;
    feed_probes(range_command, index);
    start = edge_count;
    while (!requests[probes[0]].accepted && edge_count - start < 2000) begin
      tick();
      feed_probes(range_command, index);
    end
    if (!requests[probes[0]].accepted) begin
      fail($sformatf("bench: no probe of %s was taken in 2000 cycles", name));
      abort_run("probe not taken");
      return;
    end

    // Start the command once the first probe is in
    if (range_command) begin
      model.unsettle_host(index);
      model.host_loaded[index] = 1;
      model.ranges[index] = ranges;
    end else begin
      model.unsettle_slot(index);
      model.slot_valid[index] = 0;
      model.key1[index] = key1;
      model.key2[index] = key2;
    end
    start_command(range_command ? OP_LOAD_RANGES : OP_LOAD_KEYS, index);

    // Probe until a rejected one has been answered, then let traffic go on
    rejected_seen = 0;
    start = edge_count;
    while (!rejected_seen && edge_count - start < 2000) begin
      tick();
      feed_probes(range_command, index);
      foreach (probes[i])
        rejected_seen = rejected_seen || requests[probes[i]].answered_rejected;
    end
    traffic_held = 0;
    if (!rejected_seen) begin
      fail($sformatf("no probe was rejected in 2000 cycles after %s was issued", name));
      abort_run("step 1 not seen");
      return;
    end

    // Place step 1 between the last mapped probe and the first rejected one
    foreach (probes[i])
      wait_done(probes[i], LIVENESS_WAIT_LIMIT);
    mapped_until = -1;
    rejected_from = -1;
    foreach (probes[i]) begin
      if (requests[probes[i]].answered_rejected) begin
        if (rejected_from < 0 || requests[probes[i]].accept_edge < rejected_from)
          rejected_from = requests[probes[i]].accept_edge;
      end else if (requests[probes[i]].accept_edge > mapped_until) begin
        mapped_until = requests[probes[i]].accept_edge;
      end
    end
    if (mapped_until < 0 || rejected_from < 0 || mapped_until >= rejected_from) begin
      fail($sformatf("%s: probes taken at edge %0d and before were mapped, from %0d on rejected", name, mapped_until,
                     rejected_from));
      abort_run("step 1 not placed");
      return;
    end

    // Wait for every line taken before step 1 to leave
    before_step.delete();
    foreach (requests[i])
      if (requests[i].accepted && !requests[i].abandoned && requests[i].accept_edge <= mapped_until)
        before_step.push_back(i);
    start = edge_count;
    while (!forked_finished && edge_count - start < LIVENESS_WAIT_LIMIT) begin
      all_left = 1;
      foreach (before_step[i])
        all_left = all_left && requests[before_step[i]].done;
      if (all_left)
        break;
      tick();
    end
    if (!forked_finished && !all_left) begin
      fail($sformatf("%s: lines taken before step 1 still in flight %0d cycles later", name, LIVENESS_WAIT_LIMIT));
      foreach (before_step[i])
        if (!requests[before_step[i]].done)
          $display("    open: %s accepted at %0d, media read at %0d tag %0d, media beats at %0d and %0d, %0d beats returned",
                   requests[before_step[i]].describe(), requests[before_step[i]].accept_edge,
                   requests[before_step[i]].media_read_edge, requests[before_step[i]].media_tag,
                   requests[before_step[i]].media_first_beat, requests[before_step[i]].media_last_beat,
                   requests[before_step[i]].beats_returned);
    end
    last_leave = rejected_from;
    last_line = -1;
    foreach (before_step[i]) begin
      if (!requests[before_step[i]].done)
        continue;
      if (requests[before_step[i]].done_edge > last_leave) begin
        last_leave = requests[before_step[i]].done_edge;
        last_line = before_step[i];
      end
    end

    // Give the response its bound with traffic running, then hold traffic if it is late
    while (!forked_finished && edge_count <= last_leave + 2 * KEY_LOAD_BOUND_CFG_CYCLES + 4)
      tick();
    if (!forked_finished) begin
      fail($sformatf("%s gave no response %0d cfg_clk cycles after the last line taken before its step 1 left", name,
                     KEY_LOAD_BOUND_CFG_CYCLES));
      traffic_held = 1;
      start = edge_count;
      while (!forked_finished && edge_count - start < LIVENESS_WAIT_LIMIT)
        tick();
      traffic_held = 0;
    end
    if (!forked_finished || forked_aborted || forked_response !== RESP_OKAY) begin
      fail($sformatf("%s answered %b (finished %b, aborted %b)", name, forked_response, forked_finished, forked_aborted));
      abort_run("command lost");
      return;
    end
    check_drained_before(write_handshake_edge, name);
    if (range_command)
      model.unsettled_host = -1;
    else
      model.unsettled_slot = -1;

    // Time the response from the last of those lines leaving
    elapsed = write_response_edge - last_leave;
    note($sformatf("liveness: %s took %0d cycles, with %0d requests and %0d write beats taken", name,
                   edge_count - first_edge, accepted_total - first_accepted, beats_taken_total - first_beats));
    note($sformatf("liveness: %s step 1 at edge %0d..%0d, last line before it left at %0d%s, response at %0d, %0d cfg_clk cycles",
                   name, mapped_until + 1, rejected_from, last_leave,
                   last_line >= 0 ? $sformatf(" (%s)", requests[last_line].describe()) : "", write_response_edge,
                   (elapsed + 1) / 2));
    if (elapsed > worst_key_load_edges)
      worst_key_load_edges = int'(elapsed);
    if (elapsed > 2 * KEY_LOAD_BOUND_CFG_CYCLES)
      fail($sformatf("%s responded %0d cfg_clk cycles after the last line taken before its step 1 left, bound %0d", name,
                     (elapsed + 1) / 2, KEY_LOAD_BOUND_CFG_CYCLES));
  endtask

  task automatic test_key_liveness();
    int reject_percents [3] = '{0, 0, 70};
    int write_percents [3] = '{35, 0, 50};
    int key_slots [3] = '{3, 5, 1};
    int range_hosts [3] = '{6, 9, 12};
    int first_accepted;
    set_quiet_buses();
    media_latency_min = 0;
    media_latency_max = 12;
    media_return_age_limit = 400;
    reset_all();
    setup_standard();
    model.build_pool(512, 12'h000, 12'h027);
    worst_key_load_edges = 0;

    for (int mix = 0; mix < 3; mix++) begin
      note($sformatf("phase: LOAD_KEYS and LOAD_RANGES beside traffic with %0d%% rejected requests, %0d%% writes",
                     reject_percents[mix], write_percents[mix]));
      traffic_stop = 0;
      traffic_held = 0;
      fork
        heavy_traffic(reject_percents[mix], write_percents[mix], 20);
      join_none
      first_accepted = accepted_total;
      tick(300);
      note($sformatf("liveness: %0d requests taken in 300 cycles of traffic alone", accepted_total - first_accepted));
      timed_command(0, key_slots[mix]);
      tick(100);
      timed_command(1, range_hosts[mix]);
      tick(100);
      traffic_stop = 1;
      tick();
      drain();
      set_slot_valid(key_slots[mix], 1);
      check_counters();
    end
    note($sformatf("liveness: slowest response %0d cfg_clk cycles after the last line before step 1 left, bound %0d",
                   (worst_key_load_edges + 1) / 2, KEY_LOAD_BOUND_CFG_CYCLES));
  endtask

  // One process per test keeps each test's code in a function of its own
  localparam string TEST_NAMES [12] = '{"workload", "latency", "partial", "hazard", "reload", "errors", "backpressure",
                                        "reset_core", "reset_cfg", "reset_both", "vectors", "key_liveness"};
  int launched = -1;
  bit test_finished;

  initial begin
    wait (launched == 0);
    test_workload();
    test_finished = 1;
  end

  initial begin
    wait (launched == 1);
    test_latency();
    test_finished = 1;
  end

  initial begin
    wait (launched == 2);
    test_partial();
    test_finished = 1;
  end

  initial begin
    wait (launched == 3);
    test_hazard();
    test_finished = 1;
  end

  initial begin
    wait (launched == 4);
    test_reload();
    test_finished = 1;
  end

  initial begin
    wait (launched == 5);
    test_errors();
    test_finished = 1;
  end

  initial begin
    wait (launched == 6);
    test_backpressure();
    test_finished = 1;
  end

  initial begin
    wait (launched == 7);
    test_reset_core();
    test_finished = 1;
  end

  initial begin
    wait (launched == 8);
    test_reset_cfg();
    test_finished = 1;
  end

  initial begin
    wait (launched == 9);
    test_reset_both();
    test_finished = 1;
  end

  initial begin
    wait (launched == 10);
    test_vectors();
    test_finished = 1;
  end

  initial begin
    wait (launched == 11);
    test_key_liveness();
    test_finished = 1;
  end

  // Run

  initial begin
    int seed;
    longint limit;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_on = $test$plusargs("trace");
    quarter_ns = period_ns / 4.0;
    model = new(seed);
    for (int e = 0; e < LOG_SIZE; e++) begin
      media_beat_log[e] = 0;
      presented_log[e] = 0;
      ready_low_log[e] = 0;
      command_log[e] = 0;
    end
    reset_media_model();
    for (int h = 0; h < 16; h++)
      host_tags_busy[h] = '0;

    clk = 0;
    cfg_clk = 0;
    rst_n = test_name != "reset_both" ? 1'b0 : 1'b1;
    cfg_rst_n = rst_n;
    scan_en = 0;
    scan_in = '0;
    host_req_valid = 0;
    host_wdata_valid = 0;
    host_rdata_ready = 0;
    media_req_ready = 0;
    media_wdata_ready = 0;
    media_rdata_valid = 0;
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_rready = 0;
    set_quiet_buses();

    note($sformatf("bench: test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns));
    check_model();

    limit = 200000;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1;
        cfg_clk = !cfg_clk;
        #(period_ns / 2.0);
        clk = 0;
      end
      begin
        while (edge_count < limit)
          @(posedge clk);
        fail($sformatf("watchdog: the run passed %0d cycles", limit));
        conclude("watchdog");
      end
    join_none

    foreach (TEST_NAMES[i])
      if (TEST_NAMES[i] == test_name)
        launched = i;
    if (launched < 0)
      fail($sformatf("unknown test %s", test_name));
    else
      wait (test_finished);
    if (open_count > 0 || pending_requests.size() > 0)
      fail("lines left in flight at the end of the run");
    conclude("");
  end

endmodule
