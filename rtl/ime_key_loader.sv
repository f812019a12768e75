// Key table loader

module ime_key_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_rst,
  input  logic         port_free,
  output logic         port_claim,
  input  logic         command_req,
  input  logic [1:0]   command_op,
  input  logic [5:0]   command_index,
  input  logic [127:0] staged_k1,
  input  logic [127:0] staged_k2,
  input  logic [127:0] staged_ranges,
  input  logic         old_epoch_empty,
  output logic         command_ack,
  output logic         loader_busy,
  output logic         epoch_flip,
  output logic         core_ready,
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic [63:0]  slot_valid,
  output logic [15:0]  range_loaded
);

  localparam logic [1:0] OP_LOAD_KEYS = 2'd0;
  localparam logic [1:0] OP_LOAD_RANGES = 2'd1;
  localparam logic [1:0] OP_SET_VALID = 2'd2;
  localparam logic [1:0] OP_CLEAR_VALID = 2'd3;

  typedef enum logic [3:0] {
    WIPE,
    IDLE,
    FLIP,
    DRAIN,
    WRITE_K1,
    EXPAND,
    WRITE_K10,
    WRITE_K2,
    WRITE_RANGE,
    ACKNOWLEDGE
  } state_t;

  state_t       state;
  logic [7:0]   wipe_address;
  logic         settle;
  logic [7:0]   slot_base;
  logic         write_state;
  logic [2:0]   wait_count;
  logic         wait_over;
  logic         port_taken;
  logic         expand_start;
  logic         expand_clear;
  logic         expand_busy;
  logic [127:0] last_round_key;

  // Place slot words at 3s, 3s+1 and 3s+2
  assign slot_base = {1'b0, command_index, 1'b0} + {2'b0, command_index};

  // Step through the command
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WIPE;
    end else if (cfg_rst && state != WIPE) begin
      state <= IDLE;
    end else begin
      case (state)
        WIPE: begin
          if (wipe_address == 8'd255) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (command_req) begin
            if (command_op == OP_LOAD_KEYS || command_op == OP_LOAD_RANGES) begin
              state <= FLIP;
            end else begin
              state <= ACKNOWLEDGE;
            end
          end
        end
        // Flip only once the previous epoch is empty, because a command cut
        // short by cfg_rst can leave lines of that epoch in flight.
        FLIP: begin
          if (old_epoch_empty) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!settle && old_epoch_empty) begin
            state <= (command_op == OP_LOAD_KEYS) ? WRITE_K1 : WRITE_RANGE;
          end
        end
        WRITE_K1: begin
          if (port_taken) begin
            state <= EXPAND;
          end
        end
        EXPAND: begin
          if (!expand_busy) begin
            state <= WRITE_K10;
          end
        end
        WRITE_K10: begin
          if (port_taken) begin
            state <= WRITE_K2;
          end
        end
        WRITE_K2: begin
          if (port_taken) begin
            state <= ACKNOWLEDGE;
          end
        end
        WRITE_RANGE: begin
          if (port_taken) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!command_req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Walk every word once after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      wipe_address <= 8'd0;
      core_ready <= 1'b0;
    end else if (state == WIPE) begin
      wipe_address <= wipe_address + 8'd1;
      core_ready <= (wipe_address == 8'd255);
    end
  end

  // Flip the epoch when the command leaves FLIP
  assign epoch_flip = (state == FLIP) && old_epoch_empty && !cfg_rst;

  // Skip the counters in the cycle after the flip
  // A line accepted at the flip edge is counted in the old epoch one edge
  // later, so the old epoch's counter is not yet complete in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 1'b0;
    end else begin
      settle <= epoch_flip;
    end
  end

  // Update the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 64'd0;
      range_loaded <= 16'd0;
    end else if (!cfg_rst) begin
      if (state == IDLE && command_req && command_op == OP_SET_VALID) begin
        slot_valid[command_index] <= 1'b1;
      end
      if (state == IDLE && command_req && command_op == OP_CLEAR_VALID) begin
        slot_valid[command_index] <= 1'b0;
      end
      if (epoch_flip && command_op == OP_LOAD_KEYS) begin
        slot_valid[command_index] <= 1'b0;
      end
      if (epoch_flip && command_op == OP_LOAD_RANGES) begin
        range_loaded[command_index[3:0]] <= 1'b0;
      end
      if (state == WRITE_RANGE && port_taken) begin
        range_loaded[command_index[3:0]] <= 1'b1;
      end
    end
  end

  // Derive round key 10 of K1
  assign expand_start = (state == DRAIN) && !settle && old_epoch_empty && (command_op == OP_LOAD_KEYS) && !cfg_rst;
  assign expand_clear = cfg_rst || (state == ACKNOWLEDGE);

  ime_key_expand u_expand (
    .clk        (clk),
    .rst        (rst),
    .start      (expand_start),
    .clear      (expand_clear),
    .cipher_key (staged_k1),
    .busy       (expand_busy),
    .round_key  (last_round_key)
  );

  // Drive the write port
  // Each write replaces a whole word. The kit's simulation model of
  // fakeram_256x128 ORs new data into the old word, so simulations of the
  // key table need a model corrected to replace it.
  assign write_state = (state == WRITE_K1) || (state == WRITE_K10) || (state == WRITE_K2) || (state == WRITE_RANGE);
  assign write_enable = !rst && ((state == WIPE) || (write_state && port_taken && !cfg_rst));

  // Count the cycles that a word waits for the port
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 3'd0;
    end else if (write_state && !port_taken) begin
      wait_count <= wait_count + 3'd1;
    end else begin
      wait_count <= 3'd0;
    end
  end

  // Take the port after four cycles of waiting
  // Readers ask in most cycles under steady line traffic, so a word that
  // only took free cycles could wait without bound. The readers refused in
  // the claimed cycle ask again in the next.
  assign wait_over = (wait_count == 3'd4);
  assign port_taken = port_free || wait_over;
  assign port_claim = write_state && wait_over && !cfg_rst;

  always_comb begin
    case (state)
      WRITE_K1: begin
        write_address = slot_base;
        write_data = staged_k1;
      end
      WRITE_K10: begin
        write_address = slot_base + 8'd1;
        write_data = last_round_key;
      end
      WRITE_K2: begin
        write_address = slot_base + 8'd2;
        write_data = staged_k2;
      end
      WRITE_RANGE: begin
        write_address = {4'hc, command_index[3:0]};
        write_data = staged_ranges;
      end
      default: begin
        write_address = wipe_address;
        write_data = 128'd0;
      end
    endcase
  end

  // Report the handshake
  assign command_ack = (state == ACKNOWLEDGE);
  assign loader_busy = (state != IDLE) && (state != WIPE);

endmodule
