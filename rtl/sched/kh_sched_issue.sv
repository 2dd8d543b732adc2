// Inputs of N and L for the word in effect: table words of the lanes,
// operands, values and pass-through terms, with the checks of the table words
// each unit takes. L holds the first beat of a two-beat row itself. The lane
// of every N slot and the bank of every L slot are registered one-hot a cycle
// ahead, so the table words reach the units through an AND-OR of registers.
module kh_sched_issue
    import kh_core_pkg::*;
    import kh_sched_pkg::*;
#(
    parameter int N_TAG_W = 22,
    parameter int L_TAG_W = 33
) (
    input  logic clk,
    input  logic rst,

    // Only the issue fields of the word are used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  ucode_t word,
    /* verilator lint_on UNUSEDSIGNAL */
    // N lane and L banks of the next cycle's word
    input  logic [1:0] n_lane_next,
    input  logic [2:0] l_bank_next [4],
    input  logic [35:0] entry [4][8],
    input  logic [25:0] operand [8],
    // N takes bits 43 to 18 of rcp
    /* verilator lint_off UNUSEDSIGNAL */
    input  word_t rcp,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [25:0] amplitude,
    input  logic [25:0] offset,
    input  word_t part,
    input  word_t value [8],
    input  word_t state_pass,
    input  logic [31:0] tie,

    output word_t n_a [8],
    output word_t n_b [8],
    output word_t n_pass [1],
    output logic [1:0] n_round,
    output logic [N_TAG_W-1:0] n_tag,

    output logic l_first,
    output logic l_issue,
    output word_t l_a [4],
    output word_t l_b [4],
    output word_t l_pass [1],
    output logic [3:0] l_count,
    output logic [1:0] l_round,
    output logic [L_TAG_W-1:0] l_tag,

    output logic [7:0] n_taken,
    output logic [3:0] l_taken,
    output logic parity_early,
    output logic parity_late,
    output logic illegal_early,
    output logic illegal_late,

    // CRC scan: one table word through the bank selection of L, the scan's
    // state, lane and bank given for the next cycle
    input  logic crc_select_next,
    input  logic [1:0] crc_lane_next,
    input  logic [2:0] crc_bank_next,
    output logic [31:0] crc_word
);
    // Selects for the next cycle
    // While the CRC scan runs, every L slot reads the scan's bank and the scan
    // takes one lane of them, as the shared selection did before.
    // Each N slot has its own copy of the lane select, so a select drives the
    // 36 bits of one slot rather than the whole unit.
    (* keep *) logic [7:0][3:0] n_pick;
    logic [7:0] l_pick [4];
    logic [3:0] crc_pick;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++)
            for (int k = 0; k < 4; k++) n_pick[s][k] <= n_lane_next == 2'(k);
        for (int s = 0; s < 4; s++)
            for (int b = 0; b < 8; b++)
                l_pick[s][b] <= (crc_select_next ? crc_bank_next : l_bank_next[s]) == 3'(b);
        for (int k = 0; k < 4; k++) crc_pick[k] <= crc_lane_next == 2'(k);
    end

    // N
    // N uses bits 43 to 18 of a factor, so the bits below are left at zero. An
    // unused slot clears only the sign and exponent of its first factor,
    // because the unit drops a term with a zero exponent whatever its fraction.
    // Slot 0 clears the sign of its operand too, since its sign is the row's
    // reference. The operand pass-through term (a sine source's offset) enters
    // as the product offset * 1.0 in slot 1, which places it exactly as the
    // number formats page places an operand pass-through term.
    logic [35:0] n_word [8];
    logic [31:0] n_coef [8];
    logic [7:0] n_slot;

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            n_word[s] = '0;
            for (int k = 0; k < 4; k++) n_word[s] |= n_pick[s][k] ? entry[k][s] : '0;
            n_coef[s] = entry_coef(n_word[s]);
            n_slot[s] = word.n_valid && word.n_slots[s];
            n_taken[s] = n_slot[s];
            n_a[s] = {n_slot[s] ? n_coef[s][31:23] : 9'd0, n_coef[s][22:6], 18'd0};
            n_b[s] = operand_value(operand[s]);
        end
        n_b[0][43] = n_slot[0] && operand[0][25];

        case (word.n_first)
            2'd1: n_a[0] = {n_slot[0] ? rcp[43:35] : 9'd0, rcp[34:18], 18'd0};
            2'd2: n_a[0] = {n_slot[0] ? amplitude[25:17] : 9'd0, amplitude[16:0], 18'd0};
            default: ;
        endcase
        if (word.n_first != 2'd0) n_taken[0] = 1'b0;
        if (word.n_negate) n_a[0][43] = !n_a[0][43];

        if (word.n_pass == 2'd2) begin
            n_a[1] = operand_value(offset);
            n_b[1] = VALUE_ONE;
            n_taken[1] = 1'b0;
        end
        n_pass[0] = word.n_pass == 2'd1 ? part : '0;

        case (word.n_round)
            2'd0: n_round = 2'd0;
            2'd1: n_round = 2'd1;
            default: n_round = 2'd3;
        endcase
        n_tag = {word.n_kind, word.n_dest, word.n_op_dest, word.n_late, word.n_lane, word.n_source};
    end

    // L beats
    // A two-beat row hands its first beat to the unit as it comes and its
    // row fields with the last beat. The unit runs its second beat in the next
    // cycle and takes no beat there, so the compiler must leave L free in the
    // cycle after the last beat of a two-beat row.
    logic [35:0] l_word [4];
    word_t l_pass_now, held_pass;
    logic held, held_late, tie_illegal, l_defer;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            l_word[s] = '0;
            for (int b = 0; b < 8; b++) l_word[s] |= l_pick[s][b] ? entry[s][b] : '0;
            l_taken[s] = word.l_valid && word.l_slot[s].a_sel == 2'd1;
            case (word.l_slot[s].a_sel)
                2'd1: l_a[s] = coef_word(entry_coef(l_word[s]));
                2'd2: l_a[s] = value[2*s];
                2'd3: l_a[s] = VALUE_ONE;
                default: l_a[s] = '0;
            endcase
            if (word.l_slot[s].negate) l_a[s][43] = !l_a[s][43];
            case (word.l_slot[s].b_sel)
                2'd1: l_b[s] = value[2*s+1];
                2'd2: l_b[s] = VALUE_ONE;
                default: l_b[s] = '0;
            endcase
        end
        crc_word = '0;
        for (int k = 0; k < 4; k++) crc_word |= crc_pick[k] ? entry_coef(l_word[k]) : '0;

        case (word.l_pass)
            2'd1: l_pass_now = state_pass;
            2'd2: l_pass_now = coef_word(tie);
            default: l_pass_now = '0;
        endcase
        tie_illegal = word.l_valid && word.l_pass == 2'd2 && tie[30:23] == 8'hff;

        l_pass[0] = held && word.l_pass == 2'd0 ? held_pass : l_pass_now;
        l_first = word.l_valid && !word.l_last;
        l_issue = word.l_valid && word.l_last;
        l_count = held ? 4'd8 : 4'd4;
        case (word.l_round)
            2'd0: l_round = 2'd2;
            2'd2: l_round = 2'd1;
            default: l_round = 2'd3;
        endcase
        // An L row whose only result is a banked operand (wp) belongs to the next step, as its rounding does
        l_defer = word.l_kind == 3'd0 && !word.l_vf_en && !word.l_st_en && word.l_op_en && word.l_op_dest[6];
        l_tag = {word.l_kind, word.l_vf_en, word.l_vf_dest, word.l_op_en, word.l_op_dest, word.l_st_en,
                 word.l_st_dest, word.l_index, word.l_late || (held && held_late), l_defer};
    end

    always_ff @(posedge clk) begin
        if (l_first) begin
            held <= 1'b1;
            held_pass <= l_pass_now;
            held_late <= word.l_late;
        end else if (word.l_valid) begin
            held <= 1'b0;
        end
        if (rst) held <= 1'b0;
    end

    // Words taken, checked a cycle later
    // The parity of every word is formed before the selection, which takes
    // fewer cells than carrying the parity bits and the low fraction bits that N
    // drops through the selection. The exponents are checked after it.
    logic word_bad [4][8];
    always_comb
        for (int k = 0; k < 4; k++)
            for (int b = 0; b < 8; b++) word_bad[k][b] = entry_bad(entry[k][b]);

    always_ff @(posedge clk) begin
        logic n_bad, n_illegal, l_bad, l_illegal;
        n_bad = 1'b0;
        n_illegal = 1'b0;
        for (int s = 0; s < 8; s++)
            if (n_taken[s]) begin
                n_bad |= word_bad[word.n_lane][s];
                n_illegal |= n_coef[s][30:23] == 8'hff;
            end
        l_bad = 1'b0;
        l_illegal = tie_illegal;
        for (int s = 0; s < 4; s++)
            if (l_taken[s]) begin
                l_bad |= word_bad[s][word.l_slot[s].a_addr[2:0]];
                l_illegal |= entry_coef(l_word[s])[30:23] == 8'hff;
            end
        parity_early <= (n_bad && !word.n_late) || (l_bad && !word.l_late);
        parity_late <= (n_bad && word.n_late) || (l_bad && word.l_late);
        illegal_early <= (n_illegal && !word.n_late) || (l_illegal && !word.l_late);
        illegal_late <= (n_illegal && word.n_late) || (l_illegal && word.l_late);
    end
endmodule
