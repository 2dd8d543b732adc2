# Arithmetic units out of context

We synthesized every configuration of the FDP unit that the core
instantiates, the reciprocal and the sine source alone, and placed and
routed each one out of context on the LFE5U-85F-8BG756 at 125 MHz, a third
above the 93.75 MHz solver clock. Synthesis is `read_slang` and
`synth_ecp5 -nowidelut`, the setting of the full-chip flow. Seed 1 is the
committed seed and must reach 125 MHz, and at least one of seeds 2 to 4 must
as well. Every seed is reported.

```
make ooc-arith                                   # all units, seeds 1-4, four nextpnr at a time
make ooc-arith-ports                             # FDP units between port registers, seed 1
flow/ooc/synth.sh build/arith/ooc/lane-nowidelut kh_fdp nowidelut LONG=0 TERMS=8 SLOTS=4 PASS=1
flow/ooc/place.sh build/arith/ooc/lane-nowidelut kh_fdp 1
python3 flow/ooc/summary.py build/arith/ooc      # table, fails when seed 1 or every other seed is below 125 MHz
```

The place step runs `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 125 --seed N`. LUT4 counts are the `TRELLIS_COMB`
cells that nextpnr reports, so they include the carry cells. Latencies come
from the testbenches (runs/tb-arith.md) and count from the last beat of a
row.

## Results

| Unit | Parameters | LATENCY | Sign | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|---|
| lane | narrow, TERMS=8 SLOTS=4 PASS=1 | 7 | 5 | 135.6 | 134.3 | 134.3 | 136.9 | 3,384 | 1,192 | 4 |
| long | long, TERMS=8 SLOTS=4 PASS=1 | 8 | 6 | 133.4 | 126.5 | 131.1 | 130.4 | 5,586 | 2,340 | 12 |
| G sum | long, TERMS=0 PASS=4 | 6 | 4 | 142.9 | 143.9 | 147.7 | 139.9 | 2,943 | 807 | 0 |
| adder | long, TERMS=0 PASS=5 | 6 | 4 | 138.3 | 140.4 | 142.0 | 139.6 | 3,679 | 933 | 0 |
| source | narrow, TERMS=1 SLOTS=1 PASS=1, operand | 6 | 4 | 141.8 | 137.8 | 137.3 | 145.9 | 1,770 | 616 | 1 |
| reciprocal | `kh_recip` | 7 | | 126.4 | 129.1 | 133.3 | 134.2 | 1,984 | 514 | 0 |
| sine source | `kh_sine` | 12 | | 128.7 | 135.0 | 139.0 | 126.4 | 1,857 | 1,122 | 2 |

Frequencies are in MHz. Every unit meets 125 MHz on all four seeds, and
the summary over these runs ends with status 0. The sine source also uses two DP16KD
for its table. Its own latency constant still counts 7 cycles for the FDP
inside it, which now takes 6.

## Before and after

The "before" figures are those of the units at the start of this work,
placed with the same script on seed 1.

| Unit | LATENCY before | LATENCY now | Target | Seed 1 before | Worst seed now | LUT4 before | LUT4 now | FF before | FF now |
|---|---|---|---|---|---|---|---|---|---|
| lane | 11 (sign 11) | 7 (sign 5) | 7 (sign 5) | 163.8 | 134.3 | 3,806 | 3,384 (-11 %) | 1,880 | 1,192 (-37 %) |
| long | 12 | 8 | 8 | 142.1 | 126.5 | 6,058 | 5,586 (-8 %) | 3,505 | 2,340 (-33 %) |
| G sum | 7 | 6 | 4 | 152.0 | 139.9 | 3,213 | 2,943 (-8 %) | 1,107 | 807 (-27 %) |
| adder | 7 | 6 | 4 | 149.1 | 138.3 | 3,952 | 3,679 (-7 %) | 1,974 | 933 (-53 %) |
| source | 7 | 6 | 6 | 162.4 | 137.3 | 1,234 | 1,770 (+43 %) | 564 | 616 (+9 %) |
| reciprocal | 10 | 7 | 6 | 148.3 | 126.4 | 1,252 | 1,984 (+58 %) | 603 | 514 (-15 %) |
| sine source | 13 | 12 | | 143.5 | 126.4 | 1,327 | 1,857 (+40 %) | 1,069 | 1,122 (+5 %) |

The latency targets are met for the lane, long and source units. The
pass-through units miss theirs by two cycles and the reciprocal by one. The
area target of 30 % fewer LUT4 and FF is met for the flip-flops of the lane,
long and adder units and missed everywhere else. For a core with four lanes,
the long unit, both pass-through units, the reciprocal and the sine source,
the units now take 1,441 fewer LUT4 and 5,294 fewer flip-flops than before.

## How the latency came down

A lane row now takes these stages after issue:

| Stage | Work |
|---|---|
| 1 | row registers with the exponent sums `ea + eb`, multiplier inputs |
| 2 | products, and the largest exponent of the row by comparing every pair |
| 3 | distance to the largest exponent, alignment shift, inversion of terms of the other sign |
| 4 | carry-save tree and one carry-propagate adder, plus the held first beat |
| 5 | sign of the sum on `sign_positive`, leading and trailing zeros |
| 6 | normalization shift to 36 bits, exponent for both rounding outcomes |
| 7 | rounding and output register |

The sum is kept relative to the sign of term 0, so no term needs a sign
beside it in the tree and the sum is never negated. For a negative sum we
count and shift the ones' complement, which is `|S| - 1` with ones shifted
in at the bottom, and add the missing one in the rounding. Whether the bits
below the guard bit are all clear, or all set for a negative sum, follows
from the trailing zeros of the sum, so the normalizer keeps only 36 bits.
The long unit registers its distances while the product is completed and
has one stage more for the three-cycle product. A unit without products
takes the distances at capture, and with four or more terms it also takes
the first carry-save layer in its alignment stage.

The source unit pairs one narrow product with one pass-through operand. Its
product is never shifted. When the operand is the larger term it moves up in
a frame 43 bits wider than the window, and the product bits below the window
are cleared instead, which truncates exactly as a shift would. That lets the
operand be aligned beside the multiplier, so the sum follows the product
directly.

The reciprocal forms its first four non-restoring steps at once, because
they start from a constant: each candidate remainder is `2^k - c * Dm` for a
small odd `c`, one carry-save layer and one carry chain. Later stages take a
pair of steps, with the second step formed for both outcomes of the first,
and then a single step on each candidate.

## Cause and fix

The first full run of the new FDP units missed 125 MHz in three of them.

```
ERROR: Max frequency for clock 'clk': 122.61 MHz (FAIL at 125.00 MHz)     lane, seed 1
Info: 2.33 ns logic, 5.83 ns routing                                        row_exp -> max_line
ERROR: Max frequency for clock 'clk': 117.65 MHz (FAIL at 125.00 MHz)     adder, seed 1
Info: 1.84 ns logic, 6.66 ns routing                                        max_line -> leaf_value
ERROR: Max frequency for clock 'clk': 120.25 MHz (FAIL at 125.00 MHz)     long, seed 1
```

In the lane the largest exponent of nine terms took a comparator and six LUT
levels. Every pair was compared twice, once from each side, and the
comparisons were written as `>`, which synthesis did not share. Comparing
each pair once, by the borrow of a subtraction, took 250 LUT4 out of the
lane and brought it to 129 MHz. In the adder and the long unit the
alignment stage subtracted the exponents and then shifted by the result. The
long unit now registers its distances one stage earlier, beside the last
addition of the product, and the units without products take them at
capture with the same winner that picks the maximum.

The first version of the source pair reached only 102 MHz, because it
formed the shift amount `43 - (Ep - Eq)` with a second carry chain behind
the first, and cleared the product bits with a mask made by a subtraction.
The shift now counts from 63, so that its low six bits are the inverted
exponent difference, a term too far above the product is taken unshifted in
the next stage, and the mask is a comparison per bit.

The reciprocal at 6 cycles, four quotient bits per stage, passed its
testbench but reached only 103 to 109 MHz. The second pair of steps waited
for the first pair's selection and for a multiplexer in front of each chain,
and synthesis built `R[21] ? a + d : a - d` as two chains and a multiplexer.
We wrote every add-or-subtract as one chain with an inverted operand, gave
each sign of the remainder its own chain, and took three bits per stage
after a first stage of four. That is 7 cycles at 126 MHz or more.

```
Info: Max frequency for clock 'clk': 108.24 MHz (FAIL at 125.00 MHz)      reciprocal, 6 cycles, seed 1
Info: Max frequency for clock 'clk': 126.37 MHz (PASS at 125.00 MHz)      reciprocal, 7 cycles, seed 1
```

With the rounding stage's clear decided one stage earlier, the adder fell to
123.8 MHz on seed 1 in its carry-save tree and 84-bit adder, with the same
logic that had given 137.8 MHz before, so it had no margin there. Splitting
the adder into halves with the upper half formed for both carries made it
worse (108 to 119 MHz in the long unit), because the selection cost more
than the shorter chain saved, and we went back. Units of four or more
pass-through terms now take the first carry-save layer in the alignment
stage, which gave the adder 138 to 142 MHz and 78 fewer flip-flops.

| Unit | First placed (MHz, seed 1) | Final, worst of 4 seeds (MHz) |
|---|---|---|
| lane | 122.6 | 134.3 |
| long | 120.3 | 126.5 |
| adder | 117.7 | 138.3 |
| source | 102.4 | 137.3 |
| reciprocal | 108.2 (6 cycles) | 126.4 (7 cycles) |

## Where the LUTs go

We synthesized the main pieces of the lane on their own. The five alignment
shifters take about 1,235 LUT4 (247 each, 36 bits into the 44-bit window by
up to 43 places), the carry-save tree and its adder 434, the comparisons for
the largest exponent about 450 after the fix above, and the leading and
trailing zero counts 134. The shifters are a third of the unit and follow
from the per-term truncation of the number formats, and we found no way to
30 % fewer LUT4 that keeps one shifter per term. The source pair
and the reciprocal grew, because the wider frame and the parallel chains
bought their cycles with area.

## Port paths

The units now do exponent work in front of their row registers, and a unit
without products finds its distances there. `make ooc-arith-ports` places
each FDP unit between registers on every port, so that this logic is timed.

| Unit | Seed 1 (MHz) | Seeds 2 to 4 (MHz) |
|---|---|---|
| lane | 144.6 | |
| long | 134.6 | |
| G sum | 137.4 | |
| adder | 118.7 | 134.3, 120.3, 121.9 |
| source | 135.3 | |

The adder misses on three of four seeds. Its critical path runs from the
port registers through the exponent comparisons and the choice of the five
distances into the distance registers, 8.42 ns with 6.10 ns of routing.
Marking a dead distance from each candidate before the choice took one LUT
level off that path and gave 125.3 to 127.7 MHz for a while, but the same
logic placed again is as often below 125 MHz as above it.

```
ERROR: Max frequency for clock 'clk': 118.72 MHz (FAIL at 125.00 MHz)     adder with port registers, seed 1
Info: 2.33 ns logic, 6.10 ns routing                                        pass_q -> distance
```

The adder's inputs must therefore come straight from registers in the
core, and even then this path has no margin. Moving the choice of distances
behind the row registers would cost the unit a cycle.

## Not checked

Hold was not looked at, and the wide-LUT setting was not rerun. The units
have not yet been timed inside a placed core or the full chip, where the bar
is 93.75 MHz with the routing of the whole die.

## Reciprocal on multipliers

The non-restoring divider took about 1,800 logic cells a core, which the
third core cannot spare, while multipliers and block RAM are left over. We
replaced it with a table line and two products. The top nine bits of the
divisor pick one of 512 lines in a DP16KD, read straight from the unrounded
input. A MULT18X18D follows the line across the low eight bits of the
rounded divisor (fraction 0 to 256, where 256 is the end of the line below
when the rounding carries into bit 8). The base of each line sits one
quotient step high, so the estimate is `q` or `q + 1`. A second MULT18X18D
forms `estimate * Dm`, whose bit 35 is set exactly when the estimate is one
too high, and a decrement formed beside the product gives the other
candidate. The rounding, the flags and the exponent are those of the
divider.

| Stage | Work |
|---|---|
| 1 | RNE18 of the divisor, table address, flags and exponent |
| 2 | table line (base, slope) from the DP16KD |
| 3 | slope times fraction, subtracted from the base |
| 4 | estimate times divisor, choice of estimate or estimate - 1 |

`tools/gen_recip.py` writes `rtl/arith/recip_table.mem` and proves it for
every index and fraction that the rounding can produce, 131,582 pairs, with
the arithmetic of the RTL. `make test-recip-table` runs that proof on the
committed table in CI. The unit testbench feeds every 18-bit divisor as it
stands and rounded up from the one below, and fails unless all 262,143 of
those quotients were checked against the model.

```
make ooc-arith ARITH_UNITS=recip      # seeds 1-4, four nextpnr at a time
make tb-recip                         # unit testbench, every divisor
make test-recip-table test-recip-plant
```

```
gen_recip: 131582 divisors, estimate above the quotient by 0: 19872, 1: 111710, 0 wrong quotients
  divisors checked: 131072 of 131072 as they stand, 131071 of 131071 rounded up
recip: PASS (0 mismatches, 0 protocol errors, 0 model/reference differences)
Info: Max frequency for clock 'clk': 144.34 MHz (PASS at 125.00 MHz)      seed 3, the worst
Info: 4.59 ns logic, 2.34 ns routing                                        line_slope -> product -> estimate
```

| | LUT4 | CCU2C | Logic cells | FF | MULT18X18D | DP16KD | LATENCY | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| divider | 864 | 465 | 1,794 | 514 | 0 | 0 | 7 | 126.4 | 129.1 | 133.3 | 134.2 |
| table and products | 78 | 48 | 174 | 202 | 2 | 1 | 4 | 147.5 | 146.1 | 144.3 | 147.4 |

Cell counts are from the `synth_ecp5 -nowidelut` statistics of
`flow/ooc/synth.sh`, logic cells counted as LUT4 plus twice CCU2C, and
frequencies in MHz from `flow/ooc/place.sh`. The reciprocal row of the
results table above is the divider. Yosys maps both products through
`$__MUL18X18` and the table through `$__PDPW16KD_` into one DP16KD.

We reached 4 cycles in three steps. The first version registered the table
line, the slope product, the estimate, the low 19 bits of the remainder and
the incremented quotient, 6 cycles at 175 to 178 MHz. With the product and
the subtraction in one stage it ran at 145 to 149 MHz in 5 cycles. Moving
the estimate one step high took the compare and increment chains away from
behind the second product. Feeding the multiplier straight from the block
RAM, to save the register behind the table, failed, because the DP16KD
without its output register takes 4.26 ns from the clock and the multiplier
3.07 ns.

```
ERROR: Max frequency for clock 'clk': 90.87 MHz (FAIL at 125.00 MHz)      table straight into the multiplier
Info: 8.46 ns logic, 2.55 ns routing
```

`make test-recip-plant` plants two faults in copies. Without the decrement
the testbench reports 240,241 mismatches. A table line one step high
(line 300) gives 433 mismatches, and the table proof fails on it as well
(`Dm 32c00 gives 285ad, want 285ac`). Dropping the rounded-up divisors from
the stimulus makes the coverage line read `9697 of 131071 rounded up
INCOMPLETE` and the testbench fail.

The solver core finds the reciprocal latency with a probe after reset. Its
testbench gives the same results with the new unit as with the divider
(63 cycles from the sample to `out_done` on the lane1 image), because the
reciprocal is not on the critical path of the second core. Hold was not
looked at, and the unit has not been placed inside a core, where its two
multipliers compete for the rows of the FDP units.

## Multiplier alignment in N and L

N and L of the scheduled core align their first product lanes (six in N,
four in L) with multipliers instead of the barrel shifter. Each 18-bit piece
of the kept product is multiplied by the one-hot `2^(15 - d mod 16)`, the
pieces are ORed, and a short mux takes the multiples of 16. L registers the
pieces behind its multipliers. N has its multipliers in the alignment stage
itself, between the fine-shift register and the leaf register. We timed both
exactly as the core instantiates them, on seeds 1 to 8, with the static
placer of the chip flow.

```
make ooc-arith-core                              # ncore and lcore, seeds 1-4, every seed must reach 125 MHz
make ooc-arith-core ARITH_SEEDS="1 2 3 4 5 6 7 8"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 --placer static --seed N
make tb-fdp-ncore tb-fdp-lcore tb-plant-mult_fine tb-plant-mult_step tb-plant-mult_coarse
```

### Cause

On the RTL of 11ea6c6, N missed 125 MHz on seed 3. Its worst path ran from
the fine-shift register through a MULT18X18D and three LUTs into the leaf
register.

```
ERROR: Max frequency for clock 'clk': 114.84 MHz (FAIL at 125.00 MHz)     ncore, seed 3
Info:    routing  1.82  2.21 Net rows.fine[32] (65,57) -> (45,58)
Info:      logic  3.07  5.28 Source rows.piece_MULT18X18D_P9_6.P0
Info:    routing  1.86  7.14 Net rows.piece[170] (45,58) -> (67,59)
Info: 4.00 ns logic, 4.71 ns routing                                        three LUT4 behind the multiplier
```

The multiplier takes 3.07 ns and both routes to and from it are long,
because the multipliers sit in a row of their own. That leaves room for two
LUT levels behind it, not three. A bit of the aligned term takes up to four
piece outputs (three coarse steps, one of them where two pieces overlap),
the two select bits, the dead flag and the sign. The LUT mapper (`abc9`)
does not know that the multiplier outputs arrive late, and it chained the
cone into three LUTs for bit 11 of five lanes. Registering the coarse steps
one-hot, with the dead term and then the sign folded in, made it worse (111
to 123 MHz on seeds 1 to 4), because the mapper then chained 65 of the 264
aligned bits.

### Fix

A distance of 48 or more cannot reach the 44-bit window, so N now has three
coarse steps, registered one-hot and clear for such a term or a dead one.
For each bit, the steps are packed at elaboration into groups of at most
four LUT inputs (the step enable and the piece outputs that reach the bit). Every group is
kept as a net of its own, so each is one LUT, and the groups and the sign
meet in one more LUT. Every aligned bit of N is now two LUT levels behind the
multipliers. Each product piece also has its own fine-shift register, kept
apart in synthesis, so that the placer can put it beside its multiplier. L
keeps the binary mux, because its pieces are registered. No stage was added
and no result changed. The unit testbench passes every configuration, and
the core testbench (`make test-tb-sched`), the smoke program and the
synthesized core netlist (`make test-sched-smoke test-tb-netlist-sched`)
pass as before.

```
Info: Max frequency for clock 'clk': 125.64 MHz (PASS at 125.00 MHz)      ncore, seed 3, the worst
Info:    routing  1.17  1.57 Net rows.fine[47] (63,37) -> (63,34)
Info:      logic  3.07  4.63 Source rows.piece_MULT18X18D_P6_2.P20
Info:    routing  2.53  7.16 Net rows.piece[88] (63,34) -> (87,51)
Info: 3.82 ns logic, 4.14 ns routing                                        two LUT4 behind the multiplier
```

| Unit | RTL | LUT4 | CCU2C | Logic cells | FF | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seeds 5 to 8 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| N, barrel shifter | 11ea6c6, `MULT_ALIGN` 0 | 3,530 | 345 | 4,220 | 1,550 | 8 | 126.7 | 123.2 | 121.5 | 123.7 | |
| N, multipliers | 11ea6c6 | 2,638 | 345 | 3,328 | 2,035 | 20 | 126.9 | 131.1 | 114.8 | 129.9 | |
| N, multipliers | df2e197 | 2,830 | 345 | 3,520 | 2,131 | 20 | 133.6 | 130.5 | 125.6 | 134.9 | 130.5, 128.1, 128.9, 132.6 |
| L, barrel shifter | 11ea6c6, `MULT_ALIGN` 0 | 4,426 | 443 | 5,312 | 2,381 | 12 | 124.5 | 135.9 | 128.7 | 130.5 | |
| L, multipliers | 11ea6c6 | 3,585 | 443 | 4,471 | 2,924 | 24 | 137.0 | 132.2 | 133.4 | 139.8 | |
| L, multipliers | df2e197 | 3,599 | 443 | 4,485 | 2,924 | 24 | 139.0 | 130.3 | 131.0 | 136.7 | 135.2, 135.5, 133.4, 132.9 |

Frequencies are in MHz from `make ooc-arith-core`, and cell counts from the
`synth_ecp5 -nowidelut` statistics, logic cells counted as LUT4 plus twice
CCU2C. The 11ea6c6 rows were run with the targets of 7db3ec3, whose
`kh_fdp.sv` is that of 11ea6c6, and the barrel rows with `MULT_ALIGN=0` in
`ARITH_PARAM_ncore` and `ARITH_PARAM_lcore`. The elaboration check added
in 2b22f3b leaves N's netlist as it was, and seeds 1 to 4 give the same
figures there. nextpnr packs 4,478, 3,586 and 3,778 `TRELLIS_COMB` for the
three N rows and 5,566, 4,725 and 4,739 for the L rows. The fix costs N 192 LUT4 (the decoders of the copies and the
kept groups) and 96 flip-flops, and N stays 700 logic cells below the barrel
shifter.

The multiplier stage is now the worst path of N on seeds 3, 6 and 8 only.
On the other seeds it is the carry-save tree into the sum register, which
the change did not touch. In L the worst paths are the tree into the sum
register and the exponent comparisons into the largest exponent, never the
multipliers. The margin is small. Seed 3 of N passes by 0.5 %, and the
routes to and from the multiplier row still take 3.7 ns there. While we
tried variants, L's tree stage moved from 132.2 to 125.0 MHz on seed 2
between two netlists whose logic for L differed only in how a constant
shift was written, so a few MHz either way is placement, not logic.

### Testbench

`make test-tb-arith` now builds N and L with the core's parameters (ncore
and lcore). Their latencies must equal `L_n`, `L_sign` and `L_l` of the core
page exactly, and `make test-arith-latency` holds them to the same figures.
For every multiplier lane the harness counts the live terms at each distance
from 0 to 63 (N) or 127 (L), which covers every fine step and every coarse
step inside and past the window edge, as well as terms dead by a zero factor
or past the shift range and terms of the other sign. It fails if one of
these was never met. A directed sweep sets the largest exponent with the
pass-through term and puts the products at every distance below it, out to
two past the shift range, so the counts do not depend on the random rows.
Without the sweep and with 2,000 random rows, lcore missed 30 of these
cases and failed.

`make test-fdp-mult-plant`, which is in CI, plants each fault in a copy of
`kh_fdp.sv` and requires the testbench to fail with value mismatches.

| Plant | Unit | Fault | Result |
|---|---|---|---|
| `mult_fine` | ncore | fine one-hot one place low for `d mod 16 = 9` | 3,565 mismatches |
| `mult_step` | ncore | a term at coarse step 2 (distance 32 to 47) dropped | 2,771 mismatches |
| `mult_coarse` | lcore | coarse step 4 shifted one place short | 136 mismatches, window-edge rows |

Longer runs of 500,000 random rows on seeds 11 and 12 passed both
configurations, each distance met at least 221 times in every lane.

### Not run

Hold was not looked at, the wide-LUT setting and the heap placer of `make
ooc-arith` were not run for these configurations, and the units have not
been placed inside a core or the full chip. `make test` at ae7247a passed
28 targets and failed the 2 known ones. One of them is `make
test-arith-latency`, on the gsum and adder targets of 4 cycles, which are
unchanged. Because that target is a known failure, a new latency miss of N
or L would show there only as the same known failure, and it is
`test-tb-arith`, which checks the core table exactly, that would catch it.
