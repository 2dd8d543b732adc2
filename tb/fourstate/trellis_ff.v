// ECP5 slice flip-flop for the four-state run. A flip-flop whose RTL signal
// has a power-on value (POWER_ON) starts at REGSET, which yosys sets to that
// value, and every other one starts unknown. An unknown reset or enable
// leaves the output unknown unless both choices agree.
module TRELLIS_FF_FOURSTATE (input CLK, LSR, CE, DI, M, output reg Q);
  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";
  parameter POWER_ON = 0;

  // The start value is a parameter expression. The yosys model takes it from
  // a wire in an initial block, which Icarus may run before the wire is set.
  localparam START = POWER_ON ? (REGSET == "SET" ? 1'b1 : 1'b0) : 1'bx;

  wire clock  = CLKMUX == "INV" ? ~CLK : CLK;
  wire reset  = LSRMUX == "INV" ? ~LSR : LSR;
  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  wire value  = LSRMODE == "PRLD" ? M : REGSET == "SET";

  function merge(input a, input b);
    merge = a === b ? a : 1'bx;
  endfunction

  function next(input current);
    reg loaded;
    begin
      loaded = enable === 1'b1 ? DI : enable === 1'b0 ? current : merge(DI, current);
      next = reset === 1'b1 ? value : reset === 1'b0 ? loaded : merge(value, loaded);
    end
  endfunction

  initial Q = START;

  // A flip-flop with a reset that goes from known to unknown is named while
  // the bench's trace count lasts, which leads from an unknown output to its
  // cause. Flip-flops without a reset take unknown data all the time.
  reg was_known = 1'b0, was_reset = 1'b0;
  always @(Q) begin
    if (Q === 1'bx && was_known && was_reset && fourstate_tb.trace_left > 0 && $realtime >= fourstate_tb.trace_from) begin
      fourstate_tb.trace_left = fourstate_tb.trace_left - 1;
      $display("  TRACE %0.1f ns: %m unknown", $realtime);
    end
    was_known = Q !== 1'bx;
  end
  always @(reset) if (reset === 1'b1) was_reset = 1'b1;

  generate
    if (SRMODE == "ASYNC") begin : g_async
      always @(posedge clock or posedge reset) Q <= next(Q);
    end else begin : g_sync
      always @(posedge clock) Q <= next(Q);
    end
  endgenerate
endmodule
