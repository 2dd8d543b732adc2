// Fused dot product of up to eight products and a few pass-through terms,
// with one normalization and one rounding. The row is captured with its
// exponent sums, the largest exponent is found while the multipliers work,
// and the aligned terms meet in a carry-save tree with one carry-propagate
// adder. A row longer than SLOTS runs its second half through the same
// multipliers and shifters a cycle later, and the sum, kept relative to the
// sign of term 0, is never negated.
module kh_fdp #(
  parameter int LONG  = 0,
  parameter int TERMS = 8,
  parameter int SLOTS = 4,
  parameter int PASS  = 1,
  parameter int TAG_W = 8,
  parameter int PASS_OPERAND = 0,
  parameter int SPLIT = 0,
  parameter int MULT_ALIGN = 0,
  localparam int TERM_N  = TERMS > 0 ? TERMS : 1,
  localparam int IN_N    = SPLIT != 0 ? SLOTS : TERM_N,
  localparam int PASS_N  = PASS > 0 ? PASS : 1,
  localparam int COUNT_W = TERMS > 0 ? $clog2(TERMS + 1) : 1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic               in_first = 1'b0,
  input  logic [43:0]        in_a [IN_N],
  input  logic [43:0]        in_b [IN_N],
  input  logic [COUNT_W-1:0] in_count,
  input  logic [43:0]        in_pass [PASS_N],
  input  logic [PASS_N-1:0]  in_pass_operand = '0,
  input  logic [1:0]         in_round,
  input  logic [TAG_W-1:0]   in_tag,

  output logic               out_valid,
  output logic [TAG_W-1:0]   out_tag,
  output logic [43:0]        out_value,
  output logic               out_positive,
  output logic               out_overflow,

  output logic               sign_valid,
  output logic [TAG_W-1:0]   sign_tag,
  output logic               sign_positive
);

  // Widths
  localparam int FRAC_W   = LONG != 0 ? 35 : 17;
  localparam int PROD_W   = LONG != 0 ? 72 : 36;
  localparam int GUARD    = 8;
  localparam int ALIGN_W  = PROD_W + GUARD;
  localparam int LANES    = TERMS > 0 ? SLOTS : 0;
  localparam int BEATS    = TERMS > SLOTS ? 2 : 1;
  localparam int ROW_N    = TERMS + PASS;
  localparam int LEAF_N   = LANES + PASS;
  localparam int LANE_N   = LANES > 0 ? LANES : 1;
  localparam int UPPER_N  = TERMS > SLOTS ? TERMS - SLOTS : 1;
  localparam int OPERANDS = LEAF_N + (BEATS == 2 ? 1 : 0);
  localparam int PRE      = TERMS == 0 && LEAF_N >= 4 ? 1 : 0;
  localparam int TREE_N   = OPERANDS - PRE;
  localparam int PAIR     = LONG == 0 && TERMS == 1 && SLOTS == 1 && PASS == 1 ? 1 : 0;
  localparam int FRAME_W  = PAIR != 0 ? 2 * ALIGN_W - 1 : ALIGN_W;
  localparam int SUM_W    = FRAME_W + $clog2(ROW_N) + 1;
  localparam int MAG_W    = SUM_W - 1;
  localparam int ZERO_W   = $clog2(MAG_W + 1);
  localparam int SHIFT_W  = $clog2(ALIGN_W);
  localparam int KEEP_W   = LONG != 0 ? 54 : 36;

  // Exponent encoding
  // A product exponent is held as ea + eb and a pass-through exponent as
  // e + PASS_BIAS - PASS_SHIFT, so that zero marks a term that takes no part
  // in the row. A value passed into a narrow sum has P = X and E = e - 1, an
  // operand (PASS_OPERAND 1) P = X * 2^17 and E = e. With PASS_OPERAND 2 the
  // kind comes with each row on in_pass_operand, and the significand is
  // placed in the row registers so that the alignment sees one vector.
  localparam int PASS_ROW   = LONG == 0 && PASS_OPERAND == 2 ? 1 : 0;
  localparam int PASS_BIAS  = TERMS > 0 || LONG == 0 ? 127 : 0;
  localparam int PASS_SHIFT = LONG != 0 || PASS_OPERAND == 1 ? 0 : 1;
  localparam int PASS_W     = PASS_ROW != 0 ? 36 : 35;
  localparam int EXP_OFFSET = PASS_BIAS + PROD_W - 2 + GUARD;

  // Stages, counted in registers after the issue cycle
  // A unit without products finds its distances on the way into the row
  // registers, so its inputs must come straight from registers. A pair of one
  // narrow product and one pass-through term aligns beside its multiplier.
  localparam int PRODUCT_AT = TERMS == 0 ? 1 : LONG != 0 ? 3 : 2;
  localparam int MAX_AT     = TERMS == 0 ? 1 : 2;
  localparam int MULT_N     = TERMS > 0 && PAIR == 0 ? (MULT_ALIGN < SLOTS ? MULT_ALIGN : SLOTS) : 0;
  localparam int BASE_AT    = (PRODUCT_AT > MAX_AT ? PRODUCT_AT : MAX_AT) + 1;
  localparam int MULT_REG   = MULT_N > 0 && BASE_AT - 1 > MAX_AT ? 1 : 0;
  localparam int ALIGN_AT   = PAIR != 0 ? PRODUCT_AT : BASE_AT + (MULT_N > 0 ? 1 : 0);
  localparam int DIST_AT    = ALIGN_AT - 1 - MULT_REG;
  localparam int FINE_N     = MULT_N > 0 ? MULT_N : 1;
  localparam int STEP_N     = (ALIGN_W + 15) / 16;
  localparam int PIECES     = KEEP_W / 18;
  localparam int COPIES     = MULT_REG == 0 ? PIECES : 1;
  localparam int SUM_AT     = ALIGN_AT + 1;

  /* verilator lint_off UNUSEDPARAM */
  localparam int SIGN_LATENCY = SUM_AT + 1;
  localparam int LATENCY      = SUM_AT + 3;
  /* verilator lint_on UNUSEDPARAM */

  if (TERMS > 8 || TERMS < 0 || PASS < 0 || ROW_N < 1 || ROW_N > 16) begin : bad_size
    $error("kh_fdp: unsupported TERMS or PASS");
  end
  if (PASS_OPERAND < 0 || PASS_OPERAND > 2) begin : bad_kind
    $error("kh_fdp: PASS_OPERAND is 0, 1 or 2");
  end
  if (TERMS > 0 && (SLOTS < 1 || TERMS > 2 * SLOTS)) begin : bad_slots
    $error("kh_fdp: a row must fit in two beats of SLOTS products");
  end
  if (SPLIT != 0 && (TERMS <= SLOTS || PASS_ROW != 0)) begin : bad_split
    $error("kh_fdp: SPLIT needs rows of two beats and a fixed pass-through kind");
  end

  // Largest of a set of exponents
  // Every pair is compared once, by the borrow of a subtraction, so that
  // synthesis builds one carry chain per pair and shares it with the
  // distances. Equal exponents go to the lower index.
  function automatic logic [ROW_N-1:0] winners(input logic [ROW_N-1:0][8:0] exps);
    logic [ROW_N-1:0] wins;
    logic             borrow;
    wins = '1;
    for (int k = 1; k < ROW_N; k++)
      for (int j = 0; j < k; j++) begin
        borrow = 1'(({1'b0, exps[j]} - {1'b0, exps[k]}) >> 9);
        if (borrow) wins[j] = 1'b0;
        else        wins[k] = 1'b0;
      end
    return wins;
  endfunction

  function automatic logic [8:0] largest(input logic [ROW_N-1:0][8:0] exps);
    logic [ROW_N-1:0] wins;
    logic [8:0]       result;
    wins   = winners(exps);
    result = '0;
    for (int k = 0; k < ROW_N; k++)
      if (wins[k]) result |= exps[k];
    return result;
  endfunction

  // Shape of the carry-save tree
  // A unit of four or more pass-through terms takes the first layer in its
  // alignment stage, so the tree proper starts from TREE_N words.
  function automatic int layer_size(input int layer);
    int n = TREE_N;
    for (int k = 0; k < layer; k++) n = n - n / 3;
    return n;
  endfunction

  function automatic int layer_count();
    int k = 0;
    while (layer_size(k) > 2) k++;
    return k;
  endfunction

  function automatic int triples_before(input int layer);
    int used = 0;
    for (int k = 0; k < layer; k++) used += layer_size(k) / 3;
    return used;
  endfunction

  localparam int LAYERS = layer_count();
  localparam int SLOT_N = TREE_N > 1 ? TREE_N - 1 : 1;

  // Coarse steps of one bit behind the multipliers
  // Step c reaches aligned bit i through as many product pieces as overlap
  // there, and takes that many LUT inputs plus one for its enable. The steps
  // of a bit are packed first-fit into groups of up to four inputs, numbered
  // from 0. A group holding a single step of one piece is left loose (3) when
  // the last LUT, which also takes the sign, has room for it, and when every
  // step fits in that LUT no group is formed. A step that does not reach the
  // bit gives 4.
  function automatic int step_pieces(input int i, input int c);
    int place, count;
    place = i + 16 * c + 15 - (ALIGN_W - KEEP_W);
    count = 0;
    for (int p = 0; p < PIECES; p++)
      if (place >= 18 * p && place < 18 * p + 34) count++;
    return count;
  endfunction

  function automatic int step_group(input int i, input int c);
    int where [STEP_N];
    int load [3];
    int members [3];
    int groups, inputs, total;
    groups = 0;
    total  = 1;
    for (int g = 0; g < 3; g++) begin
      load[g]    = 0;
      members[g] = 0;
    end
    for (int k = 0; k < STEP_N; k++) begin
      where[k] = 4;
      if (step_pieces(i, k) > 0) total += step_pieces(i, k) + 1;
    end

    for (int k = 0; k < STEP_N; k++)
      if (step_pieces(i, k) > 0 && total <= 4)
        where[k] = 3;
      else if (step_pieces(i, k) > 0) begin
        for (int g = 0; g < groups && where[k] == 4; g++)
          if (load[g] + step_pieces(i, k) + 1 <= 4) where[k] = g;
        if (where[k] == 4 && groups < 3) begin
          where[k] = groups;
          groups++;
        end
        if (where[k] < 3) begin
          load[where[k]]    += step_pieces(i, k) + 1;
          members[where[k]] += 1;
        end
      end

    inputs = groups + 1;
    for (int k = 0; k < STEP_N; k++)
      if (where[k] < 3 && members[where[k]] == 1 && step_pieces(i, k) == 1 && inputs < 4) begin
        where[k] = 3;
        inputs++;
      end
    return c < STEP_N ? where[c] : 4;
  endfunction

  // Row capture
  logic accept;
  logic hold;
  logic two_beats;

  assign accept    = in_valid && in_ready;
  assign in_ready  = !hold;
  assign two_beats = BEATS == 2 && int'(in_count) > SLOTS;

  always_ff @(posedge clk) begin
    if (rst) hold <= 1'b1;
    else     hold <= accept && two_beats;
  end

  // Split rows
  // With SPLIT the first half of a two-beat row comes on the first SLOTS
  // inputs with in_first, in any cycle before the rest, and is held here. The
  // rest then goes through the multipliers first and the held half second,
  // which changes no bit of the sum. The reference stays the sign of term 0.
  logic [TERM_N-1:0]           in_counted;
  logic [TERM_N-1:0][8:0]      slot_exp;
  logic [TERM_N-1:0]           slot_sign;
  logic [LANE_N-1:0][8:0]      first_exp;
  logic [LANE_N-1:0]           first_sign;

  always_comb begin
    in_counted = '0;
    slot_exp   = '0;
    slot_sign  = '0;
    for (int t = 0; t < TERMS; t++) begin
      if (SPLIT == 0 || t < SLOTS) begin
        slot_exp[t]  = in_a[t < IN_N ? t : 0][42:35] != 0 && in_b[t < IN_N ? t : 0][42:35] != 0
                       ? 9'(in_a[t < IN_N ? t : 0][42:35]) + 9'(in_b[t < IN_N ? t : 0][42:35]) : 9'd0;
        slot_sign[t] = in_a[t < IN_N ? t : 0][43] ^ in_b[t < IN_N ? t : 0][43];
      end else begin
        slot_exp[t]  = two_beats ? first_exp[t - SLOTS < LANE_N ? t - SLOTS : 0] : 9'd0;
        slot_sign[t] = first_sign[t - SLOTS < LANE_N ? t - SLOTS : 0];
      end
      if (SPLIT == 0)     in_counted[t] = t < int'(in_count);
      else if (t < SLOTS) in_counted[t] = t + (two_beats ? SLOTS : 0) < int'(in_count);
      else                in_counted[t] = 1'b1;
    end
  end

  if (SPLIT != 0) begin : split
    always_ff @(posedge clk)
      if (in_first) begin
        for (int t = 0; t < SLOTS; t++) begin
          first_exp[t]  <= slot_exp[t];
          first_sign[t] <= slot_sign[t];
        end
      end
  end else begin : whole
    assign first_exp  = '0;
    assign first_sign = '0;

    logic unused_first;
    assign unused_first = ^{in_first, first_exp, first_sign};
  end

  logic [ROW_N-1:0][8:0] in_exp;

  always_comb begin
    for (int t = 0; t < TERMS; t++)
      in_exp[t] = in_counted[t] ? slot_exp[t] : 9'd0;
    for (int p = 0; p < PASS; p++)
      in_exp[TERMS + p] = in_pass[p][42:35] != 0
                          ? 9'(in_pass[p][42:35]) + 9'(PASS_BIAS - PASS_SHIFT) + 9'(PASS_ROW != 0 && in_pass_operand[p])
                          : 9'd0;
  end

  // Arrays written only by registers are packed, because synthesis would
  // otherwise take some of these short delay lines for memories and place
  // them in LUT RAM.
  logic                   row_first;
  logic                   row_second;
  logic                   row_two;
  logic                   row_reference;
  logic [1:0]             row_round;
  logic [TAG_W-1:0]       row_tag;
  logic [ROW_N-1:0][8:0]  row_exp;
  logic [ROW_N-1:0]       row_sign;
  logic [PASS_N-1:0][PASS_W-1:0] row_pass_frac;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_first  <= 1'b0;
      row_second <= 1'b0;
    end else begin
      row_first  <= accept;
      row_second <= row_first && row_two;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      row_two       <= two_beats;
      row_round     <= in_round;
      row_tag       <= in_tag;
      row_exp       <= in_exp;
      if (TERMS == 0)                   row_reference <= in_pass[0][43];
      else if (SPLIT != 0 && two_beats) row_reference <= first_sign[0];
      else                              row_reference <= slot_sign[0];
      for (int t = 0; t < TERMS; t++) row_sign[t] <= slot_sign[t];
      for (int p = 0; p < PASS; p++) begin
        row_sign[TERMS + p] <= in_pass[p][43];
        if (PASS_ROW == 0)
          row_pass_frac[p] <= PASS_W'(in_pass[p][34:0]);
        else if (in_pass_operand[p])
          row_pass_frac[p] <= PASS_W'({2'b01, in_pass[p][34:18], 17'd0});
        else
          row_pass_frac[p] <= PASS_W'({1'b1, in_pass[p][34:0]});
      end
    end
  end

  // Multiplier inputs
  // The lane registers take the inputs at acceptance and the other half of a
  // two-beat row from the row registers one cycle later, so the multipliers
  // are fed straight from registers.
  logic [UPPER_N-1:0][FRAC_W-1:0] row_a_frac, row_b_frac;
  logic [LANE_N-1:0][FRAC_W-1:0]  lane_a_frac, lane_b_frac;

  always_ff @(posedge clk) begin
    if (SPLIT != 0 ? in_first : accept)
      for (int t = SLOTS; t < TERMS; t++) begin
        row_a_frac[t - SLOTS] <= in_a[SPLIT != 0 ? t - SLOTS : t < IN_N ? t : 0][34 -: FRAC_W];
        row_b_frac[t - SLOTS] <= in_b[SPLIT != 0 ? t - SLOTS : t < IN_N ? t : 0][34 -: FRAC_W];
      end
    for (int t = 0; t < LANES; t++)
      if (hold && t + SLOTS < TERMS) begin
        lane_a_frac[t] <= row_a_frac[t + SLOTS < TERMS ? t : 0];
        lane_b_frac[t] <= row_b_frac[t + SLOTS < TERMS ? t : 0];
      end else begin
        lane_a_frac[t] <= in_a[t < IN_N ? t : 0][34 -: FRAC_W];
        lane_b_frac[t] <= in_b[t < IN_N ? t : 0][34 -: FRAC_W];
      end
  end

  // Beat selection
  // The row registers hold still through both beats, so both beats see the
  // same largest exponent and the same reference sign.
  logic [LEAF_N-1:0][8:0] beat_exp;
  logic [LEAF_N-1:0]      beat_minus;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (!row_second) begin
        beat_exp[l]   = l < TERMS ? row_exp[l] : 9'd0;
        beat_minus[l] = l < TERMS && row_sign[l] != row_reference;
      end else if (l + SLOTS < TERMS) begin
        beat_exp[l]   = row_exp[l + SLOTS < TERMS ? l + SLOTS : 0];
        beat_minus[l] = row_sign[l + SLOTS < TERMS ? l + SLOTS : 0] != row_reference;
      end else begin
        beat_exp[l]   = '0;
        beat_minus[l] = 1'b0;
      end
    end
    for (int p = 0; p < PASS; p++) begin
      beat_exp[LANES + p]   = row_second ? 9'd0 : row_exp[TERMS + p];
      beat_minus[LANES + p] = row_sign[TERMS + p] != row_reference;
    end
  end

  // Control line
  // Only the last beat of a row leaves the sum register as valid.
  logic [ALIGN_AT:1]             beat_valid;
  logic [ALIGN_AT:1]             beat_last;
  logic [ALIGN_AT:1]             beat_second;
  logic [ALIGN_AT:1][1:0]        line_round;
  logic [ALIGN_AT:1][TAG_W-1:0]  line_tag;
  logic [ALIGN_AT:1]             line_reference;

  assign beat_valid[1]     = row_first || row_second;
  assign beat_last[1]      = row_second || !row_two;
  assign beat_second[1]    = row_second;
  assign line_round[1]     = row_round;
  assign line_tag[1]       = row_tag;
  assign line_reference[1] = row_reference;

  always_ff @(posedge clk) begin
    if (rst) beat_valid[ALIGN_AT:2] <= '0;
    else     beat_valid[ALIGN_AT:2] <= beat_valid[ALIGN_AT-1:1];
    beat_last[ALIGN_AT:2]      <= beat_last[ALIGN_AT-1:1];
    beat_second[ALIGN_AT:2]    <= beat_second[ALIGN_AT-1:1];
    line_round[ALIGN_AT:2]     <= line_round[ALIGN_AT-1:1];
    line_tag[ALIGN_AT:2]       <= line_tag[ALIGN_AT-1:1];
    line_reference[ALIGN_AT:2] <= line_reference[ALIGN_AT-1:1];
  end

  // Pass-through significands
  logic [ALIGN_AT-1:1][PASS_N-1:0][PASS_W-1:0] pass_line;

  assign pass_line[1] = row_pass_frac;

  for (genvar s = 1; s < ALIGN_AT - 1; s++) begin : pass_delay
    always_ff @(posedge clk) pass_line[s+1] <= pass_line[s];
  end

  // Products
  // A long product keeps bits 71 to 18 only, because the partial product
  // Al*Bl is left out and everything below it is zero.
  localparam int PRODUCT_LAST = PAIR != 0 ? PRODUCT_AT : ALIGN_AT - 1;

  logic [PRODUCT_LAST:PRODUCT_AT][LANE_N-1:0][KEEP_W-1:0] product_line;

  if (TERMS > 0) begin : products
    for (genvar t = 0; t < LANES; t++) begin : lane
      logic [FRAC_W:0] factor_a, factor_b;
      assign factor_a = {1'b1, lane_a_frac[t]};
      assign factor_b = {1'b1, lane_b_frac[t]};

      if (LONG == 0) begin : narrow
        always_ff @(posedge clk) product_line[PRODUCT_AT][t] <= factor_a * factor_b;
      end else begin : long
        logic [35:0] high, middle_a, middle_b;
        always_ff @(posedge clk) begin
          high     <= factor_a[35:18] * factor_b[35:18];
          middle_a <= factor_a[35:18] * factor_b[17:0];
          middle_b <= factor_a[17:0]  * factor_b[35:18];
        end
        always_ff @(posedge clk)
          product_line[PRODUCT_AT][t] <= {high, 18'd0} + 54'(middle_a) + 54'(middle_b);
      end
    end

    for (genvar s = PRODUCT_AT; s < PRODUCT_LAST; s++) begin : product_delay
      always_ff @(posedge clk) product_line[s+1] <= product_line[s];
    end
  end else begin : no_products
    logic unused_terms;
    assign unused_terms = ^{row_a_frac[0], row_b_frac[0], lane_a_frac[0], lane_b_frac[0]};
    assign product_line = '0;
  end

  logic [SUM_W-1:0] sum_value;
  logic             sum_valid;
  logic [1:0]       sum_round;
  logic [TAG_W-1:0] sum_tag;
  logic             sum_reference;
  logic [8:0]       sum_max;

  if (PAIR == 0) begin : rows
    // Largest exponent and alignment distances
    // A distance from ALIGN_W up to 2^SHIFT_W - 1 shifts everything out by
    // itself, so only larger distances and missing terms are marked dead.
    logic [ALIGN_AT-1:MAX_AT][8:0]        max_line;
    logic [ALIGN_AT-1:MAX_AT][LEAF_N-1:0] minus_line;
    logic [LEAF_N-1:0][SHIFT_W-1:0]       distance;
    logic [LEAF_N-1:0]                    dead;
    logic [FINE_N-1:0][COPIES-1:0][15:0]  fine;
    logic [FINE_N-1:0][STEP_N-1:0]        step;

    if (MULT_N == 0) begin : no_fine
      logic unused_fine;
      assign unused_fine = ^fine;
    end

    if (MAX_AT == 1) begin : max_at_capture
      always_ff @(posedge clk)
        if (accept) begin
          logic [ROW_N-1:0] wins;
          logic [9:0]       difference, pick;
          logic             beyond;
          wins = winners(in_exp);
          max_line[1] <= largest(in_exp);
          for (int l = 0; l < LEAF_N; l++) begin
            pick   = '0;
            beyond = 1'b0;
            for (int k = 0; k < ROW_N; k++)
              if (wins[k] && k != l) begin
                difference = {1'b0, in_exp[k]} - {1'b0, in_exp[l]};
                pick      |= difference;
                beyond    |= difference[9:SHIFT_W] != 0;
              end
            distance[l] <= pick[SHIFT_W-1:0];
            dead[l]     <= in_exp[l] == 0 || beyond;
          end
        end
      assign minus_line[1] = beat_minus;
      assign fine          = '0;
      assign step          = '0;

      logic unused_exp;
      assign unused_exp = ^beat_exp;
    end else begin : max_after_capture
      localparam int EXP_LAST = DIST_AT - 1 > MAX_AT ? DIST_AT - 1 : MAX_AT;
      logic [EXP_LAST:MAX_AT][LEAF_N-1:0][8:0] leaf_exp;

      always_ff @(posedge clk) begin
        max_line[MAX_AT]   <= largest(row_exp);
        minus_line[MAX_AT] <= beat_minus;
        leaf_exp[MAX_AT]   <= beat_exp;
      end

      for (genvar s = MAX_AT; s < EXP_LAST; s++) begin : exp_delay
        always_ff @(posedge clk) begin
          max_line[s+1]   <= max_line[s];
          minus_line[s+1] <= minus_line[s];
          leaf_exp[s+1]   <= leaf_exp[s];
        end
      end

      if (DIST_AT > MAX_AT) begin : registered
        logic [LEAF_N-1:0][SHIFT_W-1:0] early_distance;
        logic [LEAF_N-1:0]              early_dead;

        always_ff @(posedge clk) begin
          max_line[DIST_AT]   <= max_line[EXP_LAST];
          minus_line[DIST_AT] <= minus_line[EXP_LAST];
          for (int l = 0; l < LEAF_N; l++) begin
            logic [9:0] difference;
            difference        = {1'b0, max_line[EXP_LAST]} - {1'b0, leaf_exp[EXP_LAST][l]};
            early_distance[l] <= difference[SHIFT_W-1:0];
            early_dead[l]     <= leaf_exp[EXP_LAST][l] == 0 || difference[9:SHIFT_W] != 0;
          end
        end

        // With the multiplier in a stage of its own, the rest waits a cycle
        if (MULT_REG != 0) begin : wait_multiply
          always_ff @(posedge clk) begin
            max_line[ALIGN_AT-1]   <= max_line[DIST_AT];
            minus_line[ALIGN_AT-1] <= minus_line[DIST_AT];
            distance               <= early_distance;
            dead                   <= early_dead;
          end
        end else begin : no_wait
          assign distance = early_distance;
          assign dead     = early_dead;
        end

        // Fine shifts of the multiplier lanes
        // Where the multipliers sit in the alignment stage, each piece gets a
        // register of its own, kept apart in synthesis, so that it can be
        // placed beside its multiplier.
        if (MULT_N > 0) begin : fines
          (* keep *) always_ff @(posedge clk)
            for (int l = 0; l < MULT_N; l++)
              for (int p = 0; p < COPIES; p++) begin
                logic [3:0] low;
                low        = 4'(max_line[EXP_LAST] - leaf_exp[EXP_LAST][l]);
                fine[l][p] <= 16'd1 << (4'd15 - low);
              end
        end else begin : no_fines
          assign fine = '0;
        end

        // Coarse steps of the multiplier lanes, one-hot and clear for a dead
        // term, where the multipliers sit in the alignment stage
        if (MULT_N > 0 && MULT_REG == 0) begin : steps
          always_ff @(posedge clk)
            for (int l = 0; l < MULT_N; l++) begin
              logic [SHIFT_W-1:4] coarse;
              logic [9:4]         high;
              high    = 6'(({1'b0, max_line[EXP_LAST]} - {1'b0, leaf_exp[EXP_LAST][l]}) >> 4);
              coarse  = high[SHIFT_W-1:4];
              step[l] <= leaf_exp[EXP_LAST][l] == 0 || high[9:SHIFT_W] != 0 || int'(coarse) >= STEP_N
                         ? '0 : STEP_N'(1) << coarse;
            end
        end else begin : no_steps
          assign step = '0;
        end
      end else begin : direct
        assign fine          = '0;
        assign step          = '0;
        always_comb
          for (int l = 0; l < LEAF_N; l++) begin
            logic [9:0] difference;
            difference  = {1'b0, max_line[MAX_AT]} - {1'b0, leaf_exp[MAX_AT][l]};
            distance[l] = difference[SHIFT_W-1:0];
            dead[l]     = leaf_exp[MAX_AT][l] == 0 || difference[9:SHIFT_W] != 0;
          end
      end
    end


    // Pieces of the products times the fine shift, registered where the
    // distances come a stage ahead of the alignment
    logic [FINE_N-1:0][PIECES-1:0][33:0] piece;

    for (genvar l = 0; l < MULT_N; l++) begin : multiply
      for (genvar p = 0; p < PIECES; p++) begin : part
        if (MULT_REG != 0) begin : registered
          always_ff @(posedge clk) piece[l][p] <= product_line[ALIGN_AT-2][l][18*p +: 18] * fine[l][0];
        end else begin : direct
          assign piece[l][p] = product_line[ALIGN_AT-1][l][18*p +: 18] * fine[l][p];
        end
      end
    end
    if (MULT_N == 0) begin : no_pieces
      assign piece = '0;
    end

    // Alignment on the multipliers
    // Each 18-bit piece of the product times 2^(15 - d mod 16) lands clear of
    // the next piece, so the pieces are ORed, not added. The multiples of 16
    // are then a short mux.
    logic [FINE_N-1:0][ALIGN_W-1:0] mult_aligned;

    for (genvar l = 0; l < MULT_N; l++) begin : mult_align
      logic [KEEP_W+15:0] placed;

      always_comb begin
        placed = '0;
        for (int p = 0; p < PIECES; p++) placed |= (KEEP_W+16)'(piece[l][p]) << (18 * p);
      end

      if (MULT_REG == 0) begin : and_or
        // With the multipliers in this stage, the steps of each bit are
        // gathered into groups of at most four LUT inputs, each kept as a net
        // of its own, and the groups, the steps left over and the sign meet
        // in one more LUT. The LUT mapper does not see the multiplier delay
        // and would otherwise chain three LUTs behind it.
        for (genvar i = 0; i < ALIGN_W; i++) begin : bits
          (* keep *) logic [2:0] group_term;
          logic [STEP_N-1:0][2:0] part;
          logic [STEP_N-1:0]      loose;

          for (genvar c = 0; c < STEP_N; c++) begin : step_bit
            localparam int GROUP = step_group(i, c);
            if (GROUP == 4 && step_pieces(i, c) > 0) begin : bad_group
              $error("kh_fdp: a coarse step of bit %0d found no group", i);
            end
            if (GROUP < 4) begin : used
              logic term;
              assign term     = step[l][c] && placed[i + 16 * c + 15 - (ALIGN_W - KEEP_W)];
              assign part[c]  = GROUP < 3 ? 3'(term) << GROUP : 3'd0;
              assign loose[c] = GROUP == 3 && term;
            end else begin : unused
              assign part[c]  = '0;
              assign loose[c] = 1'b0;
            end
          end

          always_comb begin
            group_term = '0;
            for (int c = 0; c < STEP_N; c++) group_term |= part[c];
          end

          assign mult_aligned[l][i] = (group_term != 0 || loose != 0) ^ minus_line[ALIGN_AT-1][l];
        end
      end else begin : select
        logic [ALIGN_W+15:0] wide;
        assign wide            = (ALIGN_W+16)'({placed, {(ALIGN_W - KEEP_W){1'b0}}});
        assign mult_aligned[l] = (dead[l] ? '0 : ALIGN_W'(wide >> (16 * int'(distance[l][SHIFT_W-1:4]) + 15)))
                                 ^ {ALIGN_W{minus_line[ALIGN_AT-1][l]}};
      end
    end
    if (MULT_N == 0) begin : no_mult_align
      assign mult_aligned = '0;
    end

    logic unused_steps;
    assign unused_steps = ^{piece, step};

    // Alignment
    // Each term is shifted right by its distance from the largest exponent and
    // the bits below the window are dropped. A term whose sign differs from the
    // reference is inverted here, and its +1 enters the tree as a carry.
    logic [LEAF_N-1:0][ALIGN_W-1:0] leaf_value;
    logic [LEAF_N-1:0]              leaf_minus;
    logic [SUM_W-1:0]               pre_sum, pre_carry;

    always_ff @(posedge clk) begin
      logic [ALIGN_W-1:0] aligned [LEAF_N];
      for (int l = 0; l < LEAF_N; l++) begin
        logic [ALIGN_W-1:0] vector;
        if (l < LANES)
          vector = ALIGN_W'({product_line[ALIGN_AT-1][l < LANES ? l : 0], {(ALIGN_W - KEEP_W){1'b0}}});
        else if (LONG != 0)
          vector = ALIGN_W'({2'b01, pass_line[ALIGN_AT-1][l < LANES ? 0 : l - LANES], 43'd0});
        else if (PASS_ROW != 0)
          vector = ALIGN_W'({pass_line[ALIGN_AT-1][l < LANES ? 0 : l - LANES], {GUARD{1'b0}}});
        else if (PASS_OPERAND == 1)
          vector = ALIGN_W'({2'b01, pass_line[ALIGN_AT-1][l < LANES ? 0 : l - LANES][34:18], 17'd0, {GUARD{1'b0}}});
        else
          vector = ALIGN_W'({1'b1, pass_line[ALIGN_AT-1][l < LANES ? 0 : l - LANES], {GUARD{1'b0}}});
        if (l < MULT_N)
          aligned[l] = mult_aligned[l < MULT_N ? l : 0];
        else
          aligned[l] = (dead[l] ? '0 : vector >> distance[l]) ^ {ALIGN_W{minus_line[ALIGN_AT-1][l]}};
        leaf_value[l] <= aligned[l];
        leaf_minus[l] <= minus_line[ALIGN_AT-1][l];
      end

      // First layer of the tree
      if (PRE != 0) begin
        logic [SUM_W-1:0] x, y, z;
        x = {{(SUM_W - ALIGN_W){minus_line[ALIGN_AT-1][0]}}, aligned[0]};
        y = {{(SUM_W - ALIGN_W){minus_line[ALIGN_AT-1][1]}}, aligned[1]};
        z = {{(SUM_W - ALIGN_W){minus_line[ALIGN_AT-1][PRE != 0 ? 2 : 0]}}, aligned[PRE != 0 ? 2 : 0]};
        pre_sum   <= x ^ y ^ z;
        pre_carry <= {(x[SUM_W-2:0] & y[SUM_W-2:0]) | (x[SUM_W-2:0] & z[SUM_W-2:0]) | (y[SUM_W-2:0] & z[SUM_W-2:0]),
                      minus_line[ALIGN_AT-1][1]};
      end
    end

    // Carry-save tree
    // Each layer turns every three words into two, and the free low bit of
    // each carry word takes the +1 of one inverted leaf. There are always
    // enough of them, because leaf 0 of the first beat is never inverted.
    logic [8:0]       leaf_max;

    always_ff @(posedge clk) leaf_max <= max_line[ALIGN_AT-1];

    always_ff @(posedge clk) begin
      logic [SUM_W-1:0]  pool [LAYERS+1][TREE_N];
      logic [SLOT_N-1:0] ones;
      logic [SUM_W-1:0]  total;

      ones = '0;
      for (int l = 0; l < LEAF_N; l++)
        if (PRE != 0 && l > 2) begin
          pool[0][l - PRE] = {{(SUM_W - ALIGN_W){leaf_minus[l]}}, leaf_value[l]};
          ones[l - 2]      = leaf_minus[l];
        end else if (PRE == 0) begin
          pool[0][l] = {{(SUM_W - ALIGN_W){leaf_minus[l]}}, leaf_value[l]};
          if (BEATS == 2)  ones[l < SLOT_N ? l : 0] = leaf_minus[l];
          else if (l > 0)  ones[l - 1 < SLOT_N ? l - 1 : 0] = leaf_minus[l];
        end
      if (PRE != 0) begin
        pool[0][0] = pre_sum;
        pool[0][1] = pre_carry;
        ones[0]    = leaf_minus[PRE != 0 ? 2 : 0];
      end
      if (BEATS == 2)
        pool[0][TREE_N-1] = beat_second[ALIGN_AT] ? sum_value : '0;

      for (int k = 0; k < LAYERS; k++) begin
        int triples;
        triples = layer_size(k) / 3;
        for (int i = 0; i < TREE_N; i++) pool[k+1][i] = '0;
        for (int j = 0; j < TREE_N / 3; j++)
          if (j < triples) begin
            logic [SUM_W-1:0] x, y, z;
            x = pool[k][3*j];
            y = pool[k][3*j+1];
            z = pool[k][3*j+2];
            pool[k+1][2*j]   = x ^ y ^ z;
            pool[k+1][2*j+1] = {(x[SUM_W-2:0] & y[SUM_W-2:0]) | (x[SUM_W-2:0] & z[SUM_W-2:0])
                                | (y[SUM_W-2:0] & z[SUM_W-2:0]), ones[triples_before(k) + j]};
          end
        for (int i = 0; i < TREE_N; i++)
          if (i >= 3 * triples && i < layer_size(k))
            pool[k+1][2 * triples + i - 3 * triples] = pool[k][i];
      end

      total = pool[LAYERS][0] + ones[SLOT_N-1];
      if (layer_size(LAYERS) > 1) total = total + pool[LAYERS][TREE_N > 1 ? 1 : 0];

      if (rst) sum_valid <= 1'b0;
      else     sum_valid <= beat_valid[ALIGN_AT] && beat_last[ALIGN_AT];
      sum_value     <= total;
      sum_round     <= line_round[ALIGN_AT];
      sum_tag       <= line_tag[ALIGN_AT];
      sum_reference <= line_reference[ALIGN_AT];
      sum_max       <= leaf_max;
    end
  end else begin : pair
    // Pair of one product and one pass-through term
    // The product is never shifted. When the pass-through term is the larger,
    // it moves up in a frame ALIGN_W - 1 bits wider than the window, and the
    // low product bits that fall below the window are cleared instead, which
    // truncates exactly as a shift would. The sum is then that of the window
    // scaled by a power of two, and the exponent is taken from the product.
    // A pass-through term more than ALIGN_W - 1 above the product is taken
    // alone, unshifted, in the sum stage.
    logic [FRAME_W-1:0] pass_value;
    logic [ALIGN_W-1:0] pass_plain;
    logic               pass_minus;
    logic               pass_dead;
    logic [SHIFT_W-1:0] cut;
    logic               far;
    logic [8:0]         frame_max;

    always_ff @(posedge clk) begin
      logic signed [10:0]   lead;
      logic [10:0]          shift;
      logic [ALIGN_W-1:0]   vector;
      logic [FRAME_W-1:0]   placed;
      logic                 beyond;
      if (PASS_ROW != 0)
        vector = ALIGN_W'({pass_line[1][0], {GUARD{1'b0}}});
      else if (PASS_OPERAND == 1)
        vector = ALIGN_W'({2'b01, pass_line[1][0][34:18], 17'd0, {GUARD{1'b0}}});
      else
        vector = ALIGN_W'({1'b1, pass_line[1][0], {GUARD{1'b0}}});

      // 63 - lead with one carry chain, the constant only touching bit 6 up
      lead   = 11'(row_exp[1]) - 11'(row_exp[0]);
      shift  = 11'(row_exp[0]) + ~11'(row_exp[1]) + 11'd64;
      placed = FRAME_W'({vector, 63'd0} >> shift[6:0]);
      beyond = row_exp[0] == 0 || lead >= 11'(ALIGN_W);

      pass_value <= placed[FRAME_W-1:0];
      pass_plain <= vector;
      pass_minus <= beat_minus[1];
      pass_dead  <= row_exp[1] == 0 || !beyond && shift[10:7] != 0;
      far        <= beyond;
      cut        <= lead < 0 ? '0 : lead[SHIFT_W-1:0];
      frame_max  <= beyond ? row_exp[1] : row_exp[0];
    end

    always_ff @(posedge clk) begin
      logic [ALIGN_W-1:0] product;
      logic [FRAME_W-1:0] pass;
      product = {product_line[PRODUCT_AT][0], {(ALIGN_W - KEEP_W){1'b0}}};
      for (int i = 0; i < ALIGN_W; i++)
        if (i < int'(cut)) product[i] = 1'b0;
      if (pass_dead) pass = '0;
      else if (far)  pass = FRAME_W'(pass_plain);
      else           pass = pass_value;
      if (rst) sum_valid <= 1'b0;
      else     sum_valid <= beat_valid[ALIGN_AT] && beat_last[ALIGN_AT];
      sum_value     <= SUM_W'(far ? '0 : product) + {{(SUM_W - FRAME_W){pass_minus}}, pass ^ {FRAME_W{pass_minus}}}
                       + SUM_W'(pass_minus);
      sum_round     <= line_round[ALIGN_AT];
      sum_tag       <= line_tag[ALIGN_AT];
      sum_reference <= line_reference[ALIGN_AT];
      sum_max       <= frame_max;
    end

    logic unused_pair;
    assign unused_pair = ^{beat_exp, beat_minus[0], beat_second};
  end

  // Sign of the exact sum, leading and trailing zeros
  // The sum is S or -S by the reference sign. The leading zeros are counted
  // on its ones' complement when it is negative, which is |S| - 1. The
  // trailing zeros of the sum tell whether the bits below the guard are all
  // clear or, for a negative sum, all set in that complement.
  function automatic logic [6:0] leading_zeros(input logic [127:0] x);
    logic [127:0] nonzero;
    logic [6:0]   count [128];
    for (int i = 0; i < 128; i++) begin
      nonzero[i] = x[127 - i];
      count[i]   = '0;
    end
    for (int k = 1; k <= 7; k++)
      for (int i = 0; i < (128 >> k); i++) begin
        count[i]   = nonzero[2*i] ? count[2*i] : (count[2*i+1] | 7'(1 << (k - 1)));
        nonzero[i] = nonzero[2*i] | nonzero[2*i+1];
      end
    return count[0];
  endfunction

  logic               mag_valid;
  logic [MAG_W-1:0]   mag_value;
  logic [ZERO_W-1:0]  mag_zeros;
  logic [ZERO_W-1:0]  mag_trailing;
  logic               mag_fill;
  logic               mag_zero;
  logic               mag_negative;
  logic               mag_positive;
  logic [1:0]         mag_round;
  logic [TAG_W-1:0]   mag_tag;
  logic [8:0]         mag_max;

  always_ff @(posedge clk) begin
    logic             fill;
    logic [MAG_W-1:0] ones_complement;
    logic [MAG_W-1:0] reversed;
    fill            = sum_value[SUM_W-1];
    ones_complement = sum_value[MAG_W-1:0] ^ {MAG_W{fill}};
    for (int i = 0; i < MAG_W; i++) reversed[i] = sum_value[MAG_W-1-i];
    if (rst) mag_valid <= 1'b0;
    else     mag_valid <= sum_valid;
    mag_value    <= ones_complement;
    mag_zeros    <= ZERO_W'(leading_zeros({ones_complement, 1'b1, (127 - MAG_W)'(0)}));
    mag_trailing <= ZERO_W'(leading_zeros({reversed, 1'b1, (127 - MAG_W)'(0)}));
    mag_fill     <= fill;
    mag_zero     <= sum_value == 0;
    mag_negative <= sum_reference ^ fill;
    mag_positive <= sum_value != 0 && fill == sum_reference;
    mag_round    <= sum_round;
    mag_tag      <= sum_tag;
    mag_max      <= sum_max;
  end

  assign sign_valid    = mag_valid;
  assign sign_tag      = mag_tag;
  assign sign_positive = mag_positive;

  // Normalization
  // Only the fraction and the guard bit are kept, so the shift takes its
  // largest step first. Ones are shifted in below a negative sum to keep it
  // the ones' complement of the magnitude. For each rounding width, norm_low
  // is set when a one lies below the guard bit, which the trailing zeros of
  // the sum tell without the low bits.
  localparam int ROUND_W [3] = '{18, 24, 36};

  logic               norm_valid;
  logic [35:0]        norm_value;
  logic               norm_fill;
  logic               norm_negative;
  logic               norm_positive;
  logic [2:0]         norm_low;
  logic [1:0]         norm_round;
  logic [TAG_W-1:0]   norm_tag;
  logic [7:0]         norm_exp, norm_exp_up;
  logic [1:0]         norm_clear;
  logic [1:0]         norm_raise;

  always_ff @(posedge clk) begin
    logic signed [10:0]  exponent;
    logic [2*MAG_W-1:0]  shifted;
    logic [ZERO_W:0]     zeros_total;
    exponent    = 11'(mag_max) + 11'(MAG_W - 1 - EXP_OFFSET) - 11'(mag_zeros);
    zeros_total = (ZERO_W+1)'(mag_zeros) + (ZERO_W+1)'(mag_trailing);
    shifted     = {mag_value, {MAG_W{mag_fill}}};
    for (int k = ZERO_W - 1; k >= 0; k--)
      if (mag_zeros[k]) shifted = shifted << (1 << k);
    if (rst) norm_valid <= 1'b0;
    else     norm_valid <= mag_valid;
    norm_value    <= shifted[2*MAG_W-2 -: 36];
    norm_fill     <= mag_fill;
    norm_negative <= mag_negative;
    norm_positive <= mag_positive;
    for (int w = 0; w < 3; w++) norm_low[w] <= int'(zeros_total) < MAG_W - 1 - ROUND_W[w];
    norm_round       <= mag_round;
    norm_tag         <= mag_tag;
    norm_exp         <= exponent[7:0];
    norm_exp_up      <= exponent[7:0] + 8'd1;

    // Clear and overflow for each outcome of the rounding carry
    norm_clear[0] <= mag_round == 2'd0 || mag_zero || exponent <= 0 || exponent >= 255;
    norm_clear[1] <= mag_round == 2'd0 || mag_zero || exponent <= -1 || exponent >= 254;
    norm_raise[0] <= mag_round != 2'd0 && !mag_zero && exponent >= 255;
    norm_raise[1] <= mag_round != 2'd0 && !mag_zero && exponent >= 254;
  end

  // Rounding
  // We add the guard bit first and clear the last kept bit on an exact tie,
  // which is round to nearest even with the sticky OR off the carry path. For
  // a negative sum the kept bits are those of |S| - 1, so the missing one is
  // added as well when every bit below the guard is set, and a tie then
  // follows from a clear guard bit.
  logic [34:0]       top;
  logic              guard, sticky, full, below_ones;
  logic              increment, tie;
  logic [34:0]       kept, unit, rounded, fraction;
  logic              carry;

  assign top = norm_value[35:1];

  always_comb begin
    case (norm_round)
      2'd1: begin
        guard  = top[17];
        sticky = norm_low[0];
        full   = &top[34:18];
        kept   = {top[34:18], 18'd0};
        unit   = 35'd1 << 18;
      end
      2'd2: begin
        guard  = top[11];
        sticky = norm_low[1];
        full   = &top[34:12];
        kept   = {top[34:12], 12'd0};
        unit   = 35'd1 << 12;
      end
      default: begin
        guard  = norm_value[0];
        sticky = norm_low[2];
        full   = &top;
        kept   = top;
        unit   = 35'd1;
      end
    endcase
    below_ones = !sticky;
    increment  = norm_fill ? guard || below_ones : guard;
    tie        = norm_fill ? below_ones && !guard : guard && !sticky;
    rounded    = kept + unit;
    fraction   = increment ? rounded : kept;
    if (tie)
      case (norm_round)
        2'd1:    fraction[18] = 1'b0;
        2'd2:    fraction[12] = 1'b0;
        default: fraction[0]  = 1'b0;
      endcase
    carry    = increment && full;
  end

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= norm_valid;
    out_tag      <= norm_tag;
    out_positive <= norm_positive;
    if (norm_clear[carry])
      out_value <= '0;
    else
      out_value <= {norm_negative, carry ? norm_exp_up : norm_exp, fraction};
    out_overflow <= norm_raise[carry];
  end

endmodule
