// Clause 22 management master for the Ethernet PHY. A command starts one
// frame of 64 MDC periods: 32 preamble ones, start, opcode, PHY and register
// address, turnaround and 16 data bits. MDIO changes at the falling MDC edge
// and a read samples the PHY at the rising edge in the middle of each bit.
module kh_mdio #(
    parameter int HALF = 20
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic        read,
    input  logic [4:0]  phy,
    input  logic [4:0]  register,
    input  logic [15:0] write_data,
    output logic        busy,
    output logic [15:0] read_data,

    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in
);

  localparam int HALF_W = $clog2(HALF);

  logic [63:0]       frame;
  logic [6:0]        bits_left;
  logic              reading;
  logic [HALF_W-1:0] tick;
  logic              high_phase;

  wire half_done = tick == HALF_W'(HALF - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy       <= 1'b0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b1;
      mdio_oe    <= 1'b0;
      frame      <= '0;
      bits_left  <= '0;
      reading    <= 1'b0;
      tick       <= '0;
      high_phase <= 1'b0;
      read_data  <= '0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        reading    <= read;
        frame      <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                       read ? 2'b11 : 2'b10, read ? 16'h0000 : write_data};
        bits_left  <= 7'd64;
        tick       <= '0;
        high_phase <= 1'b1;
      end
    end else begin
      tick <= half_done ? '0 : tick + 1'b1;
      if (half_done) begin
        high_phase <= !high_phase;

        // Falling edge: next bit out, released from the turnaround on a read
        if (high_phase) begin
          mdc <= 1'b0;
          if (bits_left == 0) begin
            busy    <= 1'b0;
            mdio_oe <= 1'b0;
          end else begin
            mdio_out  <= frame[63];
            mdio_oe   <= !(reading && bits_left <= 7'd18);
            frame     <= {frame[62:0], 1'b0};
            bits_left <= bits_left - 1'b1;
          end

        // Rising edge: data bits of a read sampled
        end else begin
          mdc <= 1'b1;
          if (reading && bits_left < 7'd16) read_data <= {read_data[14:0], mdio_in};
        end
      end
    end

endmodule
