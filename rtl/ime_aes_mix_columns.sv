// AES MixColumns

module ime_aes_mix_columns (
  input  logic [127:0] state_in,
  output logic [127:0] state_out
);

  function automatic logic [7:0] double_byte(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    logic [7:0] byte3;

    assign byte0 = state_in[32*column +: 8];
    assign byte1 = state_in[32*column + 8 +: 8];
    assign byte2 = state_in[32*column + 16 +: 8];
    assign byte3 = state_in[32*column + 24 +: 8];

    // Multiply by {02, 03, 01, 01} rotated per row
    assign state_out[32*column +: 8]      = double_byte(byte0 ^ byte1) ^ byte1 ^ byte2 ^ byte3;
    assign state_out[32*column + 8 +: 8]  = double_byte(byte1 ^ byte2) ^ byte2 ^ byte3 ^ byte0;
    assign state_out[32*column + 16 +: 8] = double_byte(byte2 ^ byte3) ^ byte3 ^ byte0 ^ byte1;
    assign state_out[32*column + 24 +: 8] = double_byte(byte3 ^ byte0) ^ byte0 ^ byte1 ^ byte2;
  end

endmodule
