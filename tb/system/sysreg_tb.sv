// Heartbeat and safe-state requests that meet in one cycle, and the clear toggle across a configuration reset
`timescale 1ns/1ps

module sysreg_tb;

  localparam logic [23:0] CONTROL = 24'h00000C;
  localparam logic [23:0] STATUS = 24'h000010;
  localparam logic [23:0] HEARTBEAT = 24'h000014;
  localparam logic [23:0] HEARTBEAT_STEPS = 24'h000018;
  localparam int LIMIT = 4;

  logic clk = 1'b0;
  logic rst_ctl = 1'b1, rst_cfg = 1'b1;
  logic bus_req = 1'b0, bus_we = 1'b0;
  logic [23:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic bus_ack, bus_err;
  logic [31:0] bus_rdata;
  logic step_start = 1'b0;
  logic safe_state, cause_clear, reset_request;
  logic [31:0] boot_count;
  logic mdc, mdio_out, mdio_oe;

  always #5.333 clk = !clk;

  kh_sysreg dut (
      .clk, .rst_ctl, .rst_cfg,
      .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_err,
      .step_start, .step_count(32'd0),
      .rx_lost(1'b0), .pll_a_lock(1'b1), .pll_b_lock(1'b1), .pll_a_sticky(1'b0), .monitor_sticky(1'b0),
      .pll_a_bad(1'b0), .monitor_bad(1'b0),
      .safe_state, .cause_clear, .reset_request, .boot_count,
      .phy_int_n(1'b1), .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("sysreg_tb: FAIL, %s at %.1f ns", text, $realtime);
    errors++;
  endtask

  // One cycle of a write request, with step_start in the same cycle when asked
  task automatic write_in_cycle(input logic [23:0] address, input logic [31:0] data, input logic with_step);
    @(posedge clk);
    bus_req <= 1'b1; bus_we <= 1'b1; bus_addr <= address; bus_wdata <= data;
    step_start <= with_step;
    @(posedge clk);
    bus_req <= 1'b0; bus_we <= 1'b0; step_start <= 1'b0;
    while (!bus_ack) @(posedge clk);
  endtask

  // A step start, and the write request in the next cycle
  task automatic step_then_write(input logic [23:0] address, input logic [31:0] data);
    @(posedge clk);
    step_start <= 1'b1;
    @(posedge clk);
    step_start <= 1'b0;
    bus_req <= 1'b1; bus_we <= 1'b1; bus_addr <= address; bus_wdata <= data;
    @(posedge clk);
    bus_req <= 1'b0; bus_we <= 1'b0;
    while (!bus_ack) @(posedge clk);
  endtask

  task automatic bus_read(input logic [23:0] address, output logic [31:0] data);
    @(posedge clk);
    bus_req <= 1'b1; bus_we <= 1'b0; bus_addr <= address;
    @(posedge clk);
    bus_req <= 1'b0;
    while (!bus_ack) @(posedge clk);
    data = bus_rdata;
  endtask

  // Step starts 90 cycles apart, the last one left pending for the caller
  task automatic steps(input int count);
    for (int i = 0; i < count; i++) begin
      repeat (89) @(posedge clk);
      step_start <= 1'b1;
      @(posedge clk);
      step_start <= 1'b0;
    end
  endtask

  task automatic expect_status(input string when, input logic safe, input logic [5:0] causes);
    logic [31:0] status;
    repeat (8) @(posedge clk);
    bus_read(STATUS, status);
    if (status[0] !== safe || status[13:8] !== causes)
      fail($sformatf("%s: STATUS %08x, expected safe %0d and causes %02x", when, status, safe, causes));
    else
      $display("sysreg_tb: %s: STATUS %08x", when, status);
  endtask

  initial begin
    repeat (8) @(posedge clk);
    rst_cfg <= 1'b0;
    rst_ctl <= 1'b0;
    repeat (16) @(posedge clk);
    write_in_cycle(CONTROL, 32'h2, 1'b0);
    expect_status("after leave", 1'b0, 6'h00);

    // Heartbeat write in the cycle of the step start that reaches the limit
    write_in_cycle(HEARTBEAT_STEPS, LIMIT, 1'b0);
    steps(LIMIT - 1);
    repeat (89) @(posedge clk);
    write_in_cycle(HEARTBEAT, 32'h0, 1'b1);
    steps(LIMIT - 1);
    expect_status("write with the limiting step start", 1'b0, 6'h00);

    // The same write one cycle later is too late, and the loss stays latched
    write_in_cycle(HEARTBEAT, 32'h0, 1'b0);
    steps(LIMIT - 1);
    repeat (88) @(posedge clk);
    step_then_write(HEARTBEAT, 32'h0);
    expect_status("write a cycle after the limiting step start", 1'b1, 6'h01);
    write_in_cycle(CONTROL, 32'h2, 1'b0);
    expect_status("leave after the late write", 1'b0, 6'h00);

    // Leave while the heartbeat is lost does nothing
    steps(LIMIT);
    repeat (4) @(posedge clk);
    write_in_cycle(CONTROL, 32'h2, 1'b0);
    expect_status("leave while the heartbeat is lost", 1'b1, 6'h01);
    write_in_cycle(HEARTBEAT, 32'h0, 1'b0);
    write_in_cycle(CONTROL, 32'h2, 1'b0);
    expect_status("leave after a heartbeat write", 1'b0, 6'h00);

    // Leave in the cycle of the limiting step start: the loss comes a cycle later and wins
    write_in_cycle(CONTROL, 32'h1, 1'b0);
    write_in_cycle(HEARTBEAT, 32'h0, 1'b0);
    steps(LIMIT - 1);
    repeat (89) @(posedge clk);
    write_in_cycle(CONTROL, 32'h2, 1'b1);
    expect_status("leave with the limiting step start", 1'b1, 6'h01);
    write_in_cycle(HEARTBEAT_STEPS, 0, 1'b0);
    write_in_cycle(CONTROL, 32'h2, 1'b0);
    expect_status("leave with the check disabled", 1'b0, 6'h00);

    // Enter and leave in one write: enter wins
    write_in_cycle(CONTROL, 32'h3, 1'b0);
    expect_status("enter and leave in one write", 1'b1, 6'h10);

    // A configuration reset, as the reset command gives it, with the clear toggle at 1. The
    // osc side takes every change of the toggle for a clear, so the reset must leave it alone.
    write_in_cycle(CONTROL, 32'h2, 1'b0);
    if (cause_clear !== 1'b1) write_in_cycle(CONTROL, 32'h2, 1'b0);
    if (cause_clear !== 1'b1) fail("no leave moved the clear toggle to 1");
    @(posedge clk);
    rst_cfg <= 1'b1;
    rst_ctl <= 1'b1;
    repeat (16) @(posedge clk);
    rst_cfg <= 1'b0;
    rst_ctl <= 1'b0;
    repeat (16) @(posedge clk);
    if (cause_clear !== 1'b1) fail($sformatf("clear toggle %b after the configuration reset, was 1", cause_clear));
    expect_status("after the configuration reset", 1'b1, 6'h10);
    write_in_cycle(CONTROL, 32'h2, 1'b0);
    if (cause_clear !== 1'b0) fail("a leave after the configuration reset did not move the clear toggle");
    expect_status("leave after the configuration reset", 1'b0, 6'h00);

    if (errors == 0) $display("sysreg_tb: passed");
    $finish;
  end

endmodule
