// One trip line: safe state, core faults and a window comparator
module kh_trip #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [4:0]  enable,
    input  logic [7:0]  select,
    input  logic [25:0] upper,
    input  logic [25:0] lower,
    input  logic        safe_state,
    input  logic [CORES-1:0] core_fault,

    input  logic [CORES*STREAMS-1:0]       tap_valid,
    input  logic [CORES*STREAMS-1:0][5:0]  tap_index,
    input  logic [CORES*STREAMS-1:0][25:0] tap_operand,

    output logic        trip
);

  logic [25:0] operand;

  // verilator lint_off PINCONNECTEMPTY
  kh_signal_select #(.CORES(CORES), .STREAMS(STREAMS)) pick (
      .clk(clk), .rst(rst), .select(select),
      .tap_valid(tap_valid), .tap_index(tap_index), .tap_operand(tap_operand),
      .operand(operand), .captured()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Operand order, with every zero equal and one subtraction per compare
  function automatic logic above(input logic [25:0] a, input logic [25:0] b);
    logic [24:0] a_magnitude, b_magnitude;
    logic [25:0] difference;
    logic        a_negative, b_negative;
    a_magnitude = (a[24:17] == 0) ? '0 : a[24:0];
    b_magnitude = (b[24:17] == 0) ? '0 : b[24:0];
    a_negative  = a[25] && a[24:17] != 0;
    b_negative  = b[25] && b[24:17] != 0;
    difference  = {1'b0, a_magnitude} - {1'b0, b_magnitude};
    if (a_negative != b_negative) return b_negative;
    if (a_negative) return difference[25];
    return !difference[25] && difference[24:0] != 0;
  endfunction

  logic outside;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      outside <= 1'b0;
      trip    <= 1'b1;
    end else begin
      outside <= above(operand, upper) || above(lower, operand);
      trip    <= safe_state
              || (|(enable[CORES:1] & core_fault))
              || (enable[4] && outside);
    end

endmodule
