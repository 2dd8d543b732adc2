# crossing-check: every clock crossing and the solver path into the DAC I/O registers bounded

`flow/report.py` printed nextpnr's cross-domain "Max delay" lines and bounded
none of them, and `make full` passed a seed on the clocks and nextpnr's exit
status alone. The DAC data and write-clock `ODDRX1F` cells run on `clk_dac`,
the solver clock behind the `DCSC`. nextpnr-ecp5 gives the `DCSC` no timing
arc, so it takes `clk_dac` for a clock of its own and the solver paths into
those cells showed up only as a cross-domain line. A one-`DCSC` test design
gave the same, and no LPF constraint or Python hook adds the arc.

report.py now reads the crossing table of the system page (Clock crossings)
and bounds every pair of the routed report by one period of its destination
clock, or of its launching clock for a path to a pin. A pair that is not in
the table fails as unlisted. The paths into `clk_dac` are bounded by the
solver period with no credit for the `DCSC`, and the earliest arrival at each
DAC I/O register must cover an assumed 1.0 ns `DCSC` delay and 0.258 ns
register hold (the largest I/O register hold in the Trellis database, which
has no `ODDRX1F` entry). `make full` and `make system-pnr` fail on any miss;
`system-pnr` also ignored nextpnr's and report.py's exit status before.
`make test-report` runs the check on hand-typed reports, one over its bound
and seven other planted faults, and the old script passed all of them.

`make system-pnr` (stand-in cores, RTL of f85dd83, seed 1, 359 s) with the
check at 241fae1 failed on four pairs that the table did not list: the PLL B
reset from the osc domain into sdram and eth_tx, and the trip lines, which OR
a solver and an osc register into the pad. The table lists them since
9373eab, and the same route then passes:

```
solver       clk_dac         10.35    10.67  PASS
osc          clk_dac          6.74    10.67  PASS
setup solver -> clk_dac: 10.35 ns against 10.67 ns, 1.58 ns in cells (6 LUTs), 8.78 ns routing
  from g_core[2].core_halt_TRELLIS_FF_Q at (44,50) to dac_data[1]$tr_io$IOL at (96,95), 97 tiles apart
  longest wire 3.09 ns on safe_state from (44,50) to (111,47)
hold clk_dac: earliest arrival 1.99 ns of 248 at dac_data[48]$tr_io$IOL.TXDATA1, needs 1.26 ns (1.00 select delay and 0.258 register hold, both assumed)  PASS
report.py: every clock meets its target, no hold violation, every crossing within its bound
```

| Pair | stand-in route (ns) | bound (ns) |
|---|---|---|
| solver -> clk_dac | 10.35 | 10.67 |
| osc -> clk_dac | 6.74 | 10.67 |
| osc -> trip pins | 3.88 | 40.00 |
| pins -> solver | 3.46 | 10.67 |
| solver -> trip pins | 3.22 | 10.67 |
| osc -> sdram | 2.50 | 10.00 |
| every other listed pair | 0.95 to 2.16 | one destination period |

On the full design the solver path into the DAC I/O registers took 10.92 ns
on seed 1 of `runs/top-full-7.md` (6633f0c, shared DAC pipeline), so the
check fails there. The DAC data leave `kh_dac_bus` without a register,
built from `safe_state` through up to six LUTs, and the fallback multiplexer in
front of each I/O register is placed far from its pad (47 rows on the
stand-in route, 2.81 ns). A registered copy of `safe_state` for each DAC bus,
taken from `safe_next` as the cores' copies are, would shorten the path at no
latency; registering the data in the bus as well would cost one cycle of
`T_dac`. Neither is built.

Not run: the whole design with the per-channel DAC block. A committed-seed
route of the RTL of f85dd83 was still in router1 after two hours, with about 184,000
arcs queued, and was stopped.
