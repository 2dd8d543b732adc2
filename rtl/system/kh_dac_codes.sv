// Code pipeline shared by the twelve DAC channels. A code is computed as soon as
// its operand is captured, one operand entering the pipeline per cycle, and each
// channel keeps its last code with a flag that says whether it is final for a
// write. The first channel of every bus goes first, then the second and the third,
// so that every bus can start writing as early as possible. Operands captured after
// out_done wait until the channel has written, so a history term cannot overtake
// the code due.
module kh_dac_codes (
    input  logic              clk,
    input  logic              rst,

    input  logic [11:0][25:0] issue_operand,
    input  logic [11:0]       capturing,
    input  logic [11:0]       done_now,
    input  logic [11:0]       recompute,
    input  logic [11:0]       grant,
    input  logic              gain_write,
    input  logic              offset_write,
    input  logic [3:0]        write_channel,
    input  logic [25:0]       write_operand,
    input  logic [62:0]       write_grid,
    input  logic [11:0][1:0]  settings_set,

    output logic [11:0]       issue_next,
    output logic [11:0][13:0] code,
    output logic [11:0]       ready
);

  localparam int CHANNELS = 12;

  // Issue order, channel 3b + i at place 4i + b
  function automatic int channel_at(input int place);
    return 3 * (place % 4) + place / 4;
  endfunction

  // Operands waiting for the pipeline. The channel to issue is chosen a cycle
  // ahead, while its operand is captured, and the channel loads its issue copy
  // with it, so the pipeline starts from registers. A settings write and the
  // reset queue the kept operand again.
  logic [CHANNELS-1:0] queued, late, hold, issue;
  logic [CHANNELS-1:0] fresh, fresh_late, hold_next, eligible;
  logic [3:0]          issue_channel, issue_channel_next;

  // A late operand becomes eligible in the cycle after its channel's write
  // rather than in the same cycle, which keeps the bus grant out of the issue
  // choice. Its code is due only at the next out_done.
  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      fresh[i]      = capturing[i] || recompute[i];
      fresh_late[i] = capturing[i] ? hold[i] : recompute[i] ? 1'b0 : late[i];
      hold_next[i]  = done_now[i] || (hold[i] && !grant[i]);
      eligible[i]   = (queued[i] || fresh[i]) && !(fresh_late[i] && (done_now[i] || hold[i]));
    end
  end

  // Fixed priority, each place against all places ahead of it
  always_comb begin
    logic [CHANNELS-1:0] ordered, first;
    for (int place = 0; place < CHANNELS; place++) ordered[place] = eligible[channel_at(place)];
    for (int place = 0; place < CHANNELS; place++) begin
      logic ahead;
      ahead = 1'b0;
      for (int other = 0; other < place; other++) ahead = ahead || ordered[other];
      first[place] = ordered[place] && !ahead;
    end

    issue_next         = '0;
    issue_channel_next = '0;
    for (int place = 0; place < CHANNELS; place++) begin
      issue_next[channel_at(place)] = first[place];
      issue_channel_next            = issue_channel_next | ({4{first[place]}} & 4'(channel_at(place)));
    end
  end

  // Settings of the twelve channels in LUT RAM, read at the issued channel. The
  // RAM is not cleared, so a setting not written since the configuration reset
  // is given a zero exponent, which the pipeline takes as zero.
  logic [25:0] gain_store [16];
  logic [88:0] offset_store [16];

  always_ff @(posedge clk) begin
    if (gain_write) gain_store[write_channel] <= write_operand;
    if (offset_write) offset_store[write_channel] <= {write_grid, write_operand};
  end

  // Issue mux. Every issue copy but the issued channel's is clear.
  logic [25:0] issued, issue_gain, issue_offset;
  logic [62:0] issue_grid;

  always_comb begin
    issued = '0;
    for (int i = 0; i < CHANNELS; i++) issued = issued | issue_operand[i];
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
      issue         <= '0;
      issue_channel <= '0;
    end else begin
      issue         <= issue_next;
      issue_channel <= issue_channel_next;
      queued        <= (queued | fresh) & ~issue_next;
      late          <= fresh_late;
      hold          <= hold_next;
    end

endmodule
