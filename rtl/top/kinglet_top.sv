// kinglet-hil top level: clocks, resets, I/O cells, cores and system units.
// PLL A makes the solver clock and PLL B the Ethernet and SDRAM clocks from
// the 25 MHz oscillator. The DAC pads are clocked through a clock select, so
// the osc-domain fallback writer can still drive them when the solver clock
// has stopped.
module kinglet_top (
    input  logic             osc_25m,

    input  logic [35:0]      gate,
    output logic [7:0]       trip,

    input  logic             rgmii_rxc,
    input  logic [3:0]       rgmii_rxd,
    input  logic             rgmii_rx_ctl,
    output logic             rgmii_txc,
    output logic [3:0]       rgmii_txd,
    output logic             rgmii_tx_ctl,
    output logic             mdc,
    inout  wire              mdio,
    output logic             phy_reset_n,
    input  logic             phy_int_n,

    output logic [3:0][13:0] dac_data,
    output logic [3:0][2:0]  dac_wrt,

    output logic             sdram_clk,
    output logic             sdram_cke,
    output logic             sdram_cs_n,
    output logic             sdram_ras_n,
    output logic             sdram_cas_n,
    output logic             sdram_we_n,
    output logic [1:0]       sdram_ba,
    output logic [12:0]      sdram_a,
    output logic [3:0]       sdram_dqm,
    inout  wire  [31:0]      sdram_dq
);

  localparam int CORES   = 3;
  localparam int STREAMS = 2;

  // Clocks
  logic clk_osc;
  logic clk_solver, clk_solver_feedback;
  logic clk_eth_tx, clk_eth_tx90, clk_sdram, clk_sdram_pin;
  logic clk_eth_rx;
  logic clk_dac;
  logic pll_a_lock, pll_b_lock;

  assign clk_osc    = osc_25m;
  assign clk_eth_rx = rgmii_rxc;

  // PLL A: VCO 750 MHz, CLKOP 75 MHz feedback, CLKOS 93.75 MHz solver
  EHXPLLL #(
      .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
      .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
      .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
      .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(3),
      .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
      .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0)
  ) pll_a (
      .CLKI(clk_osc), .CLKFB(clk_solver_feedback),
      .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
      .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
      .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
      .CLKOP(clk_solver_feedback), .CLKOS(clk_solver), .CLKOS2(), .CLKOS3(),
      .LOCK(pll_a_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL B: VCO 500 MHz, 125 MHz, 125 MHz at 90 degrees, 100 MHz, 100 MHz at 216 degrees
  EHXPLLL #(
      .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
      .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
      .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
      .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(5),
      .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
      .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
      .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
      .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(0)
  ) pll_b (
      .CLKI(clk_osc), .CLKFB(clk_eth_tx),
      .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
      .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
      .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
      .CLKOP(clk_eth_tx), .CLKOS(clk_eth_tx90), .CLKOS2(clk_sdram), .CLKOS3(clk_sdram_pin),
      .LOCK(pll_b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Supervision and resets
  logic rst_osc, solver_ctl_hold, solver_cfg_hold, solver_trusted, pll_b_hold;
  logic fallback, trip_force, pll_a_sticky, monitor_sticky, pll_a_bad, monitor_bad;
  logic solver_tick, rx_tick, rx_lost;
  logic reset_request, cause_clear, safe_state, safe_next;
  logic rst_solver_ctl, rst_solver_cfg, rst_sdram, rst_eth_tx, rst_eth_rx;

  kh_clock_tick #(.BITS(4)) solver_ticker (.clk(clk_solver), .tick(solver_tick));
  kh_clock_tick #(.BITS(3)) rx_ticker (.clk(clk_eth_rx), .tick(rx_tick));

  kh_osc_supervisor supervisor (
      .clk(clk_osc),
      .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock), .solver_tick(solver_tick),
      .reset_request(reset_request), .cause_clear(cause_clear), .safe_state(safe_state),
      .rst_osc(rst_osc), .solver_ctl_hold(solver_ctl_hold), .solver_cfg_hold(solver_cfg_hold),
      .solver_trusted(solver_trusted), .pll_b_hold(pll_b_hold),
      .fallback(fallback), .trip_force(trip_force),
      .pll_a_sticky(pll_a_sticky), .monitor_sticky(monitor_sticky),
      .pll_a_bad(pll_a_bad), .monitor_bad(monitor_bad),
      .phy_reset_n(phy_reset_n)
  );

  kh_reset_sync reset_solver_ctl (.clk(clk_solver), .rst_in(solver_ctl_hold), .rst_out(rst_solver_ctl));
  kh_reset_sync reset_solver_cfg (.clk(clk_solver), .rst_in(solver_cfg_hold), .rst_out(rst_solver_cfg));
  kh_reset_sync reset_sdram (.clk(clk_sdram), .rst_in(pll_b_hold), .rst_out(rst_sdram));
  kh_reset_sync reset_eth_tx (.clk(clk_eth_tx), .rst_in(pll_b_hold), .rst_out(rst_eth_tx));
  kh_reset_sync reset_eth_rx (.clk(clk_eth_rx), .rst_in(rx_lost || rst_solver_ctl), .rst_out(rst_eth_rx));

  kh_rx_monitor rx_monitor (.clk(clk_solver), .rst(rst_solver_ctl), .rx_tick(rx_tick), .rx_lost(rx_lost));

  // Gate inputs: IOB register here, synchronizer and distribution in each core
  logic [35:0] gate_iob;

  for (genvar i = 0; i < 36; i++) begin : g_gate
    IFS1P3DX gate_reg (.D(gate[i]), .SP(1'b1), .SCLK(clk_solver), .CD(1'b0), .Q(gate_iob[i]));
  end

  // Step scheduler
  logic        step_start, step_next;
  logic [6:0]  step_cycle;
  logic [31:0] step_count;

  kh_sched scheduler (
      .clk(clk_solver), .rst(rst_solver_ctl),
      .step_start(step_start), .step_next(step_next), .cycle(step_cycle), .step_count(step_count)
  );

  // Register bus
  localparam int SLAVES = 6;

  logic        m_req, m_we, m_abort, m_ack, m_err;
  logic [23:0] m_addr;
  logic [31:0] m_wdata, m_rdata;
  logic [SLAVES-1:0]       s_req, s_ack, s_err;
  logic [SLAVES-1:0]       s_we;
  logic [SLAVES-1:0][23:0] s_addr;
  logic [SLAVES-1:0][31:0] s_wdata;
  logic [SLAVES-1:0][31:0] s_rdata;

  kh_regbus #(.SLAVES(SLAVES)) regbus (
      .clk(clk_solver), .rst(rst_solver_ctl),
      .m_req(m_req), .m_we(m_we), .m_addr(m_addr), .m_wdata(m_wdata), .m_abort(m_abort),
      .m_ack(m_ack), .m_rdata(m_rdata), .m_err(m_err),
      .s_req(s_req), .s_we(s_we), .s_addr(s_addr), .s_wdata(s_wdata),
      .s_ack(s_ack), .s_rdata(s_rdata), .s_err(s_err)
  );

  // System registers and safe state
  logic [31:0] boot_count;

  logic mdio_out, mdio_oe, mdio_in;

  kh_sysreg sysreg (
      .clk(clk_solver), .rst_ctl(rst_solver_ctl), .rst_cfg(rst_solver_cfg),
      .bus_req(s_req[0]), .bus_we(s_we[0]), .bus_addr(s_addr[0]), .bus_wdata(s_wdata[0]),
      .bus_ack(s_ack[0]), .bus_rdata(s_rdata[0]), .bus_err(s_err[0]),
      .step_start(step_start), .step_count(step_count),
      .rx_lost(rx_lost), .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
      .pll_a_sticky(pll_a_sticky), .monitor_sticky(monitor_sticky),
      .pll_a_bad(pll_a_bad), .monitor_bad(monitor_bad),
      .safe_state(safe_state), .safe_next(safe_next), .cause_clear(cause_clear),
      .reset_request(reset_request), .boot_count(boot_count),
      .phy_int_n(phy_int_n), .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
  );

  // Cores
  logic [CORES-1:0][STREAMS-1:0]       res_valid;
  logic [CORES-1:0][STREAMS-1:0][5:0]  res_index;
  logic [CORES-1:0][STREAMS-1:0][43:0] res_value;
  logic [CORES-1:0] out_done, out_fault, step_done, step_fault, core_running, core_fault, res_load;
  logic [CORES-1:0][7:0] core_fault_code;

  // The scheduled core presents y on stream 0 and w and j on stream 1, and
  // keeps the second core's five stream ports, of which the last three idle
  localparam int CORE_STREAMS = 5;

  for (genvar c = 0; c < CORES; c++) begin : g_core
    logic [CORE_STREAMS-1:0] valid;

    // Step strobe and safe state, each core with its own copy of the
    // scheduler's and the system block's registers. The copies take the same
    // inputs, so every core sees both in exactly the same cycle as before,
    // but from a register the placer can put beside the core.
    (* keep *) logic core_step_start;
    (* keep *) logic core_halt;

    always_ff @(posedge clk_solver or posedge rst_solver_ctl)
      if (rst_solver_ctl) core_step_start <= 1'b0;
      else core_step_start <= step_next;

    always_ff @(posedge clk_solver or posedge rst_solver_cfg)
      if (rst_solver_cfg) core_halt <= 1'b1;
      else core_halt <= safe_next;

    logic [5:0]  index [CORE_STREAMS];
    logic [43:0] value [CORE_STREAMS];

    kh_sched_core #(.BASE(4'(c + 1))) core (
        .clk(clk_solver), .rst_ctl(rst_solver_ctl), .rst_cfg(rst_solver_cfg),
        .step_start(core_step_start), .gate_in(gate_iob), .halt_all(core_halt),
        .bus_req(s_req[3 + c]), .bus_we(s_we[3 + c]), .bus_addr(s_addr[3 + c]), .bus_wdata(s_wdata[3 + c]),
        .bus_ack(s_ack[3 + c]), .bus_rdata(s_rdata[3 + c]), .bus_err(s_err[3 + c]),
        .res_valid(valid), .res_index(index), .res_value(value), .res_load(res_load[c]),
        .out_done(out_done[c]), .out_fault(out_fault[c]),
        .step_done(step_done[c]), .step_fault(step_fault[c]), .fault_code(core_fault_code[c]),
        .running(core_running[c]), .faulted(core_fault[c])
    );

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
      assign res_valid[c][s] = valid[s];
      assign res_index[c][s] = index[s];
      assign res_value[c][s] = value[s];
    end
  end

  // DAC channels, buses and trips
  logic [3:0][13:0]  solver_dac_data;
  logic [3:0][2:0]   solver_dac_write;
  logic [11:0][13:0] safe_code, osc_safe_code;
  logic [7:0]        solver_trip;

  kh_dac_block #(.CORES(CORES), .STREAMS(STREAMS)) dac_block (
      .clk(clk_solver), .rst_ctl(rst_solver_ctl), .rst_cfg(rst_solver_cfg),
      .bus_req(s_req[1]), .bus_we(s_we[1]), .bus_addr(s_addr[1]), .bus_wdata(s_wdata[1]),
      .bus_ack(s_ack[1]), .bus_rdata(s_rdata[1]), .bus_err(s_err[1]),
      .res_valid(res_valid), .res_index(res_index), .res_value(res_value), .res_load(res_load),
      .out_done(out_done), .out_fault(out_fault), .step_done(step_done), .step_fault(step_fault),
      .core_fault(core_fault), .safe_state(safe_state),
      .dac_data(solver_dac_data), .dac_write(solver_dac_write),
      .safe_code(safe_code), .trip(solver_trip)
  );

  kh_safe_mirror #(.CHANNELS(12)) safe_mirror (
      .clk(clk_solver), .rst_cfg(rst_solver_cfg), .safe_code(safe_code),
      .clk_osc(clk_osc), .rst_osc(rst_osc), .osc_safe_code(osc_safe_code)
  );

  logic [3:0][13:0] osc_dac_data;
  logic [3:0][2:0]  osc_dac_write;

  kh_dac_fallback #(.BUSES(4)) dac_fallback (
      .clk(clk_osc), .rst(rst_osc), .fallback(fallback), .safe_code(osc_safe_code),
      .data(osc_dac_data), .write(osc_dac_write)
  );

  // DAC pads: the select runs in front of the I/O registers, and their clock
  // comes through a DCSC in plain mux mode, because a stopped solver clock
  // would hang a glitchless switch. A runt edge at the switch only costs one
  // fallback write, and the fallback writer repeats every three osc cycles.
  DCSC #(.DCSMODE("POS")) dac_clock_select (
      .CLK0(clk_solver), .CLK1(clk_osc), .SEL0(!fallback), .SEL1(fallback),
      .MODESEL(1'b1), .DCSOUT(clk_dac)
  );

  for (genvar b = 0; b < 4; b++) begin : g_dac_bus
    for (genvar i = 0; i < 14; i++) begin : g_data
      wire bit_value = fallback ? osc_dac_data[b][i] : solver_dac_data[b][i];
      ODDRX1F data_out (.SCLK(clk_dac), .RST(1'b0), .D0(bit_value), .D1(bit_value), .Q(dac_data[b][i]));
    end
    for (genvar i = 0; i < 3; i++) begin : g_write
      wire strobe = fallback ? osc_dac_write[b][i] : solver_dac_write[b][i];
      ODDRX1F write_out (.SCLK(clk_dac), .RST(1'b0), .D0(1'b0), .D1(strobe), .Q(dac_wrt[b][i]));
    end
  end

  // Trips, forced high from the osc domain
  assign trip = solver_trip | {8{trip_force}};

  // RGMII receive: rising edge in the low nibble and rx_ctl[0]
  logic [7:0] rx_byte;
  logic [1:0] rx_ctl;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F rxd_in (.D(rgmii_rxd[i]), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(rx_byte[i]), .Q1(rx_byte[4 + i]));
  end
  IDDRX1F rx_ctl_in (.D(rgmii_rx_ctl), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(rx_ctl[0]), .Q1(rx_ctl[1]));

  // RGMII transmit, clock at 90 degrees
  logic [7:0] tx_byte;
  logic [1:0] tx_ctl;

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_out (.SCLK(clk_eth_tx), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[4 + i]), .Q(rgmii_txd[i]));
  end
  ODDRX1F tx_ctl_out (.SCLK(clk_eth_tx), .RST(1'b0), .D0(tx_ctl[0]), .D1(tx_ctl[1]), .Q(rgmii_tx_ctl));
  ODDRX1F txc_out (.SCLK(clk_eth_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // PHY management pad
  assign mdio    = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in = mdio;

  // Ethernet and command executor
  logic [31:0] ro_req_data;
  logic        ro_req_valid, ro_req_take, ro_req_abort;
  logic [35:0] ro_data;
  logic        ro_data_write, ro_data_commit, ro_data_discard, ro_data_full, ro_data_abort;

  kh_eth eth (
      .rx_clk(clk_eth_rx), .rx_rst(rst_eth_rx), .rx_byte(rx_byte), .rx_ctl(rx_ctl),
      .tx_clk(clk_eth_tx), .tx_rst(rst_eth_tx), .tx_byte(tx_byte), .tx_ctl(tx_ctl),
      .clk(clk_solver), .rst(rst_solver_ctl), .cfg_rst(rst_solver_cfg), .boot_count(boot_count),
      .bus_req(m_req), .bus_we(m_we), .bus_addr(m_addr), .bus_wdata(m_wdata), .bus_abort(m_abort),
      .bus_ack(m_ack), .bus_rdata(m_rdata), .bus_err(m_err),
      .sdram_clk(clk_sdram), .sdram_rst(rst_sdram),
      .ro_req_data(ro_req_data), .ro_req_valid(ro_req_valid), .ro_req_take(ro_req_take),
      .ro_req_abort(ro_req_abort),
      .ro_data(ro_data), .ro_data_write(ro_data_write), .ro_data_commit(ro_data_commit),
      .ro_data_discard(ro_data_discard), .ro_data_full(ro_data_full), .ro_data_abort(ro_data_abort)
  );

  // Capture and SDRAM controller
  logic        sdram_next_cke, sdram_next_cs_n, sdram_next_ras_n, sdram_next_cas_n, sdram_next_we_n;
  logic [1:0]  sdram_next_ba;
  logic [12:0] sdram_next_a;
  logic [3:0]  sdram_next_dqm;
  logic [31:0] sdram_next_dq, sdram_dq_in;
  logic        sdram_next_dq_oe;

  kh_capture #(.CORES(CORES), .STREAMS(STREAMS)) capture (
      .clk_solver(clk_solver), .rst_solver(rst_solver_ctl), .rst_cfg(rst_solver_cfg),
      .clk_sdram(clk_sdram), .rst_sdram(rst_sdram),
      .step_start(step_start),
      .res_valid(res_valid), .res_index(res_index), .res_value(res_value),
      .step_done(step_done), .step_fault(step_fault), .fault_code(core_fault_code),
      .bus_req(s_req[2]), .bus_we(s_we[2]), .bus_addr(s_addr[2]), .bus_wdata(s_wdata[2]),
      .bus_ack(s_ack[2]), .bus_rdata(s_rdata[2]), .bus_err(s_err[2]),
      .ro_req_data(ro_req_data), .ro_req_valid(ro_req_valid), .ro_req_take(ro_req_take),
      .ro_req_abort(ro_req_abort),
      .ro_data(ro_data), .ro_data_write(ro_data_write), .ro_data_commit(ro_data_commit),
      .ro_data_discard(ro_data_discard), .ro_data_full(ro_data_full), .ro_data_abort(ro_data_abort),
      .sdram_cke(sdram_next_cke), .sdram_cs_n(sdram_next_cs_n), .sdram_ras_n(sdram_next_ras_n),
      .sdram_cas_n(sdram_next_cas_n), .sdram_we_n(sdram_next_we_n), .sdram_ba(sdram_next_ba),
      .sdram_a(sdram_next_a), .sdram_dqm(sdram_next_dqm),
      .sdram_dq_out(sdram_next_dq), .sdram_dq_oe(sdram_next_dq_oe), .sdram_dq_in(sdram_dq_in)
  );

  // SDRAM pins, each registered in its I/O cell, and the SDRAM clock
  kh_sdram_pads sdram_pads (
      .clk(clk_sdram), .clk_pin(clk_sdram_pin), .rst(rst_sdram),
      .cke(sdram_next_cke), .cs_n(sdram_next_cs_n), .ras_n(sdram_next_ras_n), .cas_n(sdram_next_cas_n),
      .we_n(sdram_next_we_n), .ba(sdram_next_ba), .addr(sdram_next_a), .dqm(sdram_next_dqm),
      .dq_out(sdram_next_dq), .dq_oe(sdram_next_dq_oe), .dq_in(sdram_dq_in),
      .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
      .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

endmodule
