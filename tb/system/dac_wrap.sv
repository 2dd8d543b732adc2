// DAC block with its pad cells connected as at the top level
module dac_wrap #(
    parameter int STREAMS = 5
) (
    input  logic        clk,
    input  logic        rst_ctl,
    input  logic        rst_cfg,

    input  logic        bus_req,
    input  logic        bus_we,
    input  logic [23:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,
    output logic        bus_err,

    input  logic [2:0][STREAMS-1:0]       res_valid,
    input  logic [2:0][STREAMS-1:0][5:0]  res_index,
    input  logic [2:0][STREAMS-1:0][43:0] res_value,
    input  logic [2:0]            out_done,
    input  logic [2:0]            out_fault,
    input  logic [2:0]            step_done,
    input  logic [2:0]            step_fault,
    input  logic [2:0]            core_fault,
    input  logic                  safe_state,

    output logic [3:0][13:0]      block_data,
    output logic [3:0][2:0]       block_write,
    output logic [3:0][13:0]      dac_data,
    output logic [3:0][2:0]       dac_wrt,
    output logic [7:0]            trip
);

  // verilator lint_off PINCONNECTEMPTY
  kh_dac_block #(.CORES(3), .STREAMS(STREAMS)) block (
      .clk, .rst_ctl, .rst_cfg,
      .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_err,
      .res_valid, .res_index, .res_value, .res_load('0), .out_done, .out_fault, .step_done, .step_fault,
      .core_fault, .safe_state,
      .dac_data(block_data), .dac_write(block_write), .safe_code(), .trip
  );
  // verilator lint_on PINCONNECTEMPTY

  for (genvar b = 0; b < 4; b++) begin : g_bus
    for (genvar i = 0; i < 14; i++) begin : g_data
      ODDRX1F data_out (.SCLK(clk), .RST(1'b0), .D0(block_data[b][i]), .D1(block_data[b][i]), .Q(dac_data[b][i]));
    end
    for (genvar i = 0; i < 3; i++) begin : g_write
      ODDRX1F write_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(block_write[b][i]), .Q(dac_wrt[b][i]));
    end
  end

endmodule
