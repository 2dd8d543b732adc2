// Behavioural ECP5 bidirectional pad buffer, kept as a black box by synthesis
(* blackbox *)
module BB (
    input  logic I, T,
    output logic O,
    inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
