// Top-level testbench: PHY, host, SDRAM, gates and DAC monitor around kinglet_top
`timescale 1ns / 1ps
module top_tb;

  import "DPI-C" function int tb_model_create();
  import "DPI-C" function int tb_errors();
  import "DPI-C" function void tb_fail(input string message);
  import "DPI-C" function int tb_load_image(input int core, input string path, input int gate_shift);
  import "DPI-C" function void tb_report();
  import "DPI-C" function void tb_coverage_write();
  import "DPI-C" function void host_open(input int session, input int first_sequence);
  import "DPI-C" function void host_stale_write(input int session, input int address, input int data);
  import "DPI-C" function void host_expect_status(input int status);
  import "DPI-C" function void host_set_timeout(input real ns);
  import "DPI-C" function int host_duplicate();
  import "DPI-C" function int tb_bus_writes();
  import "DPI-C" function longint tb_dac_checked();
  import "DPI-C" function void host_write_block(input int core, input int address, input int count);
  import "DPI-C" function int tb_row_word(input int core, input int kind);
  import "DPI-C" function int host_rewrite_word(input int core, input int word, input int how);
  import "DPI-C" function void trip_observed(input int trips);
  import "DPI-C" function void model_conditions(input int causes);
  import "DPI-C" function void host_write(input int address, input int data);
  import "DPI-C" function void host_read(input int address, input int count);
  import "DPI-C" function int host_write_image(input int core, input int max_words);
  import "DPI-C" function int host_idle();
  import "DPI-C" function int host_next_frame(input real now_ns);
  import "DPI-C" function int host_frame_byte(input int i);
  import "DPI-C" function int host_resends();
  import "DPI-C" function int host_replies();
  import "DPI-C" function int host_boot_count();
  import "DPI-C" function void host_cut_frames(input int allowed);
  import "DPI-C" function int host_read_word(input int i);
  import "DPI-C" function void host_rx_byte(input int b);
  import "DPI-C" function void host_rx_end();
  import "DPI-C" function void bus_access(input int write, input int address, input int data, input int rdata, input int error);
  import "DPI-C" function void model_step(input longint gates);
  import "DPI-C" function void core_read_taken(input int core);
  import "DPI-C" function void core_write_taken(input int core, input int address, input int data,
                                                input int at_step_start);
  import "DPI-C" function void core_step_done(input int core);
  import "DPI-C" function int core_control_reset();
  import "DPI-C" function void dac_observed(input int channel, input int code);
  import "DPI-C" function int dac_owed();
  import "DPI-C" function void dac_safe_observed(input int channel, input int code);
  import "DPI-C" function void dac_safe_state_observed(input int channel, input int code);
  import "DPI-C" function void dac_forget();
  import "DPI-C" function int host_resend_now(input real now_ns);
  import "DPI-C" function int host_last_status();
  import "DPI-C" function void host_digest_start();
  import "DPI-C" function longint host_digest();
  import "DPI-C" function int host_nonzero_words();
  import "DPI-C" function string host_nonzero_list();
  import "DPI-C" function void host_readout(input longint first, input int count);
  import "DPI-C" function int host_readout_left();
  import "DPI-C" function longint host_readout_frames();
  import "DPI-C" function int host_readout_flagged(input int flags);
  import "DPI-C" function void host_raw(input int opcode, input int count, input int address, input int words,
                                        input int status);
  import "DPI-C" function void tb_write_count(input longint count);
  import "DPI-C" function int tb_records();
  import "DPI-C" function void host_lose_reply();
  import "DPI-C" function int host_lost_replies();
  import "DPI-C" function longint tb_record_words_checked();
  import "DPI-C" function void host_window(input int requests);
  import "DPI-C" function int host_pending();
  import "DPI-C" function void host_reference_take(input int counter_address);
  import "DPI-C" function int host_reference_reads();
  import "DPI-C" function int host_reference_mismatches();
  import "DPI-C" function void tb_expect_refusal(input int address);
  import "DPI-C" function int tb_refusal_due();
  import "DPI-C" function int host_read_words();
  import "DPI-C" function void dac_test_observed(input int channel, input int code);
  import "DPI-C" function int dac_model_code(input int channel);
  import "DPI-C" function longint dac_channel_checked(input int channel);
  import "DPI-C" function int tb_dac_code(input int channel, input longint value);

  // Board clocks
  logic osc_25m = 0;
  always #20 osc_25m = ~osc_25m;

  // Receive clock with a slow drift of up to 100 ppm, which can be stopped
  logic rgmii_rxc = 0;
  bit   rxc_run = 1;
  real  rxc_ppm = 0, rxc_drift = 2;
  always begin
    #(4.0 * (1.0 + rxc_ppm * 1e-6));
    if (rxc_run) rgmii_rxc = ~rgmii_rxc;
  end
  always begin
    #1000;
    rxc_ppm = rxc_ppm + rxc_drift;
    if (rxc_ppm > 100 || rxc_ppm < -100) rxc_drift = -rxc_drift;
  end

  // Device
  logic [35:0]      gate = '0;
  logic [7:0]       trip;
  logic [3:0]       rgmii_rxd = '0;
  logic             rgmii_rx_ctl = 0;
  logic             rgmii_txc, rgmii_tx_ctl;
  logic [3:0]       rgmii_txd;
  logic             mdc, phy_reset_n;
  wire              mdio;
  logic [3:0][13:0] dac_data;
  logic [3:0][2:0]  dac_wrt;
  logic             sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]       sdram_ba;
  logic [12:0]      sdram_a;
  logic [3:0]       sdram_dqm;
  wire  [31:0]      sdram_dq;

  kinglet_top dut (
    .osc_25m, .gate, .trip,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .mdc, .mdio, .phy_reset_n, .phy_int_n(1'b1),
    .dac_data, .dac_wrt,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // Board between the pins and the SDRAM, with the delays of pads_tb: the pins
  // reach the part 2.5 ns late, the clock included, and read data comes back
  // 0.5 ns late. Without them the last word of every read burst has left DQ
  // before the input register samples it.
  localparam real BOARD_OUT_NS = 2.5, BOARD_IN_NS = 0.5;
  logic        board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  logic [1:0]  board_ba;
  logic [12:0] board_a;
  logic [3:0]  board_dqm;
  logic [31:0] fpga_data, fpga_release, board_data, board_release, return_data;
  logic        return_drive = 0;
  wire  [31:0] board_dq;

  for (genvar i = 0; i < 32; i++) begin : g_board_dq
    assign fpga_data[i]    = dut.sdram_pads.g_dq[i].data_pin;
    assign fpga_release[i] = dut.sdram_pads.g_dq[i].release_pin;
    assign board_dq[i]     = board_release[i] ? 1'bz : board_data[i];
  end

  always @(sdram_clk) board_clk <= #(BOARD_OUT_NS) sdram_clk;
  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm)
    {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_a, board_dqm} <= #(BOARD_OUT_NS)
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
  always @(fpga_data, fpga_release) {board_data, board_release} <= #(BOARD_OUT_NS) {fpga_data, fpga_release};
  always @(sdram.dq_enable, sdram.dq_drive) {return_drive, return_data} <= #(BOARD_IN_NS) {sdram.dq_enable, sdram.dq_drive};
  assign sdram_dq = return_drive ? return_data : 32'bz;

  sdram_model sdram (
    .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
    .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm), .dq(board_dq)
  );

  // Solver clock, seen through the hierarchy for the model and the monitors
  wire clk_solver = dut.clk_solver;

  // Model steps with the gate word the IOB register took two cycles before step_start.
  // Before them, in this order: the core accesses taken, the steps the cores
  // finished, and the steps that the first cycle of a control reset abandons.
  // A core's step is in flight from the step_start it runs to its step_done.
  logic [35:0] gate_q [3];
  longint      step_count = 0;
  realtime     sample_time [3];
  realtime     last_sample = 0;
  bit trip_check = 0;
  bit ctl_reset_seen = 1;
  realtime ctl_reset_edge = 0;
  bit [2:0] dropped = '0, in_flight = '0, flight_at_reset = '0;
  bit [2:0] out_seen = '0, cut_after_out = '0;
  always @(posedge clk_solver) begin
    for (int c = 0; c < 3; c++) if (dut.s_ack[3 + c]) begin
      if (dut.s_we[3 + c]) core_write_taken(c, int'(dut.s_addr[3 + c]), int'(dut.s_wdata[3 + c]), int'(dut.step_start));
      else core_read_taken(c);
    end
    for (int c = 0; c < 3; c++) if (dut.out_done[c]) out_seen[c] = 1;
    for (int c = 0; c < 3; c++) if (dut.step_done[c]) begin
      core_step_done(c);
      out_seen[c] = 0;
      in_flight[c] = 0;
    end
    if (dut.rst_solver_ctl && !ctl_reset_seen) begin
      dropped = 3'(core_control_reset());
      ctl_reset_edge = $realtime;
      cut_after_out = out_seen;
      flight_at_reset = in_flight;
      out_seen = '0;
      in_flight = '0;
    end
    ctl_reset_seen = dut.rst_solver_ctl;
    if (dut.step_start) begin
      if (trip_check) trip_observed(int'(trip));
      model_step(longint'(gate_q[2]));
      step_count++;
      last_sample = sample_time[2];
      in_flight = dut.rst_solver_ctl ? '0 : dut.core_running;
    end
    gate_q[2] <= gate_q[1];
    gate_q[1] <= gate_q[0];
    gate_q[0] <= gate;
    sample_time[2] <= sample_time[1];
    sample_time[1] <= sample_time[0];
    sample_time[0] <= $realtime;
  end

  // A core still in its step at the next step_start has overrun, which the model never does
  for (genvar c = 0; c < 3; c++) begin : g_overrun
    bit seen = 0;
    always @(posedge clk_solver)
      if (!seen && dut.g_core[c].core.overrun) begin
        $display("  core %0d overran its step at step %0d", c, step_count);
        seen = 1;
      end
  end

  // Clock and lock conditions the model cannot see, as STATUS cause bits
  bit mirror_conditions = 0;
  always @(dut.rx_lost or dut.pll_a_lock or dut.pll_b_lock or dut.supervisor.monitor_bad or mirror_conditions)
    if (mirror_conditions)
      model_conditions((int'(dut.rx_lost) << 9) | (int'(!dut.pll_a_lock) << 10) | (int'(!dut.pll_b_lock) << 11) |
                       (int'(dut.supervisor.monitor_bad) << 13));

  // Register bus accesses go to the model in bus order
  always @(posedge clk_solver)
    if (dut.m_ack) bus_access(int'(dut.m_we), int'(dut.m_addr), int'(dut.m_wdata), int'(dut.m_rdata), int'(dut.m_err));

  // DAC monitor. A write up to two osc cycles after the fallback ends still
  // comes from the osc-domain writer, through the output registers.
  bit      dac_check = 1, dac_test_checked = 0;
  realtime fallback_seen = 0;
  always @(dut.fallback or posedge osc_25m) if (dut.fallback) fallback_seen = $realtime;
  realtime dac_last [12], dac_first [12];
  realtime dac_mark = 0;
  int      dac_code [12], dac_model [12], dac_previous [12], dac_previous_model [12];

  // First write of every channel after watch_from, with the model's code for it
  realtime watch_from = 0;
  realtime watch_at [12];
  int      watch_code [12], watch_model [12];
  for (genvar b = 0; b < 4; b++) begin : g_dac
    for (genvar i = 0; i < 3; i++) begin : g_wrt
      always @(posedge dac_wrt[b][i]) begin
        dac_previous[3 * b + i] = dac_code[3 * b + i];
        dac_previous_model[3 * b + i] = dac_model[3 * b + i];
        dac_model[3 * b + i] = -1;
        dac_code[3 * b + i] = int'(dac_data[b]);
        dac_last[3 * b + i] = $realtime;
        if (dac_mark > 0 && dac_first[3 * b + i] == 0 && dac_code[3 * b + i] == 1000 + 3 * b + i)
          dac_first[3 * b + i] = $realtime;
        if (step_count == 0 && $test$plusargs("trace")) $display("  %0t dac %0d fallback %b seen %0t rst %b", $realtime, 3 * b + i, dut.fallback, fallback_seen, dut.rst_solver_ctl);
        if (!dac_check) ;
        else if (dac_test_checked) dac_test_observed(3 * b + i, int'(dac_data[b]));
        else if (dut.fallback || $realtime - fallback_seen < 100) dac_safe_observed(3 * b + i, int'(dac_data[b]));
        else if (dut.safe_state) dac_safe_state_observed(3 * b + i, int'(dac_data[b]));
        else begin
          dac_observed(3 * b + i, int'(dac_data[b]));
          dac_model[3 * b + i] = dac_model_code(3 * b + i);
        end
        if (watch_from > 0 && watch_at[3 * b + i] == 0) begin
          watch_at[3 * b + i] = $realtime;
          watch_code[3 * b + i] = dac_code[3 * b + i];
          watch_model[3 * b + i] = dac_model[3 * b + i];
        end
      end
    end
  end

  // Safe-code window: every DAC write must carry the code in safe_expect
  bit      safe_window = 0;
  int      safe_expect [12];
  int      safe_writes [12], safe_wrong [12], safe_wrong_code [12];
  realtime safe_wrong_at [12];
  for (genvar b = 0; b < 4; b++) begin : g_safe
    for (genvar i = 0; i < 3; i++) begin : g_wrt
      always @(posedge dac_wrt[b][i]) if (safe_window) begin
        safe_writes[3 * b + i]++;
        if (int'(dac_data[b]) != safe_expect[3 * b + i]) begin
          if (safe_wrong[3 * b + i] == 0) begin
            safe_wrong_code[3 * b + i] = int'(dac_data[b]);
            safe_wrong_at[3 * b + i] = $realtime;
          end
          safe_wrong[3 * b + i]++;
        end
      end
    end
  end

  // Transmit monitor: low nibble and TX_EN at the rising TXC edge
  // A builder whose FIFO is aborted ends its frame with TX_ER, which a test allows only around its reset
  logic [3:0] tx_low;
  logic       tx_en = 0, tx_frame = 0;
  bit         tx_error_allowed = 0;
  int         tx_errors = 0;
  always @(posedge rgmii_txc) begin
    tx_low = rgmii_txd;
    tx_en  = rgmii_tx_ctl;
  end
  always @(negedge rgmii_txc) begin
    if (tx_en) begin
      if (rgmii_tx_ctl != tx_en) begin
        tx_errors++;
        if (!tx_error_allowed) tb_fail("TX_ER asserted in a reply frame");
      end
      host_rx_byte(int'({rgmii_txd, tx_low}));
      tx_frame = 1;
    end else if (tx_frame) begin
      host_rx_end();
      tx_frame = 0;
    end
  end

  // Receive driver: the rising-edge nibble is set after the falling edge, and so on
  task automatic send_byte(input logic [7:0] value, input bit valid);
    @(negedge rgmii_rxc);
    #1.5;
    rgmii_rxd = value[3:0];
    rgmii_rx_ctl = valid;
    @(posedge rgmii_rxc);
    #1.5;
    rgmii_rxd = value[7:4];
    rgmii_rx_ctl = valid;
  endtask

  bit phy_busy = 0;
  task automatic send_frame(input int length);
    wait (!phy_busy);
    phy_busy = 1;
    for (int i = 0; i < 7; i++) send_byte(8'h55, 1);
    send_byte(8'hD5, 1);
    for (int i = 0; i < length; i++) send_byte(8'(host_frame_byte(i)), 1);
    for (int i = 0; i < 12; i++) send_byte(8'h00, 0);
    phy_busy = 0;
  endtask

  // Host: sends the next request or a repeat after a timeout
  bit host_run = 1;
  always begin
    int length;
    #100;
    if (host_run) begin
      length = host_next_frame($realtime);
      if (length > 0) send_frame(length);
    end
  end

  task automatic send_duplicate();
    int length;
    length = host_duplicate();
    if (length > 0) send_frame(length);
  endtask

  bit host_replies_changed = 0;
  int replies_seen = 0;
  always #200 if (host_replies() != replies_seen) begin
    replies_seen = host_replies();
    host_replies_changed = !host_replies_changed;
  end

  task automatic host_wait(input realtime limit);
    realtime start;
    start = $realtime;
    while (!host_idle() && $realtime - start < limit) #500;
    if (!host_idle()) tb_fail("host requests not answered in time");
  endtask

  task automatic steps(input int count);
    repeat (count * 90) @(posedge clk_solver);
  endtask

  // Gate stimulus: lines "cycle gates", each edge moved by a random fraction of a cycle
  int          stim_file = 0;
  bit          stim_run = 0;
  realtime     stim_start;
  initial begin
    string path;
    if ($value$plusargs("stim=%s", path)) stim_file = $fopen(path, "r");
  end
  always @(posedge stim_run) begin
    longint cycle;
    logic [35:0] word;
    stim_start = $realtime;
    while (stim_file != 0 && $fscanf(stim_file, "%d %h", cycle, word) == 2) begin
      realtime at;
      at = stim_start + (real'(cycle) + $urandom_range(1, 999) / 1000.0) * 10.6666667;
      if (at > $realtime) #(at - $realtime);
      gate = word;
    end
  end

  // Start of the last safe-code transfer and end of the last request frame
  realtime mirror_rise = 0, frame_end = 0;
  always @(posedge dut.safe_mirror.request) mirror_rise = $realtime;
  always @(negedge phy_busy) frame_end = $realtime;

  // Register addresses
  localparam int SYS_CONTROL = 'h00000C, SYS_STATUS = 'h000010, SYS_HEARTBEAT_STEPS = 'h000018;
  localparam int DAC_BASE = 'h020000, TRIP_BASE = 'h020400;
  localparam int OP_READ_CODE = 2;

  function automatic int operand(input real x);
    int e;
    real m;
    if (x == 0) return 0;
    m = x < 0 ? -x : x;
    e = 127;
    while (m >= 2.0) begin m = m / 2; e++; end
    while (m < 1.0) begin m = m * 2; e--; end
    return ((x < 0) << 25) | (e << 17) | (int'(m * 131072.0) - 131072);
  endfunction

  // A value word: sign, exponent and 35 fraction bits
  function automatic longint value_word(input real x);
    int e;
    real m;
    if (x == 0) return 0;
    m = x < 0 ? -x : x;
    e = 127;
    while (m >= 2.0) begin m = m / 2; e++; end
    while (m < 1.0) begin m = m * 2; e--; end
    return (longint'(x < 0) << 43) | (longint'(e) << 35) | (longint'(m * 34359738368.0) - 64'd34359738368);
  endfunction

  task automatic dac_setup(input int core, input int first_channel, input int channels);
    for (int ch = first_channel; ch < first_channel + channels; ch++) begin
      host_write(DAC_BASE + 'h20 * ch + 'h0, (core << 6) | (ch % 4 == 3 ? 16 : ch % 4));
      host_write(DAC_BASE + 'h20 * ch + 'h4, operand(64.0));
      host_write(DAC_BASE + 'h20 * ch + 'h8, operand(8192.0));
      host_write(DAC_BASE + 'h20 * ch + 'hC, 1000 + ch);
    end
  endtask

  // Fault injections: row kind of the word (0 for G word 0), and 1 parity or 2 exponent 255
  int fault_cases [3][2] = '{'{1, 1}, '{0, 1}, '{0, 2}};

  // SDRAM part figures of the capture page, in ns
  task automatic sdram_figures();
    bit ok;
    ok = $value$plusargs("t_rcd=%f", sdram.t_rcd) && $value$plusargs("t_rp=%f", sdram.t_rp) &&
         $value$plusargs("t_ras=%f", sdram.t_ras) && $value$plusargs("t_rc=%f", sdram.t_rc) &&
         $value$plusargs("t_wr=%f", sdram.t_wr) && $value$plusargs("t_rfc=%f", sdram.t_rfc) &&
         $value$plusargs("t_mrd=%f", sdram.t_mrd) && $value$plusargs("t_refi=%f", sdram.t_refi) &&
         $value$plusargs("t_ac=%f", sdram.t_ac) && $value$plusargs("t_oh=%f", sdram.t_oh) &&
         $value$plusargs("t_init=%f", sdram.t_init);
    if (!ok) tb_fail("SDRAM part figures missing, so the SDRAM timing is not checked");
    sdram.figures = ok;
  endtask

  // Lock loss monitors: solver control reset times, trips, running cores
  realtime lock_lost = 0, ctl_reset_on = 0, ctl_reset_off = 0, trips_high = 0;
  bit      lock_watch = 0, halt_watch = 0;
  int      halt_breaks = 0;
  always @(dut.rst_solver_ctl) if (lock_watch) begin
    if (dut.rst_solver_ctl && ctl_reset_on == 0) ctl_reset_on = $realtime;
    if (!dut.rst_solver_ctl && ctl_reset_on > 0 && ctl_reset_off == 0) ctl_reset_off = $realtime;
  end
  always @(trip) if (lock_watch && lock_lost > 0 && trips_high == 0 && trip == 8'hFF) trips_high = $realtime;
  always @(posedge clk_solver) if (halt_watch && dut.core_running != '0) begin
    if (halt_breaks == 0) tb_fail($sformatf("core running %b before the host resumed it", dut.core_running));
    halt_breaks++;
  end

  // Cycles of out_done and step_done of every core in one step, counted from
  // step_start, and the solver clock period over that step
  task automatic step_windows(output int out_at [3], output int done_at [3], output realtime period);
    realtime start;
    out_at = '{default: -1};
    done_at = '{default: -1};
    @(posedge clk_solver iff dut.step_start);
    start = $realtime;
    for (int cycle = 1; cycle < 90; cycle++) begin
      @(posedge clk_solver);
      for (int c = 0; c < 3; c++) begin
        if (dut.out_done[c] && out_at[c] < 0) out_at[c] = cycle;
        if (dut.step_done[c] && done_at[c] < 0) done_at[c] = cycle;
      end
    end
    @(posedge clk_solver);
    if (!dut.step_start) tb_fail("no step_start 90 cycles after the one before");
    period = ($realtime - start) / 90;
  endtask

  // Cores that a control reset in this cycle finds between out_done and step_done
  function automatic bit [2:0] cut_cores(input int out_at [3], input int done_at [3], input int cycle);
    bit [2:0] cut;
    for (int c = 0; c < 3; c++) cut[c] = out_at[c] >= 0 && out_at[c] <= cycle && cycle < done_at[c];
    return cut;
  endfunction

  realtime osc_rise = 0, osc_period = 40;
  always @(posedge osc_25m) begin
    if (osc_rise > 0) osc_period = $realtime - osc_rise;
    osc_rise = $realtime;
  end

  // A lock loss just after an osc edge reaches the control reset on the fourth
  // osc edge after it: two synchronizer stages, the trust flag and the hold
  // register. The plan is made at the step_start of the step to cut. Every osc
  // edge of the step is a candidate, and the one whose reset lands in the most
  // windows, farthest from their ends, is taken. A reset that would land within
  // 0.05 cycles before a solver edge is left out, since either cycle could see it.
  localparam int LOSS_OSC_EDGES = 4;

  task automatic loss_plan(input int out_at [3], input int done_at [3], input realtime period,
                           output realtime loss_at, output int cycle, output bit [2:0] cores);
    realtime start;
    int best, wanted;
    start = $realtime;
    best = -1;
    if (!$value$plusargs("cut_cycle=%d", wanted)) wanted = -1;
    loss_at = 0;
    cycle = -1;
    cores = '0;
    for (int n = 1; osc_rise + n * osc_period < start + 90 * period; n++) begin
      realtime candidate;
      real position;
      int landing, margin, score;
      bit [2:0] cut;
      candidate = osc_rise + n * osc_period;
      position = (candidate + LOSS_OSC_EDGES * osc_period - start) / period;
      landing = int'($ceil(position));
      if (landing - position < 0.05 || landing >= 90) continue;
      cut = cut_cores(out_at, done_at, landing);
      margin = 90;
      for (int c = 0; c < 3; c++)
        if (cut[c]) begin
          if (landing - out_at[c] < margin) margin = landing - out_at[c];
          if (done_at[c] - 1 - landing < margin) margin = done_at[c] - 1 - landing;
        end
      score = 100 * $countones(cut) + margin;

      // A diagnostic run may ask for another cycle
      if (wanted >= 0) score = 1000 - (landing > wanted ? landing - wanted : wanted - landing);
      if (score > best) begin
        best = score;
        loss_at = candidate;
        cycle = landing;
        cores = cut;
      end
    end
  endtask

  // Rising edges of the resets of solver control, solver configuration, sdram, eth_tx and eth_rx
  int reset_edges [5] = '{default: 0};
  always @(posedge dut.rst_solver_ctl) reset_edges[0]++;
  always @(posedge dut.rst_solver_cfg) reset_edges[1]++;
  always @(posedge dut.rst_sdram) reset_edges[2]++;
  always @(posedge dut.rst_eth_tx) reset_edges[3]++;
  always @(posedge dut.rst_eth_rx) reset_edges[4]++;

  // Clears that the osc side takes from the cause clear toggle
  int cause_clears = 0;
  always @(posedge dut.clk_osc) if (dut.supervisor.clear_level != dut.supervisor.clear_last) cause_clears++;

  task automatic resets_check(input string cause, input int earlier [5], input bit [4:0] must, input bit [4:0] may);
    string names [5] = '{"solver control", "solver configuration", "sdram", "eth_tx", "eth_rx"};
    for (int d = 0; d < 5; d++) begin
      if (must[d] && reset_edges[d] == earlier[d]) tb_fail($sformatf("%s did not reset %s", cause, names[d]));
      if (!may[d] && reset_edges[d] != earlier[d]) tb_fail($sformatf("%s also reset %s", cause, names[d]));
    end
  endtask

  // After a solver control reset, the first request reaches the receiver as the eth_rx reset
  // that comes with it ends: the outstanding one repeated, or else a read of ID. Either finds the
  // session gone.
  task automatic first_request_after();
    int length;
    wait (dut.rst_solver_ctl === 1'b0);
    if (dut.rst_eth_rx !== 1'b1) tb_fail("eth_rx out of reset before the first request after the solver reset");
    else @(negedge dut.rst_eth_rx);
    length = host_resend_now($realtime);
    if (length > 0) send_frame(length);
    else begin
      host_read('h000000, 1);
      host_expect_status(-1);
      send_now();
    end
    host_wait(200_000);
    if (host_last_status() != 3)
      tb_fail($sformatf("first request after the solver control reset answered with status %0d, not 3", host_last_status()));
  endtask

  // The next queued request goes out now instead of at the host's next poll
  task automatic send_now();
    int length;
    length = host_next_frame($realtime);
    if (length > 0) send_frame(length);
  endtask

  // Start of the step in which core 0 last reported a fault with step_done
  realtime step_began = 0, fault_step_began = 0;
  int steps_to_fault = 0;
  always @(posedge clk_solver) begin
    if (dut.step_done[0] && fault_step_began == 0) steps_to_fault++;
    if (dut.step_done[0] && dut.step_fault[0]) fault_step_began = step_began;
    if (dut.step_start) step_began = $realtime;
  end

  // Last j00 that core 0 presented on its stream, and the last run command of core 0 on the bus
  logic [43:0] history_value = '0;
  realtime     history_at = 0, run_at = 0;
  always @(posedge clk_solver) begin
    if (dut.res_valid[0][1] && dut.res_index[0][1] == 6'd32) begin
      history_value = dut.res_value[0][1];
      history_at = $realtime;
    end
    if (dut.m_ack && dut.m_we && dut.m_addr == 24'h100000 && dut.m_wdata[0]) run_at = $realtime;
  end

  // Cycle of the step in which core 0 last acknowledged a bus access, and the model's capture records then
  int      step_cycle = 0, core_ack_cycle = -1, core_ack_records = 0;
  realtime core_ack_at = 0;
  always @(posedge clk_solver) begin
    step_cycle = dut.step_start ? 0 : step_cycle + 1;
    if (dut.s_ack[3]) begin
      core_ack_at = $realtime;
      core_ack_cycle = step_cycle;
      core_ack_records = tb_records();
    end
  end

  // A CTRL write to core 0 sent so that the core acknowledges it near a chosen cycle of the step.
  // The time from the start of a frame to the acknowledge is measured on a CONFIG read just before.
  task automatic core_ctrl_at(input int data, input int cycle);
    realtime sent, latency, first, period, delay;
    host_wait(200_000);
    host_run = 0;
    host_read('h100010, 1);
    sent = $realtime;
    send_now();
    host_wait(200_000);
    latency = core_ack_at - sent;
    @(posedge clk_solver iff dut.step_start);
    first = $realtime;
    @(posedge clk_solver iff dut.step_start);
    period = ($realtime - first) / 90;
    delay = cycle * period - latency;
    while (delay < 0) delay += 90 * period;
    #(delay);
    host_write('h100000, data);
    send_now();
    host_wait(200_000);
    host_run = 1;
    $display("  CTRL %0d to core 0 aimed at cycle %0d of the step, acknowledged in cycle %0d (%.0f ns from the frame)", data,
             cycle, core_ack_cycle, latency);
    if (core_ack_cycle < cycle - 10 || core_ack_cycle > cycle + 10)
      tb_fail($sformatf("CTRL %0d to core 0 acknowledged in cycle %0d of the step, aimed at %0d", data, core_ack_cycle, cycle));
  endtask

  // A resume of one core, answered with the status given
  task automatic resume_expect(input int core, input int status);
    host_write('h100000 * (core + 1), 1);
    host_expect_status(status);
    host_wait(200_000);
  endtask

  // W, J, Y and STATE of a core as one digest, each word compared with the model as it is read
  task automatic state_digest(input int core, output longint digest);
    host_digest_start();
    host_read('h100000 * (core + 1) + 'h1600, 145);
    host_wait(200_000);
    digest = host_digest();
  endtask

  // Tests
  string test = "load";
  int    run_steps = 300;
  realtime limit_ns = 5e6;

  task automatic bring_up();
    realtime start;
    start = $realtime;
    while ((dut.rst_solver_ctl !== 1'b0 || dut.rst_eth_tx !== 1'b0) && $realtime - start < 1e6) #1000;
    if (dut.rst_solver_ctl !== 1'b0 || dut.rst_eth_tx !== 1'b0) begin
      tb_fail("solver or eth_tx domain still in reset 1 ms after power-on");
      $display("  PLL locks %b %b, solver clock edges in the last window %0d", dut.pll_a_lock, dut.pll_b_lock,
               dut.supervisor.edge_count);
      tb_coverage_write();
      $fatal(1, "top_tb %s: FAIL (no clocks)", test);
    end
    repeat (50) @(posedge clk_solver);
    $display("  %0t ns: solver out of reset", $realtime);
    host_open(32'h5E55_0001, 'h1000);
    host_write(SYS_HEARTBEAT_STEPS, 0);
    host_write(SYS_CONTROL, 2);
    host_wait(200_000);
    $display("  %0t ns: session open, %0d replies", $realtime, host_replies());
    mirror_conditions = 1;
  endtask

  // Forced converter in every core, or another image in core 2, gate lines moved up by six per core
  task automatic load_all(input string image, input bit run = 1, input string image_last = "");
    for (int c = 0; c < 3; c++) load_core(c, c == 2 && image_last != "" ? image_last : image, 6 * c);
    for (int c = 0; c < 3; c++) dac_setup(c, 4 * c, 4);
    for (int t = 0; t < 3; t++) host_write(TRIP_BASE + 'h10 * t, 1 | (2 << t));
    if (run) run_cores();
    host_wait(200_000);
  endtask

  task automatic run_cores();
    for (int c = 0; c < 3; c++) host_write('h100000 * (c + 1), 1);
  endtask

  // Every readable register of the cores, the DAC channels and the trips, without the DAC codes.
  // ROW reads of running cores must be refused.
  task automatic read_back(input bit running = 0);
    for (int ch = 0; ch < 12; ch++) host_read(DAC_BASE + 'h20 * ch, 4);
    host_read(TRIP_BASE, 32);
    for (int c = 0; c < 3; c++) begin
      int base;
      base = 'h100000 * (c + 1);
      host_read(base + 'h4, 4);
      host_read(base + 'h1000, 32);
      host_read(base + 'h1200, 16);
      host_read(base + 'h1300, 64);
      host_read(base + 'h1400, 81);
      host_read(base + 'h1580, 16);
      host_read(base + 'h1600, 145);
      host_read(base + 'h2000, 256);
      if (running) host_expect_status(1);
      host_read(base + 'h2400, 256);
      if (running) host_expect_status(1);
    end
    host_wait(limit_ns);
  endtask

  // Initial interface unknowns and history terms of a halted core, made nonzero and loaded
  task automatic load_initial_values(input int core);
    int base;
    base = 'h100000 * (core + 1);
    for (int i = 0; i < 4; i++) begin
      host_write(base + 'h1400 + 8 * i, 'h1234_5600 + i);
      host_write(base + 'h1404 + 8 * i, 'h3F8 + core);
    end
    for (int i = 0; i < 32; i += 3) begin
      host_write(base + 'h1440 + 8 * i, 'h0ABC_0000 + 16 * i);
      host_write(base + 'h1444 + 8 * i, 'hBF0 + i);
    end
    host_write(base, 8);
  endtask

  task automatic crc_scan(input int core, output int crc);
    int polls;
    host_write('h100000 * (core + 1), 16);
    host_wait(200_000);
    polls = 0;
    do begin
      #5000;
      host_read('h100000 * (core + 1) + 4, 1);
      host_wait(200_000);
      polls++;
    end while ((host_read_word(0) & 4) != 0 && polls < 200);
    if (polls >= 200) tb_fail("CRC scan still busy after 1 ms");
    host_read('h100000 * (core + 1) + 8, 1);
    host_wait(200_000);
    crc = host_read_word(0);
  endtask

  // Capture registers
  localparam int CAP_BASE = 'h030000, CAP_CONTROL = 'h030040, CAP_MODE = 'h030044, CAP_LEVEL = 'h030048;
  localparam int CAP_PRE = 'h03004C, CAP_POST = 'h030050, CAP_STATUS = 'h030054, CAP_DROPPED = 'h030058;
  localparam int CAP_WRITE_COUNT = 'h030060, CAP_TRIGGER = 'h030068, CAP_RECORD_COUNT = 'h030070;

  // A 48-bit count, low half first so that the high half is latched with it
  task automatic read_count(input int address, output longint count);
    host_read(address, 2);
    host_wait(200_000);
    count = {longint'(host_read_word(1)), 32'(host_read_word(0))};
  endtask

  task automatic capture_status(output int status);
    host_read(CAP_STATUS, 1);
    host_wait(200_000);
    status = host_read_word(0);
  endtask

  task automatic readout(input longint first, input int count);
    realtime start;
    longint frames;
    frames = host_readout_frames();
    host_readout(first, count);
    host_wait(200_000);
    start = $realtime;
    while (host_readout_left() > 0 && $realtime - start < 500_000) #1000;
    if (host_readout_left() > 0)
      tb_fail($sformatf("%0d readout frames from record %0d missing", host_readout_left(), first));
    $display("  readout of %0d records from %0d: %0d frames", count, first, host_readout_frames() - frames);
  endtask

  // Every DAC channel written with its safe code since the event, and every trip high
  task automatic safe_outputs_check(input realtime since, input string event_name);
    int unsafe;
    realtime last;
    unsafe = 0;
    last = 0;
    for (int ch = 0; ch < 12; ch++) begin
      if (dac_first[ch] == 0 || dac_code[ch] != 1000 + ch) begin
        tb_fail($sformatf("DAC channel %0d not at its safe code 1.92 us after %s", ch, event_name));
        unsafe++;
      end
      else if (dac_first[ch] - since > last) last = dac_first[ch] - since;
    end
    dac_mark = 0;
    if (trip !== 8'hFF) tb_fail($sformatf("trip lines %02x 1.92 us after %s", trip, event_name));
    $display("  %s at %.1f ns; 1.92 us later trips %02x, %0d channels not at their safe code, the last reached it after %.0f ns",
             event_name, since, trip, unsafe, last);
  endtask

  // Worst gate-edge phase: an edge just after the sample edge waits a whole step
  task automatic gate_phase(input int rounds);
    real worst [3];
    for (int c = 0; c < 3; c++) worst[c] = 0;
    for (int r = 0; r < rounds; r++) begin
      int c;
      realtime edge_time, capture, last;
      longint capture_step;
      c = r % 3;
      @(posedge clk_solver iff dut.step_start);
      repeat (87) @(posedge clk_solver);
      #0.2;
      gate[6 * c] = !gate[6 * c];
      edge_time = $realtime;
      capture_step = step_count + 2;
      wait (step_count == capture_step);
      capture = $realtime;
      repeat (95) @(posedge clk_solver);
      last = 0;
      for (int ch = 4 * c; ch < 4 * c + 4; ch++)
        if (dac_last[ch] > capture && dac_last[ch] > last) last = dac_last[ch];
      if (last == 0) tb_fail("no DAC write of the core in the step that took the edge");
      else if ((last - edge_time) / 10.6666667 > worst[c]) worst[c] = (last - edge_time) / 10.6666667;
    end
    for (int c = 0; c < 3; c++) begin
      $display("  core %0d: worst gate edge to DAC write %.1f cycles (limit 180)", c, worst[c]);
      if (worst[c] > 180.0 || worst[c] == 0) tb_fail("gate edge to DAC beyond 180 cycles");
    end
  endtask

  task automatic load_core(input int core, input string image, input int gate_shift);
    int writes, requests;
    writes = tb_load_image(core, image, gate_shift);
    if (writes <= 0) begin
      tb_fail({"cannot load image ", image});
      return;
    end
    requests = host_write_image(core, 255);
    $display("  core %0d: %s, %0d writes in %0d requests", core, image, writes, requests);
    host_wait(limit_ns);
  endtask

  // Initial state of core 0 for the load tests. Channels 6 to 8 are on j00, on j01, which no row of
  // the sine image computes, and on j37 of a disabled lane. The history terms in load_terms get new
  // values at every load and the capture takes them, together with w0 to w3, whose W_INIT words are
  // all nonzero, so that the load must present zero for w1 to w3.
  localparam int LOAD_CHANNELS = 3;
  int     load_entry [LOAD_CHANNELS] = '{0, 1, 31};
  int     load_terms [10] = '{0, 1, 7, 8, 11, 16, 22, 24, 28, 31};
  longint loaded [32], before_load [LOAD_CHANNELS];
  int     load_record = 0;

  function automatic real initial_term(input int round, input int entry);
    real magnitude;
    magnitude = 0.5 + 0.375 * ((round * 7 + entry * 3) % 8);
    return (round + entry) % 2 == 0 ? magnitude : -magnitude;
  endfunction

  // The trips are left out of the step of the load, which the model has already compared
  // before it took the CTRL write
  task automatic history_load(input int round, input real j00, input real w0);
    for (int i = 1; i < LOAD_CHANNELS; i++) before_load[i] = loaded[load_entry[i]];
    foreach (load_terms[i]) begin
      int e;
      e = load_terms[i];
      loaded[e] = value_word(e == 0 ? j00 : initial_term(round, e));
      host_write('h101440 + 8 * e, int'(loaded[e][31:0]));
      host_write('h101444 + 8 * e, int'(loaded[e][43:32]));
    end
    for (int c = 0; c < 4; c++) begin
      longint word;
      word = value_word(c == 0 ? w0 : 1.25 + c);
      host_write('h101400 + 8 * c, int'(word[31:0]));
      host_write('h101404 + 8 * c, int'(word[43:32]));
    end
    host_wait(200_000);
    before_load[0] = longint'(history_value);
    trip_check = 0;
    core_ctrl_at(8, 30);
    load_record = core_ack_records - 1;
    steps(2);
    trip_check = 1;
  endtask

  // First write of channels 6 to 8 since watch_from, against the model and the code of the loaded
  // value, or the safe code for a step that faulted at out_done
  task automatic load_writes_check(input string after, input bit safe);
    for (int i = 0; i < LOAD_CHANNELS; i++) begin
      int ch, want, stale, zero;
      ch = 6 + i;
      want = safe ? 555 + i : tb_dac_code(ch, loaded[load_entry[i]]);
      stale = tb_dac_code(ch, before_load[i]);
      zero = tb_dac_code(ch, 0);
      $display("  first write of channel %0d %s: code %0d, model %0d; the loaded value gives %0d, the value before the load %0d",
               ch, after, watch_code[ch], watch_model[ch], tb_dac_code(ch, loaded[load_entry[i]]), stale);
      if (watch_at[ch] == 0) tb_fail($sformatf("channel %0d not written %s", ch, after));
      else if (watch_model[ch] < 0)
        tb_fail($sformatf("the first write of channel %0d %s was not compared with the model", ch, after));
      else begin
        if (watch_code[ch] != watch_model[ch])
          tb_fail($sformatf("DAC channel %0d wrote %0d %s, model %0d", ch, watch_code[ch], after, watch_model[ch]));
        if (watch_model[ch] != want)
          tb_fail($sformatf("model code %0d for channel %0d %s, expected %0d", watch_model[ch], ch, after, want));
      end
      if (!safe && (want == stale || want == zero))
        tb_fail($sformatf("the value loaded for channel %0d gives code %0d, as the one before the load or zero does, so the run cannot tell them apart",
                          ch, want));
    end
  endtask

  // Records first to last - 1 read back and compared with the model
  task automatic records_check(input longint first, input longint last);
    longint words;
    words = tb_record_words_checked();
    if (last - first < 16) begin
      tb_fail($sformatf("only %0d records from %0d to compare", last - first, first));
      return;
    end
    readout(first, int'((last - first) / 16 * 16));
    if ((last - first) % 16 != 0) readout(last - 16, 16);
    if (tb_record_words_checked() - words < 16 * (last - first))
      tb_fail($sformatf("%0d record words compared from record %0d to %0d", tb_record_words_checked() - words, first,
                        last - 1));
  endtask

  // Tests of another bench, which sees every task above
`ifdef TOP_TB_TESTS
  `include `TOP_TB_TESTS
`endif

  initial begin
    string image0, image1;
    int errors;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("steps=%d", run_steps));
    if (tb_model_create() != 0) tb_fail("no model");
    sdram_figures();
    $display("top_tb: test %s", test);

    bring_up();
    case (test)
      "load": begin
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        load_core(0, image0, 0);
        if ($value$plusargs("image1=%s", image1)) load_core(1, image1, 12);
        dac_setup(0, 0, 6);
        dac_setup(1, 6, 6);
        host_write('h100000, 1);
        if (image1 != "") host_write('h200000, 1);
        host_wait(200_000);
        stim_run = 1;
        steps(run_steps);
        host_read('h100004, 1);
        host_wait(200_000);
      end
      "phase": begin
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        load_all(image0);
        trip_check = 1;
        gate_phase(12);
      end
      "fault": begin
        int word;
        if (!$value$plusargs("image1=%s", image1)) tb_fail("no +image1=");
        load_core(0, image1, 0);
        dac_setup(0, 0, 12);
        host_write(TRIP_BASE, 2);
        host_write('h100000, 1);
        host_wait(200_000);
        trip_check = 1;
        stim_run = 1;
        steps(20);
        foreach (fault_cases[k]) begin
          word = tb_row_word(0, fault_cases[k][0]);
          if (fault_cases[k][0] == 0) word = 0;
          if (word < 0) begin
            tb_fail("image has no row for the injection");
            continue;
          end
          host_write('h100000, 2);
          void'(host_rewrite_word(0, word, fault_cases[k][1]));
          host_write('h100000, 1);
          host_wait(limit_ns);
          steps(6);
          host_read('h100004, 1);
          host_wait(200_000);
          if ((host_read_word(0) & 2) == 0) tb_fail("injection raised no fault");
          void'(host_rewrite_word(0, word, 0));
          host_write('h100000, 4);
          host_write('h100000, 1);
          host_wait(limit_ns);
          steps(6);
        end
      end
      "clock_stop": begin
        realtime stop;
        int unsafe;
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        load_all(image0);
        stim_run = 1;
        steps(20);
        #($urandom_range(1, 1000) / 100.0);
        stop = $realtime;
        force dut.clk_solver = 1'b0;
        #1920;
        unsafe = 0;
        for (int ch = 0; ch < 12; ch++)
          if (dac_last[ch] < stop || dac_code[ch] != 1000 + ch) begin
            tb_fail($sformatf("DAC channel %0d not at its safe code 1.92 us after the solver clock stopped", ch));
            unsafe++;
          end
        if (trip !== 8'hFF) tb_fail($sformatf("trip lines %02x 1.92 us after the solver clock stopped", trip));
        $display("  solver clock stopped at %.1f ns; 1.92 us later trips %02x, %0d channels not at their safe code",
                 stop, trip, unsafe);
        dac_check = 0;
        dac_forget();
        release dut.clk_solver;
        steps(30);
      end
      "pll_lock", "pll_resume": begin
        int crc_before [3], crc_after [3], edges [5];
        int boot, out_at [3], done_at [3], planned_cycle, reset_cycle;
        bit [2:0] planned;
        realtime solver_period, loss_edge, cut_start;
        string image_sine;
        longint digest_before;
        realtime back;
        bit resume;
        resume = test == "pll_resume";
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        host_set_timeout(100_000);

        // A resumed core takes the sources of its new first step, which only a
        // sine source shows, so core 2 runs an image with one
        if (resume && !$value$plusargs("image_sine=%s", image_sine)) tb_fail("no +image_sine=");
        load_all(image0, 0, resume ? image_sine : "");
        if (!resume) for (int c = 0; c < 3; c++) load_initial_values(c);
        for (int c = 0; c < 3; c++) crc_scan(c, crc_before[c]);
        host_digest_start();
        read_back();
        digest_before = host_digest();
        host_read('h000000, 8);
        host_wait(200_000);
        if (resume) begin
          run_cores();
          stim_run = 1;
          host_wait(200_000);
          steps(20);
        end

        // Loss in the middle of a reply. With running cores the control reset
        // should come between out_done and step_done, when w and y of the step
        // are written and nothing is committed. The windows are measured on a
        // step before.
        if (resume) step_windows(out_at, done_at, solver_period);
        boot = host_boot_count();
        host_read('h100000 + 'h1640, 64);
        host_expect_status(-1);
        wait (tx_frame);
        if (resume) begin
          @(posedge clk_solver iff dut.step_start);
          cut_start = $realtime;
          loss_plan(out_at, done_at, solver_period, loss_edge, planned_cycle, planned);
          if (loss_edge > $realtime) #(loss_edge - $realtime + 1.0);
        end
        else #($urandom_range(100, 1500));
        host_cut_frames(1);
        tx_error_allowed = 1;
        trip_check = 0;
        edges = reset_edges;
        lock_lost = $realtime;
        lock_watch = 1;
        foreach (dac_first[ch]) dac_first[ch] = 0;
        dac_mark = lock_lost;
        dropped = '0;
        flight_at_reset = '0;
        cut_after_out = '0;
        ctl_reset_edge = 0;
        force dut.pll_a_lock = 1'b0;
        #1920;
        halt_watch = 1;
        safe_outputs_check(lock_lost, "PLL A lost lock");
        #($urandom_range(2000, 6000));
        release dut.pll_a_lock;
        back = $realtime;
        fork
          wait (ctl_reset_off != 0);
          #200_000;
        join_any
        disable fork;
        $display("  lock lost at %.1f ns for %.0f ns; trips high after %.0f ns, solver control reset after %.0f ns",
                 lock_lost, back - lock_lost, trips_high - lock_lost, ctl_reset_on - lock_lost);
        $display("  solver control reset released %.1f osc cycles after lock returned (at least 1024)",
                 (ctl_reset_off - back) / 40.0);
        if (ctl_reset_on == 0 || ctl_reset_on - lock_lost > 1920)
          tb_fail("solver control reset not asserted within 1.92 us of the lock loss");
        if (ctl_reset_off == 0) tb_fail("solver control reset still held 200 us after lock returned");
        else if (ctl_reset_off - back < 1024 * 40.0)
          tb_fail($sformatf("solver control reset released %.1f osc cycles after lock returned, fewer than 1024",
                            (ctl_reset_off - back) / 40.0));
        else if (ctl_reset_off - back > 1056 * 40.0)
          tb_fail($sformatf("solver control reset released %.1f osc cycles after lock returned, more than 1056",
                            (ctl_reset_off - back) / 40.0));
        resets_check("the PLL A lock loss", edges, 5'b00001, 5'b10001);

        // The steps abandoned are those the cores had in flight when the reset came
        $display("  steps in flight at the control reset on cores %b, past out_done on %b, dropped from the model on %b",
                 flight_at_reset, cut_after_out, dropped);
        if (dropped != flight_at_reset)
          tb_fail($sformatf("%0d steps abandoned by the control reset on cores %b, expected %0d on cores %b",
                            $countones(dropped), dropped, $countones(flight_at_reset), flight_at_reset));
        if (!resume && flight_at_reset != '0) tb_fail("halted cores had a step in flight at the control reset");
        if (resume) begin
          reset_cycle = ctl_reset_edge > 0 ? int'((ctl_reset_edge - cut_start) / solver_period) : -1;
          for (int c = 0; c < 3; c++)
            $display("  core %0d: out_done in cycle %0d and step_done in cycle %0d of the step before", c, out_at[c],
                     done_at[c]);
          $display("  control reset planned in cycle %0d to cut cores %b, came in cycle %0d", planned_cycle, planned,
                   reset_cycle);
          if (planned == '0) tb_fail("no cycle of the step lies between out_done and step_done of any core");
          if (reset_cycle != planned_cycle)
            tb_fail($sformatf("the control reset came in cycle %0d of the step, planned in cycle %0d", reset_cycle,
                              planned_cycle));
          if (cut_after_out != planned)
            tb_fail($sformatf("the control reset came between out_done and step_done on cores %b, planned on %b",
                              cut_after_out, planned));
        end

        first_request_after();
        host_cut_frames(0);
        tx_error_allowed = 0;
        if (host_boot_count() != boot + 1) tb_fail($sformatf("boot count %0d after the lock loss, was %0d",
                                                             host_boot_count(), boot));

        // Safe state held and cores halted until the host leaves and resumes
        host_open(32'h5E55_0004, 'h3000);
        host_read(SYS_STATUS, 1);
        host_wait(200_000);
        if ((host_read_word(0) & 'h10401) != 'h10401)
          tb_fail($sformatf("STATUS %08x after the lock loss, safe state, PLL A cause and lock expected", host_read_word(0)));
        host_write('h100000, 1);
        host_expect_status(1);
        host_wait(200_000);
        trip_check = 1;
        steps(10);
        if (trip !== 8'hFF) tb_fail($sformatf("trip lines %02x in the safe state after the lock loss", trip));
        for (int c = 0; c < 3; c++) crc_scan(c, crc_after[c]);
        // With the scans read the executor passes a run on, and the core must ignore it in the safe state
        resume_expect(0, 0);
        steps(3);
        host_digest_start();
        read_back();
        for (int c = 0; c < 3; c++) begin
          $display("  core %0d CRC %08x before the lock loss, %08x after", c, crc_before[c], crc_after[c]);
          if (crc_after[c] != crc_before[c]) tb_fail("table and configuration CRC changed across the lock loss");
        end
        if (!resume && host_digest() != digest_before) tb_fail("registers read back differently after the lock loss");
        host_read(DAC_BASE, 96);
        host_wait(200_000);
        for (int ch = 0; ch < 12; ch++)
          if (host_read_word(8 * ch + 3) != 1000 + ch) tb_fail($sformatf("SAFE_CODE of channel %0d reads %0d", ch,
                                                                          host_read_word(8 * ch + 3)));
        trip_check = 0;
        host_write(SYS_CONTROL, 2);
        host_read(SYS_STATUS, 1);
        host_wait(200_000);
        if ((host_read_word(0) & 'h3F01) != 0) tb_fail($sformatf("STATUS %08x after leaving the safe state", host_read_word(0)));
        steps(2);
        trip_check = 1;
        host_read('h000000, 8);
        steps(8);
        for (int c = 0; c < 3; c++) host_read('h100000 * (c + 1) + 4, 1);
        host_wait(200_000);
        halt_watch = 0;
        if (halt_breaks != 0) tb_fail("cores ran before the host resumed them");

        // Resume by command
        if (resume) begin
          longint checked;
          checked = tb_dac_checked();
          run_cores();
          host_wait(200_000);
          steps(30);
          read_back(1);
          $display("  %0d DAC writes compared after the resume", tb_dac_checked() - checked);
          if (tb_dac_checked() - checked < 12 * 20) tb_fail("fewer than 20 steps of DAC writes compared after the resume");
        end
        lock_watch = 0;
      end
      "capture": begin
        longint written, records, trigger;
        int status;

        // Streaming: every step recorded, records read back against the model, and a frame past
        // the write count flagged as not written. The capture starts once the SDRAM is ready, because
        // records that find the FIFO full before then are dropped.
        for (int polls = 0; polls < 40; polls++) begin
          capture_status(status);
          if (status & 'h10) break;
          #10_000;
        end
        if ((status & 'h10) == 0) tb_fail("SDRAM not ready 400 us after the solver reset");
        for (int i = 0; i < 16; i++) host_write(CAP_BASE + 4 * i, ((i % 3) << 6) | (i < 8 ? i : 32 + i));
        host_write(CAP_MODE, 0);
        host_write(CAP_CONTROL, 1);
        host_wait(200_000);
        steps(120);
        capture_status(status);
        if ((status & 'h31) != 'h11) tb_fail($sformatf("capture STATUS %08x while streaming", status));
        host_write(CAP_MODE, 1);
        host_expect_status(1);
        read_count(CAP_WRITE_COUNT, written);
        read_count(CAP_RECORD_COUNT, records);
        $display("  streaming: %0d records numbered, %0d written, %0d model steps", records, written, tb_records());
        if (written > records || records - written > 4 || records < 120)
          tb_fail($sformatf("write count %0d against %0d records numbered after 120 steps", written, records));
        tb_write_count(written);
        readout(0, 40);
        readout(written - 20, 16);
        readout(written + 1000, 16);
        readout(7, 0);
        if (host_readout_flagged(2) == 0) tb_fail("no readout frame flagged as not written");
        host_write(CAP_CONTROL, 2);
        host_wait(200_000);
        steps(3);
        capture_status(status);
        if ((status & 1) != 0) tb_fail($sformatf("capture STATUS %08x after a stop", status));
        host_read(CAP_DROPPED, 1);
        host_wait(200_000);
        if (host_read_word(0) != 0) tb_fail($sformatf("%0d records dropped", host_read_word(0)));

        // Triggered by force: the capture stops POST_COUNT records after the trigger record
        host_write(CAP_MODE, 1 | (3 << 8));
        host_write(CAP_LEVEL, 'h3F00_0000);
        host_write(CAP_PRE, 10);
        host_write(CAP_POST, 25);
        host_write(CAP_CONTROL, 1);
        host_wait(200_000);
        steps(20);
        capture_status(status);
        if ((status & 'h7) != 'h3) tb_fail($sformatf("capture STATUS %08x while awaiting the trigger", status));
        host_write(CAP_CONTROL, 4);
        host_wait(200_000);
        steps(40);
        capture_status(status);
        read_count(CAP_TRIGGER, trigger);
        read_count(CAP_RECORD_COUNT, records);
        read_count(CAP_WRITE_COUNT, written);
        $display("  triggered: STATUS %08x, trigger record %0d, %0d records numbered, %0d written", status, trigger,
                 records, written);
        if ((status & 'hF) != 'hC) tb_fail($sformatf("capture STATUS %08x after the post-trigger records", status));
        if (trigger < 10 || records != trigger + 26 || written != records)
          tb_fail("trigger record and counts do not agree with POST_COUNT");
        tb_write_count(written);
        readout(trigger - 10, 36);

        // Error paths of the executor
        host_raw(9, 0, 0, 0, 2);
        host_raw(OP_READ_CODE, 4, 0, 2, 2);
        host_raw(OP_READ_CODE, 1, 'h000002, 0, 2);
        host_raw(OP_READ_CODE, 4, 'hFFFFF8, 0, 2);
        host_raw(4, 2, 0, 2, 2);
        host_write('h100000 + 'h10, 1);
        host_read('h040000, 2);
        host_write('h040000, 5);
        host_read('h020180, 8);
        host_read(CAP_BASE, 32);
        host_wait(200_000);
        $display("  %0d record words compared with the model", tb_record_words_checked());
        if (tb_record_words_checked() == 0) tb_fail("no capture record compared");
      end
      "restart": begin
        int writes_before;
        host_write('h020000, 5);
        host_wait(200_000);
        host_open(32'h5E55_0002, 1);
        host_write('h020020, 6);
        host_stale_write(32'h5E55_0001, 'h020040, 7);
        host_write('h020060, 8);
        host_wait(200_000);
        writes_before = tb_bus_writes();
        host_write('h020080, 9);
        host_wait(200_000);
        send_duplicate();
        #20000;
        if (tb_bus_writes() != writes_before + 1) tb_fail("a repeated request was executed again");
        host_read('h020000, 4);
        host_wait(200_000);
      end
      "duplicate": begin
        int writes_before;
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        load_core(0, image0, 0);
        writes_before = tb_bus_writes();
        void'(host_rewrite_word(0, 1, 0));
        host_wait(limit_ns);
        writes_before = tb_bus_writes();
        host_write_block(0, 'h110000, 255);
        #2000;
        send_duplicate();
        host_wait(limit_ns);
        #50000;
        if (tb_bus_writes() != writes_before + 255)
          tb_fail($sformatf("a duplicated block of 255 words made %0d bus writes", tb_bus_writes() - writes_before));
      end
      "rxc_stop": begin
        int crc [3];
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        host_set_timeout(100_000);
        void'(tb_load_image(0, image0, 0));
        void'(host_write_image(0, 255));
        repeat (40) @(host_replies_changed);
        wait (phy_busy);
        #($urandom_range(500, 4000));
        if (!$test$plusargs("clean")) begin
          rxc_run = 0;
          $display("  %0t: receive clock stopped in a frame", $realtime);
          #2000;
          rxc_run = 1;
        end
        host_wait(limit_ns);
        $display("  %0d requests repeated after the receive clock loss", host_resends());
        if (host_resends() == 0 && !$test$plusargs("clean")) tb_fail("the interrupted request was not repeated");
        crc_scan(0, crc[0]);
        load_core(0, image0, 0);
        crc_scan(0, crc[1]);
        load_core(1, image0, 0);
        crc_scan(1, crc[2]);
        $display("  CRC of core 0 after the interrupted load %08x, after a clean load %08x, core 1 %08x", crc[0], crc[1],
                 crc[2]);
        if (crc[0] != crc[1]) tb_fail("tables loaded across a receive clock loss differ from a clean load");
        if (crc[1] != crc[2]) tb_fail("two cores loaded with one image report different CRCs");
      end
      "resets": begin
        int boot, length, clears, edges [5], reply [64];
        longint digest_before;
        realtime released;
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        host_set_timeout(100_000);
        load_core(0, image0, 0);
        dac_setup(0, 0, 12);
        load_initial_values(0);
        host_wait(200_000);
        stim_run = 1;
        host_digest_start();
        read_back();
        digest_before = host_digest();

        // eth_rx alone, with a request starting as the reset ends
        edges = reset_edges;
        rxc_run = 0;
        #1000;
        rxc_run = 1;
        @(negedge dut.rst_eth_rx);
        host_read('h000000, 1);
        send_now();
        host_wait(200_000);
        if (host_read_word(0) != 'h4B48494C) tb_fail("no ID after the eth_rx reset");
        resets_check("eth_rx", edges, 5'b10000, 5'b10000);

        // eth_tx and sdram alone, cutting a reply. A repeat during the reset may lose its reply to the
        // aborted FIFO, and the repeat sent as the reset ends must get the stored reply.
        edges = reset_edges;
        host_read('h100000 + 'h1640, 64);
        wait (tx_frame);
        #200;
        host_cut_frames(1);
        tx_error_allowed = 1;
        force dut.pll_b_lock = 1'b0;
        #500;
        length = host_resend_now($realtime);
        if (length > 0) send_frame(length);
        else tb_fail("the cut reply was taken whole");
        #2000;
        release dut.pll_b_lock;
        @(negedge dut.rst_eth_tx);
        released = $realtime;
        host_cut_frames(0);
        tx_error_allowed = 0;
        length = host_resend_now($realtime);
        if (length > 0) send_frame(length);
        host_wait(200_000);
        $display("  eth_tx reset released at %.1f ns, %0d requests repeated so far", released, host_resends());
        if (host_last_status() != 0) tb_fail($sformatf("repeat after the eth_tx reset answered with status %0d",
                                                       host_last_status()));
        for (int i = 0; i < 64; i++) reply[i] = host_read_word(i);
        host_read('h100000 + 'h1640, 64);
        host_wait(200_000);
        for (int i = 0; i < 64; i++)
          if (host_read_word(i) != reply[i]) begin
            tb_fail($sformatf("stored reply word %0d is %08x, a new read gives %08x", i, reply[i], host_read_word(i)));
            break;
          end
        resets_check("PLL B", edges, 5'b01100, 5'b01100);
        host_digest_start();
        read_back();
        if (host_digest() != digest_before) tb_fail("registers read back differently after the eth_rx, eth_tx and sdram resets");

        // The SDRAM was initialized again and capture sees it ready
        #250_000;
        host_read('h030054, 1);
        host_wait(200_000);
        $display("  SDRAM initializations seen %0d, capture STATUS %08x", sdram.initializations, host_read_word(0));
        if (sdram.initializations != 2) tb_fail("the sdram reset did not initialize the SDRAM again");
        if ((host_read_word(0) & 'h10) == 0) tb_fail("capture reports the SDRAM not ready 250 us after its reset");

        // Solver control and configuration by command: the session is gone, the boot count moves on
        // and every register reads as zero. The clear toggle stands at 1 from the leave of the bring-up,
        // and the command must not take it back to 0, which the osc side would see as a clear.
        edges = reset_edges;
        boot = host_boot_count();
        clears = cause_clears;
        if (dut.cause_clear !== 1'b1) tb_fail("the clear toggle is not at 1 before the reset command");
        host_write(SYS_CONTROL, 'h100);
        host_expect_status(-1);
        wait (reset_edges[0] != edges[0]);
        first_request_after();
        host_open(32'h5E55_0003, 'h2000);
        host_read('h000008, 1);
        host_wait(200_000);
        if (host_boot_count() != boot + 1) tb_fail($sformatf("boot count %0d after the solver reset, was %0d",
                                                             host_boot_count(), boot));
        resets_check("solver reset command", edges, 5'b00011, 5'b10011);
        if (cause_clears != clears)
          tb_fail("the reset command cleared the PLL A and clock monitor causes held in the osc domain");
        host_digest_start();
        read_back();
        if (host_nonzero_words() != 0)
          tb_fail($sformatf("%0d registers read nonzero after the configuration reset: %s", host_nonzero_words(),
                            host_nonzero_list()));
        steps(10);
      end
      "relock_retry": begin
        int boot, resends;
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        host_set_timeout(100_000);
        load_all(image0, 0);
        stim_run = 1;
        boot = host_boot_count();

        // The resume of core 0 runs, its reply is lost, and PLL A loses lock before the host repeats it
        host_lose_reply();
        host_write('h100000, 1);
        host_expect_status(-1);
        send_now();
        fork
          wait (dut.core_running[0]);
          #50_000;
        join_any
        disable fork;
        if (!dut.core_running[0]) tb_fail("the resume did not run core 0 before the lock loss");
        fork
          wait (host_lost_replies() == 1);
          #20_000;
        join_any
        disable fork;
        if (host_lost_replies() != 1 || host_idle()) tb_fail("the reply to the resume was not lost");
        resends = host_resends();
        host_cut_frames(1);
        tx_error_allowed = 1;
        force dut.pll_a_lock = 1'b0;
        #3000;
        release dut.pll_a_lock;
        first_request_after();
        host_cut_frames(0);
        tx_error_allowed = 0;
        if (host_resends() == resends) tb_fail("the resume was not repeated after the relock");
        if (host_boot_count() != boot + 1) tb_fail($sformatf("boot count %0d after the relock, was %0d",
                                                             host_boot_count(), boot));
        $display("  resume repeated after the relock answered with status %0d, boot count %0d", host_last_status(),
                 host_boot_count());

        // A host that opens a new session and sends the resume again is refused until it reads the CRCs
        halt_watch = 1;
        host_open(32'h5E55_0005, 'h5000);
        host_write(SYS_CONTROL, 2);
        host_wait(200_000);
        resume_expect(0, 1);
        host_read('h100004, 1);
        host_wait(200_000);
        if ((host_read_word(0) & 1) != 0) tb_fail("core 0 runs after a refused resume");
        steps(5);
        halt_watch = 0;
      end
      "relock_crc": begin
        int crc_before [3], crc, polls, boot;
        longint checked;
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        host_set_timeout(100_000);
        load_all(image0, 0);
        for (int c = 0; c < 3; c++) crc_scan(c, crc_before[c]);
        run_cores();
        stim_run = 1;
        host_wait(200_000);
        steps(20);

        // The solver clock stops for 2 us, which the clock monitor sees
        boot = host_boot_count();
        host_cut_frames(1);
        tx_error_allowed = 1;
        force dut.clk_solver = 1'b0;
        #2000;
        release dut.clk_solver;
        first_request_after();
        host_cut_frames(0);
        tx_error_allowed = 0;
        if (host_boot_count() != boot + 1) tb_fail($sformatf("boot count %0d after the clock loss, was %0d",
                                                             host_boot_count(), boot));
        host_open(32'h5E55_0006, 'h6000);
        host_write(SYS_CONTROL, 2);
        host_wait(200_000);
        halt_watch = 1;

        // Refused straight away, after a CRC read without a scan, and after a finished scan without a CRC read
        resume_expect(0, 1);
        host_read('h100008, 1);
        host_wait(200_000);
        resume_expect(0, 1);
        host_write('h100000, 16);
        polls = 0;
        do begin
          #5000;
          host_read('h100004, 1);
          host_wait(200_000);
          polls++;
        end while ((host_read_word(0) & 4) != 0 && polls < 200);
        resume_expect(0, 1);
        steps(3);
        halt_watch = 0;
        if (dut.core_running != '0) tb_fail($sformatf("cores %b run after refused resumes", dut.core_running));

        // The CRC read clears the block of core 0 alone
        host_read('h100008, 1);
        host_wait(200_000);
        crc = host_read_word(0);
        if (crc != crc_before[0]) tb_fail($sformatf("core 0 CRC %08x after the clock loss, %08x before", crc,
                                                    crc_before[0]));
        checked = tb_dac_checked();
        resume_expect(0, 0);
        resume_expect(1, 1);
        steps(3);
        if (dut.core_running != 3'b001) tb_fail($sformatf("cores %b run after the resume of core 0", dut.core_running));
        for (int c = 1; c < 3; c++) begin
          crc_scan(c, crc);
          if (crc != crc_before[c]) tb_fail($sformatf("core %0d CRC %08x after the clock loss, %08x before", c, crc,
                                                      crc_before[c]));
          resume_expect(c, 0);
        end
        steps(30);
        if (dut.core_running != 3'b111) tb_fail($sformatf("cores %b run after every resume", dut.core_running));
        $display("  %0d DAC writes compared after the resumes", tb_dac_checked() - checked);
        if (tb_dac_checked() - checked < 12 * 20) tb_fail("fewer than 20 steps of DAC writes compared after the resumes");
        read_back(1);
      end
      "late_fault": begin
        int word, hows [3] = '{1, 2, 3}, code_bits [3] = '{'h100, 'h400, 'h400};
        longint state_before, state_after;
        string image_sine;

        // Parity and an illegal exponent in the history read, and an exponent overflow in the history update
        // Core 0 runs the sine image, which has a history row in lane 0, and the others the forced converter
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        if (!$value$plusargs("image_sine=%s", image_sine)) tb_fail("no +image_sine=");
        load_core(0, image_sine, 0);
        for (int c = 1; c < 3; c++) load_core(c, image0, 6 * c);
        for (int c = 0; c < 3; c++) dac_setup(c, 4 * c, 4);
        for (int t = 0; t < 3; t++) host_write(TRIP_BASE + 'h10 * t, 1 | (2 << t));
        run_cores();
        host_wait(200_000);
        stim_run = 1;
        trip_check = 1;
        steps(20);
        word = tb_row_word(0, 3);
        if (word < 0) tb_fail("image has no history row");
        foreach (hows[k]) if (word >= 0) begin
          // Halted core 0 gets the bad word in every state of lane 0, so its first step after the run faults
          host_write('h100000, 2);
          host_wait(200_000);
          steps(2);
          state_digest(0, state_before);
          void'(host_rewrite_word(0, word, hows[k]));
          host_wait(limit_ns);
          foreach (dac_first[ch]) dac_first[ch] = 0;
          dac_mark = 1;
          fault_step_began = 0;
          steps_to_fault = 0;
          host_write('h100000, 1);
          host_wait(200_000);
          steps(4);

          // Safe codes on the channels of core 0 within two steps of the start of the faulting step
          if (fault_step_began == 0) tb_fail("core 0 reported no fault at step_done");
          else for (int ch = 0; ch < 12; ch++) begin
            if (ch < 4 && (dac_first[ch] < fault_step_began || dac_first[ch] - fault_step_began > 1920 ||
                           dac_code[ch] != 1000 + ch))
              tb_fail($sformatf("DAC channel %0d not at its safe code two steps after the late fault", ch));
            if (ch >= 4 && (dac_last[ch] < fault_step_began + 1920 || dac_code[ch] == 1000 + ch))
              tb_fail($sformatf("DAC channel %0d of a running core stopped after the late fault of core 0", ch));
          end
          $display("  case %0d: step %0d after the run faulted, at %.1f ns; channels 0 to 3 at their safe codes after %.0f %.0f %.0f %.0f ns",
                   k, steps_to_fault, fault_step_began, dac_first[0] - fault_step_began, dac_first[1] - fault_step_began,
                   dac_first[2] - fault_step_began, dac_first[3] - fault_step_began);
          dac_mark = 0;

          // Core 0 halted with the fault code, the others running, and the stored state of the step before
          host_read('h100004, 1);
          host_wait(200_000);
          if ((host_read_word(0) & 3) != 2 || (host_read_word(0) & code_bits[k]) == 0)
            tb_fail($sformatf("core 0 STATUS %08x after the late fault", host_read_word(0)));
          if (dut.core_running != 3'b110) tb_fail($sformatf("cores %b running after the late fault of core 0",
                                                            dut.core_running));
          state_digest(0, state_after);
          if (steps_to_fault == 1 && state_after != state_before)
            tb_fail("stored state of core 0 changed by the faulting step");

          // Restored, cleared and run again. The model's trips follow the clear a step late.
          void'(host_rewrite_word(0, word, 0));
          trip_check = 0;
          host_write('h100000, 4);
          host_write('h100000, 1);
          host_wait(limit_ns);
          steps(2);
          trip_check = 1;
          steps(4);
        end
      end
      "late_history": begin
        int word, kept_code, faulted_code, aim, out_at [3], done_at [3];
        realtime period;
        longint state_before, state_after, checked;
        string image_sine;

        // Core 0 runs the sine image, whose lane 0 keeps one history term (j00), and the others the
        // forced converter. Channels 5 and 6 move to core 0, on w0 and on j00.
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        if (!$value$plusargs("image_sine=%s", image_sine)) tb_fail("no +image_sine=");
        load_core(0, image_sine, 0);
        for (int c = 1; c < 3; c++) load_core(c, image0, 6 * c);

        for (int c = 0; c < 3; c++) dac_setup(c, 4 * c, 4);
        for (int ch = 5; ch < 7; ch++) begin
          host_write(DAC_BASE + 'h20 * ch + 'h0, ch == 5 ? 'h10 : 'h20);
          host_write(DAC_BASE + 'h20 * ch + 'h4, operand(1500.0));
          host_write(DAC_BASE + 'h20 * ch + 'h8, operand(8000.0));
          host_write(DAC_BASE + 'h20 * ch + 'hC, ch == 5 ? 777 : 555);
        end

        // j00 starts from a J_INIT of its own, which channel 6 writes in the first step. The load
        // follows the SELECT writes, because a channel takes only values presented while it selects them.
        host_write('h101440, int'(value_word(0.75)));
        host_write('h101444, int'(value_word(0.75) >> 32));
        host_write('h100000, 8);
        for (int t = 0; t < 3; t++) host_write(TRIP_BASE + 'h10 * t, 1 | (2 << t));
        run_cores();
        host_wait(200_000);
        stim_run = 1;
        trip_check = 1;
        steps(35);
        if (dac_channel_checked(6) < 30)
          tb_fail($sformatf("only %0d writes of channel 6 compared in 35 steps", dac_channel_checked(6)));
        word = tb_row_word(0, 3);
        if (word < 0) tb_fail("image has no history row");
        else begin
          // Halted core 0 gets the history row word with bad parity in every state of lane 0, so
          // the first step after the run faults at step_done. The halt is taken in the step_done
          // cycle of core 0, where it meets the end of the step and must still stop the core
          // after it. Its aim is corrected by each miss, and a miss runs the core again.
          step_windows(out_at, done_at, period);
          aim = done_at[0] + 1;
          for (int tries = 0; tries < 6; tries++) begin
            core_ctrl_at(2, aim);
            if (core_ack_cycle == done_at[0] + 1) break;
            aim += done_at[0] + 1 - core_ack_cycle;
            core_ctrl_at(1, 30);
            steps(2);
          end
          if (core_ack_cycle != done_at[0] + 1)
            tb_fail($sformatf("no halt of core 0 acknowledged in the cycle after its step_done in cycle %0d", done_at[0]));
          steps(2);
          state_digest(0, state_before);
          void'(host_rewrite_word(0, word, 1));
          host_wait(limit_ns);
          fault_step_began = 0;
          steps_to_fault = 0;
          core_ctrl_at(1, 30);
          steps(4);

          // Halted with the parity code and the stored state of the step before
          if (fault_step_began == 0) tb_fail("core 0 reported no fault at step_done");
          else if (steps_to_fault != 1) tb_fail($sformatf("step %0d after the run faulted, not the first", steps_to_fault));
          host_read('h100004, 1);
          host_wait(200_000);
          if ((host_read_word(0) & 3) != 2 || (host_read_word(0) & 'h100) == 0)
            tb_fail($sformatf("core 0 STATUS %08x after the late fault", host_read_word(0)));
          state_digest(0, state_after);
          if (state_after != state_before) tb_fail("stored state of core 0 changed by the faulting step");

          // The step's own writes, compared by the monitor, and then the safe codes. The j00 that the
          // step presented after its out_done must give another code than the kept one, or this run
          // cannot show which of the two the channel keeps.
          kept_code = dac_previous_model[6];
          faulted_code = tb_dac_code(6, longint'(history_value));
          $display("  faulted step at %.1f ns: channel 5 wrote %0d (model %0d) and %0d, channel 6 wrote %0d (model %0d) and %0d; the new j00 presented %.1f ns into the step gives %0d",
                   fault_step_began, dac_previous[5], dac_previous_model[5], dac_code[5], dac_previous[6], kept_code,
                   dac_code[6], history_at - fault_step_began, faulted_code);
          if (dac_code[5] != 777 || dac_code[6] != 555 || dac_last[6] < fault_step_began)
            tb_fail($sformatf("channels 5 and 6 at %0d and %0d after the late fault, safe codes 777 and 555", dac_code[5],
                              dac_code[6]));
          if (kept_code < 0) tb_fail("the write of channel 6 in the faulted step was not compared with the model");
          if (history_at < fault_step_began) tb_fail("core 0 presented no j00 in the faulted step");
          else if (faulted_code == kept_code)
            tb_fail($sformatf("the faulted step's j00 gives code %0d, as the kept one does, so the run cannot tell them apart",
                              faulted_code));

          // Restored, cleared and run again. The model's trips follow the clear a step late.
          void'(host_rewrite_word(0, word, 0));
          host_wait(limit_ns);
          trip_check = 0;
          checked = dac_channel_checked(6);
          foreach (watch_at[ch]) watch_at[ch] = 0;
          watch_from = $realtime;
          host_write('h100000, 4);
          core_ctrl_at(1, 30);
          steps(2);
          trip_check = 1;
          steps(20);
          watch_from = 0;

          // The first writes after the resume carry the w0 of the new step and the j00 that the core kept
          if (watch_at[6] == 0) tb_fail("channel 6 not written after the resume");
          else begin
            $display("  first write of channel 6 after the resume, %.0f ns after the run command: code %0d, model %0d (kept j00 %0d, faulted step's j00 %0d)",
                     watch_at[6] - run_at, watch_code[6], watch_model[6], kept_code, faulted_code);
            if (watch_at[6] < run_at) tb_fail("channel 6 written between the late fault and the run command");
            if (watch_model[6] < 0) tb_fail("the first write of channel 6 after the resume was not compared with the model");
            else if (watch_code[6] != watch_model[6] && watch_code[6] == faulted_code)
              tb_fail($sformatf("DAC channel 6 wrote the j00 of the faulted step after the resume: code %0d, model %0d",
                                watch_code[6], watch_model[6]));
            else if (watch_code[6] != watch_model[6])
              tb_fail($sformatf("DAC channel 6 wrote %0d after the resume, model %0d", watch_code[6], watch_model[6]));
            if (watch_model[6] >= 0 && watch_model[6] != kept_code)
              tb_fail($sformatf("model code %0d for channel 6 after the resume, the kept j00 gives %0d", watch_model[6],
                                kept_code));
          end
          if (watch_at[5] == 0 || watch_model[5] < 0 || watch_code[5] != watch_model[5])
            tb_fail($sformatf("first write of channel 5 after the resume %0d, model %0d", watch_code[5], watch_model[5]));
          $display("  %0d writes of channel 6 compared after the resume", dac_channel_checked(6) - checked);
          if (dac_channel_checked(6) - checked < 15) tb_fail("fewer than 15 writes of channel 6 compared after the resume");
        end
      end
      "load_history": begin
        int status, words [2];
        real j00 [4] = '{2.75, -1.5, 2.25, -2.25}, w0 [4] = '{0.5, -0.25, 0.75, -0.5};
        longint written, load_records [2], checked [LOAD_CHANNELS];
        string image_sine, fault_at [2] = '{"out_done", "step_done"};

        // Core 0 alone runs the sine image. Channels 5 to 8 are on w0, j00, j01 and j37, trip 3
        // compares j00 and trip 4 j37, and the capture takes loaded history terms, w and y.
        if (!$value$plusargs("image_sine=%s", image_sine)) tb_fail("no +image_sine=");
        load_core(0, image_sine, 0);
        dac_setup(0, 0, 12);
        for (int ch = 5; ch < 9; ch++) begin
          host_write(DAC_BASE + 'h20 * ch + 'h0, ch == 5 ? 'h10 : 32 + load_entry[ch - 6]);
          host_write(DAC_BASE + 'h20 * ch + 'h4, operand(1500.0));
          host_write(DAC_BASE + 'h20 * ch + 'h8, operand(8000.0));
          host_write(DAC_BASE + 'h20 * ch + 'hC, ch == 5 ? 777 : 555 + ch - 6);
        end
        host_write(TRIP_BASE, 1 | 2);
        host_write(TRIP_BASE + 'h30, 16);
        host_write(TRIP_BASE + 'h34, 'h20);
        host_write(TRIP_BASE + 'h38, operand(2.0));
        host_write(TRIP_BASE + 'h3C, operand(-2.0));
        host_write(TRIP_BASE + 'h40, 16);
        host_write(TRIP_BASE + 'h44, 'h3F);
        host_write(TRIP_BASE + 'h48, operand(1.5));
        host_write(TRIP_BASE + 'h4C, operand(-2.0));
        for (int polls = 0; polls < 40; polls++) begin
          capture_status(status);
          if (status & 'h10) break;
          #10_000;
        end
        if ((status & 'h10) == 0) tb_fail("SDRAM not ready 400 us after the image load");
        foreach (load_terms[i]) host_write(CAP_BASE + 4 * i, 32 + load_terms[i]);
        for (int i = 0; i < 6; i++) host_write(CAP_BASE + 40 + 4 * i, i < 4 ? 16 + i : i == 4 ? 0 : 5);
        host_write(CAP_MODE, 0);
        host_write(CAP_CONTROL, 1);
        host_wait(200_000);
        trip_check = 1;
        steps(2);

        // A load after the control reset and one after a run, each followed by halted steps and a run.
        // The record of a load's own step is left out, because the load shows in it and the model has
        // recorded that step before it took the CTRL write.
        for (int round = 0; round < 2; round++) begin
          history_load(round, j00[round], w0[round]);
          load_records[round] = load_record;
          steps(18);
          foreach (watch_at[ch]) watch_at[ch] = 0;
          for (int i = 0; i < LOAD_CHANNELS; i++) checked[i] = dac_channel_checked(6 + i);
          watch_from = $realtime;
          core_ctrl_at(1, 30);
          steps(12);
          watch_from = 0;
          load_writes_check(round == 0 ? "after the first load" : "after the second load", 0);
          core_ctrl_at(2, 30);
          steps(2);
          for (int i = 0; i < LOAD_CHANNELS; i++)
            if (dac_channel_checked(6 + i) - checked[i] < 10)
              tb_fail($sformatf("only %0d writes of channel %0d compared in the run after load %0d",
                                dac_channel_checked(6 + i) - checked[i], 6 + i, round));
        end

        host_write(CAP_CONTROL, 2);
        host_wait(200_000);
        steps(3);
        read_count(CAP_WRITE_COUNT, written);
        host_read(CAP_DROPPED, 1);
        host_wait(200_000);
        if (host_read_word(0) != 0) tb_fail($sformatf("%0d records dropped", host_read_word(0)));
        $display("  loads in records %0d and %0d, %0d records written", load_records[0], load_records[1], written);
        tb_write_count(written);
        records_check(load_records[0] + 1, load_records[1]);
        records_check(load_records[1] + 1, written);

        // Loads whose first step faults, at out_done (parity in G word 0) and at step_done (parity in
        // the history row), then a clear and a resume. The model's code for the faulted step, the safe
        // code or the loaded value's, shows which of the two it was. The faulted step keeps the loaded
        // state, so the first writes of the resumed run carry the loaded values.
        words[0] = 0;
        words[1] = tb_row_word(0, 3);
        if (words[1] < 0) tb_fail("image has no history row");
        else for (int k = 0; k < 2; k++) begin
          history_load(2 + k, j00[2 + k], w0[2 + k]);
          void'(host_rewrite_word(0, words[k], 1));
          host_wait(limit_ns);
          fault_step_began = 0;
          steps_to_fault = 0;
          foreach (watch_at[ch]) watch_at[ch] = 0;
          watch_from = $realtime;
          core_ctrl_at(1, 30);
          steps(4);
          watch_from = 0;
          if (fault_step_began == 0) tb_fail("core 0 reported no fault at step_done");
          else if (steps_to_fault != 1) tb_fail($sformatf("step %0d after the run faulted, not the first", steps_to_fault));
          host_read('h100004, 1);
          host_wait(200_000);
          if ((host_read_word(0) & 3) != 2 || (host_read_word(0) & 'h100) == 0)
            tb_fail($sformatf("core 0 STATUS %08x after the parity fault", host_read_word(0)));
          load_writes_check({"in the first step after the load, which faults at ", fault_at[k]}, k == 0);

          // Restored, cleared and run again. The model's trips follow the clear a step late.
          void'(host_rewrite_word(0, words[k], 0));
          host_wait(limit_ns);
          trip_check = 0;
          foreach (watch_at[ch]) watch_at[ch] = 0;
          watch_from = $realtime;
          host_write('h100000, 4);
          core_ctrl_at(1, 30);
          steps(2);
          trip_check = 1;
          steps(10);
          watch_from = 0;
          load_writes_check({"after the fault at ", fault_at[k], " and the resume"}, 0);
          core_ctrl_at(2, 30);
          steps(2);
        end
      end
      "safe_transfer": begin
        int boot, edges [5], target, code, unsafe, wrong, aim, achieved, lead, outages [8];
        string list;
        realtime delay_low, delay_high, bias, end_at, predicted, first_edge, back, trusted, rise;
        bit counted;
        host_set_timeout(100_000);
        dac_setup(0, 0, 12);
        host_wait(200_000);
        for (int ch = 0; ch < 12; ch++) safe_expect[ch] = 1000 + ch;
        outages = '{default: 0};
        delay_low = 1e9;
        delay_high = 0;
        bias = 0;
        lead = LOSS_OSC_EDGES;

        for (int attempt = 0; attempt < 16; attempt++) begin
          aim = -1;
          for (int k = 7; k >= 0; k--) if (outages[k] == 0) aim = k;
          if (aim < 0) break;

          // Two rounds of new safe codes and a third up to the target channel. A transfer begins
          // a nearly fixed time after the end of the request frame of its write.
          target = (5 * attempt + 3) % 12;
          for (int round = 0; round < 3; round++)
            for (int ch = 0; ch < (round == 2 ? target : 12); ch++) begin
              code = 2000 + 100 * (3 * attempt + round) + ch;
              host_write(DAC_BASE + 'h20 * ch + 'hC, code);
              host_wait(200_000);
              safe_expect[ch] = code;
              if (mirror_rise > frame_end) begin
                if (mirror_rise - frame_end < delay_low) delay_low = mirror_rise - frame_end;
                if (mirror_rise - frame_end > delay_high) delay_high = mirror_rise - frame_end;
              end
            end
          code = 2000 + 100 * (3 * attempt + 2) + target;
          #2000;
          if (dut.safe_mirror.request !== 1'b0) tb_fail("safe-code mirror still busy 2 us after the last write");

          // A lock loss reaches the control reset on the lead-th osc edge after it (four, measured
          // again on every outage). For a reset in osc cycle `aim` after the transfer begins, the
          // loss comes in the cycle before the edge lead - 1 earlier, which for small aims is before
          // the transfer, so that time is predicted from the end of the frame.
          host_write(DAC_BASE + 'h20 * target + 'hC, code);
          host_expect_status(-1);
          @(negedge phy_busy);
          end_at = $realtime;
          if (aim < lead - 1) begin
            predicted = end_at + (delay_low + delay_high) / 2 + bias;
            first_edge = osc_rise + $ceil((predicted - osc_rise) / osc_period) * osc_period;
            if (first_edge + (aim - lead + 0.5) * osc_period > $realtime)
              #(first_edge + (aim - lead + 0.5) * osc_period - $realtime);
          end else begin
            fork
              wait (mirror_rise > end_at);
              #50_000;
            join_any
            disable fork;
            repeat (aim - lead + 1) @(posedge osc_25m);
            #1;
          end
          host_cut_frames(1);
          tx_error_allowed = 1;
          trip_check = 0;
          edges = reset_edges;
          ctl_reset_on = 0;
          ctl_reset_off = 0;
          lock_watch = 1;
          boot = host_boot_count();
          lock_lost = $realtime;
          dac_test_checked = 1;
          force dut.pll_a_lock = 1'b0;
          #1920;

          // Counted only when the transfer began before the control reset, since only then is the
          // new code certain to have been written
          rise = mirror_rise;
          counted = rise > end_at && ctl_reset_on > rise;
          achieved = counted ? int'($ceil((ctl_reset_on - rise) / osc_period)) - 1 : -1;
          if (counted && aim < lead - 1) bias -= (achieved - aim) * osc_period / 2;
          if (ctl_reset_on > lock_lost) lead = int'($ceil((ctl_reset_on - lock_lost) / osc_period));
          if (counted && achieved < 8) outages[achieved]++;
          if (counted) safe_expect[target] = code;

          // Every channel at its safe code two steps after the loss, and every write from then on
          unsafe = 0;
          list = "";
          for (int ch = 0; ch < 12; ch++) begin
            safe_writes[ch] = 0;
            safe_wrong[ch] = 0;
            if (counted && (dac_last[ch] <= lock_lost || dac_code[ch] != safe_expect[ch])) begin
              list = {list, $sformatf(" %0d at %0d for %0d,", ch, dac_code[ch], safe_expect[ch])};
              unsafe++;
            end
          end
          if (unsafe != 0)
            tb_fail($sformatf("offset %0d: %0d DAC channels not at their safe codes 1.92 us after the lock loss:%s",
                              achieved, unsafe, list.substr(0, list.len() - 2)));
          if (trip !== 8'hFF) tb_fail($sformatf("trip lines %02x 1.92 us after the lock loss", trip));
          safe_window = counted;
          #1080;
          release dut.pll_a_lock;
          back = $realtime;
          fork
            wait (ctl_reset_off != 0);
            #200_000;
          join_any
          disable fork;
          trusted = fallback_seen;

          // The window goes on for 20 steps after the reset, while the first request goes out
          fork
            first_request_after();
            begin
              steps(20);
              safe_window = 0;
              dac_test_checked = 0;
            end
          join
          wrong = 0;
          list = "";
          for (int ch = 0; ch < 12 && counted; ch++) begin
            if (safe_wrong[ch] != 0) begin
              list = {list, $sformatf(" %0d (%0d of %0d writes, first %0d at %.1f ns, safe code %0d),", ch, safe_wrong[ch],
                                      safe_writes[ch], safe_wrong_code[ch], safe_wrong_at[ch], safe_expect[ch])};
              wrong++;
            end
            if (safe_writes[ch] < 100)
              tb_fail($sformatf("offset %0d: DAC channel %0d written only %0d times in the outage", achieved, ch,
                                safe_writes[ch]));
            if (dac_code[ch] != safe_expect[ch])
              tb_fail($sformatf("offset %0d: DAC channel %0d at %0d after the relock, safe code %0d", achieved, ch,
                                dac_code[ch], safe_expect[ch]));
          end
          if (wrong != 0)
            tb_fail($sformatf("offset %0d: %0d DAC channels written with other codes after the settling time:%s", achieved,
                              wrong, list.substr(0, list.len() - 2)));
          if (counted)
            $display("  offset %0d (aimed %0d): transfer of channel %0d began at %.1f ns, lock lost %.1f ns from it, control reset %.1f ns after it; %0d channels off their safe code at 1.92 us, %0d written with another code up to 20 steps after the relock",
                     achieved, aim, target, rise, lock_lost - rise, ctl_reset_on - rise, unsafe, wrong);
          else
            $display("  attempt %0d (aimed %0d): the control reset came before the transfer of channel %0d began, not counted",
                     attempt, aim, target);

          // Recovery as in the PLL tests
          if (ctl_reset_on == 0 || ctl_reset_on - lock_lost > 1920)
            tb_fail("solver control reset not asserted within 1.92 us of the lock loss");
          if (ctl_reset_off == 0) tb_fail("solver control reset still held 200 us after lock returned");
          else if (ctl_reset_off - back < 1024 * 40.0 || ctl_reset_off - back > 1056 * 40.0)
            tb_fail($sformatf("solver control reset released %.1f osc cycles after lock returned, not 1024 to 1056",
                              (ctl_reset_off - back) / 40.0));
          if (trusted - back < 1024 * 40.0)
            tb_fail($sformatf("the fallback writer stopped %.1f osc cycles after the lock returned, before the solver clock was trusted",
                              (trusted - back) / 40.0));
          resets_check("the PLL A lock loss", edges, 5'b00001, 5'b10001);
          host_cut_frames(0);
          tx_error_allowed = 0;
          lock_watch = 0;
          if (host_boot_count() != boot + 1) tb_fail($sformatf("boot count %0d after the lock loss, was %0d",
                                                               host_boot_count(), boot));
          host_open(32'h5E55_0010 + attempt, 'h7000 + 'h100 * attempt);
          host_read(SYS_STATUS, 1);
          host_wait(200_000);
          if ((host_read_word(0) & 'h10401) != 'h10401)
            tb_fail($sformatf("STATUS %08x after the lock loss, safe state, PLL A cause and lock expected", host_read_word(0)));
          host_read(DAC_BASE, 96);
          host_wait(200_000);
          if (!counted) safe_expect[target] = host_read_word(8 * target + 3);
          for (int ch = 0; ch < 12; ch++)
            if (host_read_word(8 * ch + 3) != safe_expect[ch])
              tb_fail($sformatf("SAFE_CODE of channel %0d reads %0d after the lock loss, written %0d", ch,
                                host_read_word(8 * ch + 3), safe_expect[ch]));
          host_write(SYS_CONTROL, 2);
          host_read(SYS_STATUS, 1);
          host_wait(200_000);
          if ((host_read_word(0) & 'h3F01) != 0)
            tb_fail($sformatf("STATUS %08x after leaving the safe state", host_read_word(0)));
          trip_check = 1;
          steps(4);
        end
        $display("  transfers began %.1f to %.1f ns after their request frames; outages by offset 0 to 7: %p", delay_low,
                 delay_high, outages);
        for (int k = 0; k < 8; k++)
          if (outages[k] == 0) tb_fail($sformatf("no outage had its control reset in osc cycle %0d of a transfer", k));
      end
      "scan_read": begin
        int replies, polls, block_reads, reads_before, refusal;
        realtime scan_start, sent, answer;
        if (!$value$plusargs("image0=%s", image0)) tb_fail("no +image0=");
        host_set_timeout(100_000);
        load_core(0, image0, 0);
        host_write('h101000, 'h0A05);
        host_read('h000000, 256);
        host_wait(200_000);
        host_reference_take('h00001C);

        for (int scan = 0; scan < 6; scan++) begin
          host_write('h100000, 'h10);
          host_wait(200_000);
          scan_start = $realtime;

          // Refused at once, under half of BUS_TIMEOUT (10.9 us) from the request to its reply
          tb_expect_refusal('h101000);
          host_read('h101000, 1);
          host_expect_status(1);
          replies = host_replies();
          sent = $realtime;
          send_now();
          while (host_replies() == replies && $realtime - sent < 100_000) #50;
          answer = $realtime - sent;
          refusal = host_replies() == replies ? -1 : host_last_status();
          if (refusal != 1)
            tb_fail($sformatf("scan %0d: read of SWITCH[0][0] during the scan answered with status %0d, expected 1", scan,
                              refusal));
          if (refusal >= 0 && host_read_words() != 0)
            tb_fail($sformatf("scan %0d: the refused read of SWITCH[0][0] carried %0d data words", scan, host_read_words()));
          if (answer > 5000)
            tb_fail($sformatf("scan %0d: read of SWITCH[0][0] during the scan answered after %.2f us, bound 5 us", scan,
                              answer / 1000));

          // System block reads, three in flight, to 300 us after the scan start
          reads_before = host_reference_reads();
          host_window(3);
          while ($realtime - scan_start < 300_000) begin
            if (host_pending() < 3) host_read('h000000, 256);
            #100;
          end
          host_wait(200_000);
          host_window(1);
          if (tb_refusal_due()) tb_fail($sformatf("scan %0d: the read of SWITCH[0][0] never completed on the bus", scan));
          tb_expect_refusal(-1);
          block_reads = host_reference_reads() - reads_before;
          if (block_reads < 10) tb_fail($sformatf("scan %0d: only %0d system block reads in 300 us", scan, block_reads));

          polls = 0;
          do begin
            host_read('h100004, 1);
            host_wait(200_000);
            polls++;
          end while ((host_read_word(0) & 4) != 0 && polls < 100);
          if (polls >= 100) tb_fail($sformatf("scan %0d: CRC scan still busy after 100 polls", scan));
          $display("  scan %0d: SWITCH[0][0] read answered with status %0d after %.2f us, %0d system block reads, scan over at poll %0d",
                   scan, refusal, answer / 1000, block_reads, polls);
        end

        // SWITCH keeps kind and gate line, bits 1 to 0 and 13 to 8
        host_read('h101000, 1);
        host_wait(200_000);
        if (host_last_status() != 0 || (host_read_word(0) & 'h3F03) != 'h0A01)
          tb_fail($sformatf("SWITCH[0][0] reads %08x with status %0d after the scans, written 00000a05",
                            host_read_word(0), host_last_status()));
        $display("  %0d system block reads compared, %0d words differed from the reference", host_reference_reads(),
                 host_reference_mismatches());
      end
      default: begin
        bit known = 0;
`ifdef TOP_TB_TESTS
        extra_test(test, known);
`endif
        if (!known) tb_fail({"unknown test ", test});
      end
    endcase

    steps(2);
    sdram.final_check();
    if (dac_owed() > 12) tb_fail("DAC writes owed by the device");
    tb_report();
    errors = tb_errors() + int'(sdram.violations);
    if (tx_errors != 0) $display("  %0d reply frames ended with TX_ER", tx_errors);
    $display("top_tb %s: %s (%0d errors, %0d steps, sdram %0d violations)", test, errors == 0 ? "PASS" : "FAIL",
             errors, step_count, sdram.violations);
    if (errors != 0) begin
      tb_coverage_write();
      $fatal(1, "top_tb %s failed", test);
    end
    $finish;
  end

  // Progress for debugging
  initial if ($test$plusargs("trace")) forever begin
    #10000;
    $display("  %0t ns: lock %b%b rst ctl %b cfg %b sdram %b tx %b rx %b fallback %b safe %b", $realtime, dut.pll_a_lock,
             dut.pll_b_lock, dut.rst_solver_ctl, dut.rst_solver_cfg, dut.rst_sdram, dut.rst_eth_tx, dut.rst_eth_rx,
             dut.fallback, dut.safe_state);
    $display("    por %b trusted %b monitor %b pll_a_bad %b edges %0d clk_osc %b", dut.supervisor.por_done, dut.supervisor.solver_trusted, dut.supervisor.monitor_bad, dut.supervisor.pll_a_bad, dut.supervisor.edge_count, dut.clk_osc);
  end

  // Watchdog, 20 ms unless +limit_ms= asks for more
  initial begin
    real limit_ms;
    if (!$value$plusargs("limit_ms=%f", limit_ms)) limit_ms = limit_ns * 4 / 1e6;
    #(limit_ms * 1e6);
    tb_fail("simulation time limit");
    tb_coverage_write();
    $fatal(1, "top_tb %s: FAIL (time limit)", test);
  end

endmodule
