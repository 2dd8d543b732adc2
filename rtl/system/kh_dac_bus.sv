// DAC bus write: three channels on one set of data lines, one write per cycle in
// channel order. A write waits until its channel's code is final, and the
// channels above it wait with it. Safe codes never wait for a code.
module kh_dac_bus (
    input  logic             clk,
    input  logic             rst,
    input  logic             safe_state,

    input  logic [2:0]       done_now,
    input  logic [2:0]       write_event,
    input  logic [2:0]       write_safe,
    input  logic [2:0]       ready,
    input  logic [2:0][13:0] code,
    input  logic [2:0][13:0] safe_code,

    output logic [2:0]       grant,
    output logic [13:0]      data,
    output logic [2:0]       write,
    output logic [2:0][13:0] last_code
);

  // A fault at step_done can come while the bus still owes codes of the same
  // out_done, since those take up to 17 cycles. Its safe writes are kept apart
  // and use only cycles that the out_done writes leave free, after the channel's
  // own code, so the step's codes still meet T_dac and reach the pads before the
  // safe codes, as in the model. Every other event replaces a pending write.
  logic [1:0][2:0] done_delay;
  logic [2:0]      late_event;

  always_ff @(posedge clk or posedge rst)
    if (rst) done_delay <= '0;
    else done_delay <= {done_delay[0], done_now};

  assign late_event = write_event & ~done_delay[1] & {3{!safe_state}};

  // Write grant, the lowest pending channel once its code is final, else the
  // lowest late safe write of a channel that owes no code
  logic [2:0] pending, pending_safe, late, grant_late;

  always_comb begin
    logic [2:0] go, free;
    for (int i = 0; i < 3; i++) go[i] = pending_safe[i] || safe_state || ready[i];
    grant = '0;
    if (pending[0]) grant[0] = go[0];
    else if (pending[1]) grant[1] = go[1];
    else if (pending[2]) grant[2] = go[2];

    free       = late & ~pending;
    grant_late = '0;
    if (grant == '0) begin
      if (free[0]) grant_late[0] = 1'b1;
      else if (free[1]) grant_late[1] = 1'b1;
      else if (free[2]) grant_late[2] = 1'b1;
    end
  end

  // Pending writes
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending      <= '0;
      pending_safe <= '0;
      late         <= '0;
    end else
      for (int i = 0; i < 3; i++)
        if (write_event[i] && !late_event[i]) begin
          pending[i]      <= 1'b1;
          pending_safe[i] <= write_safe[i];
          late[i]         <= 1'b0;
        end else begin
          if (grant[i]) pending[i] <= 1'b0;
          if (late_event[i]) late[i] <= 1'b1;
          else if (grant_late[i]) late[i] <= 1'b0;
        end

  // Bus write
  logic [2:0] granted;
  logic       out_valid, out_flag_safe;
  logic [1:0] out_channel;

  assign granted = grant | grant_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid     <= 1'b0;
      out_flag_safe <= 1'b0;
      out_channel   <= '0;
    end else begin
      out_valid     <= |granted;
      out_flag_safe <= |grant_late || (grant[1] ? pending_safe[1] : grant[2] ? pending_safe[2] : pending_safe[0]);
      out_channel   <= granted[1] ? 2'd1 : granted[2] ? 2'd2 : 2'd0;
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
