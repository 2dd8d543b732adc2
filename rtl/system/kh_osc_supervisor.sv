// Osc-domain supervision: power-on reset, PLL locks, solver clock monitor
// and the solver reset. The solver clock is trusted once PLL A has been
// locked and the monitor has passed for 1,024 osc cycles. Lock and monitor
// failures set sticky causes that only a clear from the solver domain
// removes, so the solver can report them after its own reset.
module kh_osc_supervisor #(
    parameter int POR_CYCLES    = 64,
    parameter int TRUST_CYCLES  = 1024,
    parameter int WINDOW        = 128,
    parameter int EDGES_LOW     = 59,
    parameter int EDGES_HIGH    = 61,
    parameter int GAP_LIMIT     = 6,
    parameter int RESET_CYCLES  = 16,
    parameter int PHY_RESET_LOG = 18
) (
    input  logic clk,

    input  logic pll_a_lock,
    input  logic pll_b_lock,
    input  logic solver_tick,
    input  logic reset_request,
    input  logic cause_clear,
    input  logic safe_state,

    output logic rst_osc,
    output logic solver_ctl_hold,
    output logic solver_cfg_hold,
    output logic solver_trusted,
    output logic pll_b_hold,
    output logic fallback,
    output logic trip_force,
    output logic pll_a_sticky,
    output logic monitor_sticky,
    output logic pll_a_bad,
    output logic monitor_bad,
    output logic phy_reset_n
);

  // Compare with a constant, written out bit by bit, because yosys gives every
  // relational operator a carry chain even against a constant
  function automatic logic below(input logic [31:0] value, input logic [31:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 32; i++) result = (!value[i] && limit[i]) || (value[i] == limit[i] && result);
    return result;
  endfunction

  // Power-on counter
  logic [$clog2(POR_CYCLES)-1:0] por_count = '0;
  logic                          por_done = 1'b0;

  always_ff @(posedge clk)
    if (!por_done) begin
      por_count <= por_count + 1'b1;
      por_done  <= (32'(por_count) == POR_CYCLES - 1);
    end

  assign rst_osc = !por_done;

  // Input synchronizers
  logic lock_a, lock_b, tick, request, clear_level, safe_sync;

  kh_sync #(.WIDTH(6)) sync_inputs (
      .clk(clk), .rst(rst_osc),
      .d({pll_a_lock, pll_b_lock, solver_tick, reset_request, cause_clear, safe_state}),
      .q({lock_a, lock_b, tick, request, clear_level, safe_sync})
  );

  // Solver clock monitor
  logic                         tick_last;
  logic [$clog2(WINDOW)-1:0]    window_count;
  logic [$clog2(WINDOW):0]      edge_count;
  logic [3:0]                   gap_count;
  logic                         stopped, off_rate;
  wire                          tick_edge = tick ^ tick_last;

  always_ff @(posedge clk or posedge rst_osc)
    if (rst_osc) begin
      tick_last    <= 1'b0;
      window_count <= '0;
      edge_count   <= '0;
      gap_count    <= '0;
      stopped      <= 1'b1;
      off_rate     <= 1'b1;
    end else begin
      tick_last    <= tick;
      window_count <= window_count + 1'b1;

      if (tick_edge) gap_count <= '0;
      else if (gap_count != 4'hF) gap_count <= gap_count + 1'b1;
      stopped <= !below(32'(gap_count), GAP_LIMIT);

      if (32'(window_count) == WINDOW - 1) begin
        off_rate   <= below(32'(edge_count), EDGES_LOW) || below(EDGES_HIGH, 32'(edge_count));
        edge_count <= {{$clog2(WINDOW){1'b0}}, tick_edge};
      end else begin
        edge_count <= edge_count + tick_edge;
      end
    end

  assign monitor_bad = stopped || off_rate;
  assign pll_a_bad   = !lock_a;

  // Trust counter
  logic [$clog2(TRUST_CYCLES):0] trust_count;

  always_ff @(posedge clk or posedge rst_osc)
    if (rst_osc) begin
      trust_count    <= '0;
      solver_trusted <= 1'b0;
    end else begin
      if (pll_a_bad || monitor_bad) trust_count <= '0;
      else if (!solver_trusted) trust_count <= trust_count + 1'b1;
      solver_trusted <= !(pll_a_bad || monitor_bad) && !below(32'(trust_count), TRUST_CYCLES - 1);
    end

  // Sticky causes, cleared by a toggle from the solver domain
  logic clear_last;

  always_ff @(posedge clk or posedge rst_osc)
    if (rst_osc) begin
      clear_last     <= 1'b0;
      pll_a_sticky   <= 1'b1;
      monitor_sticky <= 1'b1;
    end else begin
      clear_last <= clear_level;
      if (pll_a_bad) pll_a_sticky <= 1'b1;
      else if (clear_level != clear_last) pll_a_sticky <= 1'b0;
      if (monitor_bad) monitor_sticky <= 1'b1;
      else if (clear_level != clear_last) monitor_sticky <= 1'b0;
    end

  // Solver resets
  logic [$clog2(RESET_CYCLES):0] command_count;
  logic                          first_trust;

  always_ff @(posedge clk or posedge rst_osc)
    if (rst_osc) begin
      command_count   <= '0;
      first_trust     <= 1'b0;
      solver_ctl_hold <= 1'b1;
      solver_cfg_hold <= 1'b1;
    end else begin
      if (request) command_count <= ($clog2(RESET_CYCLES) + 1)'(RESET_CYCLES);
      else if (command_count != 0) command_count <= command_count - 1'b1;
      if (solver_trusted) first_trust <= 1'b1;
      solver_ctl_hold <= !solver_trusted || request || (command_count != 0);
      solver_cfg_hold <= !first_trust || request || (command_count != 0);
    end

  assign pll_b_hold = rst_osc || !lock_b;

  // Safe-state outputs
  always_ff @(posedge clk or posedge rst_osc)
    if (rst_osc) begin
      fallback   <= 1'b1;
      trip_force <= 1'b1;
    end else begin
      fallback   <= !solver_trusted;
      trip_force <= !solver_trusted || safe_sync;
    end

  // PHY reset, about 10 ms after power-on
  logic [PHY_RESET_LOG:0] phy_count;

  always_ff @(posedge clk or posedge rst_osc)
    if (rst_osc) phy_count <= '0;
    else if (!phy_count[PHY_RESET_LOG]) phy_count <= phy_count + 1'b1;

  assign phy_reset_n = phy_count[PHY_RESET_LOG];

endmodule
