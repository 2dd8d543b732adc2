# Second version of the core

The first core computed every result bit for bit but was 52,899 LUT4 and needed 116 to 187 cycles
a step (`runs/core-synthesis.md`, `runs/core-latency.md`). The second version keeps the number
formats, the operators, the register map and the row program, and changes how the units compute
and issue the step. Its plan was reviewed before the work (cases R1 to R10 of the design review),
and the review's cases are closed or listed there.

## What changed

| Part | Change | Record |
|---|---|---|
| FDP units | operand capture folded into the exponent stage, largest exponent found beside the product, carry-save tree, sign of the exact sum on its own strobe | `runs/arith-ooc.md` |
| Lanes | operands and history terms in LUT RAM, one copy per multiplier slot; each table bank feeds the slot of its own number, so only the operand index moves; PASS rows use the early sign | `runs/core-synthesis.md` |
| Core registers and sources | history terms, initial values, sources and read-back in LUT RAM | `runs/core-synthesis.md` |
| Solver | one long unit for every sum of the solve (G and R sums, residual, minors, determinants, scale, every `VADD`), operations issued as soon as their inputs are back, R summed only where the tie matrix has a term, exact identity-row work skipped | `runs/solver-rework.md` |
| DAC path | codes formed as each value arrives, four-stage code pipeline, `T_dac` 9 | `runs/system-rework.md` |
| Compiler | admission by a cycle model of the solver's issue rule | core page, "Latency and admission" |

## Size

`kh_core` alone with `read_slang` and `synth_ecp5 -nowidelut`, at commit ebb8792 against c9e6d08.

| | LUT4 | CCU2C | FF | DPR16X4 | MULT18X18D |
|---|---|---|---|---|---|
| first core | 52,899 | 4,313 | 30,992 | 673 | 30 |
| second core | 31,731 | 2,803 | 15,190 | 1,207 | 30 |

| Unit | LUT4 before | LUT4 after |
|---|---|---|
| lane without its FDP | 5,162 | 1,791 |
| lane FDP (logic cells, carry included) | 3,806 | 3,383 |
| solver with its units | 13,409 | 8,464 |
| sources without the sine unit | 2,341 | 403 |
| core registers, state and CRC | 7,396 | 3,971 |

The core is 40 % smaller but still 2.6 times the estimate of 12,400, and the arithmetic is now
most of it. Four lane FDPs take about 13,500 logic cells, the long unit 5,600, the reciprocal
2,000 and the sine source 1,900, which is about 23,000 logic cells of arithmetic a core before any
control. Three such cores cannot fit the 83,640 logic cells of the device beside the rest.

## Step

Core testbench, 300-cycle steps, every value compared with the model and zero mismatches, in
cycles from `step_start`. The 90-cycle limits are 75 to `out_done` (87 minus `T_dac` minus the 3
cycles from the gate sample to `step_start`) and 90 to `step_done`.

| Image | `m` | `out_done` before | after | `step_done` before | after |
|---|---|---|---|---|---|
| `lane1` | 1 | 116 | 63 | 130 | 76 |
| forced converter | 2 | 111 | 60 | 125 | 73 |
| natural with line currents | 3 | | 93 | | 106 |
| natural converter | 4 | | 105 | | 118 |
| `lanes4` | 4 | 162 | 117 | 187 | 140 |
| mixed converter | 4 | 141 | 119 | 153 | 129 |

`lane1` and the forced converter now pass the 90-cycle run of `make test-tb-core`, the first
images to do so. The top-level `phase` test loads the forced converter into all three cores and
measures the worst gate edge to DAC write at 160.5 cycles on every core against 180, and the
`clock_stop` test passes, so both moved to the passing group `test-tb-top-link`.

```
core_tb forced.image.json: PASS (0 errors)
  sample to out_done 60 to 60 cycles (limit 75), sample to step_done 73 to 73 cycles (limit 90)
top_tb: test phase
  core 0: worst gate edge to DAC write 160.5 cycles (limit 180)
```

Every `m = 4` image still overruns. The long unit takes 42 to 58 beats of work for such a solve,
and its G words come one per read, so `dw` lies 80 to 88 cycles after the final state against the
40 that the plan's timeline assumed. A unit for the G and R sums (about 2,750 LUT4) would save 2
to 13 cycles, and a second long unit needs 12 more multipliers and about 5,600 logic cells, so
both conflict with the size, which already misses.

## Whole design

`make pack-check` at commit ebb8792 synthesized the whole image in 1,344 s (3.4 GB) and packed
it. It still needs about twice the device's logic cells, while the flip-flops now fit.

```
   118790   LUT4
    10432   CCU2C
    59407   TRELLIS_FF
     3848   TRELLIS_DPR16X4
      111   DP16KD
       94   MULT18X18D
TRELLIS_FF         59251    83640    70%
TRELLIS_COMB      169689    83640   202%
report.py: FAIL, the design needs more TRELLIS_COMB than the device has
```

| Whole design | LUT4 | CCU2C | FF | Logic cells | Flip-flops |
|---|---|---|---|---|---|
| first core (a00a02e) | 180,442 | 15,077 | 106,386 | 277 % | 127 % |
| second core (ebb8792) | 118,790 | 10,432 | 59,407 | 202 % | 70 % |

The logic cells count the carry cells twice and the LUT RAM, so 202 % is about 169,700 cells
against 83,640. Without the cores the design is about 23,000 LUT4, of which the DAC block is
15,800.

## What was not run

No place and route of the whole design, because it does not fit. The solver alone reaches about
70 MHz placed and routed out of context (`runs/solver-rework.md`), and the core was not routed.
No netlist simulation of the new core.

## Next

The remaining gap is a factor of about two in size and, for `m = 4`, about 40 cycles. Both point
at the arithmetic: fewer narrow FDP units a core (two lanes sharing one), the sources and the
reciprocal on shared units or on multipliers, and a cheaper G assembly. Each of these trades
cycles for area, so the next version needs its schedule and its size estimated together before
any RTL, with the same review.
