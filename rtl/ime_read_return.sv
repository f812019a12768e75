// Media read return path

module ime_read_return #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // returned line from the media port
  input  logic                 beat0_valid,
  input  logic [255:0]         beat0_data,
  input  logic                 beat1_valid,
  input  logic [255:0]         beat1_data,
  output logic                 release_line,

  // tracker
  input  logic                 tag_outstanding,
  input  logic                 tag_partial,
  output logic                 tracker_read,
  output logic                 retire,
  input  logic [255:0]         tracker_word,
  output logic                 tag_free,

  // round key 10 on key table port 0
  output logic                 key_read,
  output logic [7:0]           key_address,
  input  logic                 key_grant,
  input  logic [127:0]         key_read_data,

  // destinations
  input  logic                 read_entry_free,
  input  logic                 read_entry_index,
  output logic                 read_entry_alloc,
  output logic                 read_entry_fill,
  output logic                 merge_alloc,
  output logic                 merge_fill,
  output logic                 fill_entry,
  output logic                 read_entry_close,

  // blocks to the decrypt scheduler
  output logic                 even_valid,
  output logic [127:0]         even_block,
  output logic [127:0]         even_key,
  output logic [TAG_WIDTH-1:0] even_tag,
  input  logic                 even_taken,
  output logic                 odd_valid,
  output logic [127:0]         odd_block,
  output logic [127:0]         odd_key,
  output logic [TAG_WIDTH-1:0] odd_tag,
  input  logic                 odd_taken,

  output logic                 unknown_tag_event
);

  typedef enum logic [1:0] {
    IDLE,
    DROP,
    KEY,
    LOAD
  } state_t;

  state_t       state;
  logic         start;
  logic         to_merge;
  logic [3:0]   loaded;
  logic [3:0]   loaded_next;
  logic         last_load;
  logic         first_load;
  logic [5:0]   slot;
  logic [127:0] round_key;
  logic [127:0] line_key;
  logic [127:0] first_tweak;
  logic [3:0][127:0] tweak;
  logic         tweak_clk;
  logic         key_clk;
  logic [1:0]   even_index;
  logic [1:0]   odd_index;

  // Start a line once its tag is known and its destination has room
  // The tracker is read as soon as beat 0 is in, so with back-to-back beats
  // the read falls on the edge that accepts beat 1. A partial line's merge
  // buffer was reserved when its media read was issued.
  assign start = (state == IDLE) & beat0_valid & tag_outstanding & (tag_partial | read_entry_free);

  // Read the tracker word again while the key read is refused
  // The key loader can claim the key table port, and a write encryption
  // read of the tracker in that cycle would replace the word that the key
  // address and the fills use.
  assign tracker_read = start | (key_read & ~key_grant);
  assign retire = start;
  assign read_entry_alloc = start & ~tag_partial;
  assign merge_alloc = start & tag_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (beat0_valid && !tag_outstanding) begin
            state <= DROP;
          end else if (start) begin
            state <= KEY;
          end
        end
        DROP: begin
          if (beat1_valid) begin
            state <= IDLE;
          end
        end
        KEY: begin
          if (key_grant) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (last_load) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      to_merge <= tag_partial;
      fill_entry <= read_entry_index;
    end
  end

  // Discard a return with no read outstanding
  assign unknown_tag_event = (state == DROP) & beat1_valid;

  // Read round key 10 by the slot in the tracker word
  assign slot = tracker_word[167:162];
  assign key_read = (state == KEY);
  assign key_address = {1'b0, slot, 1'b0} + {2'b00, slot} + 8'd1;
  assign read_entry_fill = (state == KEY) & ~to_merge;
  assign merge_fill = (state == KEY) & to_merge;

  // Hold T0 and its alpha steps for the loads
  ime_clock_gate u_tweak_gate (
    .clk       (clk),
    .enable    (state == KEY),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (tweak_clk)
  );

  always_ff @(posedge tweak_clk) begin
    first_tweak <= tracker_word[127:0];
  end

  assign tweak[0] = first_tweak;

  for (genvar step = 1; step < 4; step++) begin : g_alpha
    ime_alpha_step u_alpha_step (
      .tweak_in  (tweak[step-1]),
      .tweak_out (tweak[step])
    );
  end

  // Use the key straight from the table in the first load cycle
  // Round key 10 arrives in the cycle after the read, which is the cycle
  // that loads blocks 0 and 1. It is held for blocks 2 and 3 and cleared
  // after the last load.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_load <= 1'b0;
    end else begin
      first_load <= key_read & key_grant;
    end
  end

  ime_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (first_load | last_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    round_key <= last_load ? 128'd0 : key_read_data;
  end

  assign line_key = first_load ? key_read_data : round_key;

  // Offer blocks 0 and 1 from beat 0, then 2 and 3 from beat 1
  assign even_index = loaded[0] ? 2'd2 : 2'd0;
  assign odd_index = loaded[1] ? 2'd3 : 2'd1;

  assign even_valid = (state == LOAD) & ~loaded[even_index] & (~loaded[0] | beat1_valid);
  assign odd_valid = (state == LOAD) & ~loaded[odd_index] & (~loaded[1] | beat1_valid);

  assign even_block = (loaded[0] ? beat1_data[127:0] : beat0_data[127:0]) ^ tweak[even_index];
  assign odd_block = (loaded[1] ? beat1_data[255:128] : beat0_data[255:128]) ^ tweak[odd_index];
  assign even_key = line_key;
  assign odd_key = line_key;
  assign even_tag = {to_merge, fill_entry, even_index};
  assign odd_tag = {to_merge, fill_entry, odd_index};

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

  // Release the beats and, for a read, its tag
  // The tag goes back only after both beats are in, so it is never reused
  // while its return is still arriving.
  assign release_line = last_load | unknown_tag_event;
  assign tag_free = last_load & ~to_merge;
  assign read_entry_close = last_load & ~to_merge;

endmodule
