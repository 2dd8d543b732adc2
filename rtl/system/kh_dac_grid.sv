// Offset operand placed on the code grid of kh_dac_arith (bit b weighs 2^(b-45))
module kh_dac_grid (
    input  logic [25:0] offset,
    output logic [62:0] grid
);

  // The mantissa's last bit weighs 2^(e-144), which is grid bit e-99. Bits above
  // the grid are dropped, because the sum is taken modulo 2^63.
  wire [7:0]  exponent = offset[24:17];
  wire [62:0] mantissa = {45'b0, 1'b1, offset[16:0]};

  always_comb begin
    if (exponent == 0 || exponent < 8'd82 || exponent > 8'd161) grid = '0;
    else if (exponent >= 8'd99) grid = mantissa << (exponent - 8'd99);
    else grid = mantissa >> (8'd99 - exponent);
  end

endmodule
