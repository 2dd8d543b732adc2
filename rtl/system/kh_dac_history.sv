// Operands of the code pipeline. Every stream value of the last 16 cycles is
// kept in LUT RAM, one word of all streams a cycle, and each channel notes only
// the stream and slot of its signal's last value. A value is read once, when
// the pipeline takes it or when it is moved out early, and is then kept in a
// second LUT RAM with one entry per channel, which serves every later issue of
// the channel (a settings write or the control reset).
module kh_dac_history #(
    parameter int N = 15
) (
    input  logic                clk,
    input  logic                rst,

    input  logic [N-1:0][25:0]  tap_operand,
    output logic [3:0]          slot_ahead,

    input  logic [3:0]          read_slot,
    input  logic [N-1:0]        read_stream,
    input  logic                take_valid,
    input  logic [3:0]          take_channel,
    input  logic                issue_history,
    input  logic                issue_kept,
    input  logic [3:0]          issue_channel,

    output logic [25:0]         operand
);

  // Stream history, written in the cycle after the tap register
  logic [3:0] slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot       <= 4'd0;
      slot_ahead <= 4'd1;
    end else begin
      slot       <= slot + 4'd1;
      slot_ahead <= slot_ahead + 4'd1;
    end

  logic [N*26-1:0] history [16];

  always_ff @(posedge clk) history[slot] <= tap_operand;

  // Stream select of the slot that is read
  logic [N*26-1:0] word;
  logic [25:0]     taken;

  always_comb begin
    word  = history[read_slot];
    taken = '0;
    for (int i = 0; i < N; i++) taken = taken | ({26{read_stream[i]}} & word[26 * i +: 26]);
  end

  // Last operand of every channel
  logic [25:0] kept [16];

  always_ff @(posedge clk)
    if (take_valid) kept[take_channel] <= taken;

  assign operand = issue_history ? taken : issue_kept ? kept[issue_channel] : '0;

endmodule
