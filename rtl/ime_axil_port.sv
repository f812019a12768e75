// AXI4-Lite configuration port

module ime_axil_port #(
  parameter int ROUND_UNITS = 1
) (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         scan_en,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  output logic         command_req,
  output logic [1:0]   command_op,
  output logic [5:0]   command_index,
  input  logic         command_ack,
  input  logic         loader_busy,
  output logic [127:0] staged_k1,
  output logic [127:0] staged_k2,
  output logic [127:0] staged_ranges,

  input  logic         core_ready,
  input  logic [63:0]  slot_valid,
  input  logic [15:0]  range_loaded,
  input  logic [15:0]  unknown_tag_count,
  input  logic [15:0]  unmapped_count,
  input  logic [15:0]  invalid_slot_count,
  input  logic [15:0]  host_framing_count,
  input  logic [15:0]  media_framing_count
);

  localparam logic [1:0] OP_LOAD_KEYS = 2'd0;
  localparam logic [1:0] OP_LOAD_RANGES = 2'd1;
  localparam logic [31:0] VERSION = 32'h0001_0000;
  localparam logic [31:0] FEATURES = {30'd0, 2'(ROUND_UNITS)};

  // Word addresses of the register map
  localparam logic [9:0] WORD_VERSION = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h002;
  localparam logic [9:0] WORD_FEATURES = 10'h003;
  localparam logic [9:0] WORD_K1_0 = 10'h004;
  localparam logic [9:0] WORD_RANGE_3 = 10'h00f;
  localparam logic [9:0] WORD_SLOT_VALID_LO = 10'h010;
  localparam logic [9:0] WORD_SLOT_VALID_HI = 10'h011;
  localparam logic [9:0] WORD_RANGE_LOADED = 10'h012;
  localparam logic [9:0] WORD_UNKNOWN_TAG = 10'h014;
  localparam logic [9:0] WORD_UNMAPPED = 10'h015;
  localparam logic [9:0] WORD_INVALID_SLOT = 10'h016;
  localparam logic [9:0] WORD_HOST_FRAMING = 10'h017;
  localparam logic [9:0] WORD_MEDIA_FRAMING = 10'h018;

  typedef enum logic [1:0] {
    COLLECT,
    COMMAND,
    RESPOND
  } write_state_t;

  write_state_t write_state;
  logic         address_held;
  logic         data_held;
  logic [9:0]   write_word;
  logic [31:0]  write_value;
  logic [3:0]   write_strobe;
  logic         write_ready;
  logic         write_full;
  logic         write_staging;
  logic         write_command;
  logic         command_valid;
  logic         command_load;
  logic         write_error;
  logic         write_wait;
  logic         staging_clear;
  logic         staging_enable;
  logic         staging_clk;
  logic [1:0]   write_op;
  logic [5:0]   write_index;
  logic [9:0]   read_word;
  logic         read_mapped;
  logic         read_core_domain;
  logic [31:0]  read_value;
  logic         write_slave_error;
  logic         read_slave_error;

  // Collect address and data in either order
  assign write_ready = (write_state == COLLECT) && address_held && data_held;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
    end else if (write_ready && !write_wait) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        address_held <= 1'b1;
        write_word <= axil_awaddr[11:2];
      end
      if (axil_wvalid && axil_wready) begin
        data_held <= 1'b1;
        write_value <= axil_wdata;
        write_strobe <= axil_wstrb;
      end
      axil_awready <= (write_state == COLLECT) && !address_held && !(axil_awvalid && axil_awready);
      axil_wready <= (write_state == COLLECT) && !data_held && !(axil_wvalid && axil_wready);
    end
  end

  // Decode the held write
  assign write_full = (write_strobe == 4'hf);
  assign write_staging = (write_word >= WORD_K1_0) && (write_word <= WORD_RANGE_3);
  assign write_command = (write_word == WORD_COMMAND);
  assign write_op = write_value[9:8];
  assign write_index = write_value[5:0];
  assign command_valid = core_ready && !(write_op == OP_LOAD_RANGES && write_index[5:4] != 2'd0);
  assign command_load = (command_op == OP_LOAD_KEYS) || (command_op == OP_LOAD_RANGES);

  always_comb begin
    write_error = 1'b0;
    if (!write_full) begin
      write_error = 1'b1;
    end else if (write_command) begin
      write_error = !command_valid;
    end else if (!write_staging) begin
      case (write_word)
        WORD_VERSION, WORD_STATUS, WORD_FEATURES, WORD_SLOT_VALID_LO, WORD_SLOT_VALID_HI, WORD_RANGE_LOADED, WORD_UNKNOWN_TAG, WORD_UNMAPPED, WORD_INVALID_SLOT, WORD_HOST_FRAMING, WORD_MEDIA_FRAMING: begin
          write_error = 1'b0;
        end
        default: begin
          write_error = 1'b1;
        end
      endcase
    end
  end

  // Hold a command while the loader still finishes an aborted one
  assign write_wait = write_full && write_command && command_valid && loader_busy;

  // Run the write and its command
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_state <= COLLECT;
      command_req <= 1'b0;
      command_op <= 2'd0;
      command_index <= 6'd0;
      axil_bvalid <= 1'b0;
      write_slave_error <= 1'b0;
    end else begin
      case (write_state)
        COLLECT: begin
          if (write_ready && !write_wait) begin
            if (write_full && write_command && command_valid) begin
              write_state <= COMMAND;
              command_req <= 1'b1;
              command_op <= write_op;
              command_index <= write_index;
            end else begin
              write_state <= RESPOND;
              axil_bvalid <= 1'b1;
              write_slave_error <= write_error;
            end
          end
        end
        COMMAND: begin
          if (command_ack) begin
            write_state <= RESPOND;
            command_req <= 1'b0;
            axil_bvalid <= 1'b1;
            write_slave_error <= 1'b0;
          end else if (!core_ready) begin
            write_state <= RESPOND;
            command_req <= 1'b0;
            axil_bvalid <= 1'b1;
            write_slave_error <= 1'b1;
          end
        end
        RESPOND: begin
          if (axil_bready) begin
            write_state <= COLLECT;
            axil_bvalid <= 1'b0;
          end
        end
        default: begin
          write_state <= COLLECT;
        end
      endcase
    end
  end

  // Gate the staging bank between writes and clears
  assign staging_clear = (write_state == COMMAND) && command_ack && command_load;
  assign staging_enable = (write_ready && write_full && write_staging) || staging_clear;

  ime_clock_gate u_staging_gate (
    .clk       (cfg_clk),
    .enable    (staging_enable),
    .rst       (cfg_rst),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (cfg_rst || staging_clear) begin
      staged_k1 <= 128'd0;
      staged_k2 <= 128'd0;
      staged_ranges <= 128'd0;
    end else if (write_ready && write_full && write_staging) begin
      // Decode the word into constant selects. Synthesis turns a variable
      // part-select on the left into a shift by a negative amount, and a
      // two-state simulator of the emitted netlist writes zero to words 1 to 3.
      for (int word = 0; word < 4; word++) begin
        if (write_word[1:0] == 2'(word)) begin
          if (write_word[3:2] == 2'd1) begin
            staged_k1[32*word +: 32] <= write_value;
          end else if (write_word[3:2] == 2'd2) begin
            staged_k2[32*word +: 32] <= write_value;
          end else begin
            staged_ranges[32*word +: 32] <= {write_value[31], 1'b0, write_value[29:0]};
          end
        end
      end
    end
  end

  // Decode a read
  assign read_word = axil_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    read_core_domain = 1'b0;
    case (read_word)
      WORD_VERSION: read_value = VERSION;
      WORD_STATUS: read_value = {28'd0, media_framing_count != 16'd0, host_framing_count != 16'd0, command_req || loader_busy, core_ready};
      WORD_FEATURES: read_value = FEATURES;
      WORD_COMMAND, 10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00a, 10'h00b: read_value = 32'd0;
      10'h00c, 10'h00d, 10'h00e, 10'h00f: read_value = staged_ranges[32 * read_word[1:0] +: 32];
      WORD_SLOT_VALID_LO: begin
        read_value = slot_valid[31:0];
        read_core_domain = 1'b1;
      end
      WORD_SLOT_VALID_HI: begin
        read_value = slot_valid[63:32];
        read_core_domain = 1'b1;
      end
      WORD_RANGE_LOADED: begin
        read_value = {16'd0, range_loaded};
        read_core_domain = 1'b1;
      end
      WORD_UNKNOWN_TAG: begin
        read_value = {16'd0, unknown_tag_count};
        read_core_domain = 1'b1;
      end
      WORD_UNMAPPED: begin
        read_value = {16'd0, unmapped_count};
        read_core_domain = 1'b1;
      end
      WORD_INVALID_SLOT: begin
        read_value = {16'd0, invalid_slot_count};
        read_core_domain = 1'b1;
      end
      WORD_HOST_FRAMING: begin
        read_value = {16'd0, host_framing_count};
        read_core_domain = 1'b1;
      end
      WORD_MEDIA_FRAMING: begin
        read_value = {16'd0, media_framing_count};
        read_core_domain = 1'b1;
      end
      default: read_mapped = 1'b0;
    endcase
  end

  // Build the response codes
  assign axil_bresp = {write_slave_error, 1'b0};
  assign axil_rresp = {read_slave_error, 1'b0};

  // Answer one read at a time
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata <= 32'd0;
      read_slave_error <= 1'b0;
    end else if (axil_arvalid && axil_arready) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b1;
      if (!read_mapped || (read_core_domain && !core_ready)) begin
        axil_rdata <= 32'd0;
        read_slave_error <= 1'b1;
      end else begin
        axil_rdata <= read_value;
        read_slave_error <= 1'b0;
      end
    end else if (axil_rvalid) begin
      if (axil_rready) begin
        axil_rvalid <= 1'b0;
        axil_arready <= 1'b1;
      end
    end else begin
      axil_arready <= 1'b1;
    end
  end

endmodule
