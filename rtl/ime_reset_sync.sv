// Reset synchronizer

module ime_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [1:0] sync_stage;

  // Sample the port twice before use
  always_ff @(posedge clk) begin
    sync_stage[0] <= rst_n_async;
    sync_stage[1] <= sync_stage[0];
  end

  // Drive the reset tree from its own register
  always_ff @(posedge clk) begin
    rst <= ~sync_stage[1];
  end

endmodule
