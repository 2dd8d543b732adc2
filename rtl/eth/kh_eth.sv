// Ethernet block: receive MAC, command executor, frame builder and their FIFOs

module kh_eth #(
  parameter logic [47:0] DEVICE_MAC = 48'h02_4B_48_49_4C_00,
  parameter logic [31:0] DEVICE_IP = 32'hC0_A8_01_80,
  parameter logic [15:0] UDP_PORT = 16'd19272,
  parameter int BUS_TIMEOUT = 1024
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [7:0]  rx_byte,
  input  logic [1:0]  rx_ctl,

  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic [7:0]  tx_byte,
  output logic [1:0]  tx_ctl,

  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,
  input  logic [31:0] boot_count,
  output logic        bus_req,
  output logic        bus_we,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_abort,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,

  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic [31:0] ro_req_data,
  output logic        ro_req_valid,
  input  logic        ro_req_take,
  output logic        ro_req_abort,
  input  logic [35:0] ro_data,
  input  logic        ro_data_write,
  input  logic        ro_data_commit,
  input  logic        ro_data_discard,
  output logic        ro_data_full,
  output logic        ro_data_abort
);

  // FIFO counts that no block here needs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // Command FIFO, eth_rx to solver
  logic cmd_write, cmd_commit, cmd_discard, cmd_full, cmd_wr_abort;
  logic [32:0] cmd_wr_data, cmd_rd_data;
  logic cmd_valid, cmd_take, cmd_rd_abort;

  kh_async_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) command_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_abort(cmd_wr_abort),
    .wr_en(cmd_write), .wr_data(cmd_wr_data), .wr_commit(cmd_commit), .wr_discard(cmd_discard),
    .wr_full(cmd_full), .wr_count(),
    .rd_clk(clk), .rd_rst(rst), .rd_abort(cmd_rd_abort),
    .rd_en(cmd_take), .rd_data(cmd_rd_data), .rd_valid(cmd_valid), .rd_count()
  );

  // Local reply FIFO, eth_rx to eth_tx
  logic local_write, local_commit, local_discard, local_full, local_wr_abort;
  logic [32:0] local_wr_data, local_rd_data;
  logic local_valid, local_take, local_rd_abort;

  kh_async_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) local_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_abort(local_wr_abort),
    .wr_en(local_write), .wr_data(local_wr_data), .wr_commit(local_commit), .wr_discard(local_discard),
    .wr_full(local_full), .wr_count(),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_abort(local_rd_abort),
    .rd_en(local_take), .rd_data(local_rd_data), .rd_valid(local_valid), .rd_count()
  );

  // Reply FIFO, solver to eth_tx
  logic reply_write, reply_commit, reply_full, reply_wr_abort;
  logic [32:0] reply_wr_data, reply_rd_data;
  logic reply_valid, reply_take, reply_rd_abort;

  kh_async_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) reply_fifo (
    .wr_clk(clk), .wr_rst(rst), .wr_abort(reply_wr_abort),
    .wr_en(reply_write), .wr_data(reply_wr_data), .wr_commit(reply_commit), .wr_discard(1'b0),
    .wr_full(reply_full), .wr_count(),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_abort(reply_rd_abort),
    .rd_en(reply_take), .rd_data(reply_rd_data), .rd_valid(reply_valid), .rd_count()
  );

  // Readout request FIFO, solver to sdram
  logic ro_req_write, ro_req_commit, ro_req_discard, ro_req_full, ro_req_wr_abort;
  logic [31:0] ro_req_wr_data;
  logic [5:0] ro_req_count;

  kh_async_fifo #(.WIDTH(32), .DEPTH_LOG2(5)) readout_request_fifo (
    .wr_clk(clk), .wr_rst(rst), .wr_abort(ro_req_wr_abort),
    .wr_en(ro_req_write), .wr_data(ro_req_wr_data), .wr_commit(ro_req_commit), .wr_discard(ro_req_discard),
    .wr_full(ro_req_full), .wr_count(ro_req_count),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst), .rd_abort(ro_req_abort),
    .rd_en(ro_req_take), .rd_data(ro_req_data), .rd_valid(ro_req_valid), .rd_count()
  );

  // Readout data FIFO, sdram to eth_tx
  logic [35:0] ro_rd_data;
  logic ro_valid, ro_take, ro_rd_abort;

  kh_async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) readout_data_fifo (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst), .wr_abort(ro_data_abort),
    .wr_en(ro_data_write), .wr_data(ro_data), .wr_commit(ro_data_commit), .wr_discard(ro_data_discard),
    .wr_full(ro_data_full), .wr_count(),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_abort(ro_rd_abort),
    .rd_en(ro_take), .rd_data(ro_rd_data), .rd_valid(ro_valid), .rd_count()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Receive
  kh_eth_rx #(.DEVICE_MAC(DEVICE_MAC), .DEVICE_IP(DEVICE_IP), .UDP_PORT(UDP_PORT)) receive (
    .clk(rx_clk), .rst(rx_rst), .rx_byte(rx_byte), .rx_ctl(rx_ctl),
    .cmd_write(cmd_write), .cmd_data(cmd_wr_data), .cmd_commit(cmd_commit), .cmd_discard(cmd_discard),
    .cmd_full(cmd_full), .cmd_abort(cmd_wr_abort),
    .local_write(local_write), .local_data(local_wr_data), .local_commit(local_commit),
    .local_discard(local_discard), .local_full(local_full), .local_abort(local_wr_abort)
  );

  // Execute
  kh_eth_exec #(.BUS_TIMEOUT(BUS_TIMEOUT)) executor (
    .clk(clk), .rst(rst), .cfg_rst(cfg_rst), .boot_count(boot_count),
    .cmd_data(cmd_rd_data), .cmd_valid(cmd_valid), .cmd_take(cmd_take), .cmd_abort(cmd_rd_abort),
    .reply_write(reply_write), .reply_data(reply_wr_data), .reply_commit(reply_commit),
    .reply_full(reply_full), .reply_abort(reply_wr_abort),
    .ro_req_write(ro_req_write), .ro_req_data(ro_req_wr_data), .ro_req_commit(ro_req_commit),
    .ro_req_discard(ro_req_discard), .ro_req_full(ro_req_full), .ro_req_count(ro_req_count),
    .ro_req_abort(ro_req_wr_abort),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_abort(bus_abort),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_err(bus_err)
  );

  // Transmit
  kh_eth_tx #(.DEVICE_MAC(DEVICE_MAC), .DEVICE_IP(DEVICE_IP), .UDP_PORT(UDP_PORT)) transmit (
    .clk(tx_clk), .rst(tx_rst),
    .reply_data(reply_rd_data), .reply_valid(reply_valid), .reply_take(reply_take),
    .reply_abort(reply_rd_abort),
    .local_data(local_rd_data), .local_valid(local_valid), .local_take(local_take),
    .local_abort(local_rd_abort),
    .ro_data(ro_rd_data), .ro_valid(ro_valid), .ro_take(ro_take), .ro_abort(ro_rd_abort),
    .tx_byte(tx_byte), .tx_ctl(tx_ctl)
  );

endmodule
