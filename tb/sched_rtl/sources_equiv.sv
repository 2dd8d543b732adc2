// Random equivalence bench of the LUT RAM sources against their flip-flop form.
// Bus accesses, step starts and the datapath reads come at random, every value
// read must equal the reference, and no access may wait more than 200 cycles.
// +lock=1 adds the core's source lock, +plant=1 clears part of the RAMs after
// a reset and +plant=2 drops increment writes.
module sources_equiv;
    import kh_core_pkg::*;
    logic clk = 0, rst_cfg = 1, clear = 0;
    logic [2:0] clear_index = 0;
    logic write, writing, go;
    logic [2:0] index, field;
    logic [31:0] data;
    word_t pair;
    logic issue_valid, result_valid, sine_valid;
    logic [2:0] issue_source, result_source, sine_source;

    logic [31:0] read_new, read_old;
    word_t constant_new, constant_old;
    logic hold, hold_at_go;
    logic [25:0] amplitude_new, amplitude_old, offset_new, offset_old;
    logic sine_new, sine_old;
    logic [31:0] phase_new, phase_old;

    kh_sched_sources dut (
        .clk, .rst_cfg, .clear, .clear_index, .write(write && !drop), .writing, .index, .field, .first, .data(clear ? 32'd0 : data),
        .pair(clear ? '0 : pair), .read_data(read_new), .hold, .hold_at_go, .go, .issue_source,
        .amplitude(amplitude_new), .offset(offset_new), .result_valid, .result_source, .result_sine(sine_new),
        .constant(constant_new), .sine_source, .sine_phase(phase_new)
    );

    kh_sched_sources_ref reference (
        .clk, .rst_cfg, .write, .index, .field, .data, .pair, .read_data(read_old), .go,
        .issue_source, .amplitude(amplitude_old), .offset(offset_old), .result_source, .result_sine(sine_old),
        .constant(constant_old), .sine_source, .sine_phase(phase_old)
    );

    int errors = 0, reads = 0, writes = 0, sines = 0, owed_sines = 0, holds = 0, since_go = 0, cycle = 0;
    logic pending, drop = 0;
    int bias, waited = 0, lock_mode = 0, first_op = 4;
    logic locked = 0, pending_at_go = 0, first = 0;

    task automatic fail(string what);
        errors++;
        if (errors < 20) $display("cycle %0d: %s (since go %0d, owed %b, mode %b)", cycle, what, since_go, dut.owed, dut.mode);
    endtask

    initial begin
        int plant, trace_from, trace_to;
        trace_from = 0; trace_to = -1;
        void'($value$plusargs("from=%d", trace_from));
        void'($value$plusargs("to=%d", trace_to));
        plant = 0;
        void'($value$plusargs("plant=%d", plant));
        void'($value$plusargs("lock=%d", lock_mode));
        pending = 0; write = 0; writing = 0; go = 0; index = 0; field = 0; data = 0; pair = 0;
        issue_valid = 0; result_valid = 0; sine_valid = 0; issue_source = 0; result_source = 0; sine_source = 0;
        for (int round = 0; round < 40; round++) begin
            // Configuration reset, then the clearing sweep with the bus waiting
            rst_cfg = 1; clear = 1; write = 0; go = 0; sine_valid = 0; issue_valid = 0; result_valid = 0;
            repeat (3) @(posedge clk); #1;
            rst_cfg = 0;
            for (int i = 0; i < (plant == 1 ? 4 : 16); i++) begin clear_index = 3'(i); @(posedge clk); #1; end
            clear = 0;
            // Every field reads zero after the reset
            for (int i = 0; i < 8; i++)
                for (int f = 0; f < 7; f++) begin
                    index = 3'(i); field = 3'(f); writing = 0; #1;
                    if (hold) fail("read held after reset");
                    if (read_new != read_old) fail($sformatf("after reset source %0d field %0d reads %h, reference %h", i, f, read_new, read_old));
                    @(posedge clk); #1;
                end
            bias = $urandom_range(0, 3);
            for (int t = 0; t < 3000; t++) begin
                cycle++;
                // step_start at least 24 cycles apart
                go = lock_mode ? since_go >= 89 : since_go >= 24 && $urandom_range(0, 15) == 0;
                if (go && (dut.owed & dut.mode) != 0) fail($sformatf("go with owed %b", dut.owed));
                since_go = go ? 0 : since_go + 1;
                sine_valid = $urandom_range(0, 5) == 0; sine_source = 3'($urandom_range(0, 7));
                issue_valid = $urandom_range(0, 5) == 0; issue_source = 3'($urandom_range(0, 7));
                result_valid = $urandom_range(0, 5) == 0; result_source = 3'($urandom_range(0, 7));
                // Lock mode: source operations from word first_op, and the bus
                // locked from there to cycle 1 of the next step
                first = since_go == 1 && pending_at_go;
                if (go) pending_at_go = pending;
                if (lock_mode) begin
                    if (go) first_op = $urandom_range(4, 12);
                    if (since_go == first_op) locked = 1;
                    if (since_go == 1 && pending_at_go) locked = 0;
                    if (since_go == 2) locked = since_go >= first_op;
                    if (since_go < first_op || since_go > 60) begin sine_valid = 0; issue_valid = 0; result_valid = 0; end
                end
                if (!pending && $urandom_range(0, bias) == 0) begin
                    pending = 1;
                    writing = $urandom_range(0, 2) != 0;
                    index = 3'($urandom_range(0, bias == 0 ? 1 : 7));
                    field = 3'($urandom_range(0, 7));
                    data = $urandom;
                    if (field == 0) data = 32'($urandom_range(0, 3) != 0);
                    pair = {12'($urandom), 32'($urandom)};
                end
                // The core's source lock keeps the bus off while the datapath reads
                if (pending && (sine_valid || issue_valid || result_valid) && $urandom_range(0, 3) != 0) begin
                    sine_valid = 0; issue_valid = 0; result_valid = 0;
                end
                #1;
                write = 0;
                if (pending && lock_mode && locked) begin
                    waited++;
                    if (waited > 200) fail("an access waits more than 200 cycles");
                end
                if (pending && !(sine_valid || issue_valid || result_valid) && !(lock_mode && locked)) begin
                    if (hold || (go && hold_at_go)) begin
                        holds++;
                        waited++;
                        if (waited > 200) fail("an access waits more than 200 cycles");
                    end
                    else begin
                        pending = 0;
                        waited = 0;
                        if (writing) begin write = 1; writes++; end
                        else begin
                            reads++;
                            if (read_new != read_old) fail($sformatf("source %0d field %0d reads %h, reference %h", index, field, read_new, read_old));
                        end
                    end
                end
                drop = plant == 2 && field == 6;
                if (cycle >= trace_from && cycle <= trace_to)
                    $display("%0d go %b wr %b rd %b idx %0d f %0d data %h hold %b sine %b/%0d adv %b tgt %0d owed %b phase1 old %h new %h inc1 old %h",
                             cycle, go, write, pending && !writing, index, field, data, hold, sine_valid, sine_source, dut.advance, dut.target,
                             dut.owed, reference.phase[1], dut.phases.mem[1], reference.increment[1]);
                #1;
                if (sine_valid) begin
                    sines++;
                    if (dut.owed[sine_source]) owed_sines++;
                    if (phase_new != phase_old) fail($sformatf("sine phase of %0d is %h, reference %h", sine_source, phase_new, phase_old));
                end
                if (issue_valid && (amplitude_new != amplitude_old || offset_new != offset_old)) fail("amplitude or offset differs");
                if (result_valid && (constant_new != constant_old || sine_new != sine_old)) fail("constant or mode differs");
                @(posedge clk); #1;
            end
        end
        $display("%0d reads, %0d writes, %0d sine values (%0d of an owed phase), %0d held cycles, %0d errors",
                 reads, writes, sines, owed_sines, holds, errors);
        if (errors == 0) $display("PASS sources equivalence");
        else $display("FAIL sources equivalence");
        $finish;
    end

    always #5 clk = !clk;
endmodule
