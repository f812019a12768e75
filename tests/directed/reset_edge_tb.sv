// Reset edge testbench

`timescale 1ns / 1ps

module reset_edge_tb;

  // Clocks, drive point and reset lengths
  localparam real CLK_PERIOD = 1.112;
  localparam real CFG_PERIOD = 2.0 * CLK_PERIOD;
  localparam real DRIVE_DELAY = CLK_PERIOD / 4.0;
  localparam int HOLD_CYCLES = 10;
  localparam int WIPE_CYCLES = 256;
  localparam int FALL_EDGES = 5;
  localparam int STALL_LIMIT = 2000;
  localparam int CFG_SETTLE_CYCLES = 260;
  localparam int RISE_EDGES = 16;
  localparam longint EDGE_LIMIT = 400000;

  // Each synchronizer samples its reset twice and then registers the
  // synchronized reset, so the logic first sees it at the third edge after
  // the first edge that samples the port low.
  localparam int SYNC_EDGES = 3;

  // Under the check rule the AXI4-Lite readys rise at the third cfg_clk edge
  // after the first that samples cfg_rst_n high.
  localparam int CFG_READY_EDGES = 3;

  // Offsets of the offer from the acting edge, and reset phases in a cycle
  localparam int OFFSETS [5] = '{-2, -1, 0, 1, 2};
  localparam real PHASES [2] = '{0.2, 0.7};

  // Register map
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_K1 = 12'h010;
  localparam logic [11:0] REG_K2 = 12'h020;
  localparam logic [11:0] REG_RANGE = 12'h030;
  localparam logic [11:0] REG_VERSION = 12'h000;
  localparam logic [11:0] REG_SLOT_VALID_LO = 12'h040;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Buses
  localparam int HOST_REQ = 0;
  localparam int HOST_WDATA = 1;
  localparam int HOST_RDATA = 2;
  localparam int MEDIA_REQ = 3;
  localparam int MEDIA_WDATA = 4;
  localparam int MEDIA_RDATA = 5;
  localparam int AXI_AW = 6;
  localparam int AXI_W = 7;
  localparam int AXI_B = 8;
  localparam int AXI_AR = 9;
  localparam int AXI_R = 10;
  localparam int BUSES = 11;

  // Offers on the configuration port
  localparam int OFFER_AW = 0;
  localparam int OFFER_W = 1;
  localparam int OFFER_AR_SLOT = 2;
  localparam int OFFER_AR_VERSION = 3;
  localparam int OFFER_B = 4;
  localparam int OFFER_R = 5;
  localparam int OFFER_AW_W = 6;

  // Host and media buses of the six kinds of event, in order
  localparam int EVENT_BUS [6] = '{HOST_REQ, HOST_WDATA, MEDIA_RDATA, HOST_RDATA, MEDIA_REQ, MEDIA_WDATA};

  // Configuration offers paired with them, under each reset
  localparam int CORE_EVENT_OFFER [6] = '{OFFER_AW, OFFER_W, OFFER_AR_SLOT, OFFER_B, OFFER_R, OFFER_AR_VERSION};
  localparam int CFG_EVENT_OFFER [6] = '{OFFER_AW, OFFER_W, OFFER_AR_VERSION, OFFER_B, OFFER_R, OFFER_AW_W};

  string bus_names [BUSES] = '{"host_req", "host_wdata", "host_rdata", "media_req", "media_wdata", "media_rdata",
                               "AW", "W", "B", "AR", "R"};
  string offer_names [7] = '{"AW", "W", "AR (SLOT_VALID_LO)", "AR (VERSION)", "B", "R", "AW and W"};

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

  // Transfer logs of the current event
  typedef struct {
    longint      edge_index;
    logic        write;
    logic [33:0] addr;
    logic [7:0]  tag;
    logic        last;
    logic        error;
    logic [1:0]  resp;
    logic [31:0] data;
    logic [255:0] beat;
  } transfer_t;

  transfer_t transfers [BUSES][$];

  // Rule and expected VERSION, set from the plusargs
  bit check_rule = 0;
  logic [31:0] version_value = 32'h0001_0001;

  // Run state
  longint edge_count = 0;
  bit cfg_edge = 0;
  bit broken = 0;
  string broken_reason = "";
  int case_count = 0;
  int pass_count = 0;
  int fail_count = 0;
  string observations [$];
  string failures [$];
  int next_line = 0;

  // Reset tracking, in clk edges
  bit core_low = 0;
  bit core_sync = 0;
  longint core_fall = -1;
  longint core_act = -1;
  longint core_rise = -1;
  bit cfg_low = 0;
  bit cfg_sync = 0;
  longint cfg_fall = -1;
  longint cfg_act = -1;
  longint cfg_rise = -1;

  // Level faults seen during an event
  bit check_core_levels = 0;
  bit check_cfg_levels = 0;
  string core_level_faults [$];
  string cfg_level_faults [$];
  string staging_faults [$];

  // First edge at which each input ready is high again after a reset
  longint core_ready_back [3] = '{-1, -1, -1};
  longint cfg_ready_back [3] = '{-1, -1, -1};

  // Media read responder
  bit media_auto = 1;
  logic [5:0] media_pending [$];
  bit media_second = 0;

  // Keys and ranges in place since the last rst_n
  bit slice_loaded = 0;

  // Generate the clocks with aligned rising edges
  // The edge count and the cfg_clk flag change ahead of the edge, so every
  // process woken by the edge sees the new values.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      edge_count++;
      cfg_edge = !cfg_clk;
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // Logging

  function automatic void record(int bus, logic write, logic [33:0] addr, logic [7:0] tag, logic last, logic error,
                                 logic [1:0] resp, logic [31:0] data, logic [255:0] beat = '0);
    transfer_t entry;
    entry.edge_index = edge_count;
    entry.write = write;
    entry.addr = addr;
    entry.tag = tag;
    entry.last = last;
    entry.error = error;
    entry.resp = resp;
    entry.data = data;
    entry.beat = beat;
    transfers[bus].push_back(entry);
  endfunction

  function automatic void clear_logs();
    for (int bus = 0; bus < BUSES; bus++)
      transfers[bus].delete();
    core_level_faults.delete();
    cfg_level_faults.delete();
    staging_faults.delete();
  endfunction

  function automatic void note_level_fault(bit core, string text, string level = "high");
    string line;
    line = $sformatf("%s %s at clk edge %0d", text, level, edge_count);
    foreach (core_level_faults[i])
      if (core && core_level_faults[i] == line)
        return;
    foreach (cfg_level_faults[i])
      if (!core && cfg_level_faults[i] == line)
        return;
    if (core && core_level_faults.size() < 4)
      core_level_faults.push_back(line);
    if (!core && cfg_level_faults.size() < 4)
      cfg_level_faults.push_back(line);
  endfunction

  // Record the transfers of the host and media buses
  function automatic void log_core_buses();
    if (host_req_valid === 1'b1 && host_req_ready === 1'b1)
      record(HOST_REQ, host_req_write, host_req_addr, host_req_tag, 1'b0, 1'b0, 2'b00, 32'd0);
    if (host_wdata_valid === 1'b1 && host_wdata_ready === 1'b1)
      record(HOST_WDATA, 1'b1, 34'd0, 8'd0, host_wdata_last, 1'b0, 2'b00, 32'd0);
    if (host_rdata_valid === 1'b1 && host_rdata_ready === 1'b1)
      record(HOST_RDATA, 1'b0, 34'd0, host_rdata_tag, host_rdata_last, host_rdata_error, 2'b00, 32'd0,
             host_rdata_data);
    if (media_req_valid === 1'b1 && media_req_ready === 1'b1) begin
      record(MEDIA_REQ, media_req_write, media_req_addr, 8'(media_req_tag), 1'b0, 1'b0, 2'b00, 32'd0);
      if (media_req_write === 1'b0 && media_auto)
        media_pending.push_back(media_req_tag);
    end
    if (media_wdata_valid === 1'b1 && media_wdata_ready === 1'b1)
      record(MEDIA_WDATA, 1'b1, 34'd0, 8'd0, media_wdata_last, 1'b0, 2'b00, 32'd0, media_wdata_data);
    if (media_rdata_valid === 1'b1 && media_rdata_ready === 1'b1)
      record(MEDIA_RDATA, 1'b0, 34'd0, 8'(media_rdata_tag), media_rdata_last, 1'b0, 2'b00, 32'd0);
  endfunction

  // Record the transfers of the configuration port
  function automatic void log_cfg_buses();
    if (axil_awvalid === 1'b1 && axil_awready === 1'b1)
      record(AXI_AW, 1'b1, 34'(axil_awaddr), 8'd0, 1'b0, 1'b0, 2'b00, 32'd0);
    if (axil_wvalid === 1'b1 && axil_wready === 1'b1)
      record(AXI_W, 1'b1, 34'd0, 8'd0, 1'b0, 1'b0, 2'b00, axil_wdata);
    if (axil_bvalid === 1'b1 && axil_bready === 1'b1)
      record(AXI_B, 1'b1, 34'd0, 8'd0, 1'b0, 1'b0, axil_bresp, 32'd0);
    if (axil_arvalid === 1'b1 && axil_arready === 1'b1)
      record(AXI_AR, 1'b0, 34'(axil_araddr), 8'd0, 1'b0, 1'b0, 2'b00, 32'd0);
    if (axil_rvalid === 1'b1 && axil_rready === 1'b1)
      record(AXI_R, 1'b0, 34'd0, 8'd0, 1'b0, 1'b0, axil_rresp, axil_rdata);
  endfunction

  // Follow each reset port and the reset that its synchronizer drives
  function automatic void track_core_reset();
    if (rst_n === 1'b0 && !core_low) begin
      core_low = 1;
      core_fall = edge_count;
      core_act = -1;
      core_rise = -1;
      foreach (core_ready_back[i])
        core_ready_back[i] = -1;
    end else if (rst_n === 1'b1 && core_low) begin
      core_low = 0;
      core_rise = edge_count;
    end
    if (dut.rst === 1'b1 && !core_sync) begin
      core_sync = 1;
      core_act = edge_count;
    end else if (dut.rst === 1'b0) begin
      core_sync = 0;
    end
  endfunction

  function automatic void track_cfg_reset();
    if (cfg_rst_n === 1'b0 && !cfg_low) begin
      cfg_low = 1;
      cfg_fall = edge_count;
      cfg_act = -1;
      cfg_rise = -1;
      foreach (cfg_ready_back[i])
        cfg_ready_back[i] = -1;
    end else if (cfg_rst_n === 1'b1 && cfg_low) begin
      cfg_low = 0;
      cfg_rise = edge_count;
    end
    if (dut.cfg_rst === 1'b1 && !cfg_sync) begin
      cfg_sync = 1;
      cfg_act = edge_count;
    end else if (dut.cfg_rst === 1'b0) begin
      cfg_sync = 0;
    end
  endfunction

  // Check the host and media readys and valids while rst_n holds them low
  // They must be low from the fifth edge after rst_n falls until the wipe
  // that follows its release is done.
  function automatic void check_core_quiet();
    bit quiet;
    quiet = core_fall >= 0 && edge_count >= core_fall + FALL_EDGES
            && (core_low || (core_rise >= 0 && edge_count <= core_rise + WIPE_CYCLES));
    if (!quiet || !check_core_levels)
      return;
    if (host_req_ready !== 1'b0)
      note_level_fault(1, "host_req_ready");
    if (host_wdata_ready !== 1'b0)
      note_level_fault(1, "host_wdata_ready");
    if (media_rdata_ready !== 1'b0)
      note_level_fault(1, "media_rdata_ready");
    if (host_rdata_valid !== 1'b0)
      note_level_fault(1, "host_rdata_valid");
    if (media_req_valid !== 1'b0)
      note_level_fault(1, "media_req_valid");
    if (media_wdata_valid !== 1'b0)
      note_level_fault(1, "media_wdata_valid");
  endfunction

  // Check the AXI4-Lite readys and valids while cfg_rst_n holds them low
  // They must be low from the fifth cfg_clk edge after cfg_rst_n falls up to
  // the edge at which the synchronized reset is released.
  function automatic void check_cfg_quiet();
    bit quiet;
    quiet = cfg_fall >= 0 && edge_count >= cfg_fall + 2 * FALL_EDGES
            && (cfg_low || (cfg_rise >= 0 && edge_count <= cfg_rise + 2 * SYNC_EDGES));
    if (!quiet || !check_cfg_levels)
      return;
    if (axil_awready !== 1'b0)
      note_level_fault(0, "axil_awready");
    if (axil_wready !== 1'b0)
      note_level_fault(0, "axil_wready");
    if (axil_arready !== 1'b0)
      note_level_fault(0, "axil_arready");
    if (axil_bvalid !== 1'b0)
      note_level_fault(0, "axil_bvalid");
    if (axil_rvalid !== 1'b0)
      note_level_fault(0, "axil_rvalid");
  endfunction

  // Watch the input readys of the clk domain through rst_n
  // They must be low in every cycle from the acting edge until the wipe is
  // done, and then rise again. The record rule leaves the sample at the
  // acting edge to the handshake checks, since releases 1.0 to 1.2 may still
  // take a transfer there. The check rule also wants the ready low in the
  // cycle before that edge. host_wdata_ready is low while no write waits for
  // its data, so only the next write shows it back.
  function automatic void watch_core_readys();
    longint first;
    longint last;
    logic readys [3];
    string names [3];
    if (!check_core_levels || core_fall < 0)
      return;
    readys = '{host_req_ready, media_rdata_ready, host_wdata_ready};
    names = '{"host_req_ready", "media_rdata_ready", "host_wdata_ready"};
    first = core_fall + SYNC_EDGES + (check_rule ? 0 : 1);
    last = core_low || core_rise < 0 ? EDGE_LIMIT : core_rise + WIPE_CYCLES;
    for (int i = 0; i < 3; i++) begin
      if (edge_count >= first && edge_count <= last && readys[i] !== 1'b0)
        note_level_fault(1, names[i]);
      if (edge_count > last && readys[i] === 1'b1 && core_ready_back[i] < 0)
        core_ready_back[i] = edge_count;
    end
  endfunction

  // Last clk edge at which the AXI4-Lite input readys must still be low
  function automatic longint cfg_readys_low_until();
    if (cfg_low || cfg_rise < 0)
      return EDGE_LIMIT;
    return check_rule ? cfg_rise + 2 * CFG_READY_EDGES : cfg_rise + 2 * SYNC_EDGES - 2;
  endfunction

  // Watch the AXI4-Lite input readys through cfg_rst_n
  // They must be low in every cfg_clk cycle from the acting edge up to the
  // release, and then rise again. The check rule starts one sample earlier,
  // as for rst_n, and wants them high in the cfg_clk cycle after the edge
  // that raises them. axil_wready is spared there while write data taken
  // since the release is held.
  function automatic void watch_cfg_readys();
    longint first;
    longint last;
    logic readys [3];
    string names [3];
    bit data_held;
    if (!check_cfg_levels || cfg_fall < 0)
      return;
    readys = '{axil_awready, axil_wready, axil_arready};
    names = '{"axil_awready", "axil_wready", "axil_arready"};
    first = cfg_fall + 2 * SYNC_EDGES + (check_rule ? 0 : 2);
    last = cfg_readys_low_until();
    data_held = cfg_rise >= 0 && count_between(AXI_W, cfg_rise, edge_count - 1) > 0;
    for (int i = 0; i < 3; i++) begin
      if (edge_count >= first && edge_count <= last && readys[i] !== 1'b0)
        note_level_fault(0, names[i]);
      if (check_rule && edge_count == last + 2 && readys[i] !== 1'b1 && !(i == 1 && data_held))
        note_level_fault(0, names[i], "not high");
      if (edge_count > last && readys[i] === 1'b1 && cfg_ready_back[i] < 0)
        cfg_ready_back[i] = edge_count;
    end
  endfunction

  // Fail every input ready that did not rise soon after the release
  function automatic void check_readys_back(bit core);
    string names [3];
    longint last;
    if (core) begin
      names = '{"host_req_ready", "media_rdata_ready", "host_wdata_ready"};
      last = core_rise + WIPE_CYCLES;
      for (int i = 0; i < 2; i++)
        if (core_ready_back[i] < 0 || core_ready_back[i] > last + RISE_EDGES)
          core_level_faults.push_back($sformatf("%s not back by clk edge %0d", names[i], last + RISE_EDGES));
    end else begin
      names = '{"axil_awready", "axil_wready", "axil_arready"};
      last = cfg_readys_low_until();
      for (int i = 0; i < 3; i++)
        if (cfg_ready_back[i] < 0 || cfg_ready_back[i] > last + RISE_EDGES)
          cfg_level_faults.push_back($sformatf("%s not back by clk edge %0d", names[i], last + RISE_EDGES));
    end
  endfunction

  // Sample every port at the rising edge, ahead of the design's updates
  always @(posedge clk) begin
    log_core_buses();
    track_core_reset();
    check_core_quiet();
    watch_core_readys();
    if (cfg_edge) begin
      log_cfg_buses();
      track_cfg_reset();
      check_cfg_quiet();
      watch_cfg_readys();
    end
  end

  // Sequence helpers

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_until(longint target);
    while (edge_count < target)
      step();
  endtask

  function automatic void give_up(string reason);
    if (!broken) begin
      broken = 1;
      broken_reason = reason;
      $display("FAIL bench: %s at clk edge %0d", reason, edge_count);
    end
  endfunction

  // Wait for the next transfer on a bus
  task automatic wait_transfer(int bus, int seen, string what);
    longint start;
    start = edge_count;
    while (transfers[bus].size() <= seen && !broken) begin
      step();
      if (edge_count - start > STALL_LIMIT)
        give_up($sformatf("%s never completed on %s", what, bus_names[bus]));
    end
  endtask

  // Valid of an output bus
  function automatic logic output_valid(int bus);
    case (bus)
      HOST_RDATA: return host_rdata_valid;
      MEDIA_REQ: return media_req_valid;
      MEDIA_WDATA: return media_wdata_valid;
      AXI_B: return axil_bvalid;
      default: return axil_rvalid;
    endcase
  endfunction

  // Wait until an output bus presents a transfer
  task automatic wait_valid(int bus);
    longint start;
    start = edge_count;
    while (output_valid(bus) !== 1'b1 && !broken) begin
      step();
      if (edge_count - start > STALL_LIMIT)
        give_up($sformatf("no %s transfer was presented", bus_names[bus]));
    end
  endtask

  // First cfg_clk edge at or after an edge
  function automatic longint cfg_edge_from(longint target);
    longint index;
    index = target;
    // cfg_clk rises at the odd clk edges
    if (index % 2 == 0)
      index++;
    return index;
  endfunction

  // Media read responder
  // It returns every read whose request it saw, beat 0 then beat 1, and
  // forgets them when rst_n falls, as a media scheduler reset with the
  // slice does.
  initial begin
    bit taken;
    media_rdata_valid = 1'b0;
    media_rdata_data = '0;
    media_rdata_tag = '0;
    media_rdata_last = 1'b0;
    forever begin
      @(posedge clk);
      taken = media_rdata_valid === 1'b1 && media_rdata_ready === 1'b1;
      #(DRIVE_DELAY);
      if (!media_auto)
        continue;
      if (rst_n !== 1'b1) begin
        media_pending.delete();
        media_second = 0;
        media_rdata_valid = 1'b0;
        continue;
      end
      if (taken) begin
        if (media_second) begin
          void'(media_pending.pop_front());
          media_second = 0;
        end else begin
          media_second = 1;
        end
      end
      if (media_pending.size() > 0) begin
        media_rdata_valid = 1'b1;
        media_rdata_tag = media_pending[0];
        media_rdata_last = media_second;
        media_rdata_data = {8{26'd0, media_pending[0]}};
      end else begin
        media_rdata_valid = 1'b0;
      end
    end
  end

  // Host bus helpers

  task automatic send_host_request(bit write, logic [33:0] addr, logic [7:0] tag);
    int seen;
    seen = transfers[HOST_REQ].size();
    host_req_write = write;
    host_req_host = 4'd0;
    host_req_tag = tag;
    host_req_addr = addr;
    host_req_valid = 1'b1;
    wait_transfer(HOST_REQ, seen, "host request");
    host_req_valid = 1'b0;
  endtask

  task automatic send_host_beat(bit last, logic [7:0] seed);
    int seen;
    seen = transfers[HOST_WDATA].size();
    host_wdata_data = {32{seed}};
    host_wdata_strb = '1;
    host_wdata_last = last;
    host_wdata_valid = 1'b1;
    wait_transfer(HOST_WDATA, seen, "host write beat");
    host_wdata_valid = 1'b0;
  endtask

  task automatic send_media_beat(logic [5:0] tag, bit last);
    int seen;
    seen = transfers[MEDIA_RDATA].size();
    media_rdata_tag = tag;
    media_rdata_last = last;
    media_rdata_data = {8{26'd0, tag}};
    media_rdata_valid = 1'b1;
    wait_transfer(MEDIA_RDATA, seen, "media read beat");
    media_rdata_valid = 1'b0;
  endtask

  // Configuration port helpers

  task automatic axi_write(logic [11:0] address, logic [31:0] value, output logic [1:0] response);
    int aw_before;
    int w_before;
    int b_before;
    longint start;
    aw_before = transfers[AXI_AW].size();
    w_before = transfers[AXI_W].size();
    b_before = transfers[AXI_B].size();
    axil_awaddr = address;
    axil_wdata = value;
    axil_wstrb = 4'hf;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    start = edge_count;
    response = 2'bxx;
    while (transfers[AXI_B].size() <= b_before && !broken) begin
      step();
      if (transfers[AXI_AW].size() > aw_before)
        axil_awvalid = 1'b0;
      if (transfers[AXI_W].size() > w_before)
        axil_wvalid = 1'b0;
      if (edge_count - start > STALL_LIMIT)
        give_up($sformatf("AXI4-Lite write of 0x%03h got no response", address));
    end
    if (!broken)
      response = transfers[AXI_B][b_before].resp;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    int r_before;
    int ar_before;
    longint start;
    ar_before = transfers[AXI_AR].size();
    r_before = transfers[AXI_R].size();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    start = edge_count;
    value = 'x;
    response = 2'bxx;
    while (transfers[AXI_R].size() <= r_before && !broken) begin
      step();
      if (transfers[AXI_AR].size() > ar_before)
        axil_arvalid = 1'b0;
      if (edge_count - start > STALL_LIMIT)
        give_up($sformatf("AXI4-Lite read of 0x%03h got no response", address));
    end
    if (!broken) begin
      value = transfers[AXI_R][r_before].data;
      response = transfers[AXI_R][r_before].resp;
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [1:0] response;
    axi_write(address, value, response);
    if (!broken && response !== OKAY)
      give_up($sformatf("setup write of 0x%03h answered %b", address, response));
  endtask

  // Wait for CORE_READY after the wipe
  task automatic wait_core_ready();
    logic [31:0] value;
    logic [1:0] response;
    longint start;
    start = edge_count;
    value = '0;
    while (value[0] !== 1'b1 && !broken) begin
      axi_read(REG_STATUS, value, response);
      if (edge_count - start > STALL_LIMIT)
        give_up("CORE_READY never rose");
    end
  endtask

  // Load slot 0 and map every line of host 0 to it
  task automatic load_slice();
    wait_core_ready();
    for (int word = 0; word < 4; word++)
      write_register(REG_K1 + 12'(4 * word), 32'h1111_0000 + word);
    for (int word = 0; word < 4; word++)
      write_register(REG_K2 + 12'(4 * word), 32'h2222_0000 + word);
    write_register(REG_COMMAND, 32'h0000_0000);
    write_register(REG_COMMAND, 32'h0000_0200);
    write_register(REG_RANGE, 32'h8000_0fff);
    write_register(REG_COMMAND, 32'h0000_0100);
    slice_loaded = !broken;
  endtask

  // Read back the staging register that an offer wrote
  // K1 reads 0 whatever it holds, so the read shows only that the port
  // answers it with OKAY after the reset. The read is taken out of the logs
  // again, so that the judges see only the transfers of the event.
  task automatic check_staging_cleared(int offer);
    logic [31:0] value;
    logic [1:0] response;
    int addresses_before;
    int reads_before;
    if (!check_rule || !(offer == OFFER_AW || offer == OFFER_W || offer == OFFER_B || offer == OFFER_AW_W))
      return;
    addresses_before = transfers[AXI_AR].size();
    reads_before = transfers[AXI_R].size();
    axi_read(REG_K1, value, response);
    if (!broken && (response !== OKAY || value !== 32'd0))
      staging_faults.push_back($sformatf("K1 word 0 read after the reset answered %b with 0x%08h", response, value));
    while (transfers[AXI_AR].size() > addresses_before)
      void'(transfers[AXI_AR].pop_back());
    while (transfers[AXI_R].size() > reads_before)
      void'(transfers[AXI_R].pop_back());
  endtask

  // Return every bus to its idle drive
  task automatic idle_drive();
    host_req_valid = 1'b0;
    host_wdata_valid = 1'b0;
    host_rdata_ready = 1'b1;
    media_req_ready = 1'b1;
    media_wdata_ready = 1'b1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    if (!media_auto) begin
      media_rdata_valid = 1'b0;
      media_auto = 1;
    end
  endtask

  // Lines of one event
  typedef struct {
    logic [33:0] addr;
    logic [7:0]  tag;
    logic [5:0]  media_tag;
  } line_t;

  function automatic line_t new_line();
    line_t line;
    next_line++;
    line.addr = 34'h40_0000 * (next_line % 8) + 34'(16 * next_line);
    line.tag = 8'(next_line);
    line.media_tag = '0;
    return line;
  endfunction

  // Bring a host or media bus to the state that its offer needs
  task automatic prepare_bus(int bus, inout line_t line);
    int seen;
    case (bus)
      HOST_WDATA: begin
        send_host_request(1'b1, line.addr, line.tag);
        send_host_beat(1'b0, line.tag);
      end
      MEDIA_RDATA: begin
        media_auto = 0;
        seen = transfers[MEDIA_REQ].size();
        send_host_request(1'b0, line.addr, line.tag);
        wait_transfer(MEDIA_REQ, seen, "media read request");
        if (!broken)
          line.media_tag = transfers[MEDIA_REQ][seen].tag[5:0];
        send_media_beat(line.media_tag, 1'b0);
      end
      HOST_RDATA: begin
        host_rdata_ready = 1'b0;
        send_host_request(1'b0, line.addr, line.tag);
        wait_valid(HOST_RDATA);
      end
      MEDIA_REQ: begin
        media_req_ready = 1'b0;
        send_host_request(1'b0, line.addr, line.tag);
        wait_valid(MEDIA_REQ);
      end
      MEDIA_WDATA: begin
        media_wdata_ready = 1'b0;
        send_host_request(1'b1, line.addr, line.tag);
        send_host_beat(1'b0, line.tag);
        send_host_beat(1'b1, line.tag);
        wait_valid(MEDIA_WDATA);
      end
      default: begin
      end
    endcase
  endtask

  // Bring the configuration port to the state that its offer needs
  task automatic prepare_axi(int offer);
    int seen;
    case (offer)
      OFFER_AW: begin
        seen = transfers[AXI_W].size();
        axil_wdata = 32'h0bad_0001;
        axil_wstrb = 4'hf;
        axil_wvalid = 1'b1;
        wait_transfer(AXI_W, seen, "write data");
        axil_wvalid = 1'b0;
      end
      OFFER_W: begin
        seen = transfers[AXI_AW].size();
        axil_awaddr = REG_K1;
        axil_awvalid = 1'b1;
        wait_transfer(AXI_AW, seen, "write address");
        axil_awvalid = 1'b0;
      end
      OFFER_B: begin
        axil_bready = 1'b0;
        seen = transfers[AXI_W].size();
        axil_awaddr = REG_K1;
        axil_wdata = 32'h0bad_0002;
        axil_wstrb = 4'hf;
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
        wait_transfer(AXI_W, seen, "write data");
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        wait_valid(AXI_B);
      end
      OFFER_R: begin
        axil_rready = 1'b0;
        seen = transfers[AXI_AR].size();
        axil_araddr = REG_VERSION;
        axil_arvalid = 1'b1;
        wait_transfer(AXI_AR, seen, "read address");
        axil_arvalid = 1'b0;
        wait_valid(AXI_R);
      end
      default: begin
      end
    endcase
  endtask

  // Offer a transfer on a host or media bus at one edge
  // An input's valid is high for that edge alone, and an output's ready
  // rises for that edge and stays high.
  task automatic offer_bus(int bus, longint offer, line_t line);
    wait_until(offer - 1);
    case (bus)
      HOST_REQ: begin
        host_req_write = 1'b0;
        host_req_host = 4'd0;
        host_req_tag = line.tag;
        host_req_addr = line.addr;
        host_req_valid = 1'b1;
      end
      HOST_WDATA: begin
        host_wdata_data = {32{line.tag}};
        host_wdata_strb = '1;
        host_wdata_last = 1'b1;
        host_wdata_valid = 1'b1;
      end
      MEDIA_RDATA: begin
        media_rdata_tag = line.media_tag;
        media_rdata_last = 1'b1;
        media_rdata_data = {8{26'd0, line.media_tag}};
        media_rdata_valid = 1'b1;
      end
      HOST_RDATA: host_rdata_ready = 1'b1;
      MEDIA_REQ: media_req_ready = 1'b1;
      MEDIA_WDATA: media_wdata_ready = 1'b1;
      default: begin
      end
    endcase
    step();
    host_req_valid = 1'b0;
    host_wdata_valid = 1'b0;
    if (bus == MEDIA_RDATA)
      media_rdata_valid = 1'b0;
  endtask

  // Offer a transfer on the configuration port at one cfg_clk edge
  task automatic offer_axi(int offer, longint offer_edge);
    wait_until(offer_edge - 1);
    case (offer)
      OFFER_AW: begin
        axil_awaddr = REG_K1;
        axil_awvalid = 1'b1;
      end
      OFFER_W: begin
        axil_wdata = 32'h0bad_0003;
        axil_wstrb = 4'hf;
        axil_wvalid = 1'b1;
      end
      OFFER_AR_SLOT: begin
        axil_araddr = REG_SLOT_VALID_LO;
        axil_arvalid = 1'b1;
      end
      OFFER_AR_VERSION: begin
        axil_araddr = REG_VERSION;
        axil_arvalid = 1'b1;
      end
      OFFER_B: axil_bready = 1'b1;
      OFFER_R: axil_rready = 1'b1;
      OFFER_AW_W: begin
        axil_awaddr = REG_K1;
        axil_wdata = 32'h0bad_0004;
        axil_wstrb = 4'hf;
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
      end
      default: begin
      end
    endcase
    step();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
  endtask

  // Pulse rst_n so that its first low sample is at a given edge
  task automatic pulse_core_reset(longint first_low, real phase);
    do @(posedge clk); while (edge_count < first_low - 1);
    #(phase * CLK_PERIOD);
    rst_n = 1'b0;
    do @(posedge clk); while (edge_count < first_low + HOLD_CYCLES - 1);
    #(phase * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  // Pulse both resets together, a delay after a clk edge
  // They rise together too, after 10 cfg_clk cycles, which also covers the
  // shorter minimum of rst_n.
  task automatic pulse_both_resets(longint after_edge, real delay);
    do @(posedge clk); while (edge_count < after_edge);
    #(delay);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(2 * HOLD_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Pulse cfg_rst_n so that its first low sample is at a given cfg_clk edge
  task automatic pulse_cfg_reset(longint first_low, real phase);
    do @(posedge clk); while (edge_count < first_low - 2);
    #(phase * CFG_PERIOD);
    cfg_rst_n = 1'b0;
    do @(posedge clk); while (edge_count < first_low + 2 * HOLD_CYCLES - 2);
    #(phase * CFG_PERIOD);
    cfg_rst_n = 1'b1;
  endtask

  // Log queries

  function automatic bit transfer_at(int bus, longint index);
    for (int i = 0; i < transfers[bus].size(); i++)
      if (transfers[bus][i].edge_index == index)
        return 1;
    return 0;
  endfunction

  function automatic int count_between(int bus, longint first, longint last);
    int count;
    count = 0;
    for (int i = 0; i < transfers[bus].size(); i++)
      if (transfers[bus][i].edge_index >= first && transfers[bus][i].edge_index <= last)
        count++;
    return count;
  endfunction

  function automatic int host_beats_after(logic [7:0] tag, longint after);
    int count;
    count = 0;
    for (int i = 0; i < transfers[HOST_RDATA].size(); i++)
      if (transfers[HOST_RDATA][i].edge_index > after && transfers[HOST_RDATA][i].tag == tag)
        count++;
    return count;
  endfunction

  function automatic int host_beats_from(logic [7:0] tag, longint first);
    return host_beats_after(tag, first - 1);
  endfunction

  function automatic longint media_request_after(bit write, logic [33:0] addr, longint after);
    for (int i = 0; i < transfers[MEDIA_REQ].size(); i++)
      if (transfers[MEDIA_REQ][i].edge_index > after && transfers[MEDIA_REQ][i].write == write
          && transfers[MEDIA_REQ][i].addr == addr)
        return transfers[MEDIA_REQ][i].edge_index;
    return -1;
  endfunction

  // Host and media transfers in a span of edges, as text
  function automatic string core_transfers_between(longint first, longint last);
    string text;
    text = "";
    for (int bus = HOST_REQ; bus <= MEDIA_RDATA; bus++)
      for (int i = 0; i < transfers[bus].size(); i++)
        if (transfers[bus][i].edge_index >= first && transfers[bus][i].edge_index <= last)
          text = {text, $sformatf(" %s at %0d", bus_names[bus], transfers[bus][i].edge_index)};
    return text;
  endfunction

  function automatic string cfg_transfers_between(longint first, longint last);
    string text;
    text = "";
    for (int bus = AXI_AW; bus <= AXI_R; bus++)
      for (int i = 0; i < transfers[bus].size(); i++)
        if (transfers[bus][i].edge_index >= first && transfers[bus][i].edge_index <= last)
          text = {text, $sformatf(" %s at %0d", bus_names[bus], transfers[bus][i].edge_index)};
    return text;
  endfunction

  // Reporting

  function automatic string signed_offset(int offset);
    return offset > 0 ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
  endfunction

  function automatic string join_faults(string faults [$]);
    string text;
    text = "";
    foreach (faults[i])
      text = i == 0 ? faults[i] : {text, "; ", faults[i]};
    return text;
  endfunction

  // Print one case and count it
  // A case with faults fails. One without faults but with an open point is an
  // observation, and any other case passes.
  function automatic void report_case(string scope, string bus_name, int offset, real phase, longint offer,
                                      longint acting, string edge_unit, bit handshake, string outcome,
                                      string faults [$], string open_point);
    string line;
    string verdict;
    case_count++;
    if (faults.size() > 0) begin
      verdict = {"FAIL: ", join_faults(faults)};
      fail_count++;
    end else if (open_point != "") begin
      verdict = {"OBSERVATION: ", open_point};
      pass_count++;
    end else begin
      verdict = "pass";
      pass_count++;
    end
    line = $sformatf("case %0d: %s, %s, offset %s %s (phase %.1f), offer at clk edge %0d, acting edge %0d: handshake %s, %s: %s",
                     case_count, scope, bus_name, signed_offset(offset), edge_unit, phase, offer, acting,
                     handshake ? "yes" : "no", outcome, verdict);
    $display("%s", line);
    if (faults.size() > 0)
      failures.push_back(line);
    else if (open_point != "")
      observations.push_back(line);
  endfunction

  // Describe what became of a host or media offer
  function automatic string bus_outcome(int bus, longint offer, line_t line, output bit processed);
    longint request_edge;
    int beats;
    bit started;
    processed = 0;
    case (bus)
      HOST_REQ: begin
        request_edge = media_request_after(1'b0, line.addr, offer);
        beats = host_beats_after(line.tag, offer);
        started = request_edge >= 0;
        processed = started && beats == 2;
        if (started)
          return $sformatf("media read request at %0d, %0d host read beats", request_edge, beats);
        return "no media read request";
      end
      HOST_WDATA: begin
        request_edge = media_request_after(1'b1, line.addr, offer);
        beats = count_between(MEDIA_WDATA, offer + 1, edge_count);
        started = request_edge >= 0 || beats > 0;
        processed = request_edge >= 0 && beats == 2;
        if (started)
          return $sformatf("media write request at %0d, %0d media write beats", request_edge, beats);
        return "no media write";
      end
      MEDIA_RDATA: begin
        beats = host_beats_after(line.tag, offer);
        processed = beats == 2;
        return $sformatf("%0d host read beats", beats);
      end
      HOST_RDATA: begin
        beats = host_beats_from(line.tag, offer);
        processed = beats == 2;
        return $sformatf("%0d of 2 pending host read beats delivered", beats);
      end
      MEDIA_REQ: begin
        beats = host_beats_after(line.tag, offer);
        started = transfer_at(MEDIA_REQ, offer);
        processed = started && beats == 2;
        return $sformatf("pending media read %s, %0d host read beats", started ? "taken" : "not taken", beats);
      end
      MEDIA_WDATA: begin
        beats = count_between(MEDIA_WDATA, offer, edge_count);
        processed = beats == 2;
        return $sformatf("%0d of 2 pending media write beats delivered", beats);
      end
      default: return "";
    endcase
  endfunction

  function automatic bit is_input(int bus);
    return bus == HOST_REQ || bus == HOST_WDATA || bus == MEDIA_RDATA;
  endfunction

  function automatic int offer_bus_id(int offer);
    case (offer)
      OFFER_AW, OFFER_AW_W: return AXI_AW;
      OFFER_W: return AXI_W;
      OFFER_AR_SLOT, OFFER_AR_VERSION: return AXI_AR;
      OFFER_B: return AXI_B;
      default: return AXI_R;
    endcase
  endfunction

  // Judge a host or media offer under rst_n
  function automatic void judge_core_bus(int bus, int offset, real phase, longint offer, longint acting,
                                         longint first_low, line_t line);
    string faults [$];
    string outcome;
    string open_point;
    string late;
    bit handshake;
    bit processed;
    open_point = "";
    handshake = transfer_at(bus, offer);
    outcome = bus_outcome(bus, offer, line, processed);
    if (is_input(bus))
      outcome = !handshake ? "not accepted" : processed ? {"processed, ", outcome}
                : {"dropped without response (", outcome, ")"};
    if (core_fall != first_low || core_act != acting)
      faults.push_back($sformatf("rst_n first sampled low at %0d and acted at %0d, planned %0d and %0d",
                                 core_fall, core_act, first_low, acting));
    if (handshake && offset > 0)
      faults.push_back("transfer completed after the reset acted");
    late = core_transfers_between(acting + 1, edge_count);
    if (late != "")
      faults.push_back({"transfers after the acting edge:", late});
    foreach (core_level_faults[i])
      faults.push_back(core_level_faults[i]);
    if (is_input(bus) && handshake && offset == 0 && !processed)
      open_point = $sformatf("%s accepts at the acting edge and drops the transfer", bus_names[bus]);
    else if (core_transfers_between(acting, acting) != "")
      open_point = {"transfer completes at the acting edge:", core_transfers_between(acting, acting)};
    report_case("rst_n alone", bus_names[bus], offset, phase, offer, acting, "clk edges", handshake, outcome, faults,
                open_point);
  endfunction

  // Judge a configuration offer under rst_n, which must leave it alone
  // Only a read of a clk domain register may change, to SLVERR, and must once
  // the fifth clk edge after rst_n fell has passed.
  function automatic void judge_core_axi(int offer, int offset, real phase, longint offer_edge, longint acting,
                                         longint first_low);
    string faults [$];
    string outcome;
    bit handshake;
    int bus;
    int responses;
    transfer_t response;
    bus = offer_bus_id(offer);
    handshake = transfer_at(bus, offer_edge);
    if (offer == OFFER_AW_W)
      handshake = handshake && transfer_at(AXI_W, offer_edge);
    if (!handshake)
      faults.push_back("rst_n kept the offer from completing");
    if (offer == OFFER_B || offer == OFFER_R) begin
      responses = count_between(bus, offer_edge, edge_count);
      outcome = $sformatf("%0d response(s) from the offer edge on", responses);
      if (responses != 1)
        faults.push_back($sformatf("%0d responses, expected exactly 1", responses));
      else
        response = transfers[bus][$];
    end else begin
      int response_bus;
      response_bus = bus == AXI_AR ? AXI_R : AXI_B;
      responses = count_between(response_bus, offer_edge + 1, edge_count);
      outcome = $sformatf("%0d response(s)", responses);
      if (responses != 1)
        faults.push_back($sformatf("%0d responses, expected exactly 1", responses));
      else
        response = transfers[response_bus][$];
    end
    if (responses == 1) begin
      outcome = $sformatf("%s, %s", outcome, response.resp == OKAY ? "OKAY" : response.resp == SLVERR ? "SLVERR"
                          : $sformatf("response %b", response.resp));
      if (offer == OFFER_R || offer == OFFER_AR_VERSION) begin
        if (response.resp !== OKAY || response.data !== version_value)
          faults.push_back($sformatf("VERSION read answered %b with 0x%08h", response.resp, response.data));
      end else if (offer == OFFER_AR_SLOT) begin
        if (offer_edge >= first_low + FALL_EDGES) begin
          if (response.resp !== SLVERR || response.data !== 32'd0)
            faults.push_back($sformatf("SLOT_VALID_LO read in reset answered %b with 0x%08h, expected SLVERR",
                                       response.resp, response.data));
        end else if (!(response.resp === OKAY && response.data === 32'h1)
                     && !(response.resp === SLVERR && response.data === 32'd0)) begin
          faults.push_back($sformatf("SLOT_VALID_LO read answered %b with 0x%08h", response.resp, response.data));
        end
      end else if (response.resp !== OKAY) begin
        faults.push_back($sformatf("staging write answered %b", response.resp));
      end
    end
    report_case("rst_n alone", offer_names[offer], offset, phase, offer_edge, acting, "clk edges", handshake, outcome,
                faults, "");
  endfunction

  // Judge a configuration offer under cfg_rst_n
  function automatic void judge_cfg_axi(int offer, int offset, real phase, longint offer_edge, longint acting,
                                        longint first_low, longint released);
    string faults [$];
    string outcome;
    string open_point;
    string late;
    string at_acting;
    bit handshake;
    bit is_response;
    int bus;
    int response_bus;
    int responses;
    int after_release;
    open_point = "";
    bus = offer_bus_id(offer);
    is_response = offer == OFFER_B || offer == OFFER_R;
    handshake = transfer_at(bus, offer_edge);
    if (offer == OFFER_AW_W)
      handshake = handshake && transfer_at(AXI_W, offer_edge);
    response_bus = is_response ? bus : bus == AXI_AR ? AXI_R : AXI_B;
    responses = count_between(response_bus, is_response ? offer_edge : offer_edge + 1, edge_count);
    after_release = count_between(AXI_B, released + 1, edge_count) + count_between(AXI_R, released + 1, edge_count);
    if (cfg_fall != first_low || cfg_act != acting)
      faults.push_back($sformatf("cfg_rst_n first sampled low at %0d and acted at %0d, planned %0d and %0d",
                                 cfg_fall, cfg_act, first_low, acting));
    if (is_response)
      outcome = handshake ? "pending response taken at the offer edge" : "pending response lost";
    else
      outcome = !handshake ? "not accepted" : responses > 0 ? $sformatf("processed, %0d response(s)", responses)
                : "dropped without response";
    if (!is_response && handshake && offset > 0)
      faults.push_back("accepted after the reset acted");
    if (is_response && handshake && offset > 0)
      faults.push_back("response presented after the reset acted");
    if (!is_response && handshake && offset == 0 && responses > 0)
      faults.push_back("a transfer taken at the acting edge got a response");
    late = cfg_transfers_between(acting + 1, released);
    if (late != "")
      faults.push_back({"transfers while in reset:", late});
    foreach (cfg_level_faults[i])
      faults.push_back(cfg_level_faults[i]);
    at_acting = cfg_transfers_between(acting, acting);
    if (after_release > 0 && offset != 0)
      open_point = $sformatf("%0d response(s) after the release for a transfer from before the reset", after_release);
    else if (!is_response && handshake && offset < 0 && responses == 0)
      open_point = "accepted before the acting edge and dropped without response";
    else if (at_acting != "" && !(!is_response && handshake && offset == 0))
      open_point = {"transfer completes at the acting edge:", at_acting};
    report_case("cfg_rst_n alone", offer_names[offer], offset, phase, offer_edge, acting, "cfg_clk edges", handshake,
                outcome, faults, open_point);
  endfunction

  // Judge a host or media offer under cfg_rst_n, which must leave it alone
  function automatic void judge_cfg_bus(int bus, int offset, real phase, longint offer, longint acting,
                                        line_t line);
    string faults [$];
    string outcome;
    bit handshake;
    bit processed;
    handshake = transfer_at(bus, offer);
    outcome = bus_outcome(bus, offer, line, processed);
    if (!handshake)
      faults.push_back("cfg_rst_n kept the offer from completing");
    if (!processed)
      faults.push_back("the transfer was not fully processed");
    report_case("cfg_rst_n alone", bus_names[bus], offset, phase, offer, acting, "cfg_clk edges", handshake,
                processed ? {"processed, ", outcome} : outcome, faults, "");
  endfunction

  // Rule checks

  // Payload that an output holds before the reset, while its ready is low
  function automatic transfer_t held_output(int bus);
    transfer_t entry;
    entry.edge_index = edge_count;
    entry.write = 1'b0;
    entry.addr = '0;
    entry.tag = '0;
    entry.last = 1'b0;
    entry.error = 1'b0;
    entry.resp = 2'b00;
    entry.data = '0;
    entry.beat = '0;
    case (bus)
      HOST_RDATA: begin
        entry.tag = host_rdata_tag;
        entry.last = host_rdata_last;
        entry.error = host_rdata_error;
        entry.beat = host_rdata_data;
      end
      MEDIA_REQ: begin
        entry.write = media_req_write;
        entry.addr = media_req_addr;
        entry.tag = 8'(media_req_tag);
      end
      MEDIA_WDATA: begin
        entry.last = media_wdata_last;
        entry.beat = media_wdata_data;
      end
      AXI_B: entry.resp = axil_bresp;
      AXI_R: begin
        entry.resp = axil_rresp;
        entry.data = axil_rdata;
      end
      default: begin
      end
    endcase
    return entry;
  endfunction

  function automatic string bus_transfers_between(int bus, longint first, longint last);
    string text;
    text = "";
    for (int i = 0; i < transfers[bus].size(); i++)
      if (transfers[bus][i].edge_index >= first && transfers[bus][i].edge_index <= last)
        text = {text, $sformatf(" %s at %0d", bus_names[bus], transfers[bus][i].edge_index)};
    return text;
  endfunction

  // Check the beats that an output completed from the offer up to the acting
  // edge. The first beat must be the one held before the reset.
  function automatic void check_core_content(int bus, longint offer, longint acting, line_t line, transfer_t held,
                                             ref string faults [$]);
    transfer_t entry;
    int beat;
    bit good;
    beat = 0;
    for (int i = 0; i < transfers[bus].size(); i++) begin
      entry = transfers[bus][i];
      if (entry.edge_index < offer || entry.edge_index > acting)
        continue;
      case (bus)
        HOST_RDATA: good = entry.tag === line.tag && entry.error === 1'b0 && entry.last === 1'(beat)
                           && (beat > 0 || entry.beat === held.beat);
        MEDIA_REQ: good = entry.write === 1'b0 && entry.addr === line.addr && entry.tag === held.tag && beat == 0;
        MEDIA_WDATA: good = entry.last === 1'(beat) && (beat > 0 || entry.beat === held.beat);
        default: good = 1;
      endcase
      if (!good)
        faults.push_back($sformatf("%s beat %0d at %0d carries tag %0d, error %b, last %b%s", bus_names[bus], beat,
                                   entry.edge_index, entry.tag, entry.error, entry.last,
                                   beat == 0 && entry.beat !== held.beat ? ", data not as held" : ""));
      beat++;
    end
  endfunction

  // Check a write response or read data completed by the acting edge
  function automatic void check_axi_content(int offer, transfer_t response, longint offer_edge, longint core_first_low,
                                            transfer_t held, ref string faults [$]);
    case (offer)
      OFFER_R, OFFER_AR_VERSION: begin
        if (response.resp !== OKAY || response.data !== version_value
            || (offer == OFFER_R && response.data !== held.data))
          faults.push_back($sformatf("VERSION read answered %b with 0x%08h", response.resp, response.data));
      end
      OFFER_AR_SLOT: begin
        if (core_first_low >= 0 && offer_edge >= core_first_low + FALL_EDGES) begin
          if (response.resp !== SLVERR || response.data !== 32'd0)
            faults.push_back($sformatf("SLOT_VALID_LO read in reset answered %b with 0x%08h, expected SLVERR",
                                       response.resp, response.data));
        end else if (!(response.resp === OKAY && response.data === 32'h1)
                     && !(core_first_low >= 0 && response.resp === SLVERR && response.data === 32'd0)) begin
          faults.push_back($sformatf("SLOT_VALID_LO read answered %b with 0x%08h", response.resp, response.data));
        end
      end
      OFFER_B: begin
        if (response.resp !== OKAY || response.resp !== held.resp)
          faults.push_back($sformatf("staging write answered %b", response.resp));
      end
      default: begin
        if (response.resp !== OKAY)
          faults.push_back($sformatf("staging write answered %b", response.resp));
      end
    endcase
  endfunction

  // Judge a host or media offer against the release 1.3 rule
  // An input may complete up to the edge before the acting edge, and an
  // output up to the acting edge. Nothing completes after that. The record
  // rule lets an input complete at the acting edge too, as releases 1.0 to
  // 1.2 do, and reports it.
  function automatic void judge_core_offer(string scope, int bus, int offset, real phase, longint offer,
                                           longint acting, longint first_low, line_t line, transfer_t held);
    string faults [$];
    string outcome;
    string open_point;
    string late;
    string at_acting;
    bit handshake;
    bit processed;
    open_point = "";
    handshake = transfer_at(bus, offer);
    outcome = bus_outcome(bus, offer, line, processed);
    if (core_fall != first_low || core_act != acting)
      faults.push_back($sformatf("rst_n first sampled low at %0d and acted at %0d, planned %0d and %0d",
                                 core_fall, core_act, first_low, acting));

    // List the handshakes that the reset must stop
    late = "";
    at_acting = "";
    for (int other = HOST_REQ; other <= MEDIA_RDATA; other++) begin
      late = {late, bus_transfers_between(other, is_input(other) && check_rule ? acting : acting + 1, edge_count)};
      if (!is_input(other) || !check_rule)
        at_acting = {at_acting, bus_transfers_between(other, acting, acting)};
    end
    if (late != "")
      faults.push_back({"handshakes from the acting edge on:", late});

    // Judge the offer itself
    if (is_input(bus)) begin
      outcome = !handshake ? "not accepted" : processed ? {"processed, ", outcome}
                : {"dropped without response (", outcome, ")"};
      if (handshake && offer < acting && !processed)
        open_point = "accepted before the acting edge and lost in flight";
    end else begin
      if (offer <= acting && !handshake)
        faults.push_back("held output not taken at the offer edge");
      check_core_content(bus, offer, acting, line, held, faults);
    end
    if (open_point == "" && at_acting != "")
      open_point = {"transfer completes at the acting edge:", at_acting};
    foreach (core_level_faults[i])
      faults.push_back(core_level_faults[i]);
    report_case(scope, bus_names[bus], offset, phase, offer, acting, "clk edges", handshake, outcome, faults,
                open_point);
  endfunction

  // Judge a configuration offer against the release 1.3 rule, or the record
  // rule as above
  function automatic void judge_cfg_offer(string scope, int offer, int offset, real phase, longint offer_edge,
                                          longint acting, longint first_low, longint released,
                                          longint core_first_low, transfer_t held);
    string faults [$];
    string outcome;
    string open_point;
    string late;
    string at_acting;
    bit handshake;
    bit is_response;
    int bus;
    int response_bus;
    int early;
    int first_response;
    int after_release;
    open_point = "";
    bus = offer_bus_id(offer);
    handshake = transfer_at(bus, offer_edge);
    if (offer == OFFER_AW_W)
      handshake = handshake && transfer_at(AXI_W, offer_edge);
    if (cfg_fall != first_low || cfg_act != acting)
      faults.push_back($sformatf("cfg_rst_n first sampled low at %0d and acted at %0d, planned %0d and %0d",
                                 cfg_fall, cfg_act, first_low, acting));

    // List the handshakes that the reset must stop
    late = "";
    at_acting = "";
    for (int other = AXI_AW; other <= AXI_R; other++) begin
      is_response = other == AXI_B || other == AXI_R;
      late = {late, bus_transfers_between(other, !is_response && check_rule ? acting : acting + 1, released - 1)};
      if (is_response || !check_rule)
        at_acting = {at_acting, bus_transfers_between(other, acting, acting)};
    end
    if (late != "")
      faults.push_back({"handshakes while in reset:", late});
    after_release = count_between(AXI_B, released, edge_count) + count_between(AXI_R, released, edge_count);
    if (after_release > 0)
      faults.push_back($sformatf("%0d response(s) after the release for a transfer from before the reset",
                                 after_release));
    is_response = offer == OFFER_B || offer == OFFER_R;
    response_bus = is_response ? bus : bus == AXI_AR ? AXI_R : AXI_B;

    // Find the response that completed by the acting edge
    early = 0;
    first_response = -1;
    for (int i = 0; i < transfers[response_bus].size(); i++)
      if (transfers[response_bus][i].edge_index >= (is_response ? offer_edge : offer_edge + 1)
          && transfers[response_bus][i].edge_index <= acting) begin
        early++;
        if (first_response < 0)
          first_response = i;
      end
    if (early > 1)
      faults.push_back($sformatf("%0d responses by the acting edge, expected at most 1", early));
    if (first_response >= 0)
      check_axi_content(offer, transfers[response_bus][first_response], offer_edge, core_first_low, held, faults);

    // Judge the offer itself
    if (is_response) begin
      outcome = handshake ? "pending response taken at the offer edge" : "pending response lost";
      if (offer_edge <= acting && !handshake)
        faults.push_back("held response not taken at the offer edge");
    end else begin
      outcome = !handshake ? "not accepted" : early > 0 ? $sformatf("processed, %0d response(s)", early)
                : "dropped without response";
      if (handshake && offer_edge < acting && early == 0)
        open_point = "accepted before the acting edge and dropped without response";
    end
    if (open_point == "" && at_acting != "")
      open_point = {"transfer completes at the acting edge:", at_acting};
    foreach (cfg_level_faults[i])
      faults.push_back(cfg_level_faults[i]);
    foreach (staging_faults[i])
      faults.push_back(staging_faults[i]);
    report_case(scope, offer_names[offer], offset, phase, offer_edge, acting, "cfg_clk edges", handshake, outcome,
                faults, open_point);
  endfunction

  // Events

  // Offer on one host or media bus and one configuration channel around the
  // edge at which the synchronized rst_n first acts
  task automatic core_event(int kind, int offset_index, int phase_index);
    line_t line;
    longint offer;
    longint acting;
    longint first_low;
    transfer_t held;
    int bus;
    int offer_kind;
    int offset;
    real phase;
    bus = EVENT_BUS[kind];
    offer_kind = CORE_EVENT_OFFER[kind];
    offset = OFFSETS[offset_index];
    phase = PHASES[phase_index];
    if (!slice_loaded)
      load_slice();
    if (broken)
      return;
    clear_logs();
    line = new_line();
    prepare_bus(bus, line);
    prepare_axi(offer_kind);
    if (broken)
      return;
    held = held_output(bus);

    // Place the offer on a cfg_clk edge, and the reset around it
    offer = cfg_edge_from(edge_count + 12);
    acting = offer - offset;
    first_low = acting - SYNC_EDGES;
    check_core_levels = 1;
    fork
      pulse_core_reset(first_low, phase);
      offer_bus(bus, offer, line);
      offer_axi(offer_kind, offer);
    join

    // Wait through the wipe, then judge
    wait_until(first_low + HOLD_CYCLES + WIPE_CYCLES + RISE_EDGES);
    check_core_levels = 0;
    idle_drive();
    slice_loaded = 0;
    check_readys_back(1);
    if (check_rule)
      judge_core_offer("rst_n alone", bus, offset, phase, offer, acting, first_low, line, held);
    else
      judge_core_bus(bus, offset, phase, offer, acting, first_low, line);
    judge_core_axi(offer_kind, offset, phase, offer, acting, first_low);
  endtask

  // Offer on one configuration channel and one host or media bus around the
  // edge at which the synchronized cfg_rst_n first acts
  task automatic cfg_event(int kind, int offset_index, int phase_index);
    line_t line;
    longint offer;
    longint acting;
    longint first_low;
    longint released;
    transfer_t held;
    int bus;
    int offer_kind;
    int offset;
    real phase;
    bus = EVENT_BUS[kind];
    offer_kind = CFG_EVENT_OFFER[kind];
    offset = OFFSETS[offset_index];
    phase = PHASES[phase_index];
    if (!slice_loaded)
      load_slice();
    if (broken)
      return;
    clear_logs();
    line = new_line();
    prepare_bus(bus, line);
    prepare_axi(offer_kind);
    if (broken)
      return;
    held = held_output(offer_bus_id(offer_kind));

    // Place the offer on a cfg_clk edge, and the reset around it
    offer = cfg_edge_from(edge_count + 24);
    acting = offer - 2 * offset;
    first_low = acting - 2 * SYNC_EDGES;
    released = first_low + 2 * HOLD_CYCLES + 2 * SYNC_EDGES;
    check_cfg_levels = 1;
    fork
      pulse_cfg_reset(first_low, phase);
      offer_bus(bus, offer, line);
      offer_axi(offer_kind, offer);
    join

    // Let the line finish, then judge
    wait_until(offer + CFG_SETTLE_CYCLES);
    check_cfg_levels = 0;
    idle_drive();
    check_readys_back(0);
    check_staging_cleared(offer_kind);
    if (check_rule)
      judge_cfg_offer("cfg_rst_n alone", offer_kind, offset, phase, offer, acting, first_low, released, -1, held);
    else
      judge_cfg_axi(offer_kind, offset, phase, offer, acting, first_low, released);
    judge_cfg_bus(bus, offset, phase, offer, acting, line);
  endtask

  // Offer on one host or media bus and one configuration channel with both
  // resets falling at the same instant, placed by the acting edge of one of
  // them. Each domain's acting edge follows from the instant in its own clock.
  task automatic both_event(bit cfg_places, int kind, int offset_index, int phase_index);
    line_t line;
    transfer_t held_bus;
    transfer_t held_axi;
    longint offer;
    longint after_edge;
    real delay;
    longint core_first_low;
    longint core_acting;
    longint cfg_first_low;
    longint cfg_acting;
    longint cfg_released;
    int bus;
    int offer_kind;
    int offset;
    real phase;
    string placed;
    bus = EVENT_BUS[kind];
    offer_kind = cfg_places ? CFG_EVENT_OFFER[kind] : CORE_EVENT_OFFER[kind];
    offset = OFFSETS[offset_index];
    phase = PHASES[phase_index];
    if (!slice_loaded)
      load_slice();
    if (broken)
      return;
    clear_logs();
    line = new_line();
    prepare_bus(bus, line);
    prepare_axi(offer_kind);
    if (broken)
      return;
    held_bus = held_output(bus);
    held_axi = held_output(offer_bus_id(offer_kind));

    // Place the offer and the falling instant as the leading reset's event does
    if (cfg_places) begin
      offer = cfg_edge_from(edge_count + 24);
      after_edge = offer - 2 * offset - 2 * SYNC_EDGES - 2;
      delay = phase * CFG_PERIOD;
    end else begin
      offer = cfg_edge_from(edge_count + 12);
      after_edge = offer - offset - SYNC_EDGES - 1;
      delay = phase * CLK_PERIOD;
    end

    // Derive each domain's first low sample and acting edge from the instant
    core_first_low = after_edge + longint'($floor(delay / CLK_PERIOD)) + 1;
    core_acting = core_first_low + SYNC_EDGES;
    cfg_first_low = cfg_edge_from(core_first_low);
    cfg_acting = cfg_first_low + 2 * SYNC_EDGES;
    cfg_released = cfg_first_low + 2 * HOLD_CYCLES + 2 * SYNC_EDGES;
    check_core_levels = 1;
    check_cfg_levels = 1;
    fork
      pulse_both_resets(after_edge, delay);
      offer_bus(bus, offer, line);
      offer_axi(offer_kind, offer);
    join

    // Wait through the wipe and the configuration port's settling, then judge
    wait_until(core_first_low + 2 * HOLD_CYCLES + WIPE_CYCLES + RISE_EDGES);
    wait_until(offer + CFG_SETTLE_CYCLES);
    check_core_levels = 0;
    check_cfg_levels = 0;
    idle_drive();
    slice_loaded = 0;
    check_readys_back(1);
    check_readys_back(0);
    check_staging_cleared(offer_kind);
    placed = cfg_places ? "both resets placed by cfg_rst_n" : "both resets placed by rst_n";
    judge_core_offer(placed, bus, int'(offer - core_acting), phase, offer, core_acting, core_first_low, line, held_bus);
    judge_cfg_offer(placed, offer_kind, int'((offer - cfg_acting) / 2), phase, offer, cfg_acting, cfg_first_low,
                  cfg_released, core_first_low, held_axi);
  endtask

  // Watchdog
  initial begin
    wait (edge_count >= EDGE_LIMIT);
    give_up("edge limit reached");
    $display("%0d passed, %0d failed", pass_count, fail_count + 1);
    $finish;
  end

  // Run
  initial begin
    string which;
    string rule;
    int phases;
    which = "both";
    rule = "record";
    phases = 2;
    void'($value$plusargs("reset=%s", which));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("rule=%s", rule));
    void'($value$plusargs("version=%h", version_value));
    if (phases < 1 || phases > 2)
      phases = 2;
    check_rule = rule == "check";

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_req_write = 1'b0;
    host_req_host = '0;
    host_req_tag = '0;
    host_req_addr = '0;
    host_wdata_data = '0;
    host_wdata_strb = '0;
    host_wdata_last = 1'b0;
    axil_awaddr = '0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_araddr = '0;
    idle_drive();

    // Start from both resets
    $display("reset_edge: rule %s, VERSION 0x%08h expected", check_rule ? "check" : "record", version_value);
    $display("reset_edge: both resets from time zero, acting edge %0d edges after the first low sample", SYNC_EDGES);
    wait_until(2 * HOLD_CYCLES);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Sweep cfg_rst_n alone, then rst_n alone
    if (which == "both" || which == "all" || which == "cfg") begin
      $display("reset_edge: cfg_rst_n alone, %0d events", 6 * 5 * phases);
      for (int kind = 0; kind < 6 && !broken; kind++) begin
        for (int offset = 0; offset < 5 && !broken; offset++)
          for (int phase = 0; phase < phases && !broken; phase++)
            cfg_event(kind, offset, phase);
        $display("reset_edge: cfg_rst_n, %s and %s done at clk edge %0d", offer_names[CFG_EVENT_OFFER[kind]],
                 bus_names[EVENT_BUS[kind]], edge_count);
      end
    end
    if (which == "both" || which == "all" || which == "core") begin
      $display("reset_edge: rst_n alone, %0d events", 6 * 5 * phases);
      for (int kind = 0; kind < 6 && !broken; kind++) begin
        for (int offset = 0; offset < 5 && !broken; offset++)
          for (int phase = 0; phase < phases && !broken; phase++)
            core_event(kind, offset, phase);
        $display("reset_edge: rst_n, %s and %s done at clk edge %0d", bus_names[EVENT_BUS[kind]],
                 offer_names[CORE_EVENT_OFFER[kind]], edge_count);
      end
    end

    // Sweep both resets together, placed by each in turn
    if (which == "together" || which == "all") begin
      for (int cfg_places = 1; cfg_places >= 0 && !broken; cfg_places--) begin
        $display("reset_edge: both resets placed by %s, %0d events", cfg_places ? "cfg_rst_n" : "rst_n",
                 6 * 5 * phases);
        for (int kind = 0; kind < 6 && !broken; kind++) begin
          for (int offset = 0; offset < 5 && !broken; offset++)
            for (int phase = 0; phase < phases && !broken; phase++)
              both_event(cfg_places, kind, offset, phase);
          $display("reset_edge: both resets, %s and %s done at clk edge %0d", bus_names[EVENT_BUS[kind]],
                   offer_names[cfg_places ? CFG_EVENT_OFFER[kind] : CORE_EVENT_OFFER[kind]], edge_count);
        end
      end
    end

    // Sum up
    $display("summary: %0d cases, %0d without fault, of which %0d observations, %0d failed, %0d clk edges",
             case_count, pass_count, observations.size(), fail_count, edge_count);
    foreach (observations[i])
      $display("summary observation: %s", observations[i]);
    foreach (failures[i])
      $display("summary failure: %s", failures[i]);
    if (broken) begin
      $display("summary: the bench could not finish: %s", broken_reason);
      fail_count++;
    end
    $display("%0d passed, %0d failed", pass_count, fail_count);
    $finish;
  end

endmodule
