# Clock constraints, one block per domain

# osc: board oscillator
FREQUENCY PORT "osc_25m" 25.0 MHZ;

# solver: PLL A CLKOS. The DAC pad clock (clk_dac) comes from it through the
# DCSC, which nextpnr does not time through, so no constraint reaches clk_dac
# and nextpnr reports the paths into the DAC I/O registers as crossings only.
# flow/report.py bounds them by this period and checks their hold.
FREQUENCY NET "clk_solver" 93.75 MHZ;

# sdram: PLL B CLKOS2, and CLKOS3 for the SDRAM clock pin
FREQUENCY NET "clk_sdram" 100.0 MHZ;
FREQUENCY NET "clk_sdram_pin" 100.0 MHZ;

# eth_tx: PLL B CLKOP, and CLKOS for rgmii_txc
FREQUENCY NET "clk_eth_tx" 125.0 MHZ;
FREQUENCY NET "clk_eth_tx90" 125.0 MHZ;

# eth_rx: PHY receive clock
FREQUENCY PORT "rgmii_rxc" 125.0 MHZ;
