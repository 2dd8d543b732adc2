# Static schedule of the scheduled core

We built the compiler's static scheduler for the third core
(`host/kinglet/static_schedule.py`) and ran it on every image the repository
builds, at P = 2, 3 and 4, in all sixteen unit variants. The command was
`make sched-table`, which compiles the converters with `--unadmitted` and runs
`python3 -m kinglet.static_schedule` on them. Every schedule passed the
checker's rules (units, table groups, write ports, read after write, carried
entries replaced after their last read) before its figures were taken.

The variants are named `n8` or `n4` (eight slots in N, or four slots in two
beats), `l1` or `l2` (one or two L units), `add` (the pass-through adder for
the G and R sums, latency 6) and `sine` (sine products on their own unit
instead of N). Cycles count from the gate sample. The DAC write is
`out_done + T_dac`, and a model is admitted with the DAC at 87 or less and the
end of the step's work at 90 or less.

## Result

Only the models with one or two unknowns are admitted. They are admitted in
every variant at every P. None of the bridges and neither the mixed converter
nor the `lanes4` testbench image is admitted in any variant at any P.

| Image | m | Admitted | Best variant | DAC (87) | End (90) |
|---|---|---|---|---|---|
| forced | 2 | every variant, P = 2 to 4 | n8-l2 | 66 | 67 |
| discharge | 1 | every variant, P = 2 to 4 | n8-l1-add | 51 | 42 |
| lane1 | 1 | every variant, P = 2 to 4 | n8-l1-add | 59 | 60 |
| natural_lines | 3 | none | n8-l2, P = 2 | 91 | 94 |
| natural | 4 | none | n8-l2, P = 2 | 99 | 102 |
| natural_light | 4 | none | n8-l2, P = 2 | 99 | 102 |
| mixed | 4 | none | n8-l2, P = 2 | 118 | 126 |
| lanes4 | 4 | none | n8-l2, P = 2 | 111 | 125 |

At the configured P in the plan's variant (`n8-l1`):

| Image | P | Final state | dw | w | out_done | DAC | End | L values | Operands | Words | N busy | L busy |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| forced | 2 | 4 | 48 | 57 | 60 | 69 | 70 | 10 | 4 | 68 | 10 | 16 |
| discharge | 2 | 4 | 33 | 42 | 44 | 53 | 44 | 3 | 2 | 45 | 3 | 4 |
| lane1 | 2 | 12 | 41 | 50 | 52 | 61 | 62 | 5 | 7 | 60 | 9 | 5 |
| natural_lines | 2 | 17 | 76 | 85 | 88 | 97 | 100 | 18 | 16 | 97 | 28 | 37 |
| natural | 2 | 17 | 97 | 106 | 108 | 117 | 118 | 33 | 17 | 116 | 31 | 67 |
| mixed | 2 | 29 | 113 | 122 | 131 | 140 | 148 | 32 | 16 | 145 | 60 | 68 |
| lanes4 | 3 | 35 | 121 | 130 | 136 | 145 | 169 | 45 | 34 | 167 | 87 | 82 |

A second L helps most, because two sums can then share one group read. The
adder helps less than the plan expected. It takes one sum a cycle, the same
rate as L, and the G and R sums are limited by the table reads, not by L's
latency.

## What limits the rest

The `--chain` option prints the operations that set `out_done`, each with the
cycles it waited for a busy unit or port. For the natural bridge in `n8-l2-add`:

```
  start done wait
     86   93   1  ('second', 3, 1)
     76   83   0  ('scale', 3)
     74   74   2  ('copy', 'numerator', 3)
     63   72   2  ('det', 4)
     52   60   1  ('minor', 'M23', 2, 4)
     41   50   0  ('res', 2)
     34   40  15  ('G', 2, 3)
     16   17   0  ('state', 2, 1)
```

Every m = 4 model shows the same chain. Its parts, in cycles after the final
state, are as follows.

- G and R sums take about 17 cycles. Every sum reads its word from every enabled lane. A lane
  reads one group a cycle and the words go straight into the unit, so one
  sum issues per cycle. That makes 16 cycles for m = 4, plus one for each
  tie entry. Only a second unit reading the same group in the same cycle
  takes two.
- The residual, minor, determinant and numerator chain takes 8 + 1 for each of three
  dependent long sums, plus the beats of each (the residual takes 2 or 3,
  the determinant 2), about 32 cycles.
- The scale takes 2 cycles to go through the operand store for the numerator and the reciprocal, then
  L_n = 7, and 2 more before the second parts of the outputs can read `dw`.
- The outputs take the second part of the last output, L_n = 7, then T_y = 3 and T_dac = 9.

With one L and no adder, the unit itself is the limit for m = 4. It has 67 to 82 beats of
work in a step (sums, residuals, 20 minors, five two-beat determinants, the w,
wp and j VADDs), which alone is close to the whole step. In the mixed
converter, N is a second limit. Its 18 PASS rows (six in each of three lanes)
issue one a cycle, so a pre-solve pass takes 2 + 18 + 5 = 25 cycles where the
second core's lanes took 13 side by side. The final state is at cycle 29 for
P = 2 and 47 for P = 3.

The m = 3 bridge with line currents in `n8-l2` misses by 4 cycles. Its chain
is R sum 21 to 29, residual 30 to 39, minor 40 to 48, determinant 49 to 57,
numerator copy 60 (a 3-cycle wait for the operand store's write port), scale
62 to 69, last output 72 to 79, DAC 91. A bypass from L's output into N's
operand registers would save the two EBR cycles on the numerator and on `dw`,
which is about the margin missed. It is not modelled.

The value stores peak at 33 to 35 live values for the natural bridges and 40
to 45 for `lanes4`. That count is all values together. One copy holds only
what its slot reads, so the per-copy figure is lower and was not computed.
The risk the plan names (more than 32 entries) is therefore open for m = 4.
The operand store peaks at 34 of 64 entries (`lanes4`).

## Against the second core's cycle model

We scheduled with `n4-l1-sine` (one L, no adder, four-slot narrow unit, sine on its
own unit) and compared `dw` after the final state with `solver_times` on the
same images.

| Image | m | Static | solver_times |
|---|---|---|---|
| forced | 2 | 44 | 49 |
| discharge | 1 | 29 | 42 |
| lane1 | 1 | 29 | 42 |
| natural_lines | 3 | 59 | 69 |
| natural | 4 | 80 | 82 |
| natural_light | 4 | 80 | 82 |
| mixed | 4 | 84 | 92 |
| lanes4 | 4 | 86 | 80 |

The differences have five causes.

1. The second core chooses an operation one cycle before it issues it, so every
   dependent step of its solve is a cycle longer. The static schedule has no
   choice stage.
2. A G sum with a tie term takes one beat here, because the tie goes to L's
   pass-through input. `solver_times` takes every tie entry at two beats. This
   is most of the mixed converter's gain, which has six tie entries.
3. For m of 3 or less, a minor or determinant whose value is one factor
   times 1.0 from an identity row is taken from that factor and not issued.
   Such values are exact. For m = 1, det G is G_00 and the numerator is the
   residual, which removes two dependent long sums. For m = 3, the four M23 minors are
   G_2a or the residual of row 2.
4. The scale runs on N and reads its inputs from the EBR operand store, which
   costs two cycles over the second core's bypass into L.
5. L slot s takes bank s or s + 4 only, so g-terms whose words agree mod 4 go
   to separate beats. In `lanes4` every residual row has four g-terms on the
   same word of four lanes, so each row takes four beats instead of two. That
   is why `lanes4` is 6 cycles slower than `solver_times`. With that rule
   lifted (`--variant n4-l1-sine-anybank`) it takes 78. The natural bridge's
   residual row 3 has three g-terms on word 23 and takes three beats. A
   compiler layout that spreads the g-term words over banks would avoid both.

## Not checked

- The schedule is a greedy list schedule, not an optimum. The forced
  converter's `dw` is 48 against a latency bound of 43, which the unit tests
  derive by hand.
- The slot and copy of each value in the L value stores are not allocated,
  so the value-store figure is a total over all copies.
- The microprogram word count is the last cycle with an action plus one. The
  word layout is not built.
- Nothing here has been run against RTL. The third core does not exist yet.

## Full table

Output of `make sched-table` (`build/sched/table.md`). A star marks the image's
configured P. Peak live values are counted in the L value stores and the
operand store, and words is the microprogram length.

| Image | m | P | Variant | final_state | dw | w | out_done | dac | end | admitted | value_peak | operand_peak | words | busy_N | busy_L |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| forced | 2 | 2* | n8-l1 | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 2* | n8-l1-sine | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 2* | n8-l1-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 2* | n8-l1-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 2* | n8-l2 | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 2* | n8-l2-sine | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 2* | n8-l2-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 2* | n8-l2-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 2* | n4-l1 | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 2* | n4-l1-sine | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 2* | n4-l1-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 2* | n4-l1-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 2* | n4-l2 | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 2* | n4-l2-sine | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 2* | n4-l2-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 2* | n4-l2-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 3 | n8-l1 | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 3 | n8-l1-sine | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 3 | n8-l1-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 3 | n8-l1-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 3 | n8-l2 | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 3 | n8-l2-sine | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 3 | n8-l2-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 3 | n8-l2-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 3 | n4-l1 | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 3 | n4-l1-sine | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 3 | n4-l1-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 3 | n4-l1-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 3 | n4-l2 | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 3 | n4-l2-sine | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 3 | n4-l2-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 3 | n4-l2-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 4 | n8-l1 | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 4 | n8-l1-sine | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 4 | n8-l1-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 4 | n8-l1-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 4 | n8-l2 | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 4 | n8-l2-sine | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 4 | n8-l2-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 4 | n8-l2-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 4 | n4-l1 | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 4 | n4-l1-sine | 4 | 48 | 57 | 60 | 69 | 70 | yes | 10 | 4 | 68 | 10 | 16 |
| forced | 2 | 4 | n4-l1-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 4 | n4-l1-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 4 | n4-l2 | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 4 | n4-l2-sine | 4 | 45 | 54 | 57 | 66 | 67 | yes | 10 | 4 | 65 | 10 | 16 |
| forced | 2 | 4 | n4-l2-add | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| forced | 2 | 4 | n4-l2-add-sine | 4 | 46 | 55 | 58 | 67 | 68 | yes | 10 | 4 | 66 | 10 | 8 |
| natural | 4 | 2* | n8-l1 | 17 | 97 | 106 | 108 | 117 | 118 | no | 33 | 17 | 116 | 31 | 67 |
| natural | 4 | 2* | n8-l1-sine | 17 | 97 | 106 | 108 | 117 | 118 | no | 33 | 17 | 116 | 28 | 67 |
| natural | 4 | 2* | n8-l1-add | 17 | 96 | 105 | 107 | 116 | 117 | no | 35 | 17 | 115 | 31 | 50 |
| natural | 4 | 2* | n8-l1-add-sine | 17 | 96 | 105 | 107 | 116 | 117 | no | 35 | 17 | 115 | 28 | 50 |
| natural | 4 | 2* | n8-l2 | 17 | 78 | 87 | 90 | 99 | 102 | no | 31 | 17 | 100 | 31 | 67 |
| natural | 4 | 2* | n8-l2-sine | 17 | 78 | 87 | 90 | 99 | 102 | no | 31 | 17 | 100 | 28 | 67 |
| natural | 4 | 2* | n8-l2-add | 17 | 84 | 93 | 96 | 105 | 108 | no | 31 | 17 | 106 | 31 | 50 |
| natural | 4 | 2* | n8-l2-add-sine | 17 | 84 | 93 | 96 | 105 | 108 | no | 31 | 17 | 106 | 28 | 50 |
| natural | 4 | 2* | n4-l1 | 17 | 97 | 106 | 108 | 117 | 118 | no | 33 | 17 | 116 | 31 | 67 |
| natural | 4 | 2* | n4-l1-sine | 17 | 97 | 106 | 108 | 117 | 118 | no | 33 | 17 | 116 | 28 | 67 |
| natural | 4 | 2* | n4-l1-add | 17 | 96 | 105 | 107 | 116 | 117 | no | 35 | 17 | 115 | 31 | 50 |
| natural | 4 | 2* | n4-l1-add-sine | 17 | 96 | 105 | 107 | 116 | 117 | no | 35 | 17 | 115 | 28 | 50 |
| natural | 4 | 2* | n4-l2 | 17 | 78 | 87 | 90 | 99 | 102 | no | 31 | 17 | 100 | 31 | 67 |
| natural | 4 | 2* | n4-l2-sine | 17 | 78 | 87 | 90 | 99 | 102 | no | 31 | 17 | 100 | 28 | 67 |
| natural | 4 | 2* | n4-l2-add | 17 | 84 | 93 | 96 | 105 | 108 | no | 31 | 17 | 106 | 31 | 50 |
| natural | 4 | 2* | n4-l2-add-sine | 17 | 84 | 93 | 96 | 105 | 108 | no | 31 | 17 | 106 | 28 | 50 |
| natural | 4 | 3 | n8-l1 | 26 | 106 | 115 | 117 | 126 | 127 | no | 33 | 17 | 125 | 37 | 67 |
| natural | 4 | 3 | n8-l1-sine | 26 | 106 | 115 | 117 | 126 | 127 | no | 33 | 17 | 125 | 34 | 67 |
| natural | 4 | 3 | n8-l1-add | 26 | 105 | 114 | 116 | 125 | 126 | no | 35 | 17 | 124 | 37 | 50 |
| natural | 4 | 3 | n8-l1-add-sine | 26 | 105 | 114 | 116 | 125 | 126 | no | 35 | 17 | 124 | 34 | 50 |
| natural | 4 | 3 | n8-l2 | 26 | 87 | 96 | 99 | 108 | 111 | no | 31 | 17 | 109 | 37 | 67 |
| natural | 4 | 3 | n8-l2-sine | 26 | 87 | 96 | 99 | 108 | 111 | no | 31 | 17 | 109 | 34 | 67 |
| natural | 4 | 3 | n8-l2-add | 26 | 93 | 102 | 105 | 114 | 117 | no | 31 | 17 | 115 | 37 | 50 |
| natural | 4 | 3 | n8-l2-add-sine | 26 | 93 | 102 | 105 | 114 | 117 | no | 31 | 17 | 115 | 34 | 50 |
| natural | 4 | 3 | n4-l1 | 26 | 106 | 115 | 117 | 126 | 127 | no | 33 | 17 | 125 | 37 | 67 |
| natural | 4 | 3 | n4-l1-sine | 26 | 106 | 115 | 117 | 126 | 127 | no | 33 | 17 | 125 | 34 | 67 |
| natural | 4 | 3 | n4-l1-add | 26 | 105 | 114 | 116 | 125 | 126 | no | 35 | 17 | 124 | 37 | 50 |
| natural | 4 | 3 | n4-l1-add-sine | 26 | 105 | 114 | 116 | 125 | 126 | no | 35 | 17 | 124 | 34 | 50 |
| natural | 4 | 3 | n4-l2 | 26 | 87 | 96 | 99 | 108 | 111 | no | 31 | 17 | 109 | 37 | 67 |
| natural | 4 | 3 | n4-l2-sine | 26 | 87 | 96 | 99 | 108 | 111 | no | 31 | 17 | 109 | 34 | 67 |
| natural | 4 | 3 | n4-l2-add | 26 | 93 | 102 | 105 | 114 | 117 | no | 31 | 17 | 115 | 37 | 50 |
| natural | 4 | 3 | n4-l2-add-sine | 26 | 93 | 102 | 105 | 114 | 117 | no | 31 | 17 | 115 | 34 | 50 |
| natural | 4 | 4 | n8-l1 | 35 | 115 | 124 | 126 | 135 | 136 | no | 33 | 17 | 134 | 43 | 67 |
| natural | 4 | 4 | n8-l1-sine | 35 | 115 | 124 | 126 | 135 | 136 | no | 33 | 17 | 134 | 40 | 67 |
| natural | 4 | 4 | n8-l1-add | 35 | 114 | 123 | 125 | 134 | 135 | no | 35 | 17 | 133 | 43 | 50 |
| natural | 4 | 4 | n8-l1-add-sine | 35 | 114 | 123 | 125 | 134 | 135 | no | 35 | 17 | 133 | 40 | 50 |
| natural | 4 | 4 | n8-l2 | 35 | 96 | 105 | 108 | 117 | 120 | no | 31 | 17 | 118 | 43 | 67 |
| natural | 4 | 4 | n8-l2-sine | 35 | 96 | 105 | 108 | 117 | 120 | no | 31 | 17 | 118 | 40 | 67 |
| natural | 4 | 4 | n8-l2-add | 35 | 102 | 111 | 114 | 123 | 126 | no | 31 | 17 | 124 | 43 | 50 |
| natural | 4 | 4 | n8-l2-add-sine | 35 | 102 | 111 | 114 | 123 | 126 | no | 31 | 17 | 124 | 40 | 50 |
| natural | 4 | 4 | n4-l1 | 35 | 115 | 124 | 126 | 135 | 136 | no | 33 | 17 | 134 | 43 | 67 |
| natural | 4 | 4 | n4-l1-sine | 35 | 115 | 124 | 126 | 135 | 136 | no | 33 | 17 | 134 | 40 | 67 |
| natural | 4 | 4 | n4-l1-add | 35 | 114 | 123 | 125 | 134 | 135 | no | 35 | 17 | 133 | 43 | 50 |
| natural | 4 | 4 | n4-l1-add-sine | 35 | 114 | 123 | 125 | 134 | 135 | no | 35 | 17 | 133 | 40 | 50 |
| natural | 4 | 4 | n4-l2 | 35 | 96 | 105 | 108 | 117 | 120 | no | 31 | 17 | 118 | 43 | 67 |
| natural | 4 | 4 | n4-l2-sine | 35 | 96 | 105 | 108 | 117 | 120 | no | 31 | 17 | 118 | 40 | 67 |
| natural | 4 | 4 | n4-l2-add | 35 | 102 | 111 | 114 | 123 | 126 | no | 31 | 17 | 124 | 43 | 50 |
| natural | 4 | 4 | n4-l2-add-sine | 35 | 102 | 111 | 114 | 123 | 126 | no | 31 | 17 | 124 | 40 | 50 |
| natural_lines | 3 | 2* | n8-l1 | 17 | 76 | 85 | 88 | 97 | 100 | no | 18 | 16 | 97 | 28 | 37 |
| natural_lines | 3 | 2* | n8-l1-sine | 17 | 76 | 85 | 88 | 97 | 100 | no | 18 | 16 | 97 | 25 | 37 |
| natural_lines | 3 | 2* | n8-l1-add | 17 | 73 | 82 | 85 | 94 | 97 | no | 20 | 16 | 94 | 28 | 23 |
| natural_lines | 3 | 2* | n8-l1-add-sine | 17 | 73 | 82 | 85 | 94 | 97 | no | 20 | 16 | 94 | 25 | 23 |
| natural_lines | 3 | 2* | n8-l2 | 17 | 70 | 79 | 82 | 91 | 94 | no | 21 | 16 | 91 | 28 | 37 |
| natural_lines | 3 | 2* | n8-l2-sine | 17 | 70 | 79 | 82 | 91 | 94 | no | 21 | 16 | 91 | 25 | 37 |
| natural_lines | 3 | 2* | n8-l2-add | 17 | 72 | 81 | 84 | 93 | 96 | no | 20 | 16 | 93 | 28 | 23 |
| natural_lines | 3 | 2* | n8-l2-add-sine | 17 | 72 | 81 | 84 | 93 | 96 | no | 20 | 16 | 93 | 25 | 23 |
| natural_lines | 3 | 2* | n4-l1 | 17 | 76 | 85 | 88 | 97 | 100 | no | 18 | 16 | 97 | 29 | 37 |
| natural_lines | 3 | 2* | n4-l1-sine | 17 | 76 | 85 | 88 | 97 | 100 | no | 18 | 16 | 97 | 26 | 37 |
| natural_lines | 3 | 2* | n4-l1-add | 17 | 73 | 82 | 85 | 94 | 97 | no | 20 | 16 | 94 | 29 | 23 |
| natural_lines | 3 | 2* | n4-l1-add-sine | 17 | 73 | 82 | 85 | 94 | 97 | no | 20 | 16 | 94 | 26 | 23 |
| natural_lines | 3 | 2* | n4-l2 | 17 | 70 | 79 | 82 | 91 | 94 | no | 21 | 16 | 91 | 29 | 37 |
| natural_lines | 3 | 2* | n4-l2-sine | 17 | 70 | 79 | 82 | 91 | 94 | no | 21 | 16 | 91 | 26 | 37 |
| natural_lines | 3 | 2* | n4-l2-add | 17 | 72 | 81 | 84 | 93 | 96 | no | 20 | 16 | 93 | 29 | 23 |
| natural_lines | 3 | 2* | n4-l2-add-sine | 17 | 72 | 81 | 84 | 93 | 96 | no | 20 | 16 | 93 | 26 | 23 |
| natural_lines | 3 | 3 | n8-l1 | 30 | 89 | 98 | 101 | 110 | 113 | no | 18 | 16 | 110 | 34 | 37 |
| natural_lines | 3 | 3 | n8-l1-sine | 30 | 89 | 98 | 101 | 110 | 113 | no | 18 | 16 | 110 | 31 | 37 |
| natural_lines | 3 | 3 | n8-l1-add | 30 | 86 | 95 | 98 | 107 | 110 | no | 20 | 16 | 107 | 34 | 23 |
| natural_lines | 3 | 3 | n8-l1-add-sine | 30 | 86 | 95 | 98 | 107 | 110 | no | 20 | 16 | 107 | 31 | 23 |
| natural_lines | 3 | 3 | n8-l2 | 30 | 83 | 92 | 95 | 104 | 107 | no | 21 | 16 | 104 | 34 | 37 |
| natural_lines | 3 | 3 | n8-l2-sine | 30 | 83 | 92 | 95 | 104 | 107 | no | 21 | 16 | 104 | 31 | 37 |
| natural_lines | 3 | 3 | n8-l2-add | 30 | 85 | 94 | 97 | 106 | 109 | no | 20 | 16 | 106 | 34 | 23 |
| natural_lines | 3 | 3 | n8-l2-add-sine | 30 | 85 | 94 | 97 | 106 | 109 | no | 20 | 16 | 106 | 31 | 23 |
| natural_lines | 3 | 3 | n4-l1 | 30 | 89 | 98 | 101 | 110 | 113 | no | 18 | 16 | 110 | 35 | 37 |
| natural_lines | 3 | 3 | n4-l1-sine | 30 | 89 | 98 | 101 | 110 | 113 | no | 18 | 16 | 110 | 32 | 37 |
| natural_lines | 3 | 3 | n4-l1-add | 30 | 86 | 95 | 98 | 107 | 110 | no | 20 | 16 | 107 | 35 | 23 |
| natural_lines | 3 | 3 | n4-l1-add-sine | 30 | 86 | 95 | 98 | 107 | 110 | no | 20 | 16 | 107 | 32 | 23 |
| natural_lines | 3 | 3 | n4-l2 | 30 | 83 | 92 | 95 | 104 | 107 | no | 21 | 16 | 104 | 35 | 37 |
| natural_lines | 3 | 3 | n4-l2-sine | 30 | 83 | 92 | 95 | 104 | 107 | no | 21 | 16 | 104 | 32 | 37 |
| natural_lines | 3 | 3 | n4-l2-add | 30 | 85 | 94 | 97 | 106 | 109 | no | 20 | 16 | 106 | 35 | 23 |
| natural_lines | 3 | 3 | n4-l2-add-sine | 30 | 85 | 94 | 97 | 106 | 109 | no | 20 | 16 | 106 | 32 | 23 |
| natural_lines | 3 | 4 | n8-l1 | 43 | 102 | 111 | 114 | 123 | 126 | no | 18 | 16 | 123 | 40 | 37 |
| natural_lines | 3 | 4 | n8-l1-sine | 43 | 102 | 111 | 114 | 123 | 126 | no | 18 | 16 | 123 | 37 | 37 |
| natural_lines | 3 | 4 | n8-l1-add | 43 | 99 | 108 | 111 | 120 | 123 | no | 20 | 16 | 120 | 40 | 23 |
| natural_lines | 3 | 4 | n8-l1-add-sine | 43 | 99 | 108 | 111 | 120 | 123 | no | 20 | 16 | 120 | 37 | 23 |
| natural_lines | 3 | 4 | n8-l2 | 43 | 96 | 105 | 108 | 117 | 120 | no | 21 | 16 | 117 | 40 | 37 |
| natural_lines | 3 | 4 | n8-l2-sine | 43 | 96 | 105 | 108 | 117 | 120 | no | 21 | 16 | 117 | 37 | 37 |
| natural_lines | 3 | 4 | n8-l2-add | 43 | 98 | 107 | 110 | 119 | 122 | no | 20 | 16 | 119 | 40 | 23 |
| natural_lines | 3 | 4 | n8-l2-add-sine | 43 | 98 | 107 | 110 | 119 | 122 | no | 20 | 16 | 119 | 37 | 23 |
| natural_lines | 3 | 4 | n4-l1 | 43 | 102 | 111 | 114 | 123 | 126 | no | 18 | 16 | 123 | 41 | 37 |
| natural_lines | 3 | 4 | n4-l1-sine | 43 | 102 | 111 | 114 | 123 | 126 | no | 18 | 16 | 123 | 38 | 37 |
| natural_lines | 3 | 4 | n4-l1-add | 43 | 99 | 108 | 111 | 120 | 123 | no | 20 | 16 | 120 | 41 | 23 |
| natural_lines | 3 | 4 | n4-l1-add-sine | 43 | 99 | 108 | 111 | 120 | 123 | no | 20 | 16 | 120 | 38 | 23 |
| natural_lines | 3 | 4 | n4-l2 | 43 | 96 | 105 | 108 | 117 | 120 | no | 21 | 16 | 117 | 41 | 37 |
| natural_lines | 3 | 4 | n4-l2-sine | 43 | 96 | 105 | 108 | 117 | 120 | no | 21 | 16 | 117 | 38 | 37 |
| natural_lines | 3 | 4 | n4-l2-add | 43 | 98 | 107 | 110 | 119 | 122 | no | 20 | 16 | 119 | 41 | 23 |
| natural_lines | 3 | 4 | n4-l2-add-sine | 43 | 98 | 107 | 110 | 119 | 122 | no | 20 | 16 | 119 | 38 | 23 |
| natural_light | 4 | 2* | n8-l1 | 17 | 97 | 106 | 108 | 117 | 118 | no | 33 | 17 | 116 | 31 | 67 |
| natural_light | 4 | 2* | n8-l1-sine | 17 | 97 | 106 | 108 | 117 | 118 | no | 33 | 17 | 116 | 28 | 67 |
| natural_light | 4 | 2* | n8-l1-add | 17 | 96 | 105 | 107 | 116 | 117 | no | 35 | 17 | 115 | 31 | 50 |
| natural_light | 4 | 2* | n8-l1-add-sine | 17 | 96 | 105 | 107 | 116 | 117 | no | 35 | 17 | 115 | 28 | 50 |
| natural_light | 4 | 2* | n8-l2 | 17 | 78 | 87 | 90 | 99 | 102 | no | 31 | 17 | 100 | 31 | 67 |
| natural_light | 4 | 2* | n8-l2-sine | 17 | 78 | 87 | 90 | 99 | 102 | no | 31 | 17 | 100 | 28 | 67 |
| natural_light | 4 | 2* | n8-l2-add | 17 | 84 | 93 | 96 | 105 | 108 | no | 31 | 17 | 106 | 31 | 50 |
| natural_light | 4 | 2* | n8-l2-add-sine | 17 | 84 | 93 | 96 | 105 | 108 | no | 31 | 17 | 106 | 28 | 50 |
| natural_light | 4 | 2* | n4-l1 | 17 | 97 | 106 | 108 | 117 | 118 | no | 33 | 17 | 116 | 31 | 67 |
| natural_light | 4 | 2* | n4-l1-sine | 17 | 97 | 106 | 108 | 117 | 118 | no | 33 | 17 | 116 | 28 | 67 |
| natural_light | 4 | 2* | n4-l1-add | 17 | 96 | 105 | 107 | 116 | 117 | no | 35 | 17 | 115 | 31 | 50 |
| natural_light | 4 | 2* | n4-l1-add-sine | 17 | 96 | 105 | 107 | 116 | 117 | no | 35 | 17 | 115 | 28 | 50 |
| natural_light | 4 | 2* | n4-l2 | 17 | 78 | 87 | 90 | 99 | 102 | no | 31 | 17 | 100 | 31 | 67 |
| natural_light | 4 | 2* | n4-l2-sine | 17 | 78 | 87 | 90 | 99 | 102 | no | 31 | 17 | 100 | 28 | 67 |
| natural_light | 4 | 2* | n4-l2-add | 17 | 84 | 93 | 96 | 105 | 108 | no | 31 | 17 | 106 | 31 | 50 |
| natural_light | 4 | 2* | n4-l2-add-sine | 17 | 84 | 93 | 96 | 105 | 108 | no | 31 | 17 | 106 | 28 | 50 |
| natural_light | 4 | 3 | n8-l1 | 26 | 106 | 115 | 117 | 126 | 127 | no | 33 | 17 | 125 | 37 | 67 |
| natural_light | 4 | 3 | n8-l1-sine | 26 | 106 | 115 | 117 | 126 | 127 | no | 33 | 17 | 125 | 34 | 67 |
| natural_light | 4 | 3 | n8-l1-add | 26 | 105 | 114 | 116 | 125 | 126 | no | 35 | 17 | 124 | 37 | 50 |
| natural_light | 4 | 3 | n8-l1-add-sine | 26 | 105 | 114 | 116 | 125 | 126 | no | 35 | 17 | 124 | 34 | 50 |
| natural_light | 4 | 3 | n8-l2 | 26 | 87 | 96 | 99 | 108 | 111 | no | 31 | 17 | 109 | 37 | 67 |
| natural_light | 4 | 3 | n8-l2-sine | 26 | 87 | 96 | 99 | 108 | 111 | no | 31 | 17 | 109 | 34 | 67 |
| natural_light | 4 | 3 | n8-l2-add | 26 | 93 | 102 | 105 | 114 | 117 | no | 31 | 17 | 115 | 37 | 50 |
| natural_light | 4 | 3 | n8-l2-add-sine | 26 | 93 | 102 | 105 | 114 | 117 | no | 31 | 17 | 115 | 34 | 50 |
| natural_light | 4 | 3 | n4-l1 | 26 | 106 | 115 | 117 | 126 | 127 | no | 33 | 17 | 125 | 37 | 67 |
| natural_light | 4 | 3 | n4-l1-sine | 26 | 106 | 115 | 117 | 126 | 127 | no | 33 | 17 | 125 | 34 | 67 |
| natural_light | 4 | 3 | n4-l1-add | 26 | 105 | 114 | 116 | 125 | 126 | no | 35 | 17 | 124 | 37 | 50 |
| natural_light | 4 | 3 | n4-l1-add-sine | 26 | 105 | 114 | 116 | 125 | 126 | no | 35 | 17 | 124 | 34 | 50 |
| natural_light | 4 | 3 | n4-l2 | 26 | 87 | 96 | 99 | 108 | 111 | no | 31 | 17 | 109 | 37 | 67 |
| natural_light | 4 | 3 | n4-l2-sine | 26 | 87 | 96 | 99 | 108 | 111 | no | 31 | 17 | 109 | 34 | 67 |
| natural_light | 4 | 3 | n4-l2-add | 26 | 93 | 102 | 105 | 114 | 117 | no | 31 | 17 | 115 | 37 | 50 |
| natural_light | 4 | 3 | n4-l2-add-sine | 26 | 93 | 102 | 105 | 114 | 117 | no | 31 | 17 | 115 | 34 | 50 |
| natural_light | 4 | 4 | n8-l1 | 35 | 115 | 124 | 126 | 135 | 136 | no | 33 | 17 | 134 | 43 | 67 |
| natural_light | 4 | 4 | n8-l1-sine | 35 | 115 | 124 | 126 | 135 | 136 | no | 33 | 17 | 134 | 40 | 67 |
| natural_light | 4 | 4 | n8-l1-add | 35 | 114 | 123 | 125 | 134 | 135 | no | 35 | 17 | 133 | 43 | 50 |
| natural_light | 4 | 4 | n8-l1-add-sine | 35 | 114 | 123 | 125 | 134 | 135 | no | 35 | 17 | 133 | 40 | 50 |
| natural_light | 4 | 4 | n8-l2 | 35 | 96 | 105 | 108 | 117 | 120 | no | 31 | 17 | 118 | 43 | 67 |
| natural_light | 4 | 4 | n8-l2-sine | 35 | 96 | 105 | 108 | 117 | 120 | no | 31 | 17 | 118 | 40 | 67 |
| natural_light | 4 | 4 | n8-l2-add | 35 | 102 | 111 | 114 | 123 | 126 | no | 31 | 17 | 124 | 43 | 50 |
| natural_light | 4 | 4 | n8-l2-add-sine | 35 | 102 | 111 | 114 | 123 | 126 | no | 31 | 17 | 124 | 40 | 50 |
| natural_light | 4 | 4 | n4-l1 | 35 | 115 | 124 | 126 | 135 | 136 | no | 33 | 17 | 134 | 43 | 67 |
| natural_light | 4 | 4 | n4-l1-sine | 35 | 115 | 124 | 126 | 135 | 136 | no | 33 | 17 | 134 | 40 | 67 |
| natural_light | 4 | 4 | n4-l1-add | 35 | 114 | 123 | 125 | 134 | 135 | no | 35 | 17 | 133 | 43 | 50 |
| natural_light | 4 | 4 | n4-l1-add-sine | 35 | 114 | 123 | 125 | 134 | 135 | no | 35 | 17 | 133 | 40 | 50 |
| natural_light | 4 | 4 | n4-l2 | 35 | 96 | 105 | 108 | 117 | 120 | no | 31 | 17 | 118 | 43 | 67 |
| natural_light | 4 | 4 | n4-l2-sine | 35 | 96 | 105 | 108 | 117 | 120 | no | 31 | 17 | 118 | 40 | 67 |
| natural_light | 4 | 4 | n4-l2-add | 35 | 102 | 111 | 114 | 123 | 126 | no | 31 | 17 | 124 | 43 | 50 |
| natural_light | 4 | 4 | n4-l2-add-sine | 35 | 102 | 111 | 114 | 123 | 126 | no | 31 | 17 | 124 | 40 | 50 |
| mixed | 4 | 2* | n8-l1 | 29 | 113 | 122 | 131 | 140 | 148 | no | 32 | 16 | 145 | 60 | 68 |
| mixed | 4 | 2* | n8-l1-sine | 29 | 113 | 122 | 131 | 140 | 148 | no | 33 | 16 | 145 | 58 | 68 |
| mixed | 4 | 2* | n8-l1-add | 29 | 111 | 120 | 129 | 138 | 146 | no | 33 | 16 | 143 | 60 | 46 |
| mixed | 4 | 2* | n8-l1-add-sine | 29 | 111 | 120 | 129 | 138 | 146 | no | 33 | 16 | 143 | 58 | 46 |
| mixed | 4 | 2* | n8-l2 | 29 | 91 | 100 | 109 | 118 | 126 | no | 28 | 16 | 123 | 60 | 68 |
| mixed | 4 | 2* | n8-l2-sine | 29 | 91 | 100 | 109 | 118 | 126 | no | 28 | 16 | 123 | 58 | 68 |
| mixed | 4 | 2* | n8-l2-add | 29 | 99 | 108 | 117 | 126 | 134 | no | 28 | 16 | 131 | 60 | 46 |
| mixed | 4 | 2* | n8-l2-add-sine | 29 | 99 | 108 | 117 | 126 | 134 | no | 28 | 16 | 131 | 58 | 46 |
| mixed | 4 | 2* | n4-l1 | 29 | 113 | 122 | 131 | 140 | 148 | no | 32 | 16 | 145 | 60 | 68 |
| mixed | 4 | 2* | n4-l1-sine | 29 | 113 | 122 | 131 | 140 | 148 | no | 33 | 16 | 145 | 58 | 68 |
| mixed | 4 | 2* | n4-l1-add | 29 | 111 | 120 | 129 | 138 | 146 | no | 33 | 16 | 143 | 60 | 46 |
| mixed | 4 | 2* | n4-l1-add-sine | 29 | 111 | 120 | 129 | 138 | 146 | no | 33 | 16 | 143 | 58 | 46 |
| mixed | 4 | 2* | n4-l2 | 29 | 91 | 100 | 109 | 118 | 126 | no | 28 | 16 | 123 | 60 | 68 |
| mixed | 4 | 2* | n4-l2-sine | 29 | 91 | 100 | 109 | 118 | 126 | no | 28 | 16 | 123 | 58 | 68 |
| mixed | 4 | 2* | n4-l2-add | 29 | 99 | 108 | 117 | 126 | 134 | no | 28 | 16 | 131 | 60 | 46 |
| mixed | 4 | 2* | n4-l2-add-sine | 29 | 99 | 108 | 117 | 126 | 134 | no | 28 | 16 | 131 | 58 | 46 |
| mixed | 4 | 3 | n8-l1 | 47 | 131 | 140 | 149 | 158 | 166 | no | 32 | 16 | 163 | 78 | 68 |
| mixed | 4 | 3 | n8-l1-sine | 47 | 131 | 140 | 149 | 158 | 166 | no | 33 | 16 | 163 | 76 | 68 |
| mixed | 4 | 3 | n8-l1-add | 47 | 129 | 138 | 147 | 156 | 164 | no | 33 | 16 | 161 | 78 | 46 |
| mixed | 4 | 3 | n8-l1-add-sine | 47 | 129 | 138 | 147 | 156 | 164 | no | 33 | 16 | 161 | 76 | 46 |
| mixed | 4 | 3 | n8-l2 | 47 | 109 | 118 | 127 | 136 | 144 | no | 28 | 16 | 141 | 78 | 68 |
| mixed | 4 | 3 | n8-l2-sine | 47 | 109 | 118 | 127 | 136 | 144 | no | 28 | 16 | 141 | 76 | 68 |
| mixed | 4 | 3 | n8-l2-add | 47 | 117 | 126 | 135 | 144 | 152 | no | 28 | 16 | 149 | 78 | 46 |
| mixed | 4 | 3 | n8-l2-add-sine | 47 | 117 | 126 | 135 | 144 | 152 | no | 28 | 16 | 149 | 76 | 46 |
| mixed | 4 | 3 | n4-l1 | 47 | 131 | 140 | 149 | 158 | 166 | no | 32 | 16 | 163 | 78 | 68 |
| mixed | 4 | 3 | n4-l1-sine | 47 | 131 | 140 | 149 | 158 | 166 | no | 33 | 16 | 163 | 76 | 68 |
| mixed | 4 | 3 | n4-l1-add | 47 | 129 | 138 | 147 | 156 | 164 | no | 33 | 16 | 161 | 78 | 46 |
| mixed | 4 | 3 | n4-l1-add-sine | 47 | 129 | 138 | 147 | 156 | 164 | no | 33 | 16 | 161 | 76 | 46 |
| mixed | 4 | 3 | n4-l2 | 47 | 109 | 118 | 127 | 136 | 144 | no | 28 | 16 | 141 | 78 | 68 |
| mixed | 4 | 3 | n4-l2-sine | 47 | 109 | 118 | 127 | 136 | 144 | no | 28 | 16 | 141 | 76 | 68 |
| mixed | 4 | 3 | n4-l2-add | 47 | 117 | 126 | 135 | 144 | 152 | no | 28 | 16 | 149 | 78 | 46 |
| mixed | 4 | 3 | n4-l2-add-sine | 47 | 117 | 126 | 135 | 144 | 152 | no | 28 | 16 | 149 | 76 | 46 |
| mixed | 4 | 4 | n8-l1 | 65 | 149 | 158 | 167 | 176 | 184 | no | 32 | 16 | 181 | 96 | 68 |
| mixed | 4 | 4 | n8-l1-sine | 65 | 149 | 158 | 167 | 176 | 184 | no | 33 | 16 | 181 | 94 | 68 |
| mixed | 4 | 4 | n8-l1-add | 65 | 147 | 156 | 165 | 174 | 182 | no | 33 | 16 | 179 | 96 | 46 |
| mixed | 4 | 4 | n8-l1-add-sine | 65 | 147 | 156 | 165 | 174 | 182 | no | 33 | 16 | 179 | 94 | 46 |
| mixed | 4 | 4 | n8-l2 | 65 | 127 | 136 | 145 | 154 | 162 | no | 28 | 16 | 159 | 96 | 68 |
| mixed | 4 | 4 | n8-l2-sine | 65 | 127 | 136 | 145 | 154 | 162 | no | 28 | 16 | 159 | 94 | 68 |
| mixed | 4 | 4 | n8-l2-add | 65 | 135 | 144 | 153 | 162 | 170 | no | 28 | 16 | 167 | 96 | 46 |
| mixed | 4 | 4 | n8-l2-add-sine | 65 | 135 | 144 | 153 | 162 | 170 | no | 28 | 16 | 167 | 94 | 46 |
| mixed | 4 | 4 | n4-l1 | 65 | 149 | 158 | 167 | 176 | 184 | no | 32 | 16 | 181 | 96 | 68 |
| mixed | 4 | 4 | n4-l1-sine | 65 | 149 | 158 | 167 | 176 | 184 | no | 33 | 16 | 181 | 94 | 68 |
| mixed | 4 | 4 | n4-l1-add | 65 | 147 | 156 | 165 | 174 | 182 | no | 33 | 16 | 179 | 96 | 46 |
| mixed | 4 | 4 | n4-l1-add-sine | 65 | 147 | 156 | 165 | 174 | 182 | no | 33 | 16 | 179 | 94 | 46 |
| mixed | 4 | 4 | n4-l2 | 65 | 127 | 136 | 145 | 154 | 162 | no | 28 | 16 | 159 | 96 | 68 |
| mixed | 4 | 4 | n4-l2-sine | 65 | 127 | 136 | 145 | 154 | 162 | no | 28 | 16 | 159 | 94 | 68 |
| mixed | 4 | 4 | n4-l2-add | 65 | 135 | 144 | 153 | 162 | 170 | no | 28 | 16 | 167 | 96 | 46 |
| mixed | 4 | 4 | n4-l2-add-sine | 65 | 135 | 144 | 153 | 162 | 170 | no | 28 | 16 | 167 | 94 | 46 |
| discharge | 1 | 2* | n8-l1 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 2* | n8-l1-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 2* | n8-l1-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 2* | n8-l1-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 2* | n8-l2 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 2* | n8-l2-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 2* | n8-l2-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 2* | n8-l2-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 2* | n4-l1 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 2* | n4-l1-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 2* | n4-l1-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 2* | n4-l1-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 2* | n4-l2 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 2* | n4-l2-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 2* | n4-l2-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 2* | n4-l2-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 3 | n8-l1 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 3 | n8-l1-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 3 | n8-l1-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 3 | n8-l1-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 3 | n8-l2 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 3 | n8-l2-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 3 | n8-l2-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 3 | n8-l2-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 3 | n4-l1 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 3 | n4-l1-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 3 | n4-l1-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 3 | n4-l1-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 3 | n4-l2 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 3 | n4-l2-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 3 | n4-l2-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 3 | n4-l2-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 4 | n8-l1 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 4 | n8-l1-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 4 | n8-l1-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 4 | n8-l1-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 4 | n8-l2 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 4 | n8-l2-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 4 | n8-l2-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 4 | n8-l2-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 4 | n4-l1 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 4 | n4-l1-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 4 | n4-l1-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 4 | n4-l1-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 4 | n4-l2 | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 4 | n4-l2-sine | 4 | 33 | 42 | 44 | 53 | 44 | yes | 3 | 2 | 45 | 3 | 4 |
| discharge | 1 | 4 | n4-l2-add | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| discharge | 1 | 4 | n4-l2-add-sine | 4 | 31 | 40 | 42 | 51 | 42 | yes | 3 | 2 | 43 | 3 | 2 |
| lane1 | 1 | 2* | n8-l1 | 12 | 41 | 50 | 52 | 61 | 62 | yes | 5 | 7 | 60 | 9 | 5 |
| lane1 | 1 | 2* | n8-l1-sine | 12 | 41 | 50 | 52 | 61 | 62 | yes | 5 | 7 | 60 | 8 | 5 |
| lane1 | 1 | 2* | n8-l1-add | 12 | 39 | 48 | 50 | 59 | 60 | yes | 5 | 7 | 58 | 9 | 4 |
| lane1 | 1 | 2* | n8-l1-add-sine | 12 | 39 | 48 | 50 | 59 | 60 | yes | 5 | 7 | 58 | 8 | 4 |
| lane1 | 1 | 2* | n8-l2 | 12 | 41 | 50 | 52 | 61 | 62 | yes | 5 | 7 | 60 | 9 | 5 |
| lane1 | 1 | 2* | n8-l2-sine | 12 | 41 | 50 | 52 | 61 | 62 | yes | 5 | 7 | 60 | 8 | 5 |
| lane1 | 1 | 2* | n8-l2-add | 12 | 39 | 48 | 50 | 59 | 60 | yes | 5 | 7 | 58 | 9 | 4 |
| lane1 | 1 | 2* | n8-l2-add-sine | 12 | 39 | 48 | 50 | 59 | 60 | yes | 5 | 7 | 58 | 8 | 4 |
| lane1 | 1 | 2* | n4-l1 | 12 | 41 | 50 | 52 | 61 | 62 | yes | 5 | 7 | 60 | 9 | 5 |
| lane1 | 1 | 2* | n4-l1-sine | 12 | 41 | 50 | 52 | 61 | 62 | yes | 5 | 7 | 60 | 8 | 5 |
| lane1 | 1 | 2* | n4-l1-add | 12 | 39 | 48 | 50 | 59 | 60 | yes | 5 | 7 | 58 | 9 | 4 |
| lane1 | 1 | 2* | n4-l1-add-sine | 12 | 39 | 48 | 50 | 59 | 60 | yes | 5 | 7 | 58 | 8 | 4 |
| lane1 | 1 | 2* | n4-l2 | 12 | 41 | 50 | 52 | 61 | 62 | yes | 5 | 7 | 60 | 9 | 5 |
| lane1 | 1 | 2* | n4-l2-sine | 12 | 41 | 50 | 52 | 61 | 62 | yes | 5 | 7 | 60 | 8 | 5 |
| lane1 | 1 | 2* | n4-l2-add | 12 | 39 | 48 | 50 | 59 | 60 | yes | 5 | 7 | 58 | 9 | 4 |
| lane1 | 1 | 2* | n4-l2-add-sine | 12 | 39 | 48 | 50 | 59 | 60 | yes | 5 | 7 | 58 | 8 | 4 |
| lane1 | 1 | 3 | n8-l1 | 20 | 49 | 58 | 60 | 69 | 70 | yes | 5 | 7 | 68 | 10 | 5 |
| lane1 | 1 | 3 | n8-l1-sine | 20 | 49 | 58 | 60 | 69 | 70 | yes | 5 | 7 | 68 | 9 | 5 |
| lane1 | 1 | 3 | n8-l1-add | 20 | 47 | 56 | 58 | 67 | 68 | yes | 5 | 7 | 66 | 10 | 4 |
| lane1 | 1 | 3 | n8-l1-add-sine | 20 | 47 | 56 | 58 | 67 | 68 | yes | 5 | 7 | 66 | 9 | 4 |
| lane1 | 1 | 3 | n8-l2 | 20 | 49 | 58 | 60 | 69 | 70 | yes | 5 | 7 | 68 | 10 | 5 |
| lane1 | 1 | 3 | n8-l2-sine | 20 | 49 | 58 | 60 | 69 | 70 | yes | 5 | 7 | 68 | 9 | 5 |
| lane1 | 1 | 3 | n8-l2-add | 20 | 47 | 56 | 58 | 67 | 68 | yes | 5 | 7 | 66 | 10 | 4 |
| lane1 | 1 | 3 | n8-l2-add-sine | 20 | 47 | 56 | 58 | 67 | 68 | yes | 5 | 7 | 66 | 9 | 4 |
| lane1 | 1 | 3 | n4-l1 | 20 | 49 | 58 | 60 | 69 | 70 | yes | 5 | 7 | 68 | 10 | 5 |
| lane1 | 1 | 3 | n4-l1-sine | 20 | 49 | 58 | 60 | 69 | 70 | yes | 5 | 7 | 68 | 9 | 5 |
| lane1 | 1 | 3 | n4-l1-add | 20 | 47 | 56 | 58 | 67 | 68 | yes | 5 | 7 | 66 | 10 | 4 |
| lane1 | 1 | 3 | n4-l1-add-sine | 20 | 47 | 56 | 58 | 67 | 68 | yes | 5 | 7 | 66 | 9 | 4 |
| lane1 | 1 | 3 | n4-l2 | 20 | 49 | 58 | 60 | 69 | 70 | yes | 5 | 7 | 68 | 10 | 5 |
| lane1 | 1 | 3 | n4-l2-sine | 20 | 49 | 58 | 60 | 69 | 70 | yes | 5 | 7 | 68 | 9 | 5 |
| lane1 | 1 | 3 | n4-l2-add | 20 | 47 | 56 | 58 | 67 | 68 | yes | 5 | 7 | 66 | 10 | 4 |
| lane1 | 1 | 3 | n4-l2-add-sine | 20 | 47 | 56 | 58 | 67 | 68 | yes | 5 | 7 | 66 | 9 | 4 |
| lane1 | 1 | 4 | n8-l1 | 28 | 57 | 66 | 68 | 77 | 78 | yes | 5 | 7 | 76 | 11 | 5 |
| lane1 | 1 | 4 | n8-l1-sine | 28 | 57 | 66 | 68 | 77 | 78 | yes | 5 | 7 | 76 | 10 | 5 |
| lane1 | 1 | 4 | n8-l1-add | 28 | 55 | 64 | 66 | 75 | 76 | yes | 5 | 7 | 74 | 11 | 4 |
| lane1 | 1 | 4 | n8-l1-add-sine | 28 | 55 | 64 | 66 | 75 | 76 | yes | 5 | 7 | 74 | 10 | 4 |
| lane1 | 1 | 4 | n8-l2 | 28 | 57 | 66 | 68 | 77 | 78 | yes | 5 | 7 | 76 | 11 | 5 |
| lane1 | 1 | 4 | n8-l2-sine | 28 | 57 | 66 | 68 | 77 | 78 | yes | 5 | 7 | 76 | 10 | 5 |
| lane1 | 1 | 4 | n8-l2-add | 28 | 55 | 64 | 66 | 75 | 76 | yes | 5 | 7 | 74 | 11 | 4 |
| lane1 | 1 | 4 | n8-l2-add-sine | 28 | 55 | 64 | 66 | 75 | 76 | yes | 5 | 7 | 74 | 10 | 4 |
| lane1 | 1 | 4 | n4-l1 | 28 | 57 | 66 | 68 | 77 | 78 | yes | 5 | 7 | 76 | 11 | 5 |
| lane1 | 1 | 4 | n4-l1-sine | 28 | 57 | 66 | 68 | 77 | 78 | yes | 5 | 7 | 76 | 10 | 5 |
| lane1 | 1 | 4 | n4-l1-add | 28 | 55 | 64 | 66 | 75 | 76 | yes | 5 | 7 | 74 | 11 | 4 |
| lane1 | 1 | 4 | n4-l1-add-sine | 28 | 55 | 64 | 66 | 75 | 76 | yes | 5 | 7 | 74 | 10 | 4 |
| lane1 | 1 | 4 | n4-l2 | 28 | 57 | 66 | 68 | 77 | 78 | yes | 5 | 7 | 76 | 11 | 5 |
| lane1 | 1 | 4 | n4-l2-sine | 28 | 57 | 66 | 68 | 77 | 78 | yes | 5 | 7 | 76 | 10 | 5 |
| lane1 | 1 | 4 | n4-l2-add | 28 | 55 | 64 | 66 | 75 | 76 | yes | 5 | 7 | 74 | 11 | 4 |
| lane1 | 1 | 4 | n4-l2-add-sine | 28 | 55 | 64 | 66 | 75 | 76 | yes | 5 | 7 | 74 | 10 | 4 |
| lanes4 | 4 | 2 | n8-l1 | 23 | 109 | 118 | 124 | 133 | 157 | no | 45 | 34 | 155 | 75 | 82 |
| lanes4 | 4 | 2 | n8-l1-sine | 23 | 109 | 118 | 124 | 133 | 157 | no | 45 | 34 | 155 | 72 | 82 |
| lanes4 | 4 | 2 | n8-l1-add | 23 | 105 | 114 | 120 | 129 | 141 | no | 45 | 34 | 139 | 75 | 66 |
| lanes4 | 4 | 2 | n8-l1-add-sine | 23 | 105 | 114 | 120 | 129 | 141 | no | 45 | 34 | 139 | 72 | 66 |
| lanes4 | 4 | 2 | n8-l2 | 23 | 87 | 96 | 102 | 111 | 125 | no | 40 | 34 | 123 | 75 | 82 |
| lanes4 | 4 | 2 | n8-l2-sine | 23 | 87 | 96 | 102 | 111 | 125 | no | 40 | 34 | 123 | 72 | 82 |
| lanes4 | 4 | 2 | n8-l2-add | 23 | 91 | 100 | 106 | 115 | 129 | no | 44 | 34 | 127 | 75 | 66 |
| lanes4 | 4 | 2 | n8-l2-add-sine | 23 | 91 | 100 | 106 | 115 | 129 | no | 45 | 34 | 127 | 72 | 66 |
| lanes4 | 4 | 2 | n4-l1 | 27 | 113 | 122 | 128 | 137 | 162 | no | 44 | 34 | 160 | 91 | 82 |
| lanes4 | 4 | 2 | n4-l1-sine | 27 | 113 | 122 | 128 | 137 | 162 | no | 45 | 34 | 160 | 88 | 82 |
| lanes4 | 4 | 2 | n4-l1-add | 27 | 109 | 118 | 124 | 133 | 149 | no | 44 | 33 | 146 | 91 | 66 |
| lanes4 | 4 | 2 | n4-l1-add-sine | 27 | 109 | 118 | 124 | 133 | 149 | no | 45 | 33 | 146 | 88 | 66 |
| lanes4 | 4 | 2 | n4-l2 | 27 | 91 | 100 | 106 | 115 | 133 | no | 39 | 34 | 130 | 91 | 82 |
| lanes4 | 4 | 2 | n4-l2-sine | 27 | 91 | 100 | 106 | 115 | 133 | no | 40 | 34 | 130 | 88 | 82 |
| lanes4 | 4 | 2 | n4-l2-add | 27 | 95 | 104 | 110 | 119 | 137 | no | 44 | 34 | 134 | 91 | 66 |
| lanes4 | 4 | 2 | n4-l2-add-sine | 27 | 95 | 104 | 110 | 119 | 137 | no | 45 | 34 | 134 | 88 | 66 |
| lanes4 | 4 | 3* | n8-l1 | 35 | 121 | 130 | 136 | 145 | 169 | no | 45 | 34 | 167 | 87 | 82 |
| lanes4 | 4 | 3* | n8-l1-sine | 35 | 121 | 130 | 136 | 145 | 169 | no | 45 | 34 | 167 | 84 | 82 |
| lanes4 | 4 | 3* | n8-l1-add | 35 | 117 | 126 | 132 | 141 | 153 | no | 45 | 34 | 151 | 87 | 66 |
| lanes4 | 4 | 3* | n8-l1-add-sine | 35 | 117 | 126 | 132 | 141 | 153 | no | 45 | 34 | 151 | 84 | 66 |
| lanes4 | 4 | 3* | n8-l2 | 35 | 99 | 108 | 114 | 123 | 137 | no | 40 | 34 | 135 | 87 | 82 |
| lanes4 | 4 | 3* | n8-l2-sine | 35 | 99 | 108 | 114 | 123 | 137 | no | 40 | 34 | 135 | 84 | 82 |
| lanes4 | 4 | 3* | n8-l2-add | 35 | 103 | 112 | 118 | 127 | 141 | no | 44 | 34 | 139 | 87 | 66 |
| lanes4 | 4 | 3* | n8-l2-add-sine | 35 | 103 | 112 | 118 | 127 | 141 | no | 45 | 34 | 139 | 84 | 66 |
| lanes4 | 4 | 3* | n4-l1 | 44 | 130 | 139 | 145 | 154 | 179 | no | 44 | 34 | 177 | 107 | 82 |
| lanes4 | 4 | 3* | n4-l1-sine | 44 | 130 | 139 | 145 | 154 | 179 | no | 45 | 34 | 177 | 104 | 82 |
| lanes4 | 4 | 3* | n4-l1-add | 44 | 126 | 135 | 141 | 150 | 166 | no | 44 | 33 | 163 | 107 | 66 |
| lanes4 | 4 | 3* | n4-l1-add-sine | 44 | 126 | 135 | 141 | 150 | 166 | no | 45 | 33 | 163 | 104 | 66 |
| lanes4 | 4 | 3* | n4-l2 | 44 | 108 | 117 | 123 | 132 | 150 | no | 39 | 34 | 147 | 107 | 82 |
| lanes4 | 4 | 3* | n4-l2-sine | 44 | 108 | 117 | 123 | 132 | 150 | no | 40 | 34 | 147 | 104 | 82 |
| lanes4 | 4 | 3* | n4-l2-add | 44 | 112 | 121 | 127 | 136 | 154 | no | 44 | 34 | 151 | 107 | 66 |
| lanes4 | 4 | 3* | n4-l2-add-sine | 44 | 112 | 121 | 127 | 136 | 154 | no | 45 | 34 | 151 | 104 | 66 |
| lanes4 | 4 | 4 | n8-l1 | 47 | 133 | 142 | 148 | 157 | 181 | no | 45 | 34 | 179 | 99 | 82 |
| lanes4 | 4 | 4 | n8-l1-sine | 47 | 133 | 142 | 148 | 157 | 181 | no | 45 | 34 | 179 | 96 | 82 |
| lanes4 | 4 | 4 | n8-l1-add | 47 | 129 | 138 | 144 | 153 | 165 | no | 45 | 34 | 163 | 99 | 66 |
| lanes4 | 4 | 4 | n8-l1-add-sine | 47 | 129 | 138 | 144 | 153 | 165 | no | 45 | 34 | 163 | 96 | 66 |
| lanes4 | 4 | 4 | n8-l2 | 47 | 111 | 120 | 126 | 135 | 149 | no | 40 | 34 | 147 | 99 | 82 |
| lanes4 | 4 | 4 | n8-l2-sine | 47 | 111 | 120 | 126 | 135 | 149 | no | 40 | 34 | 147 | 96 | 82 |
| lanes4 | 4 | 4 | n8-l2-add | 47 | 115 | 124 | 130 | 139 | 153 | no | 44 | 34 | 151 | 99 | 66 |
| lanes4 | 4 | 4 | n8-l2-add-sine | 47 | 115 | 124 | 130 | 139 | 153 | no | 45 | 34 | 151 | 96 | 66 |
| lanes4 | 4 | 4 | n4-l1 | 61 | 147 | 156 | 162 | 171 | 196 | no | 44 | 34 | 194 | 123 | 82 |
| lanes4 | 4 | 4 | n4-l1-sine | 61 | 147 | 156 | 162 | 171 | 196 | no | 45 | 34 | 194 | 120 | 82 |
| lanes4 | 4 | 4 | n4-l1-add | 61 | 143 | 152 | 158 | 167 | 183 | no | 44 | 33 | 180 | 123 | 66 |
| lanes4 | 4 | 4 | n4-l1-add-sine | 61 | 143 | 152 | 158 | 167 | 183 | no | 45 | 33 | 180 | 120 | 66 |
| lanes4 | 4 | 4 | n4-l2 | 61 | 125 | 134 | 140 | 149 | 167 | no | 39 | 34 | 164 | 123 | 82 |
| lanes4 | 4 | 4 | n4-l2-sine | 61 | 125 | 134 | 140 | 149 | 167 | no | 40 | 34 | 164 | 120 | 82 |
| lanes4 | 4 | 4 | n4-l2-add | 61 | 129 | 138 | 144 | 153 | 171 | no | 44 | 34 | 168 | 123 | 66 |
| lanes4 | 4 | 4 | n4-l2-add-sine | 61 | 129 | 138 | 144 | 153 | 171 | no | 45 | 34 | 168 | 120 | 66 |
