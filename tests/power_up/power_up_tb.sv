// Power-up reset testbench

`timescale 1ns / 1ps

// The simulator's script defines the task that redraws the slice's two-state
// start. Without it the bench must not pass.
`ifndef START_REDRAW
`define START_REDRAW(seed) $fatal(1, "power_up_tb: no task to redraw the start state (seed %0d)", seed)
`endif

`ifndef POWER_UP_UNITS
`define POWER_UP_UNITS 1
`endif

module power_up_tb;

  localparam int ROUND_UNITS = `POWER_UP_UNITS;

  // Clocks and reset lengths
  // Half periods are whole picoseconds, so clk runs at 1.112 ns.
  localparam real CLK_PERIOD = 1.112;
  localparam real CFG_PERIOD = 2.0 * CLK_PERIOD;
  localparam real DRIVE_DELAY = CLK_PERIOD / 4.0;
  localparam int RESET_CYCLES = 8;

  // Acting edge and return of the readys, in edges of each reset's own clock
  localparam int ACT_EDGES = 3;
  localparam int CFG_RISE_EDGES = 3;
  localparam int WIPE_CYCLES = 256;
  localparam int CORE_LOW_EDGES = ACT_EDGES + WIPE_CYCLES;
  localparam int CORE_RISE_LIMIT = CORE_LOW_EDGES + 8;

  // Free running before the reset falls, in clk cycles
  localparam int RUN_MIN = 4;
  localparam int RUN_SPAN = 60;
  localparam int TAIL_EDGES = 4;

  // Case axes
  localparam int RESET_CORE = 0;
  localparam int RESET_CFG = 1;
  localparam int RESET_BOTH = 2;
  localparam int START_POWER_UP = 0;
  localparam int START_RUNNING = 1;
  localparam int PATTERN_HOLD = 0;
  localparam int PATTERN_IDLE = 1;
  localparam int PATTERN_FLOW = 2;
  localparam int PATTERN_RANDOM = 3;
  localparam int RESETS = 3;
  localparam int STARTS = 2;
  localparam int PATTERNS = 4;

  string reset_names [RESETS] = '{"rst_n", "cfg_rst_n", "both"};
  string start_names [STARTS] = '{"power-up", "running"};
  string pattern_names [PATTERNS] = '{"hold", "idle", "flow", "random"};

  // Input readys behind each reset
  localparam int CORE_READYS = 3;
  localparam int CFG_READYS = 3;
  string core_ready_names [CORE_READYS] = '{"host_req_ready", "host_wdata_ready", "media_rdata_ready"};
  string cfg_ready_names [CFG_READYS] = '{"axil_awready", "axil_wready", "axil_arready"};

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

`ifdef POWER_UP_NETLIST
  ruhr_ime dut (.*);
`else
  ruhr_ime #(.ROUND_UNITS (ROUND_UNITS)) dut (.*);
`endif

  // Run state
  longint edge_count = 0;
  longint cfg_edge_count = 0;
  bit case_live = 0;
  int pattern = PATTERN_HOLD;
  bit check_core = 0;
  bit check_cfg = 0;

  // Handshakes at the last edge, for the random pattern
  logic core_handshakes [3];
  logic cfg_handshakes [3];

  // Reset tracking of the current case, in edges of each reset's own clock
  longint core_first_low;
  longint core_first_high;
  longint cfg_first_low;
  longint cfg_first_high;
  longint core_back [CORE_READYS];

  // First fault of each ready in the current case
  string core_faults [CORE_READYS];
  string cfg_faults [CFG_READYS];

  // Start states and returns seen, for the summary
  int start_high [CORE_READYS + CFG_READYS];
  int start_count = 0;
  longint back_first = -1;
  longint back_last = -1;

  // Trace of the outputs through a case, to compare two runs of it
  longint unsigned signature;

  // Totals
  int case_count = 0;
  int pass_count = 0;
  int fail_count = 0;
  bit verbose = 0;

  // Generate the clocks with aligned rising edges
  // Each sample is taken in the time step of an edge but ahead of it, so
  // it holds the values that the slice's flip-flops see at that edge.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      edge_count++;
      sample_core();
      if (!cfg_clk) begin
        cfg_edge_count++;
        sample_cfg();
      end
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // Checks at the edges

  function automatic string from_acting(longint offset);
    return offset < 0 ? $sformatf("E-%0d", -offset) : $sformatf("E+%0d", offset);
  endfunction

  function automatic void note_fault(bit core, int index, string text);
    if (core && core_faults[index] == "")
      core_faults[index] = text;
    if (!core && cfg_faults[index] == "")
      cfg_faults[index] = text;
  endfunction

  // Check the host and media readys at a clk edge
  // They must be low from E up to the edge after the one that can first
  // raise CORE_READY, since the logic leaves reset at S'+3 and the key table
  // wipe then takes 256 cycles.
  function automatic void sample_core();
    logic readys [CORE_READYS];
    longint acting;
    longint last_low;
    readys = '{host_req_ready, host_wdata_ready, media_rdata_ready};
    signature = signature * 64'd1099511628211
                ^ {host_req_ready, host_wdata_ready, media_rdata_ready, host_rdata_valid, media_req_valid,
                   media_wdata_valid, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid,
                   host_rdata_data[31:0], media_req_addr[15:0], axil_rdata[7:0]};
    core_handshakes = '{host_req_valid && host_req_ready, host_wdata_valid && host_wdata_ready,
                        media_rdata_valid && media_rdata_ready};
    if (!case_live || !check_core)
      return;
    if (rst_n === 1'b0 && core_first_low < 0)
      core_first_low = edge_count;
    if (rst_n === 1'b1 && core_first_low >= 0 && core_first_high < 0)
      core_first_high = edge_count;
    if (core_first_low < 0)
      return;
    acting = core_first_low + ACT_EDGES;
    last_low = core_first_high < 0 ? -1 : core_first_high + CORE_LOW_EDGES;
    for (int i = 0; i < CORE_READYS; i++) begin
      if ($isunknown(readys[i]))
        note_fault(1, i, {core_ready_names[i], ":unknown@", from_acting(edge_count - acting)});
      else if (edge_count >= acting && (last_low < 0 || edge_count <= last_low) && readys[i])
        note_fault(1, i, {core_ready_names[i], ":high@", from_acting(edge_count - acting)});
      else if (last_low >= 0 && edge_count > last_low && readys[i] && core_back[i] < 0)
        core_back[i] = edge_count - core_first_high;
    end
  endfunction

  // Check the AXI4-Lite readys at a cfg_clk edge
  // They must be low from E up to the third edge after S', and high at the
  // fourth.
  function automatic void sample_cfg();
    logic readys [CFG_READYS];
    longint acting;
    longint rise;
    readys = '{axil_awready, axil_wready, axil_arready};
    cfg_handshakes = '{axil_awvalid && axil_awready, axil_wvalid && axil_wready, axil_arvalid && axil_arready};
    if (!case_live || !check_cfg)
      return;
    if (cfg_rst_n === 1'b0 && cfg_first_low < 0)
      cfg_first_low = cfg_edge_count;
    if (cfg_rst_n === 1'b1 && cfg_first_low >= 0 && cfg_first_high < 0)
      cfg_first_high = cfg_edge_count;
    if (cfg_first_low < 0)
      return;
    acting = cfg_first_low + ACT_EDGES;
    rise = cfg_first_high < 0 ? -1 : cfg_first_high + CFG_RISE_EDGES + 1;
    for (int i = 0; i < CFG_READYS; i++) begin
      if ($isunknown(readys[i]))
        note_fault(0, i, {cfg_ready_names[i], ":unknown@", from_acting(cfg_edge_count - acting)});
      else if (cfg_edge_count >= acting && (rise < 0 || cfg_edge_count < rise) && readys[i])
        note_fault(0, i, {cfg_ready_names[i], ":high@", from_acting(cfg_edge_count - acting)});
      else if (cfg_edge_count == rise && !readys[i])
        note_fault(0, i, $sformatf("%s:low@S'+%0d", cfg_ready_names[i], CFG_RISE_EDGES + 1));
    end
  endfunction

  // Stimulus

  // Draw the payloads of a case, held through it
  task automatic draw_payloads();
    host_req_write = 1'($urandom);
    host_req_host = 4'($urandom);
    host_req_tag = 8'($urandom);
    host_req_addr = {2'($urandom), 32'($urandom)};
    for (int word = 0; word < 8; word++) begin
      host_wdata_data[32*word +: 32] = $urandom;
      media_rdata_data[32*word +: 32] = $urandom;
    end
    host_wdata_strb = $urandom;
    host_wdata_last = 1'($urandom);
    media_rdata_tag = 6'($urandom);
    media_rdata_last = 1'($urandom);
    axil_awaddr = 12'($urandom) & 12'h07c;
    axil_wdata = $urandom;
    axil_wstrb = 1'($urandom) ? 4'hf : 4'($urandom);
    axil_araddr = 12'($urandom) & 12'h07c;
  endtask

  function automatic logic next_valid(logic valid, logic handshake);
    if (valid === 1'b1 && handshake !== 1'b1)
      return 1'b1;
    return 1'($urandom);
  endfunction

  // Set the valids and output readys of one domain for its next cycle
  // Under the random pattern a valid, once raised, stays high until its
  // handshake, as the valid/ready rules ask of a master.
  task automatic drive_inputs(bit core_domain, bit cfg_domain);
    if (core_domain) begin
      if (pattern == PATTERN_RANDOM) begin
        host_req_valid = next_valid(host_req_valid, core_handshakes[0]);
        host_wdata_valid = next_valid(host_wdata_valid, core_handshakes[1]);
        media_rdata_valid = next_valid(media_rdata_valid, core_handshakes[2]);
        host_rdata_ready = 1'($urandom);
        media_req_ready = 1'($urandom);
        media_wdata_ready = 1'($urandom);
      end else begin
        host_req_valid = pattern != PATTERN_IDLE;
        host_wdata_valid = pattern != PATTERN_IDLE;
        media_rdata_valid = pattern != PATTERN_IDLE;
        host_rdata_ready = pattern == PATTERN_FLOW;
        media_req_ready = pattern == PATTERN_FLOW;
        media_wdata_ready = pattern == PATTERN_FLOW;
      end
    end
    if (cfg_domain) begin
      if (pattern == PATTERN_RANDOM) begin
        axil_awvalid = next_valid(axil_awvalid, cfg_handshakes[0]);
        axil_wvalid = next_valid(axil_wvalid, cfg_handshakes[1]);
        axil_arvalid = next_valid(axil_arvalid, cfg_handshakes[2]);
        axil_bready = 1'($urandom);
        axil_rready = 1'($urandom);
      end else begin
        axil_awvalid = pattern != PATTERN_IDLE;
        axil_wvalid = pattern != PATTERN_IDLE;
        axil_arvalid = pattern != PATTERN_IDLE;
        axil_bready = pattern == PATTERN_FLOW;
        axil_rready = pattern == PATTERN_FLOW;
      end
    end
  endtask

  // Drive the inputs a quarter cycle after each clk edge
  process driver;

  initial begin
    driver = process::self();
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (case_live)
        drive_inputs(1, cfg_clk);
    end
  end

  // Wait for a falling clk edge after which the next clk edge is also a
  // cfg_clk edge, as at time zero
  task automatic wait_start_instant();
    do
      @(negedge clk);
    while (cfg_clk !== 1'b0);
  endtask

  task automatic wait_clk_edges(longint edges);
    longint target;
    target = edge_count + edges;
    while (edge_count < target)
      @(posedge clk);
  endtask

  // Count the readys that start high, to show that the start is drawn
  function automatic void note_start();
    logic levels [CORE_READYS + CFG_READYS];
    levels = '{host_req_ready, host_wdata_ready, media_rdata_ready, axil_awready, axil_wready, axil_arready};
    start_count++;
    foreach (levels[i])
      if (levels[i] === 1'b1)
        start_high[i]++;
  endfunction

  // Run one case from the seed's start state
  task automatic run_case(int seed, int reset, int start, int which_pattern, bit redraw);
    bit core_reset;
    bit cfg_reset;
    int run_cycles;
    real phase;
    string faults [$];
    string ports [$];
    string line;
    string port;

    core_reset = reset != RESET_CFG;
    cfg_reset = reset != RESET_CORE;
    pattern = which_pattern;

    // Draw the case's own numbers from the seed and the case
    process::self().srandom(seed * 64 + reset * 16 + start * 4 + which_pattern);
    wait (driver != null);
    driver.srandom($urandom);
    draw_payloads();
    run_cycles = RUN_MIN + $urandom_range(RUN_SPAN - 1);
    phase = 0.1 + 0.1 * $urandom_range(8);

    // Clear the case's records
    core_first_low = -1;
    core_first_high = -1;
    cfg_first_low = -1;
    cfg_first_high = -1;
    foreach (core_faults[i]) begin
      core_faults[i] = "";
      core_back[i] = -1;
    end
    foreach (cfg_faults[i])
      cfg_faults[i] = "";
    check_core = core_reset;
    check_cfg = cfg_reset;

    // Set the ports and redraw the slice's state at the start instant
    if ($time > 0)
      wait_start_instant();
    rst_n = start == START_POWER_UP && core_reset ? 1'b0 : 1'b1;
    cfg_rst_n = start == START_POWER_UP && cfg_reset ? 1'b0 : 1'b1;
    core_handshakes = '{0, 0, 0};
    cfg_handshakes = '{0, 0, 0};
    host_req_valid = 1'b0;
    host_wdata_valid = 1'b0;
    media_rdata_valid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    drive_inputs(1, 1);
    if (redraw)
      `START_REDRAW(seed);
    signature = 0;
    #0.01;
    if (reset == 0 && start == 0 && which_pattern == 0)
      note_start();
    case_live = 1;

    // Hold the resets low for their minimum length, from the start instant
    // or from an instant after some cycles of free running
    if (start == START_RUNNING) begin
      wait_clk_edges(run_cycles);
      #(phase * CLK_PERIOD);
      if (core_reset)
        rst_n = 1'b0;
      if (cfg_reset)
        cfg_rst_n = 1'b0;
    end
    fork
      if (core_reset) begin
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
      end
      if (cfg_reset) begin
        #(RESET_CYCLES * CFG_PERIOD);
        cfg_rst_n = 1'b1;
      end
    join

    // Follow each reset until its readys are due back
    if (cfg_reset)
      while (cfg_first_high < 0 || cfg_edge_count < cfg_first_high + CFG_RISE_EDGES + 1 + TAIL_EDGES)
        @(posedge clk);
    if (core_reset)
      while (core_first_high < 0 || edge_count < core_first_high + CORE_RISE_LIMIT)
        @(posedge clk);
    case_live = 0;

    // Judge the case
    // host_wdata_ready rises only for a write that waits for its data, so
    // only the other two host and media readys must be back.
    if (core_reset) begin
      if (core_first_low < 0)
        faults.push_back("rst_n:never-low");
      for (int i = 0; i < CORE_READYS; i++) begin
        if (core_faults[i] != "")
          faults.push_back(core_faults[i]);
        else if (core_ready_names[i] != "host_wdata_ready" && core_back[i] < 0)
          faults.push_back($sformatf("%s:not-back@S'+%0d", core_ready_names[i], CORE_RISE_LIMIT));
        if (core_ready_names[i] != "host_wdata_ready" && core_back[i] >= 0) begin
          if (back_first < 0 || core_back[i] < back_first)
            back_first = core_back[i];
          if (core_back[i] > back_last)
            back_last = core_back[i];
        end
      end
    end
    if (cfg_reset) begin
      if (cfg_first_low < 0)
        faults.push_back("cfg_rst_n:never-low");
      foreach (cfg_faults[i])
        if (cfg_faults[i] != "")
          faults.push_back(cfg_faults[i]);
    end

    case_count++;
    line = $sformatf("seed=%0d reset=%s start=%s pattern=%s", seed, reset_names[reset], start_names[start],
                     pattern_names[which_pattern]);
    if (faults.size() == 0) begin
      pass_count++;
    end else begin
      fail_count++;
      foreach (faults[i]) begin
        port = faults[i].substr(0, faults[i].len() - 1);
        for (int c = 0; c < faults[i].len(); c++)
          if (faults[i][c] == ":") begin
            port = faults[i].substr(0, c - 1);
            break;
          end
        if (ports.size() == 0 || ports[ports.size() - 1] != port)
          ports.push_back(port);
      end
      line = {line, " ports="};
      foreach (ports[i])
        line = {line, i == 0 ? "" : ",", ports[i]};
      line = {line, " faults="};
      foreach (faults[i])
        line = {line, i == 0 ? "" : ",", faults[i]};
      $display("FAIL %s", line);
    end
    if (verbose)
      $display("power_up: %s signature %016h", line, signature);
  endtask

  // Run
  initial begin
    string seed_text;
    int seeds [$];
    int value;
    int offset;
    string summary;
    bit fresh;

    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (start_high[i])
      start_high[i] = 0;
    fresh = $test$plusargs("fresh_start");
    verbose = fresh || $test$plusargs("verbose");

    // Read the seeds, a comma-separated list
    if (!$value$plusargs("seeds=%s", seed_text) || seed_text == "")
      $fatal(1, "power_up_tb: no +seeds=LIST");
    offset = 0;
    while (offset < seed_text.len()) begin
      if (seed_text[offset] < "0" || seed_text[offset] > "9")
        $fatal(1, "power_up_tb: bad seed list %s", seed_text);
      value = 0;
      while (offset < seed_text.len() && seed_text[offset] >= "0" && seed_text[offset] <= "9") begin
        value = value * 10 + (seed_text[offset] - "0");
        offset++;
      end
      seeds.push_back(value);
      if (offset < seed_text.len()) begin
        if (seed_text[offset] != ",")
          $fatal(1, "power_up_tb: bad seed list %s", seed_text);
        offset++;
      end
    end
    $display("power_up: %0d seeds, %0d cases each, %0d round units", seeds.size(), RESETS * STARTS * PATTERNS,
             ROUND_UNITS);

    // Run the seed's last case from the simulator's own start, without a
    // redraw, to compare it with the same case after a redraw
    if (fresh) begin
      $display("power_up: seed %0d, last case from the start at time zero", seeds[0]);
      run_case(seeds[0], RESETS - 1, STARTS - 1, PATTERNS - 1, 0);
      $display("%0d passed, %0d failed", pass_count, fail_count);
      $finish;
    end

    // Run every case of every seed
    foreach (seeds[s]) begin
      int failed_before;
      failed_before = fail_count;
      for (int reset = 0; reset < RESETS; reset++)
        for (int start = 0; start < STARTS; start++)
          for (int which = 0; which < PATTERNS; which++)
            run_case(seeds[s], reset, start, which, 1);
      $display("power_up: seed %0d done, %0d of %0d cases failed, clk edge %0d", seeds[s],
               fail_count - failed_before, RESETS * STARTS * PATTERNS, edge_count);
    end

    // Sum up
    summary = "";
    foreach (start_high[i])
      summary = {summary, $sformatf(" %s %0d,", i < CORE_READYS ? core_ready_names[i] : cfg_ready_names[i - CORE_READYS],
                                    start_high[i])};
    $display("power_up: readys high in the start states of %0d seeds:%s", start_count, summary.substr(0, summary.len() - 2));
    $display("power_up: host_req_ready and media_rdata_ready back at S'+%0d to S'+%0d", back_first, back_last);
    $display("power_up: %0d cases in %0d clk edges", case_count, edge_count);
    $display("%0d passed, %0d failed", pass_count, fail_count);
    $finish;
  end

endmodule
