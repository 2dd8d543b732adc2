# top-full-2: first placement of the whole design, routing not finished

With the cores at 19,972 cells (`runs/core-fit.md`) the whole design packs into
93 % of the logic cells, so for the first time it could be placed. We ran the
committed flow (`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer
static`, the constraints of `constr/`) on two netlists: 2805d82 (96 %, seeds 1
and 2, the default router) and d2598c0 (93 %, seeds 1 and 3, `--router
router2 --threads 4`). Every run placed. None routed within the session.

## Utilization (d2598c0, from the nextpnr log)

```
TRELLIS_IO:     186/    365    50%
    DP16KD:     185/    208    88%
MULT18X18D:      81/    156    51%
   EHXPLLL:       2/      4    50%
   IOLOGIC:     144/    224    64%
  SIOLOGIC:      28/    141    19%
TRELLIS_FF:   34500/  83640    41%
TRELLIS_COMB: 78477/  83640    93%
TRELLIS_RAMW:  1353/  10455    12%
```

## After placement

The placer's estimates, before any routing (MHz):

| Netlist, seed | solver | eth_tx | rxc | osc | sdram | solver to `clk_dac` |
|---|---|---|---|---|---|---|
| 2805d82, 1 | 45.09 | 79.88 | 179.60 | 104.12 | 113.83 | 14.60 ns |
| 2805d82, 2 | 48.63 | 79.88 | 145.56 | 84.05 | 88.11 | 15.90 ns |
| d2598c0, 1 | 42.15 | 81.92 | 187.34 | 71.40 | 105.43 | 14.53 ns |
| d2598c0, 3 | 44.84 | 58.46 | 179.60 | 104.80 | 105.21 | 14.97 ns |

Targets are 93.75 MHz for the solver clock, 125 for eth_tx and rxc, 100 for
sdram and 25 for osc. The solver clock at about half its target is not the
core alone (82.7 to 88.3 MHz out of context): with 93 % of the cells in use
the placer spreads every unit across the device, so the paths between the
cores, the register bus, the result tap and the DAC block become long. The
simulated-annealing refinement took 737 to 830 s a run.

![Cell density of d2598c0, seed 1, three pixels per tile](top-full-2.png)

Every column of the device is full; the white rows are the EBR and
multiplier rows.

## Routing

The default router had 187,045 of 341,480 arcs left after 6,932 s on seed 1
of 2805d82 and 213,835 after 6,979 s on seed 2, and was slowing:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     711000 |   207726     503100 |  387   613 |    187045|       9.98    6931.94|
```

router2 on d2598c0 brought the overused wires from 131,349 to 74,440 in five
iterations of about ten minutes, then lost ground on both seeds, and we
stopped it after nine:

```
Info:     iter=5 wires=1552687 overused=74440 overuse=78494 archfail=NA
Info:     iter=9 wires=1624320 overused=93836 overuse=98853 archfail=NA
```

The device is too full to route with these tools in hours. The architecture
keeps the device below about 70 % for this reason; 93 % is far above it.

## What this settles and what it does not

- The design fits the device's logic cells, block RAMs, multipliers and pins,
  and places legally on three seeds.
- No clock's routed frequency or hold slack is known, and no bitstream was
  packed. The placement estimates say the solver clock would miss 93.75 MHz
  by about a factor of two and eth_tx would miss 125 MHz even if routing
  converged.
- The solver-to-`clk_dac` path of the DAC I/O registers is estimated at 14.5
  to 15.9 ns against the 10.67 ns period.
- Closing both needs the design well below its present 93 %, which means a
  smaller core than this architecture gives (the arithmetic units alone are
  about 9,500 cells a core), and not further placer or router settings.
