// Iterative AES-128 key expansion

module ime_key_expand (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         clear,
  input  logic [127:0] cipher_key,
  output logic         busy,
  output logic [127:0] round_key
);

  logic [7:0]   round_constant;
  logic [3:0]   rounds_left;
  logic [31:0]  last_word;
  logic [31:0]  substituted;
  logic [31:0]  mixed_word;
  logic [127:0] next_key;

  // Substitute the rotated last word
  assign last_word = round_key[127:96];

  ime_aes_sbox u_sbox_0 (.in_byte(last_word[15:8]),  .out_byte(substituted[7:0]));
  ime_aes_sbox u_sbox_1 (.in_byte(last_word[23:16]), .out_byte(substituted[15:8]));
  ime_aes_sbox u_sbox_2 (.in_byte(last_word[31:24]), .out_byte(substituted[23:16]));
  ime_aes_sbox u_sbox_3 (.in_byte(last_word[7:0]),   .out_byte(substituted[31:24]));

  assign mixed_word = substituted ^ {24'd0, round_constant};

  // Chain the four words of the next round key
  assign next_key[31:0] = round_key[31:0] ^ mixed_word;
  assign next_key[63:32] = round_key[63:32] ^ next_key[31:0];
  assign next_key[95:64] = round_key[95:64] ^ next_key[63:32];
  assign next_key[127:96] = round_key[127:96] ^ next_key[95:64];

  // Run one round per cycle
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      round_key <= 128'd0;
      round_constant <= 8'd0;
      rounds_left <= 4'd0;
    end else if (start) begin
      round_key <= cipher_key;
      round_constant <= 8'h01;
      rounds_left <= 4'd10;
    end else if (busy) begin
      round_key <= next_key;
      round_constant <= {round_constant[6:0], 1'b0} ^ (round_constant[7] ? 8'h1b : 8'h00);
      rounds_left <= rounds_left - 4'd1;
    end
  end

  assign busy = (rounds_left != 4'd0);

endmodule
