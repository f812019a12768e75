// AES decrypt round unit

module ime_aes_dec_unit #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  output logic                 load_ready,
  output logic                 load_slot,
  output logic [1:0]           slot_busy,
  input  logic                 load_valid,
  input  logic [127:0]         load_block,
  input  logic [127:0]         load_key,
  input  logic [TAG_WIDTH-1:0] load_tag,
  output logic                 done_valid,
  output logic [127:0]         done_block,
  output logic [TAG_WIDTH-1:0] done_tag
);

  function automatic logic [7:0] round_constant(input logic [3:0] index);
    case (index)
      4'd1:    return 8'h01;
      4'd2:    return 8'h02;
      4'd3:    return 8'h04;
      4'd4:    return 8'h08;
      4'd5:    return 8'h10;
      4'd6:    return 8'h20;
      4'd7:    return 8'h40;
      4'd8:    return 8'h80;
      4'd9:    return 8'h1b;
      4'd10:   return 8'h36;
      default: return 8'h00;
    endcase
  endfunction

  // Slot sequencing on the free clock
  logic       phase;
  logic       round_busy;
  logic [3:0] round_count;
  logic       half_continue;
  logic       half_last;
  logic       half_busy;
  logic [3:0] half_count;

  // Datapath on the gated clock
  logic                 gated_clk;
  logic [127:0]         round_state;
  logic [127:0]         round_key;
  logic [TAG_WIDTH-1:0] round_tag;
  logic [127:0]         half_state;
  logic [127:0]         half_key;
  logic [31:0]          sub_word;
  logic [TAG_WIDTH-1:0] half_tag;

  logic [127:0] sub_bytes;
  logic [127:0] shift_rows;
  logic [31:0]  key_sub_bytes;
  logic [7:0]   key_constant;
  logic [127:0] key_pairs;
  logic [127:0] next_key;
  logic [127:0] add_key;
  logic [127:0] inv_mix_columns;
  logic [127:0] load_state;

  // Advance the slots
  // The slot in the first half moves to the second half unchanged, and the
  // slot leaving the second half is either reloaded, retired or counted on.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= 1'b0;
      round_busy    <= 1'b0;
      round_count   <= 4'd0;
      half_continue <= 1'b0;
      half_last     <= 1'b0;
      half_count    <= 4'd0;
      load_ready    <= 1'b0;
      done_valid    <= 1'b0;
    end else begin
      phase         <= ~phase;
      round_busy    <= load_valid | half_continue;
      round_count   <= load_valid ? 4'd0 : half_count + 4'd1;
      half_continue <= round_busy & (round_count != 4'd9);
      half_last     <= round_busy & (round_count == 4'd9);
      half_count    <= round_count;
      load_ready    <= ~round_busy | (round_count == 4'd9);
      done_valid    <= half_last;
    end
  end

  assign load_slot = phase;

  assign half_busy = half_continue | half_last;
  assign slot_busy = phase ? {half_busy, round_busy} : {round_busy, half_busy};

  // Gate the datapath clock
  ime_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load_valid | round_busy | half_busy),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Substitute and shift the state backwards
  for (genvar index = 0; index < 16; index++) begin : g_state_sbox
    ime_aes_inv_sbox u_sbox (
      .in_byte  (round_state[8*index +: 8]),
      .out_byte (sub_bytes[8*index +: 8])
    );
  end

  for (genvar column = 0; column < 4; column++) begin : g_shift_column
    for (genvar row = 0; row < 4; row++) begin : g_shift_row
      assign shift_rows[32*column + 8*row +: 8] = sub_bytes[32*((column + 4 - row) % 4) + 8*row +: 8];
    end
  end

  // Step the key schedule back
  // Words 1 to 3 of the previous key are xors of neighbouring words of this
  // key, and word 0 also takes the substituted word in stage two.
  assign key_constant = round_constant(4'd10 - round_count);

  assign key_pairs[31:0]   = round_key[31:0] ^ {24'h0, key_constant};
  assign key_pairs[63:32]  = round_key[63:32] ^ round_key[31:0];
  assign key_pairs[95:64]  = round_key[95:64] ^ round_key[63:32];
  assign key_pairs[127:96] = round_key[127:96] ^ round_key[95:64];

  for (genvar index = 0; index < 4; index++) begin : g_key_sbox
    ime_aes_sbox u_sbox (
      .in_byte  (key_pairs[96 + 8*((index + 1) % 4) +: 8]),
      .out_byte (key_sub_bytes[8*index +: 8])
    );
  end

  always_ff @(posedge gated_clk) begin
    half_state <= shift_rows;
    half_key   <= key_pairs;
    sub_word   <= key_sub_bytes;
    half_tag   <= round_tag;
  end

  // Finish the round
  assign next_key = {half_key[127:32], half_key[31:0] ^ sub_word};
  assign add_key  = half_state ^ next_key;

  ime_aes_inv_mix_columns u_inv_mix_columns (
    .state_in  (add_key),
    .state_out (inv_mix_columns)
  );

  assign load_state = load_block ^ load_key;

  // Load, continue or clear the slot
  // A slot that neither loads nor continues takes zeros, so no key stays in
  // the flops once its block has left.
  always_ff @(posedge gated_clk) begin
    round_state <= ({128{load_valid}} & load_state) | ({128{half_continue}} & inv_mix_columns);
    round_key   <= ({128{load_valid}} & load_key) | ({128{half_continue}} & next_key);
    round_tag   <= load_valid ? load_tag : half_tag;
    done_block  <= add_key;
    done_tag    <= half_tag;
  end

endmodule
