// Tweak path

module ime_tweak_path #(
  parameter int ROUND_UNITS = 2,
  parameter int TAG_WIDTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // reads from the front end
  input  logic                                  dispatch_valid,
  output logic                                  dispatch_ready,
  input  logic [33:0]                           dispatch_addr,
  input  logic [5:0]                            dispatch_slot,
  input  logic [3:0]                            dispatch_host,
  input  logic [7:0]                            dispatch_tag,
  input  logic                                  dispatch_epoch,

  // writes from the write buffer
  input  logic                                  start_valid,
  output logic                                  start_ready,
  input  logic                                  start_partial,
  input  logic [33:0]                           start_addr,
  input  logic [5:0]                            start_slot,
  input  logic [5:0]                            start_line,
  input  logic                                  start_epoch,

  // media tags
  input  logic                                  tag_available,
  input  logic [5:0]                            tag_offer,
  output logic                                  tag_take,

  // K2 reads on key table port 2
  output logic                                  key_read,
  output logic [7:0]                            key_address,
  input  logic                                  key_grant,
  input  logic [127:0]                          key_read_data,

  // tweak block to the encrypt scheduler
  output logic                                  tweak_valid,
  output logic [127:0]                          tweak_block,
  output logic [127:0]                          tweak_key,
  output logic [TAG_WIDTH-1:0]                  tweak_tag,
  input  logic                                  tweak_taken,

  // encrypt unit results
  input  logic [ROUND_UNITS-1:0]                done_valid,
  input  logic [ROUND_UNITS-1:0][127:0]         done_block,
  input  logic [ROUND_UNITS-1:0][TAG_WIDTH-1:0] done_tag,

  // tracker word write
  output logic                                  tracker_write,
  input  logic                                  tracker_grant,
  output logic [5:0]                            tracker_tag,
  output logic [255:0]                          tracker_word,

  // media read issue
  output logic                                  media_read_push,
  output logic                                  media_read_partial,
  output logic [5:0]                            media_read_tag,
  output logic [33:0]                           media_read_addr,
  input  logic                                  media_read_full,
  input  logic                                  media_partial_full,

  // full writes ready for encryption
  output logic                                  encrypt_push,
  output logic [5:0]                            encrypt_tag,
  input  logic                                  encrypt_full
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  tag;
    logic [33:0] addr;
    logic [5:0]  slot;
    logic [3:0]  host;
    logic [7:0]  host_tag;
    logic [5:0]  line;
    logic        epoch;
  } request_t;

  localparam int REQUEST_WIDTH = $bits(request_t);
  localparam logic [1:0] KIND_READ = 2'b00;
  localparam logic [1:0] KIND_FULL = 2'b10;
  localparam logic [1:0] KIND_PARTIAL = 2'b11;

  logic         favor_start;
  logic         grant_dispatch;
  logic         grant_start;
  logic         queue_push;
  request_t     queue_in;
  request_t     queue_head;
  logic         queue_pop;
  logic         queue_empty;
  logic         queue_full;

  logic         stage_valid;
  logic         stage_key_wait;
  request_t     stage_request;
  logic [127:0] stage_key;
  logic         stage_clk;

  logic         alloc_pointer;
  logic         drain_pointer;
  logic [1:0]   entry_valid;
  logic [1:0]   entry_done;
  request_t     entry_request [2];
  logic [127:0] entry_tweak [2];
  logic [1:0]   request_clk;
  logic [1:0]   tweak_clk;
  logic [1:0]   entry_arrive;
  logic [127:0] arrive_block;

  request_t     drain_request;
  logic         drain_ready;
  logic         drain_room;
  logic         drain;

  // Take reads and writes in turn
  assign grant_dispatch = dispatch_valid & (~start_valid | ~favor_start);
  assign grant_start = start_valid & (~dispatch_valid | favor_start);
  assign dispatch_ready = grant_dispatch & ~queue_full & tag_available;
  assign start_ready = grant_start & ~queue_full & tag_available;
  assign queue_push = (dispatch_valid & dispatch_ready) | (start_valid & start_ready);
  assign tag_take = queue_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      favor_start <= 1'b0;
    end else if (queue_push) begin
      favor_start <= grant_dispatch;
    end
  end

  always_comb begin
    if (grant_start) begin
      queue_in.kind = start_partial ? KIND_PARTIAL : KIND_FULL;
      queue_in.addr = start_addr;
      queue_in.slot = start_slot;
      queue_in.epoch = start_epoch;
    end else begin
      queue_in.kind = KIND_READ;
      queue_in.addr = dispatch_addr;
      queue_in.slot = dispatch_slot;
      queue_in.epoch = dispatch_epoch;
    end
    queue_in.tag = tag_offer;
    queue_in.host = dispatch_host;
    queue_in.host_tag = dispatch_tag;
    queue_in.line = start_line;
  end

  ime_fifo #(
    .WIDTH (REQUEST_WIDTH),
    .DEPTH (4)
  ) u_request_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (queue_in),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     ()
  );

  // Read K2 for the oldest request
  assign key_read = ~queue_empty & ~stage_valid;
  assign key_address = {1'b0, queue_head.slot, 1'b0} + {2'b00, queue_head.slot} + 8'd2;
  assign queue_pop = key_read & key_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_key_wait <= 1'b0;
    end else begin
      if (queue_pop) begin
        stage_valid <= 1'b1;
      end else if (tweak_taken) begin
        stage_valid <= 1'b0;
      end
      stage_key_wait <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      stage_request <= queue_head;
    end
  end

  // Hold K2 until the load and clear it after
  ime_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_key_wait | tweak_taken),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_key <= stage_key_wait ? key_read_data : 128'd0;
  end

  // Offer the tweak once a result entry is free
  assign tweak_valid = stage_valid & ~stage_key_wait & ~entry_valid[alloc_pointer];
  assign tweak_block = {94'd0, stage_request.addr};
  assign tweak_key = stage_key;
  assign tweak_tag = TAG_WIDTH'(alloc_pointer);

  // Collect T0 from whichever unit finishes a tweak
  // Tweaks load one per cycle at most, so at most one finishes per cycle.
  always_comb begin
    entry_arrive = 2'b00;
    arrive_block = 128'd0;
    for (int unit = 0; unit < ROUND_UNITS; unit++) begin
      if (done_valid[unit] && !done_tag[unit][TAG_WIDTH-1]) begin
        entry_arrive[done_tag[unit][0]] = 1'b1;
        arrive_block = arrive_block | done_block[unit];
      end
    end
  end

  // Keep the result entries in load order
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= 1'b0;
      drain_pointer <= 1'b0;
      entry_valid <= 2'b00;
      entry_done <= 2'b00;
    end else begin
      alloc_pointer <= alloc_pointer ^ tweak_taken;
      drain_pointer <= drain_pointer ^ drain;
      for (int entry = 0; entry < 2; entry++) begin
        if (tweak_taken && alloc_pointer == entry[0]) begin
          entry_valid[entry] <= 1'b1;
          entry_done[entry] <= 1'b0;
        end else if (drain && drain_pointer == entry[0]) begin
          entry_valid[entry] <= 1'b0;
        end
        if (entry_arrive[entry]) begin
          entry_done[entry] <= 1'b1;
        end
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    ime_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (tweak_taken & (alloc_pointer == entry[0])),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (request_clk[entry])
    );

    ime_clock_gate u_tweak_gate (
      .clk       (clk),
      .enable    (entry_arrive[entry]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (tweak_clk[entry])
    );

    request_t     held_request;
    logic [127:0] held_tweak;

    always_ff @(posedge request_clk[entry]) begin
      held_request <= stage_request;
    end

    always_ff @(posedge tweak_clk[entry]) begin
      held_tweak <= arrive_block;
    end

    assign entry_request[entry] = held_request;
    assign entry_tweak[entry] = held_tweak;
  end

  // Write T0 into the tracker and pass the line on
  assign drain_request = entry_request[drain_pointer];
  assign drain_ready = entry_valid[drain_pointer] & entry_done[drain_pointer];
  always_comb begin
    case (drain_request.kind)
      KIND_FULL: begin
        drain_room = ~encrypt_full;
      end
      KIND_PARTIAL: begin
        drain_room = ~media_partial_full;
      end
      default: begin
        drain_room = ~media_read_full;
      end
    endcase
  end
  assign tracker_write = drain_ready & drain_room;
  assign drain = tracker_write & tracker_grant;

  assign tracker_tag = drain_request.tag;
  assign tracker_word = {67'd0, drain_request.kind, drain_request.epoch, drain_request.line, drain_request.host_tag,
                         drain_request.host, drain_request.slot, drain_request.addr, entry_tweak[drain_pointer]};

  assign media_read_push = drain & (drain_request.kind != KIND_FULL);
  assign media_read_partial = (drain_request.kind == KIND_PARTIAL);
  assign media_read_tag = drain_request.tag;
  assign media_read_addr = drain_request.addr;

  assign encrypt_push = drain & (drain_request.kind == KIND_FULL);
  assign encrypt_tag = drain_request.tag;

endmodule
