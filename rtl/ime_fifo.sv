// Small control FIFO

module ime_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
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

  // Store the entries
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign head_data = storage[read_pointer];
  assign empty = (count == '0);
  assign full = (count == ($clog2(DEPTH)+1)'(DEPTH));

endmodule
