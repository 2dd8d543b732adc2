// Sine value of a phase as an operand, s = (T[i] + ((T[i+1] - T[i]) * f >>> 10)) / 2^17.
// The table is read in the word's own cycle, and the operand is ready for the
// store's write port at the end of the third cycle after it.
module kh_sched_sine #(
    parameter string TABLE = "rtl/arith/sine_table.mem"
) (
    input  logic clk,
    input  logic rst,

    input  logic in_valid,
    input  logic [31:0] in_phase,
    input  logic [6:0] in_dest,

    output logic out_valid,
    output logic [6:0] out_dest,
    output logic [25:0] out_operand
);
    logic [18:0] table_rom [1024];
    initial $readmemh(TABLE, table_rom);

    // Table, both entries of the phase in one read
    logic read_valid;
    logic signed [18:0] read_low, read_high;
    logic [9:0] read_fraction;
    logic [6:0] read_dest;

    always_ff @(posedge clk) begin
        read_low <= table_rom[in_phase[31:22]];
        read_high <= table_rom[in_phase[31:22] + 10'd1];
    end

    always_ff @(posedge clk) begin
        read_valid <= in_valid && !rst;
        read_fraction <= in_phase[21:12];
        read_dest <= in_dest;
    end

    logic unused_phase;
    assign unused_phase = ^in_phase[11:0];

    // Step between entries, at most about 805 apart
    logic step_valid;
    logic signed [17:0] step;
    logic signed [18:0] step_base;
    logic signed [19:0] step_negated;
    logic [9:0] step_fraction;
    logic [6:0] step_dest;

    always_ff @(posedge clk) begin
        step_valid <= read_valid && !rst;
        step <= 18'(read_high - read_low);
        step_base <= read_low;
        step_negated <= -20'(read_low);
        step_fraction <= read_fraction;
        step_dest <= read_dest;
    end

    // Interpolation
    // The sample is formed negated as well, so the magnitude after the
    // register is a multiplexer rather than a carry chain.
    logic sample_valid;
    logic signed [19:0] sample, sample_negated;
    logic [6:0] sample_dest;

    always_ff @(posedge clk) begin
        logic signed [28:0] scaled;
        scaled = step * $signed({1'b0, step_fraction});
        sample_valid <= step_valid && !rst;
        sample <= 20'(step_base) + 20'(scaled >>> 10);
        sample_negated <= step_negated - 20'(scaled >>> 10);
        sample_dest <= step_dest;
    end

    // Operand, 2^17 as 1.0
    always_comb begin
        logic [19:0] magnitude;
        logic [4:0] lead;
        logic [16:0] fraction;
        magnitude = sample[19] ? 20'(sample_negated) : 20'(sample);
        lead = 5'd0;
        for (int b = 0; b < 18; b++)
            if (magnitude[b]) lead = 5'(b);
        fraction = 17'(magnitude[17:0] << (5'd17 - lead));
        out_operand = magnitude == 0 ? '0 : {sample[19], 8'(8'd110 + 8'(lead)), fraction};
    end

    assign out_valid = sample_valid;
    assign out_dest = sample_dest;
endmodule
