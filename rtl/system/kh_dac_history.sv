// Operands of the code pipeline. Every stream value of the last 15 cycles is
// kept in LUT RAM, one RAM a stream, and each channel notes only the stream and
// slot of its signal's last value. A value is read once, when the pipeline takes
// it or when it is moved out early, and is then kept in a second LUT RAM with
// one entry per channel, which serves every later issue of the channel.
module kh_dac_history #(
    parameter int N = 15
) (
    input  logic                clk,
    input  logic                rst,

    input  logic [N-1:0][25:0]  tap_operand,
    output logic [3:0]          slot_ahead,

    input  logic                take,
    input  logic [3:0]          take_channel,
    input  logic [3:0]          take_slot,
    input  logic [N-1:0]        take_stream,
    input  logic                issue_history,
    input  logic [3:0]          issue_kept,

    output logic [25:0]         operand
);

  // Entry 15 of every RAM is never written and reads as zero, so a RAM that is
  // not read is addressed there and the read is an OR of the RAM outputs with
  // no select behind them.
  localparam logic [3:0] IDLE = 4'd15;

  // Stream history, written in the cycle after the tap register, slots 0 to 14
  logic [3:0] slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot       <= 4'd0;
      slot_ahead <= 4'd1;
    end else begin
      slot       <= slot == 4'd14 ? 4'd0 : slot + 4'd1;
      slot_ahead <= slot_ahead == 4'd14 ? 4'd0 : slot_ahead + 4'd1;
    end

  logic [N-1:0][3:0]  read_address;
  logic [N-1:0][25:0] read_data;

  for (genvar i = 0; i < N; i++) begin : g_stream
    logic [25:0] history [16];

    initial for (int s = 0; s < 16; s++) history[s] = '0;

    always_ff @(posedge clk) begin
      history[slot] <= tap_operand[i];
      read_address[i] <= take_stream[i] ? take_slot : IDLE;
    end

    assign read_data[i] = history[read_address[i]];
  end

  // The RAM outputs are ORed in groups of four, and the pipeline's operand joins
  // the groups with its gate and the kept RAM in the next level. The groups are
  // kept as wires and the kept RAM's write data is gated with its enable,
  // because synthesis otherwise builds the operand from the shared OR of the
  // groups, one LUT level deeper.
  localparam int GROUPS = (N + 3) / 4;

  (* keep *) logic [GROUPS-1:0][25:0] group;
  logic [25:0] taken;
  logic        write_kept;

  always_comb begin
    group = '0;
    for (int i = 0; i < N; i++) group[i / 4] = group[i / 4] | read_data[i];
    taken = '0;
    for (int g = 0; g < GROUPS; g++) taken = taken | group[g];
    taken = taken & {26{write_kept}};
  end

  // Last operand of every channel
  logic [25:0] kept [16];
  logic [3:0]  kept_address, write_channel;
  logic        from_history;

  initial for (int c = 0; c < 16; c++) kept[c] = '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_kept   <= 1'b0;
      from_history <= 1'b0;
      kept_address <= IDLE;
    end else begin
      write_kept   <= take;
      from_history <= issue_history;
      kept_address <= issue_kept;
    end

  always_ff @(posedge clk) begin
    write_channel <= take_channel;
    if (write_kept) kept[write_channel] <= taken;
  end

  always_comb begin
    operand = '0;
    for (int g = 0; g < GROUPS; g++) operand = operand | group[g];
    operand = ({26{from_history}} & operand) | kept[kept_address];
  end

endmodule
