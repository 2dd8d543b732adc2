// One DAC channel: finds its signal on the streams and raises a write event two
// cycles after its core's out_done reaches the tap, after a late fault, and on
// entry to the safe state
module kh_dac_channel #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [7:0]  select,
    input  logic [13:0] safe_code,
    input  logic        safe_state,
    input  logic [3:0]  slot_ahead,

    input  logic [CORES*STREAMS-1:0]       res_valid,
    input  logic [CORES*STREAMS-1:0][5:0]  res_index,
    input  logic [CORES-1:0]               tap_out_done,
    input  logic [CORES-1:0]               tap_out_fault,
    input  logic [CORES-1:0]               tap_step_done,
    input  logic [CORES-1:0]               tap_step_fault,

    output logic                     capturing,
    output logic [CORES*STREAMS-1:0] stream,
    output logic [3:0]               slot,
    output logic        done_now,
    output logic        write_event,
    output logic        write_safe
);

  // Signal capture
  kh_signal_select #(.CORES(CORES), .STREAMS(STREAMS)) pick (
      .clk(clk), .rst(rst), .select(select), .slot_ahead(slot_ahead),
      .res_valid(res_valid), .res_index(res_index),
      .capturing(capturing), .stream(stream), .slot(slot)
  );

  // Core events
  wire [1:0] core   = select[7:6];
  wire       active = 32'(core) < CORES;

  assign done_now = active && tap_out_done[core];

  logic [1:0] done, done_fault, late_fault;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      done       <= '0;
      done_fault <= '0;
      late_fault <= '0;
    end else begin
      done       <= {done[0], done_now};
      done_fault <= {done_fault[0], active && tap_out_fault[core]};
      late_fault <= {late_fault[0], active && tap_step_done[core] && tap_step_fault[core]};
    end

  // Write events
  logic        safe_last;
  logic [13:0] safe_code_last;
  logic        last_was_safe;

  wire safe_event  = safe_state && (!safe_last || safe_code != safe_code_last);
  wire fault_event = late_fault[1] && !last_was_safe;
  wire event_any   = done[1] || safe_event || fault_event;
  wire use_safe    = (done[1] && done_fault[1]) || safe_event || fault_event || safe_state;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      safe_last      <= 1'b0;
      safe_code_last <= '0;
      last_was_safe  <= 1'b0;
    end else begin
      safe_last      <= safe_state;
      safe_code_last <= safe_code;
      if (event_any) last_was_safe <= use_safe;
    end

  assign write_event = event_any;
  assign write_safe  = use_safe;

endmodule
