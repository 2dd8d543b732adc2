// Behavioural 16M x 32 SDR SDRAM with command timing checks
`timescale 1ns / 1ps
module sdram_model (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  // Timing figures in ns, set by the testbench from the capture page
  real t_rcd = 0, t_rp = 0, t_ras = 0, t_rc = 0, t_wr = 0, t_rfc = 0, t_mrd = 0;
  real t_refi = 0, t_init = 0, t_ac = 0, t_oh = 0;
  bit  figures = 0;

  int unsigned violations = 0, commands = 0, writes = 0, reads = 0, refreshes = 0;
  real refresh_gap_max = 0, first_refresh = -1;

  logic [31:0] memory [int unsigned];
  logic        active [4];
  logic [12:0] open_row [4];
  real         activated [4], precharged [4], written [4];
  real         last_refresh = -1, last_mode = -1, power_up = -1;
  int          cas_latency = 3, burst_length = 1;
  bit          mode_set = 0;

  logic [31:0] dq_drive;
  logic        dq_enable = 0;
  assign dq = dq_enable ? dq_drive : 32'bz;

  function automatic void violation(input string what);
    violations++;
    if (violations <= 20) $display("  ERROR: SDRAM %s at %0t", what, $realtime);
  endfunction

  function automatic int unsigned address_of(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    return {bank, row, column};
  endfunction

  // Write burst state
  int          write_left = 0;
  logic [1:0]  write_bank;
  logic [8:0]  write_column;

  // Edges fall on whole nanoseconds, so a figure met exactly must not count as a miss
  localparam real SLACK = 0.01;

  // The power-up wait runs from the first clock edge, with CKE brought high during it, as SDR parts
  // specify it. A controller reset drops CKE, and the part then needs its whole initialization again,
  // timed from that edge. Its contents count as lost and its refresh record starts afresh, because
  // nothing refreshed it meanwhile.
  bit          cke_was_low = 0;
  int unsigned initializations = 0, period_refreshes = 0;

  always @(posedge clk) begin
    if (power_up < 0) power_up = $realtime;
    if (cke !== 1'b1 && !cke_was_low) begin
      cke_was_low = 1;
      if (initializations > 0) begin
        restart();
        power_up = $realtime;
      end
    end
    if (cke === 1'b1 && (cke_was_low || initializations == 0)) begin
      cke_was_low = 0;
      initializations++;
    end
  end

  function automatic void restart();
    average_check();
    memory.delete();
    foreach (active[b]) active[b] = 0;
    mode_set = 0;
    write_left = 0;
    last_refresh = -1;
    last_mode = -1;
    first_refresh = -1;
    period_refreshes = 0;
  endfunction

  always @(posedge clk) begin
    real now;
    logic [3:0] command;
    now = $realtime;
    command = {cs_n, ras_n, cas_n, we_n};

    // Burst writes carry on under NOPs
    if (write_left > 0) begin
      store(write_bank, open_row[write_bank], write_column);
      write_column = write_column + 9'd1;
      write_left--;
      if (write_left == 0) written[write_bank] = now;
    end

    if (cke && !cs_n && command != 4'b0111) begin
      commands++;
      if (figures && now - power_up < t_init - SLACK)
        violation($sformatf("command %.0f ns into the power-up wait", now - power_up));
      if (figures && last_refresh >= 0 && now - last_refresh < t_rfc - SLACK) violation("command inside tRFC");
      if (figures && last_mode >= 0 && now - last_mode < t_mrd - SLACK) violation("command inside tMRD");
      case (command)
        4'b0011: begin
          if (active[ba]) violation("ACTIVE to an open bank");
          if (figures && now - precharged[ba] < t_rp - SLACK) violation("ACTIVE inside tRP");
          if (figures && now - activated[ba] < t_rc - SLACK) violation("ACTIVE inside tRC");
          active[ba] = 1;
          open_row[ba] = a;
          activated[ba] = now;
        end
        4'b0101, 4'b0100: begin
          if (!mode_set) violation("access before the mode register is set");
          if (!active[ba]) violation("access to a closed bank");
          if (figures && now - activated[ba] < t_rcd - SLACK) violation("access inside tRCD");
          if (command == 4'b0100) begin
            writes++;
            write_bank = ba;
            write_column = a[8:0];
            store(ba, open_row[ba], a[8:0]);
            write_column = write_column + 9'd1;
            write_left = burst_length - 1;
            if (write_left == 0) written[ba] = now;
          end else begin
            reads++;
            read_burst(ba, open_row[ba], a[8:0]);
          end
          if (a[10]) violation("auto precharge, which the model does not take");
        end
        4'b0010: begin
          for (int b = 0; b < 4; b++)
            if (a[10] || b == int'(ba)) begin
              if (active[b] && figures && now - activated[b] < t_ras - SLACK) violation("PRECHARGE inside tRAS");
              if (active[b] && figures && now - written[b] < t_wr - SLACK) violation("PRECHARGE inside tWR");
              active[b] = 0;
              precharged[b] = now;
            end
        end
        4'b0001: begin
          for (int b = 0; b < 4; b++) if (active[b]) violation("REFRESH with an open bank");
          if (mode_set && last_refresh >= 0 && now - last_refresh > refresh_gap_max) refresh_gap_max = now - last_refresh;
          if (mode_set && first_refresh < 0) first_refresh = now;
          if (mode_set) period_refreshes++;
          last_refresh = now;
          refreshes++;
        end
        4'b0000: begin
          for (int b = 0; b < 4; b++) if (active[b]) violation("MODE with an open bank");
          cas_latency = int'(a[6:4]);
          case (a[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            default: violation("unsupported burst length");
          endcase
          if (cas_latency != 3) violation("CAS latency other than 3");
          mode_set = 1;
          last_mode = now;
        end
        default: violation("unknown command");
      endcase
    end
  end

  task automatic store(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    logic [31:0] old, value;
    int unsigned at;
    at = address_of(bank, row, column);
    old = memory.exists(at) ? memory[at] : 32'h0;
    for (int i = 0; i < 4; i++) value[8*i +: 8] = dqm[i] ? old[8*i +: 8] : dq[8*i +: 8];
    memory[at] = value;
  endtask

  // Read data from tAC after the edge CL - 1 cycles on, for the burst
  task automatic read_burst(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    fork
      begin
        logic [8:0] c;
        c = column;
        repeat (cas_latency - 1) @(posedge clk);
        #(t_ac);
        for (int i = 0; i < burst_length; i++) begin
          int unsigned at;
          at = address_of(bank, row, c);
          dq_drive = memory.exists(at) ? memory[at] : 32'hA5A5_0000 | at[15:0];
          dq_enable = 1;
          c = c + 9'd1;
          @(posedge clk);
          #(t_oh);
          if (i == burst_length - 1) dq_enable = 0;
          else #(t_ac - t_oh);
        end
      end
    join_none
  endtask

  // Refresh may be postponed, but by at most eight intervals, and must keep up on average
  function automatic void average_check();
    real average;
    if (!figures || period_refreshes <= 2) return;
    average = (last_refresh - first_refresh) / (period_refreshes - 1);
    if (average > t_refi + SLACK) violation($sformatf("refresh every %.0f ns on average", average));
  endfunction

  function automatic void final_check();
    if (!figures) return;
    if (refresh_gap_max > 9 * t_refi) violation($sformatf("refresh gap of %.0f ns", refresh_gap_max));
    average_check();
  endfunction

  // Record words as the capture writer stored them, for the readout checks
  function automatic logic [31:0] peek(input int unsigned at);
    return memory.exists(at) ? memory[at] : 32'hx;
  endfunction

endmodule
