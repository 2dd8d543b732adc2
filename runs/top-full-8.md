# top-full-8: first route of the design with the per-channel DAC block

`make full` at 2caa324, the RTL with the faulted-value marks in the DAC
channels (`runs/dac-fault-move.md`), seeds 1 to 4 side by side, timing-driven
placement and router1 as in `runs/top-full-7.md`. The packed design has
78,366 LUT4 of 83,640 (93.7 %), 43,041 flip-flops (51 %), 193 DP16KD and 153
MULT18X18D, against 66,189 LUT4 (79.1 %) with the shared DAC pipeline.

## Results

The run was stopped unfinished, with router1 still working on every seed
after about 18,000 s of routing. A seed of the 79 % design took 5,625 to
6,527 s in all.

| Seed | placed wire | solver, placer estimate (MHz) | arcs still queued at about 18,000 s of routing (of about 329,900) |
|---|---|---|---|
| 1 | 739,839 | 62.83 | 110,167 |
| 2 | 783,748 | 55.45 | 154,021 |
| 3 | 763,526 | 57.54 | 146,067 |
| 4 | 754,088 | 62.03 | 130,045 |

```
Info: Max frequency for clock              '$glbnet$clk_solver': 62.83 MHz (FAIL at 93.76 MHz)
Info:    1052000 |   429173     621075 |  638   362 |    110167|     193.50   18045.38|
```

The placed wire is 20 to 26 % above the 616,000 to 620,576 of the 79 %
design, and router1 needed more than a million arc routings on seed 1
without converging. The DAC block takes 28,297 cells of the placement,
spread through the middle of the device between the cores' bands
(red below). The cause is the per-channel code pipelines' size; the shared
stage per bus listed in the README is the change that would bring the
design back towards 80 %.

![Placement of 2caa324, seed 1, by unit: core 0 blue, core 1 green, core 2 purple, DAC block red, capture orange, Ethernet cyan, the rest grey; drawn by flow/placement_png.py --units](top-full-8.png)

## Not run

- No seed finished routing, so there is no routed frequency, hold check,
  crossing check or bitstream of this design.
