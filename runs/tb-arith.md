# tb-arith: the arithmetic units against the model

`make test-tb-arith` builds `kh_fdp` in eight configurations, `kh_recip` and
`kh_sine` with Verilator and compares every result with the model's C
interface. Since the rework of the units it also checks the sign of the exact
sum on its own outputs, and it counts latency from the last beat of a row.
`make test-arith-latency` runs the same testbenches on the directed rows and
2,000 random ones against the latency targets of the units the core uses.

## What is checked

Every accepted row must give exactly one result strobe and one sign strobe,
in issue order and with the row's tag. A result must come `LATENCY` cycles
after the row's last beat and a sign `SIGN_LATENCY` cycles after it, with
both figures read from the unit through the wrapper, so a strobe one cycle
early or late is a protocol error. The sign must equal the model's `S > 0`,
and the value and overflow must match bit for bit. Both figures must also
stay within the core page's latency table where it has a symbol for the
unit, and within the target where `make test-arith-latency` gives one.

A two-beat row is the second beat's issue cycle plus the latency, so it
comes one cycle later than a one-beat row issued in the same cycle. The
order of results is kept, because a two-beat row holds `in_ready` low for
the cycle that follows it.

## Values

The first build of the original lane configuration (narrow, 8 terms, 4
slots, one pass term) gave 208 mismatches in 20,116 rows, all in the last
bits of rounded results of rows with deep cancellation. That RTL was fixed
before this record's earlier version. The reworked units gave no mismatch
from their first full run.

| Configuration | Parameters | Rows | Mismatches, before | Mismatches, now |
|---|---|---|---|---|
| lane | narrow, 8 terms, 4 slots, 1 pass | 50,140 | 0 | 0 |
| long | long, 8 terms, 4 slots, 1 pass | 50,140 | 0 | 0 |
| long0 | long, 8 terms, 4 slots, no pass | 50,116 | 0 | 0 |
| gsum | long, 4 pass | 50,060 | 0 | 0 |
| adder | long, 5 pass | 50,148 | not built | 0 |
| vadd | long, 2 pass | 50,016 | 0 | 0 |
| scale | narrow, 1 term, 1 value pass | 50,076 | 0 | 0 |
| source | narrow, 1 term, 1 operand pass | 50,076 | 0 | 0 |
| `kh_recip` | | 152,672 | 0 | 0 |
| `kh_sine` | | 29,320 | 0 | 0 |

Every sign strobe matched as well (50,140 in the lane run, for example).
The adder configuration is the one the solver instantiates for `VADD` and
the G sums with the tie term. The testbench wrapper had only four
pass-through inputs, and the first run of it wrote a fifth past the end of
its array and hung, so the wrapper now has five and the harness stops on a
larger shape.

A longer random run of every `kh_fdp` configuration, outside CI, with
500,000 rows each and seed 11, gave no mismatch either:

```
fdp_lane: PASS (0 mismatches, 0 protocol errors, 0 model/reference differences, 0 corners not hit)
fdp_long: PASS (0 mismatches, 0 protocol errors, 0 model/reference differences, 0 corners not hit)
fdp_adder: PASS (0 mismatches, 0 protocol errors, 0 model/reference differences, 0 corners not hit)
fdp_source: PASS (0 mismatches, 0 protocol errors, 0 model/reference differences, 0 corners not hit)
```

The other four configurations passed in the same way. After the last
change to the pass-through units, gsum, adder and vadd passed another
500,000 rows each with seed 12. `make tb-arith-long` (three seeds of
2,000,000 rows) was not run on this RTL.

The core testbench with steps stretched to 300 cycles (`+period=300`), which
compares every value with the model, gave no error with the new units. The
step got shorter, from sample to `out_done` 116 to 90 cycles on `lane1` and
162 to 140 on `lanes4`, and to `step_done` 130 to 100 and 187 to 160.

## Latency

| Unit | Symbol | Before | Now, result | Now, sign | Target |
|---|---|---|---|---|---|
| lane | `L_n`, `L_sign` | 11 | 7 | 5 | 7, sign 5 |
| long, pass term | `L_l` | 12 | 8 | 6 | 8 |
| gsum (4 pass terms) | `L_g` | 7 | 6 | 4 | 4 |
| adder (5 pass terms) | `L_add` | 7 | 6 | 4 | 4 |
| source | none | 7 | 6 | 4 | 6 |
| `kh_recip` | `L_rcp` | 10 | 7 | | 6 |
| long, no pass term | none | 11 | 8 | 6 | |
| vadd, scale | none | 7, 7 | 6, 6 | 4, 4 | |
| `kh_sine` | none | 13 | 12 | | |

The pass-through units miss their target of 4 by two cycles and the
reciprocal misses its target of 6 by one, so `make test-arith-latency`
fails on these three:

```
fdp_gsum: LONG=1 TERMS=0 SLOTS=1 PASS=4 PASS_OPERAND=0 seed 1
  latency 6 cycles (limit 4, core table -1), sign latency 4 cycles (limit -1, core table -1)  OVER LIMIT
fdp_adder: LONG=1 TERMS=0 SLOTS=1 PASS=5 PASS_OPERAND=0 seed 1
  latency 6 cycles (limit 4, core table -1), sign latency 4 cycles (limit -1, core table -1)  OVER LIMIT
  latency 7 cycles (published 7, limit 6, core table -1)  OVER LIMIT
recip: FAIL (0 mismatches, 0 protocol errors, 0 model/reference differences)
```

A reciprocal of 6 cycles was built and passed the testbench, but reached
only 103 to 114 MHz out of context (runs/arith-ooc.md).

The core page's table still holds the old figures, so every unit is now
faster than the table and within it.

## Planted faults

`make tb-plant` plants faults in copies of the units, and each must fail
its testbench with its own symptom. The three `kh_fdp` plants followed
their lines into the new RTL, and three plants were added for the sign
outputs and the latency limit.

| Plant | Symptom |
|---|---|
| ties always round up | `plant_ties: FAIL (42 mismatches ...)` |
| a term one bit inside the window edge dropped | `plant_window: FAIL (14 mismatches ...)`, on the window-edge rows |
| `in_ready` never drops | `in_ready was low for 0 cycles, rows imply 23331` |
| sign strobe from the stage after the sign | `missing sign strobe at cycle 6` |
| sign true for a zero sum | `SIGN MISMATCH row 3 (cancellation): got pos 1 tag 03, want pos 0 tag 03` |
| lane held to one cycle below its figures | `latency 7 cycles (limit 6, ...), sign latency 5 cycles (limit 4, ...)  OVER LIMIT` |
| reciprocal overflow one exponent early | `recip: FAIL (581 mismatches ...)` |
| sine interpolation rounded instead of floored | `sine: FAIL (9600 mismatches ...)` |

## Open

The pass-through units miss the latency target of 4 and the reciprocal its
target of 6, as above. The core page's latency table and the units page,
which says that a result comes a fixed `LATENCY` after acceptance, have not
been updated to the new figures and to the count from the last beat.
