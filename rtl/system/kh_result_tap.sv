// Result streams of every core, registered once across the device, and rounded
// to operands for the selectors' capture without another stage
module kh_result_tap #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic clk,
    input  logic rst,

    input  logic [CORES-1:0][STREAMS-1:0][43:0] res_value,
    input  logic [CORES-1:0]                    out_done,
    input  logic [CORES-1:0]                    out_fault,
    input  logic [CORES-1:0]                    step_done,
    input  logic [CORES-1:0]                    step_fault,

    output logic [CORES*STREAMS-1:0][25:0]      tap_operand,
    output logic [CORES-1:0]                    tap_out_done,
    output logic [CORES-1:0]                    tap_out_faulted,
    output logic [CORES-1:0]                    tap_step_done,
    output logic [CORES-1:0]                    tap_step_faulted
);

  localparam int N = CORES * STREAMS;

  // Long-wire register. The round-up decision is taken before it, beside the
  // selectors' index compares, so that only the carry is left after it. The
  // carry into bit 13 is decided there too, so the add is two short chains.
  logic [N-1:0][25:0] kept_q;
  logic [N-1:0]       round_up, round_up_q, carry_high_q;

  for (genvar i = 0; i < N; i++) begin : g_round
    kh_rne18 round (.value(res_value[i / STREAMS][i % STREAMS]), .round_up(round_up[i]));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tap_out_done     <= '0;
      tap_out_faulted  <= '0;
      tap_step_done    <= '0;
      tap_step_faulted <= '0;
    end else begin
      tap_out_done     <= out_done;
      tap_out_faulted  <= out_done & out_fault;
      tap_step_done    <= step_done;
      tap_step_faulted <= step_done & step_fault;
    end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) kept_q[i] <= res_value[i / STREAMS][i % STREAMS][43:18];
    for (int i = 0; i < N; i++) carry_high_q[i] <= round_up[i] && &res_value[i / STREAMS][i % STREAMS][30:18];
    round_up_q <= round_up;
  end

  // Operands. An exponent of 0 reads as zero whatever the other bits, so they
  // are left as they come.
  for (genvar i = 0; i < N; i++) begin : g_operand
    assign tap_operand[i] = {kept_q[i][25], kept_q[i][24:13] + 12'(carry_high_q[i]), kept_q[i][12:0] + 13'(round_up_q[i])};
  end

endmodule
