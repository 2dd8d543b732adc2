// Register bus fan-out from the command executor to the slave blocks
module kh_regbus #(
    parameter int SLAVES = 6
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               m_req,
    input  logic               m_we,
    input  logic [23:0]        m_addr,
    input  logic [31:0]        m_wdata,
    input  logic               m_abort,
    output logic               m_ack,
    output logic [31:0]        m_rdata,
    output logic               m_err,

    output logic [SLAVES-1:0]  s_req,
    output logic [SLAVES-1:0]       s_we,
    output logic [SLAVES-1:0][23:0] s_addr,
    output logic [SLAVES-1:0][31:0] s_wdata,
    input  logic [SLAVES-1:0]  s_ack,
    input  logic [SLAVES-1:0][31:0] s_rdata,
    input  logic [SLAVES-1:0]  s_err
);

  // Address map: system, DAC and trips, capture, cores 0 to 2
  logic [SLAVES-1:0] select;
  logic              unmapped;

  always_comb begin
    select = '0;
    unique case (m_addr[23:20])
      4'h0: begin
        if (m_addr[19:16] == 4'h0) select[0] = 1'b1;
        if (m_addr[19:16] == 4'h2) select[1] = 1'b1;
        if (m_addr[19:16] == 4'h3) select[2] = 1'b1;
      end
      4'h1: select[3] = 1'b1;
      4'h2: select[4] = 1'b1;
      4'h3: select[5] = 1'b1;
      default: ;
    endcase
    unmapped = (select == '0);
  end

  // Owner of the access. An acknowledge counts only from the slave that holds
  // the open access, and only until it has answered or the executor has given
  // up on it (m_abort). A slave given up on owes an acknowledge that could not
  // be told from the answer to a new access, so it gets no request until the
  // owed one has come and been dropped. A request to it meanwhile is refused.
  logic [SLAVES-1:0] owner, owing, accept, stray;

  assign accept = owner & {SLAVES{!m_ack && !m_abort}};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owner <= '0;
      owing <= '0;
    end else begin
      if (m_req) owner <= select & ~owing;
      else if (m_ack || m_abort) owner <= '0;
      owing <= (owing | (m_abort && !m_ack ? owner : '0)) & ~stray;
    end

  // Request stage. Each slave has its own copy of the access, loaded only by
  // a request to that slave, so the copy sits by the slave and one long
  // route per slave replaces a fan-out of every bit across the device. The
  // copies differ in their enables, so synthesis does not merge them back.
  logic              unmapped_pending;
  logic [SLAVES-1:0] refused_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s_req            <= '0;
      s_we             <= '0;
      s_addr           <= '0;
      s_wdata          <= '0;
      unmapped_pending <= 1'b0;
      refused_pending  <= '0;
    end else begin
      s_req            <= m_req ? select & ~owing : '0;
      unmapped_pending <= m_req && unmapped;
      refused_pending  <= m_req ? select & owing : '0;
      for (int i = 0; i < SLAVES; i++)
        if (m_req && select[i] && !owing[i]) begin
          s_we[i]    <= m_we;
          s_addr[i]  <= m_addr;
          s_wdata[i] <= m_wdata;
        end
    end

  // Response stage. The data and error come from the owner alone, so only the
  // acknowledge depends on s_ack. A refusal of the fan-out's own has zero data.
  logic [31:0] rdata_merged;
  logic        err_merged;

  always_comb begin
    rdata_merged = '0;
    err_merged   = |refused_pending;
    for (int i = 0; i < SLAVES; i++) begin
      if (owner[i]) begin
        rdata_merged = rdata_merged | s_rdata[i];
        err_merged   = err_merged | s_err[i];
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      m_ack   <= 1'b0;
      m_rdata <= '0;
      m_err   <= 1'b0;
    end else begin
      m_ack   <= |(s_ack & accept) || unmapped_pending || |refused_pending;
      m_rdata <= rdata_merged;
      m_err   <= err_merged;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) stray <= '0;
    else stray <= s_ack & ~accept;

endmodule
