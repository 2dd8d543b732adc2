// Fused dot product of up to eight products and a few pass-through terms,
// with one normalization and one rounding. A row is captured whole and its
// largest exponent is found over every term, so a row longer than SLOTS runs
// its second half through the same multipliers and shifters one cycle later
// and is added to the first half at the top of the tree. The tree keeps a
// sign beside each partial sum, which leaves one negation for the magnitude.
module kh_fdp #(
  parameter int LONG  = 0,
  parameter int TERMS = 8,
  parameter int SLOTS = 4,
  parameter int PASS  = 1,
  parameter int TAG_W = 8,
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
  localparam int FRAC_W  = LONG != 0 ? 35 : 17;
  localparam int PROD_W  = LONG != 0 ? 72 : 36;
  localparam int GUARD   = 8;
  localparam int ALIGN_W = PROD_W + GUARD;
  localparam int LANES   = TERMS > 0 ? SLOTS : 0;
  localparam int BEATS   = TERMS > SLOTS ? 2 : 1;
  localparam int ROW_N   = TERMS + PASS;
  localparam int LEAF_N  = LANES + PASS;
  localparam int LANE_N  = LANES > 0 ? LANES : 1;
  localparam int UPPER_N = TERMS > SLOTS ? TERMS - SLOTS : 1;
  localparam int FLAT    = BEATS == 1 && LEAF_N >= 3 && LEAF_N <= 4 ? 1 : 0;
  localparam int LEVELS  = FLAT != 0 ? 1 : $clog2(LEAF_N);
  localparam int SUM_W   = ALIGN_W + $clog2(ROW_N) + 1;
  localparam int MAG_W   = SUM_W - 1;
  localparam int ZERO_W  = $clog2(MAG_W + 1);

  // Front end depth
  // The distances are registered DIST cycles after the row registers and
  // wait there for the products until PREP. A row of up to four terms needs
  // one stage for its maximum and distances, a longer row a stage of pairs
  // first. A long unit registers its exponent sums before that, which is free
  // beside its three-cycle product.
  localparam int MAX_STAGES  = ROW_N > 4 ? 2 : 1;
  localparam int SUM_REG     = TERMS > 0 && LONG != 0 ? 1 : 0;
  localparam int DIST        = SUM_REG + MAX_STAGES;
  localparam int PRODUCT_LAT = TERMS == 0 ? 0 : LONG != 0 ? 3 : 1;
  localparam int PREP        = DIST > PRODUCT_LAT ? DIST : PRODUCT_LAT;
  localparam int CANDIDATES  = MAX_STAGES == 2 ? (ROW_N + 1) / 2 : ROW_N;
  localparam int PASS_BIAS   = TERMS > 0 || LONG == 0 ? 127 : 0;
  localparam int PASS_SHIFT  = LONG != 0 || PASS_OPERAND != 0 ? 0 : 1;
  localparam int EXP_OFFSET  = PASS_BIAS + PROD_W - 2 + GUARD;
  localparam int SHIFT_W     = $clog2(ALIGN_W);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1 + PREP + 1 + LEVELS + (BEATS == 2 ? 1 : 0) + 3;
  /* verilator lint_on UNUSEDPARAM */

  if (TERMS > 8 || TERMS < 0 || PASS < 0 || ROW_N < 1 || ROW_N > 16) begin : bad_size
    $error("kh_fdp: unsupported TERMS or PASS");
  end
  if (BEATS == 2 && LEAF_N < 2) begin : bad_beats
    $error("kh_fdp: a two-beat row needs at least two leaves per beat");
  end
  if (TERMS > 0 && (SLOTS < 1 || TERMS > 2 * SLOTS)) begin : bad_slots
    $error("kh_fdp: a row must fit in two beats of SLOTS products");
  end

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

  // Arrays written only by registers are packed, because synthesis would
  // otherwise take some of these short delay lines for memories and place
  // them in LUT RAM.
  logic                  row_first;
  logic                  row_second;
  logic                  row_two;
  logic [COUNT_W-1:0]    row_count;
  logic [1:0]            row_round;
  logic [TAG_W-1:0]      row_tag;
  logic [TERM_N-1:0]     row_a_sign, row_b_sign;
  logic [PASS_N-1:0]     row_pass_sign;

  logic [TERM_N-1:0][7:0]        row_a_exp;
  logic [TERM_N-1:0][7:0]        row_b_exp;
  logic [UPPER_N-1:0][FRAC_W-1:0] row_a_frac;
  logic [UPPER_N-1:0][FRAC_W-1:0] row_b_frac;
  logic [LANE_N-1:0][FRAC_W-1:0]  lane_a_frac;
  logic [LANE_N-1:0][FRAC_W-1:0]  lane_b_frac;
  logic [PASS_N-1:0][7:0]         row_pass_exp;
  logic [PASS_N-1:0][34:0]        row_pass_frac;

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
      row_two   <= two_beats;
      row_count <= in_count;
      row_round <= in_round;
      row_tag   <= in_tag;
      for (int t = 0; t < TERM_N; t++) begin
        row_a_sign[t] <= in_a[t][43];
        row_b_sign[t] <= in_b[t][43];
        row_a_exp[t]  <= in_a[t][42:35];
        row_b_exp[t]  <= in_b[t][42:35];
      end
      for (int p = 0; p < PASS_N; p++) begin
        row_pass_sign[p] <= in_pass[p][43];
        row_pass_exp[p]  <= in_pass[p][42:35];
        row_pass_frac[p] <= in_pass[p][34:0];
      end
    end
  end

  // Multiplier inputs
  // The lane registers take the first half of a row at acceptance and the
  // second half from the row registers one cycle later, so the multipliers
  // are fed straight from registers.
  always_ff @(posedge clk) begin
    if (accept)
      for (int t = SLOTS; t < TERMS; t++) begin
        row_a_frac[t - SLOTS] <= in_a[t][34 -: FRAC_W];
        row_b_frac[t - SLOTS] <= in_b[t][34 -: FRAC_W];
      end
    for (int t = 0; t < LANES; t++)
      if (hold && t + SLOTS < TERMS) begin
        lane_a_frac[t] <= row_a_frac[t];
        lane_b_frac[t] <= row_b_frac[t];
      end else begin
        lane_a_frac[t] <= in_a[t < TERMS ? t : 0][34 -: FRAC_W];
        lane_b_frac[t] <= in_b[t < TERMS ? t : 0][34 -: FRAC_W];
      end
  end

  // Term exponents
  // A product exponent is held as ea + eb and a pass-through exponent as
  // e + PASS_BIAS, so that zero marks a term that takes no part in the row. A
  // value passed into a narrow sum has P = X and E = e - 1, and an operand
  // (PASS_OPERAND set) has P = X * 2^17 and E = e.
  logic [8:0] row_exp [ROW_N];

  always_comb begin
    for (int t = 0; t < TERMS; t++)
      row_exp[t] = (t < int'(row_count) && row_a_exp[t] != 0 && row_b_exp[t] != 0)
                   ? 9'(row_a_exp[t]) + 9'(row_b_exp[t]) : 9'd0;
    for (int p = 0; p < PASS; p++)
      row_exp[TERMS + p] = row_pass_exp[p] != 0
                           ? 9'(row_pass_exp[p]) + 9'(PASS_BIAS - PASS_SHIFT) : 9'd0;
  end

  // Beat selection
  logic                 beat;
  logic [8:0]           lane_exp  [LEAF_N];
  logic [LEAF_N-1:0]    lane_sign;

  assign beat       = row_second;

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      if (!beat) begin
        lane_exp[t]  = t < TERMS ? row_exp[t] : 9'd0;
        lane_sign[t] = row_a_sign[t] ^ row_b_sign[t];
      end else if (t + SLOTS < TERMS) begin
        lane_exp[t]  = row_exp[t + SLOTS];
        lane_sign[t] = row_a_sign[t + SLOTS] ^ row_b_sign[t + SLOTS];
      end else begin
        lane_exp[t]  = 9'd0;
        lane_sign[t] = 1'b0;
      end
    end
    for (int p = 0; p < PASS; p++) begin
      lane_exp[LANES + p]  = beat ? 9'd0 : row_exp[TERMS + p];
      lane_sign[LANES + p] = row_pass_sign[p];
    end
  end

  // Slot delay lines
  // Index 0 is the slot in the row registers, and index s the same slot s
  // cycles later.
  logic                 prep_first  [PREP+1];
  logic                 prep_second [PREP+1];
  logic [1:0]           prep_round  [PREP+1];
  logic [TAG_W-1:0]     prep_tag    [PREP+1];
  logic [8:0]           prep_exp    [PREP+1][LEAF_N];
  logic [LEAF_N-1:0]    prep_sign   [PREP+1];
  logic [35:0]          prep_pass   [PREP+1][PASS_N];

  always_comb begin
    prep_first[0]  = row_first;
    prep_second[0] = row_second;
    prep_round[0]  = row_round;
    prep_tag[0]    = row_tag;
    prep_sign[0]   = lane_sign;
    for (int l = 0; l < LEAF_N; l++)
      prep_exp[0][l] = lane_exp[l];
    for (int p = 0; p < PASS_N; p++)
      prep_pass[0][p] = {1'b1, row_pass_frac[p]};
  end

  for (genvar s = 0; s < PREP; s++) begin : prep
    always_ff @(posedge clk) begin
      if (rst) begin
        prep_first[s+1]  <= 1'b0;
        prep_second[s+1] <= 1'b0;
      end else begin
        prep_first[s+1]  <= prep_first[s];
        prep_second[s+1] <= prep_second[s];
      end
    end

    always_ff @(posedge clk) begin
      prep_round[s+1] <= prep_round[s];
      prep_tag[s+1]   <= prep_tag[s];
      prep_sign[s+1]  <= prep_sign[s];
      for (int l = 0; l < LEAF_N; l++) prep_exp[s+1][l] <= prep_exp[s][l];
      for (int p = 0; p < PASS_N; p++) prep_pass[s+1][p] <= prep_pass[s][p];
    end
  end

  // Largest exponent of the row
  // A row of more than four terms first takes the larger of each pair. The
  // row registers hold still through both beats, so both beats see the same
  // maximum.
  localparam int MAX_PAD = 16;

  logic [8:0] candidate [MAX_STAGES][MAX_PAD];

  if (SUM_REG > 0) begin : sum_registered
    logic [MAX_PAD-1:0][8:0] sums;
    always_ff @(posedge clk)
      for (int i = 0; i < MAX_PAD; i++) sums[i] <= i < ROW_N ? row_exp[i] : 9'd0;
    always_comb
      for (int i = 0; i < MAX_PAD; i++) candidate[0][i] = sums[i];
  end else begin : sum_direct
    always_comb
      for (int i = 0; i < MAX_PAD; i++) candidate[0][i] = i < ROW_N ? row_exp[i] : 9'd0;
  end

  if (MAX_STAGES == 2) begin : pairs
    logic [MAX_PAD-1:0][8:0] larger;
    always_ff @(posedge clk)
      for (int i = 0; i < MAX_PAD; i++)
        larger[i] <= i >= MAX_PAD / 2 ? 9'd0
                     : candidate[0][2*i] < candidate[0][2*i+1] ? candidate[0][2*i+1] : candidate[0][2*i];
    always_comb
      for (int i = 0; i < MAX_PAD; i++) candidate[1][i] = larger[i];
  end

  // Products
  logic [PREP:PRODUCT_LAT][LANE_N-1:0][PROD_W-1:0] product_line;

  if (TERMS > 0) begin : products
    for (genvar t = 0; t < LANES; t++) begin : lane
      logic [FRAC_W:0] factor_a, factor_b;
      assign factor_a = {1'b1, lane_a_frac[t]};
      assign factor_b = {1'b1, lane_b_frac[t]};

      if (LONG == 0) begin : narrow
        always_ff @(posedge clk) product_line[1][t] <= factor_a * factor_b;
      end else begin : long
        // The partial product Al*Bl is left out.
        logic [35:0] high, middle_a, middle_b, high_delay;
        logic [36:0] middle;
        always_ff @(posedge clk) begin
          high     <= factor_a[35:18] * factor_b[35:18];
          middle_a <= factor_a[35:18] * factor_b[17:0];
          middle_b <= factor_a[17:0]  * factor_b[35:18];
        end
        always_ff @(posedge clk) begin
          high_delay <= high;
          middle     <= 37'(middle_a) + 37'(middle_b);
        end
        always_ff @(posedge clk)
          product_line[3][t] <= {high_delay, 36'd0} + {17'd0, middle, 18'd0};
      end
    end

    for (genvar s = PRODUCT_LAT; s < PREP; s++) begin : product_delay
      always_ff @(posedge clk) product_line[s+1] <= product_line[s];
    end
  end else begin : no_products
    logic unused_terms;
    assign unused_terms = ^{row_a_frac[0], row_b_frac[0], lane_a_frac[0], lane_b_frac[0]};
    assign product_line = '0;
  end

  // Alignment distances
  // Every difference between a candidate maximum and a term exponent is
  // formed at once. The signs of the differences among the candidates pick
  // the largest, and its column gives the distances, so finding the maximum
  // and subtracting it share one carry chain. A distance from ALIGN_W up to
  // 2^SHIFT_W - 1 shifts everything out of the window by itself, so only
  // larger distances and missing terms need to be marked dead.
  logic [PREP:DIST][LEAF_N-1:0][SHIFT_W-1:0] distance_line;
  logic [PREP:DIST][LEAF_N-1:0]              dead_line;
  logic [PREP:DIST][8:0]                     max_line;

  always_ff @(posedge clk) begin
    logic [8:0]            top  [CANDIDATES];
    logic [9:0]            among [CANDIDATES][CANDIDATES];
    logic [9:0]            below [CANDIDATES][LEAF_N];
    logic [CANDIDATES-1:0] wins;
    logic [8:0]            largest;

    for (int k = 0; k < CANDIDATES; k++) top[k] = candidate[MAX_STAGES-1][k];
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int j = 0; j < CANDIDATES; j++) among[k][j] = {1'b0, top[k]} - {1'b0, top[j]};
      for (int l = 0; l < LEAF_N; l++)
        below[k][l] = {1'b0, top[k]} - {1'b0, prep_exp[DIST-1][l]};
    end

    for (int k = 0; k < CANDIDATES; k++) begin
      wins[k] = 1'b1;
      for (int j = 0; j < CANDIDATES; j++)
        if (j < k)      wins[k] &= among[j][k][9];
        else if (j > k) wins[k] &= !among[k][j][9];
    end

    largest = '0;
    for (int k = 0; k < CANDIDATES; k++)
      if (wins[k]) largest |= top[k];
    max_line[DIST] <= largest;

    for (int l = 0; l < LEAF_N; l++) begin
      logic [9:0] difference;
      difference = '0;
      for (int k = 0; k < CANDIDATES; k++)
        if (wins[k]) difference |= below[k][l];
      distance_line[DIST][l] <= difference[SHIFT_W-1:0];
      dead_line[DIST][l]     <= prep_exp[DIST-1][l] == 0 || difference[9:SHIFT_W] != 0;
    end
  end

  for (genvar s = DIST; s < PREP; s++) begin : distance_delay
    always_ff @(posedge clk) begin
      distance_line[s+1] <= distance_line[s];
      dead_line[s+1]     <= dead_line[s];
      max_line[s+1]      <= max_line[s];
    end
  end

  logic [LEAF_N-1:0][SHIFT_W-1:0] distance;
  logic [LEAF_N-1:0]              dead;

  assign distance = distance_line[PREP];
  assign dead     = dead_line[PREP];

  // Alignment
  // Each magnitude is shifted right by its distance and the bits below the
  // window are dropped.
  logic [LEAF_N-1:0][ALIGN_W-1:0] leaf_value;
  logic [LEAF_N-1:0]  leaf_sign;
  logic [LEAF_N-1:0]  leaf_minus;
  logic               leaf_first, leaf_second;
  logic [1:0]         leaf_round;
  logic [TAG_W-1:0]   leaf_tag;
  logic [8:0]         leaf_max;
  logic [8:0]         align_max;

  assign align_max = max_line[PREP];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LEAF_N; l++) begin
      logic [ALIGN_W-1:0] vector;
      logic               minus;
      if (l < LANES)
        vector = {product_line[PREP][l < LANES ? l : 0], {GUARD{1'b0}}};
      else if (LONG != 0)
        vector = ALIGN_W'({1'b0, prep_pass[PREP][l - LANES], 43'd0});
      else if (PASS_OPERAND != 0)
        vector = ALIGN_W'({1'b0, prep_pass[PREP][l - LANES][35:18], 17'd0, {GUARD{1'b0}}});
      else
        vector = ALIGN_W'({prep_pass[PREP][l - LANES], {GUARD{1'b0}}});
      minus         = FLAT != 0 && l > 0 && prep_sign[PREP][l] != prep_sign[PREP][0];
      leaf_value[l] <= (dead[l] ? '0 : vector >> distance[l]) ^ {ALIGN_W{minus}};
      leaf_minus[l] <= minus;
    end
    leaf_sign  <= prep_sign[PREP];
    leaf_round <= prep_round[PREP];
    leaf_tag   <= prep_tag[PREP];
    leaf_max   <= align_max;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_first  <= 1'b0;
      leaf_second <= 1'b0;
    end else begin
      leaf_first  <= prep_first[PREP];
      leaf_second <= prep_second[PREP];
    end
  end

  // Adder tree
  // A node stands for (-1)^sign * value, with value in two's complement, so
  // two nodes combine with one add or subtract and no negation. Three or four
  // leaves of a single-beat unit are summed in one cycle instead, through
  // carry-save layers. For them the shift stage already inverts every leaf
  // whose sign differs from leaf 0 (leaf_minus), and the free carry bits of
  // the layers take the +1 of each negation.
  function automatic int nodes(input int level);
    int n = LEAF_N;
    for (int k = 0; k < level; k++) n = (n + 1) / 2;
    return n;
  endfunction

  logic               tree_sign   [LEVELS+1][LEAF_N];
  logic [SUM_W-1:0]   tree_value  [LEVELS+1][LEAF_N];
  logic               tree_first  [LEVELS+1];
  logic               tree_second [LEVELS+1];
  logic [1:0]         tree_round  [LEVELS+1];
  logic [TAG_W-1:0]   tree_tag    [LEVELS+1];
  logic [8:0]         tree_max    [LEVELS+1];

  always_comb begin
    for (int l = 0; l < LEAF_N; l++) begin
      tree_sign[0][l]  = leaf_sign[l];
      tree_value[0][l] = {{(SUM_W - ALIGN_W){leaf_minus[l]}}, leaf_value[l]};
    end
    tree_first[0]  = leaf_first;
    tree_second[0] = leaf_second;
    tree_round[0]  = leaf_round;
    tree_tag[0]    = leaf_tag;
    tree_max[0]    = leaf_max;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : tree
    if (FLAT != 0) begin : flat
      always_ff @(posedge clk) begin
        logic [SUM_W-1:0]  partial, carries, term;
        logic [SUM_W-2:0]  majority;
        partial = tree_value[0][0];
        carries = tree_value[0][1];
        for (int i = 2; i < LEAF_N; i++) begin
          term     = tree_value[0][i];
          majority = (partial[SUM_W-2:0] & carries[SUM_W-2:0]) | (partial[SUM_W-2:0] & term[SUM_W-2:0])
                     | (carries[SUM_W-2:0] & term[SUM_W-2:0]);
          partial  = partial ^ carries ^ term;
          carries  = {majority, leaf_minus[i-1]};
        end
        tree_sign[1][0]  <= tree_sign[0][0];
        tree_value[1][0] <= partial + carries + SUM_W'(leaf_minus[LEAF_N-1]);
        for (int i = 1; i < LEAF_N; i++) begin
          tree_sign[1][i]  <= 1'b0;
          tree_value[1][i] <= '0;
        end
      end
    end else begin : pairs
      always_ff @(posedge clk) begin
        for (int i = 0; i < nodes(level + 1); i++) begin
          if (2 * i + 1 < nodes(level)) begin
            tree_sign[level+1][i]  <= tree_sign[level][2*i];
            tree_value[level+1][i] <= tree_sign[level][2*i] == tree_sign[level][2*i+1]
                                      ? tree_value[level][2*i] + tree_value[level][2*i+1]
                                      : tree_value[level][2*i] - tree_value[level][2*i+1];
          end else begin
            tree_sign[level+1][i]  <= tree_sign[level][2*i];
            tree_value[level+1][i] <= tree_value[level][2*i];
          end
        end
        for (int i = nodes(level + 1); i < LEAF_N; i++) begin
          tree_sign[level+1][i]  <= 1'b0;
          tree_value[level+1][i] <= '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      tree_round[level+1] <= tree_round[level];
      tree_tag[level+1]   <= tree_tag[level];
      tree_max[level+1]   <= tree_max[level];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tree_first[level+1]  <= 1'b0;
        tree_second[level+1] <= 1'b0;
      end else begin
        tree_first[level+1]  <= tree_first[level];
        tree_second[level+1] <= tree_second[level];
      end
    end
  end

  // Beat combine
  logic               sum_valid;
  logic               sum_sign;
  logic [SUM_W-1:0]   sum_value;
  logic [1:0]         sum_round;
  logic [TAG_W-1:0]   sum_tag;
  logic [8:0]         sum_max;

  if (BEATS == 2) begin : combine
    // The first beat's root waits one cycle in the last tree register, and
    // the second beat's two top nodes are added to it directly with a
    // carry-save layer, so the row costs one cycle more than a single beat.
    // The second beat's own root is never used.
    logic               held_sign;
    logic [SUM_W-1:0]   held;
    logic [SUM_W-1:0]   left, right;
    logic               left_minus, right_minus;
    logic [SUM_W-1:0]   partial, carries;

    assign held_sign   = tree_sign[LEVELS][0];
    assign held        = tree_value[LEVELS][0];
    assign left_minus  = tree_second[LEVELS-1] && tree_sign[LEVELS-1][0] != held_sign;
    assign right_minus = tree_second[LEVELS-1] && tree_sign[LEVELS-1][1] != held_sign;
    assign left  = tree_second[LEVELS-1] ? tree_value[LEVELS-1][0] ^ {SUM_W{left_minus}}  : '0;
    assign right = tree_second[LEVELS-1] ? tree_value[LEVELS-1][1] ^ {SUM_W{right_minus}} : '0;
    assign partial = held ^ left ^ right;
    assign carries = {(held[SUM_W-2:0] & left[SUM_W-2:0]) | (held[SUM_W-2:0] & right[SUM_W-2:0])
                      | (left[SUM_W-2:0] & right[SUM_W-2:0]), left_minus};

    always_ff @(posedge clk) begin
      if (rst) sum_valid <= 1'b0;
      else     sum_valid <= tree_first[LEVELS];
      sum_sign  <= held_sign;
      sum_value <= partial + carries + SUM_W'(right_minus);
      sum_round <= tree_round[LEVELS];
      sum_tag   <= tree_tag[LEVELS];
      sum_max   <= tree_max[LEVELS];
    end
  end else begin : single
    logic unused_second;
    assign unused_second = tree_second[LEVELS];
    assign sum_valid = tree_first[LEVELS];
    assign sum_sign  = tree_sign[LEVELS][0];
    assign sum_value = tree_value[LEVELS][0];
    assign sum_round = tree_round[LEVELS];
    assign sum_tag   = tree_tag[LEVELS];
    assign sum_max   = tree_max[LEVELS];
  end

  // Magnitude and leading zeros
  // The leading zeros are counted on the sum with its sign bits flipped,
  // beside the negation rather than after it. For a negative sum that count
  // belongs to |S| - 1, which is one too large when |S| is a power of two.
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
  logic               mag_zero;
  logic               mag_negative;
  logic               mag_positive;
  logic [1:0]         mag_round;
  logic [TAG_W-1:0]   mag_tag;
  logic [8:0]         mag_max;

  always_ff @(posedge clk) begin
    logic [MAG_W-1:0] flipped;
    flipped = sum_value[MAG_W-1:0] ^ {MAG_W{sum_value[SUM_W-1]}};
    if (rst) mag_valid <= 1'b0;
    else     mag_valid <= sum_valid;
    mag_value    <= MAG_W'(sum_value[SUM_W-1] ? -sum_value : sum_value);
    mag_zeros    <= ZERO_W'(leading_zeros({flipped, 1'b1, (127 - MAG_W)'(0)}));
    mag_zero     <= sum_value == 0;
    mag_negative <= sum_sign ^ sum_value[SUM_W-1];
    mag_positive <= sum_value != 0 && !(sum_sign ^ sum_value[SUM_W-1]);
    mag_round    <= sum_round;
    mag_tag      <= sum_tag;
    mag_max      <= sum_max;
  end

  // Normalization
  // A shift one place too far moves the leading one into the extra top bit,
  // and every other bit is then zero. That case is passed on as norm_over and
  // adds one to the exponent, exactly like a rounding carry. The exponent is
  // formed for both outcomes, so that the last stage only selects.
  logic               norm_valid;
  logic [MAG_W-2:0]   norm_value;
  logic               norm_zero;
  logic               norm_negative;
  logic               norm_positive;
  logic               norm_over;
  logic [1:0]         norm_round;
  logic [TAG_W-1:0]   norm_tag;
  logic [7:0]         norm_exp, norm_exp_up;
  logic [1:0]         norm_flush;
  logic [1:0]         norm_overflow;

  always_ff @(posedge clk) begin
    logic signed [10:0] exponent;
    logic [MAG_W:0]     shifted;
    exponent = 11'(mag_max) + 11'(MAG_W - 1 - EXP_OFFSET) - 11'(mag_zeros);
    shifted  = {1'b0, mag_value} << mag_zeros;
    if (rst) norm_valid <= 1'b0;
    else     norm_valid <= mag_valid;
    norm_value       <= shifted[MAG_W-2:0];
    norm_over        <= shifted[MAG_W];
    norm_zero        <= mag_zero;
    norm_negative    <= mag_negative;
    norm_positive    <= mag_positive;
    norm_round       <= mag_round;
    norm_tag         <= mag_tag;
    norm_exp         <= exponent[7:0];
    norm_exp_up      <= exponent[7:0] + 8'd1;
    norm_flush[0]    <= exponent <= 0;
    norm_flush[1]    <= exponent <= -1;
    norm_overflow[0] <= exponent >= 255;
    norm_overflow[1] <= exponent >= 254;
  end

  // Rounding
  // We add the guard bit first and clear the last kept bit on an exact tie,
  // which is round to nearest even with the sticky OR off the carry path. The
  // carry out of the significand is taken as the guard bit with all kept bits
  // set, beside the increment, so the exponent and the decision to clear the
  // output do not wait for the carry chain.
  logic [34:0]       top;
  logic [MAG_W-37:0] below;
  logic              guard, sticky, full;
  logic [34:0]       rounded;
  logic [34:0]       fraction;
  logic              carry;
  logic              flush, overflow;

  assign top   = norm_value[MAG_W-2 -: 35];
  assign below = norm_value[MAG_W-37:0];

  always_comb begin
    case (norm_round)
      2'd1: begin
        guard   = top[17];
        sticky  = |top[16:0] || |below;
        full    = &top[34:18];
        rounded = {top[34:18], 18'd0} + {16'd0, guard, 18'd0};
      end
      2'd2: begin
        guard   = top[11];
        sticky  = |top[10:0] || |below;
        full    = &top[34:12];
        rounded = {top[34:12], 12'd0} + {22'd0, guard, 12'd0};
      end
      default: begin
        guard   = below[MAG_W-37];
        sticky  = |below[MAG_W-38:0];
        full    = &top;
        rounded = top + {34'd0, guard};
      end
    endcase
    fraction = rounded;
    if (guard && !sticky)
      case (norm_round)
        2'd1:    fraction[18] = 1'b0;
        2'd2:    fraction[12] = 1'b0;
        default: fraction[0]  = 1'b0;
      endcase
    carry    = guard && full || norm_over;
    flush    = norm_flush[carry];
    overflow = norm_overflow[carry];
  end

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= norm_valid;
    out_tag      <= norm_tag;
    out_positive <= norm_positive;
    if (norm_round == 2'd0 || norm_zero || flush || overflow)
      out_value <= '0;
    else
      out_value <= {norm_negative, carry ? norm_exp_up : norm_exp, fraction};
    out_overflow <= norm_round != 2'd0 && !norm_zero && overflow;
  end

  // Sign of the exact sum
  assign sign_valid    = out_valid;
  assign sign_tag      = out_tag;
  assign sign_positive = out_positive;

endmodule
