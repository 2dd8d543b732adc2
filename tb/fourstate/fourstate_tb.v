// Four-state run of the synthesized kinglet_top on the input pins of a top-level testbench run
`timescale 1ns / 1ps
module fourstate_tb;

  reg osc_25m = 1'b0;
  always #20 osc_25m = ~osc_25m;

  reg        rgmii_rxc = 1'b0;
  reg [3:0]  rgmii_rxd = 4'd0;
  reg        rgmii_rx_ctl = 1'b0;
  reg [35:0] gate = 36'd0;

  wire [7:0]  trip;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  wire [3:0]  rgmii_txd;
  wire [55:0] dac_data;
  wire [11:0] dac_wrt;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;

  // The PHY pulls MDIO up. No SDRAM sits on DQ, so weak pull-downs keep
  // the read path out of the check.
  tri1        mdio;
  tri0 [31:0] sdram_dq;

  kinglet_top dut (
    .osc_25m(osc_25m), .gate(gate), .trip(trip),
    .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n), .phy_int_n(1'b1),
    .dac_data(dac_data), .dac_wrt(dac_wrt),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // Output groups, each with the reset and clock that it follows
  wire [76:0] osc_outputs    = {trip, dac_wrt, dac_data, phy_reset_n};
  wire [3:0]  solver_outputs = {mdc, dut.mdio_oe, dut.mdio_oe ? dut.mdio_out : 1'b0, mdio};
  wire [5:0]  eth_outputs    = {rgmii_txc, rgmii_txd, rgmii_tx_ctl};
  wire [24:0] sdram_outputs  = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                sdram_ba, sdram_a, sdram_dqm};

  wire [3:0] resets = {dut.rst_sdram, dut.rst_eth_tx, dut.rst_solver_ctl, dut.rst_osc};
  wire [3:0] clocks = {dut.clk_sdram, dut.clk_eth_tx, dut.clk_solver, dut.clk_osc};

  // A group is checked from its own clock's edge number GRACE after its
  // reset ends, which covers the I/O registers behind the logic
  integer grace;
  real    stop_at;
  integer cycles_needed, dac_needed, sdram_needed;
  integer trace_left = 0;
  real    trace_from;
  reg [8*512-1:0] pin_path, expect_path;
  reg     stop_now = 1'b0;
  initial begin
    if (!$value$plusargs("grace=%d", grace)) grace = 4;
    if (!$value$plusargs("trace=%d", trace_left)) trace_left = 0;
    if (!$value$plusargs("trace_from=%f", trace_from)) trace_from = 0;
    if (!$value$plusargs("stop=%f", stop_at)) stop_at = 1e9;
    if (!$value$plusargs("cycles=%d", cycles_needed)) cycles_needed = 2000;
    if (!$value$plusargs("dac_needed=%d", dac_needed)) dac_needed = 0;
    if (!$value$plusargs("sdram_needed=%d", sdram_needed)) sdram_needed = 0;
    if (!$value$plusargs("replay=%s", pin_path)) begin
      $display("  ERROR: no +replay= file of input pins");
      $display("fourstate: FAIL");
      $finish;
    end
    if (!$value$plusargs("expect=%s", expect_path)) expect_path = "";
    #(stop_at) stop_now = 1'b1;
  end

  integer cycles [0:3];
  integer unknown [0:3];
  integer samples [0:3];
  real    released [0:3];
  real    checked_from [0:3];
  integer g;
  initial for (g = 0; g < 4; g = g + 1) begin
    cycles[g] = -1;
    unknown[g] = 0;
    samples[g] = 0;
    released[g] = -1;
    checked_from[g] = -1;
  end

  function [8*6-1:0] group_name(input integer group);
    case (group)
      0: group_name = "osc";
      1: group_name = "solver";
      2: group_name = "eth_tx";
      default: group_name = "sdram";
    endcase
  endfunction

  function group_known(input integer group);
    case (group)
      0: group_known = ^osc_outputs !== 1'bx;
      1: group_known = ^solver_outputs !== 1'bx;
      2: group_known = ^eth_outputs !== 1'bx;
      default: group_known = ^sdram_outputs !== 1'bx;
    endcase
  endfunction

  task report_unknown(input integer group);
    begin
      unknown[group] = unknown[group] + 1;
      if (unknown[group] <= 5)
        case (group)
          0: $display("  ERROR %0.1f ns: osc group trip %b dac_wrt %b dac_data %h phy_reset_n %b", $realtime,
                      trip, dac_wrt, dac_data, phy_reset_n);
          1: $display("  ERROR %0.1f ns: solver group mdc %b mdio_oe %b mdio_out %b mdio %b", $realtime,
                      mdc, dut.mdio_oe, dut.mdio_out, mdio);
          2: $display("  ERROR %0.1f ns: eth_tx group txc %b txd %b tx_ctl %b", $realtime,
                      rgmii_txc, rgmii_txd, rgmii_tx_ctl);
          default: $display("  ERROR %0.1f ns: sdram group clk %b cke %b cs %b ras %b cas %b we %b ba %b a %b dqm %b",
                            $realtime, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                            sdram_ba, sdram_a, sdram_dqm);
        endcase
    end
  endtask

  // Cycle count of each group's clock after its reset, which a new reset clears
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_group
      always @(posedge clocks[k] or posedge resets[k])
        if (resets[k] === 1'b1) cycles[k] = -1;
        else if (resets[k] === 1'b0) begin
          if (cycles[k] < 0) released[k] = $realtime;
          cycles[k] = cycles[k] + 1;
          if (cycles[k] == grace && checked_from[k] < 0) checked_from[k] = $realtime;
        end
    end
  endgenerate

  // Every group is sampled at both edges of every clock, so a fast output
  // is seen between the edges of a slow clock as well
  integer s;
  always @(osc_25m or dut.clk_solver or dut.clk_eth_tx or dut.clk_sdram or rgmii_rxc)
    for (s = 0; s < 4; s = s + 1)
      if (cycles[s] >= grace) begin
        samples[s] = samples[s] + 1;
        if (!group_known(s)) report_unknown(s);
      end

  // Input pins: time in ps, gates, RXD, and RX_CTL with RXC
  reg [63:0] pin_time, pin_now;
  reg [35:0] pin_gate;
  reg [3:0]  pin_rxd;
  reg [1:0]  pin_rx;
  integer    pin_file, pin_lines;
  reg        replay_done = 1'b0;
  initial begin
    #0;
    pin_file = $fopen(pin_path, "r");
    if (pin_file == 0) begin
      $display("  ERROR: cannot open %0s", pin_path);
      $display("fourstate: FAIL");
      $finish;
    end
    pin_now = 0;
    pin_lines = 0;
    while ($fscanf(pin_file, "%d %h %h %b\n", pin_time, pin_gate, pin_rxd, pin_rx) == 4) begin
      if (pin_time > pin_now) #((pin_time - pin_now) / 1000.0);
      pin_now = pin_time;
      gate = pin_gate;
      rgmii_rxd = pin_rxd;
      {rgmii_rx_ctl, rgmii_rxc} = pin_rx;
      pin_lines = pin_lines + 1;
    end
    if (!$feof(pin_file)) $display("  ERROR: %0s line %0d not read", pin_path, pin_lines + 1);
    replay_done = 1'b1;
  end

  // Output events of the record run: time in ps, kind, index and value. A
  // list per DAC channel and one for the SDRAM WRITE commands, matched in
  // order within a nanosecond, once their group is checked.
  localparam EVENT_MAX = 32768, LISTS = 13, TOLERANCE = 1000;
  reg [63:0] event_time [0:LISTS*EVENT_MAX-1];
  reg [31:0] event_value [0:LISTS*EVENT_MAX-1];
  reg        event_model [0:LISTS*EVENT_MAX-1];
  integer    event_count [0:LISTS-1];
  integer    event_next [0:LISTS-1];
  integer    matched [0:1], model_matched, missing [0:1], unexpected [0:1], wrong [0:1];
  integer    expect_file, errors_shown;
  reg [63:0] line_time;
  integer    line_kind, line_index, line_value, list, n;
  initial begin
    for (n = 0; n < LISTS; n = n + 1) begin
      event_count[n] = 0;
      event_next[n] = 0;
    end
    for (n = 0; n < 2; n = n + 1) begin
      matched[n] = 0;
      missing[n] = 0;
      unexpected[n] = 0;
      wrong[n] = 0;
    end
    model_matched = 0;
    errors_shown = 0;
    #0;
    if (expect_path != "") begin
      expect_file = $fopen(expect_path, "r");
      if (expect_file == 0) begin
        $display("  ERROR: cannot open %0s", expect_path);
        $display("fourstate: FAIL");
        $finish;
      end
      while ($fscanf(expect_file, "%d %d %d %d\n", line_time, line_kind, line_index, line_value) == 4) begin
        list = line_kind == 2 ? LISTS - 1 : line_index;
        if (event_count[list] == EVENT_MAX) begin
          $display("  ERROR: more than %0d events in list %0d of %0s", EVENT_MAX, list, expect_path);
          $display("fourstate: FAIL");
          $finish;
        end
        n = list * EVENT_MAX + event_count[list];
        event_time[n] = line_time;
        event_value[n] = line_kind == 2 ? line_index * 8192 + line_value : line_value;
        event_model[n] = line_kind == 1;
        event_count[list] = event_count[list] + 1;
      end
      if (!$feof(expect_file)) $display("  ERROR: %0s not read to its end", expect_path);
    end
  end

  function [8*5-1:0] list_name(input integer list);
    list_name = list == LISTS - 1 ? "SDRAM" : "DAC";
  endfunction

  // Events of the record run before the group was checked are passed over
  task skip_missed(input integer list, input [63:0] limit);
    integer side, at;
    begin
      side = list == LISTS - 1;
      at = list * EVENT_MAX + event_next[list];
      while (event_next[list] < event_count[list] && event_time[at] < limit) begin
        if (checked_from[side ? 3 : 0] >= 0 && event_time[at] >= checked_from[side ? 3 : 0] * 1000) begin
          missing[side] = missing[side] + 1;
          if (errors_shown < 10)
            $display("  ERROR %0.1f ns: %0s event of list %0d at %0d ps with value %0d not seen", $realtime,
                     list_name(list), list, event_time[at], event_value[at]);
          errors_shown = errors_shown + 1;
        end
        event_next[list] = event_next[list] + 1;
        at = at + 1;
      end
    end
  endtask

  task match_event(input integer list, input [31:0] value);
    reg [63:0] now;
    integer side, at;
    begin
      now = $realtime * 1000;
      side = list == LISTS - 1;
      skip_missed(list, now - TOLERANCE);
      at = list * EVENT_MAX + event_next[list];
      if (event_next[list] < event_count[list] && event_time[at] <= now + TOLERANCE) begin
        if (value !== event_value[at]) begin
          wrong[side] = wrong[side] + 1;
          if (errors_shown < 10)
            $display("  ERROR %0.1f ns: %0s list %0d value %0d, the record run had %0d", $realtime, list_name(list),
                     list, value, event_value[at]);
          errors_shown = errors_shown + 1;
        end else begin
          matched[side] = matched[side] + 1;
          if (event_model[at]) model_matched = model_matched + 1;
        end
        event_next[list] = event_next[list] + 1;
      end else begin
        unexpected[side] = unexpected[side] + 1;
        if (errors_shown < 10)
          $display("  ERROR %0.1f ns: %0s list %0d value %0d not in the record run", $realtime, list_name(list), list,
                   value);
        errors_shown = errors_shown + 1;
      end
    end
  endtask

  // The DAC latches its data on the rising strobe
  generate
    for (k = 0; k < 12; k = k + 1) begin : g_dac
      always @(posedge dac_wrt[k])
        if (expect_path != "" && cycles[0] >= grace && dac_wrt[k] === 1'b1)
          match_event(k, dac_data[14 * (k / 3) +: 14]);
    end
  endgenerate

  always @(posedge sdram_clk)
    if (expect_path != "" && cycles[3] >= grace && sdram_cke === 1'b1 && sdram_cs_n === 1'b0 &&
        {sdram_ras_n, sdram_cas_n, sdram_we_n} === 3'b100)
      match_event(LISTS - 1, {sdram_ba, sdram_a});

  initial if ($test$plusargs("progress")) forever begin
    #10000;
    $display("  %0.0f us: unknown %0d %0d %0d %0d, DAC %0d SDRAM %0d matched", $realtime / 1000, unknown[0], unknown[1],
             unknown[2], unknown[3], matched[0], matched[1]);
    $fflush;
  end

  integer failed;
  initial begin
    wait (replay_done || stop_now);
    failed = 0;
    for (g = 0; g < 4; g = g + 1) begin
      $display("  %0s: reset ended at %0.1f ns, %0d cycles after it, %0d samples, %0d unknown", group_name(g),
               released[g], cycles[g], samples[g], unknown[g]);
      if (unknown[g] != 0) failed = 1;
      if (cycles[g] < cycles_needed) begin
        $display("  ERROR: %0s group saw %0d cycles after its reset, fewer than %0d", group_name(g), cycles[g],
                 cycles_needed);
        failed = 1;
      end
    end
    if (expect_path != "") begin
      for (n = 0; n < LISTS; n = n + 1) skip_missed(n, $realtime * 1000 - TOLERANCE);
      $display("  DAC writes: %0d matched, %0d of them checked by the model, %0d missing, %0d unexpected, %0d wrong",
               matched[0], model_matched, missing[0], unexpected[0], wrong[0]);
      $display("  SDRAM WRITE commands: %0d matched, %0d missing, %0d unexpected, %0d wrong", matched[1], missing[1],
               unexpected[1], wrong[1]);
      if (missing[0] + unexpected[0] + wrong[0] + missing[1] + unexpected[1] + wrong[1] != 0) failed = 1;
    end
    if (model_matched < dac_needed || matched[1] < sdram_needed) begin
      $display("  ERROR: fewer than %0d model-checked DAC writes or %0d SDRAM writes matched", dac_needed, sdram_needed);
      failed = 1;
    end
    $display("  replay of %0d pin changes ended at %0.1f ns", pin_lines, $realtime);
    $display("fourstate: %0s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
