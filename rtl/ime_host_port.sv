// Host port

module ime_host_port #(
  parameter int ROUND_UNITS = 2,
  parameter int TAG_WIDTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  core_ready,

  // key table state and epoch at acceptance
  input  logic                                  epoch,
  input  logic [63:0]                           slot_valid,
  input  logic [15:0]                           range_loaded,

  // host request
  input  logic                                  host_req_valid,
  output logic                                  host_req_ready,
  input  logic                                  host_req_write,
  input  logic [3:0]                            host_req_host,
  input  logic [7:0]                            host_req_tag,
  input  logic [33:0]                           host_req_addr,

  // host write data
  input  logic                                  host_wdata_valid,
  output logic                                  host_wdata_ready,
  input  logic [255:0]                          host_wdata_data,
  input  logic [31:0]                           host_wdata_strb,
  input  logic                                  host_wdata_last,

  // host read data
  output logic                                  host_rdata_valid,
  input  logic                                  host_rdata_ready,
  output logic [255:0]                          host_rdata_data,
  output logic [3:0]                            host_rdata_host,
  output logic [7:0]                            host_rdata_tag,
  output logic                                  host_rdata_error,
  output logic                                  host_rdata_last,

  // requests to the front end
  output logic                                  request_valid,
  output logic                                  request_write,
  output logic [3:0]                            request_host,
  output logic [7:0]                            request_tag,
  output logic [33:0]                           request_addr,
  output logic                                  request_epoch,
  output logic                                  request_loaded,
  output logic [63:0]                           request_slot_valid,
  input  logic                                  request_pop,

  // lines accepted on the host request port
  output logic                                  line_accept,
  output logic                                  line_accept_epoch,

  // write data to the write buffer
  input  logic                                  wdata_expected_next,
  output logic                                  beat0_valid,
  output logic [255:0]                          beat0_data,
  output logic [31:0]                           beat0_strb,
  output logic                                  beat1_valid,
  output logic [255:0]                          beat1_data,
  output logic [31:0]                           beat1_strb,
  input  logic                                  wdata_release,
  output logic                                  framing_event,

  // read data entries, filled by the return path
  output logic                                  entry_free,
  output logic                                  entry_index,
  input  logic                                  entry_alloc,
  input  logic                                  entry_fill,
  input  logic                                  fill_entry,
  input  logic [255:0]                          fill_word,
  input  logic                                  fill_beat0_error,
  input  logic                                  entry_close,
  input  logic                                  close_beat1_error,

  // decrypt unit results
  input  logic [ROUND_UNITS-1:0]                done_valid,
  input  logic [ROUND_UNITS-1:0][127:0]         done_block,
  input  logic [ROUND_UNITS-1:0][TAG_WIDTH-1:0] done_tag,

  // error replies from the front end
  input  logic                                  error_push,
  input  logic [3:0]                            error_host,
  input  logic [7:0]                            error_tag,
  input  logic                                  error_epoch,
  output logic                                  error_full,

  // line leaves when its last read beat is taken
  output logic                                  leave_valid,
  output logic                                  leave_epoch
);

  // request and write data buffers
  logic              request_push;
  logic              wdata_accept_next;
  logic              beat0_last;
  logic              beat1_last;

  // read data entries
  logic              alloc_pointer;
  logic              head_pointer;
  logic [1:0]        entry_allocated;
  logic              entry_epoch [2];
  logic [3:0]        entry_host [2];
  logic [7:0]        entry_tag [2];
  logic [127:0]      entry_first_tweak [2];
  logic [1:0]        entry_beat0_error;
  logic [1:0]        entry_beat1_error;
  logic [1:0][3:0][127:0] entry_tweak;
  logic [1:0]        fill_clk;
  logic [127:0]      block_data [2][4];
  logic [1:0][3:0]   block_valid;
  logic [1:0][3:0]   block_clk;

  // unit results
  logic [ROUND_UNITS-1:0][127:0] unit_plain;
  logic [1:0][3:0]               arrive;
  logic [127:0]                  incoming [2][4];

  // output register
  logic              out_mid;
  logic              out_from_error;
  logic              out_epoch;
  logic              out_clk;
  logic              can_load;
  logic [1:0]        head_beat_ready;
  logic [1:0][255:0] head_beat_data;
  logic              load_entry_beat0;
  logic              load_entry_beat1;
  logic              load_error_beat0;
  logic              load_error_beat1;
  logic              load_beat;
  logic              head_release;
  logic [12:0]       error_head;
  logic              error_empty;

  // Buffer the requests with the state that judges them
  // A request is accepted at its handshake, so it carries the epoch, the
  // slot valid bits and its host's range-loaded bit of that cycle. Key
  // commands that land while it waits in the front end leave its outcome
  // as it was.
  ime_skid_buffer #(
    .WIDTH (113)
  ) u_request_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .accept_enable (core_ready),
    .in_valid      (host_req_valid),
    .in_ready      (host_req_ready),
    .in_data       ({epoch, range_loaded[host_req_host], slot_valid,
                     host_req_write, host_req_host, host_req_tag, host_req_addr}),
    .out_valid     (request_valid),
    .out_data      ({request_epoch, request_loaded, request_slot_valid,
                     request_write, request_host, request_tag, request_addr}),
    .out_pop       (request_pop)
  );

  // Count each accepted line in its epoch
  // The count lands one edge after the handshake, which the key loader
  // allows for before it trusts the old epoch's counter.
  assign request_push = host_req_valid & host_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_accept <= 1'b0;
    end else begin
      line_accept <= request_push;
    end
  end

  always_ff @(posedge clk) begin
    line_accept_epoch <= epoch;
  end

  // Buffer the write beats of the oldest write still waiting for data
  assign wdata_accept_next = core_ready & wdata_expected_next;

  ime_beat_pair_buffer #(
    .WIDTH (289)
  ) u_wdata_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .accept_enable_next (wdata_accept_next),
    .in_valid           (host_wdata_valid),
    .in_ready           (host_wdata_ready),
    .in_data            ({host_wdata_last, host_wdata_strb, host_wdata_data}),
    .beat0_valid        (beat0_valid),
    .beat0_data         ({beat0_last, beat0_strb, beat0_data}),
    .beat1_valid        (beat1_valid),
    .beat1_data         ({beat1_last, beat1_strb, beat1_data}),
    .release_line       (wdata_release)
  );

  // Count a misframed write once, as it is released
  assign framing_event = wdata_release & (beat0_last | ~beat1_last);

  // Allocate read entries in return order
  assign entry_free = ~entry_allocated[alloc_pointer];
  assign entry_index = alloc_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= 1'b0;
      head_pointer <= 1'b0;
      entry_allocated <= 2'b00;
    end else begin
      alloc_pointer <= alloc_pointer ^ entry_alloc;
      head_pointer <= head_pointer ^ head_release;
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_alloc && alloc_pointer == entry[0]) begin
          entry_allocated[entry] <= 1'b1;
        end else if (head_release && head_pointer == entry[0]) begin
          entry_allocated[entry] <= 1'b0;
        end
      end
    end
  end

  // Fill T0, host, tag and epoch from the tracker word
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    ime_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (entry_fill & (fill_entry == entry[0])),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (fill_clk[entry])
    );

    logic [127:0] held_tweak;
    logic [3:0]   held_host;
    logic [7:0]   held_tag;
    logic         held_epoch;
    logic         held_beat0_error;
    logic         held_beat1_error;

    always_ff @(posedge fill_clk[entry]) begin
      held_tweak <= fill_word[127:0];
      held_host <= fill_word[171:168];
      held_tag <= fill_word[179:172];
      held_epoch <= fill_word[186];
      held_beat0_error <= fill_beat0_error;
    end

    // Take media beat 1's flag once the line is loaded
    // Beat 1 may arrive after host beat 0 has gone out, but always more than
    // 20 cycles before host beat 1 is ready.
    always_ff @(posedge clk) begin
      if (entry_close && fill_entry == entry[0]) begin
        held_beat1_error <= close_beat1_error;
      end
    end

    assign entry_first_tweak[entry] = held_tweak;
    assign entry_host[entry] = held_host;
    assign entry_tag[entry] = held_tag;
    assign entry_epoch[entry] = held_epoch;
    assign entry_beat0_error[entry] = held_beat0_error;
    assign entry_beat1_error[entry] = held_beat1_error;

    assign entry_tweak[entry][0] = entry_first_tweak[entry];

    for (genvar step = 1; step < 4; step++) begin : g_alpha
      ime_alpha_step u_alpha_step (
        .tweak_in  (entry_tweak[entry][step-1]),
        .tweak_out (entry_tweak[entry][step])
      );
    end
  end

  // Remove the tweak from each unit's result
  // A unit only ever returns blocks of the lanes that it serves, so its
  // tweak choice is limited to them.
  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit
    localparam bit SERVES_EVEN = (ROUND_UNITS == 1) || (unit != 1);
    localparam bit SERVES_ODD = (ROUND_UNITS == 1) || (unit != 0);

    logic       unit_entry;
    logic [1:0] unit_block;

    assign unit_entry = done_tag[unit][2];
    assign unit_block = (SERVES_EVEN && SERVES_ODD) ? done_tag[unit][1:0] : {done_tag[unit][1], SERVES_ODD};
    assign unit_plain[unit] = done_block[unit] ^ entry_tweak[unit_entry][unit_block];
  end

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      for (int block = 0; block < 4; block++) begin
        arrive[entry][block] = 1'b0;
        incoming[entry][block] = 128'd0;
        for (int unit = 0; unit < ROUND_UNITS; unit++) begin
          if (((ROUND_UNITS == 1) || (unit == 2) || (unit == block % 2))
              && done_valid[unit] && !done_tag[unit][3]
              && done_tag[unit][2] == entry[0] && done_tag[unit][1:0] == 2'(block)) begin
            arrive[entry][block] = 1'b1;
          end
          if ((ROUND_UNITS == 1) || (unit == 2) || (unit == block % 2)) begin
            if (ROUND_UNITS == 2) begin
              incoming[entry][block] = unit_plain[unit];
            end else if (done_valid[unit] && done_tag[unit][1:0] == 2'(block)) begin
              incoming[entry][block] = incoming[entry][block] | unit_plain[unit];
            end
          end
        end
      end
    end
  end

  // Collect the plaintext blocks
  for (genvar entry = 0; entry < 2; entry++) begin : g_block_entry
    for (genvar block = 0; block < 4; block++) begin : g_block
      ime_clock_gate u_block_gate (
        .clk       (clk),
        .enable    (arrive[entry][block]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (block_clk[entry][block])
      );

      logic [127:0] held_block;

      always_ff @(posedge block_clk[entry][block]) begin
        held_block <= incoming[entry][block];
      end

      assign block_data[entry][block] = held_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (head_release && head_pointer == entry[0]) begin
          block_valid[entry] <= 4'b0000;
        end else begin
          block_valid[entry] <= block_valid[entry] | arrive[entry];
        end
      end
    end
  end

  // Form the head entry's beats, taking blocks that arrive this cycle
  always_comb begin
    for (int beat = 0; beat < 2; beat++) begin
      head_beat_ready[beat] = entry_allocated[head_pointer];
      for (int half = 0; half < 2; half++) begin
        if (block_valid[head_pointer][2*beat + half]) begin
          head_beat_data[beat][128*half +: 128] = block_data[head_pointer][2*beat + half];
        end else begin
          head_beat_data[beat][128*half +: 128] = incoming[head_pointer][2*beat + half];
          head_beat_ready[beat] = head_beat_ready[beat] & arrive[head_pointer][2*beat + half];
        end
      end
    end
  end

  // Queue the error replies
  ime_fifo #(
    .WIDTH (13),
    .DEPTH (2)
  ) u_error_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (error_push),
    .push_data ({error_host, error_tag, error_epoch}),
    .pop       (load_error_beat1),
    .head_data (error_head),
    .empty     (error_empty),
    .full      (error_full),
    .count     ()
  );

  // Choose the next beat, keeping both beats of a line together
  assign can_load = ~host_rdata_valid | host_rdata_ready;
  assign load_entry_beat1 = can_load & out_mid & ~out_from_error & head_beat_ready[1];
  assign load_error_beat1 = can_load & out_mid & out_from_error;
  assign load_entry_beat0 = can_load & ~out_mid & head_beat_ready[0];
  assign load_error_beat0 = can_load & ~out_mid & ~head_beat_ready[0] & ~error_empty;
  assign load_beat = load_entry_beat0 | load_entry_beat1 | load_error_beat0 | load_error_beat1;
  assign head_release = load_entry_beat1;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_rdata_valid <= 1'b0;
      host_rdata_last <= 1'b0;
      host_rdata_error <= 1'b0;
      host_rdata_host <= 4'd0;
      host_rdata_tag <= 8'd0;
      out_epoch <= 1'b0;
      out_mid <= 1'b0;
      out_from_error <= 1'b0;
    end else begin
      if (load_beat) begin
        host_rdata_valid <= 1'b1;
        host_rdata_last <= load_entry_beat1 | load_error_beat1;
        host_rdata_error <= load_error_beat0 | load_error_beat1
                            | (load_entry_beat0 & entry_beat0_error[head_pointer])
                            | (load_entry_beat1 & (entry_beat0_error[head_pointer] | entry_beat1_error[head_pointer]));
        out_mid <= load_entry_beat0 | load_error_beat0;
        if (load_error_beat0 || load_error_beat1) begin
          {host_rdata_host, host_rdata_tag, out_epoch} <= error_head;
        end else begin
          host_rdata_host <= entry_host[head_pointer];
          host_rdata_tag <= entry_tag[head_pointer];
          out_epoch <= entry_epoch[head_pointer];
        end
        if (load_error_beat0) begin
          out_from_error <= 1'b1;
        end else if (load_entry_beat0) begin
          out_from_error <= 1'b0;
        end
      end else if (host_rdata_ready) begin
        host_rdata_valid <= 1'b0;
      end
    end
  end

  ime_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_beat),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load_error_beat0 || load_error_beat1) begin
      host_rdata_data <= 256'd0;
    end else if (load_entry_beat1) begin
      host_rdata_data <= head_beat_data[1];
    end else begin
      host_rdata_data <= head_beat_data[0];
    end
  end

  // Count the line out when its last beat is taken
  assign leave_valid = host_rdata_valid & host_rdata_ready & host_rdata_last;
  assign leave_epoch = out_epoch;

endmodule
