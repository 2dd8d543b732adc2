// One sub-circuit lane: switch states, tables, row program and a narrow FDP.
// Each step the lane runs its PASS rows once per pre-solve pass, lends its
// table port to the solver for G and g-term words, then runs the OUT and
// HIST rows in two parts around the solve and the PASS rows once more.
// Everything waits on result strobes, so any FDP latency is tolerated.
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
    input  logic [1:0] row_wsel,
    input  logic [4:0] row_addr,
    input  logic [31:0] row_wdata,
    output logic [31:0] row_rdata [3],
    input  logic tbl_we,
    input  logic [2:0] tbl_bank,
    input  logic [8:0] tbl_row,
    input  logic [35:0] tbl_entry,

    // operands
    input  logic [25:0] j_op [8],
    input  logic [25:0] u_op [8],
    input  logic [25:0] wp_op [4],
    input  logic [25:0] wold_op [4],
    input  logic [25:0] wnew_op [4],
    input  logic [25:0] dw_op [4],

    // step control
    input  logic go,
    input  logic commit,
    input  logic load,
    input  logic [5:0] n_load,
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
    input  logic srd_done,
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

    typedef enum logic [3:0] {
        IDLE, PRE, PRE_WAIT, FINAL, PART1, PART1_WAIT, PART2, POST_WAIT, POST, POST_DRAIN, DONE
    } phase_t;

    phase_t phase;

    // Row program
    logic [15:0] row_head_mem [32];
    logic [31:0] row_ops_lo_mem [32];
    logic [31:0] row_ops_hi_mem [32];
    logic [31:0] pass_mask, out_mask, hist_mask;
    logic [4:0] row_raddr;

    always_ff @(posedge clk) begin
        if (row_we && row_wsel == 2'd0) row_head_mem[row_addr] <= row_wdata[15:0];
        if (row_we && row_wsel == 2'd1) row_ops_lo_mem[row_addr] <= row_wdata;
        if (row_we && row_wsel == 2'd2) row_ops_hi_mem[row_addr] <= row_wdata;
    end

    // Row words read as zero until written after a configuration reset
    logic [31:0] row_set [3];
    always_ff @(posedge clk) begin
        if (row_we && row_wsel != 2'd3) row_set[row_wsel][row_addr] <= 1'b1;
        if (rst_cfg) for (int w = 0; w < 3; w++) row_set[w] <= '0;
    end

    always_ff @(posedge clk) begin
        if (row_we && row_wsel == 2'd0) begin
            pass_mask[row_addr] <= row_wdata[1:0] == ROW_PASS;
            out_mask[row_addr] <= row_wdata[1:0] == ROW_OUT;
            hist_mask[row_addr] <= row_wdata[1:0] == ROW_HIST;
        end
        if (rst_cfg) begin
            pass_mask <= '0;
            out_mask <= '0;
            hist_mask <= '0;
        end
    end

    logic [15:0] head_bits;
    logic [31:0] ops_lo, ops_hi;
    assign head_bits = row_set[0][row_raddr] ? row_head_mem[row_raddr] : 16'd0;
    assign ops_lo = row_set[1][row_raddr] ? row_ops_lo_mem[row_raddr] : 32'd0;
    assign ops_hi = row_set[2][row_raddr] ? row_ops_hi_mem[row_raddr] : 32'd0;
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


    // Table store
    logic tbl_rd;
    logic [8:0] tbl_rd_row;
    logic adv;
    logic [35:0] entry [8];

    kh_table table_store (
        .clk, .wr_en(tbl_we), .wr_bank(tbl_bank), .wr_row(tbl_row), .wr_entry(tbl_entry),
        .rd_en(tbl_rd), .rd_row(tbl_rd_row), .hold(!adv), .rd_entry(entry)
    );

    // Issue pipeline, select stage
    logic [31:0] pending;
    logic [4:0] pick;
    logic pick_any;
    mode_t mode;
    logic [31:0] w_rows;

    always_comb begin
        pick = '0;
        for (int q = 31; q >= 0; q--) if (pending[q]) pick = 5'(q);
    end
    assign pick_any = |pending;

    logic row_issue, read_issue;
    logic busy;
    assign busy = phase != IDLE && phase != DONE;
    assign read_issue = srd_req && (phase == FINAL || !busy) && adv;
    assign row_issue = pick_any && adv && (phase == PRE || phase == PART1 || phase == PART2 || phase == POST);
    assign row_raddr = busy ? pick : row_addr;
    assign tbl_rd = read_issue || row_issue;
    assign tbl_rd_row = read_issue ? {srd_state, srd_word[5:3]} : {state, head_bits[10:8]};

    // Read and output stages
    typedef struct packed {
        logic valid;
        logic is_read;
        logic calc;
        logic [4:0] tag;
        logic [2:0] word;
        mode_t mode;
        logic [4:0] row;
        logic [15:0] head;
        logic [63:0] ops;
    } stage_t;

    stage_t s1, s2;

    always_ff @(posedge clk) begin
        if (adv) begin
            s1.valid <= tbl_rd;
            s1.is_read <= read_issue;
            s1.calc <= srd_calc;
            s1.tag <= srd_tag;
            s1.word <= srd_word[2:0];
            s1.mode <= mode;
            s1.row <= pick;
            s1.head <= head_bits;
            s1.ops <= {ops_hi, ops_lo};
            s2 <= s1;
        end
        if (rst) begin
            s1.valid <= 1'b0;
            s2.valid <= 1'b0;
        end
    end

    // Words and operands of the row in the output stage
    logic [2:0] first_offset;
    logic [3:0] term_count;
    logic long_row;
    logic [4:0] op_index [8];
    logic [25:0] w_choice [4];
    assign first_offset = s2.head[7:5];
    assign term_count = {1'b0, s2.head[4:2]} + 4'd1;
    assign long_row = term_count > 4'd4;
    for (genvar t = 0; t < 8; t++) begin : opidx
        assign op_index[t] = s2.ops[8*t +: 5];
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            case (s2.mode)
                MODE_PRE: w_choice[c] = wp_op[c];
                MODE_POST: w_choice[c] = wnew_op[c];
                MODE_OUT2, MODE_HIST2: w_choice[c] = dw_op[c];
                default: w_choice[c] = wold_op[c];
            endcase
        end
    end

    function automatic logic [25:0] pick_operand(input logic [4:0] index, input logic second);
        if (second) return index[4:2] == 3'b100 ? w_choice[index[1:0]] : 26'd0;
        if (index[4] == 1'b0) return index[3] ? u_op[index[2:0]] : j_op[index[2:0]];
        if (index[3:2] == 2'b00) return w_choice[index[1:0]];
        return 26'd0;
    endfunction

    logic half;
    logic part_two;
    word_t fetch_a [4];
    logic [25:0] fetch_b [4];
    logic [3:0] fetch_bad, fetch_huge;
    word_t hold_a [4];
    logic [25:0] hold_b [4];
    logic [3:0] hold_bad, hold_huge;
    assign part_two = s2.mode == MODE_OUT2 || s2.mode == MODE_HIST2;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic [2:0] slot;
            logic [35:0] e;
            logic used;
            slot = first_offset + 3'(p) + (half ? 3'd4 : 3'd0);
            e = entry[slot];
            used = (half ? 4'(p + 4) : 4'(p)) < term_count;
            fetch_a[p] = coef_word(entry_coef(e));
            fetch_b[p] = pick_operand(op_index[half ? p + 4 : p], part_two);
            fetch_bad[p] = used && entry_bad(e);
            fetch_huge[p] = used && entry_coef(e)[30:23] == 8'hff;
        end
    end

    // FDP
    logic fdp_valid, fdp_ready;
    word_t fdp_a [8], fdp_b [8], fdp_pass [1];
    logic [TAG_W-1:0] fdp_tag;
    logic [1:0] fdp_round;
    logic out_valid, out_positive, out_overflow;
    logic [TAG_W-1:0] out_tag;
    word_t out_value;
    word_t part_mem [32];
    logic has_w;

    always_comb begin
        has_w = 1'b0;
        for (int t = 0; t < 8; t++)
            if (4'(t) < term_count && op_index[t][4:2] == 3'b100) has_w = 1'b1;
    end

    logic s2_row;
    assign s2_row = s2.valid && !s2.is_read;
    assign fdp_valid = s2_row && (!long_row || half);

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            fdp_a[p] = long_row ? hold_a[p] : fetch_a[p];
            fdp_b[p] = long_row ? {hold_b[p], 18'd0} : {fetch_b[p], 18'd0};
            fdp_a[p + 4] = long_row ? fetch_a[p] : '0;
            fdp_b[p + 4] = long_row ? {fetch_b[p], 18'd0} : '0;
        end
    end
    assign fdp_pass[0] = part_two ? part_mem[s2.row] : '0;
    assign fdp_round = (s2.mode == MODE_PRE || s2.mode == MODE_POST) ? 2'd0 : 2'd3;
    // A destination out of range is computed and then dropped
    logic dest_ok;
    always_comb begin
        case (s2.mode)
            MODE_PRE, MODE_POST: dest_ok = s2.head[15:11] < 5'd6;
            MODE_HIST1, MODE_HIST2: dest_ok = s2.head[15:11] < 5'd8;
            default: dest_ok = !s2.head[15];
        endcase
    end
    assign fdp_tag = {s2.mode, has_w, dest_ok, s2.row, s2.head[14:11]};

    assign adv = !(s2_row && ((long_row && !half) || !fdp_ready));

    always_ff @(posedge clk) begin
        if (s2_row && long_row && !half) begin
            half <= 1'b1;
            hold_a <= fetch_a;
            hold_b <= fetch_b;
            hold_bad <= fetch_bad;
            hold_huge <= fetch_huge;
        end else if (adv) begin
            half <= 1'b0;
        end
        if (rst) half <= 1'b0;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    kh_fdp #(.LONG(0), .TERMS(8), .SLOTS(4), .PASS(1), .TAG_W(TAG_W)) fdp (
        .clk, .rst, .in_valid(fdp_valid), .in_ready(fdp_ready), .in_a(fdp_a), .in_b(fdp_b),
        .in_count(term_count), .in_pass(fdp_pass), .in_round(fdp_round), .in_tag(fdp_tag),
        .out_valid, .out_tag, .out_value, .out_positive, .out_overflow,
        .sign_valid(), .sign_tag(), .sign_positive()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    mode_t out_mode;
    logic out_has_w, out_dest_ok;
    logic [4:0] out_row;
    logic [3:0] out_dest;
    assign {out_mode, out_has_w, out_dest_ok, out_row, out_dest} = out_tag;

    // HIST rows and the post-solve pass raise late faults, after the DAC codes
    function automatic logic late_mode(input mode_t m);
        return m == MODE_HIST1 || m == MODE_HIST2 || m == MODE_POST;
    endfunction

    // Table faults, checked on the words in use
    logic issue_fire;
    assign issue_fire = fdp_valid && fdp_ready;

    logic srd_bad, srd_huge;
    logic [35:0] srd_entry;
    assign srd_entry = entry[s2.word];
    assign srd_bad = entry_bad(srd_entry);
    assign srd_huge = entry_coef(srd_entry)[30:23] == 8'hff;

    always_ff @(posedge clk) begin
        fault_parity <= 1'b0;
        fault_overflow <= 1'b0;
        early_parity <= 1'b0;
        early_overflow <= 1'b0;
        srd_valid <= 1'b0;
        if (s2.valid && s2.is_read && adv) begin
            srd_valid <= 1'b1;
            srd_tag_out <= s2.tag;
            srd_coef <= entry_coef(srd_entry);
            fault_parity <= srd_bad;
            fault_overflow <= s2.calc && srd_huge;
            early_parity <= srd_bad;
            early_overflow <= s2.calc && srd_huge;
        end
        if (issue_fire) begin
            fault_parity <= (|fetch_bad) || (long_row && |hold_bad);
            fault_overflow <= (|fetch_huge) || (long_row && |hold_huge);
            early_parity <= !late_mode(s2.mode) && ((|fetch_bad) || (long_row && |hold_bad));
            early_overflow <= !late_mode(s2.mode) && ((|fetch_huge) || (long_row && |hold_huge));
        end
        if (out_valid && out_overflow) begin
            fault_overflow <= 1'b1;
            if (!late_mode(out_mode)) early_overflow <= 1'b1;
        end
        if (rst) srd_valid <= 1'b0;
    end

    // Results
    logic [5:0] outstanding;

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

    logic [5:0] out_rows, y_count;
    always_comb begin
        out_rows = '0;
        for (int q = 0; q < 32; q++) out_rows = out_rows + 6'(out_mask[q]);
    end

    always_ff @(posedge clk) begin
        if (y_final) y_count <= y_count + 6'd1;
        if (go || rst) y_count <= '0;
    end
    assign out_finished = !enable || y_count == out_rows;

    word_t y_mem [32];
    logic [15:0] y_written, y_written_next;
    always_ff @(posedge clk) begin
        if (y_valid) y_mem[{!y_bank, y_index}] <= y_value;
    end
    always_ff @(posedge clk) begin
        if (y_valid) y_written_next[y_index] <= 1'b1;
        if (go) y_written_next <= '0;
        if (commit) y_written <= y_written_next;
        if (rst) begin
            y_written <= '0;
            y_written_next <= '0;
        end
    end
    assign y_rdata = y_mem[{y_bank, y_raddr}];
    assign y_rwritten = y_written[y_raddr];

    // Sequencer
    logic [1:0] pass_done;
    logic drained;
    assign drained = pending == '0 && !s1.valid && !s2.valid && outstanding == '0 && !row_issue;

    always_ff @(posedge clk) begin
        if (issue_fire && !(out_valid)) outstanding <= outstanding + 6'd1;
        else if (!issue_fire && out_valid) outstanding <= outstanding - 6'd1;

        if (out_valid && out_dest_ok && out_mode == MODE_PRE) n_pass[out_dest[2:0]] <= out_positive;
        if (out_valid && out_dest_ok && out_mode == MODE_POST) n_post[out_dest[2:0]] <= out_positive;

        if (row_issue) begin
            pending[pick] <= 1'b0;
        end
        if (row_issue && mode == MODE_OUT1 || row_issue && mode == MODE_HIST1) begin
            logic w;
            w = 1'b0;
            for (int t = 0; t < 8; t++) begin
                logic [2:0] group;
                group = t < 4 ? ops_lo[8*t + 2 +: 3] : ops_hi[8*(t-4) + 2 +: 3];
                if (3'(t) <= head_bits[4:2] && group == 3'b100) w = 1'b1;
            end
            w_rows[pick] <= w;
        end

        case (phase)
            IDLE: ;
            PRE: if (!pick_any) phase <= PRE_WAIT;
            PRE_WAIT: if (drained) begin
                state <= form_state(gate_bits, n_pass);
                if (3'(pass_done) + 3'd2 >= passes) begin
                    phase <= FINAL;
                end else begin
                    pass_done <= pass_done + 2'd1;
                    pending <= pass_mask;
                    phase <= PRE;
                end
            end
            FINAL: if (srd_done) begin
                pending <= out_mask;
                mode <= MODE_OUT1;
                phase <= PART1;
            end
            PART1: if (!pick_any) begin
                if (mode == MODE_OUT1) begin
                    pending <= hist_mask;
                    mode <= MODE_HIST1;
                end else begin
                    phase <= PART1_WAIT;
                end
            end
            PART1_WAIT: if (drained && dw_ready) begin
                pending <= out_mask & w_rows;
                mode <= MODE_OUT2;
                phase <= PART2;
            end
            PART2: if (!pick_any) begin
                if (mode == MODE_OUT2) begin
                    pending <= hist_mask & w_rows;
                    mode <= MODE_HIST2;
                end else begin
                    phase <= POST_WAIT;
                end
            end
            POST_WAIT: if (wnew_ready && !s1.valid && !s2.valid) begin
                pending <= pass_mask;
                mode <= MODE_POST;
                phase <= POST;
            end
            POST: if (!pick_any) phase <= POST_DRAIN;
            POST_DRAIN: if (drained) phase <= DONE;
            DONE: ;
            default: phase <= IDLE;
        endcase

        if (go) begin
            gate_bits <= gate_pick;
            n_pass <= n_cur;
            n_post <= n_cur;
            state <= enable ? form_state(gate_pick, n_cur) : 6'd0;
            pass_done <= '0;
            w_rows <= '0;
            if (enable) begin
                pending <= pass_mask;
                mode <= MODE_PRE;
                phase <= PRE;
            end else begin
                pending <= '0;
                phase <= FINAL;
            end
        end

        if (phase == FINAL && srd_done && !enable) phase <= DONE;

        if (commit) n_cur <= n_post;
        if (load) n_cur <= n_load;

        if (rst) begin
            phase <= IDLE;
            pending <= '0;
            outstanding <= '0;
            mode <= MODE_PRE;
            state <= '0;
            n_cur <= '0;
        end
    end

    assign final_state = phase == FINAL;
    assign done = phase == DONE;
endmodule
