// Reciprocal of a determinant, as an operand. The value is rounded to 18
// bits, and the quotient floor(2^35 / Dm) is found by non-restoring division,
// where the sign of each partial remainder is the quotient bit and no
// correction step follows. The first four steps start from a constant, so
// they are formed at once for every sign pattern, and later stages take three
// steps each with the second one formed for both outcomes of the first.
module kh_recip #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [43:0]      in_value,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [43:0]      out_value,
  output logic             out_overflow
);

  localparam int STAGES = 6;

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1 + STAGES;
  /* verilator lint_on UNUSEDPARAM */

  // Round to 18 bits
  // The input is rounded before its first register, so it must come straight
  // from a register (the det G sum). A divisor of exactly 2^17 gives the
  // quotient 2^18, which the divider cannot represent, so it is flagged here
  // and the exponent takes the one.
  // The carry and that case are found from the fraction beside the
  // increment, and the overflow limits are compared on the unrounded
  // exponent, so no compare waits for the carry chain.
  logic             divisor_valid;
  logic [17:0]      divisor;
  logic             divisor_power;
  logic             divisor_zero;
  logic             divisor_overflow;
  logic [8:0]       divisor_exp;
  logic [TAG_W-1:0] divisor_tag;

  always_ff @(posedge clk) begin
    logic round_up, all_ones, all_zeros, carry, power;
    round_up  = in_value[17] && (|in_value[16:0] || in_value[18]);
    all_ones  = &in_value[34:18];
    all_zeros = in_value[34:18] == 0;
    carry     = all_ones && round_up;
    power     = carry || all_zeros && !round_up;

    if (rst) divisor_valid <= 1'b0;
    else     divisor_valid <= in_valid;
    divisor          <= {1'b1, in_value[34:18]} + 18'(round_up);
    divisor_power    <= power;
    divisor_zero     <= in_value[42:35] == 0;
    divisor_exp      <= 9'(in_value[42:35]) + 9'(carry);
    divisor_overflow <= power ? in_value[42:35] >= (carry ? 8'd253 : 8'd254)
                              : in_value[42:35] >= (carry ? 8'd252 : 8'd253);
    divisor_tag      <= in_tag;
  end

  // Division
  // A remainder stays within +-Dm, so 22 bits hold it, and the first stage
  // works in 24 bits for its multiples of up to 15 * Dm.
  logic             step_valid     [STAGES+1];
  logic [21:0]      step_remainder [STAGES+1];
  logic [17:0]      step_divisor   [STAGES+1];
  logic [19:0]      step_triple    [STAGES+1];
  logic [17:0]      step_quotient  [STAGES+1];
  logic             step_power     [STAGES+1];
  logic             step_zero      [STAGES+1];
  logic             step_overflow  [STAGES+1];
  logic [7:0]       step_exp       [STAGES+1];
  logic [TAG_W-1:0] step_tag       [STAGES+1];

  always_comb begin
    step_valid[0]     = divisor_valid;
    step_remainder[0] = '0;
    step_divisor[0]   = divisor;
    step_triple[0]    = '0;
    step_quotient[0]  = '0;
    step_power[0]     = divisor_power;
    step_zero[0]      = divisor_zero;
    step_overflow[0]  = divisor_overflow;
    step_exp[0]       = divisor_power ? 8'(9'd254 - divisor_exp) : 8'(9'd253 - divisor_exp);
    step_tag[0]       = divisor_tag;
  end

  // 2^(17 + steps) - multiple * Dm, as one carry-save layer and one carry
  // chain, because the multiple is a constant
  function automatic logic [23:0] from_start(input int steps, input int multiple, input logic [17:0] divisor_in);
    logic [23:0] partial, carries, term;
    logic [22:0] majority;
    partial = 24'(1 << (17 + steps)) + 24'($countones(4'(multiple)));
    carries = '0;
    for (int b = 0; b < 4; b++)
      if (multiple[b]) begin
        term     = ~(24'(divisor_in) << b);
        majority = (partial[22:0] & carries[22:0]) | (partial[22:0] & term[22:0]) | (carries[22:0] & term[22:0]);
        partial  = partial ^ carries ^ term;
        carries  = {majority, 1'b0};
      end
    return partial + carries;
  endfunction

  // A + B or A - B in one carry chain. Written as a choice of two sums,
  // synthesis would build both chains and a multiplexer behind them.
  function automatic logic [21:0] add_or_subtract(input logic [21:0] a, input logic [21:0] b, input logic subtract);
    return a + (b ^ {22{subtract}}) + 22'(subtract);
  endfunction

  // One step, 2R - Dm for R >= 0 and 2R + Dm otherwise
  function automatic logic [21:0] step_once(input logic [21:0] start, input logic [21:0] once_d);
    return add_or_subtract({start[20:0], 1'b0}, once_d, !start[21]);
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : stage
    always_ff @(posedge clk) begin
      logic [21:0] remainder, single, divisor_long, triple_long;
      logic [17:0] quotient;
      remainder    = step_remainder[s];
      quotient     = step_quotient[s];
      divisor_long = 22'(step_divisor[s]);
      triple_long  = 22'(step_triple[s]);

      if (s == 0) begin
        // The first remainder 2^18 - Dm is always positive
        logic [23:0] fourth [4];
        logic        up, later_up, third_up, third_down;
        up         = !1'(from_start(2, 3, step_divisor[s]) >> 23);
        third_up   = !1'(from_start(3, 7, step_divisor[s]) >> 23);
        third_down = !1'(from_start(3, 5, step_divisor[s]) >> 23);
        fourth[3]  = from_start(4, 15, step_divisor[s]);
        fourth[2]  = from_start(4, 13, step_divisor[s]);
        fourth[1]  = from_start(4, 11, step_divisor[s]);
        fourth[0]  = from_start(4, 9, step_divisor[s]);
        later_up   = up ? third_up : third_down;
        remainder  = 22'(fourth[{up, later_up}]);
        quotient   = {14'd0, 1'b1, up, later_up, !remainder[21]};
        step_triple[s+1] <= 20'(step_divisor[s]) + {1'b0, step_divisor[s], 1'b0};
      end else begin
        // After the first step, 4R +- Dm if it left a positive remainder and
        // 4R +- 3Dm if not, each then taken one step further on its own. Both
        // signs of R get their own chains, so that no chain waits for a
        // multiplexer in front of it.
        logic [21:0] up, down, up_next, down_next;
        logic        once, last;
        single    = {remainder[19:0], 2'b0};
        once      = 1'(step_once(remainder, divisor_long) >> 21);
        up        = remainder[21] ? single + divisor_long : single - triple_long;
        down      = remainder[21] ? single + triple_long : single - divisor_long;
        up_next   = step_once(up, divisor_long);
        down_next = step_once(down, divisor_long);
        if (s < STAGES - 1) begin
          remainder = once ? down_next : up_next;
          last      = once ? down_next[21] : up_next[21];
          quotient  = {quotient[14:0], !once, once ? !down[21] : !up[21], !last};
        end else begin
          remainder = once ? down : up;
          last      = once ? down[21] : up[21];
          quotient  = {quotient[15:0], !once, !last};
        end
        step_triple[s+1] <= step_triple[s];
      end

      if (rst) step_valid[s+1] <= 1'b0;
      else     step_valid[s+1] <= step_valid[s];
      step_remainder[s+1] <= remainder;
      step_quotient[s+1]  <= quotient;
      step_divisor[s+1]   <= step_divisor[s];
      step_power[s+1]     <= step_power[s];
      step_zero[s+1]      <= step_zero[s];
      step_overflow[s+1]  <= step_overflow[s];
      step_exp[s+1]       <= step_exp[s];
      step_tag[s+1]       <= step_tag[s];
    end
  end

  // Result
  // The sign is not read, because a det G that is not positive is a det fault.
  logic unused_bits;
  assign unused_bits = ^{in_value[43], step_remainder[STAGES], step_divisor[STAGES], step_triple[STAGES],
                         step_triple[0], step_quotient[STAGES][17]};

  always_comb begin
    out_valid    = step_valid[STAGES];
    out_tag      = step_tag[STAGES];
    out_overflow = !step_zero[STAGES] && step_overflow[STAGES];
    if (step_zero[STAGES] || step_overflow[STAGES])
      out_value = '0;
    else if (step_power[STAGES])
      out_value = {1'b0, step_exp[STAGES], 35'd0};
    else
      out_value = {1'b0, step_exp[STAGES], step_quotient[STAGES][16:0], 18'd0};
  end

endmodule
