// Ruhr-IME slice top

module ruhr_ime #(
  parameter int ROUND_UNITS = 2
) (
  // clocks, resets, scan
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // host request
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [3:0]   host_req_host,
  input  logic [7:0]   host_req_tag,
  input  logic [33:0]  host_req_addr,

  // host write data
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata_data,
  input  logic [31:0]  host_wdata_strb,
  input  logic         host_wdata_last,

  // host read data
  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata_data,
  output logic [3:0]   host_rdata_host,
  output logic [7:0]   host_rdata_tag,
  output logic         host_rdata_error,
  output logic         host_rdata_last,

  // media request
  output logic         media_req_valid,
  input  logic         media_req_ready,
  output logic         media_req_write,
  output logic [33:0]  media_req_addr,
  output logic [5:0]   media_req_tag,

  // media write data
  output logic         media_wdata_valid,
  input  logic         media_wdata_ready,
  output logic [255:0] media_wdata_data,
  output logic         media_wdata_last,

  // media read data
  input  logic         media_rdata_valid,
  output logic         media_rdata_ready,
  input  logic [255:0] media_rdata_data,
  input  logic [5:0]   media_rdata_tag,
  input  logic         media_rdata_last,

  // AXI4-Lite on cfg_clk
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
  output logic [1:0]   axil_rresp
);

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
