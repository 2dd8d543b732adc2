# dac-late-hist: no history term of a late-faulted step at the DAC pins, and the block's timing back

A DAC channel on a history term (`SELECT` 0x20 and up) took the value into
its operand as soon as the core presented it, which is after `out_done`. When
the step then faulted at `step_done`, nothing dropped it, so after the clear
and the resume the channel wrote the faulted step's `j` at the core's next
`out_done`, where the core and the model keep the `j` of the start of the
step. The faulted-value marks of the previous mend had also made the block
slower out of context (116.29 to 119.33 MHz at two streams, against 119.93 to
131.27 before them).

## Mend

A value that a core presents from `out_done + 1` to `step_done` now goes into
the channel's holding register and waits for that `step_done`. Without a fault
it enters the operand two cycles after `step_done` (or after the channel's
owed write), in time for the next `out_done`. With `step_fault` it is dropped.
A value of such a step presented up to `out_done` is marked stale; the mark
counts once no write of the channel is owed, so the step's own write keeps its
code and any later write of the value carries the safe code. The tap gives
`tap_step_faulted` from one register. The rule and its cycles are on the
system page, Settings and faults (2e2c1d7).

2e2c1d7 also removed the gate that skips captures after a faulted `out_done`,
on the reasoning that `step_fault` drops those values anyway. The DAC bench's
move case showed why it was there: a channel keeps one value aside, and a
moved channel's new core, presenting the signal in its faulted tail, replaced
the old core's history term kept there, so the old core's earlier value was
written (90 sub-cases). The gate is back, registered beside the tail flag
(62b6ebc). The same bench found 52 `late_hist` sub-cases where the page said
less than the RTL does: a write asked for in the cycle of `step_done`, or
owed then for another core's `out_done`, keeps its code. The page now gives
that rule with its cycles.

## Timing

The mend alone (2e2c1d7) left the block at 119.26 to 123.26 MHz at two
streams. Three causes were found in the reports and changed:

- The code stage of `kh_dac_arith` mapped the leading-bit search five LUT
  levels deep in front of the 18-bit rounding add, and two more after its
  carry. Four kept group ORs of the integer bits bound it to three, and the
  two code candidates are kept so that one LUT follows the carry (28f38ef).
  `make tbu-dac-arith` passes its 2,000,000 vectors.
- The trip compare tested the difference for zero after the subtraction; the
  operands are now compared for equality beside it (28f38ef). The trip
  engine's fresh flag of a pick is formed a cycle later from the registered
  pick instead of behind the priority logic (881b7ab). The trip rounds of the
  unit bench keep their cycle counts exactly.
- At five streams the capture from the tap's 25-bit round-up chain through
  the fifteen-stream select into a channel's operand came first. The carry
  into bit 13 is now decided before the tap register, beside the round-up
  decision, so the add after it is two chains of 13 and 12 bits (01df44b).
  `yosys sat` proves the new operand equal to the 25-bit add for every 44-bit
  stream value, and the same proof fails with a wrong carry term.
- One channel's request ran through its bus's choice into the owed, forced
  and mark registers of another channel. Each channel now keeps the grants of
  the cycle before in registers of its own and cancels its owed or forced
  write with them (881b7ab). On the DAC unit bench, whose reference at that
  point still followed the old tail rule, this change gave the same 1,433
  errors line for line as 2e2c1d7.

`make dac-area dac-ooc` (`--out-of-context --freq 125 --placer static`,
seeds 1 to 4; the figures of bf55995 and 2caa324 are from
`runs/dac-fault-move.md`):

| RTL | cells, 2 streams | MHz, 2 streams | cells, 5 streams | MHz, 5 streams |
|---|---|---|---|---|
| bf55995, before the faulted-value marks | 16,766 | 131.27, 119.93, 128.70, 123.11 | not measured | 113.01, 124.18, 126.49, 124.42 |
| 2caa324 = 36b50bf | 17,105 | 116.29, 117.51, 119.33, 116.62 | 20,565 | 112.40, 106.38, 110.58, 117.05 |
| 2e2c1d7, this mend | 17,336 | 119.73, 119.37, 119.26, 123.26 | 20,832 | 113.61, 119.53, 119.70, 118.96 |
| 28f38ef | 17,452 | 123.37, 120.06, 129.45, 128.14 | 20,865 | 126.28, 118.01, 117.21, 126.52 |
| 881b7ab | 17,567 | 127.94, 129.84, 129.28, 130.33 | 21,025 | 124.50, 120.31, 123.00, 128.27 |
| 62b6ebc, tail gate back | 17,579 | 127.21, 128.55, 132.54, 130.45 | 21,037 | 121.48, 125.38, 118.55, 121.55 |
| 01df44b | 17,609 | 134.43, 129.50, 132.26, 133.99 | 21,112 | 116.29, 127.16, 126.14, 124.12 |

At 01df44b the block meets 125 MHz on every seed at two streams, the image's
width; the worst seed is 129.50 MHz against 119.93 at bf55995. At five
streams it reaches 116.29 to 127.16 MHz against 113.01 to 126.49 at
bf55995. The worst paths at two streams are a channel's request through its
bus's choice into the grant registers (7.44 to 7.72 ns, seeds 1, 2 and 4) and
the trip fetch into the compare register's reset (7.56 ns, seed 3). At five
streams the trip fetch through the kept-value RAM comes first on seed 1
(8.60 ns, 3.54 ns of it on two nets), then the request chain, the tap
capture and the trips' index compare (7.87 to 8.06 ns). `T_dac` stays 9 and the timing table's write cycles
are unchanged; the unit bench checks them.

```
s2/seed1.log: Info: Max frequency for clock 'clk': 134.43 MHz (PASS at 125.00 MHz)
s5/seed1.log: ERROR: Max frequency for clock 'clk': 116.29 MHz (FAIL at 125.00 MHz)
```

## Tests

The DAC unit bench, written from the system page, has a `late_hist` case:
the reported input, history terms presented from `o` to `s` with `step_done`
0 to 14 cycles after `out_done`, with and without `step_fault` or
`out_fault`, the channel's own write owed or gone, and the term presented
again after the resume or not; moved terms (a channel moved while a term
waits aside, the new core presenting in its own tail); and values presented
up to `out_done` with the channel kept or moved. Its reference, and that of
the random steps and directed stages, follow the new rule. With the DAC
files of 36b50bf (bench of fed459c):

```
dac_tb: late_hist, 4465 sub-cases (...), 17249 writes of the channel checked (2773 safe, 1069 forced, 1148 joined), 1799 wrong in 1315 sub-cases, ...
dac_tb: late_hist, reported input, x = d+1, s = d+3, resume out_done d+40: 9500 in d-10 11000 in d+2 555 in d+5 5000 in d+42 12500 in d+72
dac_tb: FAIL (12809550 checks, 2051 errors)
```

At 0080b33, `make tbu-dac tbu-dac-s2`:

```
dac_tb: late_hist, 4505 sub-cases (3 reported, 918 history terms, 672 moved terms, 2912 values up to out_done), 17433 writes of the channel checked (2813 safe, 1109 forced, 1164 joined), 0 wrong in 0 sub-cases, ...
dac_tb: PASS (12846864 checks, 0 errors)
dac_tb: PASS (12848658 checks, 0 errors)
```

Three new plants are caught: `dac_held_wait` (a tail value enters before its
`step_done`), `dac_stale_mark` (no mark at `step_done`) and `dac_tail_gate`
(the faulted tail taken). `dac_tail_drop` now targets the drop at
`step_done`, and `dac_zero_operand` and `dac_stale_mark` follow lines that the
timing changes rewrote. All 17 DAC plants are caught, none of their symptoms
appears in the unplanted runs.

The top-level bench has a `late_history` test (system page figures of the
report: channel 5 on `w0`, channel 6 on `j00` of core 0, a parity fault at
`step_done`, a clear and a resume). With the DAC files of 36b50bf:

```
ERROR: DAC channel 6 code 8246, model 8270 (step 5409)
first write of channel 6 after the resume, 1221 ns after the run command: code 8246, model 8270 (kept j00 8270, faulted step's j00 8246)
ERROR: DAC channel 6 wrote the j00 of the faulted step after the resume: code 8246, model 8270
top_tb late_history: FAIL (2 errors, 5433 steps, sdram 0 violations)
```

At 881b7ab, `make test-tb-top-relock` (passed again at 62b6ebc, and in CI at 4b25ada):

```
first write of channel 6 after the resume, 1221 ns after the run command: code 8270, model 8270 (kept j00 8270, faulted step's j00 8246)
top_tb late_history: PASS (0 errors, 5433 steps, sdram 0 violations)
top_tb relock_retry: PASS (0 errors, 5680 steps, sdram 0 violations)
top_tb late_fault: PASS (0 errors, 6057 steps, sdram 0 violations)
top_tb relock_crc: PASS (0 errors, 7472 steps, sdram 0 violations)
```

The plant `top-late_drop` (the drop of held values removed) is caught by it,
and `top-late_safe` still is.

## Found and left open

The top-level test found two disagreements that this change does not touch.
A halt whose bus write is acted on in the cycle of `step_done` stops the core
a step late, so the test places its `CTRL` writes mid-step. A channel on a
history term that has seen no value since a load writes the code of a zero
operand, as the system page says, where the model writes `J_INIT`; the test
sets `J_INIT` to zero. Both are in the README's known issues, as is the limit of one value kept
aside: a channel moved while the old core's history term waits, whose new
core then faults at `step_done` with its own term taken aside, writes the
value from before the old core's term (the system page states this, and
`late_hist` checks it).

Not run: a full-size route of this RTL; the layout of record is still the one
of 6633f0c.
