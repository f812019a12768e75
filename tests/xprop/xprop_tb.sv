// Four-state reset check of the control outputs

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;

  // Two synchronizer edges, the fan-out register and the edge that applies
  // the reset. Gate latches open in the low phase before that edge.
  localparam int RESET_ACTS_EDGES = 4;

  // Ports
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_write;
  logic [3:0]   host_req_host;
  logic [7:0]   host_req_tag;
  logic [33:0]  host_req_addr;

  logic         host_wdata_valid;
  logic         host_wdata_ready;
  logic [255:0] host_wdata_data;
  logic [31:0]  host_wdata_strb;
  logic         host_wdata_last;

  logic         host_rdata_valid;
  logic         host_rdata_ready;
  logic [255:0] host_rdata_data;
  logic [3:0]   host_rdata_host;
  logic [7:0]   host_rdata_tag;
  logic         host_rdata_error;
  logic         host_rdata_last;

  logic         media_req_valid;
  logic         media_req_ready;
  logic         media_req_write;
  logic [33:0]  media_req_addr;
  logic [5:0]   media_req_tag;

  logic         media_wdata_valid;
  logic         media_wdata_ready;
  logic [255:0] media_wdata_data;
  logic         media_wdata_last;

  logic         media_rdata_valid;
  logic         media_rdata_ready;
  logic [255:0] media_rdata_data;
  logic [5:0]   media_rdata_tag;
  logic         media_rdata_last;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  ruhr_ime dut (.*);

  // Control outputs by domain
  localparam int CLK_OUTPUTS = 9;
  localparam int CFG_OUTPUTS = 9;

  localparam string CLK_NAMES [CLK_OUTPUTS] = '{
    "host_req_ready", "host_wdata_ready", "host_rdata_valid", "host_rdata_error", "host_rdata_last",
    "media_req_valid", "media_wdata_valid", "media_wdata_last", "media_rdata_ready"
  };

  localparam string CFG_NAMES [CFG_OUTPUTS] = '{
    "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[0]", "axil_bresp[1]",
    "axil_arready", "axil_rvalid", "axil_rresp[0]", "axil_rresp[1]"
  };

  logic [CLK_OUTPUTS-1:0] clk_outputs;
  logic [CFG_OUTPUTS-1:0] cfg_outputs;

  assign clk_outputs = {media_rdata_ready, media_wdata_last, media_wdata_valid, media_req_valid, host_rdata_last,
                        host_rdata_error, host_rdata_valid, host_wdata_ready, host_req_ready};
  assign cfg_outputs = {axil_rresp, axil_rvalid, axil_arready, axil_bresp, axil_bvalid, axil_wready, axil_awready};

  int clk_edges;
  int cfg_edges;
  int start_unknown;
  int samples;
  int unknown_samples;
  int unknown_count [string];
  int first_unknown [string];

  // Note one control output that is unknown
  function automatic void note_unknown(string name, logic value);
    unknown_samples++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = clk_edges;
      $display("xprop_tb: %s is %b after clk edge %0d (cfg_clk edge %0d)", name, value, clk_edges, cfg_edges);
    end
    unknown_count[name]++;
  endfunction

  // Clocks
  // cfg_clk toggles on each clk rise, so their rising edges are aligned
  initial begin
    clk = 0;
    cfg_clk = 0;
    forever begin
      #(HALF_PERIOD);
      clk = 1;
      cfg_clk = ~cfg_clk;
      clk_edges++;
      if (cfg_clk)
        cfg_edges++;
      #(HALF_PERIOD);
      clk = 0;
    end
  end

  // Check each domain's outputs in the middle of every clk cycle
  // Outputs still unknown after the first edge show that the run starts
  // unknown. A run without any would prove nothing.
  always @(negedge clk) begin
    if (clk_edges == 1)
      start_unknown = $countbits({clk_outputs, cfg_outputs}, 1'bx, 1'bz);
    if (clk_edges >= RESET_ACTS_EDGES) begin
      samples++;
      for (int i = 0; i < CLK_OUTPUTS; i++)
        if ($isunknown(clk_outputs[i]))
          note_unknown(CLK_NAMES[i], clk_outputs[i]);
    end
    if (cfg_edges >= RESET_ACTS_EDGES) begin
      samples++;
      for (int i = 0; i < CFG_OUTPUTS; i++)
        if ($isunknown(cfg_outputs[i]))
          note_unknown(CFG_NAMES[i], cfg_outputs[i]);
    end
  end

  initial begin
    string design_name;
    if (!$value$plusargs("design=%s", design_name))
      design_name = "ruhr_ime";

    // Hold every valid low and every ready high, with unknown payload
    rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    host_req_valid = 0;
    host_req_write = 'x;
    host_req_host = 'x;
    host_req_tag = 'x;
    host_req_addr = 'x;
    host_wdata_valid = 0;
    host_wdata_data = 'x;
    host_wdata_strb = 'x;
    host_wdata_last = 'x;
    host_rdata_ready = 1;
    media_req_ready = 1;
    media_wdata_ready = 1;
    media_rdata_valid = 0;
    media_rdata_data = 'x;
    media_rdata_tag = 'x;
    media_rdata_last = 'x;
    axil_awvalid = 0;
    axil_awaddr = 'x;
    axil_wvalid = 0;
    axil_wdata = 'x;
    axil_wstrb = 'x;
    axil_bready = 1;
    axil_arvalid = 0;
    axil_araddr = 'x;
    axil_rready = 1;
    $display("xprop_tb: %s from an unknown start, both resets low", design_name);

    // Release each reset after its own minimum length
    fork
      begin
        wait (clk_edges == RESET_CYCLES);
        @(negedge clk);
        rst_n = 1;
        $display("xprop_tb: rst_n released after %0d clk edges", clk_edges);
      end
      begin
        wait (cfg_edges == CFG_RESET_CYCLES);
        @(negedge clk);
        cfg_rst_n = 1;
        $display("xprop_tb: cfg_rst_n released after %0d cfg_clk edges", cfg_edges);
      end
    join
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      if (clk_edges % 100 == 0)
        $display("xprop_tb: clk edge %0d, %0d unknown samples so far", clk_edges, unknown_samples);
    end

    foreach (unknown_count[name])
      $display("xprop_tb: %s unknown in %0d samples from clk edge %0d", name, unknown_count[name], first_unknown[name]);
    $display("xprop_tb: %0d of %0d control outputs unknown after the first edge", start_unknown,
             CLK_OUTPUTS + CFG_OUTPUTS);
    if (unknown_samples == 0 && start_unknown > 0) begin
      $display("xprop_tb: pass %s, %0d control output samples known over %0d clk edges", design_name, samples, clk_edges);
    end else begin
      $display("xprop_tb: FAIL %s, %0d of %0d control output samples unknown, %0d outputs unknown at the start",
               design_name, unknown_samples, samples, start_unknown);
      $error("control outputs unknown after reset, or a start without unknowns");
    end
    $finish;
  end

endmodule
