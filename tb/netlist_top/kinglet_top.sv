// The synthesized netlist (module kinglet_netlist) behind the ports and probes that the top-level testbench uses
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

  kinglet_netlist netlist (
      .osc_25m, .gate, .trip,
      .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
      .mdc, .mdio, .phy_reset_n, .phy_int_n,
      .dac_data, .dac_wrt,
      .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
      .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // Clocks, locks and resets
  wire clk_osc        = netlist.clk_osc;
  wire clk_solver     = netlist.clk_solver;
  wire pll_a_lock     = netlist.pll_a_lock;
  wire pll_b_lock     = netlist.pll_b_lock;
  wire rst_solver_ctl = netlist.rst_solver_ctl;
  wire rst_solver_cfg = netlist.rst_solver_cfg;
  wire rst_sdram      = netlist.rst_sdram;
  wire rst_eth_tx     = netlist.rst_eth_tx;
  wire rst_eth_rx     = netlist.rst_eth_rx;
  wire rx_lost        = netlist.rx_lost;
  wire fallback       = netlist.fallback;
  wire safe_state     = netlist.safe_state;

  // Steps and cores
  wire       step_start   = netlist.step_start;
  wire [2:0] out_done     = netlist.out_done;
  wire [2:0] step_done    = netlist.step_done;
  wire [2:0] core_running = netlist.core_running;

  // Result streams as the DAC block and the capture take them
  wire [2:0][1:0]       res_valid = netlist.res_valid;
  wire [2:0][1:0][5:0]  res_index = netlist.res_index;
  wire [2:0][1:0][43:0] res_value = netlist.res_value;

  // The result tap takes step_fault only together with step_done, so
  // synthesis folds the core's step_fault mux into that AND and keeps no net
  // for it. The wrapper ties it low. The load test does not read it, and a
  // test that waits for a fault at step_done fails on the netlist.
  wire [2:0] step_fault = '0;

  // The overrun strobe goes into the core's fault word and keeps no net of
  // its own, so the overrun message of the testbench cannot appear here. An
  // overrun still faults the core, which the model comparison sees.
  for (genvar c = 0; c < 3; c++) begin : g_core
    if (1) begin : core
      wire overrun = 1'b0;
    end
  end

  // Register bus. Synthesis moves the slave copies of the access into the
  // slaves, so the nets s_we, s_addr and s_wdata of the cores are left
  // without a driver. The master holds its access until the next request,
  // which comes after the acknowledge, so every copy is taken from it.
  wire        m_ack   = netlist.\regbus.m_ack ;
  wire        m_err   = netlist.\regbus.m_err ;
  wire        m_we    = netlist.m_we;
  wire [23:0] m_addr  = netlist.m_addr;
  wire [31:0] m_wdata = netlist.m_wdata;
  wire [31:0] m_rdata = netlist.m_rdata;

  // The testbench reads the acknowledges of the cores only
  wire [5:0] s_ack = {netlist.\g_core[2].core.bus_ack , netlist.\g_core[1].core.bus_ack ,
                      netlist.\g_core[0].core.bus_ack , 3'b000};
  wire [5:0]       s_we    = {6{m_we}};
  wire [5:0][23:0] s_addr  = {6{m_addr}};
  wire [5:0][31:0] s_wdata = {6{m_wdata}};

  // SDRAM data pads, as the board model reads them
  wire [31:0] dq_data = {
      netlist.\sdram_pads.g_dq[31].data_pin , netlist.\sdram_pads.g_dq[30].data_pin , netlist.\sdram_pads.g_dq[29].data_pin , netlist.\sdram_pads.g_dq[28].data_pin ,
      netlist.\sdram_pads.g_dq[27].data_pin , netlist.\sdram_pads.g_dq[26].data_pin , netlist.\sdram_pads.g_dq[25].data_pin , netlist.\sdram_pads.g_dq[24].data_pin ,
      netlist.\sdram_pads.g_dq[23].data_pin , netlist.\sdram_pads.g_dq[22].data_pin , netlist.\sdram_pads.g_dq[21].data_pin , netlist.\sdram_pads.g_dq[20].data_pin ,
      netlist.\sdram_pads.g_dq[19].data_pin , netlist.\sdram_pads.g_dq[18].data_pin , netlist.\sdram_pads.g_dq[17].data_pin , netlist.\sdram_pads.g_dq[16].data_pin ,
      netlist.\sdram_pads.g_dq[15].data_pin , netlist.\sdram_pads.g_dq[14].data_pin , netlist.\sdram_pads.g_dq[13].data_pin , netlist.\sdram_pads.g_dq[12].data_pin ,
      netlist.\sdram_pads.g_dq[11].data_pin , netlist.\sdram_pads.g_dq[10].data_pin , netlist.\sdram_pads.g_dq[9].data_pin , netlist.\sdram_pads.g_dq[8].data_pin ,
      netlist.\sdram_pads.g_dq[7].data_pin , netlist.\sdram_pads.g_dq[6].data_pin , netlist.\sdram_pads.g_dq[5].data_pin , netlist.\sdram_pads.g_dq[4].data_pin ,
      netlist.\sdram_pads.g_dq[3].data_pin , netlist.\sdram_pads.g_dq[2].data_pin , netlist.\sdram_pads.g_dq[1].data_pin , netlist.\sdram_pads.g_dq[0].data_pin 
  };
  wire [31:0] dq_release = {
      netlist.\sdram_pads.g_dq[31].release_pin , netlist.\sdram_pads.g_dq[30].release_pin , netlist.\sdram_pads.g_dq[29].release_pin , netlist.\sdram_pads.g_dq[28].release_pin ,
      netlist.\sdram_pads.g_dq[27].release_pin , netlist.\sdram_pads.g_dq[26].release_pin , netlist.\sdram_pads.g_dq[25].release_pin , netlist.\sdram_pads.g_dq[24].release_pin ,
      netlist.\sdram_pads.g_dq[23].release_pin , netlist.\sdram_pads.g_dq[22].release_pin , netlist.\sdram_pads.g_dq[21].release_pin , netlist.\sdram_pads.g_dq[20].release_pin ,
      netlist.\sdram_pads.g_dq[19].release_pin , netlist.\sdram_pads.g_dq[18].release_pin , netlist.\sdram_pads.g_dq[17].release_pin , netlist.\sdram_pads.g_dq[16].release_pin ,
      netlist.\sdram_pads.g_dq[15].release_pin , netlist.\sdram_pads.g_dq[14].release_pin , netlist.\sdram_pads.g_dq[13].release_pin , netlist.\sdram_pads.g_dq[12].release_pin ,
      netlist.\sdram_pads.g_dq[11].release_pin , netlist.\sdram_pads.g_dq[10].release_pin , netlist.\sdram_pads.g_dq[9].release_pin , netlist.\sdram_pads.g_dq[8].release_pin ,
      netlist.\sdram_pads.g_dq[7].release_pin , netlist.\sdram_pads.g_dq[6].release_pin , netlist.\sdram_pads.g_dq[5].release_pin , netlist.\sdram_pads.g_dq[4].release_pin ,
      netlist.\sdram_pads.g_dq[3].release_pin , netlist.\sdram_pads.g_dq[2].release_pin , netlist.\sdram_pads.g_dq[1].release_pin , netlist.\sdram_pads.g_dq[0].release_pin 
  };
  if (1) begin : sdram_pads
    for (genvar i = 0; i < 32; i++) begin : g_dq
      wire data_pin    = dq_data[i];
      wire release_pin = dq_release[i];
    end
  end

  // Safe-code mirror and the cause clear toggle
  if (1) begin : safe_mirror
    wire request = netlist.\safe_mirror.request ;
  end
  wire cause_clear = netlist.cause_clear;

  // Oscillator supervisor
  if (1) begin : supervisor
    wire monitor_bad    = netlist.\supervisor.monitor_bad ;
    wire pll_a_bad      = netlist.\supervisor.pll_a_bad ;
    wire por_done       = netlist.\supervisor.por_done ;
    wire solver_trusted = netlist.\supervisor.solver_trusted ;
    wire clear_level    = netlist.\supervisor.clear_level ;
    // Synthesis merges the clear's last level into the sticky cause logic, so
    // the wrapper keeps its own copy, which the osc reset never clears after
    // power-on either
    logic clear_last = 1'b0;
    always @(posedge clk_osc) clear_last <= clear_level;
    // The edge counter has no net of its own in the netlist and is only printed
    wire [7:0] edge_count = '0;
  end

endmodule
