// kh_fdp between registers on every port, so that the logic in front of its
// row registers and behind its outputs is timed out of context
module ooc_ports #(
  parameter int LONG  = 0,
  parameter int TERMS = 8,
  parameter int SLOTS = 4,
  parameter int PASS  = 1,
  parameter int PASS_OPERAND = 0,
  localparam int TERM_N  = TERMS > 0 ? TERMS : 1,
  localparam int PASS_N  = PASS > 0 ? PASS : 1,
  localparam int COUNT_W = TERMS > 0 ? $clog2(TERMS + 1) : 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [43:0]        in_a [TERM_N],
  input  logic [43:0]        in_b [TERM_N],
  input  logic [COUNT_W-1:0] in_count,
  input  logic [43:0]        in_pass [PASS_N],
  input  logic [1:0]         in_round,
  input  logic [7:0]         in_tag,
  output logic               out_valid,
  output logic [7:0]         out_tag,
  output logic [43:0]        out_value,
  output logic               out_positive,
  output logic               out_overflow,
  output logic               sign_valid,
  output logic [7:0]         sign_tag,
  output logic               sign_positive
);

  logic               valid_q, ready_d;
  logic [43:0]        a_q [TERM_N], b_q [TERM_N], pass_q [PASS_N];
  logic [COUNT_W-1:0] count_q;
  logic [1:0]         round_q;
  logic [7:0]         tag_q;

  logic               out_valid_d, out_positive_d, out_overflow_d, sign_valid_d, sign_positive_d;
  logic [7:0]         out_tag_d, sign_tag_d;
  logic [43:0]        out_value_d;

  always_ff @(posedge clk) begin
    valid_q  <= in_valid;
    a_q      <= in_a;
    b_q      <= in_b;
    pass_q   <= in_pass;
    count_q  <= in_count;
    round_q  <= in_round;
    tag_q    <= in_tag;
    in_ready <= ready_d;

    out_valid     <= out_valid_d;
    out_tag       <= out_tag_d;
    out_value     <= out_value_d;
    out_positive  <= out_positive_d;
    out_overflow  <= out_overflow_d;
    sign_valid    <= sign_valid_d;
    sign_tag      <= sign_tag_d;
    sign_positive <= sign_positive_d;
  end

  kh_fdp #(
    .LONG(LONG), .TERMS(TERMS), .SLOTS(SLOTS), .PASS(PASS), .TAG_W(8), .PASS_OPERAND(PASS_OPERAND)
  ) fdp (
    .clk, .rst,
    .in_valid(valid_q), .in_ready(ready_d), .in_a(a_q), .in_b(b_q), .in_count(count_q), .in_pass(pass_q),
    .in_round(round_q), .in_tag(tag_q),
    .out_valid(out_valid_d), .out_tag(out_tag_d), .out_value(out_value_d), .out_positive(out_positive_d),
    .out_overflow(out_overflow_d), .sign_valid(sign_valid_d), .sign_tag(sign_tag_d), .sign_positive(sign_positive_d)
  );

endmodule
