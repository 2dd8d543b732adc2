// Parameters and phases of the eight sources, kept in 8-entry LUT RAM with
// one read port each, which the datapath and the bus share. We advance the
// phases lazily: step_start only marks every sine source as owing one
// increment, and a single adder adds it on every phase read and writes the
// phases back one at a time in free cycles, so the tail of a step already
// reads the next step's phase. The RAMs are zeroed while the core clears
// its memories after a configuration reset.
module kh_sched_sources
    import kh_core_pkg::*;
(
    input  logic clk,
    input  logic rst_cfg,
    input  logic clear,
    input  logic [2:0] clear_index,

    input  logic write,
    input  logic writing,
    input  logic [2:0] index,
    input  logic [2:0] field,
    input  logic [31:0] data,
    input  word_t pair,
    output word_t read_data,
    output logic hold,

    input  logic go,

    input  logic issue_valid,
    input  logic [2:0] issue_source,
    output logic [25:0] amplitude,
    output logic [25:0] offset,

    input  logic result_valid,
    input  logic [2:0] result_source,
    output logic result_sine,
    output word_t constant,

    input  logic sine_valid,
    input  logic [2:0] sine_source,
    output logic [31:0] sine_phase
);
    logic [7:0] mode, owed;
    logic busy;
    assign busy = owed != '0;

    logic [2:0] write_index;
    assign write_index = clear ? clear_index : index;

    // Amplitude and offset, read by the issue of a source operation
    logic [2:0] issue_index;
    assign issue_index = issue_valid ? issue_source : index;

    kh_sched_lutram #(.WIDTH(26), .DEPTH(8)) amplitudes (
        .clk, .we(clear || (write && field == 3'd3)), .waddr(write_index), .wdata(data[25:0]),
        .raddr(issue_index), .rdata(amplitude)
    );

    kh_sched_lutram #(.WIDTH(26), .DEPTH(8)) offsets (
        .clk, .we(clear || (write && field == 3'd4)), .waddr(write_index), .wdata(data[25:0]),
        .raddr(issue_index), .rdata(offset)
    );

    // Constants, read by the result of a source operation
    kh_sched_lutram #(.WIDTH(44), .DEPTH(8)) constants (
        .clk, .we(clear || (write && field == 3'd2)), .waddr(write_index), .wdata(pair),
        .raddr(result_valid ? result_source : index), .rdata(constant)
    );

    assign result_sine = mode[result_source];

    // Phase write-back
    // A source that still owes its advance is written back in the cycle its
    // increment is written, with the old increment. The write waits where
    // that cannot be done: in the cycle of go, before the source is owed,
    // and during a sine value, which takes the read port.
    logic [2:0] lowest, target;
    always_comb begin
        lowest = '0;
        for (int i = 7; i >= 0; i--)
            if (owed[i]) lowest = 3'(i);
    end
    assign target = field == 3'd6 && owed[index] ? index : lowest;

    logic phase_write, advance;
    assign phase_write = write && field == 3'd5;
    assign advance = busy && !sine_valid && !phase_write;

    // Phases and increments
    logic [2:0] phase_index;
    logic [31:0] phase, increment, phase_sum;
    logic owing;
    assign phase_index = sine_valid ? sine_source : busy ? target : index;
    assign owing = sine_valid ? owed[sine_source] : busy;
    assign phase_sum = phase + (owing ? increment : 32'd0);

    kh_sched_lutram #(.WIDTH(32), .DEPTH(8)) phases (
        .clk, .we(clear || phase_write || advance),
        .waddr(clear || phase_write ? write_index : target),
        .wdata(clear || phase_write ? data : phase_sum),
        .raddr(phase_index), .rdata(phase)
    );

    kh_sched_lutram #(.WIDTH(32), .DEPTH(8)) increments (
        .clk, .we(clear || (write && field == 3'd6)), .waddr(write_index), .wdata(data),
        .raddr(phase_index), .rdata(increment)
    );

    assign sine_phase = phase_sum;

    // Modes and owed advances
    // A phase written in the cycle of go replaces the advanced one.
    logic [7:0] owed_next;
    always_comb begin
        owed_next = owed;
        if (advance) owed_next[target] = 1'b0;
        if (go) owed_next = owed_next | mode;
        if (phase_write) owed_next[index] = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (write && field == 3'd0) mode[index] <= data[0];
        owed <= owed_next;

        if (rst_cfg) begin
            mode <= '0;
            owed <= '0;
        end
    end

    // Bus
    // A read waits while the ports serve the datapath or a phase is owed.
    assign hold = writing ? field == 3'd6 && ((go && mode[index]) || (sine_valid && owed[index]))
                          : busy || issue_valid || sine_valid || result_valid;

    always_comb begin
        case (field)
            3'd0: read_data = {43'd0, mode[index]};
            3'd1, 3'd2: read_data = constant;
            3'd3: read_data = {18'd0, amplitude};
            3'd4: read_data = {18'd0, offset};
            3'd5: read_data = {12'd0, phase_sum};
            3'd6: read_data = {12'd0, increment};
            default: read_data = '0;
        endcase
    end
endmodule
