// Request front end

module ime_front_end (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // request from the host port
  input  logic          request_valid,
  input  logic          request_write,
  input  logic [3:0]    request_host,
  input  logic [7:0]    request_tag,
  input  logic [33:0]   request_addr,
  output logic          request_pop,

  // range lookup on key table port 3
  output logic          range_read,
  output logic [7:0]    range_address,
  input  logic          range_grant,
  input  logic [127:0]  key_read_data,

  // key table and epoch state
  input  logic [63:0]   slot_valid,
  input  logic [15:0]   range_loaded,
  input  logic          epoch,

  // accounting and events
  output logic          line_accept,
  output logic          line_accept_epoch,
  output logic          unmapped_event,
  output logic          invalid_slot_event,

  // error replies to the host port
  output logic          error_push,
  output logic [3:0]    error_host,
  output logic [7:0]    error_tag,
  output logic          error_epoch,
  input  logic          error_full,

  // write acceptance in the write buffer
  input  logic          line_available,
  input  logic [5:0]    line_offer,
  output logic          line_take,
  output logic          data_push,
  output logic          data_push_drop,
  output logic [5:0]    data_push_line,
  output logic          data_push_epoch,
  input  logic          data_full,

  // writes cleared to start
  output logic          start_push,
  output logic [5:0]    start_line,
  output logic [33:0]   start_addr,
  output logic [5:0]    start_slot,
  output logic          start_epoch,
  input  logic          start_full,

  // reads cleared to start
  output logic          dispatch_valid,
  input  logic          dispatch_ready,
  output logic [33:0]   dispatch_addr,
  output logic [5:0]    dispatch_slot,
  output logic [3:0]    dispatch_host,
  output logic [7:0]    dispatch_tag,
  output logic          dispatch_epoch,

  // lines whose media write request was accepted
  input  logic          line_free_valid,
  input  logic [5:0]    line_free_line
);

  localparam int PAYLOAD_WIDTH = 60;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    RANGE,
    MATCH,
    ACCEPT
  } state_t;

  state_t          state;

  // request under lookup
  logic            held_write;
  logic [3:0]      held_host;
  logic [7:0]      held_tag;
  logic [33:0]     held_addr;
  logic [11:0]     held_hash;
  logic            range_dropped;

  // lookup results
  logic [3:0]      range_hit;
  logic [3:0][5:0] range_slot;
  logic            mapped_hit;
  logic [5:0]      held_slot;
  logic [63:0]     held_mask;

  // acceptance
  logic [63:0]     free_onehot;
  logic [63:0]     probe_mask;
  logic            probe_queued;
  logic            queue_full;
  logic            loaded;
  logic            stale;
  logic            mapped;
  logic            slot_ok;
  logic            hazard;
  logic            fire;
  logic            redo;
  logic            take_next;
  logic            accept_queue;
  logic            accept_start;
  logic            want_dispatch;
  logic            accept_write;

  // hazard queue release
  logic                     release_valid;
  logic [PAYLOAD_WIDTH-1:0] release_payload;
  logic                     release_write;
  logic [3:0]               release_host;
  logic [7:0]               release_tag;
  logic [33:0]              release_addr;
  logic [5:0]               release_slot;
  logic                     release_epoch;
  logic [5:0]               release_line;
  logic                     release_take;
  logic                     release_read;
  logic                     release_start;

  assign free_onehot = line_free_valid ? (64'd1 << line_free_line) : 64'd0;

  // Step through lookup, match and acceptance
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (range_grant) begin
            state <= RANGE;
          end
        end
        RANGE: begin
          state <= MATCH;
        end
        MATCH: begin
          state <= ACCEPT;
        end
        ACCEPT: begin
          if (redo) begin
            state <= LOOKUP;
          end else if (fire) begin
            state <= request_valid ? LOOKUP : IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the next request from the host port
  assign take_next = request_valid & ((state == IDLE) | ((state == ACCEPT) & fire));
  assign request_pop = take_next;

  always_ff @(posedge clk) begin
    if (take_next) begin
      held_write <= request_write;
      held_host <= request_host;
      held_tag <= request_tag;
      held_addr <= request_addr;
    end
  end

  // Read the host's range word
  assign range_read = (state == LOOKUP);
  assign range_address = {4'hc, held_host};

  // Note when the host's ranges were reloaded during the lookup
  // A range word read before a reload finished may be stale, so such a
  // request is looked up again.
  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      range_dropped <= ~range_loaded[held_host];
    end else begin
      range_dropped <= range_dropped | ~range_loaded[held_host];
    end
  end

  // Compare the address with the four ranges
  always_ff @(posedge clk) begin
    if (state == RANGE) begin
      for (int range = 0; range < 4; range++) begin
        range_hit[range] <= key_read_data[32*range + 31]
                            & (held_addr[33:22] >= key_read_data[32*range + 12 +: 12])
                            & (held_addr[33:22] <= key_read_data[32*range +: 12]);
        range_slot[range] <= key_read_data[32*range + 24 +: 6];
      end
      held_hash <= held_addr[11:0] ^ held_addr[23:12] ^ {2'b00, held_addr[33:24]};
    end
  end

  // Take the first hit and the held lines of the same hash
  always_ff @(posedge clk) begin
    if (state == MATCH) begin
      mapped_hit <= |range_hit;
      if (range_hit[0]) begin
        held_slot <= range_slot[0];
      end else if (range_hit[1]) begin
        held_slot <= range_slot[1];
      end else if (range_hit[2]) begin
        held_slot <= range_slot[2];
      end else begin
        held_slot <= range_slot[3];
      end
      held_mask <= probe_mask & ~free_onehot;
    end else begin
      held_mask <= held_mask & ~free_onehot;
    end
  end

  // Check slot and hazards and accept
  // The slot-valid check, the epoch sample and acceptance fall in one cycle,
  // so a key command that clears the slot and flips the epoch either counts
  // this line in the old epoch or rejects it.
  assign loaded = range_loaded[held_host];
  assign stale = range_dropped & loaded;
  assign mapped = loaded & mapped_hit;
  assign slot_ok = slot_valid[held_slot];
  assign hazard = (held_mask != 64'd0) | probe_queued;
  assign accept_write = ~held_write | (line_available & ~data_full);

  always_comb begin
    fire = 1'b0;
    accept_queue = 1'b0;
    accept_start = 1'b0;
    want_dispatch = 1'b0;
    if (state == ACCEPT && !stale) begin
      if (!mapped || !slot_ok) begin
        fire = held_write ? ~data_full : ~error_full;
      end else if (hazard) begin
        accept_queue = ~queue_full & accept_write;
        fire = accept_queue;
      end else if (held_write) begin
        accept_start = ~release_start & ~start_full & accept_write;
        fire = accept_start;
      end else begin
        want_dispatch = ~release_read;
        fire = want_dispatch & dispatch_ready;
      end
    end
  end

  assign redo = (state == ACCEPT) & stale;

  assign line_accept = fire;
  assign line_accept_epoch = epoch;
  assign unmapped_event = fire & ~mapped;
  assign invalid_slot_event = fire & mapped & ~slot_ok;

  assign error_push = fire & ~held_write & ~(mapped & slot_ok);
  assign error_host = held_host;
  assign error_tag = held_tag;
  assign error_epoch = epoch;

  // Give every accepted write its buffer line and data slot
  assign line_take = fire & held_write & mapped & slot_ok;
  assign data_push = fire & held_write;
  assign data_push_drop = ~(mapped & slot_ok);
  assign data_push_line = line_offer;
  assign data_push_epoch = epoch;

  // Queue requests behind held lines
  ime_hazard_queue #(
    .PAYLOAD_WIDTH (PAYLOAD_WIDTH)
  ) u_hazard_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .alloc_valid     (line_take),
    .alloc_line      (line_offer),
    .alloc_hash      (held_hash),
    .free_valid      (line_free_valid),
    .free_line       (line_free_line),
    .probe_hash      (held_hash),
    .probe_mask      (probe_mask),
    .probe_queued    (probe_queued),
    .full            (queue_full),
    .insert_valid    (fire & accept_queue),
    .insert_hash     (held_hash),
    .insert_mask     (held_mask),
    .insert_payload  ({held_write, held_host, held_tag, held_addr, held_slot, epoch, line_offer}),
    .release_valid   (release_valid),
    .release_payload (release_payload),
    .release_take    (release_take)
  );

  assign {release_write, release_host, release_tag, release_addr, release_slot, release_epoch, release_line} = release_payload;

  // Release queued requests ahead of new ones
  assign release_read = release_valid & ~release_write;
  assign release_start = release_valid & release_write;
  assign release_take = release_start ? ~start_full : (release_read & dispatch_ready);

  assign start_push = (release_start & ~start_full) | accept_start;
  assign start_line = release_start ? release_line : line_offer;
  assign start_addr = release_start ? release_addr : held_addr;
  assign start_slot = release_start ? release_slot : held_slot;
  assign start_epoch = release_start ? release_epoch : epoch;

  assign dispatch_valid = release_read | want_dispatch;
  assign dispatch_addr = release_read ? release_addr : held_addr;
  assign dispatch_slot = release_read ? release_slot : held_slot;
  assign dispatch_host = release_read ? release_host : held_host;
  assign dispatch_tag = release_read ? release_tag : held_tag;
  assign dispatch_epoch = release_read ? release_epoch : epoch;

endmodule
