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
  input  logic          request_epoch,
  input  logic          request_loaded,
  input  logic [63:0]   request_slot_valid,
  output logic          request_pop,

  // range lookup on key table port 3
  output logic          range_read,
  output logic [7:0]    range_address,
  input  logic          range_grant,
  input  logic [127:0]  key_read_data,

  // events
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
    CHECK
  } state_t;

  state_t          state;

  // request under lookup
  logic            held_clk;
  logic            held_write;
  logic [3:0]      held_host;
  logic [7:0]      held_tag;
  logic [33:0]     held_addr;
  logic            held_epoch;
  logic            held_loaded;
  logic [63:0]     held_slot_valid;
  logic [11:0]     held_hash;

  // lookup results
  logic [3:0]      range_hit;
  logic [3:0][5:0] range_slot;
  logic            mapped_hit;
  logic [5:0]      held_slot;
  logic [63:0]     held_mask;

  // check and placement
  logic [63:0]     free_onehot;
  logic [63:0]     probe_mask;
  logic            probe_queued;
  logic            queue_full;
  logic            mapped;
  logic            slot_ok;
  logic            hazard;
  logic            fire;
  logic            take_next;
  logic            place_queue;
  logic            place_start;
  logic            want_dispatch;
  logic            write_room;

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

  // Step through lookup, match and check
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
          state <= CHECK;
        end
        CHECK: begin
          if (fire) begin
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
  assign take_next = request_valid & ((state == IDLE) | ((state == CHECK) & fire));
  assign request_pop = take_next;

  ime_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (take_next),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= request_write;
    held_host <= request_host;
    held_tag <= request_tag;
    held_addr <= request_addr;
    held_epoch <= request_epoch;
    held_loaded <= request_loaded;
    held_slot_valid <= request_slot_valid;
  end

  // Read the host's range word
  // A reload of these ranges writes the word only after every line
  // accepted before it has left, this one included.
  assign range_read = (state == LOOKUP);
  assign range_address = {4'hc, held_host};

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

  // Check slot and hazards and pass the request on
  assign mapped = held_loaded & mapped_hit;
  assign slot_ok = held_slot_valid[held_slot];
  assign hazard = (held_mask != 64'd0) | probe_queued;
  assign write_room = ~held_write | (line_available & ~data_full);

  always_comb begin
    fire = 1'b0;
    place_queue = 1'b0;
    place_start = 1'b0;
    want_dispatch = 1'b0;
    if (state == CHECK) begin
      if (!mapped || !slot_ok) begin
        fire = held_write ? ~data_full : ~error_full;
      end else if (hazard) begin
        place_queue = ~queue_full & write_room;
        fire = place_queue;
      end else if (held_write) begin
        place_start = ~release_start & ~start_full & write_room;
        fire = place_start;
      end else begin
        want_dispatch = ~release_read;
        fire = want_dispatch & dispatch_ready;
      end
    end
  end

  assign unmapped_event = fire & ~mapped;
  assign invalid_slot_event = fire & mapped & ~slot_ok;

  assign error_push = fire & ~held_write & ~(mapped & slot_ok);
  assign error_host = held_host;
  assign error_tag = held_tag;
  assign error_epoch = held_epoch;

  // Give every accepted write its buffer line and data slot
  assign line_take = fire & held_write & mapped & slot_ok;
  assign data_push = fire & held_write;
  assign data_push_drop = ~(mapped & slot_ok);
  assign data_push_line = line_offer;
  assign data_push_epoch = held_epoch;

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
    .insert_valid    (fire & place_queue),
    .insert_hash     (held_hash),
    .insert_mask     (held_mask),
    .insert_payload  ({held_write, held_host, held_tag, held_addr, held_slot, held_epoch, line_offer}),
    .release_valid   (release_valid),
    .release_payload (release_payload),
    .release_take    (release_take)
  );

  assign {release_write, release_host, release_tag, release_addr, release_slot, release_epoch, release_line} = release_payload;

  // Release queued requests ahead of new ones
  assign release_read = release_valid & ~release_write;
  assign release_start = release_valid & release_write;
  assign release_take = release_start ? ~start_full : (release_read & dispatch_ready);

  assign start_push = (release_start & ~start_full) | place_start;
  assign start_line = release_start ? release_line : line_offer;
  assign start_addr = release_start ? release_addr : held_addr;
  assign start_slot = release_start ? release_slot : held_slot;
  assign start_epoch = release_start ? release_epoch : held_epoch;

  assign dispatch_valid = release_read | want_dispatch;
  assign dispatch_addr = release_read ? release_addr : held_addr;
  assign dispatch_slot = release_read ? release_slot : held_slot;
  assign dispatch_host = release_read ? release_host : held_host;
  assign dispatch_tag = release_read ? release_tag : held_tag;
  assign dispatch_epoch = release_read ? release_epoch : held_epoch;

endmodule
