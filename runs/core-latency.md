# Step latency of one core

We measured one step of `kh_core` in the Verilator smoke run (`make core-latency`) and in the core
testbench against the bit-exact model, and compared both with the admission timeline of
`host/kinglet/schedule.py`. The core computes every result bit for bit, but the step does not fit.
At P = 2 on the smoke model the DAC update comes about 154 cycles after the sample against the
limit of 87, and the history work ends at 156 cycles against 90.

## Model

The smoke model has four enabled lanes and m = 4. Each lane has two PASS rows (2 and 4 terms), two
OUT rows (1 term with w, 5 terms with w) and two HIST rows (2 terms with w, 1 term without), and
each residual row has one g-term. The arithmetic units had these latencies in the run.

| Unit | LATENCY |
|---|---|
| narrow `kh_fdp` (TERMS 8, SLOTS 4, PASS 1) | 11 |
| long `kh_fdp` (TERMS 8, SLOTS 4, PASS 1) | 12 |
| pass-through `kh_fdp` (TERMS 0, PASS 4) | 7 |
| pass-through `kh_fdp` with the tie matrix (TERMS 0, PASS 5) | 8 |
| `kh_recip` | 10 |

## Results

Cycles are counted from the `step_start` that began the step. The lane state is loaded at the end
of that cycle, so 3 must be added to compare with the admission timeline, which starts
T_state = 4 cycles before the state.

| Milestone | Measured | Measured + 3 | Admission timeline |
|---|---|---|---|
| every lane at its final state | 17 | 20 | 19 |
| G assembled | 47 | 50 | 29 |
| residual | 65 | 68 | 42 |
| every minor | 82 | 85 | |
| reciprocal | 97 | 100 | |
| numerators | 102 | 105 | |
| dw | 116 | 119 | 78 |
| new w | 127 | 130 | 85 |
| `out_done` (last output) | 134 | 137 | 90 |
| DAC write (T_dac = 17) | | 154 | 107 |
| `step_done` | 153 | 156 | 98 |

| P | `out_done` | `step_done` |
|---|---|---|
| 2 | 134 | 153 |
| 3 | 150 | 169 |
| 4 | 166 | 185 |

Each pre-solve pass costs 16 cycles. The history terms are added only after `out_done`, because a
DAC channel must see the history terms of the start of the step, and that moves `step_done` out by
about 12 cycles.

The core testbench (`tb/core`) with its two images gives the same picture. We ran it with steps
of 200 and 250 cycles, which it reports as a diagnostic run that cannot pass.

| Image | Sample to `out_done` | Sample to `step_done` | Values compared | Errors |
|---|---|---|---|---|
| `lane1` (m = 1, one lane) | 116 | 130 | 400 | 0 |
| `lanes4` (m = 4, four lanes) | 162 | 187 | 840 | 0 |
| `lanes4`, each of the five fault injections | 162 | 187 | 3,920 | 0 |

Even the one-lane model with m = 1 misses, because the solve always runs at 4 x 4.

## Cause

The admission timeline assumes more parallel hardware than the core has. It sums all of G in one
pass-through latency after two group reads, issues the eight minors with column 4 and the four
numerators as if each were a single row, and scales in one narrow latency. The core has one long
unit and two pass-through units (G with the tie matrix, and the share sums without it), so it
issues the sixteen G sums, the twenty minors, the five determinants and the four scale rows one
after another.

| Step | Admission | Core | Lost |
|---|---|---|---|
| G assembly | 2 reads + 7 | 16 reads + 3 + 8 + g-term reads | 21 |
| residual after G | 13 | 18 | 5 |
| minors and numerators | 25 | 37 | 12 |
| scale | 11 | 14 | 3 |

Even the admission timeline, with the current table (L_sign = 11, T_dac = 17), puts this model at
107 cycles to the DAC, and `largest_sizes()` admits no model at m = 4 for any P, not even one
without PASS rows. The solve as specified (G, residual, minors, determinants, scale,
each a separate rounded sum) is five dependent sums of 7 to 12 cycles, about 60 cycles before the
output rows can finish, which leaves too little of the 87 cycles for the passes and the DAC.

## What would help

A second long unit takes the G minors and the determinant of G off the residual path and saves
about 10 cycles. Four pass-through pairs, one per row of G, save about 12. Skipping the minors and
determinants that the identity rows make exact would help small m. None of these closes a gap of
67 cycles at m = 4, so the solve itself, the latency table or the deadline budget has to change in
the specification. This is a known issue, and the functional smoke run uses a 180-cycle step until
it is settled.

## What was not checked

Only the smoke model and the two testbench images were measured. The 90-cycle run of the smoke
model ends in the overrun fault on its first step, which is the expected failure of
`make core-latency`.

# After the rework of the lanes and the core registers

We measured again at commit b3f52bf, with the solver and the arithmetic units unchanged (same
latencies as above). The step still does not fit, and the solver now sets its length, but the
lanes and the core no longer add to it beyond the rows themselves.

## What changed in the schedule

A PASS row now sets its natural bit from the FDP's sign output, and the new state is formed in
the cycle of the last sign, so a pre-solve pass takes `T_read` + issue cycles + `L_sign` (15
cycles for the two PASS rows of the smoke model, against 16). The lane issues the first part of
its OUT and HIST rows as soon as its state is final, in the cycles the solver leaves its table
port free, and the second part as soon as dw is in its operand memory, which is the cycle after
the solver has it. The solver adds each history term as soon as its increment is ready, and the
core holds the results in a queue that is presented on the solver's stream after `out_done`, so
a DAC channel still sees the history terms of the start of the step.

## Smoke model

`make core-latency` now prints the cycle of each milestone of the second step, counted from the
accepted `step_start`.

```
milestones: lanes final 16, table reads done 38, dw 115, dw in lanes 115, new w 126, out_done 132, solver idle 147, lanes done 143, step_done 150
```

| P | `out_done` before | after | `step_done` before | after |
|---|---|---|---|---|
| 2 | 134 | 132 | 153 | 150 |
| 3 | 150 | 147 | 169 | 165 |
| 4 | 166 | 162 | 185 | 180 |

From dw to `out_done` takes 17 cycles (the second part of the OUT rows: table read, issue,
`L_n` and the output register), and from the new w to the end of the post-solve pass 17. The
solver is idle only at cycle 147, because its single pass-through unit serves the G sums, w and
wp before the history terms, and that now decides `step_done`.

## Core testbench

With `+period=300`, every image and injection gave zero mismatches. `lane1_hist` is `lane1` with
its HIST row reading a source instead of w0, so its increment is ready during the solve
(`tb/core/make_hist_case.py`).

| Image | Sample to `out_done` before | after | Sample to `step_done` before | after | Values compared |
|---|---|---|---|---|---|
| `lane1` | 116 | 115 | 130 | 130 | 1,680 |
| `lane1_hist` | | 115 | | 127 | |
| `lanes4` | 162 | 157 | 187 | 183 | 11,760 |
| `lanes4`, each of the five injections | 162 | 157 | 187 | 183 | 4,480 |
| forced converter | 111 | 110 | 125 | 125 | 2,520 |
| mixed converter | 141 | 140 | 153 | 152 | 5,460 |

The limits are 70 cycles to `out_done` (87 minus `T_dac` = 17) and 90 to `step_done`, so the
core is still 40 to 87 cycles short. `make test-tb-core` at 90 cycles fails as before, with
`step_start before step_done of the previous step` on the first step of every image.

## What was not checked

Only the smoke model and the testbench images were run. The 90-cycle run cannot be measured
until the solve is shorter, so the cost of the copies into the lanes' operand memories under a
fast solver is untested. The admission timeline in `host/kinglet/schedule.py` prices a pass at
`T_read` + issue + `L_sign`, which is what the lane now takes.
