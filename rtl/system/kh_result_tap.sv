// Result streams of every core, registered once across the device. The operands
// are rounded from the register without another stage, for the selectors' capture.
module kh_result_tap #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic clk,
    input  logic rst,

    input  logic [CORES-1:0][STREAMS-1:0]       res_valid,
    input  logic [CORES-1:0][STREAMS-1:0][5:0]  res_index,
    input  logic [CORES-1:0][STREAMS-1:0][43:0] res_value,
    input  logic [CORES-1:0]                    out_done,
    input  logic [CORES-1:0]                    out_fault,
    input  logic [CORES-1:0]                    step_done,
    input  logic [CORES-1:0]                    step_fault,

    output logic [CORES*STREAMS-1:0]            tap_valid,
    output logic [CORES*STREAMS-1:0][5:0]       tap_index,
    output logic [CORES*STREAMS-1:0][25:0]      tap_operand,
    output logic [CORES-1:0]                    tap_out_done,
    output logic [CORES-1:0]                    tap_out_fault,
    output logic [CORES-1:0]                    tap_step_done,
    output logic [CORES-1:0]                    tap_step_fault
);

  localparam int N = CORES * STREAMS;

  // Long-wire register
  logic [N-1:0][43:0] value_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tap_valid     <= '0;
      tap_out_done  <= '0;
      tap_step_done <= '0;
    end else begin
      tap_valid     <= res_valid;
      tap_out_done  <= out_done;
      tap_step_done <= step_done;
    end

  always_ff @(posedge clk) begin
    tap_index      <= res_index;
    value_q        <= res_value;
    tap_out_fault  <= out_fault;
    tap_step_fault <= step_fault;
  end

  // Rounding
  for (genvar i = 0; i < N; i++) begin : g_round
    kh_rne18 round (.value(value_q[i]), .operand(tap_operand[i]));
  end

endmodule
