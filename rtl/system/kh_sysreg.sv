// System register block with the heartbeat and the solver-side safe state.
// Causes seen in the solver domain latch here, in the configuration reset
// domain, so they survive a control reset. PLL A and clock monitor causes
// are held by the osc supervisor, and a leave command clears both sides.
module kh_sysreg (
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

    input  logic        step_start,
    input  logic [31:0] step_count,

    input  logic        rx_lost,
    input  logic        pll_a_lock,
    input  logic        pll_b_lock,
    input  logic        pll_a_sticky,
    input  logic        monitor_sticky,
    input  logic        pll_a_bad,
    input  logic        monitor_bad,

    output logic        safe_state,
    output logic        safe_next,
    output logic        cause_clear,
    output logic        reset_request,
    output logic [31:0] boot_count,

    input  logic        phy_int_n,
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in
);

  localparam logic [31:0] ID      = 32'h4B48494C;
  localparam logic [31:0] VERSION = 32'd1;

  // Register offsets
  localparam logic [15:0] OFFSET_ID        = 16'h000;
  localparam logic [15:0] OFFSET_VERSION   = 16'h004;
  localparam logic [15:0] OFFSET_BOOT      = 16'h008;
  localparam logic [15:0] OFFSET_CONTROL   = 16'h00C;
  localparam logic [15:0] OFFSET_STATUS    = 16'h010;
  localparam logic [15:0] OFFSET_HEARTBEAT = 16'h014;
  localparam logic [15:0] OFFSET_LIMIT     = 16'h018;
  localparam logic [15:0] OFFSET_STEPS     = 16'h01C;
  localparam logic [15:0] OFFSET_MDIO_CMD  = 16'h020;
  localparam logic [15:0] OFFSET_MDIO_STAT = 16'h024;

  wire [15:0] offset     = bus_addr[15:0];
  wire        write      = bus_req && bus_we;
  wire        write_ctrl = write && offset == OFFSET_CONTROL;
  wire        enter      = write_ctrl && bus_wdata[0];
  wire        leave      = write_ctrl && bus_wdata[1];

  // Boot count, cleared only by configuring the device
  logic        ctl_was_reset = 1'b1;
  logic [31:0] boot_counter = '0;

  always_ff @(posedge clk)
    if (rst_ctl) ctl_was_reset <= 1'b1;
    else begin
      ctl_was_reset <= 1'b0;
      if (ctl_was_reset) boot_counter <= boot_counter + 1'b1;
    end

  assign boot_count = boot_counter;

  // Heartbeat
  logic [31:0] heartbeat_limit;
  logic [31:0] heartbeat_timer;
  logic        heartbeat_lost;

  always_ff @(posedge clk or posedge rst_cfg)
    if (rst_cfg) heartbeat_limit <= '0;
    else if (!rst_ctl && write && offset == OFFSET_LIMIT) heartbeat_limit <= bus_wdata;

  always_ff @(posedge clk or posedge rst_ctl)
    if (rst_ctl) begin
      heartbeat_timer <= '0;
      heartbeat_lost  <= 1'b0;
    end else begin
      if (write && (offset == OFFSET_HEARTBEAT || offset == OFFSET_LIMIT)) heartbeat_timer <= '0;
      else if (step_start && heartbeat_timer != '1) heartbeat_timer <= heartbeat_timer + 1'b1;
      heartbeat_lost <= (heartbeat_limit != 0) && (heartbeat_timer >= heartbeat_limit);
    end

  // Safe state
  logic pll_b_sync;
  logic pll_a_sync;
  logic pll_a_sticky_sync, monitor_sticky_sync, pll_a_bad_sync, monitor_bad_sync;

  kh_sync #(.WIDTH(6), .INIT(6'b001111)) sync_osc (
      .clk(clk), .rst(1'b0),
      .d({pll_a_lock, pll_b_lock, pll_a_sticky, monitor_sticky, pll_a_bad, monitor_bad}),
      .q({pll_a_sync, pll_b_sync, pll_a_sticky_sync, monitor_sticky_sync, pll_a_bad_sync, monitor_bad_sync})
  );

  // Latched causes: heartbeat, receive clock, PLL B, command
  logic cause_heartbeat, cause_rx, cause_pll_b, cause_command;
  wire  live = heartbeat_lost || rx_lost || !pll_b_sync || pll_a_bad_sync || monitor_bad_sync;

  always_ff @(posedge clk or posedge rst_cfg)
    if (rst_cfg) begin
      cause_heartbeat <= 1'b0;
      cause_rx        <= 1'b0;
      cause_pll_b     <= 1'b0;
      cause_command   <= 1'b1;
    end else if (!rst_ctl) begin
      if (leave && !live) begin
        cause_heartbeat <= 1'b0;
        cause_rx        <= 1'b0;
        cause_pll_b     <= 1'b0;
        cause_command   <= 1'b0;
      end
      if (heartbeat_lost) cause_heartbeat <= 1'b1;
      if (rx_lost) cause_rx <= 1'b1;
      if (!pll_b_sync) cause_pll_b <= 1'b1;
      if (enter) cause_command <= 1'b1;
    end

  // Clear toggle to the osc side
  // The toggle has a power-on value and no reset, because the osc side takes
  // every change for a clear. A configuration reset that took it back to 0
  // would clear the PLL A and clock monitor causes without a leave.
  logic clear_toggle = 1'b0;

  always_ff @(posedge clk)
    if (!rst_cfg && !rst_ctl && leave && !live) clear_toggle <= !clear_toggle;

  assign cause_clear = clear_toggle;

  wire [5:0] causes = {monitor_sticky_sync, cause_command, cause_pll_b, pll_a_sticky_sync,
                       cause_rx, cause_heartbeat};

  assign safe_next = |causes;

  always_ff @(posedge clk or posedge rst_cfg)
    if (rst_cfg) safe_state <= 1'b1;
    else safe_state <= safe_next;

  // Solver reset request, cleared by the reset it causes
  always_ff @(posedge clk or posedge rst_ctl)
    if (rst_ctl) reset_request <= 1'b0;
    else if (write_ctrl && bus_wdata[8]) reset_request <= 1'b1;

  // PHY management
  logic        mdio_busy, mdio_ignored, phy_int_sync;
  logic [15:0] mdio_read_data;
  wire         mdio_command = write && offset == OFFSET_MDIO_CMD;

  kh_mdio mdio_master (
      .clk(clk), .rst(rst_ctl),
      .start(mdio_command && !mdio_busy), .read(bus_wdata[26]), .phy(bus_wdata[25:21]),
      .register(bus_wdata[20:16]), .write_data(bus_wdata[15:0]),
      .busy(mdio_busy), .read_data(mdio_read_data),
      .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
  );

  always_ff @(posedge clk or posedge rst_ctl)
    if (rst_ctl) mdio_ignored <= 1'b0;
    else if (mdio_command) mdio_ignored <= mdio_busy;

  kh_sync #(.WIDTH(1), .INIT(1'b0)) sync_phy_int (
      .clk(clk), .rst(1'b0), .d(!phy_int_n), .q(phy_int_sync)
  );

  // Read and acknowledge
  always_ff @(posedge clk or posedge rst_ctl)
    if (rst_ctl) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= bus_req;
      bus_rdata <= '0;
      if (bus_req && !bus_we)
        case (offset)
          OFFSET_ID:      bus_rdata <= ID;
          OFFSET_VERSION: bus_rdata <= VERSION;
          OFFSET_BOOT:    bus_rdata <= boot_count;
          OFFSET_STATUS:  bus_rdata <= {13'b0, phy_int_sync, pll_b_sync, pll_a_sync, 2'b0, causes, 7'b0, safe_state};
          OFFSET_LIMIT:   bus_rdata <= heartbeat_limit;
          OFFSET_STEPS:   bus_rdata <= step_count;
          OFFSET_MDIO_STAT: bus_rdata <= {14'b0, mdio_ignored, mdio_busy, mdio_read_data};
          default:        bus_rdata <= '0;
        endcase
    end

  assign bus_err = 1'b0;

endmodule
