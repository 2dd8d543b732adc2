// DAC bus write: three channels on one set of data lines, one write per cycle in
// channel order. A write waits until its channel's code is final, and the
// channels above it wait with it. Safe codes never wait.
module kh_dac_bus (
    input  logic             clk,
    input  logic             rst,
    input  logic             safe_state,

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

  // Write grant, the lowest pending channel once its code is final
  logic [2:0] pending, pending_safe;

  always_comb begin
    logic [2:0] go;
    for (int i = 0; i < 3; i++) go[i] = pending_safe[i] || safe_state || ready[i];
    grant = '0;
    if (pending[0]) grant[0] = go[0];
    else if (pending[1]) grant[1] = go[1];
    else if (pending[2]) grant[2] = go[2];
  end

  // Pending writes, the latest event of a channel wins
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending      <= '0;
      pending_safe <= '0;
    end else
      for (int i = 0; i < 3; i++)
        if (write_event[i]) begin
          pending[i]      <= 1'b1;
          pending_safe[i] <= write_safe[i];
        end else if (grant[i]) begin
          pending[i] <= 1'b0;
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
