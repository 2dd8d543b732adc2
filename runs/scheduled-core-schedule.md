# Static schedule of the scheduled core

We built the compiler's static scheduler for the third core
(`host/kinglet/static_schedule.py`) and ran it on every image the repository
builds, at P = 2, 3 and 4, in all sixteen unit variants. The command was
`make sched-table`, which compiles the converters with `--unadmitted` and runs
`python3 -m kinglet.static_schedule` on them. Every schedule passed the
checker's rules (units, table groups, write ports, reads after their writes)
before its figures were taken.

The scheduler follows the timing rules of the scheduled core page. Every node
of its graph is one action of the microprogram (an N issue, an L row, a copy
from the state store, a sine value or a lane's new state), and the
microprogram encoder takes them as they are. The rules that matter most are
these.

- Cycles count from `step_start`. The initial state is read from cycle 1, so
  the first table read is at word 1 and the first issue at cycle 3.
- A rounded N result at `t + 7` is written to the operand store at `t + 8`
  and can be read by an N issue from `t + 10`. The value file and the part
  memory can be read a cycle after their write.
- A two-beat L row lands 9 cycles after its last beat, and L takes no beat in
  the cycle after it.
- `rcp` is usable from the `det G` result plus 8, and a sine value is in the
  operand store 4 cycles after its word.
- Slot `k` of L takes its table word from lane `k`, so the g-terms of a
  residual row sit in the slots of their lanes, and two of one lane take two
  beats.
- Carried operands (`RNE18` of `j`, the sources, the old `w` and `wp`) sit in
  banked entries that the previous step wrote, so a step never waits to
  replace them.
- `out_done` comes a cycle after the last `y` or `w` is presented (two after
  its result), and `step_done` at the step's last write, sign or history term,
  which leave one a cycle after `out_done`.

The DAC write is `out_done + 3 + T_dac` and the end of the work
`step_done + 3`, both counted from the gate sample, three cycles before
`step_start`. A model is admitted with the DAC at 87 or less and the end at 90
or less. The variants are named `n8` or `n4` (eight slots in N, or four slots
in two beats), `l1` or `l2` (one or two L units), `add` (the pass-through adder
for the G and R sums, latency 6) and `sine` (sine products on their own unit
instead of N). Only `n8-l1` is the plan, and only it has a microprogram.

## Result

Only the models with one or two unknowns are admitted, in every variant at
every P. None of the bridges and neither the mixed converter nor the `lanes4`
testbench image is admitted in any variant at any P.

| Image | m | Admitted | Best variant | DAC (87) | End (90) |
|---|---|---|---|---|---|
| forced | 2 | every variant, P = 2 to 4 | n8-l1-add | 67 | 67 |
| discharge | 1 | every variant, P = 2 to 4 | n8-l1 | 54 | 52 |
| lane1 | 1 | every variant, P = 2 to 4 | n8-l1 | 64 | 64 |
| natural_lines | 3 | none | n8-l2, P = 2 | 92 | 94 |
| natural | 4 | none | n8-l2, P = 2 | 101 | 105 |
| natural_light | 4 | none | n8-l2, P = 2 | 101 | 105 |
| mixed | 4 | none | n8-l2, P = 2 | 121 | 126 |
| lanes4 | 4 | none | n8-l2, P = 2 | 111 | 121 |

At the configured P in the plan's variant (`n8-l1`), with the final state,
`dw`, `w`, `out_done` and `step_done` counted from `step_start`:

| Image | P | Final state | dw | w | out_done | step_done | DAC | End | Values | Operands | Parts | Words | N busy | L busy |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| forced | 2 | 0 | 43 | 52 | 57 | 66 | 69 | 69 | 6 | 2 | 4 | 67 | 11 | 18 |
| discharge | 2 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | 2 | 1 | 1 | 50 | 3 | 5 |
| lane1 | 2 | 8 | 40 | 49 | 52 | 61 | 64 | 64 | 4 | 1 | 2 | 62 | 9 | 7 |
| natural_lines | 2 | 13 | 74 | 83 | 87 | 98 | 99 | 101 | 14 | 3 | 5 | 99 | 28 | 40 |
| natural | 2 | 13 | 105 | 114 | 116 | 126 | 128 | 129 | 27 | 4 | 6 | 127 | 31 | 73 |
| mixed | 2 | 25 | 119 | 128 | 138 | 152 | 150 | 155 | 26 | 7 | 9 | 153 | 62 | 72 |
| lanes4 | 3 | 31 | 119 | 128 | 135 | 152 | 147 | 155 | 28 | 8 | 20 | 153 | 87 | 78 |

Against the earlier figures of this record, which counted from the gate
sample with an abstract store model, the forced converter's DAC write stayed
at 69 and its end moved from 70 to 69, and the models with three or four
unknowns lost 2 to 11 cycles at the DAC. The losses come from the two-beat L rows (9 cycles after the last
beat and a free cycle after), from the residual rows that now need two beats
whenever the lanes' g-terms and the `-R w` terms do not fit four slots, and
from the second L issue that writes the banked copy of the new `w`. The
value, operand and part figures are peaks of plain entries and no longer
totals over all stores.

## What limits the rest

The `--chain` option prints the operations that set `out_done`, each with its
start, its result and the cycles it waited for a busy unit or port. For the
natural bridge in `n8-l2-add`:

```
  start done wait
     86   93   1  ('second', 3, 1)
     75   82   0  ('scale', 3)
     62   72   3  ('det', 4)
     50   58   1  ('minor', 'M23', 2, 4)
     38   48   0  ('res', 3)
     31   37  15  ('R', 3, 3)
     13   13   0  ('state', 2, 1)
```

Every m = 4 model shows the same chain: the G and R sums (one a cycle, 16 or
more), the residual, minor, determinant and numerator (three dependent long
sums with their beats), the operand store on the way into the scale, and the
second part of the last output. With one L and no adder the unit itself is
the limit for m = 4, with 72 to 78 beats of work in a step. In the mixed
converter N is a second limit, because its 18 PASS rows issue one a cycle.

## Against the second core's cycle model

We scheduled with `n4-l1-sine` and compared `dw` after the final state with
`solver_times` on the same images.

| Image | m | Static | solver_times |
|---|---|---|---|
| forced | 2 | 43 | 49 |
| discharge | 1 | 30 | 42 |
| lane1 | 1 | 32 | 42 |
| natural_lines | 3 | 61 | 69 |
| natural | 4 | 92 | 82 |
| natural_light | 4 | 92 | 82 |
| mixed | 4 | 94 | 92 |
| lanes4 | 4 | 88 | 80 |

The models with up to three unknowns gain, because a minor or determinant
that is one factor times 1.0 from an identity row is not issued, and the
static schedule has no choice stage. The m = 4 models lose, mainly to the
two-beat rows on one L and to the operand store on the way into the scale.

## Not checked

- The schedule is a greedy list schedule, not an optimum.
- The microprogram and its executor are recorded in the run record of the
  microprogram. Nothing here has been run against RTL.

## Full table

Output of `make sched-table` (`build/sched/table.md`). A star marks the image's
configured P.

| Image | m | P | Variant | final_state | dw | w | out_done | step_done | dac | end | admitted | value_peak | operand_peak | part_peak | words | busy_N | busy_L |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| forced | 2 | 2* | n8-l1 | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 11 | 18 |
| forced | 2 | 2* | n8-l1-sine | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 10 | 18 |
| forced | 2 | 2* | n8-l1-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 2* | n8-l1-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 2* | n8-l2 | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 11 | 18 |
| forced | 2 | 2* | n8-l2-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 10 | 18 |
| forced | 2 | 2* | n8-l2-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 2* | n8-l2-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 2* | n4-l1 | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 11 | 18 |
| forced | 2 | 2* | n4-l1-sine | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 10 | 18 |
| forced | 2 | 2* | n4-l1-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 2* | n4-l1-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 2* | n4-l2 | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 11 | 18 |
| forced | 2 | 2* | n4-l2-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 10 | 18 |
| forced | 2 | 2* | n4-l2-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 2* | n4-l2-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 3 | n8-l1 | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 11 | 18 |
| forced | 2 | 3 | n8-l1-sine | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 10 | 18 |
| forced | 2 | 3 | n8-l1-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 3 | n8-l1-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 3 | n8-l2 | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 11 | 18 |
| forced | 2 | 3 | n8-l2-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 10 | 18 |
| forced | 2 | 3 | n8-l2-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 3 | n8-l2-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 3 | n4-l1 | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 11 | 18 |
| forced | 2 | 3 | n4-l1-sine | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 10 | 18 |
| forced | 2 | 3 | n4-l1-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 3 | n4-l1-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 3 | n4-l2 | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 11 | 18 |
| forced | 2 | 3 | n4-l2-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 10 | 18 |
| forced | 2 | 3 | n4-l2-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 3 | n4-l2-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 4 | n8-l1 | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 11 | 18 |
| forced | 2 | 4 | n8-l1-sine | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 10 | 18 |
| forced | 2 | 4 | n8-l1-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 4 | n8-l1-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 4 | n8-l2 | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 11 | 18 |
| forced | 2 | 4 | n8-l2-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 10 | 18 |
| forced | 2 | 4 | n8-l2-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 4 | n8-l2-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 4 | n4-l1 | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 11 | 18 |
| forced | 2 | 4 | n4-l1-sine | 0 | 43 | 52 | 57 | 66 | 69 | 69 | yes | 6 | 2 | 4 | 67 | 10 | 18 |
| forced | 2 | 4 | n4-l1-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 4 | n4-l1-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| forced | 2 | 4 | n4-l2 | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 11 | 18 |
| forced | 2 | 4 | n4-l2-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 7 | 2 | 4 | 65 | 10 | 18 |
| forced | 2 | 4 | n4-l2-add | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 11 | 10 |
| forced | 2 | 4 | n4-l2-add-sine | 0 | 41 | 50 | 55 | 64 | 67 | 67 | yes | 6 | 2 | 4 | 65 | 10 | 10 |
| natural | 4 | 2* | n8-l1 | 13 | 105 | 114 | 116 | 126 | 128 | 129 | no | 27 | 4 | 6 | 127 | 31 | 73 |
| natural | 4 | 2* | n8-l1-sine | 13 | 105 | 114 | 116 | 126 | 128 | 129 | no | 27 | 4 | 6 | 127 | 28 | 73 |
| natural | 4 | 2* | n8-l1-add | 13 | 100 | 109 | 111 | 121 | 123 | 124 | no | 32 | 4 | 6 | 122 | 31 | 56 |
| natural | 4 | 2* | n8-l1-add-sine | 13 | 100 | 109 | 111 | 121 | 123 | 124 | no | 32 | 4 | 6 | 122 | 28 | 56 |
| natural | 4 | 2* | n8-l2 | 13 | 77 | 86 | 89 | 102 | 101 | 105 | no | 27 | 4 | 6 | 103 | 31 | 73 |
| natural | 4 | 2* | n8-l2-sine | 13 | 77 | 86 | 89 | 102 | 101 | 105 | no | 27 | 4 | 6 | 103 | 28 | 73 |
| natural | 4 | 2* | n8-l2-add | 13 | 83 | 92 | 95 | 108 | 107 | 111 | no | 33 | 4 | 6 | 109 | 31 | 56 |
| natural | 4 | 2* | n8-l2-add-sine | 13 | 83 | 92 | 95 | 108 | 107 | 111 | no | 33 | 4 | 6 | 109 | 28 | 56 |
| natural | 4 | 2* | n4-l1 | 13 | 105 | 114 | 116 | 126 | 128 | 129 | no | 27 | 4 | 6 | 127 | 31 | 73 |
| natural | 4 | 2* | n4-l1-sine | 13 | 105 | 114 | 116 | 126 | 128 | 129 | no | 27 | 4 | 6 | 127 | 28 | 73 |
| natural | 4 | 2* | n4-l1-add | 13 | 100 | 109 | 111 | 121 | 123 | 124 | no | 32 | 4 | 6 | 122 | 31 | 56 |
| natural | 4 | 2* | n4-l1-add-sine | 13 | 100 | 109 | 111 | 121 | 123 | 124 | no | 32 | 4 | 6 | 122 | 28 | 56 |
| natural | 4 | 2* | n4-l2 | 13 | 77 | 86 | 89 | 102 | 101 | 105 | no | 27 | 4 | 6 | 103 | 31 | 73 |
| natural | 4 | 2* | n4-l2-sine | 13 | 77 | 86 | 89 | 102 | 101 | 105 | no | 27 | 4 | 6 | 103 | 28 | 73 |
| natural | 4 | 2* | n4-l2-add | 13 | 83 | 92 | 95 | 108 | 107 | 111 | no | 33 | 4 | 6 | 109 | 31 | 56 |
| natural | 4 | 2* | n4-l2-add-sine | 13 | 83 | 92 | 95 | 108 | 107 | 111 | no | 33 | 4 | 6 | 109 | 28 | 56 |
| natural | 4 | 3 | n8-l1 | 22 | 114 | 123 | 125 | 135 | 137 | 138 | no | 27 | 4 | 6 | 136 | 37 | 73 |
| natural | 4 | 3 | n8-l1-sine | 22 | 114 | 123 | 125 | 135 | 137 | 138 | no | 27 | 4 | 6 | 136 | 34 | 73 |
| natural | 4 | 3 | n8-l1-add | 22 | 109 | 118 | 120 | 130 | 132 | 133 | no | 32 | 4 | 6 | 131 | 37 | 56 |
| natural | 4 | 3 | n8-l1-add-sine | 22 | 109 | 118 | 120 | 130 | 132 | 133 | no | 32 | 4 | 6 | 131 | 34 | 56 |
| natural | 4 | 3 | n8-l2 | 22 | 86 | 95 | 98 | 111 | 110 | 114 | no | 27 | 4 | 6 | 112 | 37 | 73 |
| natural | 4 | 3 | n8-l2-sine | 22 | 86 | 95 | 98 | 111 | 110 | 114 | no | 27 | 4 | 6 | 112 | 34 | 73 |
| natural | 4 | 3 | n8-l2-add | 22 | 92 | 101 | 104 | 117 | 116 | 120 | no | 33 | 4 | 6 | 118 | 37 | 56 |
| natural | 4 | 3 | n8-l2-add-sine | 22 | 92 | 101 | 104 | 117 | 116 | 120 | no | 33 | 4 | 6 | 118 | 34 | 56 |
| natural | 4 | 3 | n4-l1 | 22 | 114 | 123 | 125 | 135 | 137 | 138 | no | 27 | 4 | 6 | 136 | 37 | 73 |
| natural | 4 | 3 | n4-l1-sine | 22 | 114 | 123 | 125 | 135 | 137 | 138 | no | 27 | 4 | 6 | 136 | 34 | 73 |
| natural | 4 | 3 | n4-l1-add | 22 | 109 | 118 | 120 | 130 | 132 | 133 | no | 32 | 4 | 6 | 131 | 37 | 56 |
| natural | 4 | 3 | n4-l1-add-sine | 22 | 109 | 118 | 120 | 130 | 132 | 133 | no | 32 | 4 | 6 | 131 | 34 | 56 |
| natural | 4 | 3 | n4-l2 | 22 | 86 | 95 | 98 | 111 | 110 | 114 | no | 27 | 4 | 6 | 112 | 37 | 73 |
| natural | 4 | 3 | n4-l2-sine | 22 | 86 | 95 | 98 | 111 | 110 | 114 | no | 27 | 4 | 6 | 112 | 34 | 73 |
| natural | 4 | 3 | n4-l2-add | 22 | 92 | 101 | 104 | 117 | 116 | 120 | no | 33 | 4 | 6 | 118 | 37 | 56 |
| natural | 4 | 3 | n4-l2-add-sine | 22 | 92 | 101 | 104 | 117 | 116 | 120 | no | 33 | 4 | 6 | 118 | 34 | 56 |
| natural | 4 | 4 | n8-l1 | 31 | 123 | 132 | 134 | 144 | 146 | 147 | no | 27 | 4 | 6 | 145 | 43 | 73 |
| natural | 4 | 4 | n8-l1-sine | 31 | 123 | 132 | 134 | 144 | 146 | 147 | no | 27 | 4 | 6 | 145 | 40 | 73 |
| natural | 4 | 4 | n8-l1-add | 31 | 118 | 127 | 129 | 139 | 141 | 142 | no | 32 | 4 | 6 | 140 | 43 | 56 |
| natural | 4 | 4 | n8-l1-add-sine | 31 | 118 | 127 | 129 | 139 | 141 | 142 | no | 32 | 4 | 6 | 140 | 40 | 56 |
| natural | 4 | 4 | n8-l2 | 31 | 95 | 104 | 107 | 120 | 119 | 123 | no | 27 | 4 | 6 | 121 | 43 | 73 |
| natural | 4 | 4 | n8-l2-sine | 31 | 95 | 104 | 107 | 120 | 119 | 123 | no | 27 | 4 | 6 | 121 | 40 | 73 |
| natural | 4 | 4 | n8-l2-add | 31 | 101 | 110 | 113 | 126 | 125 | 129 | no | 33 | 4 | 6 | 127 | 43 | 56 |
| natural | 4 | 4 | n8-l2-add-sine | 31 | 101 | 110 | 113 | 126 | 125 | 129 | no | 33 | 4 | 6 | 127 | 40 | 56 |
| natural | 4 | 4 | n4-l1 | 31 | 123 | 132 | 134 | 144 | 146 | 147 | no | 27 | 4 | 6 | 145 | 43 | 73 |
| natural | 4 | 4 | n4-l1-sine | 31 | 123 | 132 | 134 | 144 | 146 | 147 | no | 27 | 4 | 6 | 145 | 40 | 73 |
| natural | 4 | 4 | n4-l1-add | 31 | 118 | 127 | 129 | 139 | 141 | 142 | no | 32 | 4 | 6 | 140 | 43 | 56 |
| natural | 4 | 4 | n4-l1-add-sine | 31 | 118 | 127 | 129 | 139 | 141 | 142 | no | 32 | 4 | 6 | 140 | 40 | 56 |
| natural | 4 | 4 | n4-l2 | 31 | 95 | 104 | 107 | 120 | 119 | 123 | no | 27 | 4 | 6 | 121 | 43 | 73 |
| natural | 4 | 4 | n4-l2-sine | 31 | 95 | 104 | 107 | 120 | 119 | 123 | no | 27 | 4 | 6 | 121 | 40 | 73 |
| natural | 4 | 4 | n4-l2-add | 31 | 101 | 110 | 113 | 126 | 125 | 129 | no | 33 | 4 | 6 | 127 | 43 | 56 |
| natural | 4 | 4 | n4-l2-add-sine | 31 | 101 | 110 | 113 | 126 | 125 | 129 | no | 33 | 4 | 6 | 127 | 40 | 56 |
| natural_lines | 3 | 2* | n8-l1 | 13 | 74 | 83 | 87 | 98 | 99 | 101 | no | 14 | 3 | 5 | 99 | 28 | 40 |
| natural_lines | 3 | 2* | n8-l1-sine | 13 | 74 | 83 | 87 | 98 | 99 | 101 | no | 14 | 3 | 5 | 99 | 25 | 40 |
| natural_lines | 3 | 2* | n8-l1-add | 13 | 70 | 79 | 83 | 94 | 95 | 97 | no | 14 | 3 | 5 | 95 | 28 | 26 |
| natural_lines | 3 | 2* | n8-l1-add-sine | 13 | 70 | 79 | 83 | 94 | 95 | 97 | no | 14 | 3 | 5 | 95 | 25 | 26 |
| natural_lines | 3 | 2* | n8-l2 | 13 | 67 | 76 | 80 | 91 | 92 | 94 | no | 14 | 3 | 5 | 92 | 28 | 40 |
| natural_lines | 3 | 2* | n8-l2-sine | 13 | 67 | 76 | 80 | 91 | 92 | 94 | no | 14 | 3 | 5 | 92 | 25 | 40 |
| natural_lines | 3 | 2* | n8-l2-add | 13 | 68 | 77 | 81 | 92 | 93 | 95 | no | 15 | 3 | 5 | 93 | 28 | 26 |
| natural_lines | 3 | 2* | n8-l2-add-sine | 13 | 68 | 77 | 81 | 92 | 93 | 95 | no | 15 | 3 | 5 | 93 | 25 | 26 |
| natural_lines | 3 | 2* | n4-l1 | 13 | 74 | 83 | 87 | 98 | 99 | 101 | no | 14 | 3 | 5 | 99 | 29 | 40 |
| natural_lines | 3 | 2* | n4-l1-sine | 13 | 74 | 83 | 87 | 98 | 99 | 101 | no | 14 | 3 | 5 | 99 | 26 | 40 |
| natural_lines | 3 | 2* | n4-l1-add | 13 | 70 | 79 | 83 | 94 | 95 | 97 | no | 14 | 3 | 5 | 95 | 29 | 26 |
| natural_lines | 3 | 2* | n4-l1-add-sine | 13 | 70 | 79 | 83 | 94 | 95 | 97 | no | 14 | 3 | 5 | 95 | 26 | 26 |
| natural_lines | 3 | 2* | n4-l2 | 13 | 67 | 76 | 80 | 91 | 92 | 94 | no | 14 | 3 | 5 | 92 | 29 | 40 |
| natural_lines | 3 | 2* | n4-l2-sine | 13 | 67 | 76 | 80 | 91 | 92 | 94 | no | 14 | 3 | 5 | 92 | 26 | 40 |
| natural_lines | 3 | 2* | n4-l2-add | 13 | 68 | 77 | 81 | 92 | 93 | 95 | no | 15 | 3 | 5 | 93 | 29 | 26 |
| natural_lines | 3 | 2* | n4-l2-add-sine | 13 | 68 | 77 | 81 | 92 | 93 | 95 | no | 15 | 3 | 5 | 93 | 26 | 26 |
| natural_lines | 3 | 3 | n8-l1 | 26 | 87 | 96 | 100 | 111 | 112 | 114 | no | 14 | 3 | 5 | 112 | 34 | 40 |
| natural_lines | 3 | 3 | n8-l1-sine | 26 | 87 | 96 | 100 | 111 | 112 | 114 | no | 14 | 3 | 5 | 112 | 31 | 40 |
| natural_lines | 3 | 3 | n8-l1-add | 26 | 83 | 92 | 96 | 107 | 108 | 110 | no | 14 | 3 | 5 | 108 | 34 | 26 |
| natural_lines | 3 | 3 | n8-l1-add-sine | 26 | 83 | 92 | 96 | 107 | 108 | 110 | no | 14 | 3 | 5 | 108 | 31 | 26 |
| natural_lines | 3 | 3 | n8-l2 | 26 | 80 | 89 | 93 | 104 | 105 | 107 | no | 14 | 3 | 5 | 105 | 34 | 40 |
| natural_lines | 3 | 3 | n8-l2-sine | 26 | 80 | 89 | 93 | 104 | 105 | 107 | no | 14 | 3 | 5 | 105 | 31 | 40 |
| natural_lines | 3 | 3 | n8-l2-add | 26 | 81 | 90 | 94 | 105 | 106 | 108 | no | 15 | 3 | 5 | 106 | 34 | 26 |
| natural_lines | 3 | 3 | n8-l2-add-sine | 26 | 81 | 90 | 94 | 105 | 106 | 108 | no | 15 | 3 | 5 | 106 | 31 | 26 |
| natural_lines | 3 | 3 | n4-l1 | 26 | 87 | 96 | 100 | 111 | 112 | 114 | no | 14 | 3 | 5 | 112 | 35 | 40 |
| natural_lines | 3 | 3 | n4-l1-sine | 26 | 87 | 96 | 100 | 111 | 112 | 114 | no | 14 | 3 | 5 | 112 | 32 | 40 |
| natural_lines | 3 | 3 | n4-l1-add | 26 | 83 | 92 | 96 | 107 | 108 | 110 | no | 14 | 3 | 5 | 108 | 35 | 26 |
| natural_lines | 3 | 3 | n4-l1-add-sine | 26 | 83 | 92 | 96 | 107 | 108 | 110 | no | 14 | 3 | 5 | 108 | 32 | 26 |
| natural_lines | 3 | 3 | n4-l2 | 26 | 80 | 89 | 93 | 104 | 105 | 107 | no | 14 | 3 | 5 | 105 | 35 | 40 |
| natural_lines | 3 | 3 | n4-l2-sine | 26 | 80 | 89 | 93 | 104 | 105 | 107 | no | 14 | 3 | 5 | 105 | 32 | 40 |
| natural_lines | 3 | 3 | n4-l2-add | 26 | 81 | 90 | 94 | 105 | 106 | 108 | no | 15 | 3 | 5 | 106 | 35 | 26 |
| natural_lines | 3 | 3 | n4-l2-add-sine | 26 | 81 | 90 | 94 | 105 | 106 | 108 | no | 15 | 3 | 5 | 106 | 32 | 26 |
| natural_lines | 3 | 4 | n8-l1 | 39 | 100 | 109 | 113 | 124 | 125 | 127 | no | 14 | 3 | 5 | 125 | 40 | 40 |
| natural_lines | 3 | 4 | n8-l1-sine | 39 | 100 | 109 | 113 | 124 | 125 | 127 | no | 14 | 3 | 5 | 125 | 37 | 40 |
| natural_lines | 3 | 4 | n8-l1-add | 39 | 96 | 105 | 109 | 120 | 121 | 123 | no | 14 | 3 | 5 | 121 | 40 | 26 |
| natural_lines | 3 | 4 | n8-l1-add-sine | 39 | 96 | 105 | 109 | 120 | 121 | 123 | no | 14 | 3 | 5 | 121 | 37 | 26 |
| natural_lines | 3 | 4 | n8-l2 | 39 | 93 | 102 | 106 | 117 | 118 | 120 | no | 14 | 3 | 5 | 118 | 40 | 40 |
| natural_lines | 3 | 4 | n8-l2-sine | 39 | 93 | 102 | 106 | 117 | 118 | 120 | no | 14 | 3 | 5 | 118 | 37 | 40 |
| natural_lines | 3 | 4 | n8-l2-add | 39 | 94 | 103 | 107 | 118 | 119 | 121 | no | 15 | 3 | 5 | 119 | 40 | 26 |
| natural_lines | 3 | 4 | n8-l2-add-sine | 39 | 94 | 103 | 107 | 118 | 119 | 121 | no | 15 | 3 | 5 | 119 | 37 | 26 |
| natural_lines | 3 | 4 | n4-l1 | 39 | 100 | 109 | 113 | 124 | 125 | 127 | no | 14 | 3 | 5 | 125 | 41 | 40 |
| natural_lines | 3 | 4 | n4-l1-sine | 39 | 100 | 109 | 113 | 124 | 125 | 127 | no | 14 | 3 | 5 | 125 | 38 | 40 |
| natural_lines | 3 | 4 | n4-l1-add | 39 | 96 | 105 | 109 | 120 | 121 | 123 | no | 14 | 3 | 5 | 121 | 41 | 26 |
| natural_lines | 3 | 4 | n4-l1-add-sine | 39 | 96 | 105 | 109 | 120 | 121 | 123 | no | 14 | 3 | 5 | 121 | 38 | 26 |
| natural_lines | 3 | 4 | n4-l2 | 39 | 93 | 102 | 106 | 117 | 118 | 120 | no | 14 | 3 | 5 | 118 | 41 | 40 |
| natural_lines | 3 | 4 | n4-l2-sine | 39 | 93 | 102 | 106 | 117 | 118 | 120 | no | 14 | 3 | 5 | 118 | 38 | 40 |
| natural_lines | 3 | 4 | n4-l2-add | 39 | 94 | 103 | 107 | 118 | 119 | 121 | no | 15 | 3 | 5 | 119 | 41 | 26 |
| natural_lines | 3 | 4 | n4-l2-add-sine | 39 | 94 | 103 | 107 | 118 | 119 | 121 | no | 15 | 3 | 5 | 119 | 38 | 26 |
| natural_light | 4 | 2* | n8-l1 | 13 | 105 | 114 | 116 | 126 | 128 | 129 | no | 27 | 4 | 6 | 127 | 31 | 73 |
| natural_light | 4 | 2* | n8-l1-sine | 13 | 105 | 114 | 116 | 126 | 128 | 129 | no | 27 | 4 | 6 | 127 | 28 | 73 |
| natural_light | 4 | 2* | n8-l1-add | 13 | 100 | 109 | 111 | 121 | 123 | 124 | no | 32 | 4 | 6 | 122 | 31 | 56 |
| natural_light | 4 | 2* | n8-l1-add-sine | 13 | 100 | 109 | 111 | 121 | 123 | 124 | no | 32 | 4 | 6 | 122 | 28 | 56 |
| natural_light | 4 | 2* | n8-l2 | 13 | 77 | 86 | 89 | 102 | 101 | 105 | no | 27 | 4 | 6 | 103 | 31 | 73 |
| natural_light | 4 | 2* | n8-l2-sine | 13 | 77 | 86 | 89 | 102 | 101 | 105 | no | 27 | 4 | 6 | 103 | 28 | 73 |
| natural_light | 4 | 2* | n8-l2-add | 13 | 83 | 92 | 95 | 108 | 107 | 111 | no | 33 | 4 | 6 | 109 | 31 | 56 |
| natural_light | 4 | 2* | n8-l2-add-sine | 13 | 83 | 92 | 95 | 108 | 107 | 111 | no | 33 | 4 | 6 | 109 | 28 | 56 |
| natural_light | 4 | 2* | n4-l1 | 13 | 105 | 114 | 116 | 126 | 128 | 129 | no | 27 | 4 | 6 | 127 | 31 | 73 |
| natural_light | 4 | 2* | n4-l1-sine | 13 | 105 | 114 | 116 | 126 | 128 | 129 | no | 27 | 4 | 6 | 127 | 28 | 73 |
| natural_light | 4 | 2* | n4-l1-add | 13 | 100 | 109 | 111 | 121 | 123 | 124 | no | 32 | 4 | 6 | 122 | 31 | 56 |
| natural_light | 4 | 2* | n4-l1-add-sine | 13 | 100 | 109 | 111 | 121 | 123 | 124 | no | 32 | 4 | 6 | 122 | 28 | 56 |
| natural_light | 4 | 2* | n4-l2 | 13 | 77 | 86 | 89 | 102 | 101 | 105 | no | 27 | 4 | 6 | 103 | 31 | 73 |
| natural_light | 4 | 2* | n4-l2-sine | 13 | 77 | 86 | 89 | 102 | 101 | 105 | no | 27 | 4 | 6 | 103 | 28 | 73 |
| natural_light | 4 | 2* | n4-l2-add | 13 | 83 | 92 | 95 | 108 | 107 | 111 | no | 33 | 4 | 6 | 109 | 31 | 56 |
| natural_light | 4 | 2* | n4-l2-add-sine | 13 | 83 | 92 | 95 | 108 | 107 | 111 | no | 33 | 4 | 6 | 109 | 28 | 56 |
| natural_light | 4 | 3 | n8-l1 | 22 | 114 | 123 | 125 | 135 | 137 | 138 | no | 27 | 4 | 6 | 136 | 37 | 73 |
| natural_light | 4 | 3 | n8-l1-sine | 22 | 114 | 123 | 125 | 135 | 137 | 138 | no | 27 | 4 | 6 | 136 | 34 | 73 |
| natural_light | 4 | 3 | n8-l1-add | 22 | 109 | 118 | 120 | 130 | 132 | 133 | no | 32 | 4 | 6 | 131 | 37 | 56 |
| natural_light | 4 | 3 | n8-l1-add-sine | 22 | 109 | 118 | 120 | 130 | 132 | 133 | no | 32 | 4 | 6 | 131 | 34 | 56 |
| natural_light | 4 | 3 | n8-l2 | 22 | 86 | 95 | 98 | 111 | 110 | 114 | no | 27 | 4 | 6 | 112 | 37 | 73 |
| natural_light | 4 | 3 | n8-l2-sine | 22 | 86 | 95 | 98 | 111 | 110 | 114 | no | 27 | 4 | 6 | 112 | 34 | 73 |
| natural_light | 4 | 3 | n8-l2-add | 22 | 92 | 101 | 104 | 117 | 116 | 120 | no | 33 | 4 | 6 | 118 | 37 | 56 |
| natural_light | 4 | 3 | n8-l2-add-sine | 22 | 92 | 101 | 104 | 117 | 116 | 120 | no | 33 | 4 | 6 | 118 | 34 | 56 |
| natural_light | 4 | 3 | n4-l1 | 22 | 114 | 123 | 125 | 135 | 137 | 138 | no | 27 | 4 | 6 | 136 | 37 | 73 |
| natural_light | 4 | 3 | n4-l1-sine | 22 | 114 | 123 | 125 | 135 | 137 | 138 | no | 27 | 4 | 6 | 136 | 34 | 73 |
| natural_light | 4 | 3 | n4-l1-add | 22 | 109 | 118 | 120 | 130 | 132 | 133 | no | 32 | 4 | 6 | 131 | 37 | 56 |
| natural_light | 4 | 3 | n4-l1-add-sine | 22 | 109 | 118 | 120 | 130 | 132 | 133 | no | 32 | 4 | 6 | 131 | 34 | 56 |
| natural_light | 4 | 3 | n4-l2 | 22 | 86 | 95 | 98 | 111 | 110 | 114 | no | 27 | 4 | 6 | 112 | 37 | 73 |
| natural_light | 4 | 3 | n4-l2-sine | 22 | 86 | 95 | 98 | 111 | 110 | 114 | no | 27 | 4 | 6 | 112 | 34 | 73 |
| natural_light | 4 | 3 | n4-l2-add | 22 | 92 | 101 | 104 | 117 | 116 | 120 | no | 33 | 4 | 6 | 118 | 37 | 56 |
| natural_light | 4 | 3 | n4-l2-add-sine | 22 | 92 | 101 | 104 | 117 | 116 | 120 | no | 33 | 4 | 6 | 118 | 34 | 56 |
| natural_light | 4 | 4 | n8-l1 | 31 | 123 | 132 | 134 | 144 | 146 | 147 | no | 27 | 4 | 6 | 145 | 43 | 73 |
| natural_light | 4 | 4 | n8-l1-sine | 31 | 123 | 132 | 134 | 144 | 146 | 147 | no | 27 | 4 | 6 | 145 | 40 | 73 |
| natural_light | 4 | 4 | n8-l1-add | 31 | 118 | 127 | 129 | 139 | 141 | 142 | no | 32 | 4 | 6 | 140 | 43 | 56 |
| natural_light | 4 | 4 | n8-l1-add-sine | 31 | 118 | 127 | 129 | 139 | 141 | 142 | no | 32 | 4 | 6 | 140 | 40 | 56 |
| natural_light | 4 | 4 | n8-l2 | 31 | 95 | 104 | 107 | 120 | 119 | 123 | no | 27 | 4 | 6 | 121 | 43 | 73 |
| natural_light | 4 | 4 | n8-l2-sine | 31 | 95 | 104 | 107 | 120 | 119 | 123 | no | 27 | 4 | 6 | 121 | 40 | 73 |
| natural_light | 4 | 4 | n8-l2-add | 31 | 101 | 110 | 113 | 126 | 125 | 129 | no | 33 | 4 | 6 | 127 | 43 | 56 |
| natural_light | 4 | 4 | n8-l2-add-sine | 31 | 101 | 110 | 113 | 126 | 125 | 129 | no | 33 | 4 | 6 | 127 | 40 | 56 |
| natural_light | 4 | 4 | n4-l1 | 31 | 123 | 132 | 134 | 144 | 146 | 147 | no | 27 | 4 | 6 | 145 | 43 | 73 |
| natural_light | 4 | 4 | n4-l1-sine | 31 | 123 | 132 | 134 | 144 | 146 | 147 | no | 27 | 4 | 6 | 145 | 40 | 73 |
| natural_light | 4 | 4 | n4-l1-add | 31 | 118 | 127 | 129 | 139 | 141 | 142 | no | 32 | 4 | 6 | 140 | 43 | 56 |
| natural_light | 4 | 4 | n4-l1-add-sine | 31 | 118 | 127 | 129 | 139 | 141 | 142 | no | 32 | 4 | 6 | 140 | 40 | 56 |
| natural_light | 4 | 4 | n4-l2 | 31 | 95 | 104 | 107 | 120 | 119 | 123 | no | 27 | 4 | 6 | 121 | 43 | 73 |
| natural_light | 4 | 4 | n4-l2-sine | 31 | 95 | 104 | 107 | 120 | 119 | 123 | no | 27 | 4 | 6 | 121 | 40 | 73 |
| natural_light | 4 | 4 | n4-l2-add | 31 | 101 | 110 | 113 | 126 | 125 | 129 | no | 33 | 4 | 6 | 127 | 43 | 56 |
| natural_light | 4 | 4 | n4-l2-add-sine | 31 | 101 | 110 | 113 | 126 | 125 | 129 | no | 33 | 4 | 6 | 127 | 40 | 56 |
| mixed | 4 | 2* | n8-l1 | 25 | 119 | 128 | 138 | 152 | 150 | 155 | no | 26 | 7 | 9 | 153 | 62 | 72 |
| mixed | 4 | 2* | n8-l1-sine | 25 | 119 | 128 | 138 | 152 | 150 | 155 | no | 26 | 7 | 9 | 153 | 58 | 72 |
| mixed | 4 | 2* | n8-l1-add | 25 | 117 | 126 | 136 | 150 | 148 | 153 | no | 29 | 7 | 9 | 151 | 62 | 50 |
| mixed | 4 | 2* | n8-l1-add-sine | 25 | 117 | 126 | 136 | 150 | 148 | 153 | no | 29 | 7 | 9 | 151 | 58 | 50 |
| mixed | 4 | 2* | n8-l2 | 25 | 90 | 99 | 109 | 123 | 121 | 126 | no | 26 | 7 | 9 | 124 | 62 | 72 |
| mixed | 4 | 2* | n8-l2-sine | 25 | 90 | 99 | 109 | 123 | 121 | 126 | no | 26 | 7 | 9 | 124 | 58 | 72 |
| mixed | 4 | 2* | n8-l2-add | 25 | 98 | 107 | 117 | 131 | 129 | 134 | no | 27 | 7 | 9 | 132 | 62 | 50 |
| mixed | 4 | 2* | n8-l2-add-sine | 25 | 98 | 107 | 117 | 131 | 129 | 134 | no | 27 | 7 | 9 | 132 | 58 | 50 |
| mixed | 4 | 2* | n4-l1 | 25 | 119 | 128 | 138 | 152 | 150 | 155 | no | 26 | 7 | 9 | 153 | 62 | 72 |
| mixed | 4 | 2* | n4-l1-sine | 25 | 119 | 128 | 138 | 152 | 150 | 155 | no | 26 | 7 | 9 | 153 | 58 | 72 |
| mixed | 4 | 2* | n4-l1-add | 25 | 117 | 126 | 136 | 150 | 148 | 153 | no | 29 | 7 | 9 | 151 | 62 | 50 |
| mixed | 4 | 2* | n4-l1-add-sine | 25 | 117 | 126 | 136 | 150 | 148 | 153 | no | 29 | 7 | 9 | 151 | 58 | 50 |
| mixed | 4 | 2* | n4-l2 | 25 | 90 | 99 | 109 | 123 | 121 | 126 | no | 26 | 7 | 9 | 124 | 62 | 72 |
| mixed | 4 | 2* | n4-l2-sine | 25 | 90 | 99 | 109 | 123 | 121 | 126 | no | 26 | 7 | 9 | 124 | 58 | 72 |
| mixed | 4 | 2* | n4-l2-add | 25 | 98 | 107 | 117 | 131 | 129 | 134 | no | 27 | 7 | 9 | 132 | 62 | 50 |
| mixed | 4 | 2* | n4-l2-add-sine | 25 | 98 | 107 | 117 | 131 | 129 | 134 | no | 27 | 7 | 9 | 132 | 58 | 50 |
| mixed | 4 | 3 | n8-l1 | 43 | 137 | 146 | 156 | 170 | 168 | 173 | no | 26 | 7 | 9 | 171 | 80 | 72 |
| mixed | 4 | 3 | n8-l1-sine | 43 | 137 | 146 | 156 | 170 | 168 | 173 | no | 26 | 7 | 9 | 171 | 76 | 72 |
| mixed | 4 | 3 | n8-l1-add | 43 | 135 | 144 | 154 | 168 | 166 | 171 | no | 29 | 7 | 9 | 169 | 80 | 50 |
| mixed | 4 | 3 | n8-l1-add-sine | 43 | 135 | 144 | 154 | 168 | 166 | 171 | no | 29 | 7 | 9 | 169 | 76 | 50 |
| mixed | 4 | 3 | n8-l2 | 43 | 108 | 117 | 127 | 141 | 139 | 144 | no | 26 | 7 | 9 | 142 | 80 | 72 |
| mixed | 4 | 3 | n8-l2-sine | 43 | 108 | 117 | 127 | 141 | 139 | 144 | no | 26 | 7 | 9 | 142 | 76 | 72 |
| mixed | 4 | 3 | n8-l2-add | 43 | 116 | 125 | 135 | 149 | 147 | 152 | no | 27 | 7 | 9 | 150 | 80 | 50 |
| mixed | 4 | 3 | n8-l2-add-sine | 43 | 116 | 125 | 135 | 149 | 147 | 152 | no | 27 | 7 | 9 | 150 | 76 | 50 |
| mixed | 4 | 3 | n4-l1 | 43 | 137 | 146 | 156 | 170 | 168 | 173 | no | 26 | 7 | 9 | 171 | 80 | 72 |
| mixed | 4 | 3 | n4-l1-sine | 43 | 137 | 146 | 156 | 170 | 168 | 173 | no | 26 | 7 | 9 | 171 | 76 | 72 |
| mixed | 4 | 3 | n4-l1-add | 43 | 135 | 144 | 154 | 168 | 166 | 171 | no | 29 | 7 | 9 | 169 | 80 | 50 |
| mixed | 4 | 3 | n4-l1-add-sine | 43 | 135 | 144 | 154 | 168 | 166 | 171 | no | 29 | 7 | 9 | 169 | 76 | 50 |
| mixed | 4 | 3 | n4-l2 | 43 | 108 | 117 | 127 | 141 | 139 | 144 | no | 26 | 7 | 9 | 142 | 80 | 72 |
| mixed | 4 | 3 | n4-l2-sine | 43 | 108 | 117 | 127 | 141 | 139 | 144 | no | 26 | 7 | 9 | 142 | 76 | 72 |
| mixed | 4 | 3 | n4-l2-add | 43 | 116 | 125 | 135 | 149 | 147 | 152 | no | 27 | 7 | 9 | 150 | 80 | 50 |
| mixed | 4 | 3 | n4-l2-add-sine | 43 | 116 | 125 | 135 | 149 | 147 | 152 | no | 27 | 7 | 9 | 150 | 76 | 50 |
| mixed | 4 | 4 | n8-l1 | 61 | 155 | 164 | 174 | 188 | 186 | 191 | no | 26 | 7 | 9 | 189 | 98 | 72 |
| mixed | 4 | 4 | n8-l1-sine | 61 | 155 | 164 | 174 | 188 | 186 | 191 | no | 26 | 7 | 9 | 189 | 94 | 72 |
| mixed | 4 | 4 | n8-l1-add | 61 | 153 | 162 | 172 | 186 | 184 | 189 | no | 29 | 7 | 9 | 187 | 98 | 50 |
| mixed | 4 | 4 | n8-l1-add-sine | 61 | 153 | 162 | 172 | 186 | 184 | 189 | no | 29 | 7 | 9 | 187 | 94 | 50 |
| mixed | 4 | 4 | n8-l2 | 61 | 126 | 135 | 145 | 159 | 157 | 162 | no | 26 | 7 | 9 | 160 | 98 | 72 |
| mixed | 4 | 4 | n8-l2-sine | 61 | 126 | 135 | 145 | 159 | 157 | 162 | no | 26 | 7 | 9 | 160 | 94 | 72 |
| mixed | 4 | 4 | n8-l2-add | 61 | 134 | 143 | 153 | 167 | 165 | 170 | no | 27 | 7 | 9 | 168 | 98 | 50 |
| mixed | 4 | 4 | n8-l2-add-sine | 61 | 134 | 143 | 153 | 167 | 165 | 170 | no | 27 | 7 | 9 | 168 | 94 | 50 |
| mixed | 4 | 4 | n4-l1 | 61 | 155 | 164 | 174 | 188 | 186 | 191 | no | 26 | 7 | 9 | 189 | 98 | 72 |
| mixed | 4 | 4 | n4-l1-sine | 61 | 155 | 164 | 174 | 188 | 186 | 191 | no | 26 | 7 | 9 | 189 | 94 | 72 |
| mixed | 4 | 4 | n4-l1-add | 61 | 153 | 162 | 172 | 186 | 184 | 189 | no | 29 | 7 | 9 | 187 | 98 | 50 |
| mixed | 4 | 4 | n4-l1-add-sine | 61 | 153 | 162 | 172 | 186 | 184 | 189 | no | 29 | 7 | 9 | 187 | 94 | 50 |
| mixed | 4 | 4 | n4-l2 | 61 | 126 | 135 | 145 | 159 | 157 | 162 | no | 26 | 7 | 9 | 160 | 98 | 72 |
| mixed | 4 | 4 | n4-l2-sine | 61 | 126 | 135 | 145 | 159 | 157 | 162 | no | 26 | 7 | 9 | 160 | 94 | 72 |
| mixed | 4 | 4 | n4-l2-add | 61 | 134 | 143 | 153 | 167 | 165 | 170 | no | 27 | 7 | 9 | 168 | 98 | 50 |
| mixed | 4 | 4 | n4-l2-add-sine | 61 | 134 | 143 | 153 | 167 | 165 | 170 | no | 27 | 7 | 9 | 168 | 94 | 50 |
| discharge | 1 | 2* | n8-l1 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 2* | n8-l1-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 2* | n8-l1-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 2* | n8-l1-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 2* | n8-l2 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 2* | n8-l2-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 2* | n8-l2-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 2* | n8-l2-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 2* | n4-l1 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 2* | n4-l1-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 2* | n4-l1-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 2* | n4-l1-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 2* | n4-l2 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 2* | n4-l2-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 2* | n4-l2-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 2* | n4-l2-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 3 | n8-l1 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 3 | n8-l1-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 3 | n8-l1-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 3 | n8-l1-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 3 | n8-l2 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 3 | n8-l2-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 3 | n8-l2-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 3 | n8-l2-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 3 | n4-l1 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 3 | n4-l1-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 3 | n4-l1-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 3 | n4-l1-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 3 | n4-l2 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 3 | n4-l2-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 3 | n4-l2-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 3 | n4-l2-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 4 | n8-l1 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 4 | n8-l1-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 4 | n8-l1-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 4 | n8-l1-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 4 | n8-l2 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 4 | n8-l2-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 4 | n8-l2-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 4 | n8-l2-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 4 | n4-l1 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 4 | n4-l1-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 4 | n4-l1-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 4 | n4-l1-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 4 | n4-l2 | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 4 | n4-l2-sine | 0 | 30 | 39 | 42 | 49 | 54 | 52 | yes | 2 | 1 | 1 | 50 | 3 | 5 |
| discharge | 1 | 4 | n4-l2-add | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| discharge | 1 | 4 | n4-l2-add-sine | 0 | 33 | 42 | 45 | 52 | 57 | 55 | yes | 3 | 1 | 1 | 53 | 3 | 4 |
| lane1 | 1 | 2* | n8-l1 | 8 | 40 | 49 | 52 | 61 | 64 | 64 | yes | 4 | 1 | 2 | 62 | 9 | 7 |
| lane1 | 1 | 2* | n8-l1-sine | 8 | 40 | 49 | 52 | 61 | 64 | 64 | yes | 4 | 1 | 2 | 62 | 8 | 7 |
| lane1 | 1 | 2* | n8-l1-add | 8 | 41 | 50 | 53 | 62 | 65 | 65 | yes | 4 | 1 | 2 | 63 | 9 | 7 |
| lane1 | 1 | 2* | n8-l1-add-sine | 8 | 41 | 50 | 53 | 62 | 65 | 65 | yes | 4 | 1 | 2 | 63 | 8 | 7 |
| lane1 | 1 | 2* | n8-l2 | 8 | 40 | 49 | 52 | 61 | 64 | 64 | yes | 4 | 1 | 2 | 62 | 9 | 7 |
| lane1 | 1 | 2* | n8-l2-sine | 8 | 40 | 49 | 52 | 61 | 64 | 64 | yes | 4 | 1 | 2 | 62 | 8 | 7 |
| lane1 | 1 | 2* | n8-l2-add | 8 | 41 | 50 | 53 | 62 | 65 | 65 | yes | 4 | 1 | 2 | 63 | 9 | 7 |
| lane1 | 1 | 2* | n8-l2-add-sine | 8 | 41 | 50 | 53 | 62 | 65 | 65 | yes | 4 | 1 | 2 | 63 | 8 | 7 |
| lane1 | 1 | 2* | n4-l1 | 8 | 40 | 49 | 52 | 61 | 64 | 64 | yes | 4 | 1 | 2 | 62 | 9 | 7 |
| lane1 | 1 | 2* | n4-l1-sine | 8 | 40 | 49 | 52 | 61 | 64 | 64 | yes | 4 | 1 | 2 | 62 | 8 | 7 |
| lane1 | 1 | 2* | n4-l1-add | 8 | 41 | 50 | 53 | 62 | 65 | 65 | yes | 4 | 1 | 2 | 63 | 9 | 7 |
| lane1 | 1 | 2* | n4-l1-add-sine | 8 | 41 | 50 | 53 | 62 | 65 | 65 | yes | 4 | 1 | 2 | 63 | 8 | 7 |
| lane1 | 1 | 2* | n4-l2 | 8 | 40 | 49 | 52 | 61 | 64 | 64 | yes | 4 | 1 | 2 | 62 | 9 | 7 |
| lane1 | 1 | 2* | n4-l2-sine | 8 | 40 | 49 | 52 | 61 | 64 | 64 | yes | 4 | 1 | 2 | 62 | 8 | 7 |
| lane1 | 1 | 2* | n4-l2-add | 8 | 41 | 50 | 53 | 62 | 65 | 65 | yes | 4 | 1 | 2 | 63 | 9 | 7 |
| lane1 | 1 | 2* | n4-l2-add-sine | 8 | 41 | 50 | 53 | 62 | 65 | 65 | yes | 4 | 1 | 2 | 63 | 8 | 7 |
| lane1 | 1 | 3 | n8-l1 | 16 | 48 | 57 | 60 | 69 | 72 | 72 | yes | 4 | 1 | 2 | 70 | 10 | 7 |
| lane1 | 1 | 3 | n8-l1-sine | 16 | 48 | 57 | 60 | 69 | 72 | 72 | yes | 4 | 1 | 2 | 70 | 9 | 7 |
| lane1 | 1 | 3 | n8-l1-add | 16 | 49 | 58 | 61 | 70 | 73 | 73 | yes | 4 | 1 | 2 | 71 | 10 | 7 |
| lane1 | 1 | 3 | n8-l1-add-sine | 16 | 49 | 58 | 61 | 70 | 73 | 73 | yes | 4 | 1 | 2 | 71 | 9 | 7 |
| lane1 | 1 | 3 | n8-l2 | 16 | 48 | 57 | 60 | 69 | 72 | 72 | yes | 4 | 1 | 2 | 70 | 10 | 7 |
| lane1 | 1 | 3 | n8-l2-sine | 16 | 48 | 57 | 60 | 69 | 72 | 72 | yes | 4 | 1 | 2 | 70 | 9 | 7 |
| lane1 | 1 | 3 | n8-l2-add | 16 | 49 | 58 | 61 | 70 | 73 | 73 | yes | 4 | 1 | 2 | 71 | 10 | 7 |
| lane1 | 1 | 3 | n8-l2-add-sine | 16 | 49 | 58 | 61 | 70 | 73 | 73 | yes | 4 | 1 | 2 | 71 | 9 | 7 |
| lane1 | 1 | 3 | n4-l1 | 16 | 48 | 57 | 60 | 69 | 72 | 72 | yes | 4 | 1 | 2 | 70 | 10 | 7 |
| lane1 | 1 | 3 | n4-l1-sine | 16 | 48 | 57 | 60 | 69 | 72 | 72 | yes | 4 | 1 | 2 | 70 | 9 | 7 |
| lane1 | 1 | 3 | n4-l1-add | 16 | 49 | 58 | 61 | 70 | 73 | 73 | yes | 4 | 1 | 2 | 71 | 10 | 7 |
| lane1 | 1 | 3 | n4-l1-add-sine | 16 | 49 | 58 | 61 | 70 | 73 | 73 | yes | 4 | 1 | 2 | 71 | 9 | 7 |
| lane1 | 1 | 3 | n4-l2 | 16 | 48 | 57 | 60 | 69 | 72 | 72 | yes | 4 | 1 | 2 | 70 | 10 | 7 |
| lane1 | 1 | 3 | n4-l2-sine | 16 | 48 | 57 | 60 | 69 | 72 | 72 | yes | 4 | 1 | 2 | 70 | 9 | 7 |
| lane1 | 1 | 3 | n4-l2-add | 16 | 49 | 58 | 61 | 70 | 73 | 73 | yes | 4 | 1 | 2 | 71 | 10 | 7 |
| lane1 | 1 | 3 | n4-l2-add-sine | 16 | 49 | 58 | 61 | 70 | 73 | 73 | yes | 4 | 1 | 2 | 71 | 9 | 7 |
| lane1 | 1 | 4 | n8-l1 | 24 | 56 | 65 | 68 | 77 | 80 | 80 | yes | 4 | 1 | 2 | 78 | 11 | 7 |
| lane1 | 1 | 4 | n8-l1-sine | 24 | 56 | 65 | 68 | 77 | 80 | 80 | yes | 4 | 1 | 2 | 78 | 10 | 7 |
| lane1 | 1 | 4 | n8-l1-add | 24 | 57 | 66 | 69 | 78 | 81 | 81 | yes | 4 | 1 | 2 | 79 | 11 | 7 |
| lane1 | 1 | 4 | n8-l1-add-sine | 24 | 57 | 66 | 69 | 78 | 81 | 81 | yes | 4 | 1 | 2 | 79 | 10 | 7 |
| lane1 | 1 | 4 | n8-l2 | 24 | 56 | 65 | 68 | 77 | 80 | 80 | yes | 4 | 1 | 2 | 78 | 11 | 7 |
| lane1 | 1 | 4 | n8-l2-sine | 24 | 56 | 65 | 68 | 77 | 80 | 80 | yes | 4 | 1 | 2 | 78 | 10 | 7 |
| lane1 | 1 | 4 | n8-l2-add | 24 | 57 | 66 | 69 | 78 | 81 | 81 | yes | 4 | 1 | 2 | 79 | 11 | 7 |
| lane1 | 1 | 4 | n8-l2-add-sine | 24 | 57 | 66 | 69 | 78 | 81 | 81 | yes | 4 | 1 | 2 | 79 | 10 | 7 |
| lane1 | 1 | 4 | n4-l1 | 24 | 56 | 65 | 68 | 77 | 80 | 80 | yes | 4 | 1 | 2 | 78 | 11 | 7 |
| lane1 | 1 | 4 | n4-l1-sine | 24 | 56 | 65 | 68 | 77 | 80 | 80 | yes | 4 | 1 | 2 | 78 | 10 | 7 |
| lane1 | 1 | 4 | n4-l1-add | 24 | 57 | 66 | 69 | 78 | 81 | 81 | yes | 4 | 1 | 2 | 79 | 11 | 7 |
| lane1 | 1 | 4 | n4-l1-add-sine | 24 | 57 | 66 | 69 | 78 | 81 | 81 | yes | 4 | 1 | 2 | 79 | 10 | 7 |
| lane1 | 1 | 4 | n4-l2 | 24 | 56 | 65 | 68 | 77 | 80 | 80 | yes | 4 | 1 | 2 | 78 | 11 | 7 |
| lane1 | 1 | 4 | n4-l2-sine | 24 | 56 | 65 | 68 | 77 | 80 | 80 | yes | 4 | 1 | 2 | 78 | 10 | 7 |
| lane1 | 1 | 4 | n4-l2-add | 24 | 57 | 66 | 69 | 78 | 81 | 81 | yes | 4 | 1 | 2 | 79 | 11 | 7 |
| lane1 | 1 | 4 | n4-l2-add-sine | 24 | 57 | 66 | 69 | 78 | 81 | 81 | yes | 4 | 1 | 2 | 79 | 10 | 7 |
| lanes4 | 4 | 2 | n8-l1 | 19 | 107 | 116 | 123 | 140 | 135 | 143 | no | 28 | 8 | 20 | 141 | 75 | 78 |
| lanes4 | 4 | 2 | n8-l1-sine | 19 | 107 | 116 | 123 | 140 | 135 | 143 | no | 28 | 8 | 20 | 141 | 72 | 78 |
| lanes4 | 4 | 2 | n8-l1-add | 19 | 103 | 112 | 119 | 133 | 131 | 136 | no | 32 | 7 | 20 | 134 | 75 | 62 |
| lanes4 | 4 | 2 | n8-l1-add-sine | 19 | 103 | 112 | 119 | 133 | 131 | 136 | no | 32 | 7 | 20 | 134 | 72 | 62 |
| lanes4 | 4 | 2 | n8-l2 | 19 | 83 | 92 | 99 | 118 | 111 | 121 | no | 28 | 8 | 20 | 119 | 75 | 78 |
| lanes4 | 4 | 2 | n8-l2-sine | 19 | 83 | 92 | 99 | 118 | 111 | 121 | no | 28 | 8 | 20 | 119 | 72 | 78 |
| lanes4 | 4 | 2 | n8-l2-add | 19 | 89 | 98 | 105 | 124 | 117 | 127 | no | 30 | 8 | 20 | 125 | 75 | 62 |
| lanes4 | 4 | 2 | n8-l2-add-sine | 19 | 89 | 98 | 105 | 124 | 117 | 127 | no | 30 | 8 | 20 | 125 | 72 | 62 |
| lanes4 | 4 | 2 | n4-l1 | 23 | 111 | 120 | 127 | 147 | 139 | 150 | no | 28 | 8 | 20 | 148 | 91 | 78 |
| lanes4 | 4 | 2 | n4-l1-sine | 23 | 111 | 120 | 127 | 147 | 139 | 150 | no | 28 | 8 | 20 | 148 | 88 | 78 |
| lanes4 | 4 | 2 | n4-l1-add | 23 | 107 | 116 | 123 | 141 | 135 | 144 | no | 32 | 7 | 20 | 142 | 91 | 62 |
| lanes4 | 4 | 2 | n4-l1-add-sine | 23 | 107 | 116 | 123 | 141 | 135 | 144 | no | 32 | 7 | 20 | 142 | 88 | 62 |
| lanes4 | 4 | 2 | n4-l2 | 23 | 87 | 96 | 103 | 126 | 115 | 129 | no | 28 | 8 | 20 | 127 | 91 | 78 |
| lanes4 | 4 | 2 | n4-l2-sine | 23 | 87 | 96 | 103 | 126 | 115 | 129 | no | 28 | 8 | 20 | 127 | 88 | 78 |
| lanes4 | 4 | 2 | n4-l2-add | 23 | 93 | 102 | 109 | 132 | 121 | 135 | no | 30 | 8 | 20 | 133 | 91 | 62 |
| lanes4 | 4 | 2 | n4-l2-add-sine | 23 | 93 | 102 | 109 | 132 | 121 | 135 | no | 30 | 8 | 20 | 133 | 88 | 62 |
| lanes4 | 4 | 3* | n8-l1 | 31 | 119 | 128 | 135 | 152 | 147 | 155 | no | 28 | 8 | 20 | 153 | 87 | 78 |
| lanes4 | 4 | 3* | n8-l1-sine | 31 | 119 | 128 | 135 | 152 | 147 | 155 | no | 28 | 8 | 20 | 153 | 84 | 78 |
| lanes4 | 4 | 3* | n8-l1-add | 31 | 115 | 124 | 131 | 145 | 143 | 148 | no | 32 | 7 | 20 | 146 | 87 | 62 |
| lanes4 | 4 | 3* | n8-l1-add-sine | 31 | 115 | 124 | 131 | 145 | 143 | 148 | no | 32 | 7 | 20 | 146 | 84 | 62 |
| lanes4 | 4 | 3* | n8-l2 | 31 | 95 | 104 | 111 | 130 | 123 | 133 | no | 28 | 8 | 20 | 131 | 87 | 78 |
| lanes4 | 4 | 3* | n8-l2-sine | 31 | 95 | 104 | 111 | 130 | 123 | 133 | no | 28 | 8 | 20 | 131 | 84 | 78 |
| lanes4 | 4 | 3* | n8-l2-add | 31 | 101 | 110 | 117 | 136 | 129 | 139 | no | 30 | 8 | 20 | 137 | 87 | 62 |
| lanes4 | 4 | 3* | n8-l2-add-sine | 31 | 101 | 110 | 117 | 136 | 129 | 139 | no | 30 | 8 | 20 | 137 | 84 | 62 |
| lanes4 | 4 | 3* | n4-l1 | 40 | 128 | 137 | 144 | 164 | 156 | 167 | no | 28 | 8 | 20 | 165 | 107 | 78 |
| lanes4 | 4 | 3* | n4-l1-sine | 40 | 128 | 137 | 144 | 164 | 156 | 167 | no | 28 | 8 | 20 | 165 | 104 | 78 |
| lanes4 | 4 | 3* | n4-l1-add | 40 | 124 | 133 | 140 | 158 | 152 | 161 | no | 32 | 7 | 20 | 159 | 107 | 62 |
| lanes4 | 4 | 3* | n4-l1-add-sine | 40 | 124 | 133 | 140 | 158 | 152 | 161 | no | 32 | 7 | 20 | 159 | 104 | 62 |
| lanes4 | 4 | 3* | n4-l2 | 40 | 104 | 113 | 120 | 143 | 132 | 146 | no | 28 | 8 | 20 | 144 | 107 | 78 |
| lanes4 | 4 | 3* | n4-l2-sine | 40 | 104 | 113 | 120 | 143 | 132 | 146 | no | 28 | 8 | 20 | 144 | 104 | 78 |
| lanes4 | 4 | 3* | n4-l2-add | 40 | 110 | 119 | 126 | 149 | 138 | 152 | no | 30 | 8 | 20 | 150 | 107 | 62 |
| lanes4 | 4 | 3* | n4-l2-add-sine | 40 | 110 | 119 | 126 | 149 | 138 | 152 | no | 30 | 8 | 20 | 150 | 104 | 62 |
| lanes4 | 4 | 4 | n8-l1 | 43 | 131 | 140 | 147 | 164 | 159 | 167 | no | 28 | 8 | 20 | 165 | 99 | 78 |
| lanes4 | 4 | 4 | n8-l1-sine | 43 | 131 | 140 | 147 | 164 | 159 | 167 | no | 28 | 8 | 20 | 165 | 96 | 78 |
| lanes4 | 4 | 4 | n8-l1-add | 43 | 127 | 136 | 143 | 157 | 155 | 160 | no | 32 | 7 | 20 | 158 | 99 | 62 |
| lanes4 | 4 | 4 | n8-l1-add-sine | 43 | 127 | 136 | 143 | 157 | 155 | 160 | no | 32 | 7 | 20 | 158 | 96 | 62 |
| lanes4 | 4 | 4 | n8-l2 | 43 | 107 | 116 | 123 | 142 | 135 | 145 | no | 28 | 8 | 20 | 143 | 99 | 78 |
| lanes4 | 4 | 4 | n8-l2-sine | 43 | 107 | 116 | 123 | 142 | 135 | 145 | no | 28 | 8 | 20 | 143 | 96 | 78 |
| lanes4 | 4 | 4 | n8-l2-add | 43 | 113 | 122 | 129 | 148 | 141 | 151 | no | 30 | 8 | 20 | 149 | 99 | 62 |
| lanes4 | 4 | 4 | n8-l2-add-sine | 43 | 113 | 122 | 129 | 148 | 141 | 151 | no | 30 | 8 | 20 | 149 | 96 | 62 |
| lanes4 | 4 | 4 | n4-l1 | 57 | 145 | 154 | 161 | 181 | 173 | 184 | no | 28 | 8 | 20 | 182 | 123 | 78 |
| lanes4 | 4 | 4 | n4-l1-sine | 57 | 145 | 154 | 161 | 181 | 173 | 184 | no | 28 | 8 | 20 | 182 | 120 | 78 |
| lanes4 | 4 | 4 | n4-l1-add | 57 | 141 | 150 | 157 | 175 | 169 | 178 | no | 32 | 7 | 20 | 176 | 123 | 62 |
| lanes4 | 4 | 4 | n4-l1-add-sine | 57 | 141 | 150 | 157 | 175 | 169 | 178 | no | 32 | 7 | 20 | 176 | 120 | 62 |
| lanes4 | 4 | 4 | n4-l2 | 57 | 121 | 130 | 137 | 160 | 149 | 163 | no | 28 | 8 | 20 | 161 | 123 | 78 |
| lanes4 | 4 | 4 | n4-l2-sine | 57 | 121 | 130 | 137 | 160 | 149 | 163 | no | 28 | 8 | 20 | 161 | 120 | 78 |
| lanes4 | 4 | 4 | n4-l2-add | 57 | 127 | 136 | 143 | 166 | 155 | 169 | no | 30 | 8 | 20 | 167 | 123 | 62 |
| lanes4 | 4 | 4 | n4-l2-add-sine | 57 | 127 | 136 | 143 | 166 | 155 | 169 | no | 30 | 8 | 20 | 167 | 120 | 62 |
