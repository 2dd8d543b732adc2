// Smoke run of kh_sched_core on a hand-written microprogram with exact values
`timescale 1ns / 1ps
module sched_smoke;
    logic clk = 1'b0;
    logic rst_ctl = 1'b1, rst_cfg = 1'b1;
    logic step_start = 1'b0;
    logic [35:0] gate_in = '0;
    logic halt_all = 1'b0;
    logic bus_req = 1'b0, bus_we = 1'b0;
    logic [23:0] bus_addr = '0;
    logic [31:0] bus_wdata = '0;
    logic bus_ack, bus_err;
    logic [31:0] bus_rdata;
    logic [4:0] res_valid;
    logic [5:0] res_index [5];
    logic [43:0] res_value [5];
    logic out_done, out_fault, step_done, step_fault, running, faulted, res_load;
    logic [7:0] fault_code;

    kh_sched_core #(.BASE(4'h1)) dut (.*);

    always #5 clk = !clk;

    int errors = 0;
    int plant = 0;
    longint cycle = 0;
    longint start_cycle = 0;

    // Loop bounds kept in variables so that the simulator does not unroll them
    int lane_count = 4, state_count = 64, word_count = 64, program_count = 128, register_count = 9;
    int row_registers = 384, switch_count = 32, pair_count = 16, wait_limit = 40;
    always @(posedge clk) cycle <= cycle + 1;

    // Number conversions
    function automatic logic [43:0] value_of(input real x);
        logic [63:0] d;
        if (x == 0.0) return '0;
        d = $realtobits(x);
        return {d[63], 8'(int'(d[62:52]) - 1023 + 127), d[51:17]};
    endfunction

    function automatic logic [31:0] coef_of(input real x);
        logic [43:0] v;
        v = value_of(x);
        return v[43:12];
    endfunction

    function automatic logic [25:0] operand_of(input real x);
        logic [43:0] v;
        v = value_of(x);
        return v[43:18];
    endfunction

    // Register bus
    task automatic access(input logic we, input logic [19:0] offset, input logic [31:0] data,
                          output logic [31:0] rdata, output logic err);
        @(negedge clk);
        bus_req = 1'b1;
        bus_we = we;
        bus_addr = {4'h1, offset};
        bus_wdata = data;
        @(negedge clk);
        bus_req = 1'b0;
        while (!bus_ack) @(negedge clk);
        rdata = bus_rdata;
        err = bus_err;
    endtask

    task automatic write(input logic [19:0] offset, input logic [31:0] data, input logic expect_err = 1'b0);
        logic [31:0] rdata;
        logic err;
        access(1'b1, offset, data, rdata, err);
        if (err != expect_err) begin
            $display("FAIL write %05h: bus_err %0d", offset, err);
            errors++;
        end
    endtask

    task automatic read(input logic [19:0] offset, output logic [31:0] data);
        logic err;
        access(1'b0, offset, 32'd0, data, err);
        if (err) begin
            $display("FAIL read %05h refused", offset);
            errors++;
        end
    endtask

    task automatic write_value(input logic [19:0] offset, input logic [43:0] v);
        write(offset, v[31:0]);
        write(offset + 20'd4, {20'd0, v[43:32]});
    endtask

    task automatic expect_value(input string name, input logic [19:0] offset, input real x);
        logic [31:0] low, high;
        logic [43:0] got;
        read(offset, low);
        read(offset + 20'd4, high);
        got = {high[11:0], low};
        if (got !== value_of(x)) begin
            $display("FAIL %s: %011h, expected %011h (%f)", name, got, value_of(x), x);
            errors++;
        end
    endtask

    task automatic expect_word(input string name, input logic [19:0] offset, input logic [31:0] x);
        logic [31:0] got;
        read(offset, got);
        if (got !== x) begin
            $display("FAIL %s: %08h, expected %08h", name, got, x);
            errors++;
        end
    endtask

    // Reference CRC over what the bench wrote: tables, CONFIG, SWITCH, GTERM,
    // TIE, ROW (all zero here), UCODE and UCODE_HEADER
    logic [31:0] table_shadow [4][64][64];
    logic [31:0] config_shadow, switch_shadow [32], tie_shadow [16], header_shadow;

    function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [31:0] data);
        logic [31:0] c;
        c = crc;
        for (int i = 0; i < 32; i++) c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hedb8_8320 : 32'd0);
        return c;
    endfunction

    function automatic logic [31:0] expected_crc();
        logic [31:0] c;
        c = '1;
        for (int k = 0; k < lane_count; k++)
            for (int st = 0; st < state_count; st++)
                for (int i = 0; i < word_count; i++) c = crc_update(c, table_shadow[k][st][i]);
        c = crc_update(c, config_shadow);
        for (int i = 0; i < switch_count; i++) c = crc_update(c, switch_shadow[i]);
        for (int i = 0; i < pair_count; i++) c = crc_update(c, 32'd0);
        for (int i = 0; i < pair_count; i++) c = crc_update(c, tie_shadow[i]);
        for (int i = 0; i < row_registers; i++) c = crc_update(c, 32'd0);
        for (int w = 0; w < program_count; w++)
            for (int i = 0; i < register_count; i++) c = crc_update(c, program_words[w][32*i +: 32]);
        c = crc_update(c, header_shadow);
        return ~c;
    endfunction

    task automatic write_table(input int k, input int st, input int i, input real x);
        write(20'h10000 + 20'(4 * (4096 * k + 64 * st + i)), coef_of(x));
        table_shadow[k][st][i] = coef_of(x);
    endtask

    // Microprogram under construction
    logic [287:0] program_words [128];

    task automatic field(input int word, input int low, input int width, input int value);
        for (int b = 0; b < width; b++) program_words[word][low + b] = 1'((value >> b) & 1);
    endtask

    task automatic lane_read(input int word, input int lane, input int group);
        field(word, 4 * lane, 1, 1);
        field(word, 4 * lane + 1, 3, group);
    endtask

    task automatic n_issue(input int word, input int lane, input int slots, input int round, input int kind,
                           input int dest);
        field(word, 20, 1, 1);
        field(word, 21, 2, lane);
        field(word, 23, 8, slots);
        field(word, 101, 2, round);
        field(word, 103, 3, kind);
        field(word, 106, 6, dest);
    endtask

    task automatic l_slot(input int word, input int slot, input int a_sel, input int a_addr, input int b_sel,
                          input int b_addr, input int negate);
        field(word, 120, 1, 1);
        field(word, 121 + 17 * slot, 2, a_sel);
        field(word, 123 + 17 * slot, 6, a_addr);
        field(word, 129 + 17 * slot, 2, b_sel);
        field(word, 131 + 17 * slot, 6, b_addr);
        field(word, 137 + 17 * slot, 1, negate);
    endtask

    // Prologue at word 96: operand copies of w and j, the sine value and u
    localparam int PROLOGUE = 96;
    localparam int PROLOGUE_LENGTH = 19;
    localparam int STEP_LENGTH = 56;

    task automatic build_program();
        for (int w = 0; w < program_count; w++) program_words[w] = '0;

        // w0 and j0 rounded into banked operands 64 and 65
        field(PROLOGUE + 0, 232, 1, 1);
        field(PROLOGUE + 0, 233, 6, 40);
        field(PROLOGUE + 0, 239, 1, 1);
        field(PROLOGUE + 0, 240, 7, 64);
        field(PROLOGUE + 1, 232, 1, 1);
        field(PROLOGUE + 1, 233, 6, 0);
        field(PROLOGUE + 1, 239, 1, 1);
        field(PROLOGUE + 1, 240, 7, 65);
        // sine value of source 0 into plain operand 0, then u0 = A * s + offset
        field(PROLOGUE + 3, 247, 1, 1);
        field(PROLOGUE + 3, 248, 3, 0);
        field(PROLOGUE + 3, 252, 7, 0);
        n_issue(PROLOGUE + 9, 0, 8'h01, 2, 7, 0);
        field(PROLOGUE + 9, 31, 7, 0);
        field(PROLOGUE + 9, 87, 2, 2);
        field(PROLOGUE + 9, 90, 2, 2);
        field(PROLOGUE + 9, 98, 3, 0);
        field(PROLOGUE + 9, 112, 7, 66);
        field(PROLOGUE + 18, 260, 1, 1);

        // y0 = word0 * w0 + word1 * j0
        lane_read(1, 0, 0);
        n_issue(3, 0, 8'h03, 2, 4, 0);
        field(3, 31, 7, 64);
        field(3, 38, 7, 65);
        // pass sign of word2 * u0 into switch 0, state formed at 10
        n_issue(4, 0, 8'h04, 0, 1, 0);
        field(4, 31 + 14, 7, 66);
        field(10, 16, 4, 4'b0001);
        // y1 = word0 of the new state * u0
        lane_read(11, 0, 0);
        n_issue(13, 0, 8'h01, 2, 4, 1);
        field(13, 31, 7, 66);
        // w0 = VADD(copy of w0, TIE[0]) as a one-beat L row, rounded into operand 64 for the next step
        field(13, 232, 1, 1);
        field(13, 233, 6, 40);
        field(13, 240, 7, 1);
        l_slot(15, 0, 2, 1, 2, 0, 0);
        field(15, 189, 2, 2);
        field(15, 191, 6, 0);
        field(15, 197, 1, 1);
        field(15, 198, 2, 1);
        field(15, 200, 3, 2);
        field(15, 203, 1, 1);
        field(15, 204, 6, 2);
        field(15, 218, 1, 1);
        field(15, 219, 6, 40);
        field(15, 225, 6, 16);
        field(15, 210, 1, 1);
        field(15, 211, 7, 64);
        // j0 = w0 * 1 + w0 * w0 + j0 as a two-beat row, and into operand 65
        l_slot(25, 0, 2, 2, 2, 0, 0);
        l_slot(26, 0, 2, 2, 1, 2, 0);
        field(26, 189, 2, 1);
        field(26, 191, 6, 0);
        field(26, 197, 1, 1);
        field(26, 198, 2, 1);
        field(26, 200, 3, 3);
        field(26, 218, 1, 1);
        field(26, 219, 6, 0);
        field(26, 225, 6, 32);
        field(26, 210, 1, 1);
        field(26, 211, 7, 65);
        // det = 1, its reciprocal, dw0 = -(rcp * w0) into value file 3, plain operand 1 and the state store
        l_slot(28, 0, 3, 0, 2, 0, 0);
        field(28, 197, 1, 1);
        field(28, 198, 2, 1);
        field(28, 200, 3, 1);
        n_issue(45, 0, 8'h01, 1, 6, 3);
        field(45, 31, 7, 64);
        field(45, 87, 2, 1);
        field(45, 89, 1, 1);
        field(45, 98, 3, 0);
        field(45, 112, 7, 1);
        // u0 again for the next step
        field(30, 247, 1, 1);
        field(30, 248, 3, 0);
        field(30, 252, 7, 0);
        n_issue(36, 0, 8'h01, 2, 7, 0);
        field(36, 31, 7, 0);
        field(36, 87, 2, 2);
        field(36, 90, 2, 2);
        field(36, 98, 3, 0);
        field(36, 112, 7, 66);
        field(52, 259, 1, 1);
        field(55, 260, 1, 1);
    endtask

    // Results seen on the streams
    real y_seen [16];
    int y_count, w_count, j_count;
    logic [43:0] w_last, j_last;
    int out_done_at, step_done_at;

    always @(posedge clk) begin
        if (res_valid[0]) begin
            y_count++;
            if (res_index[0] < 16) y_seen[res_index[0]] = 1.0;
        end
        if (res_valid[1] && res_index[1] == 6'd16) begin
            w_count++;
            w_last = res_value[1];
        end
        if (res_valid[1] && res_index[1] == 6'd32) begin
            j_count++;
            j_last = res_value[1];
            if (!dut.out_sent) begin
                $display("FAIL history term presented before out_done");
                errors++;
            end
        end
        if (res_valid[2] || res_valid[3] || res_valid[4]) begin
            $display("FAIL streams 2 to 4 not idle");
            errors++;
        end
        if (out_done) out_done_at = int'(cycle - start_cycle);
        if (step_done) step_done_at = int'(cycle - start_cycle);
    end

    task automatic run_step(input int period);
        @(negedge clk);
        step_start = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        step_start = 1'b0;
        repeat (period - 1) @(negedge clk);
    endtask

    logic [31:0] status, j0_low, j0_high;
    logic [43:0] got;

    initial begin
        if (!$value$plusargs("plant=%d", plant)) plant = 0;
        repeat (4) @(negedge clk);
        rst_ctl = 1'b0;
        rst_cfg = 1'b0;
        repeat (300) @(negedge clk);

        build_program();
        // Planted bugs in the expectations or the program, each must fail the run
        if (plant == 1) field(3, 38, 7, 64);
        if (plant == 2) field(26, 197, 1, 0);
        if (plant == 3) field(PROLOGUE + 9, 90, 2, 0);
        // Programs that break a timing rule, each caught by its assertion in the RTL
        if (plant == 5) begin
            for (int b = 120; b < 232; b++) program_words[27][b] = program_words[28][b];
            for (int b = 120; b < 232; b++) program_words[28][b] = 1'b0;
        end
        if (plant == 6) begin
            for (int b = 20; b < 120; b++) program_words[PROLOGUE + 8][b] = program_words[PROLOGUE + 9][b];
            for (int b = 20; b < 120; b++) program_words[PROLOGUE + 9][b] = 1'b0;
        end
        if (plant == 7) begin
            for (int b = 20; b < 120; b++) program_words[44][b] = program_words[45][b];
            for (int b = 20; b < 120; b++) program_words[45][b] = 1'b0;
        end
        if (plant == 8) field(1, 0, 4, 0);
        if (plant == 9) begin
            field(24, 232, 1, 1);
            field(24, 233, 6, 0);
            field(24, 240, 7, 9);
        end
        if (plant == 10) begin
            l_slot(24, 0, 2, 2, 2, 0, 0);
            field(24, 197, 1, 1);
        end
        if (plant == 12) begin
            field(55, 260, 1, 0);
            field(52, 259, 1, 0);
            field(47, 259, 1, 1);
            field(48, 260, 1, 1);
        end
        if (plant == 13) field(PROLOGUE + 9, 23, 8, 8'h03);

        // Model: one lane, one diode, m = 1, P = 2
        for (int k = 0; k < lane_count; k++)
            for (int st = 0; st < state_count; st++)
                for (int i = 0; i < word_count; i++) table_shadow[k][st][i] = '0;
        for (int i = 0; i < switch_count; i++) switch_shadow[i] = '0;
        for (int i = 0; i < pair_count; i++) tie_shadow[i] = '0;
        config_shadow = 32'h0000_0121;
        header_shadow = 32'h0000_0121 | ((plant == 11 ? 90 : STEP_LENGTH) << 16) | (PROLOGUE_LENGTH << 24);
        switch_shadow[0] = 32'h0000_0002;
        tie_shadow[0] = coef_of(0.5);
        write(20'h00010, config_shadow);
        write(20'h01000, switch_shadow[0]);
        write(20'h01844, header_shadow);
        write_table(0, 0, 0, 1.0);
        write_table(0, 0, 1, 2.0);
        write_table(0, 0, 2, 1.0);
        write_table(0, 1, 0, 4.0);
        write_table(0, 1, 1, 1.0);
        write_table(0, 1, 2, -1.0);
        write_table(2, 63, 63, 0.75);
        write(20'h01580, tie_shadow[0]);
        write_value(20'h01400, value_of(2.0));
        write_value(20'h01440, value_of(3.0));
        write(20'h01300, 32'd1);
        write(20'h0130c, 32'(operand_of(2.0)));
        write(20'h01310, 32'(operand_of(0.5)));
        write(20'h01314, 32'h4000_0000);
        write(20'h01318, 32'h0000_0000);
        for (int w = 0; w < program_count; w++)
            for (int i = 0; i < register_count; i++)
                if (program_words[w][32*i +: 32] != 0) write(20'h04000 + 20'(64 * w + 4 * i), program_words[w][32*i +: 32]);
        expect_word("UCODE readback", 20'h04000 + 20'(64 * 15 + 4 * 6), program_words[15][192 +: 32]);

        // A run against a different header is refused
        write(20'h00010, 32'h0000_0131);
        write(20'h00000, 32'd1);
        expect_word("STATUS after refused run", 20'h00004, 32'h0000_0008);
        write(20'h00010, 32'h0000_0121);
        expect_word("STATUS after CONFIG", 20'h00004, 32'h0000_0000);

        write(20'h00000, 32'd8);
        write(20'h00000, 32'd1);
        repeat (40) @(negedge clk);

        // Step 1
        if (plant == 11) run_step(89);
        run_step(90);
        expect_value("W0 step 1", 20'h01600, 2.5);
        expect_value("J00 step 1", 20'h01640, 11.75);
        expect_value("Y0 step 1", 20'h01740, 8.0);
        expect_value("Y1 step 1", 20'h01748, 10.0);
        expect_word("STATE step 1", 20'h01840, 32'h0000_0001);
        if (w_count != 1 || w_last !== value_of(2.5)) begin
            $display("FAIL w stream: %0d results, last %011h", w_count, w_last);
            errors++;
        end
        if (j_count != 1 || j_last !== value_of(11.75)) begin
            $display("FAIL j stream: %0d results, last %011h", j_count, j_last);
            errors++;
        end
        if (out_done_at != 52 || step_done_at != 55) begin
            $display("FAIL out_done at %0d, step_done at %0d, expected 52 and 55", out_done_at, step_done_at);
            errors++;
        end
        if (dut.states.copy[2].mem[64 + 44] !== value_of(-2.0)) begin
            $display("FAIL dw0 %011h", dut.states.copy[2].mem[64 + 44]);
            errors++;
        end

        // Step 2 starts in the state the post-pass left and takes the other branch
        run_step(90);
        expect_value("W0 step 2", 20'h01600, 3.0);
        expect_value("J00 step 2", 20'h01640, 23.75);
        expect_value("Y0 step 2", 20'h01740, 21.75);
        expect_value("Y1 step 2", 20'h01748, 2.5);
        expect_word("STATE step 2", 20'h01840, 32'h0000_0000);
        expect_word("STATUS running", 20'h00004, 32'h0000_0001);

        // A step_start before step_done is an overrun
        run_step(40);
        run_step(90);
        expect_word("STATUS overrun", 20'h00004, 32'h0000_0802);
        expect_value("W0 kept after the overrun", 20'h01600, 3.0);

        // CRC scan completes
        write(20'h00000, 32'd4);
        write(20'h00000, 32'd16);
        for (int wait_count = 0; wait_count < wait_limit; wait_count++) begin
            repeat (1000) @(negedge clk);
            read(20'h00004, status);
            if (!status[2]) break;
        end
        if (status[2]) begin
            $display("FAIL CRC scan still busy");
            errors++;
        end
        if (plant == 4) program_words[7][0] = 1'b1;
        expect_word("CRC", 20'h00008, expected_crc());

        // An entry that no step writes reads its loaded value after the bank flips
        write(20'h00000, 32'd4);
        write_value(20'h01488, value_of(5.0));
        write(20'h00000, 32'd8);
        write(20'h00000, 32'd1);
        repeat (40) @(negedge clk);
        run_step(90);
        expect_value("J lane 1 term 1 after a step", 20'h01688, 5.0);

        // A program that no longer writes j0 keeps reading the last j0 written
        write(20'h00000, 32'd2);
        read(20'h01640, j0_low);
        read(20'h01644, j0_high);
        program_words[26][218] = 1'b0;
        write(20'h04000 + 20'(64 * 26 + 4 * 6), program_words[26][192 +: 32]);
        write(20'h00000, 32'd1);
        repeat (40) @(negedge clk);
        for (int step = 0; step < 2; step++) begin
            run_step(90);
            expect_word("J0 low after the program write", 20'h01640, j0_low);
            expect_word("J0 high after the program write", 20'h01644, j0_high);
        end
        program_words[26][218] = 1'b1;
        write(20'h00000, 32'd2);
        write(20'h04000 + 20'(64 * 26 + 4 * 6), program_words[26][192 +: 32]);

        // An initial w that rounds up out of range faults the first step, early
        write(20'h00000, 32'd4);
        write_value(20'h01400, {1'b0, 8'd254, 35'h7_ffff_ffff});
        write(20'h00000, 32'd8);
        write(20'h00000, 32'd1);
        repeat (40) @(negedge clk);
        run_step(90);
        expect_word("STATUS after the overflow", 20'h00004, 32'h0000_0402);
        if (!out_fault) begin
            $display("FAIL out_fault low after an early overflow");
            errors++;
        end

        if (errors == 0) $display("PASS kh_sched_core smoke");
        else $display("FAIL kh_sched_core smoke: %0d errors", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL kh_sched_core smoke: timeout");
        $finish;
    end
endmodule
