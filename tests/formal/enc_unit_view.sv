// Encrypt unit as its readers see it

module enc_unit_view (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         load_ready,
  output logic         load_slot,
  output logic [1:0]   slot_busy,
  input  logic         load_valid,
  input  logic [127:0] load_block,
  input  logic [127:0] load_key,
  input  logic [3:0]   load_tag,
  output logic         done_valid,
  output logic [127:0] done_block_read,
  output logic [3:0]   done_tag_read
);

  logic [127:0] done_block;
  logic [3:0]   done_tag;

  ime_aes_enc_unit #(
    .TAG_WIDTH (4)
  ) u_unit (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load_ready (load_ready),
    .load_slot  (load_slot),
    .slot_busy  (slot_busy),
    .load_valid (load_valid),
    .load_block (load_block),
    .load_key   (load_key),
    .load_tag   (load_tag),
    .done_valid (done_valid),
    .done_block (done_block),
    .done_tag   (done_tag)
  );

  // Show the result only with done_valid
  assign done_block_read = done_valid ? done_block : 128'd0;
  assign done_tag_read = done_valid ? done_tag : 4'd0;

endmodule

module enc_unit_raw (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         load_ready,
  output logic         load_slot,
  output logic [1:0]   slot_busy,
  input  logic         load_valid,
  input  logic [127:0] load_block,
  input  logic [127:0] load_key,
  input  logic [3:0]   load_tag,
  output logic         done_valid,
  output logic [127:0] done_block,
  output logic [3:0]   done_tag
);

  ime_aes_enc_unit #(
    .TAG_WIDTH (4)
  ) u_unit (
    .*
  );

endmodule
