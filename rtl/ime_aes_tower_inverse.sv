// GF(2^8) inverse in tower form

module ime_aes_tower_inverse (
  input  logic [7:0] in_tower,
  output logic [7:0] out_tower
);

  // GF(2^4) product modulo x^4 + x + 1
  function automatic logic [3:0] nibble_multiply(input logic [3:0] left, input logic [3:0] right);
    logic [6:0] product;
    product = '0;
    for (int index = 0; index < 4; index++) begin
      if (right[index]) begin
        product = product ^ (7'(left) << index);
      end
    end
    return product[3:0] ^ {product[6:4], 1'b0} ^ {1'b0, product[6:4]};
  endfunction

  // GF(2^4) inverse, zero to zero
  function automatic logic [3:0] nibble_inverse(input logic [3:0] value);
    case (value)
      4'h0:    return 4'h0;
      4'h1:    return 4'h1;
      4'h2:    return 4'h9;
      4'h3:    return 4'he;
      4'h4:    return 4'hd;
      4'h5:    return 4'hb;
      4'h6:    return 4'h7;
      4'h7:    return 4'h6;
      4'h8:    return 4'hf;
      4'h9:    return 4'h2;
      4'ha:    return 4'hc;
      4'hb:    return 4'h5;
      4'hc:    return 4'ha;
      4'hd:    return 4'h4;
      4'he:    return 4'h3;
      default: return 4'h8;
    endcase
  endfunction

  // The byte is high * y + low over GF(2^4) modulo x^4 + x + 1, with
  // y^2 = y + 0xc, so only nibble products and one nibble inverse are needed.
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] sum;
  logic [3:0] scaled_square;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  assign high = in_tower[7:4];
  assign low  = in_tower[3:0];
  assign sum  = high ^ low;

  // Form the norm high^2 * 0xc + low * (high + low)
  assign scaled_square[0] = high[1] ^ high[2] ^ high[3];
  assign scaled_square[1] = high[2] ^ high[3];
  assign scaled_square[2] = high[0] ^ high[1] ^ high[2] ^ high[3];
  assign scaled_square[3] = high[0] ^ high[3];

  assign norm         = scaled_square ^ nibble_multiply(low, sum);
  assign norm_inverse = nibble_inverse(norm);

  // Scale both halves by the inverse norm
  assign out_tower[7:4] = nibble_multiply(high, norm_inverse);
  assign out_tower[3:0] = nibble_multiply(sum, norm_inverse);

endmodule
