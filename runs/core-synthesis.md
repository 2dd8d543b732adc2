# One core out of context

We synthesized `kh_core` alone with `yosys` (`read_slang`, `synth_ecp5 -nowidelut`) and placed it
with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 --seed 1`. The
full run is `make core-synth`. The arithmetic units in `rtl/arith` were the versions in the tree at
the time, with the latencies listed in the latency record. One core does not fit a third of the
device, and the placed core does not reach 125 MHz.

## Resources

The whole core, and each unit synthesized alone with the same script, gave these counts.

| Block | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| `kh_core` | 52,899 | 4,313 | 30,992 | 673 | 34 | 30 |
| `kh_lane` (one of four) | 7,241 | 524 | 3,116 | 95 | 8 | 4 |
| of which narrow `kh_fdp` | 2,487 | 529 | 1,946 | 0 | 0 | 4 |
| `kh_solver` | 13,390 | 1,868 | 9,558 | 183 | 0 | 12 |
| of which long `kh_fdp` | 4,090 | 858 | 3,481 | 0 | 0 | 12 |
| of which G sum `kh_fdp` (PASS 5) | 2,871 | 508 | 1,964 | 0 | 0 | 0 |
| of which share sum `kh_fdp` (PASS 4) | 2,751 | 191 | 1,079 | 0 | 0 | 0 |
| of which `kh_recip` | 352 | 369 | 603 | 0 | 0 | 0 |
| `kh_sources` | 3,263 | 197 | 2,691 | 66 | 2 | 2 |
| of which `kh_sine` | 931 | 163 | 1,069 | 0 | 2 | 2 |

Every table bank maps to a DP16KD in 512 x 36 mode, 32 per core, and the log shows each as
`mapping memory kh_core.lane[k].sub.table_store.bank[b].mem via $__PDPW16KD_`. The other two
DP16KD hold the sine table. The EBR output register is a fabric register, because the yosys ECP5
library maps the EBR without its own output register.

The row program takes 80 bits per row (16 for the head, 32 for each operand word), of which 56
are used: kind 2, term count 3, first word 6, destination 5 and eight operand indices of 5. A lane
reads one row per cycle, so the core reads 320 bits of row program per cycle from LUT RAM. This
settles the microprogram question of the design review: it fits in LUT RAM and takes no EBR port.

nextpnr packed the core into 81 % of the device.

```
Info:           DP16KD:      34/    208    16%
Info:       MULT18X18D:      32/    156    20%
Info:       TRELLIS_FF:   31920/  83640    38%
Info:     TRELLIS_COMB:   68309/  83640    81%
Info:     TRELLIS_RAMW:     607/  10455     5%
```

These lines come from the netlist before the last clean-up, which moved the source parameters
back into LUT RAM and removed two small multipliers that the G read address had inferred.

## LUTs against the estimate

The estimate for one core is 12,400 LUTs (900 gate capture, 1,000 table store, 5,500 engine and
5,000 solver). We measured 52,899 LUT4 and 4,313 carry cells, so three cores cannot fit. The
review finding on engine LUTs is confirmed and is worse than it predicted.

| Part | Estimate | Measured LUT4 |
|---|---|---|
| Four lanes (engine, table store, switch logic) | 7,400 | 28,964 |
| Solver | 5,000 | 13,390 |
| Sources | | 3,263 |
| Registers, state, CRC, gate capture | | 7,282 |

The eight FDP units account for about 20,000 LUT4. Most of the rest sits in wide multiplexers:
each lane selects four operands out of twenty and four table words out of eight per cycle, the
long unit selects its sixteen 44-bit factors among the solver's results, and the history terms
are read through a 32-way multiplexer. The likely cuts are operand copies in LUT RAM instead of
register multiplexers, a narrower operand path into the narrow units (26 bits instead of 44) and
one pass-through unit for G and the share sums. None of them brings three cores below the device,
so the per-core budget has to be revisited in the specification.

## Timing

The placer estimated 27.1 MHz against 125 MHz (`Max frequency for clock 'clk': 27.08 MHz (FAIL at
125.00 MHz)`), with the worst endpoints 23 ns short. The arithmetic units reach 129 MHz or more
alone, so the long paths are in the core logic. Routing did not finish, so there is no routed
figure and no critical path report yet. The default router still had 160,721 of 250,078 arcs to
route after 45 minutes, and `--router router2` came down from 47,106 to 15,335 overused wires in
13 iterations and then rose again to 18,020 at iteration 17, when both runs were stopped. At 81 %
of the device the core is congested on its own.

Likely candidates for the long paths are the operand selection in front of the long unit, which decodes the operation and
selects among the solver's results in one cycle, and the stall and issue signals that fan out to
every pipeline register of a lane.

## What was not run

No routed result, no second seed and no simulation of the synthesized netlist.

# Rework of the lanes, the sources and the core registers

The lanes, `kh_sources` and the core's own logic were reworked up to commit b3f52bf, with the
solver and the arithmetic units unchanged. Every figure below comes from the same script as
before (`read_slang`, `synth_ecp5 -nowidelut`). For a unit alone we now keep the hierarchy
(`read_slang --keep-hierarchy`) and turn the units inside it into black boxes, which
`make core-units` does and checks against the budgets. The first column repeats that
measurement on the tree before the rework.

| Unit | Budget LUT4 | LUT4 before | LUT4 after | FF before | FF after | DPR16X4 after |
|---|---|---|---|---|---|---|
| `kh_lane` without its `kh_fdp` | 1,500 | 5,162 | 1,791 | 1,209 | 880 | 183 |
| `kh_sources` without `kh_sine` | 1,500 | 2,341 | 403 | 1,687 | 22 | 60 |
| `kh_core` without lanes, solver and sources | 2,000 (2,500 FF) | 7,396 | 3,971 | 6,423 | 1,969 | 174 |
| `kh_core`, whole | | 52,846 | 34,993 | 31,000 | 23,624 | 1,149 |

The sources meet their budget. The lane misses it by 291 LUT4 and the core logic by 1,971 LUT4,
so `make core-units` fails on both. The core logic meets its flip-flop budget.

nextpnr packs the whole core (`--pack-only`) into 63 % of the device's logic cells, against 81 %
before. Each LUT RAM of 16 x 4 also takes two LUT positions for its write port (`RAMW LUTs:
2298/20910`).

```
Info:           DP16KD:      34/    208    16%
Info:       MULT18X18D:      30/    156    19%
Info:       TRELLIS_FF:   23624/  83640    28%
Info:     TRELLIS_COMB:   52807/  83640    63%
Info:     TRELLIS_RAMW:    1149/  10455    10%
```

## What changed

Operands are read from LUT RAM. Each lane keeps one copy per multiplier slot of its history
terms (both banks) and of a shared memory with the sources (both banks), wp, dw and the old w
(both banks), so the 20-way selection of 26-bit operands is gone. We also stopped moving table
words. Each bank feeds the multiplier slot of its own number and only the 5-bit operand index is
rotated into place, which the FDP allows because its sum does not depend on the order of the
terms. A short row takes bank `s` or `s + 4` in slot `s`, and a long row takes all eight. The
output register of every bank the read does not use is cleared, so the fault checks and the word
returned to the solver need no selection at all.

History terms, initial values, source values and phases sit in LUT RAM with a bank bit per term,
which the commit flips for the terms written in the step. This replaced about 5,000 flip-flops
(`j`, `j_op`, `j_next`, `j_op_next`, `j_init_mem`, the source registers). LUT RAM cannot be reset,
so after a configuration reset the core writes zeros into all of it for 64 cycles while the bus
waits. That also removed the per-entry "written" bits and their gating.

A lane no longer keeps a mask per row kind and a pending bit per row. Between steps it scans its
row program twice, counting and then placing the rows, and writes an issue order into a small LUT
RAM: PASS rows, OUT rows without and then with a w term, HIST rows likewise, each group in program
order. A step then walks a cursor over contiguous ranges of that order. The rows with the same
destination keep their order, because it is kept within each group and the w rows finish last as
before. The order is rebuilt after any row write, and a step starts only when every lane has it.

The lanes' copies of wp, dw and the new w are written by the core once the solver's values are
final. The new w_c is copied when the solver presents it on its result stream. The solver has no
strobe for dw and wp, so those eight entries are compared with what was last copied. An earlier
version compared all twelve entries every cycle and cost 1,370 LUT4 and 620 FF.

The bus readback took 3,500 LUT4, most of it in two copies of the wide selection of SWITCH,
GTERM and TIE (one for the bus and one for the CRC scan) and in a priority chain over every
readable register. These registers now have readback copies in LUT RAM shared by the bus and the
CRC scan, and the readable groups are combined with an OR.

The yosys log shows the new memories mapped as intended, for example:

```
mapping memory kh_core.lane[0].sub.table_store.bank[7].mem via $__PDPW16KD_
mapping memory kh_core.j_solver_mem via $__TRELLIS_DPR16X4_
mapping memory kh_core.lane[3].sub.slot[3].shared_mem via $__TRELLIS_DPR16X4_
```

## Where the lane and the core still spend

We found the large parts by removing one function at a time from a copy and synthesizing again.
In a lane, the six 36-way gate selections take about 185 LUT4, the operand reads 180, the parity
checks of eight words 145, the four slot coefficients 128 and the operand index rotation 60. The
row masks, pending rows and w rows took about 340 before the issue order replaced them. In the core logic, the copies into the lanes' operand
memories take about 1,300 with their comparisons and the wp registers, mostly the selection of
twelve 26-bit sources into one write port. The readback of 44-bit values takes about 330 (the
history and initial memories are four LUT RAMs deep), the row readback 300, the w registers 170,
the CRC step 130 and the solver's history read 160. A write strobe for dw and wp from the solver
would remove the comparisons.

## Timing after placement

We placed the reworked core alone at bb2c99d (`nextpnr-ecp5 ... --out-of-context --freq 93.75
--seed 1 --no-route`, 15 minutes). The estimate is no better than before the rework:

```
Info: Max frequency for clock 'clk': 28.18 MHz (FAIL at 93.75 MHz)
```

Without routing nextpnr gives no path report. A count of logic levels between registers in the
synthesized netlist, with a carry cell weighted as a tenth of a LUT, puts the deepest paths in
the solver's long unit (about 46 cells, most of them one carry chain) and, outside the arithmetic,
in the core's operand copies: the comparison of wp and dw with their last copies fed the choice of
the entry to copy, the lanes' pass start and `go`, about 21 LUT levels. At b3f52bf `go` no longer
depends on the copies and the pass start uses the pending copies only, but the comparison still
feeds the write data and the dw readiness.

## What was not run

No routing, so no routed timing and no critical path report, and no second seed. The figures are
for one core only.
