// Eight constant or sine sources, formed one step ahead into the bank the
// step does not read, which becomes the read bank when the next step starts
module kh_sources
    import kh_core_pkg::*;
(
    input  logic clk,
    input  logic rst,
    input  logic rst_cfg,
    input  logic clear,
    input  logic [2:0] clear_index,

    input  logic wr_en,
    input  logic [2:0] wr_index,
    input  logic [2:0] wr_field,
    input  word_t wr_data,
    input  logic [2:0] rd_index,
    input  logic [2:0] rd_field,
    output word_t rd_data,

    input  logic prime,
    input  logic advance,
    output logic busy,
    output logic stale,

    // values of the running step
    output logic u_bank,
    input  logic [2:0] u_raddr,
    output word_t u_rdata,
    output logic u_overflow,

    // operands of the next step, as they are formed
    output logic u_we,
    output logic [2:0] u_wslot,
    output logic [25:0] u_wop
);
    localparam logic [2:0] FIELD_MODE = 3'd0;
    localparam logic [2:0] FIELD_CONSTANT = 3'd1;
    localparam logic [2:0] FIELD_AMPLITUDE = 3'd3;
    localparam logic [2:0] FIELD_OFFSET = 3'd4;
    localparam logic [2:0] FIELD_PHASE = 3'd5;
    localparam logic [2:0] FIELD_INCREMENT = 3'd6;

    logic [7:0] mode;
    word_t constant_mem [8];
    logic [25:0] amplitude_mem [8], offset_mem [8];
    logic [31:0] increment_mem [8];

    logic [3:0] index;
    logic running;
    logic [2:0] slot, param_index;
    assign slot = index[2:0];

    // Parameters are read at the bus index while idle, because the bus waits while the sources run
    assign param_index = running ? slot : rd_index;

    // The core zeroes every field after a configuration reset, with wr_data held at zero
    logic [2:0] write_index;
    assign write_index = clear ? clear_index : wr_index;

    // Parameter registers
    always_ff @(posedge clk) begin
        if (wr_en && wr_field == FIELD_MODE) mode[wr_index] <= wr_data[0];
        if (rst_cfg) mode <= '0;
    end

    always_ff @(posedge clk) begin
        if (clear || (wr_en && wr_field == FIELD_CONSTANT)) constant_mem[write_index] <= wr_data;
        if (clear || (wr_en && wr_field == FIELD_AMPLITUDE)) amplitude_mem[write_index] <= wr_data[25:0];
        if (clear || (wr_en && wr_field == FIELD_OFFSET)) offset_mem[write_index] <= wr_data[25:0];
        if (clear || (wr_en && wr_field == FIELD_INCREMENT)) increment_mem[write_index] <= wr_data[31:0];
    end

    word_t constant;
    logic [25:0] amplitude, offset;
    logic [31:0] increment;
    assign constant = constant_mem[param_index];
    assign amplitude = amplitude_mem[param_index];
    assign offset = offset_mem[param_index];
    assign increment = increment_mem[param_index];

    // Phases in two banks: the step reads one, the run writes the other
    logic phase_bank;
    logic [1:0] phase_we;
    logic [2:0] phase_waddr;
    logic [31:0] phase_wdata;
    logic [31:0] phase_mem0 [8], phase_mem1 [8];
    logic [31:0] phase;

    always_ff @(posedge clk) begin
        if (phase_we[0]) phase_mem0[phase_waddr] <= phase_wdata;
        if (phase_we[1]) phase_mem1[phase_waddr] <= phase_wdata;
    end

    assign phase = phase_bank ? phase_mem1[param_index] : phase_mem0[param_index];

    always_comb begin
        case (rd_field)
            FIELD_MODE: rd_data = {43'd0, mode[rd_index]};
            FIELD_CONSTANT: rd_data = constant;
            FIELD_AMPLITUDE: rd_data = {18'd0, amplitude};
            FIELD_OFFSET: rd_data = {18'd0, offset};
            FIELD_PHASE: rd_data = {12'd0, phase};
            FIELD_INCREMENT: rd_data = {12'd0, increment};
            default: rd_data = '0;
        endcase
    end

    // Sine generator
    logic sine_now, constant_now, out_valid, out_overflow;
    logic [2:0] out_tag;
    word_t out_value;
    assign sine_now = running && !index[3] && mode[slot];
    assign constant_now = running && !index[3] && !mode[slot] && !out_valid;

    kh_sine #(.TAG_W(3)) sine (
        .clk, .rst, .in_valid(sine_now), .in_phase(phase),
        .in_amplitude({amplitude, 18'd0}), .in_offset({offset, 18'd0}), .in_tag(slot),
        .out_valid, .out_tag, .out_value, .out_overflow
    );

    // The phase moves on only when the step that used it starts, so that a
    // source formed again after a halt sees the same phase as before
    always_comb begin
        phase_we = '0;
        phase_waddr = slot;
        phase_wdata = sine_now ? phase + increment : phase;
        if (sine_now || constant_now) phase_we[!phase_bank] = 1'b1;
        if (clear || (wr_en && wr_field == FIELD_PHASE)) begin
            phase_we = 2'b11;
            phase_waddr = write_index;
            phase_wdata = wr_data[31:0];
        end
    end

    // Next values through one write path
    word_t next_value;
    logic [26:0] next_rounded;
    assign u_we = out_valid || constant_now;
    assign next_value = out_valid ? out_value : constant;
    assign u_wslot = out_valid ? out_tag : slot;
    assign next_rounded = rne18(next_value);
    assign u_wop = next_rounded[25:0];

    word_t u_mem [16];
    always_ff @(posedge clk) begin
        if (u_we) u_mem[{!u_bank, u_wslot}] <= next_value;
    end
    assign u_rdata = u_mem[{u_bank, u_raddr}];

    logic next_overflow;
    logic [3:0] outstanding;

    always_ff @(posedge clk) begin
        if (u_we && (next_rounded[26] || (out_valid && out_overflow))) next_overflow <= 1'b1;

        if (sine_now && !out_valid) outstanding <= outstanding + 4'd1;
        else if (!sine_now && out_valid) outstanding <= outstanding - 4'd1;

        if (sine_now || constant_now) index <= index + 4'd1;
        if (running && index[3] && outstanding == '0) running <= 1'b0;

        if (advance) begin
            u_bank <= !u_bank;
            phase_bank <= !phase_bank;
            u_overflow <= next_overflow;
        end
        if (wr_en) stale <= 1'b1;
        if (prime || advance) begin
            stale <= 1'b0;
            running <= 1'b1;
            index <= '0;
            next_overflow <= 1'b0;
        end
        if (rst || rst_cfg) stale <= 1'b1;
        if (rst) begin
            running <= 1'b0;
            index <= '0;
            outstanding <= '0;
            u_overflow <= 1'b0;
            next_overflow <= 1'b0;
        end
        if (rst_cfg) begin
            u_bank <= 1'b0;
            phase_bank <= 1'b0;
        end
    end

    assign busy = running;
endmodule
