# top-full-9: route of the design with the load presentation

`make pnr-seeds` at 15169eb (the RTL of c14b937 and of every later commit
up to the halt fix 0ed07ca), seeds 1 to 4 side by side with timing-driven
placement and router1 as in `runs/top-full-7.md`, and beside them seeds 1
and 2 with the same two placements and route but `--no-tmdriv`, which had
cut the placed wire of the 79 % design by 4 % (`runs/top-full-6.md`). The
first placement reports 79,352 of 83,640 logic cells (94.9 %), 43,339
flip-flops (51 %), 193 DP16KD and 153 MULT18X18D, against 78,366 cells at
2caa324 (`runs/top-full-8.md`).

## Results

No seed finished routing. The runs were stopped after 9,274 to 9,831 s of
routing, when no further time was left for them.

| Run | placed wire | solver, placer estimate (MHz) | routing time (s) | arcs routed | arcs still queued (of about 332,900) |
|---|---|---|---|---|---|
| seed 1 | 760,693 | 58.37 | 9,492 | 690,000 | 157,202 |
| seed 2 | 769,390 | 55.24 | 9,363 | 758,000 | 135,282 |
| seed 3 | 765,876 | 60.56 | 9,274 | 478,000 | 198,137 |
| seed 4 | 768,813 | 57.42 | 9,379 | 555,000 | 188,541 |
| seed 1, `--no-tmdriv` | 713,425 | 53.30 | 9,831 | 580,000 | 112,105 |
| seed 2, `--no-tmdriv` | 722,005 | 56.57 | 9,782 | 542,000 | 124,990 |

```
Info: Max frequency for clock              '$glbnet$clk_solver': 58.37 MHz (FAIL at 93.76 MHz)
Info:     690000 |   257279     432538 |  387   613 |    157202|      19.67    9492.21|
```

Without timing-driven placement the placed wire is 6 % lower and the queue
was shorter at the stop (112,105 and 124,990 against 135,282 to 198,137). In
the last 35 minutes the queue fell by 12,540 arcs on the best seed
(`--no-tmdriv` seed 1), by 5,643 and 10,741 on timing-driven seeds 1 and 2,
and not at all on seeds 3 and 4, where router1 spent up to 375 s on a
thousand arcs. At 2caa324 the queue stood at 110,167 to 154,021 after about
18,000 s, so neither variant is on course to finish in a working day.
The placement below is seed 1; the DAC block (red) takes 29,122 cells of it,
spread through the middle of the device between the cores' bands, as at
2caa324. The size of the per-channel code pipelines remains the cause, and
the shared code stage per bus listed in the README is the change that would
bring the design back towards 80 %.

![Placement of 15169eb, seed 1, by unit: core 0 blue, core 1 green, core 2 purple, DAC block red, capture orange, Ethernet cyan, the rest grey; drawn by flow/placement_png.py --units](top-full-9.png)

## Not run

- No seed finished routing, so there is no routed frequency, hold check,
  crossing check or bitstream of this RTL. The last finished layout is of
  6633f0c (`runs/top-full-7.md`), with the shared DAC pipeline.
- No ECO was attempted: the RTL changes since 6633f0c replace the DAC block's
  structure, and there are no ECO scripts in the tree.
