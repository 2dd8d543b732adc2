// kh_recip with its published latency on a port
module recip_wrap (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [43:0] in_value,
  input  logic [7:0]  in_tag,
  output logic        out_valid,
  output logic [7:0]  out_tag,
  output logic [43:0] out_value,
  output logic        out_overflow,
  output logic [7:0]  latency
);

  kh_recip #(.TAG_W(8)) dut (.*);

  assign latency = 8'(dut.LATENCY);

endmodule
