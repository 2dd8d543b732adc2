# top-full-3: the whole design at 87 and 81 %, placed, not routed

After `runs/top-full-2.md` the design was cut in three rounds: the FDP
alignment moved onto multipliers (11ea6c6, 87 %), then the cores' selection
and control logic and the system units (9c716b9, 81 %). `runs/core-fit.md`
and `runs/sys-area.md` have the cuts. This record covers the place and route
runs on those netlists and on d2598c0 (93 %) with the flow settings we tried
between them. Every run placed. None routed.

## Utilization (9c716b9, `make pack-check`)

```
TRELLIS_IO:     186/    365    50%
    DP16KD:     193/    208    92%
MULT18X18D:     153/    156    98%
TRELLIS_FF:   44079/  83640    52%
TRELLIS_COMB: 67835/  83640    81%
TRELLIS_RAMW:  1304/  10455    12%
```

## Runs

All runs use `nextpnr-ecp5 --85k --package CABGA756 --speed 8` with the
committed constraints. router2 ran with two threads and reports overused
wires after each iteration; router1 reports the arcs still queued.

| Netlist | Placement | Router | Overused wires by iteration, or arcs queued |
|---|---|---|---|
| d2598c0, 93 % | static | router2 | 131,349, 97,852, 80,813, 74,811, 74,440, then up to 87,690 at 8 |
| d2598c0, 93 % | static, no timing | router2 | 133,347, 94,216, 78,138, 73,721, then up to 91,099 at 8 |
| 11ea6c6, 87 % | static | router2, seeds 1 and 2 | 145,190 and 142,530 at 1, lowest 111,091 and 107,730 at 3, then up |
| 11ea6c6, 87 % | static | router1 | 251,511 of 323,584 arcs queued after 4,262 s |
| 11ea6c6, 87 % | static, no timing | router2 | 129,198, 92,096, 76,232, 71,724, then up to 90,893 at 8 |
| 11ea6c6, 87 % | HeAP | router2 | 148,627, 130,625, 127,363 |
| 11ea6c6, 87 % | static, cores in regions | none | legalization had not finished after 40 minutes |
| 11ea6c6, 87 % | HeAP, cores in regions | none | no legal place for a carry chain |
| 11ea6c6, 87 % | static, anchors | router2 | 119,475, 84,238, 64,396, 55,008, 51,149, 49,331, then up |
| 11ea6c6, 87 % | static, anchors, no timing | router2 | 116,801, 76,761, 56,935, 47,581, 44,560, 43,664, then up to 50,975 at 9 |
| 9c716b9, 81 % | static, anchors | router2, seeds 1 and 2 | lowest 72,813 and 72,728 at 4, then up |
| 9c716b9, 81 % | static, anchors, no timing | router2 | 124,482, 87,549, 71,500, 65,888, then up to 73,870 at 7 |
| 9c716b9, 81 % | static, anchors | router1 | 164,238 of about 323,000 arcs queued after 6,012 s of routing, stopped there |
| 9c716b9, 81 % | static, anchors, no timing | router1 | 151,877 queued after 5,469 s, stopped there |
| 11ea6c6, 87 % | static, anchors, no timing | router1 | 86,607 queued after 5,490 s (86,744 at 5,271 s), stopped there |
| 9c716b9, 81 % | static, anchors with the DAC block's multipliers bottom right, no timing | router2 | 124,993, 90,682, 76,437, 72,578, then up to 86,988 at 7 |
| 9c716b9, 81 % | static, anchors with the DAC block's multipliers bottom right | router1 | 234,429 queued after 4,338 s, stopped there |
| 9c716b9, 81 % | static, anchors with the DAC block's multipliers bottom right, no timing | router1 | 210,611 queued after 4,053 s, stopped there |

"Anchors" is `flow/anchors.py`, now part of `make pnr-seeds`: before
placement it fixes each core's 57 block RAMs and 47 multipliers in a vertical
band of its own (columns 0 to 41, 42 to 83 and 84 to 126), which the DSP and
EBR rows of the device allow, and the placer pulls the rest of each core
after them. We first tried region constraints for the same purpose. The
static placer ignores regions until legalization and then searched outward
from each cell's solved position for a site inside its band, which had not
finished after 40 minutes on three runs, and HeAP found no legal place for a
carry chain next to the constrained cells. Fixing the hard blocks kept every
placement legal and took overused wires at the third iteration from 76,232
to 56,935 on the 87 % netlist.

## What the congestion is

router2's heat map of the d2598c0 run showed overuse spread over the middle
of the device, not one hot spot. With the cores anchored (9c716b9, seed 1,
fourth iteration) the congestion by net falls to:

| Nets | Share |
|---|---|
| DAC block | 16.6 % |
| cores' table stores (`lane`) | 9.4 % |
| N's rows | 7.1 % |
| L's rows | 5.8 % |
| Ethernet | 5.0 % |
| value file copies | 4.0 % |
| N's table word OR | 4.0 % |
| capture | 2.9 % |

The DAC block takes every core's result streams and has its multipliers in
the sites the cores leave, which `flow/anchors.py` puts at the bottom
multiplier row of the first two bands, so its four code pipelines end up
across the middle of the device. A variant of the script that first gave the
DAC block the twelve rightmost sites of that row, nearest its pins, and the
cores their columns from the right did not help: router2 bottomed out at
72,578 against 65,888, and router1 queued more arcs than with the committed
script. It is not committed.

Fewer logic cells did not by themselves give fewer overused wires. The
81 % netlist did worse than the 87 % one under the same flow (65,888 against
47,581 at the fourth iteration without timing-driven placement). The cuts
between them added 6,156 flip-flops (registers loaded per input and cleared
through their reset, read through OR trees) and 8 block RAMs, and the block
RAMs are now 92 % used.

## Placement estimates

The placer's estimates on 9c716b9 with anchors, before routing (MHz):

| Placement | solver | eth_tx | rxc | osc | sdram |
|---|---|---|---|---|---|
| timing-driven, seed 1 | 48.10 | 87.70 | 144.38 | 72.36 | 87.33 |
| timing-driven, seed 2 | 47.83 | 84.05 | 148.74 | 85.84 | 82.29 |
| no timing | 36.46 | 63.25 | 130.98 | 118.68 | 81.25 |

Targets are 93.75 MHz for the solver clock, 125 for eth_tx and rxc, 100 for
sdram and 25 for osc.

![Cell density of 9c716b9, timing-driven with anchors, seed 1, three pixels per tile](top-full-3.png)

## What is left

The design is placed on every netlist but no router converged, so there is
still no routed frequency, hold slack or bitstream. The best run, router1 on
the 87 % netlist with anchors and without timing-driven placement, brought
its queue from about 218,000 to 86,607 arcs in 5,490 s, but it had nearly
stopped moving (86,744 to 86,607 in the last 220 s) when the runs were
stopped. The routers were stopped, not failed; no run reported an error. This is the third attempt
to route the whole design, after `runs/top-full-1.md` (did not fit) and
`runs/top-full-2.md` (93 %, placed). What limits it is routing demand, which
the logic-cell count alone does not measure. The next steps we can justify
from these runs are a floorplan for the DAC block next to its pins with its
multipliers in one place, fewer wide OR trees in front of the DAC buses and
the table word copies, and a design below about 70 %, which the customer's
47,600-LUT estimate (57 %) assumes.
