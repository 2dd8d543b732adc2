# Testbench of the scheduled core

`tb/sched/sched_tb.cpp` drives `kh_sched_core` through its register bus and
step ports in Verilator and compares it with the bit-exact model on every
step. It started as a copy of the second core's bench (`tb/core/core_tb.cpp`)
and was rewritten around the rules of the scheduled core page. The RTL, the
compiler and the model that it runs are named by `SCHED_RTL`, `SCHED_HOST`
and `SCHED_MODEL` (defaults `rtl/sched`, `host` and `model`), so the bench
can run against the other branches while they are built.

```
make test-tb-sched SCHED_RTL=.../score/rtl/sched SCHED_HOST=.../ucode/host SCHED_MODEL=.../ucode/model
```

## What the bench checks

Every check reads its figure from the image or from the core page, never from
the RTL. The microprogram is decoded from the image's `UCODE` writes, so the
cycles the compiler promises are held against what the RTL does.

| Check | Rule |
|---|---|
| every `y`, `w` and `j` on the streams equals the model's, every step | core page |
| `y` only on stream 0, `w` and `j` only on stream 1, streams 2 to 4 never valid | Results and faults |
| history terms only after `out_done`, each index once, only results of the image | Results and faults |
| `out_done` in exactly the cycle of its word, `step_done` no earlier than its word | Timing rules |
| each `y` presented 8 cycles after its N issue, each `w` 9 or 10 cycles after the last beat of its L row | Timing rules |
| `out_done` at most `87 - T_dac - T_state + 1` cycles after `step_start`, `step_done` by cycle 90, the step exactly 90 cycles | core page, Latency and admission |
| `out_fault` at `out_done` for an early fault only, `step_fault` and `fault_code` as the model's | core page, Faults and halting |
| `running` at every `step_start` as the model, no strobe or stream value outside a computed step | core page |
| `W`, `J`, `Y`, `STATE`, `STATUS`, every configuration register, `SOURCE`, `UCODE` and `UCODE_HEADER` read back as the model has them | interface page |
| `CRC` equal to the model's and to a CRC the bench forms from the registers it wrote | Registers |
| bus errors of every write as the model's, `UCODE`, `UCODE_HEADER` and `ROW` reads refused while running | Registers |

A `SOURCE` write to a running core is handed to the model at the first
`step_start` after its acknowledge, which is the page's rule that a write
acts from the step after the one in which it is acknowledged.

## Tests

| Test | Image | Pass condition |
|---|---|---|
| `steps` | forced (with its stimulus), lane1, discharge | every step matches for 200 steps, the registers and CRC match, and after both resets and a second load 20 more steps match |
| `load` | lane1 | the first step after the load matches, and so does the first step after each of three further loads with new `W_INIT` and `N_INIT` |
| `restart` | lane1 | after a halt at every tenth cycle of a step, a run 35 cycles before `step_start` computes that step and a run 5 cycles before it does not, and every later step matches; a sine phase written while halted acts in the first step |
| `late` | lane1 | parity in a PASS word of lane 0 that only the post-solve pass reads (found by trying each state and word on copies of the model) gives a late fault, the core halts, `W`, `J`, `Y`, `STATE` and the sources read as the model's, a run is ignored until the fault is cleared, and 20 steps after the clear match |
| `parity`, `overflow` | lane1 | the same with bad parity or exponent 255 in G word 0 of every state, an early fault |
| `overflow_hist` | lane1 | the same with exponent 255 in the HIST word, a late fault |
| `refuse` | lane1 | with `CONFIG` changed in `m`, `P`, lane 0 or lane 3, a run leaves the core halted and sets `STATUS` bit 3, a header write clears it, the next run is refused again, and restoring `CONFIG` clears it and runs |
| `sources` | lane1 (sine), forced (constant) | a `SOURCE` write at each of the 90 cycles of a step, acknowledged before the first source operation if it came at least 4 cycles before it, otherwise in cycles 1 to 5 of the next step, and never between the first source operation and the end of the step; every step matches |
| `ucode` | lane1, forced | `UCODE` and header reads and writes refused at two points of a running step, nothing changed by them, and the CRC changing with one `UCODE` register and with the header and coming back when they are restored |
| `control` | lane1, forced | `rst_ctl` held for 20 to 69 cycles at rest, one and two cycles after `step_done` and at cycles 3, 30, `out_done` + 2 and `step_done` - 2 of a step, every other time followed by a CRC scan and a read-back of every configuration register, then 12 steps that match; a step in flight is dropped from the model, which keeps that step's phase advance; last a halt, a read-back and 12 matching steps |

`make tb-sched-long` runs the m = 4 images (mixed, lanes4) at a 200-cycle step
with `+long_step`, which judges the values and only reports the latency.
`make tb-sched-plants` runs the planted faults of `tb/sched/plants.tsv`:
corrupted microprogram words (`tb/sched/corrupt_image.py`) on the unchanged
RTL, and sed plants in copies of the RTL once it is there. Both are outside CI.

## Decisions where the page is silent

- A run command starts the prologue, and the bench requires the step at a
  `step_start` to be computed when the run was acknowledged at least
  prologue length + 8 cycles before, and not computed when it was less than the
  prologue length before. The eight cycles between are left free and no test
  places a `step_start` there.
- The prologue gives no `out_done`, `step_done` or stream value. Its commit is
  internal, because the first step after it is the one the host sees.
- "Acknowledged at once" is taken as before the first source operation of the
  step, for a request at least 4 cycles ahead of it. A held write must be
  acknowledged in cycles 1 to 5 of the next step.
- The first source operation is the earliest step-program word with a sine
  value, an N issue of kind 7, or an N issue taking a source amplitude or
  offset.
- The CRC takes `UCODE_HEADER` and then the 128 words of nine registers, in
  address order, with the header's undefined bits and bits 261 to 287 of a
  word cleared, as the model does.
- The images get their microprogram ahead of their `CTRL` writes, so that the
  load in the image already has a prologue to run. `tb/sched/add_ucode.py`
  adds it from the compiler's `ucode` module when the compiled image has none,
  and its log says which happened.

## Runs

We ran against the RTL engineer's branch `wt-score` at 153ce69 (exported with
`git archive` into the build folder), the model of `wt-ucode` at 4290291 and
its compiler with `ucode.py` not yet committed. The bench built, and every run
stopped at an assertion of the RTL, so no step was compared. On lane1 the
image's last write (the initial-state load) is acknowledged by cycle 13,817
and the assertion fires in cycle 13,842, inside the load or its prologue,
while the bench is reading back the first configuration registers.

```
[27685] %Error: kh_sched_store.sv:86: Assertion failed in TOP.kh_sched_core.states.copy[2]:
  kh_sched_store: copy 2 reads entry 26 in the cycle it is written
```

With the compiler and model at `wt-ucode` a69d88f the compiled images carry
their own microprogram (ahead of the load, as the bench expects), and the same
assertion stops every run at 153ce69. A later run on the RTL engineer's
uncommitted tree (153ce69 with two files changed) got through lane1 `steps`:

```
  steps 220 compared, 0 faulted (0 early, 0 late), 0 halted, 0 skipped after a run, 880 values compared, 660 timed, cycles 80987
  step_start to out_done 52 to 52 cycles (limit 75), to step_done 62 to 62 cycles (limit 90)
sched_tb lane1.image.json steps: FAIL (898 errors)
  ERROR cycle 20824 step 0: index 0 is 00000000000, model 3f199980000
```

Every strobe and every timed `y` and `w` came in the cycle the microprogram
gives, and 878 of the 880 values differed from the model, so that tree
sequences correctly and does not yet compute.

| Target | Result |
|---|---|
| `test-tb-sched` | FAIL, all 14 runs stop at the assertion above |
| `tb-sched-long` | FAIL, `mixed: step program of 146 words (limit 96)`, so there is no image to run (lanes4 needs 150) |
| `tb-sched-plants` | FAIL, the unchanged RTL does not pass the runs the plants use |

Without the RTL (`SCHED_RTL` default) every target stops with
`sched_tb: FAIL, rtl/sched/kh_sched_core.sv is missing`, and an image without
a microprogram stops the bench with `the image writes no UCODE_HEADER`.

The microprogram of lane1 from the compiler has its first source operation
(the sine value of the next phase) in word 0. A write held to cycle 1 of the
next step then lands after that step's own sine value has been started, so a
phase write acts one step later than the model has it, unless the core reads
the phase after its word. The bench will report this as a value mismatch on
the `sources` test; the compiler can avoid it by placing the sine values at
word 2 or later.

## Control reset and program read-back

The top-level `pll_resume` test failed after the resume, with every core's DAC
codes off the model for about six steps. The `control` test reproduced it on
the core alone, but only once the bench read the registers back between the
reset and the run, as the top level does. The reset itself was not the cause.

While a primed core waits for `step_start`, the microprogram EBR holds word 2
of the step program at its output, and `go` takes it from there. A bus read
of `ROW` or `UCODE` uses the same port while the core is halted and left the
register it read in that place. The first step after a read-back then ran
with that word in place of word 2. In the forced image word 2 reads the
tables of lanes 0 and 1 and copies `w_1` into the value file, so that step
worked from stale table words and a stale copy. A CRC scan did no harm,
because it sets the core stale and the prologue primes the program again.

The fix fetches word 2 again in the cycle after any bus access to `ROW` or
`UCODE` of a primed core, with the same wrap as the sequencer's own fetch. It
costs no bus cycle, and the sequencer never reads in that cycle because a run
command must come first.

| Run | Before | After |
|---|---|---|
| `tb-sched-forced-control` | FAIL (329 errors), first at step 33: `index 0 is bc41898eb23, model baecbd217d6` | PASS (0 errors) |
| `tb-sched-lane1-control` | FAIL (425 errors) | PASS (0 errors) |
| `test-tb-top-resume` | FAIL (629 errors), `DAC channel 4 code 7883, model 8192 (step 7230)` | PASS (0 errors, 7685 steps) |

Once the core has missed a step, it and the model stay apart, so the error
counts of the rounds after the first are not separate results. The plant
`refetch` in `tb/sched/plants.tsv` removes the fix and is caught by the
`control` test on forced.

## Checks seen to fail

Until the scheduled core runs, we ran the bench with the second core
(`kh_core`, same ports) in its place, on the images with their microprogram and
the model of `wt-ucode`. The bench takes another top through two defines:

```
verilator --cc --exe --build --top-module kh_core -CFLAGS "-std=c++17 -O1 -I$MODEL \
  -DTOP_CLASS=Vkh_core -DTOP_HEADER='\"Vkh_core.h\"'" rtl/core/kh_core_pkg.sv rtl/core/*.sv rtl/arith/*.sv \
  tb/sched/sched_tb.cpp $MODEL/*.cpp (without runner.cpp)
```
 That core is a bad input for almost every rule of the
page, and these checks fired (counts over the 14 runs):

| Check message (first of its kind in the logs) | Times |
|---|---|
| `stream 4 carries index 16, streams 2 to 4 must stay idle` | 2,456 |
| `index 0 presented in cycle 55, the microprogram puts it in 41` | 2,453 |
| `UCODE word 0 register 7 reads 00000000, written 00005100` | 1,889 |
| `out_done before index 16 was presented` | 1,493 |
| `out_done in cycle 56, the microprogram has it in word 42` | 1,180 |
| `step_done before index 32 was presented` | 955 |
| `index 1 on stream 1, which carries only w and j` | 626 |
| `SOURCE write at offset 0 acknowledged at 11, not in cycle 1 of the next step` | 180 |
| `SOURCE write acknowledged in cycle 11, after the source operations` | 178 |
| `index 0 is 3f3b962c000, model 3f3b963c000` | 177 |
| `read of 04000 while running not refused`, and the same for writes | 16 |
| `CRC reads 365fbdc4, the registers as written give 7094ee86` | 8 |
| `CONFIG 122 with header 0f3e0121: STATUS bit 3 not set` | 4 |
| `running output is 1 at step_start, the model is halted` | 1 |
| `CRC did not change with a UCODE register`, and with the header | 2 |

Three faults planted in copies of `kh_core` showed the fault checks, each
absent from the unplanted run:

| Plant | Test | Symptom |
|---|---|---|
| `out_fault` tied low | lane1 parity | `out_fault low, the model faults before the outputs` |
| `step_fault` tied low | lane1 parity | `step_fault 0, model fault code 1` |
| run accepted while faulted | lane1 parity | `step_done while no step runs`, `stream 0 presented index 0 while no step runs` |

The CRC the bench forms agreed with the model's CRC on every call, and the
late-fault search found its word on lane1 (`late parity: state 1 word 8, 5 steps ahead`).

## Not run

No step of `kh_sched_core` was compared with the model, so the bit-exact
result, the latency figures and the image plants of `tb/sched/plants.tsv`
are not yet shown. The checks of history terms before `out_done`, of an
index presented twice and of a late fault flagged early have not yet been
seen to fail. The m = 4 long-step run needs a step program longer than the 96
words the page gives it.

## Every lane, L's words and the store refresh (at 402c962)

Three RTL changes of this round (parity checked after N's lane choice, the
illegal exponent checked after the selection, one bank bit a store with a
refresh of j, w and dw) were each planted wrong in a copy of the RTL, and
none of the 16 runs above failed on any of them: `lane1` uses lane 0 only,
the parity and overflow tests hit N's words only, and no test read back an
entry that no step writes. We added:

- `all_lanes` (`tests/cases/tb/all_lanes.image.json`, written by
  `tb/sched/make_lanes_image.py`): four lanes, m = 2, a zero constant source
  in every row kind and g-term, out_done at cycle 71 against 75;
- `parity` and `overflow` corrupt, in every state, every G and g-term word of
  each enabled lane (L's words) and one word of every row (N's words); HIST
  words must give a late fault, the others an early one, and each fault is
  compared with the model in its code, `out_fault`, `step_fault`, the halt
  and the W, J, Y, STATE and SOURCE read-back. The exponent 255 goes on a
  term multiplied by a zero source where one exists, so that the overflow
  check downstream cannot raise the fault in its place;
- `reload` (four loads with new W_INIT and J_INIT), `reset_refresh` (a
  control reset 46 to 70 cycles after the load command, inside the refresh)
  and `reprogram` (a second program without one history term, written after
  a halt and after a faulted step, then the image's own program again), each
  reading W and J back after one step and after two, so both copies are
  compared with the model.

The image plants of `tb/sched/plants.tsv` had a space instead of a tab before
the plant name, so the runner took them for RTL plants that planted nothing
and they had never run. With the tab, `source_next` no longer applied (its
microprogram bit went with the owed phase advance of the sources) and became
`sine_source`, sine values of the wrong source.

| Plant | Run | First symptom |
|---|---|---|
| N's parity taken from lane 0 | all_lanes parity | `step_fault 0, model fault code 1` |
| no exponent check on L's words | all_lanes overflow | `step_fault 0, model fault code 4` |
| no refresh after a load | lane1 reload | `J LO (01648) reads 00000000, model b5131f7b` |
| no refresh after a program write | lane1 reprogram | `J LO (01640) reads e54f5959, model 9eb32800` |
| refresh not restarted after a control reset | all_lanes reset_refresh | `J LO (01670) reads 00000000` |

`make test-tb-sched`: 26 of 26 runs pass, 31 s on four jobs with the build.
`make tb-sched-plants`: 12 of 12 caught. The bench at 0d7915b, built against
each of the five plant copies, passed all its 16 runs, which shows the gaps
were real.

Not covered: a control reset during the load itself, which the core page
does not define. A manual run (not in any target) lowered m with a CONFIG
write and a matching program but no load: the RTL kept the old `w_1`, the
model reads zero after the first step, and they differ once m goes back up.
The core page says `w_c` and `dw_c` stay zero for c of m and above but not
what a change of m without a load does; this is listed as open.

## Load presentation

Since 0a457ab a load presents every history term and `w` it writes on stream
1 with `res_load` high (`runs/load-state.md`). Before the bench change every
one of its 34 runs and the smoke run failed on that RTL, on its check that no
stream carries a value outside a step. The bench now requires, after every
load it accepts, the 36 values in load order, one a cycle within 48 cycles of
the `CTRL` write, each equal to the model's state after its load, and
`res_load` never inside a step, on an idle stream or beside a stream 0 value;
a refused load must present nothing. The first value came 4 cycles after the
request in every load. The smoke bench counts load values apart, checks its
three loads, and builds a copy of the core that presents zero for every load
value, which must fail.

| Plant | Run | First symptom |
|---|---|---|
| `load_w_index` | lane1 load | `load value 32 has index 20, the load order gives 16` |
| `load_w_above_m` | lane1 reload | `load value of index 17 is bf241aa61db, model 0` |
| `load_flag_dropped` | lane1 load | `load presented 0 of 36 values within 48 cycles of its request` |
| `load_flag_in_step` | lane1 steps | `res_load high inside a step` |
| `load_valid_dropped` | lane1 load | `res_load high while stream 1 is idle` |
| `load_on_stream0` | lane1 load | `stream 0 carries index 0 beside a load value` |
| `load_dw_shown` | lane1 load | `load value of index 16 while no load owes one` |
| `load_gap` | lane1 load | `load value 5 ... 2 cycles after the one before` |
| `load_refused` | lane1 collide | `load value of index 32 while no load owes one` |

`make test-tb-sched`: 34 of 34 runs pass (load_run alone checks 91 loads and
3,276 values); `make tb-sched-plants`: 24 of 24 caught; `make
test-tb-netlist-sched`: pass (2 and 4 loads, 72 and 144 values); all at
8479699. No test resets the core in the middle of a load.

## Halt at every phase

A halt that the core acted on in the cycle of its `step_done` set its request
after `finish` had read it, so the core ran one more step than the model; a
halt in the cycle in which the prologue ends did the same. 0ed07ca clears
`running` in the next cycle when a request is left over once neither a step
nor the prologue runs; `go_ready` keeps `go` low for two cycles after
`finish` and one after the prologue, so no step starts in between.

Two tests were added to the bench. `halt_phase` (lane1, forced, all_lanes)
halts a running core at each of the 90 phases in random order, checks that it
finished exactly the steps the model ran, its `STATUS`, `STATE`, `W`, `J` and
`Y`, then runs two more steps, and fails if no halt was acted on in a
`step_done` cycle. `halt_prologue` (discharge, lane1, lane1_long) sends a
load and run in one write and a halt 0 to 96 cycles plus the prologue length
later, so every cycle of the prologue is covered. The bench now applies a
`CTRL` write acknowledged in the `step_start` cycle to the model before that
step, and applies again the writes taken since an uncomputed `step_start` in
the load-and-run margin; without either, the fixed RTL fails on phase 88 or
on discharge delays 79 and 80.

On the RTL before the fix the six runs fail at the defect's cycle, for
example lane1 `halt_phase`:

```
ERROR cycle 61621 step 176: running output is 1 at step_start, the model is halted
```

With the fix: `make test-tb-sched` 40 of 40 runs pass, each `halt_phase` run
with exactly one halt in a `step_done` cycle; `make tb-sched-plants` 26 of 26
caught, among them `halt_late_step` (`halt at phase 67: steps finished by the
core 2, run by the model 1`) and `halt_late_prologue`; `make
test-tb-netlist-sched` passes (c8689d0). At the top level, `late_history` now
aims the halt at core 0's `step_done` cycle and fails on the old core with
`core 0 finished step 65, which the model did not run`.
