// SDRAM controller and pin registers against the timed SDRAM model, clocked by the shifted SDRAM clock
`timescale 1ns / 1ps
module pads_tb;

  // Clocks
  // The SDRAM clock lags the controller clock by +phase_ns, as PLL B CLKOS3
  // lags CLKOS2.
  real phase_ns = 6.0;
  logic clk = 1'b0, clk_pin = 1'b0, rst = 1'b1;

  initial forever #5 clk = !clk;

  initial begin
    void'($value$plusargs("phase_ns=%f", phase_ns));
    #(phase_ns);
    forever #5 clk_pin = !clk_pin;
  end

  // Controller and pins
  logic        ready, write_request, write_start, write_done;
  logic        read_request, read_start, read_valid;
  logic [19:0] write_slot, read_slot;
  logic [2:0]  read_records;
  logic [3:0]  write_index;
  logic [31:0] write_data, read_data;

  logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]  ba;
  logic [12:0] addr;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  kh_sdram_ctrl controller (
    .clk, .rst, .ready,
    .write_request, .write_slot, .write_start, .write_index, .write_data, .write_done,
    .read_request, .read_slot, .read_records, .read_start, .read_valid, .read_data,
    .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
    .sdram_we_n(we_n), .sdram_ba(ba), .sdram_addr(addr), .sdram_dqm(dqm),
    .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe), .sdram_dq_in(dq_in)
  );

  kh_sdram_pads pads (
    .clk, .clk_pin, .rst,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .addr, .dqm, .dq_out, .dq_oe, .dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // Board
  // The pins reach the SDRAM +out_ns after the controller edge (I/O register
  // clock to pad and trace), the clock pin included, and read data reaches
  // the FPGA pins +in_ns after the SDRAM drives it.
  real out_ns = 2.5, in_ns = 0.5;

  initial begin
    void'($value$plusargs("out_ns=%f", out_ns));
    void'($value$plusargs("in_ns=%f", in_ns));
  end

  logic        board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  logic [1:0]  board_ba;
  logic [12:0] board_a;
  logic [3:0]  board_dqm;
  logic [31:0] fpga_data, fpga_release, board_data, board_release, return_data;
  logic        return_drive;
  wire  [31:0] board_dq;

  for (genvar i = 0; i < 32; i++) begin : g_pin
    assign fpga_data[i]    = pads.g_dq[i].data_pin;
    assign fpga_release[i] = pads.g_dq[i].release_pin;
    assign board_dq[i]     = board_release[i] ? 1'bz : board_data[i];
  end

  always @(sdram_clk) board_clk <= #(out_ns) sdram_clk;
  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm)
    {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_a, board_dqm} <= #(out_ns)
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
  always @(fpga_data, fpga_release) {board_data, board_release} <= #(out_ns) {fpga_data, fpga_release};

  always @(sdram.dq_enable, sdram.dq_drive) {return_drive, return_data} <= #(in_ns) {sdram.dq_enable, sdram.dq_drive};
  assign sdram_dq = return_drive ? return_data : 32'bz;

  sdram_model sdram (
    .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
    .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm), .dq(board_dq)
  );

  // Checks
  int errors = 0, checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) $display("  ERROR %0t ns: %s", $realtime, what);
    end
  endtask

  function automatic logic [31:0] pattern(input logic [19:0] slot, input logic [3:0] index);
    return {slot[15:0], 12'hC0D, index} ^ {slot[19:16], 28'd0};
  endfunction

  assign write_data = pattern(write_slot, write_index);

  // Both ends must never drive DQ at once, at the SDRAM pins
  logic fpga_drives;

  assign fpga_drives = !fpga_release[0];

  always @(board_release[0], sdram.dq_enable)
    if (!board_release[0] && sdram.dq_enable) check(1'b0, "the FPGA and the SDRAM drive DQ together");

  // Shortest time from the SDRAM releasing DQ to the FPGA driving it
  realtime released_at = -1, turnaround = 1e9;

  always @(negedge sdram.dq_enable) released_at = $realtime;
  always @(negedge board_release[0])
    if (released_at >= 0 && $realtime - released_at < turnaround) turnaround = $realtime - released_at;

  // Pins in reset
  initial begin
    #1;
    repeat (3) begin
      @(negedge clk);
      check(!sdram_cke && sdram_cs_n && sdram_dqm == 4'hF && !fpga_drives, "pins not idle in reset");
    end
  end

  // Traffic
  // Groups of four consecutive records are written at bases spread over
  // banks and rows, then read back in runs of one to four records, with a
  // write in between now and then.
  localparam int GROUPS = 12;

  logic [19:0] bases [GROUPS];
  int          written = 0, read_runs = 0, read_words = 0;
  logic [19:0] expect_slot;
  int          expect_word;

  always @(negedge clk)
    if (read_valid) begin
      check(read_data == pattern(expect_slot, 4'(expect_word)),
            $sformatf("slot %0d word %0d read as %08x, written as %08x", expect_slot, expect_word,
                      read_data, pattern(expect_slot, 4'(expect_word))));
      read_words++;
      expect_word++;
      if (expect_word == 16) begin
        expect_slot = expect_slot + 20'd1;
        expect_word = 0;
      end
    end

  // Requests change on the falling edge, away from the controller's own edge
  task automatic write_record(input logic [19:0] slot);
    @(negedge clk);
    write_slot = slot;
    write_request = 1'b1;
    do @(negedge clk); while (!write_start);
    write_request = 1'b0;
    do @(negedge clk); while (!write_done);
    written++;
  endtask

  // A write queued behind a read turns the bus round in the fewest cycles
  task automatic read_run(input logic [19:0] slot, input int records, input bit write_behind,
                          input logic [19:0] write_at);
    int words;
    words = read_words;
    @(negedge clk);
    read_slot = slot;
    read_records = 3'(records);
    read_request = 1'b1;
    expect_slot = slot;
    expect_word = 0;
    do @(negedge clk); while (!read_start);
    read_request = 1'b0;
    if (write_behind) write_record(write_at);
    repeat (16 * records + 20) @(negedge clk);
    check(read_words - words == 16 * records, $sformatf("%0d words returned for %0d records", read_words - words, records));
    read_runs++;
  endtask

  initial begin
    bit ok;
    ok = $value$plusargs("t_rcd=%f", sdram.t_rcd) && $value$plusargs("t_rp=%f", sdram.t_rp) &&
         $value$plusargs("t_ras=%f", sdram.t_ras) && $value$plusargs("t_rc=%f", sdram.t_rc) &&
         $value$plusargs("t_wr=%f", sdram.t_wr) && $value$plusargs("t_rfc=%f", sdram.t_rfc) &&
         $value$plusargs("t_mrd=%f", sdram.t_mrd) && $value$plusargs("t_refi=%f", sdram.t_refi) &&
         $value$plusargs("t_ac=%f", sdram.t_ac) && $value$plusargs("t_oh=%f", sdram.t_oh) &&
         $value$plusargs("t_init=%f", sdram.t_init);
    check(ok, "SDRAM part figures missing");
    sdram.figures = ok;

    write_request = 1'b0;
    read_request = 1'b0;
    write_slot = '0;
    read_slot = '0;
    read_records = 3'd1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    wait (ready);
    repeat (10) @(negedge clk);

    for (int g = 0; g < GROUPS; g++) begin
      bases[g] = {20'(g * 20'h1_2345) & 20'hF_FFE0} | 20'((g * 5) % 29);
      for (int r = 0; r < 4; r++) write_record(bases[g] + 20'(r));
    end

    for (int i = 0; i < 64; i++) begin
      int group, offset;
      group = $urandom_range(GROUPS - 1);
      offset = $urandom_range(3);
      if (i % 8 == 0) write_record(bases[group] + 20'(offset));
      read_run(bases[group] + 20'(offset), $urandom_range(1, 4 - offset), i % 4 == 2, bases[(group + 1) % GROUPS]);
    end

    repeat (50) @(negedge clk);
    sdram.final_check();
    errors += int'(sdram.violations);
    $display("pads_tb: %0d records written, %0d reads, %0d words, %0d refreshes, SDRAM clock %.1f ns behind",
             written, read_runs, read_words, sdram.refreshes, phase_ns);
    $display("pads_tb: DQ turned round from SDRAM to FPGA in %.1f ns at least", turnaround);
    check(turnaround < 1e8, "no write followed a read");
    $display("pads_tb: %s (%0d checks, %0d errors, %0d SDRAM violations)", errors == 0 ? "PASS" : "FAIL",
             checks, errors, sdram.violations);
    if (errors != 0) $fatal(1, "pads_tb failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("  ERROR: time limit");
    $fatal(1, "pads_tb: FAIL (time limit)");
  end

endmodule
