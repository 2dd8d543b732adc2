// PHY management through the system registers, against a clause 22 PHY model
`timescale 1ns/1ps

module mdio_tb;

  localparam logic [23:0] MDIO_CMD  = 24'h000020;
  localparam logic [23:0] MDIO_STAT = 24'h000024;
  localparam logic [23:0] STATUS    = 24'h000010;
  localparam logic [4:0]  PHY_ADDRESS = 5'd3;
  localparam real PHY_DELAY = 120.0;

  logic clk = 1'b0;
  logic rst_ctl = 1'b1, rst_cfg = 1'b1;
  logic bus_req = 1'b0, bus_we = 1'b0;
  logic [23:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic bus_ack, bus_err;
  logic [31:0] bus_rdata;
  logic phy_int_n = 1'b1;
  logic mdc, mdio_out, mdio_oe;
  logic safe_state, cause_clear, reset_request;
  logic [31:0] boot_count;

  // 93.75 MHz solver clock
  always #5.333 clk = !clk;

  // Bus with the board pull-up
  logic phy_drive = 1'b0, phy_level = 1'b1;
  wire  mdio = mdio_oe ? mdio_out : phy_drive ? phy_level : 1'b1;

  kh_sysreg dut (
      .clk, .rst_ctl, .rst_cfg,
      .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_err,
      .step_start(1'b0), .step_count(32'd0),
      .rx_lost(1'b0), .pll_a_lock(1'b1), .pll_b_lock(1'b1), .pll_a_sticky(1'b0), .monitor_sticky(1'b0),
      .pll_a_bad(1'b0), .monitor_bad(1'b0),
      .safe_state, .cause_clear, .reset_request, .boot_count,
      .phy_int_n, .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("mdio_tb: FAIL, %s at %.1f ns", text, $realtime);
    errors++;
  endtask

  // Register access
  task automatic bus_write(input logic [23:0] address, input logic [31:0] data);
    @(posedge clk);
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

  task automatic wait_idle(input int limit_us);
    logic [31:0] status;
    realtime start = $realtime;
    do begin
      bus_read(MDIO_STAT, status);
      if ($realtime - start > limit_us * 1000.0) begin
        fail("frame did not end");
        return;
      end
    end while (status[16]);
  endtask

  // PHY model: registers, frame decoder on rising MDC, data out after rising MDC
  logic [15:0] phy_regs [32];
  int frames_written = 0, frames_read = 0, ones = 0, position = -1;
  logic [13:0] head;
  logic [15:0] shift;
  logic reading_frame;

  always @(posedge mdc) begin
    logic bit_in;
    bit_in = mdio;
    if (position < 0) begin
      if (bit_in) ones++;
      else if (ones >= 32) begin
        position = 1;
        head = 14'b0;
      end else begin
        if (ones > 0) fail($sformatf("preamble of %0d ones", ones));
        ones = 0;
      end
    end else begin
      position++;
      if (position == 2 && bit_in !== 1'b1) fail("start bits are not 01");
      if (position >= 3 && position <= 14) head = {head[12:0], bit_in};
      if (position == 14) begin
        reading_frame = head[11:10] == 2'b10;
        if (head[11:10] != 2'b10 && head[11:10] != 2'b01) fail($sformatf("opcode %b", head[11:10]));
        if (head[9:5] != PHY_ADDRESS) fail($sformatf("PHY address %0d", head[9:5]));
      end
      if (reading_frame && position == 15 && mdio_oe) fail("master drives the first turnaround bit of a read");
      if (!reading_frame && position == 15 && bit_in !== 1'b1) fail("write turnaround is not 10");
      if (!reading_frame && position == 16 && bit_in !== 1'b0) fail("write turnaround is not 10");
      if (position >= 17) shift = {shift[14:0], bit_in};
      if (position == 32) begin
        if (reading_frame) frames_read++;
        else begin
          phy_regs[head[4:0]] = shift;
          frames_written++;
        end
        position = -1;
        ones = 0;
      end
    end

    // Second turnaround bit and the data of a read, driven a delay after the edge
    if (position >= 15 && position < 32 && reading_frame) begin
      automatic int next = position + 1;
      #(PHY_DELAY);
      phy_drive = 1'b1;
      phy_level = next == 16 ? 1'b0 : phy_regs[head[4:0]][32 - next];
    end else if (phy_drive) begin
      #(PHY_DELAY);
      phy_drive = 1'b0;
    end
  end

  always @(posedge clk) if (mdio_oe && phy_drive) fail("master and PHY drive MDIO together");

  // MDC and MDIO timing of clause 22
  realtime last_rise = -1.0e9, last_fall = -1.0e9, last_change = -1.0e9;
  realtime shortest_period = 1.0e9, shortest_high = 1.0e9, shortest_low = 1.0e9;

  always @(posedge mdc) begin
    if ($realtime - last_rise < shortest_period) shortest_period = $realtime - last_rise;
    if ($realtime - last_fall < shortest_low) shortest_low = $realtime - last_fall;
    if (mdio_oe && $realtime - last_change < 10.0) fail("MDIO setup before MDC below 10 ns");
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
    last_fall = $realtime;
  end

  always @(mdio_out or mdio_oe) begin
    if (mdio_oe && !rst_ctl && $realtime - last_rise < 10.0 && $realtime > 1.0) fail("MDIO hold after MDC below 10 ns");
    last_change = $realtime;
  end

  // Sequence
  initial begin
    logic [31:0] status;
    for (int r = 0; r < 32; r++) phy_regs[r] = 16'(r * 16'h0101);
    phy_regs[2] = 16'h1234;

    repeat (5) @(posedge clk);
    rst_cfg = 1'b0;
    rst_ctl = 1'b0;

    // Write, then read back through a second frame
    bus_write(MDIO_CMD, {5'd0, 1'b0, PHY_ADDRESS, 5'd4, 16'hA5C3});
    wait_idle(60);
    if (phy_regs[4] !== 16'hA5C3) fail($sformatf("PHY register 4 holds %04x after a write of A5C3", phy_regs[4]));
    bus_write(MDIO_CMD, {5'd0, 1'b1, PHY_ADDRESS, 5'd2, 16'h0000});
    wait_idle(60);
    bus_read(MDIO_STAT, status);
    if (status[15:0] !== 16'h1234) fail($sformatf("read of register 2 gave %04x, expected 1234", status[15:0]));
    bus_write(MDIO_CMD, {5'd0, 1'b1, PHY_ADDRESS, 5'd4, 16'hFFFF});
    wait_idle(60);
    bus_read(MDIO_STAT, status);
    if (status[15:0] !== 16'hA5C3) fail($sformatf("read of register 4 gave %04x, expected A5C3", status[15:0]));

    // A command while busy is ignored and flagged
    bus_write(MDIO_CMD, {5'd0, 1'b0, PHY_ADDRESS, 5'd7, 16'h0F0F});
    bus_write(MDIO_CMD, {5'd0, 1'b0, PHY_ADDRESS, 5'd8, 16'h00FF});
    bus_read(MDIO_STAT, status);
    if (!status[16] || !status[17]) fail($sformatf("status %08x after a command while busy", status));
    wait_idle(60);
    if (phy_regs[7] !== 16'h0F0F || phy_regs[8] !== 16'h0808)
      fail($sformatf("registers 7 and 8 hold %04x %04x after a command while busy", phy_regs[7], phy_regs[8]));

    // Control reset in the middle of a frame, then an access in its first cycle after
    bus_write(MDIO_CMD, {5'd0, 1'b0, PHY_ADDRESS, 5'd9, 16'h5555});
    #(10_000);
    rst_ctl = 1'b1;
    #(1);
    if (mdc !== 1'b0 || mdio_oe !== 1'b0) fail("MDC or MDIO driven during the control reset");
    repeat (3) @(posedge clk);
    position = -1;
    ones = 0;
    @(negedge clk);
    rst_ctl = 1'b0;
    bus_req = 1'b1; bus_we = 1'b1; bus_addr = MDIO_CMD; bus_wdata = {5'd0, 1'b0, PHY_ADDRESS, 5'd10, 16'h3C3C};
    @(posedge clk);
    #(1);
    bus_req = 1'b0; bus_we = 1'b0;
    wait_idle(60);
    if (phy_regs[9] !== 16'h0909) fail($sformatf("register 9 holds %04x after a frame cut by reset", phy_regs[9]));
    if (phy_regs[10] !== 16'h3C3C) fail($sformatf("register 10 holds %04x after the first access out of reset", phy_regs[10]));
    bus_read(MDIO_STAT, status);
    if (status[17]) fail("ignored flag set after an accepted command");

    // PHY interrupt in STATUS
    bus_read(STATUS, status);
    if (status[18]) fail("PHY interrupt shown while phy_int_n is high");
    phy_int_n = 1'b0;
    repeat (4) @(posedge clk);
    bus_read(STATUS, status);
    if (!status[18]) fail("PHY interrupt not shown four cycles after phy_int_n fell");

    if (shortest_period < 400.0) fail($sformatf("MDC period %.1f ns below 400", shortest_period));
    if (shortest_high < 160.0 || shortest_low < 160.0)
      fail($sformatf("MDC high %.1f ns, low %.1f ns, below 160", shortest_high, shortest_low));
    if (frames_written != 3 || frames_read != 2)
      fail($sformatf("%0d write and %0d read frames seen, expected 3 and 2", frames_written, frames_read));

    $display("mdio_tb: %0d frames written, %0d read, MDC period %.1f ns, high %.1f ns, low %.1f ns",
             frames_written, frames_read, shortest_period, shortest_high, shortest_low);
    if (errors == 0) $display("mdio_tb: passed");
    $finish;
  end

  initial begin
    #(2_000_000);
    fail("time-out");
    $finish;
  end

endmodule
