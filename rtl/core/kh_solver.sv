// Interface solve of one core: G assembly, residual, minors, determinants,
// reciprocal, scale and the VADD updates of w, wp and the history terms.
// Long products run on one long FDP that issues its operations in a fixed
// order, each as soon as the results it reads have come back. Pure sums run
// on a separate pass-through unit, which also serves the lanes' VADDs.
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

    // Minor column pairs, the G pairs first
    localparam logic [2:0] PAIR_A [10] = '{3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd2, 3'd0, 3'd1, 3'd2, 3'd3};
    localparam logic [2:0] PAIR_B [10] = '{3'd1, 3'd2, 3'd3, 3'd2, 3'd3, 3'd3, 3'd4, 3'd4, 3'd4, 3'd4};

    function automatic logic [3:0] pair_of(input int a, input int b);
        for (int p = 0; p < 10; p++) if (int'(PAIR_A[p]) == a && int'(PAIR_B[p]) == b) return 4'(p);
        return 4'd0;
    endfunction

    // Operations of the long unit in issue order
    typedef enum logic [2:0] {OP_M01, OP_M23, OP_RES, OP_DET, OP_SCALE} op_kind_t;

    function automatic op_kind_t op_kind(input logic [5:0] op);
        if (op < 6 || (op >= 16 && op < 20)) return OP_M01;
        if ((op >= 8 && op < 14) || (op >= 20 && op < 24)) return OP_M23;
        if (op == 6 || op == 7 || op == 14 || op == 15) return OP_RES;
        if (op >= 24 && op < 29) return OP_DET;
        return OP_SCALE;
    endfunction

    function automatic logic [3:0] op_pair(input logic [5:0] op);
        if (op < 6) return 4'(op);
        if (op >= 8 && op < 14) return 4'(op - 8);
        if (op >= 16 && op < 20) return 4'(op - 10);
        return 4'(op - 14);
    endfunction

    function automatic logic [1:0] op_row(input logic [5:0] index);
        case (index)
            6'd6: return 2'd0;
            6'd7: return 2'd1;
            6'd14: return 2'd2;
            default: return 2'd3;
        endcase
    endfunction

    localparam logic [5:0] OP_DETG = 6'd24;
    localparam logic [5:0] OP_LAST = 6'd32;

    // Issue order: the residual rows go ahead of the G minors of rows 2 and 3,
    // which only the determinants need
    localparam logic [5:0] ORDER [33] = '{
        6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd14, 6'd15,
        6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13,
        6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23,
        6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31, 6'd32};

    // Determinant terms: columns of each of the five determinants
    function automatic logic [2:0] det_column(input int d, input int i);
        int k;
        k = 0;
        for (int c = 0; c < 5; c++) begin
            if (d == 0 && c == 4) continue;
            if (d > 0 && c == d - 1) continue;
            if (k == i) return 3'(c);
            k++;
        end
        return 3'd0;
    endfunction

    // Term t of a determinant: pair of rows 0,1 and pair of rows 2,3
    localparam int TERM_I [6] = '{0, 0, 0, 1, 1, 2};
    localparam int TERM_J [6] = '{1, 2, 3, 2, 3, 3};
    localparam int TERM_K [6] = '{2, 1, 1, 0, 0, 0};
    localparam int TERM_L [6] = '{3, 3, 2, 3, 2, 1};
    localparam logic TERM_NEG [6] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};

    function automatic logic [3:0] det_pair01(input int d, input logic [2:0] t);
        return pair_of(int'(det_column(d, TERM_I[t])), int'(det_column(d, TERM_J[t])));
    endfunction

    function automatic logic [3:0] det_pair23(input int d, input logic [2:0] t);
        return pair_of(int'(det_column(d, TERM_K[t])), int'(det_column(d, TERM_L[t])));
    endfunction

    // Results of the step
    logic [31:0] g [4][4], rsum [4][4];
    logic [15:0] g_ready, rsum_ready;
    word_t r [4];
    logic [3:0] r_ready;
    word_t m01 [10], m23 [10];
    logic [9:0] m01_ready, m23_ready;
    word_t det_g;
    logic [3:0] n_ready;
    logic [25:0] n_op [4];
    word_t rcp;
    logic det_bad;
    logic rcp_ready;
    logic [3:0] dw_done, w_done, wp_done;

    logic [31:0] gt_coef [16];
    word_t gt_value [16];
    logic gt_done;

    function automatic word_t a_entry(input logic [1:0] row, input logic [2:0] col);
        if (col == 3'd4) return r[row];
        return coef_word(g[row][col[1:0]]);
    endfunction

    function automatic word_t negate(input word_t x);
        return {~x[43], x[42:0]};
    endfunction

    logic [3:0] w_sent, wp_sent;
    logic [4:0] j_pick;

    // Table reads: G words from every lane, then the g-term words
    logic reading;
    logic [4:0] read_count;
    logic [1:0] read_r, read_c;
    logic gt_phase;
    logic [3:0] gt_outstanding;
    logic [3:0] m_words;
    always_comb begin
        case (m)
            3'd1: m_words = 4'd0;
            3'd2: m_words = 4'd3;
            3'd3: m_words = 4'd8;
            default: m_words = 4'd15;
        endcase
    end

    logic [12:1] gt_cfg;
    logic [15:0] gt_left;
    logic [4:0] gt_index;
    logic gt_back;
    logic [3:0] gt_back_index;
    logic [31:0] gt_back_coef;

    always_comb begin
        gt_back = 1'b0;
        gt_back_index = '0;
        gt_back_coef = '0;
        for (int k = 0; k < 4; k++) begin
            if (srd_valid[k] && srd_tag_in[k][4]) begin
                gt_back = 1'b1;
                gt_back_index = srd_tag_in[k][3:0];
                gt_back_coef = srd_coef[k];
            end
        end
    end
    always_comb begin
        gt_index = 5'h10;
        for (int t = 15; t >= 0; t--) if (gt_left[t]) gt_index = 5'(t);
    end
    assign gt_cfg = gterm[gt_index[3:0]][12:1];

    always_comb begin
        srd_req = '0;
        srd_word = {2'b00, read_count[3:0]};
        srd_tag = {1'b0, 2'(read_r), 2'(read_c)};
        for (int k = 0; k < 4; k++) srd_state[k] = lane_state[k];
        if (reading && !gt_phase) begin
            srd_req = 4'b1111;
        end else if (reading && gt_phase && !gt_index[4]) begin
            srd_req[gt_cfg[2:1]] = 1'b1;
            srd_word = gt_cfg[8:3];
            srd_tag = {1'b1, gt_index[3:0]};
        end
    end

    assign j_raddr = reading ? {gt_cfg[2:1], gt_cfg[11:9]} : j_pick;
    assign u_raddr = gt_cfg[11:9];

    always_ff @(posedge clk) begin
        if (reading && !gt_phase) begin
            if (read_count == 5'(m_words)) begin
                gt_phase <= 1'b1;
            end
            read_count <= read_count + 5'd1;
            if (read_c == 2'(m - 3'd1)) begin
                read_c <= '0;
                read_r <= read_r + 2'd1;
            end else begin
                read_c <= read_c + 2'd1;
            end
        end
        if (reading && gt_phase) begin
            if (gt_index[4]) begin
                reading <= 1'b0;
            end else begin
                gt_value[gt_index[3:0]] <= gt_cfg[12] ? u_rdata : j_rdata;
                gt_left[gt_index[3:0]] <= 1'b0;
            end
        end
        if (gt_back) gt_coef[gt_back_index] <= gt_back_coef;
        if (lanes_final && !srd_done && !reading) reading <= 1'b1;
        if (reading && gt_phase && gt_index[4]) srd_done <= 1'b1;

        if (reading && gt_phase && !gt_index[4] && !gt_back)
            gt_outstanding <= gt_outstanding + 4'd1;
        else if (!(reading && gt_phase && !gt_index[4]) && gt_back)
            gt_outstanding <= gt_outstanding - 4'd1;

        if (go) begin
            reading <= 1'b0;
            srd_done <= 1'b0;
            read_count <= '0;
            read_r <= '0;
            read_c <= '0;
            gt_phase <= 1'b0;
            for (int t = 0; t < 16; t++) begin
                gt_left[t] <= gterm[t][0] && lane_enable[gterm[t][2:1]];
                if (!(gterm[t][0] && lane_enable[gterm[t][2:1]])) gt_coef[t] <= '0;
            end
            gt_outstanding <= '0;
        end
        if (rst) begin
            reading <= 1'b0;
            srd_done <= 1'b0;
            gt_outstanding <= '0;
        end
    end
    assign gt_done = srd_done && gt_outstanding == '0;

    // Pass-through unit: G sums and VADDs
    logic v_valid, v_ready;
    word_t v_pass [5];
    word_t s_pass [4];
    word_t v_zero [1];
    logic [6:0] v_tag;
    logic v_out_valid, v_out_overflow;
    /* verilator lint_off UNUSEDSIGNAL */
    logic v_out_positive;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0] v_out_tag;
    word_t v_out_value;
    logic [1:0] v_round;
    assign v_zero[0] = '0;

    logic g_issue;
    assign g_issue = srd_valid[0] && !srd_tag_in[0][4];

    logic [1:0] w_pick, wp_pick;
    logic w_any, wp_any;
    always_comb begin
        w_any = 1'b0;
        wp_any = 1'b0;
        w_pick = '0;
        wp_pick = '0;
        for (int c = 3; c >= 0; c--) begin
            if (dw_done[c] && !w_done[c] && !w_sent[c] && 3'(c) < m) begin
                w_any = 1'b1;
                w_pick = 2'(c);
            end
            if (w_done[c] && !wp_done[c] && !wp_sent[c] && 3'(c) < m) begin
                wp_any = 1'b1;
                wp_pick = 2'(c);
            end
        end
    end

    logic j_any;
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

    typedef enum logic [1:0] {V_G = 2'd0, V_W = 2'd1, V_WP = 2'd2, V_J = 2'd3} v_kind_t;

    always_comb begin
        v_valid = 1'b0;
        v_round = 2'd3;
        v_tag = '0;
        dj_take = '0;
        for (int k = 0; k < 5; k++) v_pass[k] = '0;
        if (g_issue) begin
            v_valid = 1'b1;
            v_round = 2'd2;
            v_tag = {V_G, 1'b0, srd_tag_in[0][3:0]};
            for (int k = 0; k < 4; k++) v_pass[k] = s_pass[k];
            v_pass[4] = coef_word(tie[srd_tag_in[0][3:0]]);
        end else if (w_any) begin
            v_valid = 1'b1;
            v_tag = {V_W, 3'd0, w_pick};
            v_pass[0] = w_now[w_pick];
            v_pass[1] = {dw_next[w_pick], 18'd0};
        end else if (wp_any) begin
            v_valid = 1'b1;
            v_tag = {V_WP, 3'd0, wp_pick};
            v_pass[0] = w_next[wp_pick];
            v_pass[1] = {dw_next[wp_pick], 18'd0};
        end else if (j_any && !reading && j_open) begin
            v_valid = 1'b1;
            v_tag = {V_J, j_pick};
            v_pass[0] = j_rdata;
            v_pass[1] = dj_value[j_lane];
            dj_take[j_lane] = v_ready;
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) s_pass[k] = lane_enable[k] ? coef_word(srd_coef[k]) : '0;
    end

    // The residual reads the G sums without the tie matrix
    logic s_out_valid, s_out_overflow;
    logic [3:0] s_out_tag;
    /* verilator lint_off UNUSEDSIGNAL */
    logic s_out_positive, s_ready;
    word_t s_out_value;
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off PINCONNECTEMPTY */
    kh_fdp #(.LONG(1), .TERMS(0), .SLOTS(1), .PASS(4), .TAG_W(4)) share (
        .clk, .rst, .in_valid(g_issue), .in_ready(s_ready), .in_a(v_zero), .in_b(v_zero),
        .in_count(1'b0), .in_pass(s_pass), .in_round(2'd2), .in_tag(srd_tag_in[0][3:0]),
        .out_valid(s_out_valid), .out_tag(s_out_tag), .out_value(s_out_value),
        .out_positive(s_out_positive), .out_overflow(s_out_overflow),
        .sign_valid(), .sign_tag(), .sign_positive()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    /* verilator lint_off PINCONNECTEMPTY */
    kh_fdp #(.LONG(1), .TERMS(0), .SLOTS(1), .PASS(5), .TAG_W(7)) adder (
        .clk, .rst, .in_valid(v_valid), .in_ready(v_ready), .in_a(v_zero), .in_b(v_zero),
        .in_count(1'b0), .in_pass(v_pass), .in_round(v_round), .in_tag(v_tag),
        .out_valid(v_out_valid), .out_tag(v_out_tag), .out_value(v_out_value),
        .out_positive(v_out_positive), .out_overflow(v_out_overflow),
        .sign_valid(), .sign_tag(), .sign_positive()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic [5:0] v_outstanding;
    logic v_fire;
    assign v_fire = v_valid && v_ready;

    v_kind_t v_out_kind;
    assign v_out_kind = v_kind_t'(v_out_tag[6:5]);

    logic [26:0] v_rounded;
    assign v_rounded = rne18(v_out_value);

    always_ff @(posedge clk) begin
        if (v_fire && !v_out_valid) v_outstanding <= v_outstanding + 6'd1;
        else if (!v_fire && v_out_valid) v_outstanding <= v_outstanding - 6'd1;

        if (v_fire && v_tag[6:5] == V_W) w_sent[v_tag[1:0]] <= 1'b1;
        if (v_fire && v_tag[6:5] == V_WP) wp_sent[v_tag[1:0]] <= 1'b1;

        j_valid <= 1'b0;
        res_valid <= 1'b0;
        if (s_out_valid) begin
            rsum[s_out_tag[3:2]][s_out_tag[1:0]] <= s_out_value[43:12];
            rsum_ready[s_out_tag] <= 1'b1;
        end
        if (v_out_valid) begin
            case (v_out_kind)
                V_G: begin
                    g[v_out_tag[3:2]][v_out_tag[1:0]] <= v_out_value[43:12];
                    g_ready[v_out_tag[3:0]] <= 1'b1;
                end
                V_W: begin
                    w_next[v_out_tag[1:0]] <= v_out_value;
                    wnew_op[v_out_tag[1:0]] <= v_rounded[25:0];
                    w_done[v_out_tag[1:0]] <= 1'b1;
                    res_valid <= 1'b1;
                    res_index <= {4'b0100, v_out_tag[1:0]};
                    res_value <= v_out_value;
                end
                V_WP: begin
                    wp_next[v_out_tag[1:0]] <= v_rounded[25:0];
                    wp_overflow[v_out_tag[1:0]] <= v_rounded[26];
                    wp_done[v_out_tag[1:0]] <= 1'b1;
                end
                default: begin
                    j_valid <= 1'b1;
                    j_index <= v_out_tag[4:0];
                    j_value <= v_out_value;
                    j_op <= v_rounded[25:0];
                    j_op_overflow <= v_rounded[26];
                    res_valid <= 1'b1;
                    res_index <= {1'b1, v_out_tag[4:0]};
                    res_value <= v_out_value;
                end
            endcase
        end

        if (go) begin
            for (int rr = 0; rr < 4; rr++) begin
                for (int cc = 0; cc < 4; cc++) begin
                    g_ready[4 * rr + cc] <= 3'(rr) >= m || 3'(cc) >= m;
                    rsum_ready[4 * rr + cc] <= 3'(rr) >= m || 3'(cc) >= m;
                    g[rr][cc] <= (rr == cc && 3'(rr) >= m) ? ONE : 32'd0;
                    rsum[rr][cc] <= 32'd0;
                end
                w_next[rr] <= 3'(rr) < m ? w_now[rr] : '0;
                wnew_op[rr] <= 3'(rr) < m ? rne18(w_now[rr])[25:0] : '0;
                wp_next[rr] <= '0;
                wp_overflow[rr] <= 1'b0;
            end
            w_sent <= '0;
            wp_sent <= '0;
            w_done <= '0;
            wp_done <= '0;
        end
        if (rst) begin
            v_outstanding <= '0;
            j_valid <= 1'b0;
            res_valid <= 1'b0;
            w_done <= '0;
            wp_done <= '0;
            w_sent <= '0;
            wp_sent <= '0;
        end
    end

    // Long unit
    logic [5:0] op, seq;
    logic op_skip, op_ready;
    op_kind_t kind;
    logic [3:0] pair;
    logic [2:0] d_index;
    logic [1:0] c_index;
    assign kind = op_kind(op);
    assign pair = op_pair(op);
    assign d_index = 3'(op - OP_DETG);
    assign c_index = 2'(op - 6'd29);

    logic [1:0] minor_top, res_row;
    assign minor_top = kind == OP_M01 ? 2'd0 : 2'd2;
    assign res_row = op_row(op);

    logic [3:0] g_row_ready, r_row_ready;
    always_comb begin
        for (int rr = 0; rr < 4; rr++) begin
            g_row_ready[rr] = &g_ready[4 * rr +: 4];
            r_row_ready[rr] = &rsum_ready[4 * rr +: 4];
        end
    end

    always_comb begin
        op_skip = 1'b0;
        op_ready = 1'b0;
        case (kind)
            OP_M01: op_ready = g_row_ready[0] && g_row_ready[1] && (pair < 4'd6 || (r_ready[0] && r_ready[1]));
            OP_M23: op_ready = g_row_ready[2] && g_row_ready[3] && (pair < 4'd6 || (r_ready[2] && r_ready[3]));
            OP_RES: begin
                op_skip = 3'(op_row(op)) >= m;
                op_ready = r_row_ready[op_row(op)] && gt_done;
            end
            OP_DET: op_ready = (d_index == 3'd0) ? (&m01_ready[5:0] && &m23_ready[5:0]) : (&m01_ready && &m23_ready);
            default: begin
                op_skip = 3'(c_index) >= m;
                op_ready = n_ready[c_index] && rcp_ready;
            end
        endcase
    end

    logic l_valid, l_ready;
    word_t l_a [8], l_b [8], l_pass [1];
    logic [3:0] l_count;
    logic [1:0] l_round;
    logic [5:0] l_tag;
    word_t next_a [8], next_b [8];
    logic [3:0] next_count;
    logic [1:0] next_round;
    logic issuing, running;
    assign l_pass[0] = '0;

    always_comb begin
        for (int t = 0; t < 8; t++) begin
            next_a[t] = '0;
            next_b[t] = '0;
        end
        next_count = 4'd2;
        next_round = 2'd3;
        case (kind)
            OP_M01, OP_M23: begin
                next_a[0] = a_entry(minor_top, PAIR_A[pair]);
                next_b[0] = a_entry(minor_top + 2'd1, PAIR_B[pair]);
                next_a[1] = negate(a_entry(minor_top, PAIR_B[pair]));
                next_b[1] = a_entry(minor_top + 2'd1, PAIR_A[pair]);
            end
            OP_RES: begin
                next_count = 4'd4 + 4'(m);
                for (int t = 0; t < 4; t++) begin
                    next_a[t] = coef_word(gt_coef[{res_row, 2'(t)}]);
                    next_b[t] = gt_value[{res_row, 2'(t)}];
                    next_a[4 + t] = negate(coef_word(rsum[res_row][t]));
                    next_b[4 + t] = w_now[t];
                end
            end
            OP_DET: begin
                next_count = 4'd6;
                for (int t = 0; t < 6; t++) begin
                    next_a[t] = TERM_NEG[t] ? negate(m01[det_pair01(int'(d_index), 3'(t))])
                                            : m01[det_pair01(int'(d_index), 3'(t))];
                    next_b[t] = m23[det_pair23(int'(d_index), 3'(t))];
                end
            end
            default: begin
                next_count = 4'd1;
                next_round = 2'd1;
                next_a[0] = {n_op[c_index][25] ^ !c_index[0], n_op[c_index][24:0], 18'd0};
                next_b[0] = rcp;
            end
        endcase
    end

    // One-entry issue register in front of the long unit
    assign issuing = running && seq <= OP_LAST && (op_skip || op_ready) && (!l_valid || l_ready);

    always_ff @(posedge clk) begin
        if (l_valid && l_ready) l_valid <= 1'b0;
        if (issuing) begin
            seq <= seq + 6'd1;
            op <= seq < OP_LAST ? ORDER[seq + 6'd1] : OP_LAST;
            if (!op_skip) begin
                l_valid <= 1'b1;
                l_a <= next_a;
                l_b <= next_b;
                l_count <= next_count;
                l_round <= next_round;
                l_tag <= op;
            end
        end
        if (go) begin
            seq <= '0;
            op <= ORDER[0];
            running <= 1'b1;
        end
        if (rst) begin
            l_valid <= 1'b0;
            running <= 1'b0;
            seq <= '0;
            op <= ORDER[0];
        end
    end

    logic l_out_valid, l_out_overflow;
    /* verilator lint_off UNUSEDSIGNAL */
    logic l_out_positive;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0] l_out_tag;
    word_t l_out_value;

    /* verilator lint_off PINCONNECTEMPTY */
    kh_fdp #(.LONG(1), .TERMS(8), .SLOTS(4), .PASS(1), .TAG_W(6)) products (
        .clk, .rst, .in_valid(l_valid), .in_ready(l_ready), .in_a(l_a), .in_b(l_b),
        .in_count(l_count), .in_pass(l_pass), .in_round(l_round), .in_tag(l_tag),
        .out_valid(l_out_valid), .out_tag(l_out_tag), .out_value(l_out_value),
        .out_positive(l_out_positive), .out_overflow(l_out_overflow),
        .sign_valid(), .sign_tag(), .sign_positive()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic recip_valid, recip_out_valid, recip_out_overflow;
    logic recip_tag_unused;
    word_t recip_value;

    kh_recip #(.TAG_W(1)) reciprocal (
        .clk, .rst, .in_valid(recip_valid), .in_value(det_g), .in_tag(1'b0),
        .out_valid(recip_out_valid), .out_tag(recip_tag_unused), .out_value(recip_value),
        .out_overflow(recip_out_overflow)
    );

    op_kind_t out_kind;
    logic [3:0] out_pair;
    logic [1:0] out_c;
    logic [26:0] out_rounded;
    assign out_kind = op_kind(l_out_tag);
    assign out_pair = op_pair(l_out_tag);
    assign out_c = 2'(l_out_tag - 6'd25);
    assign out_rounded = rne18(l_out_value);

    always_ff @(posedge clk) begin
        recip_valid <= 1'b0;
        fault_det <= 1'b0;
        fault_overflow <= 1'b0;
        early_overflow <= 1'b0;
        if (l_out_valid) begin
            case (out_kind)
                OP_M01: begin
                    m01[out_pair] <= l_out_value;
                    m01_ready[out_pair] <= 1'b1;
                end
                OP_M23: begin
                    m23[out_pair] <= l_out_value;
                    m23_ready[out_pair] <= 1'b1;
                end
                OP_RES: begin
                    r[op_row(l_out_tag)] <= l_out_value;
                    r_ready[op_row(l_out_tag)] <= 1'b1;
                end
                OP_DET: begin
                    if (l_out_tag == OP_DETG) begin
                        det_g <= l_out_value;
                        recip_valid <= 1'b1;
                        fault_det <= l_out_value[42:35] == 8'd0 || l_out_value[43];
                        det_bad <= l_out_value[42:35] == 8'd0 || l_out_value[43];
                    end else begin
                        n_op[out_c] <= out_rounded[25:0];
                        n_ready[out_c] <= 1'b1;
                        fault_overflow <= out_rounded[26];
                        early_overflow <= out_rounded[26];
                    end
                end
                default: begin
                    dw_next[2'(l_out_tag - 6'd29)] <= l_out_value[43:18];
                    dw_done[2'(l_out_tag - 6'd29)] <= 1'b1;
                end
            endcase
            if (l_out_overflow) begin
                fault_overflow <= 1'b1;
                early_overflow <= 1'b1;
            end
        end
        if (recip_out_valid) begin
            rcp <= det_bad ? '0 : recip_value;
            rcp_ready <= 1'b1;
            if (recip_out_overflow) begin
                fault_overflow <= 1'b1;
                early_overflow <= 1'b1;
            end
        end
        if (v_out_valid && v_out_overflow) begin
            fault_overflow <= 1'b1;
            if (v_out_kind != V_J) early_overflow <= 1'b1;
        end
        if (s_out_valid && s_out_overflow) begin
            fault_overflow <= 1'b1;
            early_overflow <= 1'b1;
        end
        if (v_out_valid && v_out_kind == V_W && v_rounded[26]) fault_overflow <= 1'b1;

        if (go) begin
            for (int rr = 0; rr < 4; rr++) begin
                r[rr] <= '0;
                r_ready[rr] <= 3'(rr) >= m;
                dw_next[rr] <= '0;
                dw_done[rr] <= 3'(rr) >= m;
            end
            m01_ready <= '0;
            m23_ready <= '0;
            n_ready <= '0;
            rcp_ready <= 1'b0;
        end
        if (rst) begin
            recip_valid <= 1'b0;
            fault_det <= 1'b0;
            fault_overflow <= 1'b0;
        end
    end

    assign dw_ready = &dw_done;
    assign wnew_ready = &(w_done | ~lane_mask(m));
    logic wp_ready;
    assign wp_ready = &(wp_done | ~lane_mask(m));
    assign busy = running && !(seq > OP_LAST && !l_valid && wp_ready && v_outstanding == '0 && !j_any);

    function automatic logic [3:0] lane_mask(input logic [2:0] count);
        return 4'((5'd1 << count) - 5'd1);
    endfunction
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
        end else if (running) begin
            if (lanes_final && trace_final < 0) trace_final <= trace_cycle;
            if (&g_ready && !trace_seen[0]) begin trace_seen[0] <= 1'b1; $display("solver-trace g %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (&r_ready && !trace_seen[1]) begin trace_seen[1] <= 1'b1; $display("solver-trace residual %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (&m01_ready && &m23_ready && !trace_seen[2]) begin trace_seen[2] <= 1'b1; $display("solver-trace minors %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (rcp_ready && !trace_seen[3]) begin trace_seen[3] <= 1'b1; $display("solver-trace reciprocal %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (&n_ready && !trace_seen[4]) begin trace_seen[4] <= 1'b1; $display("solver-trace numerators %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (dw_ready && !trace_seen[5]) begin trace_seen[5] <= 1'b1; $display("solver-trace dw %0d %0d", trace_cycle, trace_cycle - trace_final); end
            if (wnew_ready && dw_ready && !trace_seen[6]) begin trace_seen[6] <= 1'b1; $display("solver-trace w %0d %0d", trace_cycle, trace_cycle - trace_final); end
        end
    end
`endif
endmodule
