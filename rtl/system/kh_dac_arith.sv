// DAC code from an operand: N(y * gain, pass(offset); 18), rounded to an integer
// and clamped, bit for bit as the narrow FDP with its window cut. Both terms are
// placed on a fixed grid around the integer part (bit b weighs 2^(b-45)) instead
// of being normalized, and the two roundings fold into one tie test. Terms whose
// exponents are within two can cancel from above the grid, so their window sum
// decides sign and saturation. The code leaves stage 4 unregistered.
module kh_dac_arith (
    input  logic        clk,
    input  logic [25:0] y,
    input  logic [25:0] gain,
    input  logic [25:0] offset,
    input  logic [62:0] offset_grid,
    output logic [13:0] code
);

  // Stage 1: product, exponents and the product's shift onto the grid
  wire signed [10:0] y_exp      = 11'(y[24:17]);
  wire signed [10:0] gain_exp   = 11'(gain[24:17]);
  wire signed [10:0] offset_exp = 11'(offset[24:17]);

  logic [35:0]        product;
  logic [17:0]        offset_mant;
  logic [62:0]        offset_1;
  logic signed [10:0] product_exp, difference, offset_exp_1;
  logic [17:0]        product_scale;
  logic [2:0]         product_coarse;
  logic               product_sign, offset_sign, product_zero, offset_zero, product_off_grid;

  always_ff @(posedge clk) begin
    logic signed [10:0] exponent;
    logic [6:0]         place;
    exponent = y_exp + gain_exp - 11'sd127;
    place    = 7'(exponent - 11'sd80);

    product          <= {1'b1, y[16:0]} * {1'b1, gain[16:0]};
    product_exp      <= exponent;
    difference       <= exponent - offset_exp;
    offset_exp_1     <= offset_exp;
    product_scale    <= 18'(1) << place[3:0];
    product_coarse   <= place[6:4];
    product_off_grid <= exponent < 11'sd80 || exponent > 11'sd178;
    product_sign     <= y[25] ^ gain[25];
    offset_sign      <= offset[25];
    product_zero     <= y[24:17] == 0 || gain[24:17] == 0;
    offset_zero      <= offset[24:17] == 0;
    offset_mant      <= {1'b1, offset[16:0]};
    offset_1         <= offset_grid;
  end

  // Stage 2: the larger term, the cut of the smaller one, the terms on the grid
  // and the window sum of close terms
  wire product_great = offset_zero || (!product_zero && difference >= 0);
  wire close         = !product_zero && !offset_zero && difference >= -11'sd2 && difference <= 11'sd1;

  wire signed [10:0] exp_max = product_great ? product_exp : offset_exp_1;

  // Below exponent 124 the sum is under one half and the code is 0. From 124 up
  // the window bottom 2^(exp_max-169) lies on the grid. Apart terms saturate as
  // soon as the larger one reaches 2^15, because the smaller is under its half.
  wire tiny = (product_zero && offset_zero) || exp_max < 11'sd124;
  wire big  = product_great ? product_exp >= 11'sd142 : offset_exp_1 >= 11'sd143;

  // Window bottom on the grid, where the smaller term is cut
  wire [6:0]  cut      = exp_max > 11'sd186 ? 7'd63 : 7'(exp_max - 11'sd124);
  wire [62:0] cut_mask = {63{1'b1}} << cut;

  // The product's place on the grid: its last bit lands on grid bit exponent - 116,
  // 16 place[6:4] + place[3:0] - 36. Two spare multipliers take the fine part,
  // each half of the product times 2^place[3:0], in place of four shifter levels.
  logic [35:0]  low_part, high_part;
  logic [50:0]  fine;
  logic [146:0] placed;
  logic [62:0]  product_grid;

  always_comb begin
    low_part     = product[17:0] * product_scale;
    high_part    = product[35:18] * product_scale;
    fine         = 51'({high_part, 18'b0}) | 51'(low_part);
    placed       = 147'(fine) << {product_coarse, 4'b0};
    product_grid = product_zero || product_off_grid ? '0 : placed[98:36];
  end

  // Signed window sum, each term inverted by its own sign as on the grid
  logic [45:0] window_sum;
  always_comb begin
    logic [43:0] product_window, offset_window, aligned_product, aligned_offset;
    logic [1:0]  close_shift;
    close_shift     = 2'(product_great ? difference : -difference);
    product_window  = {product, 8'b0};
    offset_window   = {1'b0, offset_mant, 25'b0};
    aligned_product = product_great ? product_window : product_window >> close_shift;
    aligned_offset  = product_great ? offset_window >> close_shift : offset_window;
    window_sum      = (46'(aligned_product) ^ {46{product_sign}}) + (46'(aligned_offset) ^ {46{offset_sign}})
                    + 46'(product_sign || offset_sign);
  end

  // The sum saturates at 2^16, window bit 185 - exp_max
  wire [6:0] high = exp_max > 11'sd185 ? 7'd0 : exp_max < 11'sd140 ? 7'd46 : 7'(11'sd185 - exp_max);

  // Each term leaves inverted when negative, and the sum adds the one. When both
  // are negative the code is 0 whatever the sum.
  logic [62:0] product_term, offset_term;
  logic        negative_term, both_negative, close_2, tiny_2, big_2, greater_negative;
  logic [45:0] window_sum_2;
  logic [6:0]  high_2;

  always_ff @(posedge clk) begin
    logic [62:0] product_cut, offset_cut;
    product_cut      = product_great ? product_grid : product_grid & cut_mask;
    offset_cut       = offset_zero ? '0 : product_great ? offset_1 & cut_mask : offset_1;
    product_term     <= product_cut ^ {63{product_sign}};
    offset_term      <= offset_cut ^ {63{offset_sign}};
    negative_term    <= product_sign || offset_sign;
    both_negative    <= product_sign && offset_sign;
    greater_negative <= product_great ? product_sign : offset_sign;
    window_sum_2     <= window_sum;
    high_2           <= high;
    close_2          <= close;
    tiny_2           <= tiny;
    big_2            <= big;
  end

  // Stage 3: grid sum and the forced results
  logic [62:0] grid_sum;
  logic        zero_3, full_3;

  always_ff @(posedge clk) begin
    logic [45:0] high_mask;
    logic        close_big, close_negative;
    high_mask      = {46{1'b1}} << high_2;
    close_big      = |(window_sum_2 & high_mask);
    close_negative = window_sum_2[45] || window_sum_2 == 0;

    grid_sum <= product_term + offset_term + 63'(negative_term);
    zero_3   <= tiny_2 || both_negative || (close_2 ? close_negative : greater_negative);
    full_3   <= close_2 ? close_big : big_2;
  end

  // Stage 4: the code. The 18-bit rounding matters only within 2^(L-18) of n + 1/2
  // (n the integer part, L the leading bit), where both roundings give the even
  // neighbour. With the leading bit at 2^(l-1) (grid bit 44 + l), that half step is
  // grid bit 26 + l.
  wire         half = grid_sum[44];
  logic [14:0] lead, tie_at;

  for (genvar l = 0; l < 15; l++) begin : g_lead
    localparam int K = 26 + l;
    assign lead[l] = grid_sum[44 + l] && (l == 14 || grid_sum[58:(l == 14 ? 58 : 45 + l)] == 0);
    assign tie_at[l] = half ? grid_sum[43:K + 1] == 0 && (!grid_sum[K] || grid_sum[K - 1:0] == 0)
                            : &grid_sum[43:K];
  end

  always_comb begin
    logic [13:0] whole;
    logic        tie, up, saturated;

    whole     = grid_sum[58:45];
    saturated = grid_sum[62:59] != 0;
    tie       = |(lead & tie_at);
    up        = half ? (!tie || whole[0]) : (tie && whole[0]);

    if (zero_3) code = '0;
    else if (full_3 || saturated) code = 14'h3FFF;
    else if (up) code = whole == 14'h3FFF ? 14'h3FFF : whole + 14'd1;
    else code = whole;
  end

endmodule
