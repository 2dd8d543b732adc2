# Third version of the core: the scheduled core in the top level

The second core was 45,406 logic cells and the whole design 202 % of the
device (`runs/core-breakdown.md`, `runs/core-second.md`). Half of its control
decided at run time what to issue next, and its operand copies in LUT RAM took
about 7,200 cells. The third version, the scheduled core, has one narrow and
one long FDP unit and no issue logic: the compiler schedules the step and
writes a microprogram of one word per cycle. Its plan was reviewed before any
RTL (cases R11 to R22 of the design review) and fixed from the review.

## What was built

| Part | Where | Record |
|---|---|---|
| plan, timing rules, stores, microprogram layout | `doc/scheduled_core.rst` | design review R11 to R22 |
| static scheduler with an independent checker | `host/kinglet/static_schedule.py` | `runs/scheduled-core-schedule.md` |
| allocation, prologue, encoding, executor against the model | `host/kinglet/ucode.py`, `ucode_sim.py` | `runs/scheduled-core-ucode.md` |
| RTL | `rtl/sched/` | `runs/sched-core-rtl.md` |
| core testbench from the specification | `tb/sched/` | `runs/tb-sched.md` |
| narrow unit N with the pass-through kind per row | `rtl/arith/kh_fdp.sv` | `runs/arith-nunit.md` |
| reciprocal on two multipliers and a seed table | `rtl/arith/kh_recip.sv` | `runs/arith-ooc.md` |
| DAC block rework | `rtl/system/` | `runs/dac-area.md` |

The top level now instantiates `kh_sched_core` with two result streams a
core, and the second core's RTL, its benches and make files are gone from the
tree. Three behaviours were settled during the integration: the sine phases
advance at `step_start` of every computed step (so the tail of a step reads
the next step's phase as it stands), the prologue runs while the core is
halted whenever what it forms may have changed (so a run's first step is the
next `step_start`, as the model has it), and no source operation comes before
word 4 (so a `SOURCE` write held to the next step reaches it).

## Size

`make sched-breakdown` at 602d5f5 (before the last timing changes), logic
cells as nextpnr packs them:

| Unit | Cells |
|---|---|
| long unit L | 5,338 |
| narrow unit N | 4,182 |
| lane selection into N and L, word checks | 4,308 |
| value file (eight copies) and part memory | 3,600 |
| registers, bus, CRC, sequencer, tag decode | 3,888 |
| sources (parameters and phases) | 2,485 |
| switch states and natural bits | 1,233 |
| table stores | 1,240 |
| operand and state stores | 1,566 |
| reciprocal, sine value, microprogram | 660 |
| whole core | 28,500 |

| Whole design | Logic cells | Share |
|---|---|---|
| second core, five streams (ebb8792) | 169,689 | 202 % |
| scheduled core, old DAC block, two streams (integration, first synthesis) | 110,100 | 131 % |
| scheduled core and DAC rework (47adbba) | 104,764 | 125 % |
| the same in a CI run (70b513e) | 105,446 | 126 % |
| value file and part memory of 32 entries (0a828b6) | 101,685 | 121 % |

```
TRELLIS_FF         42518    83640    50%
TRELLIS_COMB      104764    83640   125%
report.py: FAIL, the design needs more TRELLIS_COMB than the device has
```

The core is 40 % over the plan's estimate of 20,400. The lane selection, the
read multiplexers of the value file's copies and the source parameters held
in registers are the largest misses. The value file peaked at 28 live entries
and the part memory at 20 on every test image, so both now hold 32 entries
instead of 64, which took the whole design from 126 % to 121 %. The device still needs about a quarter
more logic cells than it has, so no full-size place and route was possible.
The system units alone, with core stand-ins, were placed and routed and meet
every clock (`runs/system-pnr-1.md`).

## Step

The compiler's schedule is the program the core runs, so its figures are
exact (`python3 -m kinglet.compile`, cycles of `out_done` from `step_start`,
the DAC write and the end of the work from the gate sample):

```
forced: scheduled core at P = 2: out_done at cycle 57 from step_start, DAC at 69 (limit 87), step_done at 66, work ends at 69 (limit 90), admitted
discharge: scheduled core at P = 2: out_done at cycle 42 from step_start, DAC at 54 (limit 87), step_done at 49, work ends at 52 (limit 90), admitted
natural_lines: scheduled core at P = 2: out_done at cycle 87 from step_start, DAC at 99 (limit 87), step_done at 98, work ends at 101 (limit 90), not admitted
mixed: scheduled core at P = 2: out_done at cycle 138 from step_start, DAC at 150 (limit 87), step_done at 152, work ends at 155 (limit 90), not admitted
```

## Tests

`make test-tb-sched` at 3ba222c: the forced converter, `lane1` and the
discharge test run bit for bit against the model at the 90-cycle step with
every result at the cycle of its word, and the load, restart, late and early
fault, overflow, run refusal, source write and microprogram tests pass (14
runs, 0 errors). At the top level with the scheduled core, `restart`,
`duplicate`, `capture`, `rxc_stop`, `phase`, `pll_lock`, `clock_stop`,
`resets` and `pll_resume` pass. `pll_resume` first failed after the resume:
a bus read of `ROW` or `UCODE` while a core waits took the microprogram port
and left the word it read in place of word 2 of the step program, so the
first step after a read-back ran a wrong word. The core now fetches word 2
again after such a read, and the core bench's new `control` test (control
resets between and inside steps, read-back, resume) catches the fault when the
fetch is taken out (`runs/tb-sched.md`).

```
top_tb: test phase
  core 0: worst gate edge to DAC write 157.5 cycles (limit 180)
  core 1: worst gate edge to DAC write 157.5 cycles (limit 180)
  core 2: worst gate edge to DAC write 157.5 cycles (limit 180)
```

`load` and `fault` run the mixed converter, whose program the compiler
leaves out; both are listed.

## What failed or was not run

- Timing: the core alone routes at 82.8 to 84.7 MHz out of context against
  93.75 MHz (`runs/sched-core-rtl.md`).
- No whole-design place and route, no netlist simulation of the core, no
  four-unknown model on the core (their programs do not fit 96 words).
