// Inputs of N and L for the word in effect: table words of the lanes,
// operands, values and pass-through terms, with the checks of the table words
// each unit takes. A two-beat L row is held here for a cycle.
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
    input  logic [35:0] entry [4][8],
    input  logic [25:0] operand [8],
    input  word_t rcp,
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

    output logic l_issue,
    output word_t l_a [8],
    output word_t l_b [8],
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

    // CRC scan: one table word through the lane selection of N
    input  logic crc_select,
    input  logic [1:0] crc_lane,
    input  logic [2:0] crc_bank,
    output logic [31:0] crc_word
);
    // Checks of every word, selected later as single bits
    logic word_bad [4][8], word_illegal [4][8];
    always_comb
        for (int k = 0; k < 4; k++)
            for (int b = 0; b < 8; b++) begin
                word_bad[k][b] = entry_bad(entry[k][b]);
                word_illegal[k][b] = {entry[k][b][33:27], entry[k][b][25]} == 8'hff;
            end

    // N
    // The operand pass-through term (a sine source's offset) enters as the
    // product offset * 1.0 in slot 1, which places it exactly as the number
    // formats page places an operand pass-through term. The value kind (a part)
    // takes the unit's own pass-through input.
    logic [1:0] lane_pick;
    logic [35:0] lane_words [8];
    assign lane_pick = crc_select ? crc_lane : word.n_lane;
    always_comb
        for (int s = 0; s < 8; s++) lane_words[s] = entry[lane_pick][s];
    assign crc_word = entry_coef(lane_words[crc_bank]);

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            n_taken[s] = word.n_valid && word.n_slots[s];
            n_a[s] = n_taken[s] ? coef_word(entry_coef(lane_words[s])) : '0;
            n_b[s] = n_taken[s] ? operand_value(operand[s]) : '0;
        end
        case (word.n_first)
            2'd1: n_a[0] = n_taken[0] ? rcp : '0;
            2'd2: n_a[0] = n_taken[0] ? operand_value(amplitude) : '0;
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
    // A two-beat row is held for a cycle and handed over whole with its last
    // beat. The unit then runs its second beat in the next cycle and takes no
    // beat there, so the compiler must leave L free in the cycle after the
    // last beat of a two-beat row.
    word_t beat_a [4], beat_b [4], held_a [4], held_b [4];
    word_t beat_pass, held_pass;
    logic held, held_late, tie_illegal, l_defer;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            l_taken[s] = word.l_valid && word.l_slot[s].a_sel == 2'd1;
            case (word.l_slot[s].a_sel)
                2'd1: beat_a[s] = coef_word(entry_coef(entry[s][word.l_slot[s].a_addr[2:0]]));
                2'd2: beat_a[s] = value[2*s];
                2'd3: beat_a[s] = VALUE_ONE;
                default: beat_a[s] = '0;
            endcase
            if (word.l_slot[s].negate) beat_a[s][43] = !beat_a[s][43];
            case (word.l_slot[s].b_sel)
                2'd1: beat_b[s] = value[2*s+1];
                2'd2: beat_b[s] = VALUE_ONE;
                default: beat_b[s] = '0;
            endcase
        end
        case (word.l_pass)
            2'd1: beat_pass = state_pass;
            2'd2: beat_pass = coef_word(tie);
            default: beat_pass = '0;
        endcase
        tie_illegal = word.l_valid && word.l_pass == 2'd2 && tie[30:23] == 8'hff;

        for (int s = 0; s < 4; s++) begin
            l_a[s] = held ? held_a[s] : beat_a[s];
            l_b[s] = held ? held_b[s] : beat_b[s];
            l_a[s + 4] = held ? beat_a[s] : '0;
            l_b[s + 4] = held ? beat_b[s] : '0;
        end
        l_pass[0] = held && word.l_pass == 2'd0 ? held_pass : beat_pass;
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
        if (word.l_valid && !word.l_last) begin
            held <= 1'b1;
            held_a <= beat_a;
            held_b <= beat_b;
            held_pass <= beat_pass;
            held_late <= word.l_late;
        end else if (word.l_valid) begin
            held <= 1'b0;
        end
        if (rst) held <= 1'b0;
    end

    // Words taken, checked a cycle later
    always_ff @(posedge clk) begin
        logic n_bad, n_illegal, l_bad, l_illegal;
        n_bad = 1'b0;
        n_illegal = 1'b0;
        for (int s = 0; s < 8; s++)
            if (n_taken[s]) begin
                n_bad |= word_bad[word.n_lane][s];
                n_illegal |= word_illegal[word.n_lane][s];
            end
        l_bad = 1'b0;
        l_illegal = tie_illegal;
        for (int s = 0; s < 4; s++)
            if (l_taken[s]) begin
                l_bad |= word_bad[s][word.l_slot[s].a_addr[2:0]];
                l_illegal |= word_illegal[s][word.l_slot[s].a_addr[2:0]];
            end
        parity_early <= (n_bad && !word.n_late) || (l_bad && !word.l_late);
        parity_late <= (n_bad && word.n_late) || (l_bad && word.l_late);
        illegal_early <= (n_illegal && !word.n_late) || (l_illegal && !word.l_late);
        illegal_late <= (n_illegal && word.n_late) || (l_illegal && word.l_late);
    end
endmodule
