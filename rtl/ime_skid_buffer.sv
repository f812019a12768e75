// Two-entry input buffer with registered ready

module ime_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             accept_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             push;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry_data [2];

  assign push = in_valid & in_ready;
  assign count_next = count + 2'(push) - 2'(out_pop);

  // Track the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ out_pop;
      count <= count_next;
      in_ready <= accept_enable & (count_next != 2'd2);
    end
  end

  // Hold the entries on gated clocks
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    ime_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == entry[0])),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [WIDTH-1:0] held_data;

    always_ff @(posedge entry_clk[entry]) begin
      held_data <= in_data;
    end

    assign entry_data[entry] = held_data;
  end

  assign out_valid = (count != 2'd0);
  assign out_data = entry_data[read_pointer];

endmodule
