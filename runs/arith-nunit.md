# N, the narrow FDP unit of the scheduled core

N is `kh_fdp` with `LONG=0 TERMS=8 SLOTS=8 PASS=1`, one beat for every row of
up to eight products. The scheduled core passes `y_part` through N as a value
and the offset of a sine source as an operand, so N must take either kind of
pass-through term from one issue to the next. We added `PASS_OPERAND=2` for
that: the kind of each pass-through input then comes with the row on the new
input `in_pass_operand`, one bit per input, set for an operand. The unit
places the significand in the row registers (`{1, X}` for a value,
`{01, X[34:18], 0...}` for an operand) and adds the operand bit to the
exponent there, so the alignment stage still sees one vector per term. The
new input defaults to zero, and with `PASS_OPERAND` 0 or 1 the per-row logic
is removed at elaboration, so every existing instance elaborates unchanged
with the same latency. `test-arith-lint`, `test-core-lint` and
`test-top-lint` pass, and every other configuration of the arithmetic
testbench passes as before.

```
make test-arith-lint                 # every unit configuration, nunit included, -Wall
make tb-fdp-nunit tb-fdp-pairkind    # part of make test-tb-arith
make tb-target-fdp-nunit             # part of make test-arith-latency, limits 7 and 5
make tb-plant-nunit_kind             # planted fault, must be caught
make ooc-nunit                       # seeds 1 to 4 at 125 MHz, four nextpnr at a time
```

The figures below are from commit 8d96e2c with Yosys 0.69 and
nextpnr-0.11.1 (`synth_ecp5 -nowidelut`, `--out-of-context --freq 125`).

## Testbench

The arithmetic testbench checks N bit for bit against `kh_fdp_ref` of the
model, and the model against the testbench's own reference, on 50,000 random
rows and 424 directed rows. The random rows draw the kind of the pass-through
term per row. Every directed row runs once with each kind. Besides the rows
that the other configurations share (one times one, cancellation, terms
beyond the window, the window edge, overflow, flush, rounding carry, every
term count, a single pass-through term), N gets rows of a pass-through term
with every product zero, a pass-through term that cancels a product exactly
in both kinds and then only as an operand, and a row where the pass-through
term sets the largest exponent, which is one higher as an operand, so a small
product falls inside the window in one kind and beyond it in the other. The
testbench counts the rows whose result the other kind would change and fails
unless both kinds have some.

```
fdp_nunit: LONG=0 TERMS=8 SLOTS=8 PASS=1 PASS_OPERAND=2 seed 1
  rows 50424 (424 directed), result strobes 50424, sign strobes 50424, cycles 64474, in_ready low 0 (rows imply 0), stalled offers 1
  rows that the pass-through kind decides: 5054 as values, 5143 as operands
  latency 7 cycles (limit 7, core table -1), sign latency 5 cycles (limit 5, core table -1)
fdp_nunit: PASS (0 mismatches, 0 protocol errors, 0 model/reference differences, 0 corners not hit)
```

| Figure | Measured | Scheduled core plan |
|---|---|---|
| `LATENCY`, issue to rounded result | 7 | 7 (`L_n`) |
| `SIGN_LATENCY`, issue to sign | 5 | 5 (`L_sign`) |
| issue rate | one row a cycle, `in_ready` never low | one row a cycle |

Three longer runs of 2,000,000 rows (seeds 11, 12 and 13, by hand with
`+seed= +rows=2000000`) passed with no mismatch, each with about 200,000 rows
decided by the kind in each direction. The pair unit (`TERMS=1 SLOTS=1
PASS=1`) with the kind per row runs as `fdp_pairkind` in the same target and
passes, with latency 6 and sign 4 as the fixed-kind pair. The configurations
of one fixed kind are driven with the opposite kind on `in_pass_operand` and
still pass, so they ignore the input.

## Placed and routed

The synthesis counts do not depend on the seed. Logic cells are LUT4 plus
two per CCU2C, the count used by the scheduled core plan. nextpnr packs the
same netlist into 4,500 `TRELLIS_COMB` cells.

| Seed | LUT4 | CCU2C | FF | MULT18X18D | Logic cells | MHz |
|---|---|---|---|---|---|---|
| 1 | 3,550 | 346 | 1,552 | 8 | 4,242 | 127.5 |
| 2 | 3,550 | 346 | 1,552 | 8 | 4,242 | 125.2 |
| 3 | 3,550 | 346 | 1,552 | 8 | 4,242 | 125.1 |
| 4 | 3,550 | 346 | 1,552 | 8 | 4,242 | 123.7 |

Seed 1 and seeds 2 and 3 reach 125 MHz, so the unit meets its bar. Seed 4
misses by 1 %. The margin is thin on every seed, and N will lose some of it
when it is placed with the rest of the core.

## Before and after

Before is the same unit with the kind fixed as a value (`PASS_OPERAND=0`),
synthesized and placed with the same scripts on the same seeds.

| | LUT4 | CCU2C | FF | Logic cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| value only | 3,531 | 345 | 1,550 | 4,221 | 125.5 | 126.5 | 127.0 | 126.0 |
| kind per row | 3,550 | 346 | 1,552 | 4,242 | 127.5 | 125.2 | 125.1 | 123.7 |

The kind per row costs 21 logic cells and two flip-flops and no cycle. The
frequencies move within the spread of the seeds, because the slowest path is
the same one in both builds and does not pass through the new logic. It
starts at the largest exponent of the row, goes through the distance
subtraction and the 44-bit alignment shifter and ends at the aligned term
(`max_line` to `leaf_value`, stage 3), about 2 ns of logic and 6 ns of
routing. From seed 4:

```
Info:   clk-to-q  0.40  0.40 Source rows.max_line_TRELLIS_FF_Q_5.Q
Info:    routing  1.80  2.20 Net rows.max_line[0] (51,7) -> (31,11)
...
Info:      setup  0.00  8.09 Source rows.leaf_value_TRELLIS_FF_Q_325.DI
Info: 2.12 ns logic, 5.96 ns routing
ERROR: Max frequency for clock 'clk': 123.69 MHz (FAIL at 125.00 MHz)
```

The largest exponent fans out to nine subtractors, and its first net alone
takes 1.6 to 1.8 ns on every seed. We tried nine copies of that register, but
synthesis merges them again, so the change was dropped. If N misses in the
core, the distances can be formed in stage 2 from the pairwise comparisons,
as the units without products do, which takes the subtraction off this path
for an estimated 500 logic cells.

The other configurations keep their cycle behaviour, but their synthesis
counts move slightly, because the extra port alone changes what the logic
optimizer does. The lane unit takes 2,502 LUT4 against 2,488 before, and
2,499 with only the unused port added to the old source. The source pair
moves by +6 LUT4 and the five-input adder by -22. We tried to prove the lane
unit equal to its old source with `equiv_simple` and `equiv_induct` in Yosys,
but the proof had not finished after 15 minutes and was stopped, so the
equality rests on the testbenches.

## Planted faults

Every check was seen to fail once:

| Fault | Where | Caught by |
|---|---|---|
| an operand row takes the placement of a value (`else if (1'b0)`) | `make tb-plant-nunit_kind` | 14,571 mismatches, the first on the rows "pass cancels a product" and "pass kind moves the window" |
| the operand bit left out of the pass-through exponent | the same target with `NUNIT_PLANT` set, by hand | 11,488 mismatches |
| a unit of the fixed operand kind that obeys `in_pass_operand` | `fdp_source` built from a copy, by hand | mismatches on "single pass term" |
| latency limits of 6 and 4 | `fdp_nunit` run with `+limit=6 +sign_limit=4` | `OVER LIMIT`, exit status 1 |
| generator that draws only values | copy of the testbench, by hand | "0 as operands  NOT HIT", FAIL |

## Not run

- The port-register variant (`flow/ooc/ooc_ports.sv`) was not run for N. It
  does not connect `in_pass_operand`, so it would build the value kind only.
- The scheduled core does not exist yet, so N was not placed in context.
- `test-arith-latency` as a whole still fails on the known misses of the
  pass-through units and the reciprocal, which hides a later miss of N behind
  the same signature. `make tb-target-fdp-nunit` on its own passes.
