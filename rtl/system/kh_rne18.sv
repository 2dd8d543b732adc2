// Round-up decision of RNE18 for a value, taken from the stream before the tap
// register. The tap adds it to the kept bits, and a carry out of the mantissa
// raises the exponent, also into 255, so a DAC code clamps by the sign of its
// sum as the model does.
module kh_rne18 (
    input  logic [43:0] value,
    output logic        round_up
);

  wire [35:0] mantissa = {1'b1, value[34:0]};

  always_comb
    round_up     = mantissa[17] && ((|mantissa[16:0]) || mantissa[18]) && value[42:35] != 0;

endmodule
