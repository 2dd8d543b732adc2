// Behavioural ECP5 output register with preset, kept as a black box by synthesis
(* blackbox *)
module OFS1P3BX (
    input  logic D, SP, SCLK, PD,
    output logic Q
);

  initial Q = 1'b1;

  always_ff @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;

endmodule
