# top-full-4: what the whole design's wire costs, and the cuts it led to

`runs/top-full-3.md` left the whole design placed at 81 % with no router
converging. This round measured why before changing anything. Every run
below uses `nextpnr-ecp5 --85k --package CABGA756 --speed 8`, the committed
constraints, `--placer static` and seed 1 unless noted. A pre-route script
(now `flow/dump_placement.py`) wrote every placed cell's tile and every
net's cells, and we estimated each net's wire as its bounding box times a
fanout factor (1 up to three sinks, then 1 + 0.6 ln(k/3 + 1)) and summed it by
the hierarchy of the net's driver.

## Demand against supply

router2 reports the demand on every wire type. At the fourth iteration of
the 9c716b9 run with anchors and timing-driven placement (`runs/top-full-3.md`),
the general routing was asked for far more than a router can share out:

| Wire type | Wires | Demand | Overused |
|---|---|---|---|
| span 2, horizontal and vertical | 191,008 and 192,000 | 80 and 84 % | 11,207 and 17,655 |
| span 6, horizontal and vertical | 95,504 and 96,000 | 79 and 67 % | 11,671 and 4,815 |
| span 1, horizontal and vertical | 68,604 and 47,500 | 63 and 76 % | 6,108 and 3,557 |
| span 0, horizontal and vertical | 47,000 and 47,000 | 68 and 63 % | 2,640 and 1,222 |

The lowest overuse that router2 reaches follows the placed wirelength (the
placer's own figure after refinement) almost in a straight line, about 0.22
overused wires per unit of wirelength above roughly 480,000:

| Netlist | Placed wirelength | router2 lowest overused |
|---|---|---|
| 11ea6c6 (87 %), no timing | 664,643 | 43,664 |
| 9c716b9 (81 %), no timing | 783,123 | 65,888 |
| 9c716b9, hard blocks refined | 740,242 | 63,322 |
| 9c716b9 with the DAC block replaced by a stand-in | 630,273 | 34,002, still falling at iteration 6 |
| 246bc74 (table word copies reverted), no timing | 688,345 | 51,089 |

So the smaller netlist of 9c716b9 needed more wire than the larger one of
11ea6c6, and a route needs roughly 35 to 40 % less placed wire than 9c716b9
has.

## Where the legalization goes

The static placer's analytic solution of 9c716b9 had an HPWL of 608,000. Its
final legalization took that to 872,000, and the greedy refinement that
follows brought it back to 783,000. HeAP with the same anchors (refined)
ended at 769,927, its strict legalization taking the spread solution from
723,447 to 857,970. `--parallel-refine` changed nothing with the static placer
(router2's first three iterations gave the same overuse as without it). Mapping without
`-nowidelut` gave 68,104 logic cells against 67,835 and was not placed.

## Where the wire goes

Estimated wire of 9c716b9 by the driver's hierarchy, three cores summed:

| Drivers | Share |
|---|---|
| L units | 15.4 % |
| table stores (`lane`) | 13.6 % |
| N units | 11.6 % |
| DAC buses (code pipelines, settings, issue) | 10.1 % |
| value file copies | 5.5 % |
| capture | 4.5 % |
| DAC channel captures | 4.1 % |
| microprogram | 3.9 % |
| Ethernet | 3.8 % |

Placing 11ea6c6 the same way and comparing group by group showed that the
table stores alone went from about 52,000 to 139,000 between the two commits
(the total from 885,000 to 1,020,000). That is the pair of cleared output
register copies of 9563c97, one by N and one by L, with every block RAM
output feeding both. Reverting it (246bc74) costs 1,209 cells a core and
saves 12 % of the placed wire (`runs/core-fit.md`).

To learn what the DAC block costs, we synthesized 9c716b9 with the block
replaced by a register that folds all its inputs (a measurement netlist,
never committed). The placed wirelength fell from 783,123 to 630,273 and
router2's overuse at the third iteration from 71,500 to 47,337. Its four
code pipelines with twelve multipliers sat in the middle of the device,
between the three cores that feed them and the pins on the right, and their
multiplier outputs alone took about 43,000 of estimated wire. The DAC block
now has one code pipeline for all twelve channels (`runs/dac-shared.md`).

## Flow

Two flow changes came out of the runs, and `make pnr-seeds` now uses both:

- `flow/anchor_refine.py` takes a first placement of the seed and moves each
  hard block to the site nearest the cells it is wired to, each core within
  its band, solved as an assignment problem per core and kind. On 9c716b9 it
  cut the placed wirelength from 783,123 to 740,242 and router2's lowest
  overuse from 65,888 to 63,322.
- router2 with `--router2-alt-weights`. On 9c716b9 its default weights
  bottomed out at 65,888 and then diverged. The alternate weights went
  78,951, 64,429 at the fourth iteration, 59,842 at the seventh and 56,342 at
  the nineteenth, still falling by about 100 an iteration. On the reverted
  netlist they went 73,739, 54,086, 47,086 at the eighth and 43,238 at the
  thirteenth.

## Fourth attempt at the route

`make pnr-seeds` at 28dadbb (table word copies reverted, the shared DAC code
pipeline, the flow above, timing-driven placement), four seeds side by side.
The packed design:

```
TRELLIS_COMB: 67821/ 83640    81%
  TRELLIS_FF: 38789/ 83640    46%
      DP16KD:   193/   208    92%
  MULT18X18D:   144/   156    92%
```

The logic cell count is about that of 9c716b9 (67,835), because the revert
took back about as many cells as the DAC block gave up, but the placed wirelength fell from about 755,000 (the
timing-driven runs of `runs/top-full-3.md`) to 643,000 to 657,000.
anchor_refine moved the hard blocks from 147,812 to 142,348 units of distance
to their nets on seed 1.

| Seed | Placed wirelength | Overused wires, iterations 1, 4, 10, 20 | Lowest | Last |
|---|---|---|---|---|
| 1 | 643,310 | 70,251, 50,748, 39,924, 34,191 | 30,305 at 38 | 31,217 at 47 |
| 2 | 652,217 | 70,916, 52,669, 41,640, 36,651 | 33,660 at 41 | 33,733 at 42 |
| 3 | 657,452 | 70,933, 53,909, 42,770, 37,922 | 34,556 at 36 | 35,192 at 39 |
| 4 | 646,589 | 71,072, 53,131, 41,952, 36,294 | 33,783 at 38 | 34,286 at 39 |

The overuse halved against the third attempt and no run diverged, but every
seed levelled off between 30,000 and 35,000 after about 35 iterations, and we
stopped them after 75 minutes of routing. The placer's estimates before
routing were 48.1 to 54.9 MHz for the solver clock, 103.4 to 136.8 for
eth_tx, 78.6 to 124.9 for rxc and 89.9 to 102.7 for sdram.

![Cell density of 28dadbb, seed 1, three pixels per tile](top-full-4.png)

This is the fourth attempt to route the whole design, and it still fails.
By the line above, router2 needs a placed wirelength of roughly 480,000, about
a quarter less than these runs. The cores' own units carry most of what is
left (L, N, the table stores and the value file copies were 46 % of the
estimate at 9c716b9), so the next cut is in the core, toward the customer's
12,400 cells a core.

## Not run

Router1 was not run this round. Region constraints were not tried again.
The DAC timing round (0265d65) and the core's one-hot table selects came after
28dadbb and are not in these runs.
