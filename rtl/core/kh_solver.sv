// Interface solve of one core. Every sum of the solve (G and R assembly,
// residual, minors, determinants, scale and the VADDs of w, wp and the history
// terms) runs on one long FDP unit, and an issue stage gives it whichever
// operation has all its inputs, in a fixed priority order. Pass-through
// terms enter as products with 1.0, which are exact. The factors sit in small
// LUT RAMs laid out by unit slot, so a slot selects among a few RAM outputs.
module kh_solver
    import kh_core_pkg::*;
(
    input  logic clk,
    input  logic rst,

    input  logic [2:0] m,
    input  logic [3:0] lane_enable,
    input  logic [12:0] gterm [16],
    input  logic [31:0] tie [16],

    input  logic go,
    input  logic lanes_final,
    input  logic [5:0] lane_state [4],
    input  logic j_open,

    // table reads through the lanes
    output logic [3:0] srd_req,
    output logic [5:0] srd_state [4],
    output logic [5:0] srd_word,
    output logic [4:0] srd_tag,
    output logic srd_done,
    input  logic [3:0] srd_valid,
    input  logic [4:0] srd_tag_in [4],
    input  logic [31:0] srd_coef [4],

    // values of the previous step
    output logic [4:0] j_raddr,
    input  word_t j_rdata,
    output logic [2:0] u_raddr,
    input  word_t u_rdata,
    input  word_t w_now [4],

    // history increments from the lanes
    input  logic [7:0] dj_pending [4],
    output logic [2:0] dj_sel [4],
    output logic [3:0] dj_take,
    input  word_t dj_value [4],

    // results of this step
    output word_t w_next [4],
    output logic [25:0] wnew_op [4],
    output logic [25:0] dw_next [4],
    output logic [25:0] wp_next [4],
    output logic [3:0] wp_overflow,
    output logic dw_ready,
    output logic wnew_ready,
    output logic j_valid,
    output logic [4:0] j_index,
    output word_t j_value,
    output logic [25:0] j_op,
    output logic j_op_overflow,
    output logic busy,

    output logic res_valid,
    output logic [5:0] res_index,
    output word_t res_value,

    output logic fault_det,
    output logic fault_overflow,
    output logic early_overflow
);
    localparam logic [31:0] ONE = 32'h3f80_0000;
    localparam word_t ONE_VALUE = {1'b0, 8'd127, 35'd0};

    // Minor column pairs, the G pairs first
    localparam logic [2:0] PAIR_A [10] = '{3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd2, 3'd0, 3'd1, 3'd2, 3'd3};
    localparam logic [2:0] PAIR_B [10] = '{3'd1, 3'd2, 3'd3, 3'd2, 3'd3, 3'd3, 3'd4, 3'd4, 3'd4, 3'd4};

    function automatic logic [3:0] pair_of(input int a, input int b);
        for (int p = 0; p < 10; p++) if (int'(PAIR_A[p]) == a && int'(PAIR_B[p]) == b) return 4'(p);
        return 4'd0;
    endfunction

    // Determinant d takes columns 0 to 3 (d = 0) or all but column d - 1
    function automatic int det_column(input int d, input int i);
        int k;
        k = 0;
        for (int c = 0; c < 5; c++) begin
            if (d == 0 && c == 4) continue;
            if (d > 0 && c == d - 1) continue;
            if (k == i) return c;
            k++;
        end
        return 0;
    endfunction

    // Laplace term t of a determinant: M01 of its columns I, J and M23 of K, L
    localparam int TERM_I [6] = '{0, 0, 0, 1, 1, 2};
    localparam int TERM_J [6] = '{1, 2, 3, 2, 3, 3};
    localparam int TERM_K [6] = '{2, 1, 1, 0, 0, 0};
    localparam int TERM_L [6] = '{3, 3, 2, 3, 2, 1};
    localparam logic [5:0] TERM_NEG = 6'b010010;

    function automatic logic [3:0] det_pair01(input int d, input logic [2:0] t);
        return pair_of(det_column(d, TERM_I[t]), det_column(d, TERM_J[t]));
    endfunction

    function automatic logic [3:0] det_pair23(input int d, input logic [2:0] t);
        return pair_of(det_column(d, TERM_K[t]), det_column(d, TERM_L[t]));
    endfunction

    function automatic word_t negate(input word_t x);
        return {~x[43], x[42:0]};
    endfunction

    function automatic logic [3:0] lane_mask(input logic [2:0] count);
        return 4'((5'd1 << count) - 5'd1);
    endfunction

    // Long unit operations, named by the top bits of the tag
    typedef enum logic [3:0] {
        K_SHARE = 4'd0, K_BOTH = 4'd1, K_GSUM = 4'd2, K_RESIDUAL = 4'd3,
        K_M01 = 4'd4, K_M23 = 4'd5, K_DET = 4'd6, K_SCALE = 4'd7,
        K_W = 4'd8, K_WP = 4'd9, K_J = 4'd10
    } kind_t;

    // Scheduled operations, in groups of one kind and consecutive indices
    // given in priority order
    localparam int GROUPS = 9;
    localparam int OPS = 49;
    localparam kind_t GROUP_KIND [GROUPS] = '{K_GSUM, K_RESIDUAL, K_M01, K_M23, K_M23, K_M01, K_DET, K_DET, K_SCALE};
    localparam int GROUP_FIRST [GROUPS] = '{0, 0, 0, 0, 6, 6, 0, 1, 0};
    localparam int GROUP_SIZE [GROUPS] = '{16, 4, 6, 6, 4, 4, 1, 4, 4};

    function automatic logic [7:0] op_code(input int i);
        int base;
        base = 0;
        for (int g = 0; g < GROUPS; g++) begin
            if (i < base + GROUP_SIZE[g]) return {GROUP_KIND[g], 4'(GROUP_FIRST[g] + i - base)};
            base += GROUP_SIZE[g];
        end
        return '0;
    endfunction

    // Configuration of the step
    logic [15:0] gt_valid;
    logic [15:0] in_range;
    logic [15:0] tie_used;
    always_comb begin
        for (int t = 0; t < 16; t++) begin
            gt_valid[t] = gterm[t][0] && lane_enable[gterm[t][2:1]];
            in_range[t] = 3'(t / 4) < m && 3'(t % 4) < m;
            tie_used[t] = tie[t][30:23] != 8'd0;
        end
    end

    // With m of 2 or less, rows and columns 2 and 3 hold an identity block and
    // r2 = r3 = 0, so M23(2,3) is 1.0 and every other minor of rows 2 and 3 is
    // zero. Each determinant then has a single nonzero Laplace term, a minor
    // times 1.0, which the long product keeps exact. We issue only M01(0,1),
    // M01(0,4) and M01(1,4) and take them as det G, N1 and N0. N2 and N3 are
    // zero and never read.
    logic low_order;
    assign low_order = m <= 3'd2;

    function automatic logic skipped_low_order(input kind_t kind, input int index);
        if (kind == K_M23 || kind == K_DET) return 1'b1;
        return kind == K_M01 && index != 0 && index != 6 && index != 7;
    endfunction

    // With m = 3, row and column 3 are identity and r3 = 0, so M01 of every
    // pair with column 3 is zero, and so is M23 of every pair without it. N3
    // is then zero too. Each other determinant has only three nonzero Laplace
    // terms: 0, 1 and 3 for det G, and 0, 2 and 4 for N0 to N2, where term 4
    // moves into the slot of term 1, which has the same sign. Every
    // determinant then fits in one beat. The skipped minors are never written
    // and may hold values from a step with another m, so the zero slot is
    // cleared instead of read.
    logic third_order;
    assign third_order = m == 3'd3;

    function automatic logic skipped_third_order(input kind_t kind, input int index);
        if (kind == K_M01) return index == 2 || index == 4 || index == 5 || index == 9;
        if (kind == K_M23) return index == 0 || index == 1 || index == 3 || index == 6 || index == 7 || index == 8;
        return kind == K_DET && index == 4;
    endfunction

    logic stepping;
    always_ff @(posedge clk) begin
        if (go) stepping <= 1'b1;
        if (rst) stepping <= 1'b0;
    end

    // Scoreboard
    logic [15:0] g_ok, share_ok, coef_ok, value_ok;
    logic [3:0] res_ok, n_ok;
    logic [19:0] minor_ok;
    logic rcp_ok;
    logic [3:0] dw_done, w_done, wp_done;
    logic [OPS-1:0] taken;

    logic [15:0] g_ok_next, share_ok_next, coef_ok_next, value_ok_next;
    logic [3:0] res_ok_next, n_ok_next;
    logic [19:0] minor_ok_next;
    logic rcp_ok_next;

    // G and R sums follow the returned words in read order
    logic [4:0] sum_count;
    logic [1:0] sum_r, sum_c;
    logic [15:0] gsum_wait;

    // Table reads: G words of every lane in row order, then the g-term words.
    // A g-term word lands where a G word of row 0 was, so the g-term reads
    // wait until every sum of row 0 has left the issue stage.
    logic reading_g, reading_terms;
    logic [4:0] read_count;
    logic [1:0] read_r, read_c;
    logic [15:0] coef_left;
    logic [3:0] coef_pick;
    logic coef_any;
    logic [4:0] g_words;
    always_comb begin
        case (m)
            3'd1: g_words = 5'd1;
            3'd2: g_words = 5'd4;
            3'd3: g_words = 5'd9;
            default: g_words = 5'd16;
        endcase
    end

    always_comb begin
        coef_any = |coef_left;
        coef_pick = '0;
        for (int t = 15; t >= 0; t--) if (coef_left[t]) coef_pick = 4'(t);
    end

    // The g-terms of a row that sit in the slot of their own lane and read
    // the same word go in one read, one word from each of their lanes
    function automatic logic grouped(input logic [3:0] t);
        return gterm[t][2:1] == t[1:0];
    endfunction

    logic [3:0] coef_group;
    always_comb begin
        for (int k = 0; k < 4; k++)
            coef_group[k] = coef_left[{coef_pick[3:2], 2'(k)}] && grouped({coef_pick[3:2], 2'(k)})
                            && gterm[{coef_pick[3:2], 2'(k)}][8:3] == gterm[coef_pick][8:3];
        if (!grouped(coef_pick)) coef_group = '0;
    end

    assign reading_g = stepping && !srd_done && (lanes_final || read_count != '0) && read_count != g_words;
    assign reading_terms = stepping && !srd_done && read_count == g_words && sum_count >= 5'(m)
                           && gsum_wait[3:0] == '0;

    always_comb begin
        srd_req = '0;
        srd_word = {1'b0, read_count};
        srd_tag = {1'b0, read_r, read_c};
        for (int k = 0; k < 4; k++) srd_state[k] = lane_state[k];
        if (reading_g) begin
            srd_req = 4'b1111;
        end else if (reading_terms && coef_any) begin
            srd_req = coef_group;
            srd_req[gterm[coef_pick][2:1]] = 1'b1;
            srd_word = gterm[coef_pick][8:3];
            srd_tag = {1'b1, coef_pick};
        end
    end

    always_ff @(posedge clk) begin
        if (reading_g) begin
            read_count <= read_count + 5'd1;
            if (read_c == 2'(m - 3'd1)) begin
                read_c <= '0;
                read_r <= read_r + 2'd1;
            end else begin
                read_c <= read_c + 2'd1;
            end
        end
        if (reading_terms) begin
            if (coef_any) begin
                coef_left[coef_pick] <= 1'b0;
                for (int k = 0; k < 4; k++) if (coef_group[k]) coef_left[{coef_pick[3:2], 2'(k)}] <= 1'b0;
            end
            else srd_done <= 1'b1;
        end
        if (go) begin
            read_count <= '0;
            read_r <= '0;
            read_c <= '0;
            srd_done <= 1'b0;
            coef_left <= gt_valid;
        end
        if (rst) begin
            srd_done <= 1'b0;
            read_count <= '0;
        end
    end

    // Returned words. A G read returns from every lane in the same cycle, and
    // a return with no G read of ours outstanding belongs to the CRC scan.
    logic g_back, term_back, term_group;
    logic [3:0] term_index;
    logic [31:0] term_coef;
    logic [4:0] g_arrived;
    assign g_back = srd_valid[0] && !srd_tag_in[0][4] && g_arrived != read_count;

    always_comb begin
        term_back = 1'b0;
        term_index = '0;
        term_coef = '0;
        for (int k = 0; k < 4; k++) begin
            if (srd_valid[k] && srd_tag_in[k][4]) begin
                term_back = 1'b1;
                term_index = srd_tag_in[k][3:0];
                term_coef = srd_coef[k];
            end
        end
    end

    assign term_group = grouped(term_index);

    always_ff @(posedge clk) begin
        if (g_back) g_arrived <= g_arrived + 5'd1;
        if (go || rst) g_arrived <= '0;
    end

    // Free slot of each entry for its tie term. A zero word drops out of the
    // sum, so when a lane's word is zero (or the lane is disabled) the tie term
    // takes its slot and the G sum fits in one beat.
    logic [15:0] tie_fits;
    logic [1:0] tie_slot [16];
    always_ff @(posedge clk) begin
        if (g_back) begin
            tie_fits[srd_tag_in[0][3:0]] <= 1'b0;
            for (int t = 3; t >= 0; t--) begin
                if ((srd_coef[t][30:23] & {8{lane_enable[t]}}) == 8'd0) begin
                    tie_fits[srd_tag_in[0][3:0]] <= 1'b1;
                    tie_slot[srd_tag_in[0][3:0]] <= 2'(t);
                end
            end
        end
    end

    // Values of the g-terms, one a cycle from the cycle after go
    logic [15:0] value_left;
    logic [3:0] value_pick;
    logic value_any;
    logic [4:0] j_pick;
    always_comb begin
        value_any = |value_left;
        value_pick = '0;
        for (int t = 15; t >= 0; t--) if (value_left[t]) value_pick = 4'(t);
    end

    assign j_raddr = value_any ? {gterm[value_pick][2:1], gterm[value_pick][11:9]} : j_pick;
    assign u_raddr = gterm[value_pick][11:9];

    always_ff @(posedge clk) begin
        if (value_any) value_left[value_pick] <= 1'b0;
        if (go) value_left <= gt_valid;
        if (rst) value_left <= '0;
    end

    // Long unit results
    logic l_valid, l_ready;
    kind_t issue_kind;
    logic [4:0] issue_index;
    logic l_out_valid, l_out_overflow;
    /* verilator lint_off UNUSEDSIGNAL */
    logic l_out_positive;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0] l_out_tag;
    word_t l_out_value;
    kind_t out_kind;
    logic [4:0] out_index;
    logic [26:0] out_rounded;
    assign out_kind = kind_t'(l_out_tag[8:5]);
    assign out_index = l_out_tag[4:0];
    assign out_rounded = rne18(l_out_value);

    // Long unit returns one cycle ahead. The unit does not export its latency,
    // so we time the first row after reset and tap a delay line of the issued
    // tags one cycle short of it. Until then nothing is predicted.
    logic [6:0] flight [16];
    logic [4:0] latency, latency_count;
    logic latency_known, latency_timing;
    logic soon_valid;
    kind_t soon_kind;
    logic [1:0] soon_index;
    logic [3:0] soon_tap;
    assign soon_tap = 4'(latency - 5'd2);
    assign soon_valid = latency_known && flight[soon_tap][6];
    assign soon_kind = kind_t'(flight[soon_tap][5:2]);
    assign soon_index = flight[soon_tap][1:0];

    always_ff @(posedge clk) begin
        flight[0] <= {l_valid && l_ready, issue_kind, issue_index[1:0]};
        for (int i = 1; i < 16; i++) flight[i] <= flight[i - 1];
        latency_count <= latency_count + 5'd1;
        if (l_valid && l_ready && !latency_timing && !latency_known) begin
            latency_timing <= 1'b1;
            latency_count <= 5'd1;
        end
        if (latency_timing && l_out_valid) begin
            latency_timing <= 1'b0;
            latency_known <= 1'b1;
            latency <= latency_count;
        end
        if (rst) begin
            for (int i = 0; i < 16; i++) flight[i][6] <= 1'b0;
            latency_known <= 1'b0;
            latency_timing <= 1'b0;
        end
    end

    logic minor_as_det, minor_as_numerator;
    logic [3:0] numerator_slot;
    assign minor_as_det = low_order && l_out_valid && out_kind == K_M01 && out_index == 5'd0;
    assign minor_as_numerator = low_order && l_out_valid && out_kind == K_M01 && (out_index == 5'd6 || out_index == 5'd7);
    assign numerator_slot = out_kind == K_M01 ? (out_index[0] ? 4'd1 : 4'd2) : out_index[3:0];

    // Identity rows and columns of G and zero residuals for rows from m up,
    // written while the long unit returns nothing
    logic [19:0] fill_left;
    logic [4:0] fill_pick;
    logic fill_any, fill_write;
    always_comb begin
        fill_any = |fill_left;
        fill_pick = '0;
        for (int i = 19; i >= 0; i--) if (fill_left[i]) fill_pick = 5'(i);
    end
    assign fill_write = fill_any && !l_out_valid;

    always_ff @(posedge clk) begin
        if (fill_write) fill_left[fill_pick] <= 1'b0;
        if (go) begin
            for (int e = 0; e < 16; e++) fill_left[e] <= !in_range[e];
            for (int r = 0; r < 4; r++) fill_left[16 + r] <= 3'(r) >= m;
        end
        if (rst) fill_left <= '0;
    end

    // Issue register of the long unit
    logic op_valid;
    kind_t op_kind;
    logic [3:0] op_index;

    // Factor RAMs. Each is written from one stream (lane words, g-term values
    // or long unit results) and read by one slot of the long unit.
    //   slot RAM t      G word of lane t at entry rc, g-term coefficient t of row r at r
    //   M01 RAM t       minors of rows 0 and 1 at pair p, numerator c at 10 + c (t = 0),
    //                   R of column 0 or 1 at 12 + r (t = 4, 5)
    //   M23 RAM         minors of rows 2 and 3 at pair p, residual r at 10 + r
    //   G RAM           G at rc, one copy per minor factor
    //   share RAM       R of column 2 or 3 at r
    //   value RAM       value of g-term t of row r at rt
    logic [1:0] op_top, op_bottom;
    logic [1:0] op_a;
    logic [2:0] op_b;
    logic op_sum, op_minor, op_residual;
    assign op_sum = op_kind == K_SHARE || op_kind == K_BOTH || op_kind == K_GSUM;
    assign op_minor = op_kind == K_M01 || op_kind == K_M23;
    assign op_residual = op_kind == K_RESIDUAL;
    assign op_top = op_kind == K_M23 ? 2'd2 : 2'd0;
    assign op_bottom = op_top + 2'd1;
    assign op_a = PAIR_A[op_index][1:0];
    assign op_b = PAIR_B[op_index];

    logic [31:0] slot_out [4];
    word_t m01_out [6], m23_out [6];
    logic [3:0] slot_addr, m01_addr [6], m23_addr [6];
    logic [31:0] share_out [2];
    word_t value_out [4];
    assign slot_addr = op_sum ? op_index : {2'b00, op_index[1:0]};

    always_comb begin
        for (int t = 0; t < 6; t++) begin
            m01_addr[t] = '0;
            m23_addr[t] = '0;
            for (int d = 0; d < 5; d++) begin
                if (op_index == 4'(d)) begin
                    m01_addr[t] = det_pair01(d, 3'(t == 1 && third_order && d != 0 ? 4 : t));
                    m23_addr[t] = det_pair23(d, 3'(t == 1 && third_order && d != 0 ? 4 : t));
                end
            end
        end
        if (op_kind == K_SCALE) m01_addr[0] = 4'd10 + op_index;
        if (op_residual) begin
            m01_addr[4] = 4'd12 + op_index;
            m01_addr[5] = 4'd12 + op_index;
        end
        if (op_minor) begin
            m23_addr[0] = 4'd10 + 4'(op_bottom);
            m23_addr[1] = 4'd10 + 4'(op_top);
        end
    end

    // Every RAM has a single write port, with its address and data chosen
    // ahead of it, so that synthesis maps it to LUT RAM
    logic share_back;
    assign share_back = l_out_valid && (out_kind == K_SHARE || out_kind == K_BOTH);

    for (genvar t = 0; t < 4; t++) begin : slot
        logic [31:0] mem [16];
        logic write;
        logic [3:0] address;
        logic [31:0] data;
        assign write = g_back || (term_back && (term_group ? srd_valid[t] : term_index[1:0] == 2'(t)));
        assign address = g_back ? srd_tag_in[0][3:0] : {2'b00, term_index[3:2]};
        // A disabled lane holds no share of G
        assign data = g_back ? {srd_coef[t][31], srd_coef[t][30:23] & {8{lane_enable[t]}}, srd_coef[t][22:0]}
                    : term_group ? srd_coef[t] : term_coef;
        always_ff @(posedge clk) if (write) mem[address] <= data;
        assign slot_out[t] = mem[slot_addr];
    end

    for (genvar t = 0; t < 6; t++) begin : minor_a
        word_t mem [16];
        logic write;
        logic [3:0] address;
        word_t data;
        always_comb begin
            write = l_out_valid && out_kind == K_M01;
            address = out_index[3:0];
            data = l_out_value;
            if (t == 0 && ((l_out_valid && out_kind == K_DET && out_index != '0) || minor_as_numerator)) begin
                // Numerator c as an operand, with the sign of column c
                write = 1'b1;
                address = 4'd9 + numerator_slot;
                data = {out_rounded[25] ^ numerator_slot[0], out_rounded[24:0], 18'd0};
            end
            if (t >= 4 && share_back && out_index[1:0] == 2'(t - 4)) begin
                write = 1'b1;
                address = {2'b11, out_index[3:2]};
            end
        end
        always_ff @(posedge clk) if (write) mem[address] <= data;
        assign m01_out[t] = mem[m01_addr[t]];
    end

    word_t m23_ram [16];
    logic m23_write;
    logic [3:0] m23_address;
    assign m23_write = (l_out_valid && (out_kind == K_M23 || out_kind == K_RESIDUAL)) || (!l_out_valid && fill_write && fill_pick[4]);
    assign m23_address = !l_out_valid ? 4'd10 + 4'(fill_pick[1:0]) : out_kind == K_M23 ? out_index[3:0] : 4'd10 + out_index[3:0];
    always_ff @(posedge clk) if (m23_write) m23_ram[m23_address] <= l_out_valid ? l_out_value : '0;

    logic [31:0] g_ram [16];
    logic g_write;
    logic [3:0] g_address;
    assign g_write = (l_out_valid && (out_kind == K_BOTH || out_kind == K_GSUM)) || (!l_out_valid && fill_write && !fill_pick[4]);
    assign g_address = l_out_valid ? out_index[3:0] : fill_pick[3:0];
    always_ff @(posedge clk)
        if (g_write) g_ram[g_address] <= l_out_valid ? l_out_value[43:12] : fill_pick[3:2] == fill_pick[1:0] ? ONE : 32'd0;

    logic [31:0] share_ram [2][4];
    always_ff @(posedge clk) begin
        if (share_back && out_index[1]) share_ram[out_index[0]][out_index[3:2]] <= l_out_value[43:12];
    end

    word_t value_ram [16];
    always_ff @(posedge clk) begin
        if (value_any) value_ram[value_pick] <= gterm[value_pick][12] ? u_rdata : j_rdata;
    end

    always_comb begin
        for (int t = 0; t < 6; t++) m23_out[t] = m23_ram[m23_addr[t]];
        for (int t = 0; t < 4; t++) value_out[t] = value_ram[{op_index[1:0], 2'(t)}];
        for (int c = 0; c < 2; c++) share_out[c] = share_ram[c][op_index[1:0]];
    end

    // Scoreboard updates, seen by the issue stage in the same cycle so that an
    // operation can issue in the cycle after its last input returns
    logic recip_out_valid, recip_out_overflow, recip_out_probe, recip_back, rcp_soon;
    logic [25:0] rcp, rcp_now;
    always_comb begin
        g_ok_next = g_ok;
        share_ok_next = share_ok;
        coef_ok_next = coef_ok;
        value_ok_next = value_ok;
        res_ok_next = res_ok;
        n_ok_next = n_ok;
        minor_ok_next = minor_ok;
        rcp_ok_next = rcp_ok || recip_back;
        if (l_out_valid) begin
            case (out_kind)
                K_SHARE: share_ok_next[out_index[3:0]] = 1'b1;
                K_BOTH: begin
                    share_ok_next[out_index[3:0]] = 1'b1;
                    g_ok_next[out_index[3:0]] = 1'b1;
                end
                K_GSUM: g_ok_next[out_index[3:0]] = 1'b1;
                K_RESIDUAL: res_ok_next[out_index[1:0]] = 1'b1;
                K_M01: begin
                    minor_ok_next[out_index] = 1'b1;
                    if (minor_as_numerator) n_ok_next[2'(numerator_slot - 4'd1)] = 1'b1;
                end
                K_M23: minor_ok_next[5'd10 + out_index] = 1'b1;
                K_DET: if (out_index != '0) n_ok_next[2'(out_index - 5'd1)] = 1'b1;
                default: ;
            endcase
        end else if (fill_write) begin
            if (fill_pick[4]) res_ok_next[fill_pick[1:0]] = 1'b1;
            else g_ok_next[fill_pick[3:0]] = 1'b1;
        end
        if (term_back) begin
            coef_ok_next[term_index] = 1'b1;
            for (int k = 0; k < 4; k++) if (term_group && srd_valid[k]) coef_ok_next[{term_index[3:2], 2'(k)}] = 1'b1;
        end
        if (value_any) value_ok_next[value_pick] = 1'b1;
    end

    // dw and w in by the next cycle, when the VADD that is issued now reads
    // them through a bypass. A numerator gets no bypass, because its RNE18
    // behind the long unit's output would then feed the unit's input.
    logic [3:0] dw_soon, w_soon;
    always_comb begin
        dw_soon = '0;
        w_soon = '0;
        if (soon_valid) begin
            case (soon_kind)
                K_SCALE: dw_soon[soon_index] = 1'b1;
                K_W: w_soon[soon_index] = 1'b1;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        g_ok <= g_ok_next;
        share_ok <= share_ok_next;
        coef_ok <= coef_ok_next;
        value_ok <= value_ok_next;
        res_ok <= res_ok_next;
        n_ok <= n_ok_next;
        minor_ok <= minor_ok_next;
        rcp_ok <= rcp_ok_next;
        if (go) begin
            g_ok <= '0;
            share_ok <= ~in_range;
            coef_ok <= ~gt_valid;
            value_ok <= ~gt_valid;
            res_ok <= '0;
            // Skipped minors and numerators count as done
            n_ok <= low_order ? 4'b1100 : third_order ? 4'b1000 : 4'b0000;
            minor_ok <= low_order ? 20'hfff3e : third_order ? 20'h72e34 : 20'h00000;
            rcp_ok <= 1'b0;
        end
    end

    // Readiness of the scheduled operations
    function automatic logic minor_ready(input int q, input logic [3:0] p, input logic [15:0] g, input logic [3:0] res);
        int top, bottom, a, b;
        top = 2 * q;
        bottom = 2 * q + 1;
        a = int'(PAIR_A[p]);
        b = int'(PAIR_B[p]);
        if (b == 4) return g[4 * top + a] && g[4 * bottom + a] && res[top] && res[bottom];
        return g[4 * top + a] && g[4 * bottom + a] && g[4 * top + b] && g[4 * bottom + b];
    endfunction

    logic [3:0] share_row_ok, term_row_ok;
    logic [OPS-1:0] ready;
    always_comb begin
        for (int r = 0; r < 4; r++) begin
            share_row_ok[r] = &share_ok_next[4 * r +: 4];
            term_row_ok[r] = &coef_ok_next[4 * r +: 4] && &value_ok_next[4 * r +: 4];
        end
        for (int i = 0; i < OPS; i++) begin
            logic [7:0] code;
            int index;
            code = op_code(i);
            index = int'(code[3:0]);
            case (kind_t'(code[7:4]))
                K_RESIDUAL: ready[i] = share_row_ok[index] && term_row_ok[index];
                K_M01: ready[i] = minor_ready(0, 4'(index), g_ok_next, res_ok_next);
                K_M23: ready[i] = minor_ready(1, 4'(index), g_ok_next, res_ok_next);
                K_DET: begin
                    ready[i] = 1'b1;
                    for (int t = 0; t < 6; t++)
                        ready[i] &= minor_ok_next[int'(det_pair01(index, 3'(t)))] && minor_ok_next[10 + int'(det_pair23(index, 3'(t)))];
                end
                K_GSUM: ready[i] = gsum_wait[index];
                default: ready[i] = n_ok_next[index] && (rcp_ok_next || rcp_soon);
            endcase
        end
    end

    // VADDs of w as soon as dw is in, then of wp
    logic [3:0] w_sent, wp_sent;
    logic [3:0] dw_seen, w_seen;
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            dw_seen[c] = dw_done[c] || (l_out_valid && out_kind == K_SCALE && out_index[1:0] == 2'(c)) || dw_soon[c];
            w_seen[c] = w_done[c] || (l_out_valid && out_kind == K_W && out_index[1:0] == 2'(c)) || w_soon[c];
        end
    end
    logic [1:0] w_pick, wp_pick;
    logic w_any, wp_any;
    always_comb begin
        w_any = 1'b0;
        wp_any = 1'b0;
        w_pick = '0;
        wp_pick = '0;
        for (int c = 3; c >= 0; c--) begin
            if (dw_seen[c] && !w_done[c] && !w_sent[c] && 3'(c) < m) begin
                w_any = 1'b1;
                w_pick = 2'(c);
            end
            if (w_seen[c] && !wp_done[c] && !wp_sent[c] && 3'(c) < m) begin
                wp_any = 1'b1;
                wp_pick = 2'(c);
            end
        end
    end

    // Issue selection: sums of returned words first, then w, then the
    // scheduled operations in priority order, then wp
    logic op_fire;
    logic sum_ready;
    logic [3:0] sum_entry;
    logic [OPS-1:0] candidates, pick;
    logic [7:0] pick_code;
    logic pick_any;
    assign op_fire = op_valid && l_ready;
    assign sum_entry = {sum_r, sum_c};
    assign sum_ready = stepping && sum_count < g_arrived + 5'(g_back);
    assign candidates = ready & ~taken;

    // The first candidate as one bit, and its code by an OR of constants
    assign pick_any = |candidates;
    assign pick = candidates & (~candidates + 1'b1);
    always_comb begin
        pick_code = '0;
        for (int i = 0; i < OPS; i++) if (pick[i]) pick_code |= op_code(i);
    end

    always_ff @(posedge clk) begin
        if (!op_valid || op_fire) begin
            op_valid <= 1'b0;
            if (sum_ready) begin
                // An entry with a tie term sums R alone here and G later
                op_valid <= 1'b1;
                op_index <= sum_entry;
                op_kind <= tie_used[sum_entry] ? K_SHARE : K_BOTH;
                gsum_wait[sum_entry] <= tie_used[sum_entry];
                sum_count <= sum_count + 5'd1;
                if (sum_c == 2'(m - 3'd1)) begin
                    sum_c <= '0;
                    sum_r <= sum_r + 2'd1;
                end else begin
                    sum_c <= sum_c + 2'd1;
                end
            end else if (w_any) begin
                op_valid <= 1'b1;
                op_kind <= K_W;
                op_index <= {2'b00, w_pick};
                w_sent[w_pick] <= 1'b1;
            end else if (pick_any) begin
                op_valid <= 1'b1;
                op_kind <= kind_t'(pick_code[7:4]);
                op_index <= pick_code[3:0];
                taken <= taken | pick;
                if (kind_t'(pick_code[7:4]) == K_GSUM) gsum_wait[pick_code[3:0]] <= 1'b0;
            end else if (wp_any) begin
                op_valid <= 1'b1;
                op_kind <= K_WP;
                op_index <= {2'b00, wp_pick};
                wp_sent[wp_pick] <= 1'b1;
            end
        end
        if (go) begin
            op_valid <= 1'b0;
            sum_count <= '0;
            sum_r <= '0;
            sum_c <= '0;
            gsum_wait <= '0;
            w_sent <= '0;
            wp_sent <= '0;
            for (int i = 0; i < OPS; i++) begin
                logic [7:0] code;
                code = op_code(i);
                taken[i] <= ((kind_t'(code[7:4]) == K_RESIDUAL || kind_t'(code[7:4]) == K_SCALE) && 3'(code[3:0]) >= m)
                            || (kind_t'(code[7:4]) == K_GSUM && !(tie_used[code[3:0]] && in_range[code[3:0]]))
                            || (low_order && skipped_low_order(kind_t'(code[7:4]), int'(code[3:0])))
                            || (third_order && skipped_third_order(kind_t'(code[7:4]), int'(code[3:0])));
            end
        end
        if (rst) begin
            op_valid <= 1'b0;
            taken <= '1;
            w_sent <= '0;
            wp_sent <= '0;
        end
    end

    // History VADDs go straight to the unit when the issue register is empty,
    // because the lane's increment and the j read follow dj_sel
    logic j_any, j_fire;
    logic [1:0] j_lane;
    always_comb begin
        j_any = 1'b0;
        j_lane = '0;
        for (int k = 3; k >= 0; k--) begin
            dj_sel[k] = '0;
            for (int h = 7; h >= 0; h--) if (dj_pending[k][h]) dj_sel[k] = 3'(h);
            if (dj_pending[k] != '0) begin
                j_any = 1'b1;
                j_lane = 2'(k);
            end
        end
    end
    assign j_pick = {j_lane, dj_sel[j_lane]};
    assign j_fire = j_any && !value_any && j_open && !op_valid && l_ready;

    always_comb begin
        dj_take = '0;
        dj_take[j_lane] = j_fire;
    end

    // Factors of the issued operation
    logic issue_vadd;
    assign issue_kind = j_fire ? K_J : op_kind;
    assign issue_index = j_fire ? j_pick : {1'b0, op_index};
    assign issue_vadd = j_fire || op_kind == K_W || op_kind == K_WP;

    word_t g_top_a, g_bottom_b, g_cross, g_bottom_a;
    assign g_top_a = coef_word(g_ram[{op_top, op_a}]);
    assign g_bottom_b = coef_word(g_ram[{op_bottom, op_b[1:0]}]);
    assign g_bottom_a = coef_word(g_ram[{op_bottom, op_a}]);
    assign g_cross = op_b == 3'd4 ? g_bottom_a : negate(coef_word(g_ram[{op_top, op_b[1:0]}]));

    // A VADD puts its two terms on slots 2 and 3 and clears slots 0 and 1
    word_t vadd_left, vadd_right;
    logic w_bypass, dw_bypass;
    assign w_bypass = l_out_valid && out_kind == K_W && out_index[1:0] == op_index[1:0];
    assign dw_bypass = l_out_valid && out_kind == K_SCALE && out_index[1:0] == op_index[1:0];
    assign vadd_left = j_fire ? j_rdata : op_kind == K_W ? w_now[op_index[1:0]]
                     : w_bypass ? l_out_value : w_next[op_index[1:0]];
    assign vadd_right = j_fire ? dj_value[j_lane] : dw_bypass ? {l_out_value[43:18], 18'd0} : {dw_next[op_index[1:0]], 18'd0};

    function automatic word_t laplace(input word_t x, input logic [2:0] t);
        return TERM_NEG[t] ? negate(x) : x;
    endfunction

    function automatic word_t keep(input word_t x, input logic used);
        return {x[43], x[42:35] & {8{used}}, x[34:0]};
    endfunction

    word_t l_a [8], l_b [8];
    logic [3:0] l_count;
    logic [1:0] l_round;
    logic det_or_scale;
    assign l_valid = op_valid || j_fire;
    assign det_or_scale = op_kind == K_DET || op_kind == K_SCALE;

    word_t tie_value;
    logic [3:0] tie_here;
    logic tie_packed;
    assign tie_value = coef_word(tie[op_index]);
    assign tie_packed = op_valid && op_kind == K_GSUM && tie_fits[op_index];
    always_comb begin
        tie_here = '0;
        tie_here[tie_slot[op_index]] = tie_packed;
    end

    always_comb begin
        // Slots 0 and 1: sums and residuals from the slot RAMs, minors from G
        l_a[0] = keep(op_minor ? g_top_a : det_or_scale ? m01_out[0] : tie_here[0] ? tie_value : coef_word(slot_out[0]),
                      !issue_vadd && (!op_residual || gt_valid[{op_index[1:0], 2'd0}]));
        l_a[1] = keep(op_minor ? g_cross : op_kind == K_DET ? laplace(m01_out[1], 3'd1)
                      : tie_here[1] ? tie_value : coef_word(slot_out[1]),
                      !issue_vadd && (!op_residual || gt_valid[{op_index[1:0], 2'd1}]));
        l_b[0] = op_residual ? value_out[0] : op_kind == K_SCALE ? {rcp_now, 18'd0}
               : op_minor && op_b != 3'd4 ? g_bottom_b : op_minor || op_kind == K_DET ? m23_out[0] : ONE_VALUE;
        l_b[1] = op_residual ? value_out[1] : op_minor ? (op_b == 3'd4 ? negate(m23_out[1]) : g_bottom_a)
               : op_kind == K_DET ? m23_out[1] : ONE_VALUE;

        // Slots 2 and 3, which also take the VADD terms
        l_a[2] = issue_vadd ? vadd_left : op_kind == K_DET ? keep(laplace(m01_out[2], 3'd2), !(third_order && op_index == '0))
               : tie_here[2] ? tie_value
               : keep(coef_word(slot_out[2]), !op_residual || gt_valid[{op_index[1:0], 2'd2}]);
        l_a[3] = issue_vadd ? vadd_right : op_kind == K_DET ? keep(laplace(m01_out[3], 3'd3), !(third_order && op_index != '0))
               : tie_here[3] ? tie_value
               : keep(coef_word(slot_out[3]), !op_residual || gt_valid[{op_index[1:0], 2'd3}]);
        for (int t = 2; t < 4; t++)
            l_b[t] = op_residual && !issue_vadd ? value_out[t] : op_kind == K_DET && !issue_vadd ? m23_out[t] : ONE_VALUE;

        // Slots 4 to 7: the tie term, the residual's share terms and the
        // last two Laplace terms
        // TERM_NEG[4] is set, so the M01 RAM of slot 4 is always read negated
        l_a[4] = op_kind == K_GSUM ? tie_value : negate(m01_out[4]);
        l_b[4] = op_residual ? w_now[0] : op_kind == K_DET ? m23_out[4] : ONE_VALUE;
        l_a[5] = op_residual ? negate(m01_out[5]) : laplace(m01_out[5], 3'd5);
        l_b[5] = op_residual ? w_now[1] : m23_out[5];
        l_a[6] = negate(coef_word(share_out[0]));
        l_a[7] = negate(coef_word(share_out[1]));
        l_b[6] = w_now[2];
        l_b[7] = w_now[3];

        l_round = 2'd3;
        l_count = 4'd2;
        if (issue_vadd) begin
            l_count = 4'd4;
        end else begin
            case (op_kind)
                K_SHARE, K_BOTH: begin
                    l_round = 2'd2;
                    l_count = 4'd4;
                end
                K_GSUM: begin
                    l_round = 2'd2;
                    l_count = tie_fits[op_index] ? 4'd4 : 4'd5;
                end
                K_RESIDUAL: l_count = 4'd4 + 4'(m);
                K_DET: l_count = third_order ? 4'd4 : 4'd6;
                K_SCALE: begin
                    l_round = 2'd1;
                    l_count = 4'd1;
                end
                default: ;
            endcase
        end
    end

    word_t l_pass [1];
    assign l_pass[0] = '0;

    /* verilator lint_off PINCONNECTEMPTY */
    kh_fdp #(.LONG(1), .TERMS(8), .SLOTS(4), .PASS(0), .TAG_W(9)) products (
        .clk, .rst, .in_valid(l_valid), .in_ready(l_ready), .in_a(l_a), .in_b(l_b),
        .in_count(l_count), .in_pass(l_pass), .in_round(l_round), .in_tag({issue_kind, issue_index}),
        .out_valid(l_out_valid), .out_tag(l_out_tag), .out_value(l_out_value),
        .out_positive(l_out_positive), .out_overflow(l_out_overflow),
        .sign_valid(), .sign_tag(), .sign_positive()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Reciprocal of det G, straight from the long unit's output register
    logic recip_probe, recip_probed;
    logic [17:0] recip_low_unused;
    logic det_bad;
    word_t recip_value;
    logic det_g_back;
    assign det_g_back = (l_out_valid && out_kind == K_DET && out_index == '0) || minor_as_det;

    // One row after reset, tagged as a probe, times the reciprocal before
    // the first step needs it. Its value and flag are ignored.
    assign recip_probe = !recip_probed && !det_g_back;
    always_ff @(posedge clk) begin
        if (recip_probe) recip_probed <= 1'b1;
        if (rst) recip_probed <= 1'b0;
    end

    kh_recip #(.TAG_W(1)) reciprocal (
        .clk, .rst, .in_valid(det_g_back || recip_probe), .in_value(l_out_value), .in_tag(recip_probe),
        .out_valid(recip_out_valid), .out_tag(recip_out_probe), .out_value(recip_value),
        .out_overflow(recip_out_overflow)
    );
    assign recip_back = recip_out_valid && !recip_out_probe;
    assign recip_low_unused = recip_value[17:0];

    assign rcp_now = recip_back ? (det_bad ? '0 : recip_value[43:18]) : rcp;

    always_ff @(posedge clk) begin
        if (det_g_back) det_bad <= l_out_value[42:35] == 8'd0 || l_out_value[43];
        rcp <= rcp_now;
    end

    // The reciprocal one cycle ahead
    logic [4:0] recip_latency, recip_count, recip_left;
    logic recip_known, recip_timing;
    assign rcp_soon = recip_left == 5'd1;

    always_ff @(posedge clk) begin
        recip_count <= recip_count + 5'd1;
        if (recip_probe) begin
            recip_timing <= 1'b1;
            recip_count <= 5'd1;
        end
        if (recip_timing && recip_out_valid && recip_out_probe) begin
            recip_timing <= 1'b0;
            recip_known <= 1'b1;
            recip_latency <= recip_count;
        end
        if (recip_left != '0) recip_left <= recip_left - 5'd1;
        if (det_g_back && recip_known) recip_left <= recip_latency - 5'd1;
        if (rst) begin
            recip_timing <= 1'b0;
            recip_known <= 1'b0;
            recip_left <= '0;
        end
    end

    // Results of the step
    always_ff @(posedge clk) begin
        j_valid <= 1'b0;
        res_valid <= 1'b0;
        if (l_out_valid) begin
            case (out_kind)
                K_SCALE: begin
                    dw_next[out_index[1:0]] <= l_out_value[43:18];
                    dw_done[out_index[1:0]] <= 1'b1;
                end
                K_W: begin
                    w_next[out_index[1:0]] <= l_out_value;
                    wnew_op[out_index[1:0]] <= out_rounded[25:0];
                    w_done[out_index[1:0]] <= 1'b1;
                    res_valid <= 1'b1;
                    res_index <= {4'b0100, out_index[1:0]};
                    res_value <= l_out_value;
                end
                K_WP: begin
                    wp_next[out_index[1:0]] <= out_rounded[25:0];
                    wp_overflow[out_index[1:0]] <= out_rounded[26];
                    wp_done[out_index[1:0]] <= 1'b1;
                end
                K_J: begin
                    j_valid <= 1'b1;
                    j_index <= out_index;
                    j_value <= l_out_value;
                    j_op <= out_rounded[25:0];
                    j_op_overflow <= out_rounded[26];
                    res_valid <= 1'b1;
                    res_index <= {1'b1, out_index};
                    res_value <= l_out_value;
                end
                default: ;
            endcase
        end

        if (go) begin
            for (int c = 0; c < 4; c++) begin
                dw_next[c] <= '0;
                dw_done[c] <= 3'(c) >= m;
                w_next[c] <= 3'(c) < m ? w_now[c] : '0;
                wnew_op[c] <= 3'(c) < m ? rne18(w_now[c])[25:0] : '0;
                wp_next[c] <= '0;
                wp_overflow[c] <= 1'b0;
            end
            w_done <= '0;
            wp_done <= '0;
        end
        if (rst) begin
            j_valid <= 1'b0;
            res_valid <= 1'b0;
            w_done <= '0;
            wp_done <= '0;
        end
    end

    // Faults. An overflow in a history VADD is late, and a w too large for an
    // operand faults the step without replacing its DAC codes.
    always_ff @(posedge clk) begin
        fault_det <= 1'b0;
        fault_overflow <= 1'b0;
        early_overflow <= 1'b0;
        if (det_g_back) fault_det <= l_out_value[42:35] == 8'd0 || l_out_value[43];
        if (l_out_valid && l_out_overflow) begin
            fault_overflow <= 1'b1;
            if (out_kind != K_J) early_overflow <= 1'b1;
        end
        if (((l_out_valid && out_kind == K_DET && out_index != '0) || minor_as_numerator) && out_rounded[26]) begin
            fault_overflow <= 1'b1;
            early_overflow <= 1'b1;
        end
        if (l_out_valid && out_kind == K_W && out_rounded[26]) fault_overflow <= 1'b1;
        if (recip_back && recip_out_overflow) begin
            fault_overflow <= 1'b1;
            early_overflow <= 1'b1;
        end
        if (rst) begin
            fault_det <= 1'b0;
            fault_overflow <= 1'b0;
            early_overflow <= 1'b0;
        end
    end

    // Long unit work in flight
    logic [5:0] l_outstanding;
    always_ff @(posedge clk) begin
        if (l_valid && l_ready && !l_out_valid) l_outstanding <= l_outstanding + 6'd1;
        else if (!(l_valid && l_ready) && l_out_valid) l_outstanding <= l_outstanding - 6'd1;
        if (rst) l_outstanding <= '0;
    end

    logic wp_ready;
    assign dw_ready = &dw_done;
    assign wnew_ready = &(w_done | ~lane_mask(m));
    assign wp_ready = &(wp_done | ~lane_mask(m));
    assign busy = stepping && !(&taken && !op_valid && l_outstanding == '0 && wp_ready && !j_any);

`ifdef KH_SOLVER_TRACE
    // Milestones of the solve, in cycles from go and from lanes_final
    int trace_cycle, trace_final;
    logic [6:0] trace_seen;
    always_ff @(posedge clk) begin
        trace_cycle <= trace_cycle + 1;
        if (go) begin
            trace_cycle <= 1;
            trace_final <= -1;
            trace_seen <= '0;
        end else if (stepping) begin
            if (lanes_final && trace_final < 0) trace_final <= trace_cycle;
            if (&g_ok && !trace_seen[0]) begin trace_seen[0] <= 1'b1; $display("solver-trace g %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (&res_ok && !trace_seen[1]) begin trace_seen[1] <= 1'b1; $display("solver-trace residual %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (&minor_ok && !trace_seen[2]) begin trace_seen[2] <= 1'b1; $display("solver-trace minors %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (rcp_ok && !trace_seen[3]) begin trace_seen[3] <= 1'b1; $display("solver-trace reciprocal %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (&n_ok && !trace_seen[4]) begin trace_seen[4] <= 1'b1; $display("solver-trace numerators %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (dw_ready && !trace_seen[5]) begin trace_seen[5] <= 1'b1; $display("solver-trace dw %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (wnew_ready && dw_ready && !trace_seen[6]) begin trace_seen[6] <= 1'b1; $display("solver-trace w %0d %0d", trace_cycle, trace_cycle - trace_final); end
        end
    end

    // Every accepted long row and every table read, for a look at one step
    always_ff @(posedge clk) begin
        if (stepping && trace_final >= 0 && l_valid && l_ready)
            $display("solver-issue %0d %0d %0d", trace_cycle - trace_final, issue_kind, issue_index);
        if (stepping && |srd_req && (trace_final >= 0 || lanes_final))
            $display("solver-read %0d %b %0d", trace_final >= 0 ? trace_cycle - trace_final : 0, srd_req, srd_word);
    end

    // Every lane returns a G word in the same cycle, and a g-term word never
    // overwrites a G word whose sums have not issued
    always_ff @(posedge clk) begin
        if (stepping && g_back && srd_valid != 4'b1111) $error("kh_solver: G words returned apart (%b)", srd_valid);
        if (term_back && op_valid && op_sum && op_index[3:2] == 2'd0 && op_index[1:0] == term_index[3:2])
            $error("kh_solver: g-term word over the G word of entry %0d", op_index);
    end
`endif
endmodule
