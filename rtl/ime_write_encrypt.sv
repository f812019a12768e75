// Write line encryption and media write staging

module ime_write_encrypt #(
  parameter int ROUND_UNITS = 2,
  parameter int TAG_WIDTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // lines ready for encryption
  input  logic                                  handoff_valid,
  input  logic [5:0]                            handoff_tag,
  output logic                                  handoff_take,
  input  logic                                  ready_valid,
  input  logic [5:0]                            ready_tag,
  output logic                                  ready_pop,

  // tracker word of the line's tag
  output logic                                  tracker_read,
  input  logic                                  tracker_grant,
  output logic [5:0]                            tracker_tag,
  input  logic [255:0]                          tracker_word,

  // K1 on key table port 2
  output logic                                  key_read,
  output logic [7:0]                            key_address,
  input  logic                                  key_grant,
  input  logic [127:0]                          key_read_data,

  // plaintext from the write buffer
  output logic                                  data_read,
  input  logic                                  data_grant,
  output logic [5:0]                            line,
  input  logic [255:0]                          even_read_data,
  input  logic [255:0]                          odd_read_data,

  // blocks to the encrypt scheduler
  output logic                                  even_valid,
  output logic [127:0]                          even_block,
  output logic [127:0]                          even_key,
  output logic [TAG_WIDTH-1:0]                  even_tag,
  input  logic                                  even_taken,
  output logic                                  odd_valid,
  output logic [127:0]                          odd_block,
  output logic [127:0]                          odd_key,
  output logic [TAG_WIDTH-1:0]                  odd_tag,
  input  logic                                  odd_taken,

  // encrypt unit results
  input  logic [ROUND_UNITS-1:0]                done_valid,
  input  logic [ROUND_UNITS-1:0][127:0]         done_block,
  input  logic [ROUND_UNITS-1:0][TAG_WIDTH-1:0] done_tag,

  // tag return once the line is encrypted
  output logic                                  tag_free,
  output logic [5:0]                            tag_free_tag,

  // media write request and beats
  output logic                                  write_valid,
  output logic [33:0]                           write_addr,
  output logic [5:0]                            write_line,
  input  logic                                  write_taken,
  output logic                                  wdata_valid,
  output logic [255:0]                          wdata_data,
  output logic                                  wdata_last,
  output logic                                  wdata_epoch,
  input  logic                                  wdata_taken
);

  typedef enum logic [1:0] {
    IDLE,
    TRACK,
    FETCH,
    LOAD
  } state_t;

  // loading of one line into a staging entry
  state_t            state;
  logic              load_entry;
  logic [5:0]        slot;
  logic              key_wait;
  logic              key_done;
  logic              data_wait;
  logic              data_done;
  logic [127:0]      line_key;
  logic              key_clk;
  logic [3:0]        loaded;
  logic [3:0]        loaded_next;
  logic              last_load;
  logic [1:0]        even_index;
  logic [1:0]        odd_index;

  // two staging entries, one loading while the other finishes
  logic [1:0]             entry_busy;
  logic [1:0][3:0]        ciphered;
  logic [1:0][3:0]        arrive;
  logic [127:0]           arrive_block [4];
  logic [1:0][3:0][127:0] entry_tweak;
  logic [127:0]           block_data [2][4];
  logic [33:0]            entry_addr [2];
  logic [5:0]             entry_line [2];
  logic [5:0]             entry_tag [2];
  logic                   entry_epoch [2];

  // sending of the oldest encrypted entry
  logic              send_entry;
  logic              send_ready;
  logic              request_sent;
  logic              beat0_sent;
  logic              beat1_sent;
  logic              send_done;
  logic              sending;

  // Take a merged partial line first, then a full line, into a free entry
  assign tracker_read = (state == IDLE) & ~entry_busy[load_entry] & (handoff_valid | ready_valid);
  assign tracker_tag = handoff_valid ? handoff_tag : ready_tag;
  assign handoff_take = tracker_read & tracker_grant & handoff_valid;
  assign ready_pop = tracker_read & tracker_grant & ~handoff_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      load_entry <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (tracker_read && tracker_grant) begin
            state <= TRACK;
          end
        end
        TRACK: begin
          state <= FETCH;
        end
        FETCH: begin
          if (key_done && data_done) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (last_load) begin
            state <= IDLE;
            load_entry <= ~load_entry;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep the slot for the key read and the line for the data read
  always_ff @(posedge clk) begin
    if (state == TRACK) begin
      slot <= tracker_word[167:162];
      line <= tracker_word[185:180];
    end
  end

  // Read K1 and the plaintext line
  assign key_read = (state == FETCH) & ~key_done & ~key_wait;
  assign key_address = {1'b0, slot, 1'b0} + {2'b00, slot};
  assign data_read = (state == FETCH) & ~data_done & ~data_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_wait <= 1'b0;
      key_done <= 1'b0;
      data_wait <= 1'b0;
      data_done <= 1'b0;
    end else begin
      key_wait <= key_read & key_grant;
      data_wait <= data_read & data_grant;
      if (state == TRACK) begin
        key_done <= 1'b0;
        data_done <= 1'b0;
      end else begin
        if (key_wait) begin
          key_done <= 1'b1;
        end
        if (data_wait) begin
          data_done <= 1'b1;
        end
      end
    end
  end

  // Hold K1 for the loads and clear it after the last one
  ime_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (key_wait | last_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    line_key <= key_wait ? key_read_data : 128'd0;
  end

  // Offer blocks 0 and 1, then 2 and 3, with their tweaks
  assign even_index = loaded[0] ? 2'd2 : 2'd0;
  assign odd_index = loaded[1] ? 2'd3 : 2'd1;

  assign even_valid = (state == LOAD) & ~loaded[even_index];
  assign odd_valid = (state == LOAD) & ~loaded[odd_index];
  assign even_block = block_data[load_entry][even_index] ^ entry_tweak[load_entry][even_index];
  assign odd_block = block_data[load_entry][odd_index] ^ entry_tweak[load_entry][odd_index];
  assign even_key = line_key;
  assign odd_key = line_key;
  assign even_tag = {1'b1, load_entry, even_index};
  assign odd_tag = {1'b1, load_entry, odd_index};

  always_comb begin
    loaded_next = loaded;
    if (even_taken) begin
      loaded_next[even_index] = 1'b1;
    end
    if (odd_taken) begin
      loaded_next[odd_index] = 1'b1;
    end
  end

  assign last_load = (state == LOAD) & (loaded_next == 4'b1111);

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 4'b0000;
    end else if (state == LOAD) begin
      loaded <= last_load ? 4'b0000 : loaded_next;
    end
  end

  // Sort the ciphertext by entry and block
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      for (int block = 0; block < 4; block++) begin
        arrive[entry][block] = 1'b0;
      end
    end
    for (int block = 0; block < 4; block++) begin
      arrive_block[block] = 128'd0;
      for (int unit = 0; unit < ROUND_UNITS; unit++) begin
        if (((ROUND_UNITS == 1) || (unit == 2) || (unit == block % 2))
            && done_valid[unit] && done_tag[unit][TAG_WIDTH-1] && done_tag[unit][1:0] == 2'(block)) begin
          arrive[done_tag[unit][2]][block] = 1'b1;
          arrive_block[block] = arrive_block[block] | done_block[unit];
        end
      end
    end
  end

  // Keep each entry's line on gated clocks
  // Each block's plaintext has been loaded before its ciphertext returns,
  // so one register per block serves both.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         word_clk;
    logic [127:0] held_tweak;
    logic [33:0]  held_addr;
    logic [5:0]   held_line;
    logic [5:0]   held_tag;
    logic         held_epoch;

    ime_clock_gate u_word_gate (
      .clk       (clk),
      .enable    ((state == TRACK) & (load_entry == entry[0])),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held_tweak <= tracker_word[127:0];
      held_addr <= tracker_word[161:128];
      held_line <= tracker_word[185:180];
      held_epoch <= tracker_word[186];
    end

    always_ff @(posedge clk) begin
      if (tracker_read && tracker_grant && load_entry == entry[0]) begin
        held_tag <= tracker_tag;
      end
    end

    assign entry_tweak[entry][0] = held_tweak;
    assign entry_addr[entry] = held_addr;
    assign entry_line[entry] = held_line;
    assign entry_tag[entry] = held_tag;
    assign entry_epoch[entry] = held_epoch;

    for (genvar step = 1; step < 4; step++) begin : g_alpha
      ime_alpha_step u_alpha_step (
        .tweak_in  (entry_tweak[entry][step-1]),
        .tweak_out (entry_tweak[entry][step])
      );
    end

    for (genvar block = 0; block < 4; block++) begin : g_block
      logic         block_clk;
      logic         capture;
      logic [127:0] held_block;

      assign capture = data_wait & (load_entry == entry[0]);

      ime_clock_gate u_block_gate (
        .clk       (clk),
        .enable    (capture | arrive[entry][block]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (block_clk)
      );

      always_ff @(posedge block_clk) begin
        if (capture) begin
          held_block <= (block % 2 == 0) ? even_read_data[128*(block/2) +: 128] : odd_read_data[128*(block/2) +: 128];
        end else begin
          held_block <= arrive_block[block] ^ entry_tweak[entry][block];
        end
      end

      assign block_data[entry][block] = held_block;
    end
  end

  // Track each entry from its start to its last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy <= 2'b00;
      ciphered <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (tracker_read && tracker_grant && load_entry == entry[0]) begin
          entry_busy[entry] <= 1'b1;
          ciphered[entry] <= 4'b0000;
        end else begin
          if (send_done && send_entry == entry[0]) begin
            entry_busy[entry] <= 1'b0;
          end
          ciphered[entry] <= ciphered[entry] | arrive[entry];
        end
      end
    end
  end

  // Return the tag once the line is encrypted
  assign send_ready = entry_busy[send_entry] & (&ciphered[send_entry]);
  assign tag_free = send_ready & ~sending;
  assign tag_free_tag = entry_tag[send_entry];

  // Send the request and both beats of the oldest entry
  assign write_valid = send_ready & ~request_sent;
  assign write_addr = entry_addr[send_entry];
  assign write_line = entry_line[send_entry];
  assign wdata_valid = send_ready & ~beat1_sent;
  assign wdata_data = beat0_sent ? {block_data[send_entry][3], block_data[send_entry][2]} : {block_data[send_entry][1], block_data[send_entry][0]};
  assign wdata_last = beat0_sent;
  assign wdata_epoch = entry_epoch[send_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      send_entry <= 1'b0;
      sending <= 1'b0;
      request_sent <= 1'b0;
      beat0_sent <= 1'b0;
      beat1_sent <= 1'b0;
    end else if (send_done) begin
      send_entry <= ~send_entry;
      sending <= 1'b0;
      request_sent <= 1'b0;
      beat0_sent <= 1'b0;
      beat1_sent <= 1'b0;
    end else if (send_ready) begin
      sending <= 1'b1;
      if (write_taken) begin
        request_sent <= 1'b1;
      end
      if (wdata_taken) begin
        beat0_sent <= 1'b1;
        beat1_sent <= beat0_sent;
      end
    end
  end

  assign send_done = send_ready & (request_sent | write_taken) & (beat1_sent | (beat0_sent & wdata_taken));

endmodule
