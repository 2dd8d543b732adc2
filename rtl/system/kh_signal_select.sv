// Captures the operand presented on the selected core and index. The hits are
// taken from the streams as they leave the cores and registered beside the tap,
// so the capture follows the tap register in the next cycle. The channel keeps
// one operand register, loaded through a one-hot select of the streams that hit.
// capturing is high in the cycle at whose end a new operand is taken.
module kh_signal_select #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic clk,
    input  logic rst,
    input  logic [7:0] select,

    input  logic [CORES*STREAMS-1:0]        res_valid,
    input  logic [CORES*STREAMS-1:0][5:0]   res_index,
    input  logic [CORES*STREAMS-1:0][25:0]  tap_operand,

    output logic [25:0] operand,
    output logic        capturing
);

  localparam int N = CORES * STREAMS;

  logic [N-1:0] hit;

  assign capturing = |hit;

  always_ff @(posedge clk or posedge rst)
    if (rst) hit <= '0;
    else
      for (int i = 0; i < N; i++)
        hit[i] <= res_valid[i] && select[7:6] == 2'(i / STREAMS) && res_index[i] == select[5:0];

  // Stream select
  logic [25:0] picked;

  always_comb begin
    picked = '0;
    for (int i = 0; i < N; i++) picked = picked | ({26{hit[i]}} & tap_operand[i]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) operand <= '0;
    else if (capturing) operand <= picked;

endmodule
