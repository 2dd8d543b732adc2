# top-full-6: the first complete route, what limited router2, and this round's cuts

`runs/top-full-5.md` left the whole design at 82 % of the logic cells with
router2 levelled off at 19,353 to 22,929 overused wires. This round asked
two questions before cutting further: do other router settings or router1
get further on the same placement, and would a smaller device fill route
at all. The answers led to two cuts in the cores, one in the DAC block, the
solver resets on primary clock lines, and router1, which completed the first
route of the whole design.

Every run uses the committed constraints, `nextpnr-ecp5 --85k --package
CABGA756 --speed 8`, `--placer static --no-tmdriv` and the two placements of
`make pnr-seeds` (band anchors, then the hard-block sites of
`flow/anchor_refine.py`). The experiments ran from scripts outside the
repository with the flow's commands and the options named below.

## Router settings on the sixth attempt's placement

The sixth attempt's second placement of seed 2 (netlist of c7082e4) was
written once with `--no-route --write` and routed with router2 settings
written into the netlist, where nextpnr reads the settings that have no
command-line option. The alternate weights are `initCurrCongWeight` 5,
`histCongWeight` 0.5, `currCongWeightMult` 0 and `estimateWeight` 1.

| router2 settings | Overused at iteration 1, 4, 10, 20 | Lowest |
|---|---|---|
| alternate weights (as `make pnr-seeds`) | 68,276, 39,390, 28,405, 25,038 | 23,178 at 26 |
| alternate weights, `bbMargin` 8 (3) | 68,966, 38,964, 27,671, 23,625 | 21,115 at 31 |
| `currCongWeightMult` 0.25, `histCongWeight` 1 | 68,276, 37,482, 29,943 | 28,545 at 14 |
| the same with `bbMargin` 8 | 68,966, 35,641, 27,154 | 25,950 at 18 |

A present-congestion weight that grows each iteration levels off higher. A
bounding box of 8 tiles around each net lets nets leave the crowded rows and
ends about 8 % lower, so `make pnr-seeds` used it from 3beb170 until it
moved to router1 at 07c0ee5.

## Resets on primary clock lines

The two solver resets drove 3,787 and 4,055 LSR pins across the device at
c7082e4 and were the nets with the most overused wires of the fifth attempt. nextpnr
promotes only clocks, so `flow/pnr_netlist.py` (3beb170) now puts a DCCA in
front of their LSR pins after synthesis and leaves their 20 to 90 LUT inputs
on the fabric net. On the same seed with the alternate weights, the run had
66,163, 37,930, 26,681, 22,710 and 20,306 overused wires at iterations 1, 4,
10, 20 and 40 and 19,017 at 51, against 23,178 at best without it. At the
29th iteration the two reset nets had 12 and 10 overused wires, against 60
and 167 without the DCCAs. nextpnr gives a line of the global network that
feeds fabric pins only to the first eight DCCAs it routes, and the clocks
take seven or all eight of them, so the router routes the rest of the reset
nets from their DCCAs itself. The DCCA output leads only into the global
network, and in the committed flow below every LSR pin of the two resets is
reached in exactly 6.20 and 5.47 ns, the equal delays of the primary clock
lines.

## Router1

router1 (nextpnr's default) ran on the same placement of seed 2 for 2 h 42 min
and was stopped still working: 833,000 arc routings, 20,726 arcs left, and
fewer than 1,000 fewer per 10,000 routings by then. The same router on this
round's netlist (7defb7a, below) finished after 659,863. Its progress, from
the log:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:       1000 |        1        998 |    1   998 |    285974|       8.30       8.30|
Info:     320000 |    ...                            |     81984|
Info:     640000 |    ...                            |      7167|
Info:     659863 |   191473     463032 |  188   605 |         0|       2.96    3062.77|
Info: Routing complete.
```

## How full may the device be

Two experiments took one core out. The top level was synthesized with core
2 replaced by the stand-in of `make system-pnr`, which keeps the DAC block,
the trips and capture busy. The design packed into 51,479 logic cells, 61 %.

| Two cores and a stand-in, seed 1 | Overused at iteration 1, 4, 10, 20, 40 | Lowest |
|---|---|---|
| bands of 42 columns, as the flow | 44,799, 19,332, 10,817, 7,608, 5,565 | 3,743 at 110, level |
| bands of 63 columns | 45,385, 19,470, 10,097, 6,245, 3,839 | 3,223 at 44 |

Neither converged. 91 % of what was left lay inside the two cores, and in
the wide bands 40 % of it in rows 20 to 29, around the table block RAM row
22. The largest groups there were the table words out of the block RAMs
(20 %), N (13 %), L (10 %), the issue block (8 %), the CRC scan's word
(6 %) and the table write data (4 %). So the limit is the core's own wiring
where its 32 table block RAMs put out 1,152 bits a cycle into the lane and
bank selection, not the device fill: a core does not route even with half
again the area and a device at 61 %.

The wire types say the same. At the 51st iteration of this round's seed 2,
the most overused were the slice input wires (28.7 %), vertical span-2 wires
(22.6 %) and horizontal span-6 and span-2 wires (13.0 and 11.9 %).

## Cuts

| Commit | Change | Core, `make sched-breakdown` |
|---|---|---|
| c7082e4 | before | 17,881 cells, 8,837 flip-flops |
| 871b428 | value file and part memory of 16 entries, one LUT RAM row each | 16,858 cells |
| 7defb7a | gate map as a one-hot octet and a one-hot line a switch | 16,900 cells, 8,193 flip-flops |

Every program that fits the 96-word step keeps at most 12 values and 9
parts live (natural with line currents needs the most), so the second LUT
RAM row of the nine stores and its read multiplexer held nothing. The
compiler now leaves out a program whose stores need more, as it leaves out
one that is too long. The four-unknown programs need 25 to 27 values and
are refused for both. The line registers of the gate map, their lane
staging and enables had 6.3 % of the overuse at the 24th iteration of this
round's seed 2, on 864 register nets a core; a switch now keeps 13 bits.

The DAC channels no longer keep their operands: one stream history in LUT RAM
holds every stream value of the last 15 cycles, and a channel notes the stream
and slot of its signal's value (`runs/dac-capture.md`, merged at df04889). The
block fell from 6,013 to 5,048 logic cells at two streams, with every code,
write cycle and pad strobe of the unit testbench unchanged, but it is slower
out of context (104.34 to 111.66 MHz at two streams against 108.32 to 114.90).

The whole design at df04889 packs into 66,151 logic cells (79 %), 33,609
flip-flops (40 %) and 966 LUT RAM write ports, against 69,321, 36,141 and
1,214 at 5c0e932 (`make pack-check`).

## Seventh and eighth attempts with router2

`make pnr-seeds` at 3beb170 (RTL of 871b428, resets on DCCAs, `bbMargin` 8;
66,908 logic cells) and again at 7defb7a (gate map too), router2 with the
alternate weights. Placed wire at 3beb170 was 595,955 to 607,433 (605,498 to
615,481 in the sixth attempt).

| Netlist, seed | Overused at iteration 1, 4, 10, 20, 40 | Lowest |
|---|---|---|
| 3beb170, 1 | 66,359, 38,158, 27,601, 23,597, 19,586 | 17,977 at 60 |
| 3beb170, 2 | 65,210, 35,879, 25,023, 20,459, 17,782 | 16,169 at 65 |
| 3beb170, 3 | 65,475, 36,285, 25,742, 20,758, 17,952 | 16,348 at 73 |
| 3beb170, 4 | 66,236, 36,871, 26,571, 21,907, 18,674 | 16,090 at 70 |
| 7defb7a, 1 | 63,142, 31,832, 20,617, 15,602, 13,270 | 11,671 at 51 |
| 7defb7a, 2 | 63,181, 32,646, 20,934, 16,617, 13,261 | 11,418 at 79 |
| 7defb7a, 3 | 64,054, 33,316, 21,991, 17,065, 13,558 | 13,525 at 41 |
| 7defb7a, 4 | 63,366, 32,579, 21,648, 16,686, 13,087 | 12,644 at 47 |

All eight had levelled off when they were stopped. The table words out of
the block RAMs still had 18.9 % of the overuse at the 56th iteration of
7defb7a seed 1, L 13.8 %, N 10.3 %, the issue block 5.3 % and the sources
4.4 %.

## First complete route

router1 on seed 2 of 7defb7a, with the two placements of `make pnr-seeds`,
`--router router1`, `--report` and `--textcfg`. The second placement and the
route took 3,403 s, the route alone 3,063 s. nextpnr exits with status 1
because two clocks miss.

```
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 119.66 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_solver': 53.89 MHz (FAIL at 93.76 MHz)
Info: Max frequency for clock   '$glbnet$osc_25m$TRELLIS_IO_IN': 135.32 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_sdram': 107.16 MHz (PASS at 100.00 MHz)
```

`flow/report.py` on its report:

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| solver | 93.76 | 53.89 |
| eth_rx (`rgmii_rxc`) | 125.00 | 119.66 |
| eth_tx | 125.00 | 132.98 |
| sdram | 100.00 | 107.16 |
| osc | 25.00 | 135.32 |
| eth_tx90, sdram pin clock, `clk_dac` | | no paths inside the domain |

No hold violation is reported on any clock. LUT4 67,058 (80.2 %), flip-flops
34,107 (40.8 %), DP16KD 193 of 208, MULT18X18D 144 of 156, I/O 186 of 365.

The solver clock's worst path starts at the scheduler's `step_start`
register in the bottom left corner, crosses to core 2's `go` (5.20 ns of
routing) and then runs through twelve LUT levels of the sequencer's word
valid flags, the source parameters and the issue block's table check:
18.56 ns, 2.19 ns of it logic and 16.36 ns routing. The receive clock misses
in the frame parser's end-of-frame logic (2.12 ns logic, 6.23 ns routing).

The worst routed paths between the clock domains are each below one period
of the destination clock, which bounds the crossings between internal
domains in the system page's list. The gate lines, the PHY interrupt and
MDIO enter from pins through their synchronizers and are not in the table.

| From | To | Worst ns |
|---|---|---|
| solver | eth_rx, eth_tx, sdram, osc | 4.75, 1.21, 1.65, 1.92 |
| eth_rx | solver, eth_tx | 1.38, 1.16 |
| eth_tx | solver, sdram, eth_rx | 1.62, 2.04, 1.23 |
| sdram | solver, eth_tx | 1.56, 1.24 |
| osc | solver, eth_tx, sdram | 1.50, 2.53, 2.78 |
| asynchronous resets | solver | 4.77 |

Two paths into `clk_dac` are not crossings: the DAC I/O registers take the
solver clock through the DCSC, or the osc clock in the fallback, and their
data comes from solver-domain registers in 14.41 ns (osc: 7.50 ns), against
the solver period of 10.67 ns.

## The committed flow

`make pnr-seeds` at 07c0ee5 (the RTL of df04889 with the stream history of
the DAC block), router1, seeds 1 to 4 side by side. The packed design had
66,151 logic cells (79.1 %), 33,609 flip-flops (40.2 %), 193 DP16KD, 144
MULT18X18D and 186 I/O, and placed at 591,450 to 594,487 of wire.

| Seed | Second placement and route | solver | eth_rx | eth_tx | sdram | osc |
|---|---|---|---|---|---|---|
| 1 (committed) | 2,917 s, complete | 55.39 | 143.62 | 133.44 | 102.86 | 206.19 |
| 2 | 2,970 s, complete | 55.56 | 139.55 | 103.02 | 99.91 | 151.54 |
| 3 | 2,873 s, complete | 52.94 | 120.93 | 115.93 | 96.09 | 160.93 |
| 4 | 4,271 s, complete | 48.51 | 141.74 | 104.49 | 105.94 | 136.54 |

Targets are 93.75, 125, 125, 100 and 25 MHz. No seed reports a hold
violation. On seed 1 only the solver clock misses. Its worst path again
starts at the scheduler's `step_start` (3.12 ns of routing to core 2's
`go`), and `go` then reaches the sequencer's word-valid flags and the
operand store's write rounding through 16 LUT levels: 18.05 ns, 3.28 ns of
it logic. `go` is a combinational AND of `step_start` with the core's state,
so a registered start a cycle ahead in each core is the first timing fix.

The worst routed paths between clock domains on seed 1 are 1.24 to 3.45 ns,
and 2.10 to 5.17 ns from and to the asynchronous resets. On every seed they
stay below one period of the destination clock, at most 4.72 ns (osc into
sdram on seed 4). From the solver domain into the DAC I/O registers the
paths take 13.52 ns (13.01, 13.13 and 14.61 on seeds 2 to 4), against 10.67.

![Cell density of 07c0ee5, seed 1, routed, three pixels per tile, drawn by flow/placement_png.py](top-full-6.png)

## Core alone

`make sched-route` at 871b428: 98.42, 93.90, 88.72 and 96.35 MHz on seeds 1
to 4 against 93.75 (89.61, 96.31, 94.57 and 90.67 at 8a5b589). The core is
placed with the whole device to itself, so its timing moves with the seed by
more than the cuts change it.

## Not run or not kept

- A synthesis with wide LUTs (`synth_ecp5` without `-nowidelut`) packed into
  70,968 logic cells (84 %) against 69,321 and was not routed.
- The bitstream of the routed design was not packed or loaded, and no
  hardware was involved.
- `make full` was not run after `make pnr-seeds`, because it would place and
  route again. Its checks were run by hand: `flow/report.py` on each seed's
  report and log, and the route's completion in each log.
