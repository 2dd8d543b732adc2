// Asynchronous FIFO with Gray pointers, built as one reset unit over both clocks.
// A reset on either side starts a four-phase handshake led by the write side, and
// both sides keep their pointers at zero and their abort asserted until it is done.
// Words reach the reader only once committed, so a writer can still drop a bad frame.

module kh_async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  output logic                wr_abort,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  input  logic                wr_commit,
  input  logic                wr_discard,
  output logic                wr_full,
  output logic [DEPTH_LOG2:0] wr_count,

  input  logic                rd_clk,
  input  logic                rd_rst,
  output logic                rd_abort,
  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_valid,
  output logic [DEPTH_LOG2:0] rd_count
);

  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] g);
    logic [POINTER_BITS-1:0] b;
    b[POINTER_BITS-1] = g[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // Block RAM even at the small depths, where yosys would pick LUT RAM, because
  // the device has spare EBRs and no spare logic
  (* ram_style = "block" *) logic [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];
  logic [POINTER_BITS-1:0] wr_pub_gray, rd_gray;

  // Handshake state
  logic w_req, w_hold;
  logic r_req, r_hold, r_ack;

  // Write-side synchronizers
  logic [1:0] w_ack_sync, w_peer_req_sync, w_peer_hold_sync;
  logic [POINTER_BITS-1:0] w_rd_gray_sync [2];
  logic w_ack_seen, w_peer_req_seen, w_peer_hold_seen;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      w_ack_sync <= '0;
      w_peer_req_sync <= '0;
      w_peer_hold_sync <= '1;
    end else begin
      w_ack_sync <= {w_ack_sync[0], r_ack};
      w_peer_req_sync <= {w_peer_req_sync[0], r_req};
      w_peer_hold_sync <= {w_peer_hold_sync[0], r_hold};
    end

  assign w_ack_seen = w_ack_sync[1];
  assign w_peer_req_seen = w_peer_req_sync[1];
  assign w_peer_hold_seen = w_peer_hold_sync[1];

  // Write-side handshake
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      w_req <= 1'b1;
      w_hold <= 1'b1;
    end else if (w_req) begin
      if (w_ack_seen) w_req <= 1'b0;
    end else if (w_hold) begin
      if (!w_ack_seen) w_hold <= 1'b0;
    end else if (w_peer_req_seen) begin
      w_req <= 1'b1;
      w_hold <= 1'b1;
    end

  assign wr_abort = w_hold;

  // Read-side synchronizers
  logic [1:0] r_req_sync, r_peer_hold_sync;
  logic [POINTER_BITS-1:0] r_wr_gray_sync [2];
  logic r_req_seen, r_peer_hold_seen;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      r_req_sync <= '0;
      r_peer_hold_sync <= '1;
    end else begin
      r_req_sync <= {r_req_sync[0], w_req};
      r_peer_hold_sync <= {r_peer_hold_sync[0], w_hold};
    end

  assign r_req_seen = r_req_sync[1];
  assign r_peer_hold_seen = r_peer_hold_sync[1];

  // Read-side handshake
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      r_req <= 1'b1;
      r_hold <= 1'b1;
      r_ack <= 1'b0;
    end else if (r_req_seen) begin
      r_req <= 1'b0;
      r_hold <= 1'b1;
      r_ack <= 1'b1;
    end else if (r_ack) begin
      r_hold <= 1'b0;
      r_ack <= 1'b0;
    end

  assign rd_abort = r_hold;

  // Write pointers
  // wr_ptr addresses the next word, wr_mark is the end of the committed words and
  // wr_pub the count shown to the reader. wr_pub steps by one per cycle toward
  // wr_mark so that its Gray code never changes in more than one bit at a time.
  logic [POINTER_BITS-1:0] wr_ptr, wr_ptr_inc, wr_mark, wr_pub, wr_rd_bin;
  logic wr_open, wr_accept, wr_near_full;

  // wr_near_full is a cycle late, so it is set one word early and never lets a write
  // through into a full memory. The test for a count of depth - 1 or more is written
  // on the bits, because yosys gives the compare a carry chain of its own.
  assign wr_open = !w_hold && !w_peer_hold_seen;
  assign wr_count = wr_ptr - wr_rd_bin;
  assign wr_full = !wr_open || wr_near_full;
  assign wr_accept = wr_en && !wr_full;
  assign wr_ptr_inc = wr_ptr + 1'b1;

  // The copy of the read pointer is left out of the hold clear, which saves a gate on
  // every bit. rd_gray is zero from the second read cycle of r_ack, at least two read
  // cycles before r_ack falls, and w_hold falls on the third write edge after that,
  // when the copy has become zero through its three stages.
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_rd_bin <= '0;
      for (int i = 0; i < 2; i++) w_rd_gray_sync[i] <= '0;
    end else begin
      w_rd_gray_sync[0] <= rd_gray;
      w_rd_gray_sync[1] <= w_rd_gray_sync[0];
      wr_rd_bin <= from_gray(w_rd_gray_sync[1]);
    end

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_near_full <= 1'b0;
    else if (w_hold) wr_near_full <= 1'b0;
    else wr_near_full <= wr_count[DEPTH_LOG2] || &wr_count[DEPTH_LOG2-1:0];

  // The pointers are cleared through w_hold alone, as a synchronous reset that the
  // flip-flops take without a gate. wr_rst sets w_hold at once, and the write side
  // stays closed for many cycles after it, so the pointers are zero before it opens.
  always_ff @(posedge wr_clk)
    if (w_hold) begin
      wr_ptr <= '0;
      wr_mark <= '0;
      wr_pub <= '0;
      wr_pub_gray <= '0;
    end else begin
      if (wr_discard) wr_ptr <= wr_mark;
      else if (wr_accept) wr_ptr <= wr_ptr_inc;

      if (wr_commit && !wr_discard) wr_mark <= wr_accept ? wr_ptr_inc : wr_ptr;

      if (wr_pub != wr_mark) begin
        wr_pub <= wr_pub + 1'b1;
        wr_pub_gray <= to_gray(wr_pub + 1'b1);
      end
    end

  always_ff @(posedge wr_clk)
    if (wr_accept) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  // Read pointer and output stages
  // The memory output is copied into a fabric register before it reaches rd_data,
  // because the EBR clock-to-output delay leaves too little of a 125 MHz cycle.
  // rd_waiting compares with a write pointer one cycle old, which can only hide a word
  // for a cycle and never shows one that is not there.
  logic [POINTER_BITS-1:0] rd_ptr, rd_ptr_inc, rd_wr_bin;
  logic [WIDTH-1:0] mem_q;
  logic mem_q_valid, rd_open, rd_fetch, rd_move, rd_waiting;

  assign rd_open = !r_hold && !r_peer_hold_seen;
  assign rd_move = mem_q_valid && (!rd_valid || rd_en);
  assign rd_fetch = rd_open && rd_waiting && (!mem_q_valid || rd_move);
  assign rd_ptr_inc = rd_ptr + 1'b1;
  assign rd_count = rd_wr_bin - rd_ptr + POINTER_BITS'(mem_q_valid) + POINTER_BITS'(rd_valid);

  // The copy of the write pointer is left out of the hold clear as well. wr_pub_gray
  // is zero from the second write cycle of w_hold, and the read side opens only once
  // it has seen w_hold fall, long after the copy has followed.
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_wr_bin <= '0;
      for (int i = 0; i < 2; i++) r_wr_gray_sync[i] <= '0;
    end else begin
      r_wr_gray_sync[0] <= wr_pub_gray;
      r_wr_gray_sync[1] <= r_wr_gray_sync[0];
      rd_wr_bin <= from_gray(r_wr_gray_sync[1]);
    end

  // The read pointers are cleared through r_hold alone, like the write pointers
  always_ff @(posedge rd_clk)
    if (r_hold) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_fetch) begin
      rd_ptr <= rd_ptr_inc;
      rd_gray <= to_gray(rd_ptr_inc);
    end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_waiting <= 1'b0;
      mem_q_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else if (r_hold) begin
      rd_waiting <= 1'b0;
      mem_q_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd_waiting <= rd_fetch ? rd_wr_bin != rd_ptr_inc : rd_wr_bin != rd_ptr;

      if (!rd_open) begin
        mem_q_valid <= 1'b0;
        rd_valid <= 1'b0;
      end else begin
        mem_q_valid <= rd_fetch || (mem_q_valid && !rd_move);
        rd_valid <= rd_move || (rd_valid && !rd_en);
      end
    end

  always_ff @(posedge rd_clk)
    if (rd_fetch) mem_q <= mem[rd_ptr[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk)
    if (rd_move) rd_data <= mem_q;

endmodule
