// One sub-circuit lane: switch states, tables, row program and a narrow FDP.
// A row is picked in one cycle, its first four operands are read in the next
// and it is issued in the third, when its table words arrive. Each table bank
// feeds the multiplier slot of its own number, which the FDP allows because
// its sum does not depend on the order of the terms, so only the operand
// index moves. Operands are read from LUT RAM, one copy per slot, and PASS
// rows set the natural bits from the early sign output of the FDP. Rows are
// taken from an issue order that is rebuilt whenever the program changes.
module kh_lane
    import kh_core_pkg::*;
(
    input  logic clk,
    input  logic rst,
    input  logic rst_cfg,

    // configuration
    input  logic enable,
    input  logic [2:0] passes,
    input  logic [1:0] switch_kind [6],
    input  logic [5:0] switch_gate [6],
    input  logic [35:0] gates,

    // row program and table writes
    input  logic row_we,
    input  logic row_clear,
    input  logic [1:0] row_wsel,
    input  logic [4:0] row_addr,
    input  logic [31:0] row_wdata,
    output logic [31:0] row_rdata [3],
    input  logic tbl_we,
    input  logic [2:0] tbl_bank,
    input  logic [8:0] tbl_row,
    input  logic [35:0] tbl_entry,

    // operand memories
    input  logic [7:0] j_bank,
    input  logic j_we,
    input  logic [3:0] j_waddr,
    input  logic [25:0] j_wop,
    input  logic opnd_we,
    input  logic [4:0] opnd_waddr,
    input  logic [25:0] opnd_wop,
    input  logic u_bank,
    input  logic w_bank,

    // step control
    input  logic build_enable,
    output logic order_ready,
    input  logic go,
    input  logic commit,
    input  logic load,
    input  logic [5:0] n_load,
    input  logic opnd_ready,
    input  logic dw_ready,
    input  logic wnew_ready,
    output logic final_state,
    output logic [5:0] state,
    output logic done,
    output logic out_finished,

    // table reads for the solver and the CRC scan
    input  logic srd_req,
    input  logic [5:0] srd_state,
    input  logic [5:0] srd_word,
    input  logic [4:0] srd_tag,
    input  logic srd_calc,
    output logic srd_valid,
    output logic [4:0] srd_tag_out,
    output logic [31:0] srd_coef,

    // history increments waiting for VADD
    output logic [7:0] dj_pending,
    input  logic [2:0] dj_sel,
    input  logic dj_take,
    output word_t dj_value,

    // outputs
    output logic y_valid,
    output logic [3:0] y_index,
    output word_t y_value,
    input  logic y_bank,
    input  logic [3:0] y_raddr,
    output logic y_rwritten,
    output word_t y_rdata,

    output logic fault_parity,
    output logic fault_overflow,
    output logic early_parity,
    output logic early_overflow
);
    localparam int TAG_W = 14;

    typedef enum logic [2:0] {
        MODE_PRE = 3'd0, MODE_POST = 3'd1, MODE_OUT1 = 3'd2, MODE_HIST1 = 3'd3,
        MODE_OUT2 = 3'd4, MODE_HIST2 = 3'd5
    } mode_t;

    typedef enum logic [2:0] {
        IDLE, PRE, PART1, PART1_WAIT, PART2, POST_WAIT, POST, DONE
    } phase_t;

    phase_t phase;

    // Row program
    logic [15:0] row_head_mem [32];
    logic [31:0] row_ops_lo_mem [32];
    logic [31:0] row_ops_hi_mem [32];
    logic [4:0] row_raddr;

    // The core clears all three words of a row at once after a configuration reset
    logic head_we;
    assign head_we = row_clear || (row_we && row_wsel == 2'd0);

    always_ff @(posedge clk) begin
        if (head_we) row_head_mem[row_addr] <= row_wdata[15:0];
        if (row_clear || (row_we && row_wsel == 2'd1)) row_ops_lo_mem[row_addr] <= row_wdata;
        if (row_clear || (row_we && row_wsel == 2'd2)) row_ops_hi_mem[row_addr] <= row_wdata;
    end


    logic [15:0] head_bits;
    logic [31:0] ops_lo, ops_hi;
    assign head_bits = row_head_mem[row_raddr];
    assign ops_lo = row_ops_lo_mem[row_raddr];
    assign ops_hi = row_ops_hi_mem[row_raddr];
    assign row_rdata[0] = {16'd0, head_bits};
    assign row_rdata[1] = ops_lo;
    assign row_rdata[2] = ops_hi;

    // Switch states
    logic [5:0] gate_bits, n_pass, n_post, n_cur;

    function automatic logic [5:0] form_state(input logic [5:0] g, input logic [5:0] n);
        logic [5:0] s;
        for (int i = 0; i < 6; i++) begin
            case (switch_kind[i])
                2'd1: s[i] = g[i];
                2'd2: s[i] = n[i];
                2'd3: s[i] = g[i] | n[i];
                default: s[i] = 1'b0;
            endcase
        end
        return s;
    endfunction

    logic [5:0] gate_pick;
    always_comb begin
        for (int i = 0; i < 6; i++) gate_pick[i] = switch_gate[i] < 6'd36 ? gates[switch_gate[i]] : 1'b0;
    end

    // Term placement
    function automatic logic [2:0] term_of(input logic [2:0] bank, input logic [2:0] first);
        return bank - first;
    endfunction

    function automatic logic bank_used(input logic [2:0] bank, input logic [2:0] first, input logic [3:0] count);
        return {1'b0, term_of(bank, first)} < count;
    endfunction

    function automatic logic [4:0] op_index(input logic [63:0] ops, input logic [2:0] term);
        return ops[8*term +: 5];
    endfunction

    // Issue order: PASS rows, then OUT rows without and with a w term, then
    // HIST rows without and with one, each group in program order. The order
    // is built in two scans of the row program, one counting the groups and
    // one placing the rows, while no step runs and the core leaves the port free.
    localparam int GROUP_NONE = 5;
    logic [4:0] order_mem [32];
    logic [5:0] group_start [6];
    logic [5:0] group_next [5];
    logic [1:0] build_scan;
    logic build_dirty, building, busy;
    logic [4:0] build_row;
    logic [2:0] row_group;

    always_comb begin
        logic w;
        w = 1'b0;
        for (int t = 0; t < 8; t++)
            if (3'(t) <= head_bits[4:2] && op_index({ops_hi, ops_lo}, 3'(t))[4:2] == 3'b100) w = 1'b1;
        case (head_bits[1:0])
            ROW_PASS: row_group = 3'd0;
            ROW_OUT: row_group = w ? 3'd2 : 3'd1;
            ROW_HIST: row_group = w ? 3'd4 : 3'd3;
            default: row_group = 3'(GROUP_NONE);
        endcase
    end

    assign busy = phase != IDLE && phase != DONE;
    assign building = build_dirty && build_enable && !busy;
    assign order_ready = !build_dirty;

    always_ff @(posedge clk) begin
        if (building && build_scan == 2'd2 && row_group != 3'(GROUP_NONE))
            order_mem[group_next[row_group][4:0]] <= build_row;
    end

    always_ff @(posedge clk) begin
        if (building) begin
            case (build_scan)
                2'd0: begin
                    if (row_group != 3'(GROUP_NONE)) group_next[row_group] <= group_next[row_group] + 6'd1;
                    if (build_row == 5'd31) build_scan <= 2'd1;
                end
                2'd1: begin
                    group_start[0] <= '0;
                    group_next[0] <= '0;
                    for (int g = 1; g < 6; g++) begin
                        logic [5:0] start;
                        start = '0;
                        for (int h = 0; h < g; h++) start = start + group_next[h];
                        group_start[g] <= start;
                        if (g < 5) group_next[g] <= start;
                    end
                    build_scan <= 2'd2;
                end
                default: begin
                    if (row_group != 3'(GROUP_NONE)) group_next[row_group] <= group_next[row_group] + 6'd1;
                    if (build_row == 5'd31) build_dirty <= 1'b0;
                end
            endcase
            if (build_scan != 2'd1) build_row <= build_row + 5'd1;
        end
        if (head_we || row_we) begin
            build_dirty <= 1'b1;
            build_scan <= 2'd0;
            build_row <= '0;
            for (int g = 0; g < 5; g++) group_next[g] <= '0;
        end
    end

    // Pick stage
    logic [5:0] cursor, range_end;
    logic [4:0] pick;
    logic second_hist;
    mode_t mode;
    logic pick_allowed, row_issue, read_issue, pick_w;

    assign pick = order_mem[cursor[4:0]];
    assign row_raddr = busy ? pick : building ? build_row : row_addr;

    always_comb begin
        case (phase)
            PRE: mode = MODE_PRE;
            POST, POST_WAIT, DONE: mode = MODE_POST;
            PART1, PART1_WAIT: mode = cursor < group_start[3] ? MODE_OUT1 : MODE_HIST1;
            default: mode = second_hist ? MODE_HIST2 : MODE_OUT2;
        endcase
        pick_w = phase == PART2 ||
                 (cursor >= group_start[2] && cursor < group_start[3]) || cursor >= group_start[4];
    end

    // Table store
    logic [35:0] entry [8];
    logic [8:0] tbl_rd_row;
    logic [7:0] tbl_clear;

    kh_table table_store (
        .clk, .wr_en(tbl_we), .wr_bank(tbl_bank), .wr_row(tbl_row), .wr_entry(tbl_entry),
        .rd_en(read_issue || row_issue), .rd_row(tbl_rd_row), .rd_clear(tbl_clear), .rd_entry(entry)
    );

    // Operand and result stages
    typedef struct packed {
        logic row;
        logic read;
        logic calc;
        logic [4:0] tag;
        logic [2:0] word;
        mode_t mode;
        logic [4:0] number;
        logic has_w;
        logic [4:0] dest;
        logic [2:0] first;
        logic [3:0] count;
        logic [63:0] ops;
    } stage_t;

    stage_t s1;
    /* verilator lint_off UNUSEDSIGNAL */
    stage_t s2;
    /* verilator lint_on UNUSEDSIGNAL */
    logic s2_long;
    assign s2_long = s2.row && s2.count > 4'd4;

    // A long row reads operands in both of its cycles, so the next pick waits one cycle
    logic gap;
    assign gap = s1.row && s1.count > 4'd4;

    assign read_issue = srd_req;
    assign row_issue = pick_allowed && cursor != range_end && !read_issue && !gap;
    assign tbl_rd_row = read_issue ? {srd_state, srd_word[5:3]} : {state, head_bits[10:8]};

    always_ff @(posedge clk) begin
        s1.row <= row_issue;
        s1.read <= read_issue;
        s1.calc <= srd_calc;
        s1.tag <= srd_tag;
        s1.word <= srd_word[2:0];
        s1.mode <= mode;
        s1.number <= pick;
        s1.has_w <= pick_w;
        s1.dest <= head_bits[15:11];
        s1.first <= head_bits[7:5];
        s1.count <= {1'b0, head_bits[4:2]} + 4'd1;
        s1.ops <= {ops_hi, ops_lo};
        s2 <= s1;
        if (rst) begin
            s1.row <= 1'b0;
            s1.read <= 1'b0;
            s2.row <= 1'b0;
            s2.read <= 1'b0;
        end
    end

    function automatic logic part_two(input mode_t m);
        return m == MODE_OUT2 || m == MODE_HIST2;
    endfunction

    // Operand address and zero flag: {from j memory, address, zero}
    function automatic logic [6:0] operand_at(input logic [4:0] index, input mode_t m);
        logic from_j, zero;
        logic [4:0] address;
        from_j = 1'b0;
        zero = 1'b0;
        address = '0;
        case (index[4:3])
            2'b00: begin
                from_j = 1'b1;
                address = {1'b0, j_bank[index[2:0]], index[2:0]};
            end
            2'b01: address = opnd_source(u_bank, index[2:0]);
            2'b10: begin
                if (index[2]) zero = 1'b1;
                case (m)
                    MODE_PRE: address = opnd_predicted(index[1:0]);
                    MODE_OUT2, MODE_HIST2: address = opnd_increment(index[1:0]);
                    MODE_POST: address = opnd_unknown(!w_bank, index[1:0]);
                    default: address = opnd_unknown(w_bank, index[1:0]);
                endcase
            end
            default: zero = 1'b1;
        endcase
        if (part_two(m) && index[4:2] != 3'b100) zero = 1'b1;
        return {from_j, address, zero};
    endfunction

    // Operand index of the term in each bank, the indices rotated by the first word
    logic [4:0] bank_index [8];
    logic [4:0] upper_index [4];
    always_comb begin
        logic [4:0] rotated [8];
        for (int b = 0; b < 8; b++) bank_index[b] = op_index(s1.ops, 3'(b));
        for (int level = 0; level < 3; level++) begin
            for (int b = 0; b < 8; b++) rotated[b] = bank_index[3'(b - (1 << level))];
            if (s1.first[level]) bank_index = rotated;
        end
    end

    always_ff @(posedge clk) for (int s = 0; s < 4; s++) upper_index[s] <= bank_index[s + 4];

    // Operand reads: slot s takes bank s or s + 4 of a short row in the
    // operand stage, and bank s + 4 of a long row in the issue stage. An
    // unused slot needs no zero operand, because its table word is cleared.
    logic [25:0] operand [4];
    logic [25:0] held [4];

    for (genvar s = 0; s < 4; s++) begin : slot
        logic [25:0] j_mem [16];
        logic [25:0] shared_mem [32];

        always_ff @(posedge clk) begin
            if (j_we) j_mem[j_waddr] <= j_wop;
            if (opnd_we) shared_mem[opnd_waddr] <= opnd_wop;
        end

        logic [4:0] index;
        logic [6:0] at;
        logic [25:0] value;
        always_comb begin
            index = bank_index[s];
            if (s1.count <= 4'd4 && !bank_used(3'(s), s1.first, s1.count)) index = bank_index[s + 4];
            if (s2_long) index = upper_index[s];
            at = operand_at(index, s2_long ? s2.mode : s1.mode);
        end

        assign value = at[6] ? j_mem[at[4:1]] : shared_mem[at[5:1]];
        assign operand[s] = {value[25], at[0] ? 8'd0 : value[24:17], value[16:0]};

        always_ff @(posedge clk) held[s] <= operand[s];
    end

    // Banks the read in the operand stage does not use
    always_comb begin
        tbl_clear = '0;
        for (int b = 0; b < 8; b++) begin
            if (s1.read && s1.word != 3'(b)) tbl_clear[b] = 1'b1;
            if (s1.row && !bank_used(3'(b), s1.first, s1.count)) tbl_clear[b] = 1'b1;
        end
    end


    // Table words and their faults
    logic [31:0] coef [8];
    logic [7:0] bank_bad, bank_huge;
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            coef[b] = entry_coef(entry[b]);
            bank_bad[b] = entry_bad(entry[b]);
            bank_huge[b] = coef[b][30:23] == 8'hff;
        end
    end

    // FDP
    logic fdp_valid, fdp_ready;
    word_t fdp_a [8], fdp_b [8], fdp_pass [1];
    logic [TAG_W-1:0] fdp_tag;
    logic [1:0] fdp_round;
    logic out_valid, out_overflow, sign_valid, sign_positive;
    logic [TAG_W-1:0] out_tag, sign_tag;
    word_t out_value;
    word_t part_mem [32];

    assign fdp_valid = s2.row;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            fdp_a[s] = coef_word(s2_long ? coef[s] : coef[s] | coef[s + 4]);
            fdp_b[s] = {held[s], 18'd0};
            fdp_a[s + 4] = coef_word(coef[s + 4]);
            fdp_b[s + 4] = {operand[s], 18'd0};
        end
    end
    assign fdp_pass[0] = part_two(s2.mode) ? part_mem[s2.number] : '0;
    assign fdp_round = (s2.mode == MODE_PRE || s2.mode == MODE_POST) ? 2'd0 : 2'd3;

    // A destination out of range is computed and then dropped
    logic dest_ok;
    always_comb begin
        case (s2.mode)
            MODE_PRE, MODE_POST: dest_ok = s2.dest < 5'd6;
            MODE_HIST1, MODE_HIST2: dest_ok = s2.dest < 5'd8;
            default: dest_ok = !s2.dest[4];
        endcase
    end
    assign fdp_tag = {s2.mode, s2.has_w, dest_ok, s2.number, s2.dest[3:0]};

    /* verilator lint_off PINCONNECTEMPTY */
    kh_fdp #(.LONG(0), .TERMS(8), .SLOTS(4), .PASS(1), .TAG_W(TAG_W)) fdp (
        .clk, .rst, .in_valid(fdp_valid), .in_ready(fdp_ready), .in_a(fdp_a), .in_b(fdp_b),
        .in_count(s2_long ? 4'd8 : 4'd4), .in_pass(fdp_pass), .in_round(fdp_round), .in_tag(fdp_tag),
        .out_valid, .out_tag, .out_value, .out_positive(), .out_overflow,
        .sign_valid, .sign_tag, .sign_positive
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The issue schedule leaves the FDP its cycle after a long row, so a row is never refused
`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && fdp_valid && !fdp_ready) $error("kh_lane: row %0d refused by the FDP", s2.number);
    end
`endif

    mode_t out_mode, sign_mode;
    logic out_has_w, out_dest_ok, sign_dest_ok;
    logic [4:0] out_row;
    logic [3:0] out_dest;
    /* verilator lint_off UNUSEDSIGNAL */
    logic sign_has_w;
    logic [4:0] sign_row;
    logic [3:0] sign_dest;
    /* verilator lint_on UNUSEDSIGNAL */
    assign {out_mode, out_has_w, out_dest_ok, out_row, out_dest} = out_tag;
    assign {sign_mode, sign_has_w, sign_dest_ok, sign_row, sign_dest} = sign_tag;

    // HIST rows and the post-solve pass raise late faults, after the DAC codes
    function automatic logic late_mode(input mode_t m);
        return m == MODE_HIST1 || m == MODE_HIST2 || m == MODE_POST;
    endfunction

    // Table faults, checked on the words in use, since the others are cleared
    logic row_bad, row_huge;
    logic [31:0] read_coef;
    assign row_bad = |bank_bad;
    assign row_huge = |bank_huge;
    assign read_coef = fdp_a[0][43:12] | fdp_a[1][43:12] | fdp_a[2][43:12] | fdp_a[3][43:12];

    always_ff @(posedge clk) begin
        fault_parity <= 1'b0;
        fault_overflow <= 1'b0;
        early_parity <= 1'b0;
        early_overflow <= 1'b0;
        srd_valid <= 1'b0;
        if (s2.read) begin
            srd_valid <= 1'b1;
            srd_tag_out <= s2.tag;
            srd_coef <= read_coef;
            fault_parity <= row_bad;
            fault_overflow <= s2.calc && row_huge;
            early_parity <= row_bad;
            early_overflow <= s2.calc && row_huge;
        end
        if (fdp_valid) begin
            fault_parity <= row_bad;
            fault_overflow <= row_huge;
            early_parity <= !late_mode(s2.mode) && row_bad;
            early_overflow <= !late_mode(s2.mode) && row_huge;
        end
        if (out_valid && out_overflow) begin
            fault_overflow <= 1'b1;
            if (!late_mode(out_mode)) early_overflow <= 1'b1;
        end
        if (rst) srd_valid <= 1'b0;
    end

    // Results
    always_ff @(posedge clk) begin
        if (out_valid && (out_mode == MODE_OUT1 || out_mode == MODE_HIST1) && out_has_w)
            part_mem[out_row] <= out_value;
    end

    word_t dj_mem [8];
    logic dj_write;
    assign dj_write = out_valid && out_dest_ok && (out_mode == MODE_HIST2 || (out_mode == MODE_HIST1 && !out_has_w));
    always_ff @(posedge clk) begin
        if (dj_write) dj_mem[out_dest[2:0]] <= out_value;
    end
    assign dj_value = dj_mem[dj_sel];

    always_ff @(posedge clk) begin
        if (dj_take) dj_pending[dj_sel] <= 1'b0;
        if (dj_write) dj_pending[out_dest[2:0]] <= 1'b1;
        if (rst || go) dj_pending <= '0;
    end

    logic y_final, y_write;
    assign y_final = out_valid && (out_mode == MODE_OUT2 || (out_mode == MODE_OUT1 && !out_has_w));
    assign y_write = y_final && out_dest_ok;

    always_ff @(posedge clk) begin
        y_valid <= y_write;
        y_index <= out_dest[3:0];
        y_value <= out_value;
        if (rst) y_valid <= 1'b0;
    end

    logic [5:0] y_count;
    always_ff @(posedge clk) begin
        if (y_final) y_count <= y_count + 6'd1;
        if (go || rst) y_count <= '0;
    end
    assign out_finished = !enable || y_count == group_start[3] - group_start[1];

    word_t y_mem [32];
    logic [15:0] y_written, y_written_next;
    always_ff @(posedge clk) begin
        if (y_valid) y_mem[{!y_bank, y_index}] <= y_value;
    end
    always_ff @(posedge clk) begin
        if (y_valid) y_written_next[y_index] <= 1'b1;
        if (go) y_written_next <= '0;
        if (commit) y_written <= y_written_next;
        if (rst_cfg) begin
            y_written <= '0;
            y_written_next <= '0;
        end
    end
    assign y_rdata = y_mem[{y_bank, y_raddr}];
    assign y_rwritten = y_written[y_raddr];

    // Sequencer
    logic [1:0] pass_done;
    logic [5:0] outstanding, signs_left;
    logic drained, picked_all, pass_pick, pass_sign, pass_end;
    logic [5:0] n_merged;

    assign picked_all = cursor == range_end;
    assign pass_pick = row_issue && (mode == MODE_PRE || mode == MODE_POST);
    assign pass_sign = sign_valid && (sign_mode == MODE_PRE || sign_mode == MODE_POST);
    assign drained = picked_all && !s1.row && !s2.row && outstanding == '0 && signs_left == '0;

    // The state of the next pass is formed in the cycle of the last sign
    always_comb begin
        n_merged = n_pass;
        if (sign_valid && sign_mode == MODE_PRE && sign_dest_ok) n_merged[sign_dest[2:0]] = sign_positive;
    end
    assign pass_end = phase == PRE && picked_all && signs_left == 6'(sign_valid && sign_mode == MODE_PRE);

    always_comb begin
        case (phase)
            PRE: pick_allowed = opnd_ready;
            PART1, PART2, POST: pick_allowed = 1'b1;
            default: pick_allowed = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (fdp_valid && !out_valid) outstanding <= outstanding + 6'd1;
        else if (!fdp_valid && out_valid) outstanding <= outstanding - 6'd1;

        if (pass_pick && !pass_sign) signs_left <= signs_left + 6'd1;
        else if (!pass_pick && pass_sign) signs_left <= signs_left - 6'd1;

        if (sign_valid && sign_dest_ok && sign_mode == MODE_PRE) n_pass[sign_dest[2:0]] <= sign_positive;
        if (sign_valid && sign_dest_ok && sign_mode == MODE_POST) n_post[sign_dest[2:0]] <= sign_positive;

        if (row_issue) cursor <= cursor + 6'd1;

        case (phase)
            IDLE, DONE: ;
            PRE: if (pass_end) begin
                state <= form_state(gate_bits, n_merged);
                if (3'(pass_done) + 3'd2 >= passes) begin
                    final_state <= 1'b1;
                    cursor <= group_start[1];
                    range_end <= group_start[5];
                    phase <= PART1;
                end else begin
                    pass_done <= pass_done + 2'd1;
                    cursor <= '0;
                end
            end
            PART1: if (picked_all) phase <= PART1_WAIT;
            PART1_WAIT: if (drained && dw_ready) begin
                cursor <= group_start[2];
                range_end <= group_start[3];
                second_hist <= 1'b0;
                phase <= PART2;
            end
            PART2: if (picked_all) begin
                if (!second_hist) begin
                    cursor <= group_start[4];
                    range_end <= group_start[5];
                    second_hist <= 1'b1;
                end else begin
                    phase <= POST_WAIT;
                end
            end
            POST_WAIT: if (wnew_ready) begin
                cursor <= '0;
                range_end <= group_start[1];
                phase <= POST;
            end
            POST: if (drained) phase <= DONE;
            default: phase <= IDLE;
        endcase

        if (go) begin
            gate_bits <= gate_pick;
            n_pass <= n_cur;
            n_post <= n_cur;
            state <= enable ? form_state(gate_pick, n_cur) : 6'd0;
            pass_done <= '0;
            final_state <= !enable;
            cursor <= '0;
            range_end <= enable ? group_start[1] : '0;
            phase <= enable ? PRE : DONE;
        end

        if (commit) n_cur <= n_post;
        if (load) n_cur <= n_load;

        if (rst) begin
            phase <= IDLE;
            cursor <= '0;
            range_end <= '0;
            outstanding <= '0;
            signs_left <= '0;
            state <= '0;
            final_state <= 1'b0;
        end

        // The natural bits of the last completed step survive a control reset
        if (rst_cfg) n_cur <= '0;
    end

    assign done = phase == DONE;
endmodule
