// AES inverse S-box

module ime_aes_inv_sbox (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  logic [7:0] tower;
  logic [7:0] inverse;

  // Undo the affine transform and map into the tower field
  // The map sends the AES element 0x02 to the tower element 0x5a.
  assign tower[0] = in_byte[1] ^ in_byte[2] ^ in_byte[4] ^ in_byte[5];
  assign tower[1] = ~(in_byte[2] ^ in_byte[4] ^ in_byte[5]);
  assign tower[2] = in_byte[0] ^ in_byte[2] ^ in_byte[5];
  assign tower[3] = in_byte[0] ^ in_byte[1] ^ in_byte[2] ^ in_byte[4];
  assign tower[4] = in_byte[0] ^ in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[7];
  assign tower[5] = ~(in_byte[0] ^ in_byte[1] ^ in_byte[2] ^ in_byte[4] ^ in_byte[5] ^ in_byte[7]);
  assign tower[6] = in_byte[3] ^ in_byte[4] ^ in_byte[5] ^ in_byte[6];
  assign tower[7] = in_byte[1] ^ in_byte[2] ^ in_byte[6] ^ in_byte[7];

  ime_aes_tower_inverse u_inverse (
    .in_tower  (tower),
    .out_tower (inverse)
  );

  // Map back to the AES field
  assign out_byte[0] = inverse[0] ^ inverse[2] ^ inverse[5];
  assign out_byte[1] = inverse[4] ^ inverse[7];
  assign out_byte[2] = inverse[2] ^ inverse[5];
  assign out_byte[3] = inverse[2];
  assign out_byte[4] = inverse[2] ^ inverse[3] ^ inverse[6];
  assign out_byte[5] = inverse[1] ^ inverse[3] ^ inverse[5];
  assign out_byte[6] = inverse[1] ^ inverse[2] ^ inverse[4] ^ inverse[5];
  assign out_byte[7] = inverse[1] ^ inverse[3] ^ inverse[5] ^ inverse[7];

endmodule
