// DAC bus: the three channels share one code pipeline and the data lines. A code
// is computed as soon as its operand is captured, one channel per cycle, so at
// out_done the bus mostly writes finished codes. Writes go out one per cycle in
// channel order, and a write waits while its channel still has a code in flight.
// Operands captured after out_done are held back until the channel has written,
// so a history term presented early in the step cannot overtake the code due.
module kh_dac_bus (
    input  logic             clk,
    input  logic             rst,
    input  logic             safe_state,

    input  logic [2:0][25:0] operand,
    input  logic [2:0]       captured,
    input  logic [2:0]       done_now,
    input  logic [2:0]       write_event,
    input  logic [2:0]       write_safe,
    input  logic [2:0][25:0] gain,
    input  logic [2:0][25:0] offset,
    input  logic [2:0][62:0] offset_grid,
    input  logic [2:0][13:0] safe_code,

    output logic [13:0]      data,
    output logic [2:0]       write,
    output logic [2:0][13:0] last_code
);

  // Operands waiting for the pipeline
  logic [2:0] queued, late, hold, hold_last;
  logic [2:0] want, want_late, candidate, urgent, pick;
  logic [2:0] issue;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      want[i]      = queued[i] || captured[i];
      want_late[i] = captured[i] ? hold_last[i] : late[i];
      candidate[i] = want[i] && !(want_late[i] && hold[i]);
    end

    // Channels with a write coming go first, so another core's operand cannot
    // delay them
    urgent = candidate & (hold | done_now);
    pick   = urgent != 0 ? urgent : candidate;
    issue  = '0;
    if (pick[0]) issue[0] = 1'b1;
    else if (pick[1]) issue[1] = 1'b1;
    else if (pick[2]) issue[2] = 1'b1;
  end

  // Code pipeline
  logic [25:0] issue_operand, issue_gain, issue_offset;
  logic [62:0] issue_grid;
  logic [1:0]  issue_channel;

  always_comb begin
    issue_channel = issue[1] ? 2'd1 : issue[2] ? 2'd2 : 2'd0;
    issue_operand = operand[issue_channel];
    issue_gain    = gain[issue_channel];
    issue_offset  = offset[issue_channel];
    issue_grid    = offset_grid[issue_channel];
  end

  logic [13:0] computed;

  kh_dac_arith arith (
      .clk(clk), .y(issue_operand), .gain(issue_gain), .offset(issue_offset), .offset_grid(issue_grid),
      .code(computed)
  );

  // Stage tags: tag 3 is the stage whose code is computed in this cycle
  logic [3:1]      tag_valid;
  logic [3:1][1:0] tag_channel;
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
  // queued or in the first two stages
  logic [2:0] ready;

  always_comb
    for (int i = 0; i < 3; i++)
      ready[i] = !(want[i] && !want_late[i])
              && !(tag_valid[1] && tag_channel[1] == 2'(i))
              && !(tag_valid[2] && tag_channel[2] == 2'(i));

  // Pending writes, the latest event of a channel wins
  logic [2:0] pending, pending_safe;
  logic [2:0] grant;

  always_comb begin
    logic [2:0] go;
    for (int i = 0; i < 3; i++) go[i] = pending_safe[i] || safe_state || ready[i];
    grant = '0;
    if (pending[0]) grant[0] = go[0];
    else if (pending[1]) grant[1] = go[1];
    else if (pending[2]) grant[2] = go[2];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queued       <= '0;
      late         <= '0;
      hold         <= '0;
      hold_last    <= '0;
      pending      <= '0;
      pending_safe <= '0;
    end else begin
      hold_last <= hold;
      for (int i = 0; i < 3; i++) begin
        queued[i] <= want[i] && !issue[i];
        if (captured[i]) late[i] <= hold_last[i];

        if (done_now[i]) hold[i] <= 1'b1;
        else if (grant[i]) hold[i] <= 1'b0;

        if (write_event[i]) begin
          pending[i]      <= 1'b1;
          pending_safe[i] <= write_safe[i];
        end else if (grant[i]) begin
          pending[i] <= 1'b0;
        end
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
