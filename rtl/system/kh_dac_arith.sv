// DAC code from an operand: N(y * gain, pass(offset); 18), rounded to an integer
// and clamped, bit for bit as the narrow FDP with its window cut. Both terms are
// placed on a fixed grid around the integer part (bit b weighs 2^(b-45)) instead
// of being normalized, and the two roundings fold into one tie test. Terms whose
// exponents are within two can cancel from above the grid, so their exact sum
// decides sign and saturation. The code leaves stage 4 unregistered.
module kh_dac_arith (
    input  logic        clk,
    input  logic [25:0] y,
    input  logic [25:0] gain,
    input  logic [25:0] offset,
    input  logic [62:0] offset_grid,
    output logic [13:0] code
);

  // Compare with a constant, written out bit by bit. yosys maps a relational
  // operator to a carry chain even against a constant (six carry cells for 11
  // bits), where the bitwise form takes a few LUT4.
  function automatic logic below(input logic signed [10:0] value, input logic signed [10:0] limit);
    logic [10:0] a, b;
    logic        result;
    a      = value ^ 11'h400;
    b      = limit ^ 11'h400;
    result = 1'b0;
    for (int i = 0; i < 11; i++) result = (!a[i] && b[i]) || (a[i] == b[i] && result);
    return result;
  endfunction

  // Stage 1: product, exponents and the product's place on the grid
  logic [35:0]        product;
  logic [17:0]        offset_mant;
  logic [62:0]        offset_1, offset_mask;
  logic signed [10:0] product_exp, difference;
  logic [6:0]         product_cut;
  logic [3:0]         product_fine;
  logic [2:0]         product_coarse;
  logic [4:0]         product_quarter;
  logic               product_sign, offset_sign, product_zero, offset_zero, product_off_grid, product_above;
  logic               offset_tiny, offset_big;

  always_ff @(posedge clk) begin
    logic signed [10:0] y_exp, gain_exp, offset_exp, exponent;
    logic [6:0]         place, offset_cut;
    y_exp      = 11'(y[24:17]);
    gain_exp   = 11'(gain[24:17]);
    offset_exp = 11'(offset[24:17]);
    exponent   = y_exp + gain_exp - 11'sd127;
    place      = 7'(exponent - 11'sd80);
    offset_cut = below(11'sd186, offset_exp) ? 7'd63 : 7'(offset_exp - 11'sd124);

    product          <= {1'b1, y[16:0]} * {1'b1, gain[16:0]};
    product_exp      <= exponent;
    difference       <= exponent - offset_exp;
    product_cut      <= 7'(exponent - 11'sd124);
    product_fine     <= place[3:0];
    product_coarse   <= place[6:4];
    product_quarter  <= place[6:2];
    product_off_grid <= below(exponent, 11'sd80) || below(11'sd178, exponent);
    product_above    <= below(11'sd178, exponent);
    product_sign     <= y[25] ^ gain[25];
    product_zero     <= y[24:17] == 0 || gain[24:17] == 0;
    offset_sign      <= offset[25];
    offset_zero      <= offset[24:17] == 0;
    offset_tiny      <= below(offset_exp, 11'sd124);
    offset_big       <= !below(offset_exp, 11'sd143);
    offset_mant      <= {1'b1, offset[16:0]};
    offset_mask      <= {63{1'b1}} << offset_cut;
    offset_1         <= offset_grid;
  end

  // Stage 2: the larger term, the cut of the smaller one, the terms on the grid
  // and the exact sum of close terms
  wire product_great = offset_zero || (!product_zero && !difference[10]);
  wire close         = !product_zero && !offset_zero && !below(difference, -11'sd2) && below(difference, 11'sd2);

  // Below exponent 124 the sum is under one half and the code is 0. From 124 up
  // the window bottom 2^(exp_max-169) lies on the grid. Apart terms saturate as
  // soon as the larger one reaches 2^15, because the smaller is under its half.
  wire tiny = product_great ? product_zero || below(product_exp, 11'sd124) : offset_tiny;
  wire big  = product_great ? !below(product_exp, 11'sd142) : offset_big;

  // Window bottom on the grid, where the smaller term is cut. The product's
  // mask applies to the offset and the offset's to the product. Both are
  // formed apart, so that the choice between them is the last LUT level.
  wire [62:0] cut_mask = below(11'sd186, product_exp) ? {63{1'b0}} : {63{1'b1}} << product_cut;

  // The product's place on the grid: its last bit lands on grid bit exponent - 116,
  // 16 place[6:4] + place[3:0] - 36. The fine part is a four-level shift in LUTs.
  // Each coarse place then has its own register bank, loaded with the fine part
  // and cleared through the synchronous reset when the product lies elsewhere, so
  // stage 3 places the product with an OR of the banks. A zero product or one off
  // the grid is taken out by the product's mask, which keeps the clears to a
  // compare of the coarse place.
  logic [50:0] fine;

  assign fine = 51'(product) << product_fine;

  // Close terms are never cut, so their exact sum is formed relative to the
  // product's last bit: E = p + (o << 17 - difference) with the offset negated
  // when the signs differ, and the true sum is E or -E by the product's sign.
  // Below bit 16 the offset has no bits, so E[15:0] is the product's.
  logic [22:0] close_upper;

  always_comb begin
    logic [20:0] offset_close;
    logic        opposite;
    opposite     = product_sign ^ offset_sign;
    offset_close = 21'(offset_mant) << 2'(2'd1 - difference[1:0]);
    close_upper  = 23'(product[35:16]) + (23'(offset_close) ^ {23{opposite}}) + 23'(opposite);
  end

  // Close terms saturate once |E| reaches 2^j, for any j from 175 - ep to 178 - ep,
  // because that puts the sum between 2^14 and 2^18, and below 2^18 the grid is
  // exact. With ep = 80 + 4 quarter + r we take j = 95 - 4 quarter, which is
  // bit 3 of group 23 - quarter (group g holds bits 4g + 3 to 4g + 6 of E).
  // From ep = 176 up, any nonzero E saturates.
  logic [8:0] close_reach;
  logic       close_any;

  always_comb begin
    close_any = product_above || (!product_off_grid && product_quarter == 5'd24);
    for (int g = 0; g < 9; g++)
      close_reach[g] = close_any || (!product_off_grid && !below(11'(product_quarter), 11'(23 - g)));
  end

  // Each term leaves inverted when negative, and the sum adds the one. When both
  // are negative the code is 0 whatever the sum. A zero offset needs no gate,
  // because its grid is zero.
  logic [62:0]      offset_term;
  logic             negative_term, both_negative, close_2, tiny_2, big_2, greater_negative;
  logic [38:0]      close_sum_2;
  logic [8:0]       close_reach_2;
  logic             close_any_2, product_sign_2;
  logic [6:0][50:0] product_bank;
  logic [62:0]      product_mask;

  always_ff @(posedge clk)
    for (int c = 0; c < 7; c++)
      if (product_coarse != 3'(c)) product_bank[c] <= '0;
      else product_bank[c] <= fine;

  always_ff @(posedge clk) begin
    logic [62:0] offset_cut;
    offset_cut       = product_great ? offset_1 & cut_mask : offset_1;
    product_mask     <= product_zero || product_off_grid ? '0 : product_great ? '1 : offset_mask;
    offset_term      <= offset_cut ^ {63{offset_sign}};
    negative_term    <= product_sign || offset_sign;
    both_negative    <= product_sign && offset_sign;
    greater_negative <= product_great ? product_sign : offset_sign;
    close_sum_2      <= {close_upper, product[15:0]};
    close_reach_2    <= close_reach;
    close_any_2      <= close_any;
    product_sign_2   <= product_sign;
    close_2          <= close;
    tiny_2           <= tiny;
    big_2            <= big;
  end

  // Stage 3: grid sum and the forced results
  logic [62:0] grid_sum;
  logic        zero_3, full_3;

  always_ff @(posedge clk) begin
    logic [8:0]  groups;
    logic        close_big, close_negative;
    logic [62:0] product_grid;
    for (int g = 0; g < 8; g++) groups[g] = |(close_sum_2[4 * g + 3 +: 4] ^ {4{product_sign_2}});
    groups[8] = |(close_sum_2[37:35] ^ {3{product_sign_2}});

    // The sum is -E for a negative product, and one's complement misses |E| = 2^j
    // by one, which matters only where any nonzero E saturates
    close_big      = |(groups & close_reach_2)
                  || close_any_2 && (product_sign_2 || close_sum_2[2:0] != 0);
    close_negative = close_sum_2[38] ^ product_sign_2;

    product_grid = '0;
    for (int c = 0; c < 7; c++) product_grid = product_grid | 63'((114'(product_bank[c]) << 16 * c) >> 36);

    grid_sum <= ((product_grid & product_mask) ^ {63{product_sign_2}}) + offset_term + 63'(negative_term);
    zero_3   <= tiny_2 || both_negative || (close_2 ? close_negative : greater_negative);
    full_3   <= close_2 ? close_big : big_2;
  end

  // Stage 4: the code. The 18-bit rounding matters only within 2^(L-18) of n + 1/2
  // (n the integer part, L the leading bit), where both roundings give the even
  // neighbour. With the leading bit at 2^(l-1) (grid bit 44 + l), that half step is
  // grid bit K = 26 + l. Below the half, an odd n rounds up once the fraction
  // reaches 1/2 - 2^(K-45), and above it an even n only beyond 1/2 + 2^(K-45).
  // Both tests are the carry out of one add on the fraction bits 43:0.
  wire        half = grid_sum[44];
  wire [14:0] top  = grid_sum[58:44];

  // Leading bit of the integer part and the half, from four kept group ORs so
  // that every bit of the rounding step is at most three LUT levels deep
  (* keep *) logic [3:0] top_any;
  logic [14:0] above, lead;

  assign top_any = {|top[14:11], |top[10:7], |top[6:3], |top[6:4]};

  always_comb begin
    above[14] = 1'b0;
    above[13] = top[14];
    above[12] = |top[14:13];
    above[11] = |top[14:12];
    above[10] = top_any[3];
    above[9]  = top_any[3] || top[10];
    above[8]  = top_any[3] || |top[10:9];
    above[7]  = top_any[3] || |top[10:8];
    above[6]  = top_any[3] || top_any[2];
    above[5]  = top_any[3] || top_any[2] || top[6];
    above[4]  = top_any[3] || top_any[2] || |top[6:5];
    above[3]  = top_any[3] || top_any[2] || top_any[0];
    above[2]  = top_any[3] || top_any[2] || top_any[1];
    above[1]  = top_any[3] || top_any[2] || top_any[1] || top[2];
    above[0]  = above[1] || top[1];
    lead = top & ~above;
  end

  // The code with and without that carry is chosen beside the add, so only one
  // LUT level follows it
  (* keep *) logic [13:0] with_carry, without_carry;

  always_comb begin
    logic [13:0] whole, base, above_whole;
    logic        odd, forced;

    whole       = grid_sum[58:45];
    odd         = whole[0];
    forced      = zero_3 || full_3 || grid_sum[62:59] != 0;
    base        = zero_3 ? '0 : forced ? 14'h3FFF : whole;
    above_whole = whole == 14'h3FFF ? 14'h3FFF : whole + 14'd1;

    with_carry    = !forced && (odd || half) ? above_whole : base;
    without_carry = !forced && odd && half ? above_whole : base;
  end

  // Odd: fraction + 2^K, even: fraction + 2^44 - 1 - 2^K, taken above bit 26
  always_comb begin
    logic [18:0] step_sum;
    logic [17:0] step;
    logic        odd;

    odd      = grid_sum[45];
    step     = {3'b000, lead} ^ {18{!odd}};
    step_sum = 19'(grid_sum[43:26]) + 19'(step) + 19'(!odd && grid_sum[25:0] != 0);
    code     = step_sum[18] ? with_carry : without_carry;
  end

endmodule
