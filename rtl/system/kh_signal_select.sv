// Captures the operand presented on the selected core and index. The hits are
// taken from the streams as they leave the cores and registered beside the tap,
// so the capture follows the tap register in the next cycle. The channel keeps
// one operand register, loaded through a one-hot select of the streams that hit,
// and a copy for the code pipeline that holds the operand only in the cycle in
// which the channel issues. capturing is high in the cycle at whose end a new
// operand is taken.
module kh_signal_select #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic clk,
    input  logic rst,
    input  logic [7:0] select,
    input  logic       issue,

    input  logic [CORES*STREAMS-1:0]        res_valid,
    input  logic [CORES*STREAMS-1:0][5:0]   res_index,
    input  logic [CORES*STREAMS-1:0][25:0]  tap_operand,

    output logic [25:0] issue_operand,
    output logic        capturing
);

  localparam int N = CORES * STREAMS;

  logic [N-1:0] hit, match;

  always_comb
    for (int i = 0; i < N; i++)
      match[i] = res_valid[i] && select[7:6] == 2'(i / STREAMS) && res_index[i] == select[5:0];

  // capturing has its own register rather than an OR of the hits, because it
  // starts the issue choice, which must reach every issue copy in the cycle
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hit       <= '0;
      capturing <= 1'b0;
    end else begin
      hit       <= match;
      capturing <= |match;
    end

  // Stream select
  logic [25:0] picked, operand;

  always_comb begin
    picked = '0;
    for (int i = 0; i < N; i++) picked = picked | ({26{hit[i]}} & tap_operand[i]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) operand <= '0;
    else if (capturing) operand <= picked;

  // Issue copy, so the shared issue mux is an OR of twelve copies. The issue
  // choice gates the data rather than driving the synchronous reset, which
  // would put an inverter behind it. The two loads are decoded once a channel,
  // so each bit takes one LUT4 and the operand register keeps its enable.
  wire load_pick = issue && capturing;
  wire load_keep = issue && !capturing;

  always_ff @(posedge clk) issue_operand <= ({26{load_pick}} & picked) | ({26{load_keep}} & operand);

endmodule
