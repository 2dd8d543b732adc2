// Captures the operand presented on the selected core and index, in the cycle
// after the tap register. captured is high while a new operand is first visible.
module kh_signal_select #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic clk,
    input  logic rst,
    input  logic [7:0] select,

    input  logic [CORES*STREAMS-1:0]        tap_valid,
    input  logic [CORES*STREAMS-1:0][5:0]   tap_index,
    input  logic [CORES*STREAMS-1:0][25:0]  tap_operand,

    output logic [25:0] operand,
    output logic        captured
);

  localparam int N = CORES * STREAMS;

  logic [N-1:0] hit;
  logic [25:0]  merged;

  always_comb begin
    merged = '0;
    for (int i = 0; i < N; i++) begin
      hit[i] = tap_valid[i] && select[7:6] == 2'(i / STREAMS) && tap_index[i] == select[5:0];
      merged = merged | ({26{hit[i]}} & tap_operand[i]);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      operand  <= '0;
      captured <= 1'b0;
    end else begin
      captured <= |hit;
      if (|hit) operand <= merged;
    end

endmodule
