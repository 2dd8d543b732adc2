External interface timing
=========================

Every pin of the four timed interfaces is registered in its own I/O cell: the
SDRAM lines in ``OFS1P3``/``IFS1P3`` registers, the RGMII lines in
``ODDRX1F`` and ``IDDRX1F`` cells, the DAC buses in ``ODDRX1F`` cells and
the gate inputs in ``IFS1P3DX`` registers. No logic sits between a register
and its pad, so the timing at a pin is the I/O cell's clock-to-output or setup
and hold, the pad buffer and the arrival of the cell's clock, whatever the
placement. The trip lines are the OR of a solver and an osc register, so they
leave through a fabric LUT rather than an I/O register. They are levels that a
controller samples, with no timing budget of their own. nextpnr times the fabric paths into and out of these cells, but
its ECP5 model stops at the I/O cell and gives the primary clock networks no
insertion delay. We therefore take the cell and pad figures from the Project
Trellis database, the fabric figures from the routed design, and assume the
clock arrival, the board and the external parts.

Each budget below lists what a receiver needs and what it has, so a margin is
``has - needs``. All figures are in ns and come from ``make io-budget``
(``flow/io_budget.py``) at 1a5bab5, run on the ``report.json`` of seed 1 of
``make pnr-seeds`` at 07c0ee5 (``runs/top-full-6.md``). The script fails when
the report lacks a section or a path it reads.

Device figures
--------------

These are the speed grade 8 figures of the Trellis database (ECP5 timing,
``speed_8/cells.json``), as minimum and maximum. The I/O cell figures have
one value. The database has no delay between an I/O cell and its pad buffer,
so it is counted as part of the pad.

.. list-table::
   :header-rows: 1

   * - Cell, path
     - Min
     - Max
   * - ``OREG`` clock to output (``IOLDO``)
     - 1.018
     - 1.018
   * - ``TSREG`` clock to tristate (``IOLTO``)
     - 0.763
     - 0.763
   * - ``ODDRX1F`` clock to output
     - 0.739
     - 0.743
   * - ``IREG`` clock to output (``INFF``)
     - 0.364
     - 0.364
   * - ``IREG`` setup, hold of ``DI``
     - 0.317, 0.258
     -
   * - ``IDDRX1F`` setup, hold of ``DI``
     - 0.305, 0.197
     -
   * - LVCMOS33 output buffer (``PADDO`` to pad)
     - 1.819
     - 2.193
   * - LVCMOS33 tristate buffer (``PADDT`` to pad)
     - 2.113
     - 2.542
   * - LVCMOS33 input buffer (pad to ``PADDI``)
     - 0.921
     - 0.970
   * - LVCMOS25 output buffer
     - 1.736
     - 1.766

Assumed figures
---------------

Everything else is assumed and must be checked against the data sheets of the
fitted parts and a measurement of the board. The SDRAM figures are the -7
figures of the capture page.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed
   * - clock arrival and pad mismatch between two I/O cells of one bank on one
       primary network
     - 0.2
   * - skew between two primary networks of one PLL at one bank, beyond their
       set phase, PLL phase error included
     - 0.3
   * - PLL output period jitter
     - 0.1
   * - half-period error of an ``ODDRX1F`` output (duty cycle)
     - 0.2
   * - ``clk_dac`` behind the ``DCSC`` against ``clk_solver``, at most
     - 1.0
   * - SDRAM trace, every line, matched
     - 0.5
   * - RGMII clock against data of one direction, on the board
     - 0.1
   * - DAC write clock against its data, on the board
     - 0.3
   * - ``rgmii_rxc`` insertion from its PCLK pad to the ``IDDRX1F`` cells,
       beyond the data pad path
     - 0.5
   * - RGMII PHY with receive delay: data valid either side of each RXC edge
     - 1.2
   * - RGMII PHY without receive delay: data edge within this of RXC
     - 0.5
   * - RGMII PHY transmit input, delay off: setup, hold
     - 1.0, 1.0
   * - DAC setup, hold, minimum write-clock high
     - 2.0, 1.5, 3.0

Routed paths at the I/O cells
-----------------------------

The fabric side of every interface is timed by nextpnr. These are the worst
arrivals into the output cells and out of the input cells on seed 1, from the
launching clock edge. The pin budgets below assume that each of them meets its
period, which all but the DAC path do on this seed.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst arrival
     - Period
   * - SDRAM output registers (``sdram_a[4]``)
     - 9.622
     - 10.000
   * - SDRAM input registers to the controller (``sdram_dq[24]``)
     - 1.821
     - 10.000
   * - RGMII transmit ``ODDRX1F`` inputs (``rgmii_tx_ctl``)
     - 6.925
     - 8.000
   * - RGMII receive ``IDDRX1F`` outputs (``rgmii_rx_ctl``)
     - 6.316
     - 8.000
   * - gate registers to the synchronizers (``gate[25]``)
     - 5.676
     - 10.667
   * - solver to the DAC ``ODDRX1F`` inputs
     - 13.519
     - 10.667

The DAC path misses by 2.85 ns. nextpnr takes ``clk_dac`` for a clock of its
own, so this is a path from a solver register to an I/O cell clocked through
the ``DCSC``, and it has to be closed with the rest of the solver timing.

SDRAM
-----

All SDRAM registers run on ``clk_sdram`` (PLL B ``CLKOS2``), and
``sdram_clk`` comes from an ``ODDRX1F`` on ``CLKOS3``, 6.0 ns later. Times
count from the ``CLKOS2`` edge at the I/O cells. Commands, addresses and write
data leave through ``OREG`` cells and the clock through an ``ODDRX1F``, with the
same pad type and trace, so the SDRAM samples each value 6.0 + 0.739 - 1.018 =
5.721 ns after it left, give or take the two skews and the jitter (0.6 in
all).

A READ reaches the SDRAM on a clock edge between 8.758 ns (6.0 - 0.3 + 0.739 +
1.819 + 0.5) and 9.736 ns. With CAS latency 3 its first word is driven from
at most 26.0 ns after that edge and held until at least 32.5 ns after it, and
it reaches the input register's ``DI`` through 0.5 ns of trace and the input
buffer. The input register takes it at 40 ns, which is ``READ_DELAY = 4``.

.. list-table::
   :header-rows: 1

   * - Path
     - Needs
     - Has
     - Margin
   * - command and write data setup at the SDRAM (``tIS``)
     - 1.50
     - 5.12
     - 3.62
   * - command and write data hold at the SDRAM (``tIH``)
     - 0.80
     - 3.68
     - 2.88
   * - read data setup at the input register
     - 0.62
     - 2.79
     - 2.18
   * - read data hold at the input register
     - 0.56
     - 2.68
     - 2.12
   * - DQ turnaround after a read (``tHZ``)
     - 6.00
     - 13.64
     - 7.64

The read needs include the register's setup or hold, the skew between two
cells of the bank and the jitter. The turnaround row is for a write right
after a read: the FPGA drives DQ from the cycle after it took the last read
word, 13.64 ns after the SDRAM edge that ends that word at the earliest.

The read paths allow a clock lag of 3.88 to 8.18 ns. ``CLKOS3`` moves in VCO
steps of 2.0 ns, so 4.0, 6.0 and 8.0 ns all fit, and 6.0 ns sits nearest the
middle. ``pads_tb`` runs the controller through the pin registers against a
timed SDRAM model with these delays bracketed (capture page, SDRAM interface).

RGMII transmit
--------------

``rgmii_txd`` and ``rgmii_tx_ctl`` leave ``ODDRX1F`` cells on ``clk_eth_tx``
(PLL B ``CLKOP``), and ``rgmii_txc`` leaves an ``ODDRX1F`` on ``CLKOS``, one VCO
step of 2.0 ns (90 degrees) later. Data and clock use the same cell and pad
type, so the clock edge at the PHY sits 2.0 ns into each 4.0 ns nibble, less
the bank and network skews, the jitter, the board skew and the half-period
error (0.9 in all). The PHY's own transmit delay must be off, because with it
the clock edge would land on the next data transition.

.. list-table::
   :header-rows: 1

   * - Path
     - Needs
     - Has
     - Margin
   * - setup at the PHY
     - 1.00
     - 1.10
     - 0.10
   * - hold at the PHY
     - 1.00
     - 1.10
     - 0.10

Both margins are small, and they rest on the assumed skews. A PHY that needs
more than 1.1 ns either side does not fit this scheme.

RGMII receive
-------------

``rgmii_rxc`` enters on a PCLK pin and clocks the ``IDDRX1F`` cells of
``rgmii_rxd`` and ``rgmii_rx_ctl`` through a primary network. Data and clock
pass the same input buffer type, so each cell samples its pin as it was one
insertion delay after the RXC edge at the pins. That delay is not in the
Trellis database and nextpnr counts it as zero, so the budget gives the range
of insertion delay that each PHY mode accepts.

.. list-table::
   :header-rows: 1

   * - PHY mode
     - Insertion delay accepted
     - Setup margin at 0.5
     - Hold margin at 0.5
   * - receive delay on (data valid 1.2 ns either side of RXC)
     - -0.79 to 0.90
     - 1.29
     - 0.40
   * - receive delay off (data within 0.5 ns of RXC)
     - 0.91 to 3.00
     - -0.41
     - 2.50

With the assumed 0.5 ns the design needs a PHY with its receive delay on,
which is the mode the Ethernet page names. The two ranges do not overlap, so
the insertion delay decides the PHY mode and has to be measured on the board
(or taken from the data sheet) before the PHY is strapped. If it comes out
above 0.9 ns, either the receive delay is turned off or a fixed ``DELAYG``
on the data inputs moves the window.

DAC buses
---------

Each DAC bus has 14 data lines and three write clocks, all from ``ODDRX1F``
cells on ``clk_dac``. A data line has both halves equal, so it changes at the
rising edge. A write clock has 0 in the first half and its strobe in the
second, so it rises at the falling edge, mid-cycle, and falls at the next
rising edge. A DAC latches on the rising edge of its write clock, with its
data settled for half a cycle before it and held for half a cycle after it.

.. list-table::
   :header-rows: 1

   * - Path
     - Needs
     - Has
     - Margin
   * - data setup to the write clock
     - 2.00
     - 4.53
     - 2.53
   * - data hold after the write clock
     - 1.50
     - 4.53
     - 3.03
   * - write clock high
     - 3.00
     - 5.03
     - 2.03

Both data and hold have the half period of 5.333 ns less the bank skew, the
board skew, the jitter and the half-period error. The same holds in fallback,
where ``clk_dac`` is the 25 MHz oscillator and the windows are 20 ns.

Gate inputs
-----------

The 36 gate lines are asynchronous to the solver clock. Each is registered in
its I/O cell on ``clk_solver`` and then passes one synchronizer stage in each
core. A pin edge more than 1.487 ns before a solver edge at the I/O cell (input
buffer, setup and bank skew) is taken at that edge, and one less than 0.463 ns
before it (input buffer less hold and skew) at the next. An edge in the 1.024 ns
between may leave the I/O register metastable, and it is then taken at either
edge. The worst routed path from a gate register to its synchronizer is 5.676
ns, so the synchronizer has 4.99 ns of the 10.667 ns cycle to resolve.

The gate-to-DAC deadline counts whole cycles from the sample at the I/O
register to the DAC write clock edge (system page, DAC buses). The I/O cells
add the 1.487 ns before the sample, and after the write edge the ``DCSC``
(1.0, assumed), the ``ODDRX1F`` and the output buffer, 5.42 ns or 0.51 cycle in
all. A gate edge that lands in the aperture is taken one sample later, which is
the one-step wait that the deadline already counts.

What is not checked
-------------------

- The clock insertion delays, network skews, jitter and duty cycle are
  assumed. The receive budget depends on the insertion delay alone.
- The Trellis figures are one speed-grade model. Where a path leaves the die
  and comes back (the SDRAM read), its hold side uses the database's minimum
  figures, which may not be a fast-process corner.
- No SDRAM, PHY or DAC has been chosen, so all their figures are assumed.
- The DAC path into the I/O cells misses on seed 1, and seeds 2 to 4 were not
  read.
