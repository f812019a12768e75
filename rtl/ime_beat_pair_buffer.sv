// Two-beat line input buffer

module ime_beat_pair_buffer #(
  parameter int WIDTH = 8,
  parameter int BEAT1_WIDTH = WIDTH
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             accept_enable_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             beat0_valid,
  output logic [WIDTH-1:0] beat0_data,
  output logic             beat1_valid,
  output logic [BEAT1_WIDTH-1:0] beat1_data,
  input  logic             release_line
);

  logic push;
  logic beat0_load;
  logic beat1_load;
  logic beat0_valid_next;
  logic beat1_valid_next;
  logic beat0_clk;
  logic beat1_clk;

  // Fill beat 0 first, then beat 1
  assign push = in_valid & in_ready;
  assign beat0_load = push & ~beat0_valid;
  assign beat1_load = push & beat0_valid;

  assign beat0_valid_next = ~release_line & (beat0_valid | beat0_load);
  assign beat1_valid_next = ~release_line & (beat1_valid | beat1_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat0_valid <= 1'b0;
      beat1_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      beat0_valid <= beat0_valid_next;
      beat1_valid <= beat1_valid_next;
      in_ready <= accept_enable_next & ~(beat0_valid_next & beat1_valid_next);
    end
  end

  // Hold the beats on gated clocks
  ime_clock_gate u_beat0_gate (
    .clk       (clk),
    .enable    (beat0_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (beat0_clk)
  );

  ime_clock_gate u_beat1_gate (
    .clk       (clk),
    .enable    (beat1_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_data <= in_data;
  end

  always_ff @(posedge beat1_clk) begin
    beat1_data <= in_data[BEAT1_WIDTH-1:0];
  end

endmodule
