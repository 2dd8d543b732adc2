// One DAC channel with its own code pipeline. The channel compares its SELECT
// with the streams as they leave the cores, takes the value from the result tap
// a cycle later into its operand register and computes the code from there in
// four stages, so the code is in the code register at the end of the fourth
// cycle after the value's cycle in the tap. A value that comes after its core's
// out_done while the step's write is still owed waits in a holding register
// until that write is done.
//
// A channel writes no value that its core does not keep. Values that a core
// presents after its out_done, up to its step_done, wait in the holding
// register until that step_done and are dropped if the step faults. Each kept
// value is `open` while it belongs to its core's step in progress; a fault at
// out_done marks it `bad`, and a fault at step_done marks it `stale`, which
// spares the step's own owed write. A write of a marked value carries the safe
// code, and an owed safe write stays a safe write when another event joins it.
module kh_dac_channel #(
    parameter int CORES   = 3,
    parameter int STREAMS = 5
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_cfg,

    input  logic [7:0]  select,
    input  logic [13:0] safe_code,
    input  logic        safe_state,

    input  logic                           settings_change,
    input  logic                           settings_reset,
    input  logic                           gain_write,
    input  logic                           offset_write,
    input  logic [25:0]                    write_operand,
    input  logic [62:0]                    write_grid,

    input  logic [CORES*STREAMS-1:0]       res_valid,
    input  logic [CORES*STREAMS-1:0][5:0]  res_index,
    input  logic [CORES*STREAMS-1:0][25:0] tap_operand,
    input  logic [CORES-1:0]               res_load,
    input  logic [CORES-1:0]               tap_out_done,
    input  logic [CORES-1:0]               tap_out_faulted,
    input  logic [CORES-1:0]               tap_step_done,
    input  logic [CORES-1:0]               tap_step_faulted,

    input  logic        grant,
    input  logic        grant_late,
    output logic        request,
    output logic        request_safe,
    output logic        late_request,
    output logic [13:0] code
);

  localparam int N = CORES * STREAMS;

  // Index compare, registered beside the tap
  logic [N-1:0] match, stream;
  logic         capture;

  always_comb
    for (int i = 0; i < N; i++)
      match[i] = res_valid[i] && select[7:6] == 2'(i / STREAMS) && res_index[i] == select[5:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) capture <= 1'b0;
    else capture <= |match;

  // The core of the captured value, one-hot as selected in its compare cycle.
  // A value of a load belongs to no step, so it has no core here and no fault
  // of a later step marks it.
  logic [CORES-1:0] stream_core;

  always_ff @(posedge clk) begin
    stream <= match;
    for (int c = 0; c < CORES; c++) stream_core[c] <= select[7:6] == 2'(c) && !res_load[c];
  end

  // Step phases at the tap, for every core: from out_done up to step_done the
  // core's values belong to the tail of its step, and after a faulted out_done
  // they are not taken at all. Each capture takes the phase of its core from
  // the compare cycle, one cycle ahead.
  logic [CORES-1:0] tail, tail_next, tail_fault, tail_fault_next;
  logic             stream_tail, stream_dropped;

  assign tail_next       = (tail | tap_out_done) & ~tap_step_done;
  assign tail_fault_next = (tail_fault | tap_out_faulted) & ~tap_step_done;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tail       <= '0;
      tail_fault <= '0;
    end else begin
      tail       <= tail_next;
      tail_fault <= tail_fault_next;
    end

  always_ff @(posedge clk) begin
    stream_tail    <= 1'b0;
    stream_dropped <= 1'b0;
    for (int c = 0; c < CORES; c++)
      if (select[7:6] == 2'(c)) begin
        stream_tail    <= tail_next[c];
        stream_dropped <= tail_fault_next[c];
      end
  end

  // The select is kept as two halves, so that the choice of the operand below
  // joins them in one LUT level instead of adding a level behind the select
  localparam int HALF = (N + 1) / 2;

  (* keep *) logic [25:0] captured_low, captured_high;
  logic [25:0] captured;

  always_comb begin
    captured_low  = '0;
    captured_high = '0;
    for (int i = 0; i < N; i++)
      if (i < HALF) captured_low = captured_low | ({26{stream[i]}} & tap_operand[i]);
      else captured_high = captured_high | ({26{stream[i]}} & tap_operand[i]);
    captured = captured_low | captured_high;
  end

  // Operand. A capture while the step's write is owed belongs to the next step
  // and is held until the write has gone. A capture in the tail of a step is
  // held until its step_done and dropped if that step faults.
  logic        owed, owed_kept, granted, granted_late, pending, held_valid, held_tail;
  logic [25:0] operand, held, operand_next;
  logic [CORES-1:0] held_open;

  wire capture_ok   = capture && !stream_dropped;
  wire late_capture = capture_ok && (owed || stream_tail);
  wire take         = capture_ok && !owed && !stream_tail;
  wire held_waits   = held_tail && held_open != '0;
  wire move         = held_valid && !owed && !capture_ok && !held_waits;

  assign operand_next = take ? captured : move ? held : operand;

  // Marks of the operand and the held value. The step events in the cycle
  // that a value enters apply to it too, since a value presented in the
  // out_done or step_done cycle belongs to that step.
  logic [CORES-1:0] operand_open, operand_open_next, held_open_next;
  logic             operand_bad, operand_stale, held_bad, operand_mark, operand_mark_free;
  logic             operand_bad_next, operand_stale_next, held_bad_next, held_tail_next;
  logic             operand_bad_new, operand_stale_new, held_step_fault, held_drop;

  always_comb begin
    operand_open_next  = take ? stream_core : move ? held_open : operand_open;
    operand_bad_next   = take ? 1'b0 : move ? held_bad : operand_bad;
    operand_stale_next = !take && !move && operand_stale;
    held_open_next     = late_capture ? stream_core : held_open;
    held_bad_next      = late_capture ? 1'b0 : held_bad;
    held_tail_next     = late_capture ? stream_tail : held_tail;

    operand_bad_new    = operand_bad_next || (operand_open_next & tap_out_faulted) != '0;
    operand_stale_new  = operand_stale_next || (operand_open_next & tap_step_faulted) != '0;
    held_step_fault    = (held_open_next & tap_step_faulted) != '0;
    held_drop          = held_tail_next && held_step_fault;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      operand    <= '0;
      held_valid <= 1'b0;
    end else begin
      operand    <= operand_next;
      held_valid <= (late_capture || (held_valid && !take && !move)) && !held_drop;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_tail     <= 1'b0;
      operand_open  <= '0;
      operand_bad   <= 1'b0;
      operand_stale <= 1'b0;
      operand_mark  <= 1'b0;
      operand_mark_free <= 1'b0;
      held_open     <= '0;
      held_bad      <= 1'b0;
    end else begin
      held_tail     <= held_tail_next;
      operand_open  <= operand_open_next & ~tap_step_done;
      operand_bad   <= operand_bad_new;
      operand_stale <= operand_stale_new;
      operand_mark  <= operand_bad_new || (operand_stale_new && !pending);
      operand_mark_free <= operand_bad_new || operand_stale_new;
      held_open     <= held_open_next & ~tap_step_done;
      held_bad      <= held_bad_next || (held_open_next & tap_out_faulted) != '0 || (held_step_fault && !held_tail_next);
    end

  always_ff @(posedge clk)
    if (late_capture) held <= captured;

  // The mark of the value that a write requested now carries: the operand at
  // the end of this cycle, with this cycle's out_done events. A value that
  // enters with the channel's out_done is the one its write carries, since a
  // result write waits four cycles after any operand change. The three
  // candidates come from registers, so only the late choice sits on the
  // request path. The stale mark counts once no write is owed, which a grant
  // in the cycle before also decides.
  wire faulted_taken   = (stream_core & tap_out_faulted) != '0;
  wire faulted_held    = held_bad || (held_open & tap_out_faulted) != '0;
  wire faulted_kept    = (granted ? operand_mark_free : operand_mark) || (operand_open & tap_out_faulted) != '0;
  wire operand_faulted = take ? faulted_taken : move ? faulted_held : faulted_kept;

  // Settings
  logic [25:0] gain, offset;
  logic [62:0] grid;

  always_ff @(posedge clk or posedge rst_cfg)
    if (rst_cfg) begin
      gain   <= '0;
      offset <= '0;
      grid   <= '0;
    end else begin
      if (gain_write) gain <= write_operand;
      if (offset_write) begin
        offset <= write_operand;
        grid   <= write_grid;
      end
    end

  // Code pipeline
  logic [13:0] computed;

  kh_dac_arith arith (
      .clk(clk), .y(operand), .gain(gain), .offset(offset), .offset_grid(grid),
      .code(computed)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) code <= '0;
    else code <= computed;

  // A change of the operand or the settings at the end of a cycle reaches the
  // code register at the end of the fourth cycle after it, so the code is final
  // for a write granted four cycles after the last change
  logic       change;
  logic [2:0] recent;

  assign change = take || move || settings_change || settings_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) recent <= '1;
    else recent <= {recent[1:0], change};

  wire ready = !change && recent == 3'b000;

  // Core events
  wire [1:0] core   = select[7:6];
  wire       active = 32'(core) < CORES;

  wire done_now   = active && tap_out_done[core];
  wire done_fault = active && tap_out_faulted[core];
  wire fault_now  = active && tap_step_faulted[core];

  // The safe state's writes are taken a cycle after their cause, from a register
  logic        safe_last, safe_event, last_was_safe, owed_safe, forced_kept;
  logic [13:0] safe_code_last;

  // out_done and the safe state join a write still owed. The joined write is a
  // safe one if either is, or if the operand is bad. A fault at step_done forces
  // a safe write of its own, unless the channel's last write is already a safe
  // one. That write waits for the step's write of the channel and takes only
  // cycles that its bus leaves free.
  wire main_event  = done_now || safe_event;
  wire main_safe   = (done_now && done_fault) || safe_state || safe_event || (owed && owed_safe) || operand_faulted;
  wire safe_before = main_event ? main_safe : last_was_safe;
  wire late_event  = fault_now && !safe_before;

  assign pending = main_event || owed;

  // The grants act through a register of their own, so that no other register
  // of the channel waits for its bus's choice: an owed or forced write stays
  // marked for a cycle after its grant, and that grant register cancels it
  assign owed   = owed_kept && !granted;
  wire   forced = forced_kept && !granted_late;

  wire pending_safe = main_event ? main_safe : owed_safe || operand_faulted;

  // The request as a sum of its cases, so that the marks of this cycle's
  // value meet the other terms in the last LUT level
  wire safe_now = (done_now && done_fault) || safe_state || safe_event;

  assign request      = pending && (ready || safe_state || operand_faulted) || main_event && safe_now || owed && owed_safe;
  assign request_safe = pending_safe || safe_state;
  assign late_request = (forced || late_event) && !pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owed_kept      <= 1'b0;
      granted        <= 1'b0;
      granted_late   <= 1'b0;
      owed_safe      <= 1'b0;
      forced_kept    <= 1'b0;
      last_was_safe  <= 1'b0;
      safe_last      <= 1'b0;
      safe_event     <= 1'b0;
      safe_code_last <= '0;
    end else begin
      safe_last      <= safe_state;
      safe_code_last <= safe_code;
      safe_event     <= safe_state && (!safe_last || safe_code != safe_code_last);
      owed_kept      <= pending;
      granted        <= grant;
      granted_late   <= grant_late;
      if (main_event) owed_safe <= main_safe;
      else if (owed && operand_faulted) owed_safe <= 1'b1;
      forced_kept    <= late_event || (forced && !main_event);
      if (main_event || late_event) last_was_safe <= main_safe || late_event;
      else if (owed && operand_faulted) last_was_safe <= 1'b1;
    end

endmodule
