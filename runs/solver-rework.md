# Interface solver rework

The solver issues every sum of the solve through one long FDP unit (`TERMS 8, SLOTS 4, PASS 0`),
with the reciprocal beside it. This covers the G and R sums, the residuals, minors, determinants,
scales and the VADDs of w, wp and the history terms. A pass-through term enters the long unit as
its product with 1.0, which gives exactly the P and E that the numerics page defines for it. The
factors sit in LUT RAMs laid out by unit slot, each with one write port fed from one stream (lane
words, g-term values or long unit results). An issue stage picks whichever operation has its
inputs, in the fixed order given below.

## First round

The old solver issued its work in a fixed order and kept every result in registers, and the long
unit selected its factors among all of them, which cost about 3,300 LUT4 of multiplexers. The
rework moved the factors into the slot RAMs and put the pass-through sums on the long unit, which
took the solver from 13,409 to 7,882 LUT4 and `dw` on `lanes4` from 107 to 88 cycles after
`lanes_final`.

## Second round

The long unit turned out to be the limit, both in latency and in beats. On `mixed` it had 64
beats of work before the scales, and each of the six tie entries took a five-term G sum of two
beats right after its R sum, which pushed the last residual to 41 cycles after `lanes_final`.
On the small models every identity-row minor, the determinant and all four numerators were
issued, although they are known exactly.

We made six changes, each kept only where it bought cycles.

1. The R sum of a tie entry is issued as its word returns, and its G sum waits in the priority
   list, so the residuals no longer wait behind the G sums. The g-term reads still wait until
   no G sum of row 0 is pending, because a g-term word is written over a G word of row 0.
2. A zero word drops out of an FDP, so when a lane's word of a tie entry is zero, or the lane is
   disabled, the tie term takes that slot and the G sum fits in one beat.
3. With `m` of 2 or less, rows and columns 2 and 3 of `A` hold an identity block and `r2 = r3 = 0`.
   Then `M23(2,3) = 1.0`, every other minor of rows 2 and 3 is zero, and each determinant has a
   single nonzero Laplace term, a minor times 1.0, which the long product keeps exact. The
   solver issues only `M01(0,1)`, `M01(0,4)` and `M01(1,4)` and takes them as `det G`, `N1` and
   `N0`, with the same RNE18 overflow check as a numerator. `N2` and `N3` are zero and unused.
4. The w and wp VADDs may issue in the cycle their `dw` or `w` returns. The long unit does not
   export its latency, so the solver times the first row after reset and taps a delay line of
   the issued tags one cycle short of it, and the two inputs pass through a bypass in that
   cycle. A scale got the same bypass for its numerator at first, which gained one cycle on
   `lane1` and `mixed`, but it was taken out again (see the timing section below).
5. A scale may also issue in the cycle `rcp` returns. The reciprocal is timed by one probe row
   right after reset, tagged so that its value and flag are ignored. Timing it on the first
   `det G` instead left the first step of every run one cycle slower than the rest.
6. With `m = 3`, row and column 3 of `A` are identity and `r3 = 0`. Then M01 of every pair with
   column 3 and M23 of every pair without it are zero, and so is `N3`. These ten minors and
   `N3` are not issued. The other determinants keep three nonzero Laplace terms (0, 1 and 3 for
   `det G`, 0, 2 and 4 for the numerators), so term 4 is read into the slot of term 1, which has
   the same sign, the zero slot is cleared, and every determinant takes one beat.

Solve milestones from `make solver-latency`, in cycles from `lanes_final` to `dw_ready` and to
`dw_ready` with `wnew_ready`, worst step of 100, with today's units (long 11, reciprocal 10):

| Image | m | dw before | dw after | w before | w after |
|---|---|---|---|---|---|
| `lane1` | 1 | 68 | 53 | 80 | 64 |
| `lanes4` | 4 | 88 | 87 | 100 | 98 |
| `forced` | 2 | 79 | 57 | 91 | 68 |
| `mixed` | 4 | 100 | 96 | 112 | 107 |
| `natural` | 4 | 90 | 89 | 102 | 100 |
| `natural_lines` | 3 | 90 | 77 | 102 | 88 |

```
lane1 g 31/16 residual 43/28 reciprocal 55/40 minors 56/41 numerators 56/41 dw 68/53 w 79/64
lanes4 g 64/31 residual 76/43 minors 92/59 reciprocal 106/73 numerators 108/75 dw 120/87 w 131/98
forced g 25/23 residual 33/31 minors 46/44 numerators 46/44 reciprocal 47/45 dw 59/57 w 70/68
mixed g 59/39 residual 66/46 minors 87/67 reciprocal 101/81 numerators 104/84 dw 116/96 w 127/107
natural g 48/32 residual 61/45 minors 77/61 reciprocal 91/75 numerators 93/77 dw 105/89 w 116/100
natural_lines g 49/29 residual 56/36 minors 68/48 numerators 82/62 reciprocal 84/64 dw 97/77 w 108/88
```

The diode bridge (`natural`) is compiled from its netlist for these runs, because it is the
third test converter and has the shape that admission at `P = 2` depends on (four lanes,
`m = 4`). Its 15 g-terms take 13 reads, 9 of them for the nine words of its supply lane, and
its tie entry takes a G sum of two beats, so its last residual comes two cycles after that of
`lanes4`. The bridge with line currents as unknowns (`natural_lines`) is compiled as well,
because it is the only case with `m = 3`.

On `lanes4` and `natural` the solve is now as short as the chain allows with today's units. The
last G word returns 18 cycles after `lanes_final`, its R sum, the last residual and the column-4
minors follow one pass each, and the numerators wait for the last minor. The `det G` chain ends
in the same cycle, so the scales cannot start earlier either. On `mixed` the unit itself is the
limit, with 46 beats of work between the last R sum and the last numerator.

Synthesis of `kh_solver` alone (`make solver-synth`):

| Build | LUT4 | FF | DPR16X4 | MULT18X18D |
|---|---|---|---|---|
| first round (2e64e18) | 7,882 | 4,611 | 240 | 12 |
| changes 1 to 3 (2d0270d) | 8,297 | 4,660 | 241 | 12 |
| changes 1 to 4 (ab13607) | 8,529 | 4,819 | 241 | 12 |
| changes 1 to 5 (b0dbb34) | 8,616 | 4,848 | 241 | 12 |
| changes 1 to 6 (2395be8) | 8,626 | 4,848 | 241 | 12 |
| final, numerator bypass out (f0b0b22) | 8,464 | 4,800 | 241 | 12 |
| limit | 9,500 | 6,000 | | |

```
solver-synth: PASS, 8464 LUT4 and 4800 FF against 9500 and 6000
```

### What was tried and left out

These were measured on the design of changes 1 to 4.

| Change | dw and w on `lanes4` | dw and w on `mixed` | LUT4 | Kept |
|---|---|---|---|---|
| bypass on every RAM that a long result writes | 87, 98 | 95, 106 | 9,209 | no |
| column-4 minors ahead of the G minors | 98, 109 | 106, 117 | | no |
| G sums of tie entries behind the residuals | 88, 99 | 99, 110 | | no |

The full bypass cost 680 LUT4 for one cycle, and the model below gives it one more cycle on top
of change 5. Putting the column-4 minors first starves the `det G` chain, which on both images
ends within three cycles of the numerators.

A pass-through unit for the R and G sums and the VADDs was not built, because it does not fit. A
long `kh_fdp` with `TERMS 0` and `PASS 4` synthesizes alone to 2,752 LUT4 and 1,121 FF, which
with this solver comes to about 11,220 LUT4. `PASS 5`, which a tie entry with four enabled lanes
needs, is 2,876 LUT4 with a latency of 10 instead of 7. A VADD unit (`PASS 2`) is
1,612 LUT4 for four cycles on `w` only. Two minors in one beat would need an FDP that returns two
results per row, which `kh_fdp` does not.

## Issue rule

This is the rule the RTL follows, in a form for the admission timeline. `L` is the long unit's
latency from acceptance to result (11 today, 8 in the budget), `C` the reciprocal's (10 today,
6 in the budget). Cycle 0 is the first cycle with `lanes_final` high.

Table reads go one per cycle. The G words of entry `(r, c)`, `r, c < m`, are read in row order
in cycles 0 to `m*m - 1`, all lanes at once, and return 3 cycles after their read. The g-term
reads follow, one per cycle, once every row-0 R sum has been chosen and no G sum of a row-0 tie
entry is pending. The g-terms of one row whose lane equals their slot and that read the same
word share one read.

The unit accepts one row per cycle. A row of more than four terms takes two beats, and the unit
accepts nothing in the cycle after it. An operation is chosen in cycle `t` from the results
returned by cycle `t` and is accepted in cycle `t + 1`, or in the cycle after that if the unit
is then in a second beat. A result is returned `L` cycles after acceptance, and `rcp` is
returned `C` cycles after `det G`. A scale may be chosen in the cycle before its `rcp` returns,
and a w or wp VADD in the cycle before its `dw` or `w` returns.

In each choosing cycle the first of these that is ready is taken.

| Order | Operation | Beats | Ready when |
|---|---|---|---|
| 1 | R sum of the next entry in read order, with G unless the entry has a tie term | 1 | its words returned |
| 2 | w VADD, lowest `c` | 1 | `dw_c` |
| 3 | G sum of a tie entry, lowest entry | 1 if some enabled lane's word is zero, else 2 | its R sum chosen |
| 4 | residual `r`, lowest `r < m` | 2 | R of row `r`, its g-term words |
| 5 | M01 then M23 of the pairs (0,1), (0,2), (0,3), (1,2), (1,3), (2,3) | 1 | the four G entries |
| 6 | M23 then M01 of the pairs (0,4), (1,4), (2,4), (3,4) | 1 | G of column `a` in both rows, both residuals |
| 7 | `det G`, then `N0` to `N3` | 2 | its twelve minors |
| 8 | scale `c`, lowest `c < m` | 1 | `Nc` and `rcp` |
| 9 | wp VADD, lowest `c` | 1 | `w_c` |

History VADDs go only when nothing else is chosen. Entries, residuals and G rows of index `m` and
up are filled, not issued. With `m` of 2 or less only three minors are issued, as described
above, and steps 7 and the M23 minors drop out. With `m = 3` the ten zero minors and `N3` are
not issued, and every determinant in step 7 takes one beat. `dw` is reached one cycle after the
last scale returns, and `w` one cycle after the last w VADD returns.

We checked the rule with a cycle model written from this section alone. It gives these figures,
which equal the measured ones. On `mixed` the G sums of entries 0 and 5 take two beats in the
worst step, and the others one.

| Image | dw model | dw measured | w model | w measured |
|---|---|---|---|---|
| `lane1` | 53 | 53 | 64 | 64 |
| `lanes4` | 87 | 87 | 98 | 98 |
| `forced` | 57 | 57 | 68 | 68 |
| `mixed` | 96 | 96 | 107 | 107 |
| `natural` | 89 | 89 | 100 | 100 |
| `natural_lines` | 77 | 77 | 88 | 88 |

The model matched the RTL in the same way before change 5 and with the numerator bypass.

With the budget latencies (`L = 8`, `C = 6`) the same model gives `dw` and `w` of 41 and 49 on
`lane1`, 79 and 87 on `lanes4`, 44 and 52 on `forced`, 87 and 95 on `mixed`, 81 and 89 on
`natural` and 64 and 72 on `natural_lines`. These are model figures, not measurements.

The model also gives the effect of changes that were not built. A bypass on every other link
(every RAM that a long result writes, and the numerator) gains one or two cycles, but it lies on
the paths that already limit the clock. A pass-through unit for the R and G sums
gains most on `mixed`, whose G sums of tie entries then leave the long unit. The model takes
such a unit as one sum per cycle, with a tie entry as a second sum.

| Variant | `lanes4` | `natural` | `mixed` | `forced` |
|---|---|---|---|---|
| today's units, this design | 87, 98 | 89, 100 | 96, 107 | 57, 68 |
| with a sum unit of latency 7 | 85, 96 | 89, 100 | 89, 100 | 55, 66 |
| budget latencies, this design | 79, 87 | 81, 89 | 87, 95 | 44, 52 |
| budget latencies, sum unit of latency 4 | 73, 81 | 77, 85 | 74, 82 | 43, 51 |
| the same, eight G words per read | 71, 79 | 73, 81 | 75, 83 | 43, 51 |

Each entry gives `dw` and `w` in cycles after `lanes_final`.

## Why 45 cycles is out of reach here

On an `m = 4` model the last G word returns 18 cycles after `lanes_final`, because the read
port brings one word per lane per read. After it comes a chain of five long passes (R sum,
residual, column-4 minor, numerator, scale) and the beats of three numerators that wait for the
last minor. With `L = 8` that is about 18 + 5 * 9 + 5 = 68 cycles even with no other work on the
unit. The work itself is a second limit. Without the sums, `lanes4` still has 42 beats on the
long unit (8 for residuals, 20 for minors, 10 for determinants and 4 for scales), and none of it
can start before the first residual or minor has its inputs. The model's best case above, with
eight words per read and a sum unit, gives 71 cycles. About 45 cycles would need both of those
and a second long unit, which needs 12 more multipliers than the solver's budget of 12.

## Commands

```
make solver-latency
make test-solver-exact
make solver-plant
make solver-synth
```

The trace build of `solver-latency` also prints every accepted row (`solver-issue`, cycle from
`lanes_final`, kind, index) and every table read (`solver-read`), which is what the rule above
was read from.

`test-solver-exact` runs the core testbench on steps of 300 cycles on all six images and on
`lanes4` with each fault injection, and passes only on zero errors with compared steps. It passes
after each commit of this round. `solver-plant` builds the core with the residual's column-2
share term added instead of subtracted and sees that check fail
(`index 6 is 3e9f6f08000, model be0dee70000`). The synthesis check fails with the first round's
limit of 8,000 LUT4, as it must.

The new paths were also broken by hand in copies of the solver, and each broke the check:

| Fault | Image | First error |
|---|---|---|
| `N0` and `N1` swapped for `m <= 2` | `forced` | `index 1 is 3fd09dd4ac4, model bfd09dd4ac4` |
| tie term always in slot 0 | `mixed` | `index 0 is 4215310467c, model 413fa7902e6` |
| tags tapped two cycles early | `lanes4` | `index 16 is 3dccccccccd, model 3e1935a6666` |
| g-term reads not held for a pending row-0 G sum | `mixed` | `index 0 is 2eb80000000, model 00000000000` |
| `rcp` predicted two cycles early | `lanes4` | `index 1 is 3efd3f18758, model 3f0c98895c0` |
| term 4 not moved into slot 1 with `m = 3` | `natural_lines` | `index 0 is 3c559167540, model 3c559167520` |

On `forced` the g-term fault was not caught, because its row-0 G sums issue before the g-term
words return, so it was run on `mixed`. Counting the probe row's result as a real `rcp` was not
caught either. Its value is overwritten before any step uses it, so the only effect would be a
false overflow flag after reset, which the probe's value does not raise in these runs. With
`m = 3`, leaving the zero slot of a determinant uncleared was not caught, because the skipped
minors have never been written in a run that keeps one `m`. The clearing guards against minors
left from a step with another `m`, and no testbench run changes `m`.

The latency timing was checked with a copy of `kh_fdp` whose long unit returns three cycles
later. `lanes4` and `mixed` ran 40 steps each with no error, with `dw` at 101 and 104 cycles
after `lanes_final`.

## Timing out of context

`kh_solver` alone was placed and routed out of context (`synth_ecp5`, then `nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context --freq 93.75`, seeds 1 and 2). Neither the first
round nor this one meets 93.75 MHz.

| Build | Seed 1 | Seed 2 |
|---|---|---|
| first round (109c67a) | 73.07 MHz | 68.86 MHz |
| with the numerator bypass and the old pick (13a3166) | 36.77 MHz | 36.16 MHz |
| pick as one bit (6dd29ec) | 60.82 MHz | 64.50 MHz |
| final (f0b0b22) | 71.03 MHz | 69.58 MHz |

The first measurement found two faults of this round. The code of the chosen operation was
looked up through the group table with a variable index, which synthesized into chains of
adders, and is now an OR of constants under a one-bit pick. The numerator bypass put the RNE18
of the long unit's output in front of the unit's own input registers, so it was taken out at
the cost of one cycle on `lane1` and `mixed`.

The final design has the same two critical paths as the first round:

```
seed 1: fill_left -> g_write -> g_ok_next -> n_ok -> op_index              (71.03 MHz)
seed 2: products.out_value -> out_rounded -> minor_a[0].data -> RAM WD      (69.58 MHz)
```

The first is the issue decision, from a returning result through the scoreboard, the readiness
of 49 operations and the pick into the issue register. The second is the RNE18 of a numerator
on its way into the factor RAM. Closing 93.75 MHz needs the issue decision made from
registered state, which the tag line could support by marking results a cycle ahead, and the
numerator rounded in a stage of its own. Both can cost cycles of the solve, and neither was
tried.

## What was not run

The netlist was not simulated, and the figures for the budget latencies come from the
model only. The four-state run of the top level (`test-tb-xcheck`) passes after change 5, and
the core testbench on 90-cycle steps still fails as listed in the known failures, because the
core overruns its step. The latency timing after reset assumes that the first
result after reset belongs to the first row accepted, which holds for a unit of fixed latency.
