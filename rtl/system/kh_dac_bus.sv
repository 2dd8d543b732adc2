// DAC bus: the three channels share one code pipeline and the data lines.
// Pending writes enter the pipeline one per cycle, channel 0 first, so the
// bus writes them in consecutive cycles in the same order.
module kh_dac_bus (
    input  logic             clk,
    input  logic             rst,
    input  logic             safe_state,

    input  logic [2:0]       write_event,
    input  logic [2:0]       write_safe,
    input  logic [2:0][25:0] write_operand,
    input  logic [2:0][25:0] gain,
    input  logic [2:0][25:0] offset,
    input  logic [2:0][13:0] safe_code,

    output logic [13:0]      data,
    output logic [2:0]       write,
    output logic [2:0][13:0] last_code
);

  localparam int LATENCY = 4;

  // Pending writes, the latest event of a channel wins
  logic [2:0]       pending, pending_safe;
  logic [2:0][25:0] pending_operand;
  logic [2:0]       grant;

  always_comb begin
    grant = '0;
    if (pending[0]) grant[0] = 1'b1;
    else if (pending[1]) grant[1] = 1'b1;
    else if (pending[2]) grant[2] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending         <= '0;
      pending_safe    <= '0;
      pending_operand <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (write_event[i]) begin
          pending[i]         <= 1'b1;
          pending_safe[i]    <= write_safe[i];
          pending_operand[i] <= write_operand[i];
        end else if (grant[i]) begin
          pending[i] <= 1'b0;
        end
      end
    end

  // Issue
  logic [25:0] issue_operand, issue_gain, issue_offset;
  logic        issue_valid, issue_safe;
  logic [1:0]  issue_channel;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issue_valid   <= 1'b0;
      issue_safe    <= 1'b0;
      issue_channel <= '0;
      issue_operand <= '0;
      issue_gain    <= '0;
      issue_offset  <= '0;
    end else begin
      issue_valid <= |grant;
      for (int i = 0; i < 3; i++)
        if (grant[i]) begin
          issue_channel <= 2'(i);
          issue_safe    <= pending_safe[i];
          issue_operand <= pending_operand[i];
          issue_gain    <= gain[i];
          issue_offset  <= offset[i];
        end
    end

  // Code pipeline
  logic [13:0] computed;
  logic [62:0] issue_grid;

  kh_dac_grid grid (.offset(issue_offset), .grid(issue_grid));

  kh_dac_arith arith (
      .clk(clk), .y(issue_operand), .gain(issue_gain), .offset(issue_offset), .offset_grid(issue_grid),
      .code(computed)
  );

  logic [LATENCY-1:0]      tag_valid, tag_safe;
  logic [LATENCY-1:0][1:0] tag_channel;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_valid   <= '0;
      tag_safe    <= '0;
      tag_channel <= '0;
    end else begin
      tag_valid   <= {tag_valid[LATENCY-2:0], issue_valid};
      tag_safe    <= {tag_safe[LATENCY-2:0], issue_safe};
      tag_channel <= {tag_channel[LATENCY-2:0], issue_channel};
    end

  // Bus write
  wire       out_valid   = tag_valid[LATENCY-1];
  wire [1:0] out_channel = tag_channel[LATENCY-1];
  wire       out_safe    = tag_safe[LATENCY-1] || safe_state;
  wire [13:0] out_code   = out_safe ? safe_code[out_channel] : computed;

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
