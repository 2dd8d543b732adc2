// Reciprocal of a determinant, as an operand. The value is rounded to 18
// bits, and the top nine bits of the divisor pick a line from a table that
// a multiplier follows across the remaining bits. That estimate of
// floor(2^35 / Dm) is exact or one too high, and a second product with the
// divisor tells which.
module kh_recip #(
  parameter int    TAG_W = 8,
  parameter string TABLE = "rtl/arith/recip_table.mem"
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

  localparam int STAGES = 4;

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = STAGES;
  /* verilator lint_on UNUSEDPARAM */

  // Table layout, as tools/gen_recip.py writes it
  localparam int BASE_W        = 20;
  localparam int SLOPE_W       = 11;
  localparam int BASE_FRACTION = 2;
  localparam int SLOPE_SHIFT   = 8;

  logic [SLOPE_W+BASE_W-1:0] table_rom [512];

  initial $readmemh(TABLE, table_rom);

  // Round to 18 bits
  // The input is rounded before its first register, so it must come straight
  // from a register (the det G sum). A divisor of exactly 2^17 gives the
  // quotient 2^18, which the estimate cannot represent, so it is flagged here
  // and the exponent takes the one.
  // The carry and that case are found from the fraction beside the
  // increment, and the overflow limits are compared on the unrounded
  // exponent, so no compare waits for the carry chain.
  logic             divisor_valid;
  logic [17:0]      divisor;
  logic             divisor_wrap;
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
    divisor_wrap     <= round_up && &in_value[25:18];
    divisor_power    <= power;
    divisor_zero     <= in_value[42:35] == 0;
    divisor_exp      <= 9'(in_value[42:35]) + 9'(carry);
    divisor_overflow <= power ? in_value[42:35] >= (carry ? 8'd253 : 8'd254)
                              : in_value[42:35] >= (carry ? 8'd252 : 8'd253);
    divisor_tag      <= in_tag;
  end

  // Table line
  // The line is picked by the unrounded bits, so that the address goes
  // straight into the block RAM. When the rounding carries out of the low
  // eight bits, the lower line is followed to its end at fraction 256, which
  // the table is built for.
  logic [SLOPE_W+BASE_W-1:0] entry;

  always_ff @(posedge clk)
    entry <= table_rom[in_value[34:26]];

  logic [BASE_W-1:0]  line_base;
  logic [SLOPE_W-1:0] line_slope;
  logic [8:0]         line_fraction;
  logic [17:0]        line_divisor;

  always_ff @(posedge clk) begin
    line_base     <= entry[BASE_W-1:0];
    line_slope    <= entry[SLOPE_W+BASE_W-1:BASE_W];
    line_fraction <= {divisor_wrap, divisor[7:0]};
    line_divisor  <= divisor;
  end

  // Estimate, q or q + 1
  // The table base is one quotient step high and wraps past 2^20 on the
  // first line. The difference is taken modulo 2^20 and the estimate of a
  // divisor above 2^17 stays below 2^18, so the wrap never shows.
  logic [SLOPE_W+8:0] slope_product;
  logic [BASE_W-1:0]  difference;
  logic [17:0]        estimate;
  logic [17:0]        estimate_divisor;

  assign slope_product = line_slope * line_fraction;
  assign difference    = line_base - BASE_W'(slope_product[SLOPE_W+8:SLOPE_SHIFT]);

  always_ff @(posedge clk) begin
    estimate         <= difference[BASE_W-1:BASE_FRACTION];
    estimate_divisor <= line_divisor;
  end

  // Final step
  // The product estimate * Dm reaches 2^35 exactly when the estimate is
  // q + 1, because q * Dm equals 2^35 only for the power divisors. So the
  // top product bit picks the estimate or the one below it.
  logic [35:0] product;
  logic [17:0] lower;
  logic [16:0] quotient;

  assign product = estimate * estimate_divisor;
  assign lower   = estimate - 18'd1;

  always_ff @(posedge clk)
    quotient <= product[35] ? lower[16:0] : estimate[16:0];

  // Side band
  logic             side_valid    [STAGES];
  logic [TAG_W-1:0] side_tag      [STAGES];
  logic             side_power    [STAGES];
  logic             side_zero     [STAGES];
  logic             side_overflow [STAGES];
  logic [7:0]       side_exp      [STAGES];

  always_comb begin
    side_valid[0]    = divisor_valid;
    side_tag[0]      = divisor_tag;
    side_power[0]    = divisor_power;
    side_zero[0]     = divisor_zero;
    side_overflow[0] = divisor_overflow;
    side_exp[0]      = divisor_power ? 8'(9'd254 - divisor_exp) : 8'(9'd253 - divisor_exp);
  end

  for (genvar s = 1; s < STAGES; s++) begin : side
    always_ff @(posedge clk) begin
      if (rst) side_valid[s] <= 1'b0;
      else     side_valid[s] <= side_valid[s-1];
      side_tag[s]      <= side_tag[s-1];
      side_power[s]    <= side_power[s-1];
      side_zero[s]     <= side_zero[s-1];
      side_overflow[s] <= side_overflow[s-1];
      side_exp[s]      <= side_exp[s-1];
    end
  end

  // Result
  // The sign is not read, because a det G that is not positive is a det fault.
  logic unused_bits;
  assign unused_bits = ^{in_value[43], slope_product[SLOPE_SHIFT-1:0], difference[BASE_FRACTION-1:0],
                         product[34:0], lower[17], estimate[17]};

  always_comb begin
    out_valid    = side_valid[STAGES-1];
    out_tag      = side_tag[STAGES-1];
    out_overflow = !side_zero[STAGES-1] && side_overflow[STAGES-1];
    if (side_zero[STAGES-1] || side_overflow[STAGES-1])
      out_value = '0;
    else if (side_power[STAGES-1])
      out_value = {1'b0, side_exp[STAGES-1], 35'd0};
    else
      out_value = {1'b0, side_exp[STAGES-1], quotient[16:0], 18'd0};
  end

endmodule
