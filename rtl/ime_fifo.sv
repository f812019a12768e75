// Small control FIFO

module ime_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head_data,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [DEPTH-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + ($clog2(DEPTH)+1)'(push) - ($clog2(DEPTH)+1)'(pop);
    end
  end

  // Hold the entries on gated clocks
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    ime_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == POINTER_WIDTH'(entry))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [WIDTH-1:0] held_data;

    always_ff @(posedge entry_clk[entry]) begin
      held_data <= push_data;
    end

    assign storage[entry] = held_data;
  end

  assign head_data = storage[read_pointer];
  assign empty = (count == '0);
  assign full = (count == ($clog2(DEPTH)+1)'(DEPTH));

endmodule
