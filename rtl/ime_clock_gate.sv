// Clock gate wrapper

module ime_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  logic cell_enable;

  // Open the gate during reset so that gated flops see the reset edge
  assign cell_enable = enable | rst;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
