# top-full-5: where router2 runs out of wire, the cuts that followed, and two more routes

`runs/top-full-4.md` measured the placed wire by hierarchy. This round asked
router2 itself where it fails: with `--router2-heatmap` it writes, after
every iteration, the overused wires of each net and of each tile.
`flow/congestion.py` sums them by the hierarchy of the net and by bands of
rows and columns. Every run below uses the committed constraints,
`nextpnr-ecp5 --85k --package CABGA756 --speed 8`, `--placer static`, the
two placements of `make pnr-seeds` (band anchors, then the hard-block sites
of `flow/anchor_refine.py`) and router2 with its alternate weights, on seed 1
unless noted. The runs named by a netlist's commit were made with the flow's
commands from a script outside the repository, with the heatmap option
added; `make pnr-seeds` writes the maps since 1bc7edf.

## Where the overuse is

At 3e16697, seed 1, the seventeenth iteration had 78,258 overused wire uses
on 32,704 nets (a net counts each of its overused wires):

| Nets driven by | Share | Nets |
|---|---|---|
| long unit L | 13.4 % | 5,967 |
| narrow unit N | 10.5 % | 4,449 |
| table store output registers (`entry`) | 10.4 % | 2,831 |
| table block RAM outputs into those registers (`lane`) | 5.0 % | 2,214 |
| value file copies | 4.5 % | 1,151 |
| issue block | 4.1 % | 340 |
| source unit | 3.0 % | 1,396 |
| gate distribution register | 2.6 % | 36 |
| switch line decode and line registers | 4.4 % | 1,247 |
| DAC channels | 2.3 % | 621 |
| DAC write data register | 1.9 % | 21 |

The single nets with the most overused wires were the two solver resets
(151 and 111), the four lane selects of N in the issue block (75 to 128
each, each driving 288 AND terms), the DAC block's write data and address
(up to 97) and core 0's gate distribution register (up to 84). Core 0's,
because yosys had merged the three cores' gate synchronizers and
distribution registers into one set, whose `(* keep *)` marks only the wire.

By rows the overuse is far from even. Rows 20 to 49 carry 57 % of the
overused wires of the tile map (16,568, 14,514 and 11,797 in the three bands
of ten rows, against 1,593 to 6,292 in the others). That band holds the block RAM rows 22 and 46, where
`anchor_refine` puts 96 of the 96 table block RAMs, the multiplier row 34,
35 % of L's cells, 65 % of the table stores' cells, 54 % of the issue block's
and every switch line register.

## Cuts

Each keeps the ports, the register map, every result bit and every cycle at
the ports (the top-level `phase` test gives the worst gate edges to a DAC
write as 165.5, 166.5 and 168.5 cycles after each).

| Commit | Change |
|---|---|
| 47b3b8b | register bus: one copy of the access per slave, loaded by that slave's requests |
| 61a92ca | table stores: the block RAM's own output register (`DP16KD` instantiated for synthesis with `REGMODE` `OUTREG`), 1,152 flip-flops a core fewer |
| 8a5b589 | gate map registered straight from the synchronizer in place of the distribution register; a lane select per N slot; every register whose output is marked keep stays separate in synthesis |
| 5415c28, 69c08b7 | DAC block: the code and trip arithmetic take their own copy of the write data |
| 5c0e932 | table writes and switch lines from a register per lane |

The whole design at 5c0e932 packs into 69,321 logic cells (82 %) and 36,141
flip-flops (43 %), against 68,889 and 38,060 at 3e10007; a core is 17,881
cells and 8,837 flip-flops (`make sched-breakdown`).

These cuts move router2's early iterations but hardly its floor:

| Netlist | Placed wire | Overused at iteration 1, 4, 10, 20 | Lowest |
|---|---|---|---|
| 3e16697 | 626,543 | 72,265, 52,721, 42,412, 36,092 | 31,671 at 60 |
| 61a92ca (register bus, table output registers) | 619,173 | 71,803, 50,900, 39,817, 35,117 | 32,725 at 42 |

The placer's wire figure is a half-perimeter sum, which grows when one net
becomes several: the register bus copies alone placed at 640,066 and
629,013 on seeds 1 and 2 against 626,543 and 619,424, though their nets no
longer cross the device.

## Floorplans tried

- Quadrants (3e16697). Cores 0 and 1 on the left and right halves of the
  two upper multiplier and block RAM rows, core 2 across the lower rows.
  Placed wire 626,271 against 626,543, overuse 44,912 at the tenth iteration
  against 42,412.
- Table block RAMs spread over the four rows (5c0e932), lane k of each core
  in row 22, 46, 70 or 82. Placed wire 699,258 against 646,784, and 51,858
  overused at the tenth iteration against 39,985. The lanes' words then
  travel to N and L across the core.

Neither was kept.

## Fifth attempt

`make pnr-seeds` at 69c08b7, four seeds side by side, timing-driven as
before. The packed design had 69,123 logic cells and 35,229 flip-flops. We
stopped the runs after 33 to 38 iterations, when every seed had levelled
off:

| Seed | Placed wire | Overused at iteration 1, 4, 10, 20 | Lowest |
|---|---|---|---|
| 1 | 633,205 | 74,511, 53,016, 40,811, 35,657 | 33,215 at 32 |
| 2 | 634,228 | 73,811, 51,515, 40,604, 35,184 | 33,175 at 30 |
| 3 | 634,462 | 73,584, 51,991, 39,838, 33,460 | 30,914 at 33 |
| 4 | 630,875 | 72,606, 51,813, 40,865, 35,467 | 33,980 at 26 |

The placer's estimates before routing were 51.1 to 62.9 MHz for the solver
clock.

## Without timing-driven weights

Routing is limited by wire, so we placed and routed 5c0e932 on seed 1 with
`--no-tmdriv` as well (same hard-block sites as its timing-driven run):

| 5c0e932, seed 1 | Placed wire | Overused at iteration 1, 4, 10, 20 |
|---|---|---|
| timing-driven | 646,784 | 75,251, 51,589, 39,985, 35,269 |
| `--no-tmdriv` | 631,210 | 68,827, 42,283, 32,395, 28,178 |

`make pnr-seeds` has used `--no-tmdriv` since 78ef8d4.

## Sixth attempt

`make pnr-seeds` at 78ef8d4 (the netlist of 5c0e932, both placements and the
route with `--no-tmdriv`), four seeds side by side. The packed design:

```
  TRELLIS_IO:   186/   365    50%
      DP16KD:   193/   208    92%
  MULT18X18D:   144/   156    92%
  TRELLIS_FF: 36141/ 83640    43%
TRELLIS_COMB: 69321/ 83640    82%
```

| Seed | Placed wire | Overused at iteration 1, 4, 10, 20, 40 | Lowest | Last |
|---|---|---|---|---|
| 1 | 615,481 | 68,618, 40,278, 30,033, 26,179, 23,242 | 21,909 at 56 | 22,369 at 72 |
| 2 | 605,498 | 66,997, 38,388, 28,025, 23,896, 21,547 | 19,353 at 75 | 19,984 at 77 |
| 3 | 609,000 | 68,096, 40,549, 30,018, 26,231, 23,333 | 21,011 at 81 | 21,440 at 85 |
| 4 | 614,870 | 68,434, 41,837, 31,666, 26,646, 24,827 | 22,929 at 73 | 22,996 at 75 |

Every seed had levelled off when we stopped the runs after about 87 minutes
of routing. Over the last ten iterations seeds 1 and 4 fell by 368 and 544
overused wires, and seeds 2 and 3 rose by 503 and 86. The placer's estimates
for the solver clock, without timing weights, were 42.8 to 46.4 MHz.
router2's map of the last iteration of seed 2:

```
iteration 77: 40456 overused wire uses on 20416 nets
    uses  share   nets  group
    6348  15.7%   2524  core.entry[]
    6027  14.9%   4114  core.long
    5382  13.3%   3244  core.narrow
    1869   4.6%    660  core.value_copy[]
    1742   4.3%    349  core.issue
     963   2.4%    356  core.table_entry_word[]
     937   2.3%    107  core.gate_sync[]
     865   2.1%    730  core.switch_line[]
     855   2.1%    599  core.sources
     789   2.0%    317  core.line_value[]
     744   1.8%    356  dac_block.g_channel[]
     688   1.7%    550  core.switches
rows by 10: 2180 3490 7717 9068 7379 3082 3008 2214 1679 273
columns by 10: 3760 5400 4143 2173 3211 4928 4192 1653 1854 2984 3606 1962 224
```

The overuse floor fell from about 31,700 (3e16697, timing-driven) to about
19,400 to 22,900, but the table words into the selection, L, N and the value
file copies still hold 48 % of it, and rows 20 to 49, with the table block
RAMs and the upper multiplier row, 60 %. A route needs the core itself to be
smaller, toward the customer's 12,400 cells, and the gate map (8 % of the
overuse, 864 line registers a core) is the next place to look.

![Cell density of 78ef8d4, seed 1, three pixels per tile, drawn by flow/placement_png.py](top-full-5.png)

router2 with its default weights on the same placement of seed 1 had 40,427
overused wires at the fourth iteration and 40,014 at the tenth, against
40,278 and 30,033 with the alternate weights. HeAP with a density limit of
0.8 (`--placer-heap-beta 0.8`, 5c0e932, no timing weights) placed at 679,191
and had 46,063 overused at the fourth iteration.

## Core alone

`make sched-route` at 8a5b589 (table output registers, gate map, lane
selects): 89.61, 96.31, 94.57 and 90.67 MHz on seeds 1 to 4, against 96.88,
96.60, 90.81 and 93.74 at fee8f66. Seed 1 ends on the state-store block RAM
into L's row exponents (4.10 ns clock to output of a block RAM without its
output register, 6.05 ns of routing), as seed 4 of fee8f66 ended on the same
block RAM into the operand rounding. Seed 4 ends
on a table block RAM's output register through the word selection into L's
exponents, with 9.05 ns of routing: the fabric register that the block RAM's
own register replaced could sit between the two.

## Not run

Router1 was not run this round. No seed of either attempt was routed to the
end, so there is still no routed frequency, hold slack or bitstream.
