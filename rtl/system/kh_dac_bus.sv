// DAC bus: the three channels share one code pipeline and the data lines. A code
// is computed as soon as its operand is captured, so at out_done the bus mostly
// writes finished codes, one per cycle in channel order, and a write waits only
// while its channel still has a code in flight. Operands captured after out_done
// wait until the channel has written, so a history term cannot overtake the code due.
module kh_dac_bus #(
    parameter int PARTS = 15
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             safe_state,

    input  logic [2:0][PARTS-1:0][25:0] operand,
    input  logic [2:0]       capturing,
    input  logic [2:0]       done_now,
    input  logic [2:0]       recompute,
    input  logic [2:0]       write_event,
    input  logic [2:0]       write_safe,
    input  logic             gain_write,
    input  logic             offset_write,
    input  logic [1:0]       write_channel,
    input  logic [25:0]      write_operand,
    input  logic [62:0]      write_grid,
    input  logic [2:0][1:0]  settings_set,
    input  logic [2:0][13:0] safe_code,

    output logic [13:0]      data,
    output logic [2:0]       write,
    output logic [2:0][13:0] last_code
);

  // Operands waiting for the pipeline. The channel to issue is chosen a cycle
  // ahead, while its operand is captured, so the pipeline starts from registers.
  // The lowest channel goes first, the order of the writes. A settings write and
  // the reset queue the kept operand again.
  logic [2:0] queued, late, hold, issue;
  logic [2:0] fresh, fresh_late, hold_next, eligible, issue_next;
  logic [2:0] pending, pending_safe, grant;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      fresh[i]      = capturing[i] || recompute[i];
      fresh_late[i] = capturing[i] ? hold[i] : recompute[i] ? 1'b0 : late[i];
      hold_next[i]  = done_now[i] || (hold[i] && !grant[i]);
      eligible[i]   = (queued[i] || fresh[i]) && !(fresh_late[i] && hold_next[i]);
    end
    issue_next = '0;
    if (eligible[0]) issue_next[0] = 1'b1;
    else if (eligible[1]) issue_next[1] = 1'b1;
    else if (eligible[2]) issue_next[2] = 1'b1;
  end

  // Settings of the three channels in LUT RAM, read at the issued channel. The
  // RAM is not cleared, so a setting not written since the configuration reset
  // is given a zero exponent, which the pipeline takes as zero.
  logic [25:0] gain_store [4];
  logic [88:0] offset_store [4];

  always_ff @(posedge clk) begin
    if (gain_write) gain_store[write_channel] <= write_operand;
    if (offset_write) offset_store[write_channel] <= {write_grid, write_operand};
  end

  // Code pipeline
  logic [1:0]  issue_channel;
  logic [25:0] issue_operand, issue_gain, issue_offset;
  logic [62:0] issue_grid;

  always_comb begin
    issue_channel = issue[1] ? 2'd1 : issue[2] ? 2'd2 : 2'd0;
    issue_operand = '0;
    for (int i = 0; i < 3; i++)
      for (int k = 0; k < PARTS; k++) issue_operand = issue_operand | ({26{issue[i]}} & operand[i][k]);
    issue_gain    = gain_store[issue_channel];
    {issue_grid, issue_offset} = offset_store[issue_channel];
    if (!settings_set[issue_channel][0]) issue_gain[24:17] = '0;
    if (!settings_set[issue_channel][1]) issue_offset[24:17] = '0;
  end

  logic [13:0] computed;

  kh_dac_arith arith (
      .clk(clk), .y(issue_operand), .gain(issue_gain), .offset(issue_offset), .offset_grid(issue_grid),
      .code(computed)
  );

  // Stage tags: tag 3 is the stage whose code is computed in this cycle
  logic [3:1]       tag_valid;
  logic [3:1][1:0]  tag_channel;
  logic [2:0][13:0] code;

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
  logic [2:0] ready;

  always_comb
    for (int i = 0; i < 3; i++)
      ready[i] = !(queued[i] && !late[i])
              && !(capturing[i] && !hold[i]) && !recompute[i]
              && !issue[i]
              && !(tag_valid[1] && tag_channel[1] == 2'(i))
              && !(tag_valid[2] && tag_channel[2] == 2'(i));

  // Write grant, the lowest pending channel once its code is final
  always_comb begin
    logic [2:0] go;
    for (int i = 0; i < 3; i++) go[i] = pending_safe[i] || safe_state || ready[i];
    grant = '0;
    if (pending[0]) grant[0] = go[0];
    else if (pending[1]) grant[1] = go[1];
    else if (pending[2]) grant[2] = go[2];
  end

  // Queues and pending writes, the latest event of a channel wins
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queued       <= '1;
      late         <= '0;
      hold         <= '0;
      issue        <= '0;
      pending      <= '0;
      pending_safe <= '0;
    end else begin
      issue  <= issue_next;
      queued <= (queued | fresh) & ~issue_next;
      late   <= fresh_late;
      hold   <= hold_next;
      for (int i = 0; i < 3; i++)
        if (write_event[i]) begin
          pending[i]      <= 1'b1;
          pending_safe[i] <= write_safe[i];
        end else if (grant[i]) begin
          pending[i] <= 1'b0;
        end
    end

  // Bus write
  logic       out_valid, out_flag_safe;
  logic [1:0] out_channel;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid     <= 1'b0;
      out_flag_safe <= 1'b0;
      out_channel   <= '0;
    end else begin
      out_valid     <= |grant;
      out_flag_safe <= grant[1] ? pending_safe[1] : grant[2] ? pending_safe[2] : pending_safe[0];
      out_channel   <= grant[1] ? 2'd1 : grant[2] ? 2'd2 : 2'd0;
    end

  wire        out_safe = out_flag_safe || safe_state;
  wire [13:0] out_code = out_safe ? safe_code[out_channel] : code[out_channel];

  // The I/O registers in front of the pads hold the write, so data and write
  // leave here without a register of their own. The data lines keep the last
  // code between writes.
  logic [13:0] data_held;

  assign data  = out_valid ? out_code : data_held;
  assign write = out_valid ? 3'(1 << out_channel) : 3'b000;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_held <= '0;
      last_code <= '0;
    end else if (out_valid) begin
      data_held              <= out_code;
      last_code[out_channel] <= out_code;
    end

endmodule
