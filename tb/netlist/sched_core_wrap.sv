// The synthesized core behind the ports of kh_sched_core, for the core testbench
module kh_sched_core
    import kh_core_pkg::*;
(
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
    logic [5*6-1:0] res_index_flat;
    logic [5*44-1:0] res_value_flat;

    kh_sched_core_flat gates (.*);

    for (genvar s = 0; s < 5; s++) begin : stream
        assign res_index[s] = res_index_flat[6*s +: 6];
        assign res_value[s] = res_value_flat[44*s +: 44];
    end
endmodule
