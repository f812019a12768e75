// AES InvMixColumns

module ime_aes_inv_mix_columns (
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
    logic [7:0] even_quad;
    logic [7:0] odd_quad;
    logic [7:0] all_eight;
    logic [7:0] pair01;
    logic [7:0] pair12;
    logic [7:0] pair23;
    logic [7:0] pair30;

    assign byte0 = state_in[32*column +: 8];
    assign byte1 = state_in[32*column + 8 +: 8];
    assign byte2 = state_in[32*column + 16 +: 8];
    assign byte3 = state_in[32*column + 24 +: 8];

    // Split {0e, 0b, 0d, 09} into {02, 03, 01, 01} plus {0c, 08, 0c, 08}
    assign even_quad = double_byte(double_byte(byte0 ^ byte2));
    assign odd_quad  = double_byte(double_byte(byte1 ^ byte3));
    assign all_eight = double_byte(even_quad ^ odd_quad);
    assign pair01    = double_byte(byte0 ^ byte1);
    assign pair12    = double_byte(byte1 ^ byte2);
    assign pair23    = double_byte(byte2 ^ byte3);
    assign pair30    = double_byte(byte3 ^ byte0);

    assign state_out[32*column +: 8]      = pair01 ^ byte1 ^ byte2 ^ byte3 ^ even_quad ^ all_eight;
    assign state_out[32*column + 8 +: 8]  = pair12 ^ byte2 ^ byte3 ^ byte0 ^ odd_quad ^ all_eight;
    assign state_out[32*column + 16 +: 8] = pair23 ^ byte3 ^ byte0 ^ byte1 ^ even_quad ^ all_eight;
    assign state_out[32*column + 24 +: 8] = pair30 ^ byte0 ^ byte1 ^ byte2 ^ odd_quad ^ all_eight;
  end

endmodule
