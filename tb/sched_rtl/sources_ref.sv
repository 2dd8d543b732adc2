// Flip-flop form of the eight sources, the reference of the LUT RAM unit in the
// equivalence bench. Writes act at once and every phase advances at go.
module kh_sched_sources_ref
    import kh_core_pkg::*;
(
    input  logic clk,
    input  logic rst_cfg,

    input  logic write,
    input  logic [2:0] index,
    input  logic [2:0] field,
    input  logic [31:0] data,
    input  word_t pair,
    output logic [31:0] read_data,

    input  logic go,

    input  logic [2:0] issue_source,
    output logic [25:0] amplitude,
    output logic [25:0] offset,

    input  logic [2:0] result_source,
    output logic result_sine,
    output word_t constant,

    input  logic [2:0] sine_source,
    output logic [31:0] sine_phase
);
    logic [7:0] mode;
    word_t constant_reg [8];
    logic [25:0] amplitude_reg [8], offset_reg [8];
    logic [31:0] phase [8], increment [8];

    always_ff @(posedge clk) begin
        if (go)
            for (int i = 0; i < 8; i++)
                if (mode[i]) phase[i] <= phase[i] + increment[i];

        if (write) begin
            case (field)
                3'd0: mode[index] <= data[0];
                3'd2: constant_reg[index] <= pair;
                3'd3: amplitude_reg[index] <= data[25:0];
                3'd4: offset_reg[index] <= data[25:0];
                3'd5: phase[index] <= data;
                3'd6: increment[index] <= data;
                default: ;
            endcase
        end

        if (rst_cfg) begin
            mode <= '0;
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
            3'd0: read_data = {31'd0, mode[index]};
            3'd1: read_data = constant_reg[index][31:0];
            3'd2: read_data = {20'd0, constant_reg[index][43:32]};
            3'd3: read_data = {6'd0, amplitude_reg[index]};
            3'd4: read_data = {6'd0, offset_reg[index]};
            3'd5: read_data = phase[index];
            3'd6: read_data = increment[index];
            default: read_data = '0;
        endcase
    end

    assign amplitude = amplitude_reg[issue_source];
    assign offset = offset_reg[issue_source];
    assign result_sine = mode[result_source];
    assign constant = constant_reg[result_source];
    assign sine_phase = phase[sine_source];
endmodule
