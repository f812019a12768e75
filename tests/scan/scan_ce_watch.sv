// SRAM chip enable watch during scan shift

module scan_ce_watch (
  input logic clk,
  input logic ce_in
);

  initial begin
    scan_shift_tb.ce_watchers++;
  end

  // Count every shift edge at which the macro is enabled or unknown
  always @(posedge clk) begin
    if (scan_shift_tb.scan_en === 1'b1)
      scan_shift_tb.ce_samples++;
    if (scan_shift_tb.scan_en === 1'b1 && ce_in !== 1'b0) begin
      scan_shift_tb.ce_violations++;
      if (scan_shift_tb.ce_violations <= 5)
        $display("scan_shift_tb: %m sees ce_in=%b during shift at %0t", ce_in, $time);
    end
  end

endmodule
