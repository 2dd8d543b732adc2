// Flat ports around kh_fdp, the same for every configuration
module fdp_wrap #(
  parameter int LONG  = 0,
  parameter int TERMS = 8,
  parameter int SLOTS = 4,
  parameter int PASS  = 1,
  parameter int PASS_OPERAND = 0,
  parameter int SPLIT = 0,
  parameter int MULT_ALIGN = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic [43:0] in_a0, in_a1, in_a2, in_a3, in_a4, in_a5, in_a6, in_a7,
  input  logic [43:0] in_b0, in_b1, in_b2, in_b3, in_b4, in_b5, in_b6, in_b7,
  input  logic [43:0] in_pass0, in_pass1, in_pass2, in_pass3, in_pass4,
  input  logic [4:0]  in_pass_operand,
  input  logic [3:0]  in_count,
  input  logic [1:0]  in_round,
  input  logic [7:0]  in_tag,
  output logic        out_valid,
  output logic [7:0]  out_tag,
  output logic [43:0] out_value,
  output logic        out_positive,
  output logic        out_overflow,
  output logic        sign_valid,
  output logic [7:0]  sign_tag,
  output logic        sign_positive,
  output logic [7:0]  latency,
  output logic [7:0]  sign_latency
);

  localparam int TERM_N  = TERMS > 0 ? TERMS : 1;
  localparam int PASS_N  = PASS > 0 ? PASS : 1;
  localparam int COUNT_W = TERMS > 0 ? $clog2(TERMS + 1) : 1;
  localparam int IN_N    = SPLIT != 0 ? SLOTS : TERM_N;

  logic [43:0] all_a [8], all_b [8], all_pass [5];
  logic [43:0] a [IN_N], b [IN_N], pass [PASS_N];

  assign all_a    = '{in_a0, in_a1, in_a2, in_a3, in_a4, in_a5, in_a6, in_a7};
  assign all_b    = '{in_b0, in_b1, in_b2, in_b3, in_b4, in_b5, in_b6, in_b7};
  assign all_pass = '{in_pass0, in_pass1, in_pass2, in_pass3, in_pass4};

  always_comb begin
    for (int t = 0; t < IN_N; t++) begin
      a[t] = TERMS > 0 ? all_a[t] : 44'd0;
      b[t] = TERMS > 0 ? all_b[t] : 44'd0;
    end
    for (int p = 0; p < PASS_N; p++) pass[p] = PASS > 0 ? all_pass[p] : 44'd0;
  end

  kh_fdp #(
    .LONG(LONG), .TERMS(TERMS), .SLOTS(SLOTS), .PASS(PASS), .TAG_W(8), .PASS_OPERAND(PASS_OPERAND), .SPLIT(SPLIT),
    .MULT_ALIGN(MULT_ALIGN)
  ) dut (
    .clk, .rst,
    .in_valid, .in_ready, .in_first,
    .in_a(a), .in_b(b),
    .in_count(in_count[COUNT_W-1:0]),
    .in_pass(pass), .in_pass_operand(in_pass_operand[PASS_N-1:0]),
    .in_round, .in_tag,
    .out_valid, .out_tag, .out_value, .out_positive, .out_overflow,
    .sign_valid, .sign_tag, .sign_positive
  );

  // Published figures of the unit
  assign latency      = 8'(dut.LATENCY);
  assign sign_latency = 8'(dut.SIGN_LATENCY);

endmodule
