// Offset operand placed on the code grid of kh_dac_arith (bit b weighs 2^(b-45))
module kh_dac_grid (
    input  logic [25:0] offset,
    output logic [62:0] grid
);

  // The mantissa's last bit weighs 2^(e-144), which is grid bit e-99. One left
  // shift by e - 82 covers every exponent that reaches the grid, and bits above
  // it are dropped, because the sum is taken modulo 2^63.
  wire [7:0]  exponent = offset[24:17];
  wire [96:0] placed   = 97'({1'b1, offset[16:0]}) << 7'(exponent - 8'd82);

  assign grid = exponent < 8'd82 || exponent > 8'd161 ? '0 : placed[79:17];

endmodule
