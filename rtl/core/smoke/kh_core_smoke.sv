// Smoke run of one core on a small four-lane model, with latency report
`timescale 1ns / 1ps
module kh_core_smoke;
    logic clk = 1'b0;
    logic rst_ctl = 1'b1, rst_cfg = 1'b1;
    logic step_start = 1'b0;
    logic [35:0] gate_in = 36'h0_2222_2222;
    logic halt_all = 1'b0;
    logic bus_req = 1'b0, bus_we = 1'b0;
    logic [23:0] bus_addr = '0;
    logic [31:0] bus_wdata = '0;
    logic bus_ack, bus_err;
    logic [31:0] bus_rdata;
    logic [4:0] res_valid;
    logic [5:0] res_index [5];
    logic [43:0] res_value [5];
    logic out_done, out_fault, step_done, step_fault, running, faulted;
    logic [7:0] fault_code;

    kh_core #(.BASE(4'h1)) dut (.*);

    always #5 clk = !clk;

    int errors = 0;
    int passes = 2;
    int steps = 12;
    int plant = 0;
    int period = 90;

    // Loop bounds kept in variables so that the simulator does not unroll them
    int lane_count = 4, state_count = 64, word_count = 64, row_count = 32;
    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Number conversions
    function automatic logic [43:0] value_of(input real x);
        logic [63:0] d;
        if (x == 0.0) return '0;
        d = $realtobits(x);
        return {d[63], 8'(int'(d[62:52]) - 1023 + 127), d[51:17]};
    endfunction

    function automatic logic [31:0] coef_of(input real x);
        return value_of(x)[43:12];
    endfunction

    function automatic logic [25:0] operand_of(input real x);
        return value_of(x)[43:18];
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

    task automatic read_value(input logic [19:0] offset, output logic [43:0] v);
        logic [31:0] lo, hi;
        read(offset, lo);
        read(offset + 20'd4, hi);
        v = {hi[11:0], lo};
    endtask

    task automatic expect_value(input string name, input logic [19:0] offset, input real want);
        logic [43:0] v;
        read_value(offset, v);
        if (v !== value_of(want)) begin
            $display("FAIL %s = %011h, expected %011h", name, v, value_of(want));
            errors++;
        end
    endtask

    // Images of the configuration, for the expected CRC
    logic [31:0] table_words [64];
    logic [31:0] config_words [$];
    logic [31:0] row_words [4][32][3];
    logic [31:0] switch_words [32];
    logic [31:0] gterm_words [16];

    // Byte-serial CRC-32 of the little-endian bytes of each word
    function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [31:0] word);
        for (int b = 0; b < 4; b++) begin
            crc = crc ^ {24'd0, word[8*b +: 8]};
            for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
        end
        return crc;
    endfunction

    function automatic logic [31:0] expected_crc();
        logic [31:0] crc;
        crc = 32'hffff_ffff;
        for (int k = 0; k < lane_count; k++)
            for (int s = 0; s < state_count; s++)
                for (int i = 0; i < word_count; i++) crc = crc_bytes(crc, table_words[i]);
        crc = crc_bytes(crc, 32'h0000_0f04 | (32'(passes) << 4));
        for (int n = 0; n < 32; n++) crc = crc_bytes(crc, switch_words[n]);
        for (int n = 0; n < 16; n++) crc = crc_bytes(crc, gterm_words[n]);
        for (int n = 0; n < 16; n++) crc = crc_bytes(crc, 32'd0);
        for (int k = 0; k < lane_count; k++)
            for (int q = 0; q < row_count; q++)
                for (int w = 0; w < 3; w++) crc = crc_bytes(crc, row_words[k][q][w]);
        return ~crc;
    endfunction

    task automatic write_row(input int k, input int q, input int w, input logic [31:0] data);
        row_words[k][q][w] = data;
        write(20'h02000 + 20'(16'h200 * k + 16'h10 * q + 4 * w), data);
    endtask

    task automatic write_switch(input int k, input int i, input logic [31:0] data);
        switch_words[8 * k + i] = data;
        write(20'h01000 + 20'(4 * (8 * k + i)), data);
    endtask

    // Model: G_k = I in every lane, g_r = u0 * 1.0, so w settles at 0.5
    task automatic load_model();
        logic [31:0] words [64];
        for (int i = 0; i < 64; i++) words[i] = 32'd0;
        for (int c = 0; c < 4; c++) words[5 * c] = coef_of(1.0);
        words[16] = coef_of(1.0);
        words[17] = coef_of(-1.0);
        words[24] = coef_of(1.0);
        words[26] = coef_of(1.0);
        words[30] = coef_of(0.5);
        words[32] = coef_of(-1.0);
        words[33] = coef_of(1.0);
        words[40] = coef_of(0.5);
        for (int i = 48; i < 52; i++) words[i] = coef_of(1.0);
        words[56] = coef_of(1.0);

        table_words = words;
        for (int n = 0; n < 32; n++) switch_words[n] = 32'd0;
        for (int n = 0; n < 16; n++) gterm_words[n] = 32'd0;
        for (int k = 0; k < lane_count; k++)
            for (int q = 0; q < row_count; q++)
                for (int w = 0; w < 3; w++) write_row(k, q, w, 32'd0);
        write(20'h00010, 32'h0000_0f04 | (32'(passes) << 4));
        for (int k = 0; k < 4; k++) begin
            for (int s = 0; s < state_count; s++)
                for (int i = 0; i < word_count; i++)
                    write(20'h10000 + 20'(4 * (4096 * k + 64 * s + i)), words[i]);

            write_switch(k, 0, 32'h0000_0002);
            write_switch(k, 1, 32'h0000_0003 | (32'(4 * k + 1) << 8));
            write_switch(k, 2, 32'h0000_0001 | (32'(4 * k + 2) << 8));

            // PASS: w_k - u1
            write_row(k, 0, 0, {16'd0, 5'd0, 6'd16, 3'd1, 2'd1});
            write_row(k, 0, 1, {16'd0, 8'd9, 8'(16 + k)});
            // OUT y_k = w_k
            write_row(k, 1, 0, {16'd0, 5'(k), 6'd24, 3'd0, 2'd2});
            write_row(k, 1, 1, {24'd0, 8'(16 + k)});
            // OUT y_(4+k) = w_k + 0.5 u0, five terms
            write_row(k, 2, 0, {16'd0, 5'(4 + k), 6'd26, 3'd4, 2'd2});
            write_row(k, 2, 1, {8'd2, 8'd1, 8'd0, 8'(16 + k)});
            write_row(k, 2, 2, {24'd0, 8'd8});
            // HIST j0 follows w_k
            write_row(k, 3, 0, {16'd0, 5'd0, 6'd32, 3'd1, 2'd3});
            write_row(k, 3, 1, {16'd0, 8'(16 + k), 8'd0});
            // HIST j1 counts steps
            write_row(k, 4, 0, {16'd0, 5'd1, 6'd40, 3'd0, 2'd3});
            write_row(k, 4, 1, {24'd0, 8'd8});
            // PASS on reserved operands, always false
            write_row(k, 5, 0, {16'd0, 5'd1, 6'd48, 3'd3, 2'd1});
            write_row(k, 5, 1, {8'd27, 8'd26, 8'd25, 8'd24});

            gterm_words[4 * k] = {19'd0, 4'd8, 6'd56, 2'(k), 1'b1};
            write(20'h01200 + 20'(4 * (4 * k)), gterm_words[4 * k]);
        end

        // Sources: two constants and one sine
        write(20'h01300, 32'd0);
        write_value(20'h01304, value_of(2.0));
        write(20'h01320, 32'd0);
        write_value(20'h01324, value_of(0.25));
        write(20'h01340, 32'd1);
        write(20'h0134c, {6'd0, operand_of(1.0)});
        write(20'h01350, 32'd0);
        write(20'h01354, 32'd0);
        write(20'h01358, 32'h0041_8937);

        for (int c = 0; c < 4; c++) write_value(20'h01400 + 20'(8 * c), '0);
        for (int h = 0; h < 8 * lane_count; h++) write_value(20'h01440 + 20'(8 * h), '0);
        write(20'h01540, 32'd0);
        write(20'h00000, 32'h0000_0008);
    endtask

    // Step strobe every 90 cycles, latencies from it
    longint start_cycle;
    int out_latency [$], done_latency [$];
    int step_count = 0, fault_steps = 0, out_count = 0;
    bit strobe_on = 0;
    int phase_count = 0;

    always @(posedge clk) begin
        step_start <= 1'b0;
        if (strobe_on) begin
            phase_count <= phase_count >= period - 1 ? 0 : phase_count + 1;
            if (phase_count == 0) step_start <= 1'b1;
        end
    end

    // The core accepts a step_start only while it is idle
    always @(posedge clk) begin
        if (step_start && running && !dut.in_step) start_cycle <= cycle;
        if (out_done) begin
            out_latency.push_back(int'(cycle - start_cycle));
            out_count++;
        end
        if (step_done) begin
            done_latency.push_back(int'(cycle - start_cycle));
            step_count++;
            if (step_fault) fault_steps++;
        end
    end

    initial begin
        logic [31:0] status, state, crc;
        int out_max, done_max;
        void'($value$plusargs("passes=%d", passes));
        void'($value$plusargs("steps=%d", steps));
        void'($value$plusargs("plant=%d", plant));
        void'($value$plusargs("period=%d", period));

        repeat (5) @(negedge clk);
        rst_ctl = 1'b0;
        rst_cfg = 1'b0;
        load_model();

        // Configuration is refused while running
        write(20'h00000, 32'h0000_0001);
        write(20'h00010, 32'h0000_0f24, 1'b1);
        write(20'h10000, 32'd0, 1'b1);
        strobe_on = 1;

        while (step_count < steps && !faulted) @(negedge clk);
        write(20'h00000, 32'h0000_0002);
        repeat (200) @(negedge clk);

        read(20'h00004, status);
        if (status[1:0] != 2'b00 || fault_steps != 0) begin
            $display("FAIL status %08h after %0d steps, %0d faulted", status, step_count, fault_steps);
            errors++;
        end
        if (out_count != step_count) begin
            $display("FAIL %0d out_done pulses for %0d steps", out_count, step_count);
            errors++;
        end

        for (int c = 0; c < 4; c++) expect_value($sformatf("W[%0d]", c), 20'h01600 + 20'(8 * c), plant == 1 ? 0.75 : 0.5);
        for (int k = 0; k < 4; k++) begin
            expect_value($sformatf("J[%0d][0]", k), 20'h01640 + 20'(8 * (8 * k)), 0.5);
            expect_value($sformatf("J[%0d][1]", k), 20'h01640 + 20'(8 * (8 * k + 1)), real'(step_count));
            expect_value($sformatf("Y[%0d]", k), 20'h01740 + 20'(8 * k), 0.5);
            expect_value($sformatf("Y[%0d]", 4 + k), 20'h01740 + 20'(8 * (4 + k)), 1.5);
        end
        read(20'h01840, state);
        if (state !== 32'h0303_0303) begin
            $display("FAIL STATE %08h, expected 03030303", state);
            errors++;
        end

        out_max = 0;
        done_max = 0;
        foreach (out_latency[i]) if (out_latency[i] > out_max) out_max = out_latency[i];
        foreach (done_latency[i]) if (done_latency[i] > done_max) done_max = done_latency[i];
        $display("latency P=%0d: step_start to out_done %0d cycles, to step_done %0d cycles",
                 passes, out_max, done_max);

        // Injected parity error in the G words of lane 1 faults the next step
        for (int s = 0; s < state_count; s++) begin
            write(20'h0000c, 32'd1);
            write(20'h10000 + 20'(4 * (4096 * 1 + 64 * s)), coef_of(1.0));
        end
        fault_steps = 0;
        write(20'h00000, 32'h0000_0001);
        repeat (3 * period) @(negedge clk);
        read(20'h00004, status);
        if (status[1:0] != 2'b10 || status[15:8] != 8'h01 || fault_steps != 1) begin
            $display("FAIL parity fault: status %08h, %0d faulted steps", status, fault_steps);
            errors++;
        end
        expect_value("W[0] after fault", 20'h01600, 0.5);

        // Run is ignored while the fault is set
        write(20'h00000, 32'h0000_0001);
        read(20'h00004, status);
        if (status[0]) begin
            $display("FAIL run accepted with a fault set");
            errors++;
        end

        // A step period shorter than any step must end in the overrun fault
        write(20'h00000, 32'h0000_0005);
        period = plant == 3 ? 300 : 30;
        fault_steps = 0;
        repeat (400) @(negedge clk);
        read(20'h00004, status);
        if (status[1:0] != 2'b10 || !status[11] || fault_steps != 1) begin
            $display("FAIL overrun: status %08h, %0d faulted steps", status, fault_steps);
            errors++;
        end
        write(20'h00000, 32'h0000_0004);

        // CRC scan while halted
        write(20'h00000, 32'h0000_0010);
        read(20'h00004, status);
        if (!status[2]) begin
            $display("FAIL CRC scan not busy");
            errors++;
        end
        while (status[2]) read(20'h00004, status);
        read(20'h00008, crc);
        if (crc !== (plant == 2 ? ~expected_crc() : expected_crc())) begin
            $display("FAIL CRC %08h, expected %08h", crc, expected_crc());
            errors++;
        end

        if (errors == 0) $display("PASS kh_core smoke, %0d steps", step_count);
        else $display("FAIL kh_core smoke, %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL timeout");
        $finish;
    end
endmodule
