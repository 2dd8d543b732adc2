# Scheduled core RTL

`kh_sched_core` (rtl/sched) is the third core, built to the scheduled core
page. It has exactly the ports and the `BASE` parameter of `kh_core`, so the
top level can take it by name. It reads the microprogram three words ahead
(EBR, `word_ahead`, `word_now`), so that every field of word `t` acts in cycle
`t` and the fields that need a cycle of lead (operand-store indices, the
state-store reads of L's pass-through term and of copies) are driven from the
word ahead. While the core waits for `step_start`, word 0 sits in `word_now`
and its early reads are made in every waiting cycle, because the cycle before
`step_start` is not known in advance.

| Module | Contents |
|---|---|
| `kh_sched_core` | bus, configuration, CRC scan, load, sequencer, tag decode, commit, faults, streams, `Y` store, history queue |
| `kh_sched_issue` | N and L inputs from tables, operands, values and pass-through terms, the two-beat hold, checks of the table words taken |
| `kh_sched_sources` | source parameters, phases and their advance |
| `kh_sched_switches` | gate selection, natural bits, lane states, `STATE` |
| `kh_sched_store` | banked EBR store (operand store, eight copies of 192 x 26; state store, three copies of 128 x 44) |
| `kh_sched_lutram` | value file (eight copies) and part memory |
| `kh_sched_sine` | sine value from `rtl/arith/sine_table.mem`, written at `t + 4` |
| `kh_sched_ucode` | microprogram, 256 x 288, `UCODE` at 0 to 127 and the `ROW` registers at 128 + 32k + q |
| `kh_fdp`, `kh_recip`, `kh_table` | N (`LONG=0 TERMS=8 SLOTS=8 PASS=1`), L (`LONG=1 TERMS=8 SLOTS=4 PASS=1`), the reciprocal of main, the tables |

The operand pass-through term of N (a sine source's offset) enters as the
product `offset * 1.0` in slot 1. A narrow product of an operand and 1.0 has
`P = X * 2^17` and `E = e`, which is exactly how the number formats page places
an operand pass-through term, so `kh_fdp` is used as it is on main with the
value kind on its pass-through input. A per-issue pass-through kind in `kh_fdp` is
not needed.

## Tests

`make test-sched-lint` runs `verilator --lint-only -Wall` and the slang
elaboration, clean, and fails on a copy with a planted unused signal.

`make test-sched-smoke` (about 35 s on 15 cores) runs a hand-written program
with exact values (`tb/sched_rtl/sched_smoke.sv`): load, prologue (operand
copies, a sine value and `u = A s + offset`), two steps with a pass sign, a
form, two outputs, a one-beat and a two-beat L row, `det`, the reciprocal and
`dw`, the readback of `W`, `J`, `Y`, `STATE`, the streams and the strobe
cycles, a run refused on a header mismatch, an overrun, a CRC scan against a
CRC the bench forms itself, and an initial `w` whose rounding overflows. It
fails on four planted program or expectation faults, on nine programs that
each break one timing rule (`tb/sched_rtl/rule_plants.txt`, each caught by its
own assertion message), and on a copy of the RTL with a wrong overflow formula.

| Timing rule | Assertion |
|---|---|
| operand store readable by an N issue from `x + 3` | no read of an entry in the cycle of its write (`kh_sched_store`) |
| value file and part memory readable from `x + 1` | no read of an entry in the cycle of its write |
| L one beat a cycle | no L row in the cycle after a two-beat row (the unit runs its second beat there) |
| table words at `t + 2` | N and L take words of a lane read two or more cycles before in the program |
| `rcp` from `det + 8` | no N issue takes `rcp` before the reciprocal of the step is in place |
| one write a store a cycle | value file, operand store, state store |
| every write by `step_done` | no unit result outside a step or prologue |
| operand pass-through in slot 1 | a row with one leaves slot 1 free |
| the step ends before the next `step_start` | a running core never refuses a `step_start` |

The state store needs no check of its own for `x + 2`. Every entry is banked, so
a step never reads its own writes, and the next step reads them after the
commit.

## Testbench runs

The scheduled core testbench was exported from `wt-schedtb` a318374 and the
compiler and model from `wt-ucode` c3c8fcd (`git archive` into the build folder)
and run against this tree:

```
make test-tb-sched SCHED_RTL=<this tree>/rtl/sched SCHED_HOST=<ucode>/host SCHED_MODEL=<ucode>/model
```

| Run | Result | Remaining errors |
|---|---|---|
| lane1 load, restart, late, parity, overflow, overflow_hist, refuse | PASS | |
| lane1, forced, discharge steps | 220 steps each bit for bit, strobes and every timed `y` and `w` in their cycle | 2, the bench's own CRC (below) |
| lane1, forced ucode | refusals, readback and CRC changes as the model | 10, the bench's own CRC |
| lane1 sources | 355 | the first source operation is in word 0 (below) |
| forced sources | 1 | a write acknowledged after the last `step_start` is not handed to the model |

The RTL's CRC equals the model's on every call. The bench forms its own CRC
with `UCODE_HEADER` ahead of the `UCODE` words, while the model and the RTL
take the header last, as the compiler branch fixed it.

With the sine value of lane1 moved from word 0 to word 2 and its N issue from
word 6 to word 8 in a copy of the image, the `sources` run drops from 355 errors
to 2 and every step matches. A write held to cycle 1 of the next step lands at
the end of cycle 1, so a source operation in word 0 or 1 reads the parameters
before it, while the model has the write act on that step's sources. The
remaining two errors are of the bench: it expects the acknowledge of a held
write before the first source operation's cycle, although the write takes
effect a cycle before its acknowledge, and the last write of the run is not
handed to the model.

## Size

`make sched-breakdown` (hierarchy kept, `synth_ecp5 -nowidelut -noflatten`),
logic cells counted as on the page (LUT4, a carry cell two, a 16 x 4 LUT RAM six):

| Part of one core | Logic cells | Page estimate |
|---|---|---|
| N | 4,178 | 4,221 |
| L | 5,342 | 4,665 |
| reciprocal | 1,795 | 1,783 |
| sine value (no FDP, the product is on N) | 186 | 1,796 |
| tables (1,240) and their selection and checks into N and L (4,316) | 5,556 | 1,000 |
| microprogram read register | 300 | 400 with the sequencer |
| operand store | 1,019 | 300 |
| state store | 553 | |
| value file and part memory | 3,600 | 2,500 |
| switch states and natural bits | 1,233 | 1,200 with the tag decode |
| sources (parameters, eight phase adders) | 3,536 | |
| registers, bus, CRC, sequencer, tag decode, `Y`, queue | 3,978 | 2,500 |
| whole core | 31,276 | 20,400 |

The core is 53 % over the page's estimate. The largest misses are the lane
selection into N and L (eight 4:1 and four 8:1 word multiplexers, the held
beat and the zeroing of unused slots), the read multiplexers of the value
file's LUT RAM (136 LUT4 for each 64-deep copy, which the estimate left out)
and the sources, whose parameters are registers with 8:1 read multiplexers for
the bus, the issue, the result and the phase. It takes 56 EBRs (32 tables, 8
operand store, 6 state store, 8 microprogram with `ROW`, 2 sine) and 21
multipliers (the reciprocal of main has none).

## Place and route

`make sched-route` synthesizes the core flat and runs `nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context --freq 93.75 --placer static` on
seeds 1 to 4. It packs into 30,868 `TRELLIS_COMB` (36 %), 11,180 FF, 56 DP16KD
and 21 MULT18X18D. No seed meets 93.75 MHz.

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|
| 8e6633a | 47.0 | 47.0 | 46.8 | 45.7 | N result tag, constant, RNE18 carry chain, fault, commit, bank bits |
| ffc2b82 | 64.5 | 59.0 | 61.0 | 57.6 | N result tag, RNE18 carry chain into the registered overflow |
| cc0624b | 74.1 | 76.1 | 82.1 | 82.8 | step start conditions into word 0's state-store reads, and the commit |
| b2997ad | 76.3 | 77.9 | 78.9 | 82.3 | step start, then the choice of word 0 or word 1 into the bank lookup of the store read addresses |
| 43d91d2 | 83.9 | 84.7 | 82.8 | not finished | the source lock through the bus stall into the source registers (seed 1), the microprogram EBR into the bus read data (seed 2) |

The last change reads two addresses a store copy, looked up side by side, so
that the start of a step only chooses between them. Seed 4 of it had not
finished routing when this record was written.

Routing is 70 to 80 % of every worst path (seed 1 of cc0624b: 13.5 ns, of
which 11.1 ns routing), because the core spreads over a third of the device
out of context. We took the RNE18 carry chain and the length compare off the
commit path, then split the operand-store write into a pick and a rounding
cycle with the overflow found from the bits, and finally moved the commit and
the fault bookkeeping to the cycle after `step_done`.

## Decisions where the page is silent

- A two-beat L row is handed to `kh_fdp` whole with its last beat, and the unit
  runs its second beat in the next cycle, so L takes no beat in the cycle after
  the last beat of a two-beat row. The compiler branch schedules by this rule.
- The first source operation of the step program must be at word 2 or later, so
  that a write held to cycle 1 of the next step acts on that step's sources.
- The step program and the drain of the history terms must end three cycles
  before the next `step_start` (by word 87 for a 90-cycle step), because the
  commit is made in the cycle after `step_done` and word 0's early reads need a
  waiting cycle after it. The admission rule (end by cycle 87 from
  `step_start`) gives exactly that.
- The program runs its whole length. `step_done` commits, and a program
  without one ends with an implicit `step_done` at its last word. Lengths of
  zero count as one, longer ones are clamped to 96 and 32.
- A run command to a core that runs changes nothing, and a run is refused only
  after `UCODE_HEADER` was written since the configuration reset, as in the
  model. `UCODE` register 8 keeps bits 256 to 260 only.
- An overflow that forms an operand of the next step (a rounding into a banked
  operand entry, a source `u`, and an L row whose only result is a banked
  operand, `wp`) is carried into the next step as an early fault, as the model
  raises it there. Everything the prologue raises belongs to the first step.
  A copy's rounding into a plain entry is early. A constant source's replaced
  product raises nothing.
- A phase written while the core runs is the next step's phase, and an
  increment written then takes effect after that step's own advance. Phases
  advance at the end of every step for the sources that were sine at its start.
- The LO holding register is taken by a HI write only when the last LO write was
  to its own pair, and written values are kept as canonical zero, as in the model.
- `out_fault`, `step_fault` and `fault_code` stay valid after their strobes.

## Not done

- 93.75 MHz is not met out of context (84.7 MHz at best, seed 2 of 43d91d2).
- The core is 31,276 cells against the page's 20,400.
- The lane1 `sources` run needs the compiler to place the first source
  operation at word 2 or later.
- The m = 4 images are not run (their programs are longer than 96 words).
- The reciprocal on multipliers (recip branch) is not taken in. `kh_sched_core`
  keeps `rcp` in a register when the reciprocal is done, so any latency up to
  7 cycles meets `det + 8`.

## Own logic, switches and microprogram

The whole design packs into 121 % of the device, so we went through the core's
own logic, the switch unit and the microprogram for cells that do not change
behaviour at the ports and registers. We split the own logic by synthesizing
it with every submodule as a black box (17 s a run) and removing one part at a
time, then read the netlist of the part that stood out.

The largest waste was outside the own logic. A DP16KD returns an undefined
word when one port reads the address that the other port writes, so for a
memory whose registered read may meet its write yosys builds a bypass in the
fabric, which holds the write data and address in flip-flops and adds a
compare and a multiplexer per bit. The
microprogram had 300 LUT4 and 298 FF of it and every table lane 305 LUT4 and
97 FF. Neither memory ever uses a read that meets a write of the same word.
Tables are written only while no lane is read, and the read that a bus write
to `UCODE` or `ROW` makes of its own word is never used, because the refetch of
word 2 follows it. `(* no_rw_check *)` on both memories removes the bypass.
`kh_table` is outside this work's files and carries only that attribute.

In the own logic, the CRC scan copied each microprogram word into a 288-bit
line and fed it through a 9:1 select of its own. It now feeds the word through
the select that bus reads of `UCODE` and `ROW` use, and the sequencer does not
fetch while the scan runs, so the word stays at the port. The CRC step takes
the data word as one XOR ahead of the 32 shifts, which is the same function.
The initial-value memory had 64 entries for 36 used ones and is now 36 deep,
three LUT RAM rows instead of four (the load reads entries 36 to 39 but zeroes
them). The switch unit selected each of its 24 gates with a range check and a
clamp on the gate number. It now indexes 64 lines of which 36 to 63 are tied
low, which gives the same zero for numbers above 35 with 158 LUT4 fewer.

`make sched-breakdown`, logic cells as above:

| Part | 799e788 | 1aeeb13 |
|---|---|---|
| own logic of `kh_sched_core` | 4,097 (3,161 LUT4, 120 CCU2C, 116 LUT RAM) | 3,785 (2,903 LUT4, 126 CCU2C, 105 LUT RAM) |
| `kh_sched_switches` | 1,233 | 1,069 |
| `kh_sched_ucode` | 300 | 0 |
| `kh_table`, four lanes | 1,240 | 32 |
| whole core | 27,427 (10,801 FF) | 25,412 (9,597 FF) |

One core is 2,015 cells smaller, so the three cores give back about 6,000 of
the 20,000 that must go. What is left in the own logic is mostly needed. In a
count of the logic cones at 09b5a8e, the bus read select took about 550 LUT4,
the CRC scan 430, the merge of a bus register into a 288-bit microprogram word
261 and the state-store write data 190. The merge could go if each `UCODE` register had its own 36-bit EBR column,
but that takes a ninth EBR and the core already needs 57 against the 52 of its
floorplan row, so we left it.

The operand store (`kh_sched_store`, not changed here) has the same bypass.
With `no_rw_check` on its memory the operand store alone synthesizes to 1,311
instead of 1,564 LUT4 and 128 instead of 379 FF, and its existing assertion
already checks that a read never lands on the entry written in that cycle.

## Timing of the control paths

The bus rules leave the acknowledge latency free, so a `ROW` or `UCODE` read
now passes a register after the 9:1 select and is acknowledged a cycle later.
We first staged every read this way. `make test-tb-top-resume` then failed
with two `W` reads, because the top-level testbench takes a read's data from
the step that has finished at the acknowledge, and a `W` or `Y` read one cycle
longer fell on the other side of the commit. Only the microprogram reads are
staged now, since they are refused while the core runs.

The other fixes keep every cycle of the core as it was, apart from the wait of
a `STATUS` read.

- The source operation of `word_now` is decoded as the word moves in, so the
  bus write into the source registers no longer waits for the field decode.
- The program lengths and the sequencer's fetch address are registered, which
  takes the length clamp, the compare and the wrap off the path into the
  address pins of the microprogram EBRs at the far edge. A waiting sequencer
  holds its address, because every length change is followed by a prologue
  start.
- A `STATUS` read waits out every cycle in which the step may finish. That
  condition comes from registers, the raw `step_done` bit of `word_now` and
  `go`, and an assertion checks that it covers every finish. The read then
  takes its fault code from registers, and the unit results no longer
  reach `bus_rdata` through the fault bookkeeping. The wait only delays the
  acknowledge, by the drain of the history queue at most.
- The operand overflow is found from three terms registered with the operand
  and combined in the write cycle. Our first attempt found it from the held
  operand itself, and synthesis then took it from the carry chain of the
  rounding adder, which made it the worst path at 73.5 MHz.

`make sched-route`, MHz at 93.75 MHz:

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst paths |
|---|---|---|---|---|---|
| 799e788 | 89.8 | 85.8 | 85.8 | 82.7 | microprogram EBR into the bus read data (1, 4), N result tag through the operand pick into the overflow (2), state-store EBR through L's pass-through term into its row exponent (3) |
| 09b5a8e | 90.7 | 85.0 | 86.9 | | program lengths into the EBR address pins (1), L result into the state-store write address (2), source operation decode through the bus write into the source registers (3) |
| f3a6039 | 73.5 | | 80.8 | | held operand through the RNE18 carry chain into the faults (1, 3) |
| c238632 | 74.5 | 81.4 | 83.0 | | state-store EBR through L's pass-through term into its row exponent (1, 3), sine unit output into the operand register (2) |
| 4cbaea1 | stopped | 88.0 | 82.6 | 91.0 | N result tag through the faults into the `STATUS` read data (2, 3), L result into the state-store write address (4) |
| 1aeeb13 | 82.7 | 87.6 | 84.5 | 88.3 | held operand through the RNE18 adder into the operand store's write bypass (1, 4), state-store EBR through L's pass-through term into its row exponent (2), L result into the state-store write address (3) |

No seed meets 93.75 MHz. The best is 88.3 MHz (seed 4 of 1aeeb13), and the
four seeds of 1aeeb13 average 85.7 MHz against 86.0 at 799e788. The paths we
fixed are gone from the list, but the next ones were only a little shorter.
Seed 1 of 4cbaea1 was stopped after 12 minutes of routing with 53,000 wires still
overused, to free its core for 1aeeb13. Seeds 4 and 2 of 1aeeb13:

```
Info:   clk-to-q  0.40  0.40 Source op_held_TRELLIS_FF_Q_36.Q
Info:      setup  0.29  11.33 Source operands.copy[0].mem.0.0_DIB6_TRELLIS_FF_Q.LSR
Info: 3.98 ns logic, 7.35 ns routing
Info:   clk-to-q  4.10  4.10 Source states.copy[0].mem.0.1.DOA5
Info:      setup  0.29  11.42 Source long.row_exp_TRELLIS_FF_Q_2.LSR
Info: 5.47 ns logic, 5.96 ns routing
```

The paths left end in blocks outside this work's files or run through them.
Both stores still carry the fabric write bypass described above (the
`TRELLIS_FF` at `DIB6` and `ADA` of their memories), and the operand's RNE18,
which the core makes in the cycle of the write, ends there. With
`no_rw_check` on the stores those paths end at the EBR pins instead. The state
store EBR has no output register (4.1 ns clock to output), and its copy 0
feeds L's pass-through term through the issue block into the row exponent of
`kh_fdp` in the same cycle. At c238632 the sine operand also showed up, from
the rounding carry chain of `kh_sched_sine` straight into the operand register.
Routing is still two thirds of every path.

## Tests

At 1aeeb13 we ran `make test-sched-lint test-sched-smoke test-sched
test-tb-sched` (49 host tests, all 16 bench runs without errors) and `make
test-tb-top-link test-tb-top-resume` (the seven link tests and pll_resume
pass). The smoke run still catches its planted program faults, the nine
timing-rule programs and the planted overflow formula. The new assertion on
the `STATUS` wait fires on a copy whose wait leaves out the last word and the
word's `step_done` bit. Each version was routed on the seeds its row shows.
Timing is not closed, and the state-store, issue and sine paths above need
the owners of those blocks. The Icarus four-state run and the netlist smoke
run were not repeated.

## Result routing and the bus access

We routed main at d2598c0 first, since the stores had changed since 1aeeb13,
and then fixed the worst path of each seed in turn. Every row below is `make
sched-route` (seeds 1 to 4 side by side, `--freq 93.75 --placer static`),
except the last, which was synthesized by the same yosys command into a
separate folder and placed on seeds 1 and 3 only.

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst paths |
|---|---|---|---|---|---|
| d2598c0 | 78.7 | 84.0 | 84.7 | 82.5 | phase write-back adder through the HI-write join into the initial-value memory (1), held operand through the RNE18 adder into the operand store (2, 3, 4) |
| 76ac33c | 86.4 | 84.7 | 84.4 | 78.1 | phase write-back adder into the bus read data (1), `go` through the source lock and the bus access into the table byte enables (2, 3), N tag through the constant read into the new rounding terms (4) |
| ac2c69b | 93.5 | 87.8 | 86.7 | 88.3 | result of the next N row through the constant port hold into the bus access and `stale` (1), state-store copy 1 EBR into the rounding terms of an operand copy (2, 4), `go` through the source issue into the amplitude read and the bus read data (3) |
| 5179465 | 81.7 | | 79.6 | | sine unit output through its normalization into the held operand (1, 3) |

The area stays where it was. Seed 1 packs 20,270 `TRELLIS_COMB` at d2598c0,
20,148 at ac2c69b and 20,301 at 5179465.

The fixes keep every rule of the timing table.

- RNE18 of an operand is split over the pick and the write cycle. The pick
  registers the round-up, the run of ones it carries through and whether the
  result is zero or overflows, so the write cycle is one LUT a bit in front
  of the eight EBR copies. A new assertion compares every write with `rne18`
  of the held value.
- A HI write joins the low word of its own store (initial values or source
  constants). It used to take the source read multiplexer, phase adder
  included, into the initial-value write.
- `go` enters the bus access as a single last term. A source access also
  waits in the cycle of `go` when word 0 holds a source operation or when it
  writes the increment of a sine source. The `STATUS` wait drops `go`, which
  never meets `in_step`.
- Table writes are registered and land a cycle after their access. Tables
  are written only while the core is halted.
- The sign stage of N and L carries a row's tag two cycles ahead of its
  result. A copy of it one stage later decodes the operand-store and
  state-store writes and reads the source constant, so these are registers
  when the result lands.
- The sources register their lowest owing source, and amplitude and offset
  have a bus copy each (14 more LUT RAM cells), so the issue of a source
  operation no longer reaches the bus read data.

At ac2c69b the state-store EBR (4.3 ns clock to output) feeds the rounding
terms of an operand copy, and synthesis builds the 25-bit run of ones as a
chain of six LUTs because it takes the EBR output for an early signal:

```
Info:   clk-to-q  4.26  4.26 Source states.copy[1].mem.0.0.DOB1
Info:      setup  0.11 11.32 Source op_carry_TRELLIS_FF_Q_18.DI
Info: 5.70 ns logic, 5.62 ns routing
```

The state store uses 44 of the 72 bits of its EBRs, and the 28 spare bits
hold exactly the rounding information of the word. Forming it when the word
is written would leave a single multiplexer after the EBR on the copy path.
This is not done. At 5179465 the sine unit's normalization (absolute value,
leading one and shift after the sample register) is the worst path, 12.2 ns
on seed 1. It needs the absolute value moved into the sample stage or a
register after it. The `go` cone of the bus access is still nine LUTs deep
on seed 1 of ac2c69b (10.7 ns). The state-store path into L's row exponent
of the earlier records did not come up in these runs.

No seed meets 93.75 MHz. The best is 93.5 MHz (seed 1 of ac2c69b), and
the worst seed rose from 78.7 to 86.7 MHz between d2598c0 and ac2c69b.
Seeds 2 and 4 of 5179465 were not run.

`make sched-breakdown` at 5179465 gives 19,926 logic cells for the whole core
and 3,663 for its own logic. We did not run it at d2598c0, so the comparison
of area is the packed count from the routed seeds above.

At 5179465 `make test-sched-lint test-sched-smoke test-sched
test-sched-sources test-tb-sched test-tb-arith`, `make test-tb-top-link
test-tb-top-resume` and `make test-tb-netlist-sched` pass. The sources
equivalence bench now connects `hold_at_go` and applies it with `go`, as the
core does. A copy of the core whose run of ones includes its own bit fails
forced steps of the scheduled core testbench on the new rounding assertion
(`RNE18 of be8299e0000 written as 2fa0a60`). The smoke run alone does not
catch it, because none of its operands rounds up. `make sched-table` and
`make sched-ucode` were not run, since no timing rule changed.
