// Parameters and phases of the eight sources, kept in 8-entry LUT RAM. We
// advance the phases lazily: step_start only marks every sine source as owing
// one increment, which is added on every phase read, and the bus copy of the
// phases and increments writes the owed phases back one a cycle. The RAMs are
// zeroed while the core clears its memories after a configuration reset.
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
    input  logic first,
    input  logic [31:0] data,
    input  word_t pair,
    output logic [31:0] read_data,
    output logic [31:0] read_late,
    output logic hold,
    output logic hold_at_go,

    input  logic go,

    input  logic [2:0] issue_source,
    output logic [25:0] amplitude,
    output logic [25:0] offset,

    input  logic result_valid,
    input  logic [2:0] result_source,
    output logic result_sine,
    output word_t constant,

    input  logic [2:0] sine_source,
    output logic [31:0] sine_phase
);
    logic [7:0] mode, owed;

    logic [2:0] write_index;
    assign write_index = clear ? clear_index : index;

    // Amplitude and offset, one copy for the issue of a source operation and
    // one for the bus. A shared port would put go, through the issue, on
    // the bus read path.
    logic [25:0] bus_amplitude, bus_offset;

    kh_sched_lutram #(.WIDTH(26), .DEPTH(8)) amplitudes (
        .clk, .we(clear || (write && field == 3'd3)), .waddr(write_index), .wdata(data[25:0]),
        .raddr(issue_source), .rdata(amplitude)
    );

    kh_sched_lutram #(.WIDTH(26), .DEPTH(8)) offsets (
        .clk, .we(clear || (write && field == 3'd4)), .waddr(write_index), .wdata(data[25:0]),
        .raddr(issue_source), .rdata(offset)
    );

    kh_sched_lutram #(.WIDTH(26), .DEPTH(8)) bus_amplitudes (
        .clk, .we(clear || (write && field == 3'd3)), .waddr(write_index), .wdata(data[25:0]),
        .raddr(index), .rdata(bus_amplitude)
    );

    kh_sched_lutram #(.WIDTH(26), .DEPTH(8)) bus_offsets (
        .clk, .we(clear || (write && field == 3'd4)), .waddr(write_index), .wdata(data[25:0]),
        .raddr(index), .rdata(bus_offset)
    );

    // Constants, read by the result of a source operation
    kh_sched_lutram #(.WIDTH(44), .DEPTH(8)) constants (
        .clk, .we(clear || (write && field == 3'd2)), .waddr(write_index), .wdata(pair),
        .raddr(result_valid ? result_source : index), .rdata(constant)
    );

    assign result_sine = mode[result_source];

    // Write-back choice
    // The lowest owing source is written back first. It is registered with
    // the owed bits, so the write-back address comes from a register. An
    // increment write waits until no source owes an advance, which keeps the
    // owed bits off the wait and the bus access.
    logic [2:0] target;
    logic busy;

    // A read held to cycle 1 of a step takes the bus copy from the write-back
    // for that cycle, so that it never waits into the next source lock.
    logic read_first, back_busy, phase_write, increment_write, advance;
    assign read_first = first && !writing;
    assign back_busy = busy && !read_first;
    assign phase_write = write && field == 3'd5;
    assign increment_write = write && field == 3'd6;
    assign advance = back_busy && !phase_write;

    // Phases and increments, one copy for the sine values and one for the bus and the write-back
    logic [2:0] back_index;
    logic [31:0] phase, increment, back_phase, back_increment, back_sum;
    assign back_index = back_busy ? target : index;
    assign back_sum = back_phase + (back_busy || owed[index] ? back_increment : 32'd0);

    logic phase_we, increment_we;
    logic [2:0] phase_waddr;
    logic [31:0] phase_wdata;
    assign phase_we = clear || phase_write || advance;
    assign phase_waddr = clear || phase_write ? write_index : target;
    assign phase_wdata = clear || phase_write ? data : back_sum;
    assign increment_we = clear || increment_write;

    kh_sched_lutram #(.WIDTH(32), .DEPTH(8)) phases (
        .clk, .we(phase_we), .waddr(phase_waddr), .wdata(phase_wdata), .raddr(sine_source), .rdata(phase)
    );

    kh_sched_lutram #(.WIDTH(32), .DEPTH(8)) increments (
        .clk, .we(increment_we), .waddr(write_index), .wdata(data), .raddr(sine_source), .rdata(increment)
    );

    kh_sched_lutram #(.WIDTH(32), .DEPTH(8)) back_phases (
        .clk, .we(phase_we), .waddr(phase_waddr), .wdata(phase_wdata), .raddr(back_index), .rdata(back_phase)
    );

    kh_sched_lutram #(.WIDTH(32), .DEPTH(8)) back_increments (
        .clk, .we(increment_we), .waddr(write_index), .wdata(data), .raddr(back_index), .rdata(back_increment)
    );

    assign sine_phase = phase + (owed[sine_source] ? increment : 32'd0);

    // Modes and owed advances
    // A phase written in the cycle of go replaces the advanced one. The bus
    // write is decided late in the cycle, so the owed bits are formed with
    // and without a phase write, and the write only chooses between them.
    function automatic logic [2:0] lowest(input logic [7:0] bits);
        lowest = '0;
        for (int i = 7; i >= 0; i--)
            if (bits[i]) lowest = 3'(i);
    endfunction

    (* keep *) logic [7:0] owed_kept, owed_written;
    always_comb begin
        owed_kept = owed;
        if (back_busy) owed_kept[target] = 1'b0;
        owed_written = owed;
        if (go) begin
            owed_kept = owed_kept | mode;
            owed_written = owed_written | mode;
        end
        owed_written[index] = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (write && field == 3'd0) mode[index] <= data[0];
        owed <= phase_write ? owed_written : owed_kept;
        busy <= phase_write ? owed_written != '0 : owed_kept != '0;
        target <= phase_write ? lowest(owed_written) : lowest(owed_kept);

        if (rst_cfg) begin
            mode <= '0;
            owed <= '0;
            busy <= 1'b0;
            target <= '0;
        end
    end

    // Bus
    // A source is marked only at the end of the cycle of go, so an increment
    // write to a sine source waits that cycle to keep the old increment for
    // its advance, and later ones wait for the write-back to end. A read
    // waits while the datapath or the write-back has its port, and the
    // datapath takes the constants port a cycle ahead of its result. The
    // waits that depend on go and on the issue of a source operation are
    // left to the core, which keeps go at the end of its bus logic.
    assign hold = writing ? field == 3'd6 && busy : back_busy || result_valid;
    assign hold_at_go = writing && field == 3'd6 && mode[index];

    logic [31:0] field_read;
    always_comb begin
        case (field)
            3'd0: field_read = {31'd0, mode[index]};
            3'd1: field_read = constant[31:0];
            3'd2: field_read = {20'd0, constant[43:32]};
            3'd3: field_read = {6'd0, bus_amplitude};
            3'd4: field_read = {6'd0, bus_offset};
            3'd5: field_read = back_phase;
            3'd6: field_read = back_increment;
            default: field_read = '0;
        endcase
    end
    assign read_data = field == 3'd5 ? back_sum : field_read;

    // Read of the previous cycle
    // The core acknowledges a source read a cycle after its access, so the
    // phase adder of the read runs in that cycle, behind registered operands.
    logic [31:0] late_base, late_increment;
    always_ff @(posedge clk) begin
        late_base <= field_read;
        late_increment <= field == 3'd5 && (back_busy || owed[index]) ? back_increment : '0;
    end
    assign read_late = late_base + late_increment;

`ifndef SYNTHESIS
    logic [31:0] read_before;
    logic read_before_valid;
    always_ff @(posedge clk) begin
        read_before <= read_data;
        read_before_valid <= !rst_cfg;
        if (read_before_valid && read_late != read_before)
            $error("kh_sched_sources: late read %h differs from the read %h of the cycle before", read_late, read_before);
    end
`endif
endmodule
