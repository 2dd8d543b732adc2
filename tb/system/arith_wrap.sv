// Code pipeline with the offset grid taken from the register operand
module arith_wrap (
    input  logic        clk,
    input  logic [25:0] y,
    input  logic [25:0] gain,
    input  logic [25:0] offset,
    output logic [13:0] code
);

  logic [62:0] offset_grid;
  logic [13:0] code_next;

  kh_dac_grid grid (.offset(offset), .grid(offset_grid));
  kh_dac_arith arith (.clk, .y, .gain, .offset, .offset_grid, .code(code_next));

  always_ff @(posedge clk) code <= code_next;

endmodule
