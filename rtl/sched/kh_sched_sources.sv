// Parameters and phases of the eight sources. Phases advance at the end of
// every step the core computes, faulted or not. A phase written while the core
// runs is the next step's phase, and an increment written then takes effect
// only after that step's own advance, as in the model.
module kh_sched_sources
    import kh_core_pkg::*;
(
    input  logic clk,
    input  logic rst_ctl,
    input  logic rst_cfg,

    input  logic write,
    input  logic [2:0] index,
    input  logic [2:0] field,
    input  logic [31:0] data,
    input  word_t pair,
    input  logic live,
    output word_t read_data,

    input  logic go,
    input  logic step_end,

    input  logic [2:0] issue_source,
    output logic [25:0] amplitude,
    output logic [25:0] offset,

    input  logic [2:0] result_source,
    output logic result_sine,
    output word_t constant,

    input  logic [2:0] sine_source,
    input  logic sine_next,
    output logic [31:0] sine_phase
);
    logic [7:0] mode, advance_mode, fresh, increment_pending;
    word_t constant_reg [8];
    logic [25:0] amplitude_reg [8], offset_reg [8];
    logic [31:0] phase [8], increment [8], increment_next [8];

    always_ff @(posedge clk) begin
        if (go) advance_mode <= mode;

        if (step_end) begin
            for (int i = 0; i < 8; i++) begin
                if (advance_mode[i] && !fresh[i]) phase[i] <= phase[i] + increment[i];
                if (increment_pending[i]) increment[i] <= increment_next[i];
            end
            fresh <= '0;
            increment_pending <= '0;
        end

        if (write) begin
            case (field)
                3'd0: mode[index] <= data[0];
                3'd2: constant_reg[index] <= pair;
                3'd3: amplitude_reg[index] <= data[25:0];
                3'd4: offset_reg[index] <= data[25:0];
                3'd5: begin
                    phase[index] <= data;
                    fresh[index] <= live;
                end
                3'd6: begin
                    if (live) begin
                        increment_next[index] <= data;
                        increment_pending[index] <= 1'b1;
                    end else begin
                        increment[index] <= data;
                    end
                end
                default: ;
            endcase
        end

        // An abandoned step advances nothing
        if (rst_ctl) begin
            for (int i = 0; i < 8; i++)
                if (increment_pending[i]) increment[i] <= increment_next[i];
            fresh <= '0;
            increment_pending <= '0;
        end
        if (rst_cfg) begin
            mode <= '0;
            fresh <= '0;
            increment_pending <= '0;
            for (int i = 0; i < 8; i++) begin
                constant_reg[i] <= '0;
                amplitude_reg[i] <= '0;
                offset_reg[i] <= '0;
                phase[i] <= '0;
                increment[i] <= '0;
            end
        end
    end

    always_comb begin
        case (field)
            3'd0: read_data = {43'd0, mode[index]};
            3'd1, 3'd2: read_data = constant_reg[index];
            3'd3: read_data = {18'd0, amplitude_reg[index]};
            3'd4: read_data = {18'd0, offset_reg[index]};
            3'd5: read_data = {12'd0, phase[index]};
            3'd6: read_data = {12'd0, increment_pending[index] ? increment_next[index] : increment[index]};
            default: read_data = '0;
        endcase
    end

    assign amplitude = amplitude_reg[issue_source];
    assign offset = offset_reg[issue_source];
    assign result_sine = mode[result_source];
    assign constant = constant_reg[result_source];
    assign sine_phase = sine_next && !fresh[sine_source] ? phase[sine_source] + increment[sine_source]
                                                         : phase[sine_source];
endmodule
