# system-pnr-1: the system units placed and routed with the real pins

The three cores still do not fit the device, so we placed and routed
everything else with the real top level, pins, PLLs and I/O cells, and with a
stand-in for each core (`flow/standin/kh_sched_core.sv`) that drives the
result streams, strobes and register bus from a pseudo-random sequence fed by
the gates, so that the DAC block, the trips and capture keep all their logic.
The run is `make system-pnr`: `flow/synth.tcl` with the stand-in in place of
`rtl/sched/kh_sched_core.sv`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --placer static --seed 1` with the flow's constraint files.

## Runs

The first run, at the integration of the scheduled core, was routed in 454 s
and missed the solver clock by 0.75 MHz. Its worst path ran from the register
bus address through the system register decode and across the device into the
DAC block, where the write strobes of the channel settings and their LUT RAM
read-back copies added nine more LUT levels (2.38 ns of logic, 8.38 ns of
routing). We put a request register at the DAC block's bus input, so the
decode and the strobes start from registers, at the cost of one cycle on DAC
register accesses. The DAC unit benches pass unchanged. The second run routed
in 348 s and meets every clock.

| Clock | Target MHz | Run 1 | Run 2 |
|---|---|---|---|
| solver | 93.75 | 93.01 | 96.98 |
| sdram | 100 | 107.11 | 102.54 |
| eth_tx | 125 | 142.33 | 142.05 |
| rgmii_rxc | 125 | 153.44 | 155.64 |
| osc | 25 | 134.64 | 171.91 |

```
$glbnet$clk_solver                93.76         96.98  PASS
hold: no violation reported on any clock
LUT4           22020      83640   26.3%
FF             11632      83640   13.9%
DP16KD            14        208    6.7%
MULT18X18D        12        156    7.7%
IO               186        365   51.0%
```

Run 2's worst solver path now starts at the DAC block's registered write data
and runs through the offset's placement on the code grid (a carry chain) into
the bus's LUT RAM (2.29 ns of logic, 8.02 ns of routing, 10.31 ns).

## Crossings

nextpnr reports the worst delay between each pair of clocks but checks none
of them. Every crossing but one goes through a synchronizer or a FIFO and
routed in 1.2 to 2.7 ns, well inside one period of the slower clock. The path
from the solver clock to `clk_dac` (the solver clock behind the DCSC that
switches the DAC I/O registers to the oscillator in the safe state) is
synchronous and must fit one solver period. It routed at 10.54 ns in run 1 and
11.11 ns in run 2, against 10.67 ns, so run 2 misses it by 0.44 ns. This is a
listed miss; the DAC data leave the bus logic through a LUT level before the
I/O register.

## Placement

![Cell density of run 2, three pixels per tile](system-pnr-1.png)

Cell density after placement, drawn by `flow/placement_png.py` from
nextpnr's `--placed-svg` output. The cores' rows are empty, since each
stand-in is a few hundred cells.

## What was not run

Only seed 1. The cores are stand-ins, so the solver clock figure covers only
the system units and the paths from the cores' stream ports onward. The
picture is of run 2.
