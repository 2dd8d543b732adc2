// Stand-in for the scheduled core in the system-only place and route. It keeps every
// port of the core busy from a pseudo-random sequence fed by the gates, so
// that the DAC block, the trips and capture keep all their logic.
module kh_sched_core
    import kh_core_pkg::*;
#(
    parameter logic [3:0] BASE = 4'h1
) (
    input  logic clk,
    input  logic rst_ctl,
    input  logic rst_cfg,

    input  logic step_start,
    input  logic [35:0] gate_in,
    input  logic halt_all,

    input  logic bus_req,
    input  logic bus_we,
    input  logic [23:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic bus_ack,
    output logic [31:0] bus_rdata,
    output logic bus_err,

    output logic [4:0] res_valid,
    output logic [5:0] res_index [5],
    output word_t res_value [5],
    output logic res_load,
    output logic out_done,
    output logic out_fault,
    output logic step_done,
    output logic step_fault,
    output logic [7:0] fault_code,

    output logic running,
    output logic faulted
);
    logic [35:0] gate_sync, gate_dist;
    logic [63:0] noise;
    logic [6:0] cycle;
    logic [31:0] scratch;

    always_ff @(posedge clk) begin
        gate_sync <= gate_in;
        gate_dist <= gate_sync;
    end

    // Sequence
    always_ff @(posedge clk or posedge rst_ctl)
        if (rst_ctl) begin
            noise <= 64'h1;
            cycle <= '0;
        end else begin
            noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]} ^ {28'd0, gate_dist};
            cycle <= step_start ? 7'd0 : cycle + 7'd1;
        end

    // Results
    always_ff @(posedge clk or posedge rst_ctl)
        if (rst_ctl) begin
            res_valid <= '0;
            out_done <= 1'b0;
            step_done <= 1'b0;
        end else begin
            res_valid <= !halt_all && cycle < 7'd60 ? noise[4:0] : '0;
            out_done <= cycle == 7'd62;
            step_done <= cycle == 7'd80;
        end

    always_ff @(posedge clk)
        for (int s = 0; s < 5; s++) begin
            res_index[s] <= noise[6 * s +: 6];
            res_value[s] <= {noise[43:0]} ^ {noise[63:20]} ^ 44'(s);
        end

    assign res_load = 1'b0;
    assign out_fault = noise[50] && noise[51] && noise[52];
    assign step_fault = out_fault;
    assign fault_code = noise[47:40];
    assign running = noise[53];
    assign faulted = noise[54];

    // Register bus
    wire mine = bus_addr[23:20] == BASE;

    always_ff @(posedge clk or posedge rst_cfg)
        if (rst_cfg) scratch <= '0;
        else if (bus_req && bus_we && mine) scratch <= bus_wdata ^ 32'(bus_addr);

    always_ff @(posedge clk or posedge rst_ctl)
        if (rst_ctl) begin
            bus_ack <= 1'b0;
            bus_rdata <= '0;
        end else begin
            bus_ack <= bus_req && mine;
            bus_rdata <= scratch ^ noise[31:0];
        end
    assign bus_err = 1'b0;
endmodule
