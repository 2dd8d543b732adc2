# Interface solver rework

The solver used to issue its work in a fixed order through one long FDP unit and keep two
pass-through units beside it, one for G with the tie matrix and one for the share sums R. Every
result sat in registers, and the long unit selected its sixteen factors among all of them, which
cost about 3,300 LUT4 of multiplexers. We replaced this with one long unit (`TERMS 8, SLOTS 4,
PASS 0`) that does every sum of the solve, including the G and R sums and the VADDs of w, wp and
the history terms, and the reciprocal beside it. A pass-through term enters the long unit as its
product with 1.0, which gives exactly the P and E that the numerics page defines for a
pass-through term, so no result changes.

The issue stage now takes whichever operation has all its inputs, scored from the results as they
return, so an operation can issue in the cycle after its last input comes back. The G and R sums
follow the returned words, then come the w VADDs, then the scheduled operations in order of the
longest remaining path (residual, G minors, column-4 minors, det G, numerators, scale), then the
wp VADDs. A history VADD goes straight to the unit in a cycle when the issue register is empty.
The factors are kept in LUT RAMs that are laid out by unit slot, so each slot reads one or two RAM
copies instead of a wide register multiplexer. Each RAM has a single write port fed from one
stream (lane words, g-term values or long unit results). A g-term word is written over a G word of
row 0, so the g-term reads wait until every sum of row 0 has been issued. The g-terms of a row
that sit in the slot of their own lane and read the same word come in one table read.

## Results

Synthesis of `kh_solver` alone (`make solver-synth`, `synth_ecp5 -nowidelut`) with today's
arithmetic units:

| Build | LUT4 | CCU2C | FF | DPR16X4 | MULT18X18D |
|---|---|---|---|---|---|
| before (53fbf6b) | 13,409 | 1,868 | 9,558 | 183 | 12 |
| after | 7,882 | 1,178 | 4,611 | 240 | 12 |
| limit | 8,000 | | 6,000 | | |

```
solver-synth: FAIL, 13409 LUT4 and 9558 FF against 8000 and 6000      (before)
solver-synth: PASS, 7882 LUT4 and 4611 FF against 8000 and 6000       (after)
```

Note that the DPR16X4 count went up by 57. Each one takes a slice pair on the device, so the
LUT4 figure alone understates the area by about that many slices.

Solve milestones from `make solver-latency`, in cycles from `lanes_final` to the last step's
`dw_ready` and `wnew_ready`, worst step of 100 (the trace prints cycles from go as well):

| Image | m | dw before | dw after | w before | w after |
|---|---|---|---|---|---|
| `lane1` | 1 | 84 | 68 | 95 | 80 |
| `lanes4` | 4 | 107 | 88 | 118 | 100 |
| `forced` | 2 | 91 | 79 | 102 | 91 |
| `mixed` | 4 | 99 | 100 | 110 | 112 |

```
lanes4 g 68/31 residual 80/43 minors 96/59 reciprocal 110/73 numerators 113/76 dw 125/88 w 137/100
mixed g 63/42 residual 74/53 minors 92/71 reciprocal 106/85 numerators 109/88 dw 121/100 w 133/112
```

At the core (`tb/core`, 300-cycle steps) the sample to `out_done` went from 116 to 100 cycles
on `lane1`, 162 to 143 on `lanes4`, 111 to 99 on `forced` and 141 to 142 on `mixed`. Every run
compares all steps with no error, on all four images and on `lanes4` with each fault injection.
The smoke model of `make test-core-smoke` now reaches `out_done` 123 cycles and `step_done` 143
cycles after `step_start` at P = 2, against 134 and 153 in the core latency record.

The `mixed` image got slightly worse. It has six tie entries, and each of them now takes a
five-term G sum of two beats on the shared long unit, where the old design summed G on a unit of
its own. The R sums and the w VADDs also take 11 cycles on the long unit instead of 7. On `mixed`
the reciprocal arrives only 3 cycles ahead of the last numerator, so moving the G sums behind the
R sums would only shift the wait to the reciprocal. The `lanes4` image is limited by the table
port: the 16 G words come one per cycle, and after the last one every step of the chain (R,
residual, column-4 minors, numerators, scale, VADD) is one pass through the long unit.

With the unit latencies the arithmetic rework aims at (long 8, reciprocal 6) we expect every pass
through the long unit to gain 3 cycles. Six of them lie on the `lanes4` path, which gives about
73 cycles to `dw` and 82 to `w`. The figure for `mixed` is about 93 to `w`, because its path
also runs through the reciprocal. These are estimates from the path, not measurements.

## Commands

```
make solver-synth
make solver-latency
make test-solver-exact
make solver-plant
```

`test-solver-exact` runs the core testbench on steps of 300 cycles and passes only on zero
errors with compared steps. `solver-plant` builds the core with the residual's column-2 share
term added instead of subtracted and must see `test-solver-exact`'s check fail, which it does
(`index 2 is 3e65447c000, model be678804000`). The synthesis check failed on the old solver as
shown above.

## What was not run

The reworked solver was not placed or routed, so there is no timing figure for it. The issue
stage reads LUT RAM through a multiplexer of up to five inputs into the long unit's row
registers, and the scoreboard sees the results of the same cycle, which are the paths to watch.
No 90-cycle step passes yet, because the whole core still overruns. The netlist of the solver was
not simulated, and the expected figures for faster units were not measured.
