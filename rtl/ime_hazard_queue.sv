// Same-line hazard check and queue

module ime_hazard_queue #(
  parameter int PAYLOAD_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // line hashes of the write buffer
  input  logic                     alloc_valid,
  input  logic [5:0]               alloc_line,
  input  logic [11:0]              alloc_hash,
  input  logic                     free_valid,
  input  logic [5:0]               free_line,

  // probe of a new request
  input  logic [11:0]              probe_hash,
  output logic [63:0]              probe_mask,
  output logic                     probe_queued,

  // insertion
  output logic                     full,
  input  logic                     insert_valid,
  input  logic [11:0]              insert_hash,
  input  logic [63:0]              insert_mask,
  input  logic [PAYLOAD_WIDTH-1:0] insert_payload,

  // release of the oldest entry whose lines have gone
  output logic                     release_valid,
  output logic [PAYLOAD_WIDTH-1:0] release_payload,
  input  logic                     release_take
);

  logic [63:0]              line_valid;
  logic [63:0][11:0]        line_hash;
  logic [63:0]              free_onehot;

  logic [3:0]               entry_valid;
  logic [3:0][11:0]         entry_hash;
  logic [3:0][63:0]         entry_mask;
  logic [PAYLOAD_WIDTH-1:0] entry_payload [4];
  logic [3:0][3:0]          entry_older;
  logic [3:0]               entry_clk;

  logic [3:0]               candidate;
  logic [3:0]               oldest;
  logic [1:0]               release_index;
  logic [1:0]               insert_index;

  assign free_onehot = free_valid ? (64'd1 << free_line) : 64'd0;

  // Keep one hash per buffer line
  // A line stays hazardous from its allocation until its media write
  // request is accepted.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= (line_valid & ~free_onehot) | (alloc_valid ? (64'd1 << alloc_line) : 64'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      line_hash[alloc_line] <= alloc_hash;
    end
  end

  // Compare a new request with every held line and queued entry
  always_comb begin
    for (int line = 0; line < 64; line++) begin
      probe_mask[line] = line_valid[line] & (line_hash[line] == probe_hash);
    end
    probe_queued = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      probe_queued = probe_queued | (entry_valid[entry] & (entry_hash[entry] == probe_hash));
    end
  end

  // Pick the oldest entry with no line left to wait for
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      candidate[entry] = entry_valid[entry] & (entry_mask[entry] == 64'd0);
    end
    for (int entry = 0; entry < 4; entry++) begin
      oldest[entry] = candidate[entry];
      for (int other = 0; other < 4; other++) begin
        if (other != entry && candidate[other] && entry_older[other][entry]) begin
          oldest[entry] = 1'b0;
        end
      end
    end
    release_index = 2'd0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (oldest[entry]) begin
        release_index = 2'(entry);
      end
    end
  end

  assign release_valid = |candidate;
  assign release_payload = entry_payload[release_index];

  // Insert into the lowest free entry
  always_comb begin
    insert_index = 2'd0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        insert_index = 2'(entry);
      end
    end
  end

  assign full = &entry_valid;

  // Update the entries and their age order
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_older <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (release_take && release_index == 2'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
        if (insert_valid && insert_index == 2'(entry)) begin
          entry_valid[entry] <= 1'b1;
          for (int other = 0; other < 4; other++) begin
            entry_older[entry][other] <= 1'b0;
            entry_older[other][entry] <= entry_valid[other] && !(release_take && release_index == 2'(other));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (insert_valid && insert_index == 2'(entry)) begin
        entry_hash[entry] <= insert_hash;
        entry_mask[entry] <= insert_mask & ~free_onehot;
      end else begin
        entry_mask[entry] <= entry_mask[entry] & ~free_onehot;
      end
    end
  end

  // Hold the payloads on gated clocks
  for (genvar entry = 0; entry < 4; entry++) begin : g_payload
    ime_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (insert_valid & (insert_index == 2'(entry))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [PAYLOAD_WIDTH-1:0] held_payload;

    always_ff @(posedge entry_clk[entry]) begin
      held_payload <= insert_payload;
    end

    assign entry_payload[entry] = held_payload;
  end

endmodule
