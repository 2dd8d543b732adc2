// Code pipeline shared by the twelve DAC channels. A code is computed as soon as
// its operand is captured, one operand entering the pipeline per cycle, and each
// channel keeps its last code with a flag that says whether it is final for a
// write. The first channel of every bus goes first, then the second and the third,
// so that every bus can start writing as early as possible. Operands captured after
// out_done wait until the channel has written, so a history term cannot overtake
// the code due.
module kh_dac_codes #(
    parameter int N = 15
) (
    input  logic              clk,
    input  logic              rst,

    input  logic [N-1:0][25:0] tap_operand,
    output logic [3:0]        slot_ahead,
    input  logic [11:0]       capturing,
    input  logic [11:0][N-1:0] stream,
    input  logic [11:0][3:0]  slot,
    input  logic [11:0]       done_now,
    input  logic [11:0]       done_next,
    input  logic [11:0]       recompute,
    input  logic [11:0]       recompute_next,
    input  logic [11:0]       grant,
    input  logic              gain_write,
    input  logic              offset_write,
    input  logic [3:0]        write_channel,
    input  logic [25:0]       write_operand,
    input  logic [62:0]       write_grid,
    input  logic [11:0][1:0]  settings_set,

    output logic [11:0][13:0] code,
    output logic [11:0]       ready
);

  localparam int CHANNELS = 12;

  // Issue order, channel 3b + i at place 4i + b
  function automatic int channel_at(input int place);
    return 3 * (place % 4) + place / 4;
  endfunction

  // Operands waiting for the pipeline. The channel to issue is chosen a cycle
  // ahead, while its operand is captured, so the pipeline starts from registers.
  // A settings write and the reset queue the kept operand again.
  logic [CHANNELS-1:0] queued, late, hold, issue, issue_next;
  logic [CHANNELS-1:0] fresh, fresh_late, hold_next, queued_next, eligible, held_free;
  logic [3:0]          issue_channel, issue_channel_next;

  // A late operand becomes eligible in the cycle after its channel's write
  // rather than in the same cycle, which keeps the bus grant out of the issue
  // choice. Its code is due only at the next out_done.
  //
  // Without a capture a channel is eligible when it is requeued, or queued and
  // not a late operand that waits for its write. That part is registered from
  // the next cycle's values, so the choice starts one LUT level from the
  // registers. Its core's out_done is taken from the stream side with the
  // next SELECT, and a SELECT write requeues the channel in that cycle anyway.
  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      fresh[i]       = capturing[i] || recompute[i];
      fresh_late[i]  = capturing[i] ? hold[i] : recompute[i] ? 1'b0 : late[i];
      hold_next[i]   = done_now[i] || (hold[i] && !grant[i]);
      queued_next[i] = (queued[i] || fresh[i]) && !issue_next[i];
      eligible[i]    = capturing[i] ? !hold[i] : held_free[i];
    end
  end

  // Fixed priority, each place against all places ahead of it
  function automatic logic [CHANNELS-1:0] first_of(input logic [CHANNELS-1:0] request);
    logic [CHANNELS-1:0] ordered, first;
    for (int place = 0; place < CHANNELS; place++) ordered[place] = request[channel_at(place)];
    first = '0;
    for (int place = 0; place < CHANNELS; place++) begin
      logic ahead;
      ahead = 1'b0;
      for (int other = 0; other < place; other++) ahead = ahead || ordered[other];
      first[channel_at(place)] = ordered[place] && !ahead;
    end
    return first;
  endfunction

  assign issue_next = first_of(eligible);

  // Values still only in the stream history. Every cycle one of them is read:
  // the issued channel's when its operand comes from the history, else the
  // first waiting one in the issue order, which moves to the kept store early,
  // so that no value outlives its slot. A channel without a valid kept operand
  // is given entry 15 of the kept store, which reads as zero.
  localparam int PICK = 10 + N;

  // First request in the issue order with its data, as a tree of two-way picks
  function automatic logic [PICK:0] pick(input logic [CHANNELS-1:0] request,
                                         input logic [CHANNELS-1:0][PICK-1:0] data);
    logic [15:0]            any;
    logic [15:0][PICK-1:0]  value;
    for (int place = 0; place < 16; place++) begin
      any[place]   = place < CHANNELS && request[channel_at(place)];
      value[place] = place < CHANNELS ? data[channel_at(place)] : '0;
    end
    for (int width = 8; width > 0; width /= 2)
      for (int j = 0; j < width; j++) begin
        value[j] = any[2 * j] ? value[2 * j] : value[2 * j + 1];
        any[j]   = any[2 * j] || any[2 * j + 1];
      end
    return {any[0], value[0]};
  endfunction

  logic [CHANNELS-1:0] stored, kept_valid, waiting, take;
  logic [CHANNELS-1:0][PICK-1:0] take_data, issue_data;
  logic [PICK:0]       issue_pick, early_pick;
  logic [3:0]          take_channel, take_slot, issue_kept;
  logic [N-1:0]        take_stream;
  logic                take_any, issue_history;

  always_comb begin
    waiting = capturing | stored;
    for (int i = 0; i < CHANNELS; i++) begin
      take_data[i]  = {4'(i), slot[i], stream[i], 2'b00};
      issue_data[i] = {4'(i), slot[i], stream[i], waiting[i], kept_valid[i] && !waiting[i]};
    end
    issue_pick = pick(eligible, issue_data);
    early_pick = pick(waiting, take_data);

    issue_channel_next = issue_pick[PICK-1:PICK-4];
    issue_history      = issue_pick[PICK] && issue_pick[1];
    issue_kept         = issue_pick[PICK] && issue_pick[0] ? issue_channel_next : 4'd15;

    {take_channel, take_slot, take_stream} = issue_history ? issue_pick[PICK-1:2] : early_pick[PICK-1:2];
    take_any = early_pick[PICK];
    take     = issue_history ? issue_next : first_of(waiting);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stored     <= '0;
      kept_valid <= '0;
    end else begin
      stored     <= waiting & ~take;
      kept_valid <= kept_valid | take;
    end

  logic [25:0] issued;

  kh_dac_history #(.N(N)) history (
      .clk(clk), .rst(rst),
      .tap_operand(tap_operand), .slot_ahead(slot_ahead),
      .take(take_any), .take_channel(take_channel), .take_slot(take_slot), .take_stream(take_stream),
      .issue_history(issue_history), .issue_kept(issue_kept),
      .operand(issued)
  );

  // Settings of the twelve channels in LUT RAM, read at the issued channel. The
  // RAM is not cleared, so a setting not written since the configuration reset
  // is given a zero exponent, which the pipeline takes as zero.
  logic [25:0] gain_store [16];
  logic [88:0] offset_store [16];

  always_ff @(posedge clk) begin
    if (gain_write) gain_store[write_channel] <= write_operand;
    if (offset_write) offset_store[write_channel] <= {write_grid, write_operand};
  end

  // Settings of the issued channel
  logic [25:0] issue_gain, issue_offset;
  logic [62:0] issue_grid;

  always_comb begin
    issue_gain = gain_store[issue_channel];
    {issue_grid, issue_offset} = offset_store[issue_channel];
    if (!settings_set[issue_channel][0]) issue_gain[24:17] = '0;
    if (!settings_set[issue_channel][1]) issue_offset[24:17] = '0;
  end

  logic [13:0] computed;

  kh_dac_arith arith (
      .clk(clk), .y(issued), .gain(issue_gain), .offset(issue_offset), .offset_grid(issue_grid),
      .code(computed)
  );

  // Stage tags: tag 3 is the stage whose code is computed in this cycle
  logic [3:1]      tag_valid;
  logic [3:1][3:0] tag_channel;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_valid   <= '0;
      tag_channel <= '0;
      code        <= '0;
    end else begin
      tag_valid   <= {tag_valid[2:1], |issue};
      tag_channel <= {tag_channel[2:1], issue_channel};
      if (tag_valid[3]) code[tag_channel[3]] <= computed;
    end

  // A code is final for writing when no earlier operand of the channel is still
  // waiting or in the first three stages
  always_comb
    for (int i = 0; i < CHANNELS; i++)
      ready[i] = !(queued[i] && !late[i])
              && !(capturing[i] && !hold[i]) && !recompute[i]
              && !issue[i]
              && !(tag_valid[1] && tag_channel[1] == 4'(i))
              && !(tag_valid[2] && tag_channel[2] == 4'(i));

  // Queues, the latest event of a channel wins
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queued        <= '1;
      late          <= '0;
      hold          <= '0;
      held_free     <= '1;
      issue         <= '0;
      issue_channel <= '0;
    end else begin
      issue         <= issue_next;
      issue_channel <= issue_channel_next;
      queued        <= queued_next;
      late          <= fresh_late;
      hold          <= hold_next;
      held_free     <= recompute_next | queued_next & ~(fresh_late & (done_next | hold_next));
    end

endmodule
