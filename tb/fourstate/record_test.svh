// Pin record for the four-state replay, included into the top-level testbench

  // Input pins, one line at every change: time in ps, gates, RXD and RX_CTL with RXC
  int record_file = 0, expect_file = 0;
  initial begin
    string path;
    if ($value$plusargs("record=%s", path)) record_file = $fopen(path, "w");
    if ($value$plusargs("expect=%s", path)) expect_file = $fopen(path, "w");
  end

  function automatic longint record_ps();
    return longint'($realtime * 1000.0);
  endfunction

  always @(gate or rgmii_rxd or rgmii_rx_ctl or rgmii_rxc)
    if (record_file != 0) $fwrite(record_file, "%0d %h %h %b%b\n", record_ps(), gate, rgmii_rxd, rgmii_rx_ctl, rgmii_rxc);

  // Output events the replay must repeat: time in ps, kind, index and value.
  // Kind 0 is a safe or fallback DAC write, 1 a DAC write the model checks,
  // and 2 an SDRAM WRITE command with its bank and column.
  for (genvar b = 0; b < 4; b++) begin : g_expect_dac
    for (genvar i = 0; i < 3; i++) begin : g_wrt
      always @(posedge dac_wrt[b][i]) if (expect_file != 0) begin
        bit safe;
        safe = dut.fallback || $realtime - fallback_seen < 100 || dut.safe_state;
        $fwrite(expect_file, "%0d %0d %0d %0d\n", record_ps(), safe ? 0 : 1, 3 * b + i, dac_data[b]);
      end
    end
  end

  always @(posedge sdram_clk)
    if (expect_file != 0 && sdram_cke && !sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b100)
      $fwrite(expect_file, "%0d 2 %0d %0d\n", record_ps(), sdram_ba, sdram_a);

  // The last line carries the end of the run, which is where the replay stops
  final begin
    if (record_file != 0) begin
      $fwrite(record_file, "%0d %h %h %b%b\n", record_ps(), gate, rgmii_rxd, rgmii_rx_ctl, rgmii_rxc);
      $fclose(record_file);
    end
    if (expect_file != 0) $fclose(expect_file);
  end

  // Core 0 loaded with the forced converter and run on its gate stimulus,
  // DAC channels 0 to 5 on it, and the capture streaming once the SDRAM is ready
  task automatic fourstate_run();
    string image0;
    int status;
    if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
    load_core(0, image0, 0);
    dac_setup(0, 0, 6);
    host_write('h100000, 1);
    host_wait(200_000);
    stim_run = 1;
    $display("  %0.1f ns: core 0 running", $realtime);

    for (int polls = 0; polls < 40; polls++) begin
      capture_status(status);
      if (status & 'h10) break;
      #10_000;
    end
    if ((status & 'h10) == 0) tb_fail("SDRAM not ready 400 us after the solver reset");
    for (int i = 0; i < 16; i++) host_write(CAP_BASE + 4 * i, i < 8 ? i : 32 + i);
    host_write(CAP_MODE, 0);
    host_write(CAP_CONTROL, 1);
    host_wait(200_000);
    $display("  %0.1f ns: capture streaming", $realtime);

    steps(run_steps);
    host_read('h100004, 1);
    host_wait(200_000);
    if ((host_read_word(0) & 3) != 1) tb_fail($sformatf("core 0 STATUS %08x after the run", host_read_word(0)));
    capture_status(status);
    if ((status & 'h31) != 'h11) tb_fail($sformatf("capture STATUS %08x after the run", status));
  endtask

  task automatic extra_test(input string name, output bit known);
    known = name == "fourstate";
    if (known) fourstate_run();
  endtask
