# Where the second core's logic cells go

We synthesized `kh_core` at commit 7862a91 with its hierarchy kept, so that
every unit is counted on its own, with `make core-breakdown` (removed with
the second core; `make sched-breakdown` does the same for the scheduled core)
(`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`). The
script `tools/cell_breakdown.py` turns the per-module statistics into logic
cells the way nextpnr packs them: a LUT4 is one cell, a CCU2C two, and a
16 x 4 LUT RAM six (four for its storage and two for its write port). The
core's own logic is its total less every submodule.

```
module                                         LUT4  CCU2C  DPR16X4     FF  MULT  DP16KD  cells
kh_fdp (lane 0 to 3, each)                     2499    325        0   1234     4       0   3149
kh_lane (each, without its FDP)                1479     48      183    495     0       0   2673
kh_table (each)                                 310      0        0    385     0       8    310
kh_solver (without its units)                  4629    148      241   1336     0       0   6371
kh_fdp (solver long unit)                      3869    398        0   2132    12       0   4665
kh_recip                                        853    465        0    465     0       0   1783
kh_sources (without the sine unit)              403     34       60     22     0       0    831
kh_sine                                         122     36        0    707     1       2    194
kh_fdp (sine source)                           1226    188        0    586     1       0   1602
kh_core (own logic)                            4189     92      174   1969     0       0   5417
kh_core (whole)                               32458   2853     1207  15673    30      34  45406
```

The arithmetic units take about 21,000 cells and the control and memories
about 24,000. The four lanes' issue logic, the solver's scoreboard and the
operand copies in LUT RAM are the largest parts outside the arithmetic, and
the LUT RAM alone (1,207 DPR16X4) takes about 7,200 cells, which the LUT4
counts of the earlier records did not show.

The 8-slot narrow FDP that the scheduled core would use was synthesized alone
with `flow/ooc/synth.sh build/arith/plan3/n8 kh_fdp nowidelut LONG=0 TERMS=8
SLOTS=8 PASS=1`: 3,531 LUT4, 345 CCU2C, 1,550 FF and 8 MULT18X18D, about
4,221 cells. A 4-slot, 4-term unit gave 2,112 LUT4 and 173 CCU2C, about
2,458 cells.

These figures are the basis of the size estimate of the scheduled core. No
place and route was run for them.
