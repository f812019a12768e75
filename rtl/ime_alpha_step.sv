// Tweak multiply by alpha

module ime_alpha_step (
  input  logic [127:0] tweak_in,
  output logic [127:0] tweak_out
);

  // Shift the little-endian value left and fold the carry into byte 0
  assign tweak_out = {tweak_in[126:0], 1'b0} ^ {120'd0, tweak_in[127], 4'd0, tweak_in[127], tweak_in[127], tweak_in[127]};

endmodule
