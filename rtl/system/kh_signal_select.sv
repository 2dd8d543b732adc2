// Finds the selected core and index on the streams and notes where its value
// went: the stream that carried it and the stream history slot that it is
// written into, in the cycle after the tap register. The hits are taken from
// the streams as they leave the cores. capturing is high in the cycle in which
// the value is in the tap register.
module kh_signal_select #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic clk,
    input  logic rst,
    input  logic [7:0] select,
    input  logic [3:0] slot_ahead,

    input  logic [CORES*STREAMS-1:0]        res_valid,
    input  logic [CORES*STREAMS-1:0][5:0]   res_index,

    output logic                            capturing,
    output logic [CORES*STREAMS-1:0]        stream,
    output logic [3:0]                      slot
);

  localparam int N = CORES * STREAMS;

  logic [N-1:0] match;

  always_comb
    for (int i = 0; i < N; i++)
      match[i] = res_valid[i] && select[7:6] == 2'(i / STREAMS) && res_index[i] == select[5:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) capturing <= 1'b0;
    else capturing <= |match;

  // Where the value lands, kept until the next hit
  always_ff @(posedge clk)
    if (|match) begin
      stream <= match;
      slot   <= slot_ahead;
    end

endmodule
