// DAC code from an operand: N(y * gain, pass(offset); 18), rounded to an integer
// (ties to even) and clamped to 0..16383, bit for bit as the narrow FDP with its
// window truncation. Instead of normalizing, both terms are placed on a fixed grid
// around the integer part (bit b weighs 2^(b-45)), added, and the code is read off
// the grid with the two roundings folded into one tie test. When the exponents are
// within two of each other, the terms can cancel from far above the grid, so the
// window sum is formed as well and only decides the sign and saturation. The code
// leaves the fourth stage unregistered, for the register of its channel.
module kh_dac_arith (
    input  logic        clk,
    input  logic [25:0] y,
    input  logic [25:0] gain,
    input  logic [25:0] offset,
    input  logic [62:0] offset_grid,
    output logic [13:0] code
);

  // Exponents and the product
  wire signed [10:0] y_exp      = 11'(y[24:17]);
  wire signed [10:0] gain_exp   = 11'(gain[24:17]);
  wire signed [10:0] offset_exp = 11'(offset[24:17]);
  wire signed [10:0] product_exp = y_exp + gain_exp - 11'sd127;
  wire signed [10:0] difference  = product_exp - offset_exp;

  wire product_zero  = y[24:17] == 0 || gain[24:17] == 0;
  wire offset_zero   = offset[24:17] == 0;
  wire product_great = offset_zero || (!product_zero && difference >= 0);
  wire close         = !product_zero && !offset_zero && difference >= -11'sd2 && difference <= 11'sd1;

  wire signed [10:0] exp_max = product_great ? product_exp : offset_exp;

  // A term below 2^(exp_max-127) is under a half of the code, and the window
  // bottom 2^(exp_max-169) then stays on the grid (exp_max - 124 >= 0).
  wire tiny = (product_zero && offset_zero) || exp_max < 11'sd124;

  // Window bottom on the grid, where the smaller term is cut
  wire [6:0] cut = exp_max > 11'sd186 ? 7'd63 : 7'(exp_max - 11'sd124);

  logic [62:0] cut_mask;
  always_comb
    for (int b = 0; b < 63; b++) cut_mask[b] = 7'(b) >= cut;

  logic [35:0]        product;
  logic [17:0]        offset_mant;
  logic [62:0]        offset_term;
  logic signed [10:0] product_exp_1, exp_max_1;
  logic [1:0]         close_shift;
  logic               product_sign, offset_sign, product_great_1, close_1, tiny_1, big_1, product_zero_1;
  logic               offset_zero_1;
  logic [6:0]         cut_1;

  always_ff @(posedge clk) begin
    product         <= {1'b1, y[16:0]} * {1'b1, gain[16:0]};
    offset_mant     <= {1'b1, offset[16:0]};
    offset_term     <= offset_zero ? '0 : product_great ? offset_grid & cut_mask : offset_grid;
    product_exp_1   <= product_exp;
    exp_max_1       <= exp_max;
    close_shift     <= 2'(product_great ? difference : -difference);
    product_sign    <= y[25] ^ gain[25];
    offset_sign     <= offset[25];
    product_great_1 <= product_great;
    close_1         <= close;
    tiny_1          <= tiny;
    big_1           <= product_great ? product_exp >= 11'sd142 : offset_exp >= 11'sd143;
    product_zero_1  <= product_zero;
    offset_zero_1   <= offset_zero;
    cut_1           <= cut;
  end

  // Product on the grid, and the window sum of close terms
  logic [98:0] product_high;
  logic [62:0] product_grid;
  logic [62:0] cut_mask_1;

  always_comb begin
    product_high = {product, 63'b0};
    if (product_zero_1 || product_exp_1 < 11'sd80 || product_exp_1 > 11'sd178) product_grid = '0;
    else product_grid = 63'(product_high >> (11'sd179 - product_exp_1));
    for (int b = 0; b < 63; b++) cut_mask_1[b] = 7'(b) >= cut_1;
  end

  logic [45:0] window_sum;
  always_comb begin
    logic [43:0] product_window, offset_window, greater, lesser;
    logic        greater_sign, lesser_sign;
    product_window = {product, 8'b0};
    offset_window  = {1'b0, offset_mant, 25'b0};
    greater        = product_great_1 ? product_window : offset_window;
    lesser         = (product_great_1 ? offset_window : product_window) >> close_shift;
    greater_sign   = product_great_1 ? product_sign : offset_sign;
    lesser_sign    = product_great_1 ? offset_sign : product_sign;
    window_sum     = (greater_sign ? -46'(greater) : 46'(greater)) + (lesser_sign ? -46'(lesser) : 46'(lesser));
  end

  // The sum saturates at 2^16, window bit 185 - exp_max
  wire [6:0] high = exp_max_1 > 11'sd185 ? 7'd0 : exp_max_1 < 11'sd140 ? 7'd46 : 7'(11'sd185 - exp_max_1);

  logic [62:0] first, second;
  logic        subtract, both_negative, close_2, tiny_2, big_2, greater_negative;
  logic [45:0] window_sum_2;
  logic [6:0]  high_2;

  always_ff @(posedge clk) begin
    logic [62:0] product_term;
    product_term     = product_great_1 ? product_grid : product_grid & cut_mask_1;

    // Positive term first, so the sum of different signs is one subtraction
    first            <= product_sign ? offset_term : product_term;
    second           <= product_sign ? product_term : offset_term;
    subtract         <= product_sign != offset_sign;
    both_negative    <= product_sign && offset_sign;
    greater_negative <= product_great_1 ? product_sign : offset_sign;
    window_sum_2     <= window_sum;
    high_2           <= high;
    close_2          <= close_1;
    tiny_2           <= tiny_1;
    big_2            <= big_1;
  end

  // Grid sum and the forced results
  logic [62:0] grid_sum;
  logic        zero_3, full_3;

  always_ff @(posedge clk) begin
    logic [45:0] high_mask;
    logic        close_big, close_negative;
    for (int b = 0; b < 46; b++) high_mask[b] = 7'(b) >= high_2;
    close_big      = |(window_sum_2 & high_mask);
    close_negative = window_sum_2[45] || window_sum_2 == 0;

    grid_sum <= first + (second ^ {63{subtract}}) + 63'(subtract);
    zero_3   <= tiny_2 || both_negative || (close_2 ? close_negative : greater_negative);
    full_3   <= close_2 ? close_big : big_2;
  end

  // Code: n is the integer part and h the half bit. The 18-bit rounding matters only
  // within 2^(L-18) of n + 1/2 (L the leading bit), where both roundings give the
  // even neighbour.
  always_comb begin
    logic [13:0] whole;
    logic        half, tie, up, saturated;
    logic [14:0] lead;
    logic [44:0] zero_from, ones_from;
    logic [45:0] zero_below;

    whole = grid_sum[58:45];
    half  = grid_sum[44];
    saturated = grid_sum[62:59] != 0;

    // zero_from[j]: bits 43..j clear, ones_from[j]: bits 43..j set, zero_below[j]: bits j-1..0 clear
    zero_from[44] = 1'b1;
    ones_from[44] = 1'b1;
    for (int j = 43; j >= 0; j--) begin
      zero_from[j] = zero_from[j + 1] && !grid_sum[j];
      ones_from[j] = ones_from[j + 1] && grid_sum[j];
    end
    zero_below[0] = 1'b1;
    for (int j = 1; j <= 45; j++) zero_below[j] = zero_below[j - 1] && !grid_sum[j - 1];

    // Leading bit among 2^13..2^-1 (grid bits 58..44); its half step is grid bit 27 + L
    for (int l = 0; l < 15; l++) begin
      lead[l] = grid_sum[44 + l];
      for (int m = l + 1; m < 15; m++) lead[l] = lead[l] && !grid_sum[44 + m];
    end

    tie = 1'b0;
    for (int l = 0; l < 15; l++) begin
      int k;
      k = 26 + l;
      if (lead[l])
        tie = half ? zero_from[k + 1] && (!grid_sum[k] || zero_below[k]) : ones_from[k];
    end

    up = half ? (!tie || whole[0]) : (tie && whole[0]);

    if (zero_3) code = '0;
    else if (full_3 || saturated) code = 14'h3FFF;
    else if (up) code = whole == 14'h3FFF ? 14'h3FFF : whole + 14'd1;
    else code = whole;
  end

endmodule
