// AXI4-Lite port views across the status patch

// Either release with the changed read bits masked
module axil_status_view (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         cfg_rst_next,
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
  output logic [31:0]  axil_rdata_masked,
  output logic [1:0]   axil_rresp,

  output logic         command_req,
  output logic [1:0]   command_op,
  output logic [5:0]   command_index,
  input  logic         command_ack,
  input  logic         loader_busy,
  output logic         clear_req,
  output logic [4:0]   clear_select,
  input  logic         clear_ack,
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

  logic [31:0] axil_rdata;
  logic        holds_version;
  logic        holds_status;
  logic [31:0] rdata_mask;

  ime_axil_port #(
    .ROUND_UNITS (1)
  ) u_port (
    .cfg_clk             (cfg_clk),
    .cfg_rst             (cfg_rst),
    .cfg_rst_next        (cfg_rst_next),
    .scan_en             (scan_en),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .command_req         (command_req),
    .command_op          (command_op),
    .command_index       (command_index),
    .command_ack         (command_ack),
    .loader_busy         (loader_busy),
    .clear_req           (clear_req),
    .clear_select        (clear_select),
    .clear_ack           (clear_ack),
    .staged_k1           (staged_k1),
    .staged_k2           (staged_k2),
    .staged_ranges       (staged_ranges),
    .core_ready          (core_ready),
    .slot_valid          (slot_valid),
    .range_loaded        (range_loaded),
    .unknown_tag_count   (unknown_tag_count),
    .unmapped_count      (unmapped_count),
    .invalid_slot_count  (invalid_slot_count),
    .host_framing_count  (host_framing_count),
    .media_framing_count (media_framing_count)
  );

  // Follow the word that axil_rdata was loaded from
  // The port loads axil_rdata only at the read handshake and zeroes it
  // under cfg_rst, so the flags change at exactly those edges.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      holds_version <= 1'b0;
      holds_status <= 1'b0;
    end else if (axil_arvalid && axil_arready) begin
      holds_version <= (axil_araddr[11:2] == 10'h000);
      holds_status <= (axil_araddr[11:2] == 10'h001);
    end
  end

  // Hide bits 0 to 2 of VERSION and bit 4 of STATUS
  always_comb begin
    rdata_mask = 32'd0;
    if (holds_version) begin
      rdata_mask = 32'h0000_0007;
    end else if (holds_status) begin
      rdata_mask = 32'h0000_0010;
    end
  end

  assign axil_rdata_masked = axil_rdata & ~rdata_mask;

endmodule

// Release 1.6 port with the read values of release 1.8
module axil_status_expected (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         cfg_rst_next,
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
  output logic         clear_req,
  output logic [4:0]   clear_select,
  input  logic         clear_ack,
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

  logic [31:0] port_rdata;
  logic        holds_version;
  logic        holds_status;
  logic        unknown_tag_error;

  ime_axil_port #(
    .ROUND_UNITS (1)
  ) u_port (
    .cfg_clk             (cfg_clk),
    .cfg_rst             (cfg_rst),
    .cfg_rst_next        (cfg_rst_next),
    .scan_en             (scan_en),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (port_rdata),
    .axil_rresp          (axil_rresp),
    .command_req         (command_req),
    .command_op          (command_op),
    .command_index       (command_index),
    .command_ack         (command_ack),
    .loader_busy         (loader_busy),
    .clear_req           (clear_req),
    .clear_select        (clear_select),
    .clear_ack           (clear_ack),
    .staged_k1           (staged_k1),
    .staged_k2           (staged_k2),
    .staged_ranges       (staged_ranges),
    .core_ready          (core_ready),
    .slot_valid          (slot_valid),
    .range_loaded        (range_loaded),
    .unknown_tag_count   (unknown_tag_count),
    .unmapped_count      (unmapped_count),
    .invalid_slot_count  (invalid_slot_count),
    .host_framing_count  (host_framing_count),
    .media_framing_count (media_framing_count)
  );

  // Sample STATUS bit 4 as release 1.8 would load it
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      holds_version <= 1'b0;
      holds_status <= 1'b0;
      unknown_tag_error <= 1'b0;
    end else if (axil_arvalid && axil_arready) begin
      holds_version <= (axil_araddr[11:2] == 10'h000);
      holds_status <= (axil_araddr[11:2] == 10'h001);
      unknown_tag_error <= (unknown_tag_count != 16'd0);
    end
  end

  // Put in the new VERSION and STATUS bit 4
  always_comb begin
    axil_rdata = port_rdata;
    if (holds_version) begin
      axil_rdata[2:0] = 3'b100;
    end else if (holds_status) begin
      axil_rdata[4] = unknown_tag_error;
    end
  end

endmodule
