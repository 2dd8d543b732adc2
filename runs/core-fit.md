# core-fit: the whole design into the device

At 799e788 three scheduled cores and the system units needed 101,685 logic
cells, 121 % of the LFE5U-85F (`pack-check`), so nothing could be placed. One
core was 27,427 cells with its hierarchy kept (`make sched-breakdown`), the
DAC block 10,146 and the capture and Ethernet units about 9,700. This round
cut every one of them without a change at the ports, in the register map, in
the bit-exact results or in the microprogram's timing rules, and the whole
design now packs into 93 %.

## Cause and fix

Most of the core's excess was not arithmetic but bookkeeping around memories
and multiplexers.

- Stores. Every banked entry of the operand and state stores had its own
  bank bit and written mark, and every read port looked up the bits of two
  candidate addresses. The stores now have one bank bit each (scheduled core
  page, Stores). That is equivalent only under three program rules, which
  `host/kinglet/ucode.py` checks on every encoded program, and with two core
  changes: the prologue writes the copy that is read and does not flip, and a
  refresh copies j, w and dw into the other copy after a load and before the
  first prologue after a program write. Operand store 1,570 to 110 cells,
  state store 728 to 75.
- Read-write collision logic. yosys built a write bypass around every table,
  store and microprogram EBR in case a read meets the write of its word. None
  of them is ever read while that word is written, so the memories are marked
  `no_rw_check`, and a simulation check reports any collision. Tables 310 to 8
  cells a lane, microprogram 300 to 0.
- Sources. Constants, amplitudes, offsets, phases and increments moved from
  1,288 flip-flops with 8-way read multiplexers into 8-entry LUT RAMs; each
  phase owes its advance from `step_start` and is written back by one shared
  adder, with reads adding the owed increment, so the compiler's rule (no
  source operation before word 4) stands. 2,485 to 735 cells.
  `test-sched-sources` runs the new unit against the flip-flop form.
- Issue block. L takes a two-beat row's first beat itself (`kh_fdp` gains a
  SPLIT mode, tested bit for bit in a new configuration), so the held beat and
  its eight-way choice went; an unused N slot clears only sign and exponent;
  the illegal-exponent check runs after the selection. 4,308 to 2,720 cells.
- Core control. The CRC scan reads the microprogram through the bus register
  select instead of its own 288-bit copy, the initial-value memory keeps only
  the 36 entries read, the switch unit's gate select lost its range check,
  and bus reads of `ROW` and `UCODE` are staged. Own logic 4,097 to 3,778,
  switches 1,233 to 1,069.
- DAC block. Where a multiplexer fed a register and its select was known a
  cycle ahead, one register per input is loaded or cleared through the
  flip-flop's synchronous reset and the reader ORs them (channel captures 139
  to 45 cells each); the code pipeline's close-term sum, tie test and coarse
  product shift were rewritten exactly (1,110 to 777 cells each, checked on 40
  million vectors against `kh_dac_code_ref`). 10,134 to 8,062 cells
  (`runs/dac-area.md`).
- Capture and Ethernet. Slot values once per signal in LUT RAM, readout head
  words in LUT RAM, cheaper FIFO pointer clears. 9,704 to 8,519 cells
  (`runs/sys-area.md`).

## Results

`make sched-breakdown`, logic cells (LUT4 + 2 CCU2C + 6 DPR16X4):

| Part of one core | 799e788 | d2598c0 |
|---|---|---|
| long unit L | 5,320 | 5,308 |
| narrow unit N | 4,184 | 4,184 |
| issue block | 4,308 | 2,720 |
| own logic | 4,097 | 3,778 |
| sources (with their LUT RAMs) | 2,485 | 734 |
| operand and state stores | 2,298 | 185 |
| value file and part memory | 1,602 | 1,602 |
| switches | 1,233 | 1,069 |
| table stores, four lanes | 1,240 | 32 |
| microprogram | 300 | 0 |
| reciprocal and sine value | 360 | 360 |
| whole core | 27,427 | 19,972 |
| flip-flops | 10,801 | 7,337 |

Whole design, `make pack-check` (nextpnr `--pack-only`):

| Commit | TRELLIS_COMB | Share | TRELLIS_FF |
|---|---|---|---|
| 0a828b6 | 101,685 | 121 % | 42,518 |
| 0d7915b (stores, sources, issue, capture and Ethernet) | 82,572 | 98 % | 34,352 |
| 2805d82 (and the DAC block) | 80,310 | 96 % | 36,705 |
| d2598c0 (and the core control) | 78,477 | 93 % | 34,500 |

```
DP16KD               185      208    88%
MULT18X18D            81      156    51%
TRELLIS_FF         34500    83640    41%
TRELLIS_COMB       78477    83640    93%
report.py: the packed design fits the device
```

## Tests

At d2598c0, `make test` passed every target but `test-tb-top-steps` (a
half-built top bench: two targets built it at once on the new third worker of
`tools/run_tests.py`; fixed in the next commit, after which it fails with its
listed signature only) and the listed `test-arith-latency`. The core
testbench gained ten runs for the gaps these changes opened (every lane's
parity and exponent checks, the refresh; `runs/tb-sched.md`), and
`test-tb-netlist-sched` runs the bench on the synthesized core.

## What is not met

- The core is 19,972 cells against the plan's 20,400 (met) but the
  customer's 12,400 (missed); the whole design is 93 % of the device against
  the architecture's aim of about 70 % for routing at 93.75 MHz.
- The DAC block is 8,062 cells against about 5,000.
- The core alone routes at 82.7 to 88.3 MHz out of context at 1aeeb13
  (`runs/sched-core-rtl.md`), below 93.75.

# core-fit, second round: product alignment on multipliers

At 93 % the whole design placed but neither router converged (`runs/top-full-2.md`).
A diagnostic run of router2 on d2598c0 with its congestion heat map, without
timing-driven placement, went from 133,347 overused wires to 73,721 in four
iterations and then lost ground again, with the overuse spread over the
middle of the device rather than in one spot. So the fix is fewer cells, and
the device still had 75 multipliers free.

## Cause and fix

The alignment shifters are the largest single part of both FDP units: every
product lane shifts its product right by its distance from the row's largest
exponent, 44 bits over six levels in N and 80 bits over seven in L. We moved
that shift onto multipliers (scheduled core page, "Alignment on
multipliers"). Each 18-bit piece of the kept product is multiplied by the
one-hot `2^(15 - d mod 16)`, the pieces are ORed because they never overlap,
and the multiples of 16 are a two- or three-level mux. N aligns six of its
eight lanes this way and L all four, which leaves the device three
multipliers. Both units take one cycle more. In N the multipliers sit in the
alignment stage behind registered distances; in L that arrangement routed at
94 and 108 MHz out of context, so L registers the pieces and gives the mux a
stage of its own.

| Unit, out of context | cells before | cells after | MHz after, seeds 1 and 2 |
|---|---|---|---|
| N (`MULT_ALIGN` 6) | 4,479 | 3,623 | 126.8, 128.5 |
| L (`MULT_ALIGN` 4) | 5,561 | 4,730 | 136.8, 138.3 |

(`synth_ecp5 -nowidelut` of `kh_fdp` alone, `nextpnr-ecp5 --out-of-context
--freq 125 --placer static`, at 11ea6c6.)

The latencies went to `L_sign` 6, `L_n` 8 and `L_l` 9. The compiler, its
checker, the microprogram executor, the core testbench and the hand-written
smoke program follow them. With L one cycle longer the `all_lanes` test image
(four lanes, m = 2, eight output rows) no longer fitted the step (DAC at
cycle 89, `step_done` at 90), so it now runs at m = 1, where its DAC write
is at 75. Forced moves from 69 to 74 and the discharge test from 54 to 58,
both against 87.

## Results

`make pack-check`, whole design:

| Commit | TRELLIS_COMB | Share | MULT18X18D | TRELLIS_FF |
|---|---|---|---|---|
| d2598c0 | 78,477 | 93 % | 81 | 34,500 |
| 11ea6c6 | 73,306 | 87 % | 153 | 37,923 |

At 11ea6c6 `test-sched`, `test-sched-smoke`, `test-tb-sched` (26 runs),
`test-tb-arith` and `test-arith-latency` (its listed failure only) passed.

# core-fit, third round: selection and control logic of the scheduled core

With the FDP units on multipliers, the issue block, the core's own logic and
the switch unit were the largest parts of a core that were not arithmetic.
Each cut below keeps the ports, the register map, every result bit and the
microprogram's timing rules, so the compiler is unchanged. Flip-flops were at
45 % of the device and logic cells at 87 %, so most cuts trade flip-flops for
LUTs.

## Cause and fix

- Table words. Every lane's table store had one output register per bank,
  and the issue block selected from them with a four-way multiplexer per bit
  for N (all banks of one lane) and an eight-way one for L (one bank of each
  lane), after forming the parity of all 32 words. The table store now has
  two copies of its output registers, one for N and one for L. In the cycle
  before an issue, the word of the next cycle clears through the flip-flops'
  synchronous reset every register that its unit will not take, so the
  issue block ORs the lanes or banks and checks parity and exponents on the
  twelve words taken. While the core waits for `step_start` the next word is
  word 0, as for the store reads. The CRC scan reads its table word through
  the L copy. An unused N slot now reads a zero word instead of a word with
  its sign and exponent cleared, which the unit drops the same way. The
  table store is the one file outside `rtl/sched` that changed (a `COPIES`
  parameter).
- Decode. Three address ranges, the header clamps, the history queue's full
  test and some small compares were relational operators, which yosys builds
  as carry chains. They are bit patterns now, and the pair of a source
  constant's HI is found by clearing bit 3 instead of a 17-bit decrement.
- Microprogram writes. A `ROW` or `UCODE` write read the 288-bit word and
  wrote it back with one register replaced, a multiplexer on 261 bits. The
  EBRs have byte enables, so register r of 0 to 7 now fills EBR r, the five
  bits of register 8 sit in the ninth bit of five byte lanes of EBRs 0 and 1,
  and a write enables only the lanes of its register. Only those five lanes
  still take the word read ahead. It is still eight EBRs, and the bus keeps
  its wait.
- Program reads. A bus or CRC read of one `ROW` or `UCODE` register took it
  from the 288-bit word with a nine-way multiplexer. Such a read now clears
  the other EBRs' output latches through their reset, and the register is the
  OR of the columns. The CRC scan reads its word again in every cycle for the
  register it feeds next, with the same feed cycles as before.
- Switch gates. Each of the 24 switches selected its gate from 36 lines by a
  six-bit number, about 32 LUTs each. The `SWITCH` write now stores a one-hot
  line, zero without a gate or above gate 35, and the selection is an AND-OR
  of 24 LUTs. The decode is split by octets, which halves it.
- Source reads. The sources unit returned a 44-bit word that the core split
  into halves together with W, J and the initial values. It now returns the
  32-bit register of the field.
- CRC feed. The four feed sources (tables, `CONFIG` and the mirror, program
  registers, header) went through a multiplexer into one register. Each now
  has its own register, zero outside its phase, and the CRC takes their OR.

`make test-sched-ucode` is new: it runs the microprogram memory against a
word array with random register writes and reads with random output clears,
and two planted copies of the memory must fail.

## Results

`make sched-breakdown`, logic cells of one core per cut (commits on this
branch, in order):

| Commit | Cut | Unit | Whole core |
|---|---|---|---|
| 11ea6c6 | start | | 18,206 |
| 9563c97 | table words | issue 2,720 to 1,727, own logic 3,663 to 3,703 | 17,270 |
| 61fb629 | decode | own logic 3,703 to 3,620 (CCU2C 111 to 63) | 17,202 |
| 6e34e0c | microprogram writes | own logic 3,620 to 3,386, microprogram 0 to 47 | 16,993 |
| 79b63d4 | switch gates | switches 1,069 to 863, own logic 3,386 to 3,373 | 16,794 |
| a2ccb3c | program reads | own logic 3,373 to 3,286 | 16,723 |
| f6eb884 | source reads | own logic 3,286 to 3,224, sources 392 to 378 | 16,647 |
| aa01be2 | CRC feed | own logic 3,224 to 3,165 | 16,588 |

The figures of N, L and the sources unit move by up to 18 cells between runs
whose files did not change (sources 375 at 11ea6c6, 392 from 61fb629), so the
whole-core column is the one to compare.

| Part of one core | 11ea6c6 | aa01be2 |
|---|---|---|
| long unit L | 4,449 | 4,467 |
| narrow unit N | 3,325 | 3,336 |
| issue block | 2,720 | 1,727 |
| own logic | 3,663 | 3,165 |
| value file and part memory | 1,602 | 1,602 |
| switches | 1,069 | 863 |
| sources (with their LUT RAMs) | 801 | 804 |
| reciprocal and sine value | 360 | 360 |
| operand and state stores | 185 | 185 |
| microprogram | 0 | 47 |
| table stores, four lanes | 32 | 32 |
| whole core | 18,206 | 16,588 |
| flip-flops | 8,577 | 10,531 |

Flat synthesis of one core (`synth_ecp5 -nowidelut` as in `sched-route`):

| Commit | LUT4 | CCU2C | DPR16X4 | Logic cells | TRELLIS_FF |
|---|---|---|---|---|---|
| 11ea6c6 | 13,603 | 1,006 | 374 | 17,859 | 8,510 |
| aa01be2 | 12,120 | 958 | 374 | 16,280 | 10,464 |

Whole design, `make pack-check` (nextpnr `--pack-only`) at aa01be2:

| Commit | TRELLIS_COMB | Share | MULT18X18D | TRELLIS_FF |
|---|---|---|---|---|
| 11ea6c6 | 73,306 | 87 % | 153 | 37,923 |
| aa01be2 | 68,486 | 81 % | 153 | 43,785 |

```
DP16KD               185      208    88%
MULT18X18D           153      156    98%
TRELLIS_FF         43785    83640    52%
TRELLIS_COMB       68486    83640    81%
report.py: the packed design fits the device
```

## Timing

Out of context at 93.75 MHz (`make sched-route`, `--placer static`), Fmax in
MHz:

| Commit | seed 1 | seed 2 |
|---|---|---|
| 11ea6c6 | 79.6 | 90.4 |
| f6eb884 | 85.0 | not run |
| aa01be2 | 83.0 | 90.2 |

The worst path of 11ea6c6 on seed 1 ran from `crc_busy` through L's bank
selection into the issue block's illegal-exponent flag. That selection is
gone. At f6eb884 seed 1 ends on the sine value into the operand rounding
(`sine.sample` to `op_held`), and at aa01be2 both seeds end on the path that
seed 2 of 11ea6c6 ends on, a source's owed advance through the write-back
adder into `bus_rdata` (seed 2: 3.47 ns logic and 7.61 ns routing at
aa01be2, 3.20 and 7.86 at 11ea6c6).

## Tests

After every cut `test-sched-lint`, `test-sched-smoke`, `test-sched-sources`
and `test-tb-sched` (26 runs) passed. At 8dc729e (aa01be2 and the new
`test-sched-ucode`) `make test` passed every target but its two listed
failures (`test-arith-latency`, `test-tb-top-steps`) and `test-mutants`,
which ran on an exported tree where `git ls-files` fails; in the checkout
`test-mutants` caught 4 of 4. `test-tb-netlist-sched`, `test-tb-top-link`
(seven runs) and `pack-check` are among the passes. `tb-sched-plants` caught
12 of 12 planted faults, the N parity plant following its rewritten line.
`test-tb-netlist-sched` also passed at a2ccb3c.

## What is not met

- The core is 16,588 cells (`sched-breakdown`) against the customer's
  12,400, and the whole design is 81 % of the device against the
  architecture's aim of about 70 %.
- The core alone still routes below 93.75 MHz out of context.
- Not run: seeds 3 and 4, place and route of the whole design,
  `tb-sched-long`. The scheduled core page does not yet describe the two
  output register copies of the table stores, the byte lanes of the
  microprogram memory or the one-hot switch gates.

## Fourth round: the table word copies taken back

Placing the whole design at 11ea6c6 (87 %) and at 9c716b9 (81 %) with the
same flow and dumping every net's cells after placement showed where the
extra wire of the smaller netlist went (`runs/top-full-4.md`). Summed over
nets and grouped by driver, the cells of the table stores (`lane`) went from
about 52,000 to 139,000 tiles of estimated wire and `ahead_in` from 300 to
9,600, against a total of 885,000 and 1,020,000. Both come from the two
cleared output register copies of 9563c97: the copy for N sits by N and the
copy for L by L, and every block RAM output feeds both. We reverted that
commit on its own. `git revert` applied cleanly over the later cuts, and the
CRC scan reads through L's bank selection again, as before.

| Figure | aa01be2 | revert |
|---|---|---|
| core, `make sched-breakdown` | 16,588 cells, 10,464 FF | 17,797 cells, 9,480 FF |
| issue block | 1,727 | 2,720 |
| whole design, placed wirelength (static, anchors, no timing, seed 1) | 783,123 | 688,345 |
| router2, overused wires, lowest | 63,322 at iteration 5 | 51,089 at iteration 5 |
| router2 alternate weights, iteration 8 | 59,651 | 47,086 |

The core grows by 1,209 cells, but the whole design needs 12 % less wire,
and wire is what stops the route. `test-sched-lint` and `test-tb-sched`
passed on the revert before it was committed.

## Timing, fourth round

At ce5de27 the scheduled core alone routed at 81.5 to 89.8 MHz out of
context (`make sched-route`, seeds 1 to 4 side by side, `--freq 93.75
--placer static`). Every seed ended on the same path: the owed bit of a
source chose the write-back address, which read the phase and increment LUT
RAMs, and the 32-bit phase adder then ran through the register read
multiplexer into `bus_rdata`. Routing was 7.7 to 9.1 ns of it. Seed 1:

```
Info:   clk-to-q  0.40  0.40 Source sources.owed_TRELLIS_FF_Q_1.Q
Info:    routing  2.01  5.95 Net sources.busy_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z[0] (47,49) -> (64,40)
Info:      setup  0.00  12.27 Source bus_rdata_TRELLIS_FF_Q_24.DI
Info: 3.19 ns logic, 9.08 ns routing
```

We fixed the worst path of each seed in turn, and at c1e4e5a all four
seeds meet 93.75 MHz, the slowest at 95.1 MHz. Every fix keeps the ports,
the register map, the microprogram's timing rules and every result bit. Some
bus accesses are acknowledged later than before, which the register bus
allows.

## Cause and fix

- Source reads (8fa51a8). A read of a `SOURCE` register is acknowledged a
  cycle after its access. The source unit registers the phase (or the other
  field) and the owed increment in the access cycle, and the phase adder of
  the read runs in the next cycle. A simulation check in the unit compares
  the late read with the read of the cycle before in every cycle. A copy that
  drops the write-back term of the owed increment stops `test-sched-sources`
  at its first mismatch.
- Write-back address (8142044, f1ac9a3). The write-back takes the lowest
  owing source, which is a register, instead of an owing source whose
  increment the bus is writing. An increment write now waits while any
  source owes an advance (the registered `busy` bit), at most one cycle per
  sine source after `go`. The first version waited on the owed bit of its
  own source, which put the owed bits into the bus access cone (seed 4 of
  606e864: 83.7 MHz into the switch registers).
- Microprogram writes (443e278). A `ROW` or `UCODE` write lands a cycle after
  its access from registers, so the access cone no longer reaches the eight
  microprogram EBRs (seeds 1 and 4 of 8fa51a8). The port reads the word again
  in the access cycle, so the shared byte lanes take the same word as before.
- Operand rounding (606e864). The carry run of the round-up is formed from
  kept groups of four bits, because the mapper took the state-store EBR for
  an early input and chained the whole run behind it (seed 3 of 8fa51a8).
- Configuration writes (c321949). Tables, microprogram, mirrors, initial
  values, `CONFIG`, the header, `SWITCH` and `N_INIT` are written only while
  the core is halted, so their write enables take an access formed from the
  wait terms that can hold then, without the source and `go` terms. A
  simulation check compares it with the full access, and a copy without the
  halted term fails `test-tb-sched`.
- Owed bits (d1893a2). The owed bits, `busy` and the write-back target are
  formed with and without a phase write, and the bus write only chooses
  (seeds 3 and 4 of f1ac9a3 ran from the source lock through the access into
  the target register).
- Sine value (df44391). The interpolation stage forms the sample negated as
  well, so the magnitude in front of the normalization is a multiplexer
  instead of a carry chain (seed 2 of f1ac9a3, 82.5 MHz into `op_held`).
- Table register clears (c1e4e5a). The clears of the table stores' output
  registers are formed for a cycle without `go` and for the cycle of `go`, and
  `go` only chooses (seeds 1 and 4 of df44391). A simulation check compares
  the words with the word of the next cycle.

One fix came from a failing test rather than from timing. At 8fa51a8
`test-tb-top-resume` failed with `read of 101750 gives fde0c800, model
169b9800`. The later source acknowledge had moved a `Y` read of the host's
read-back onto the cycle of `step_done`, where the core still returned the
step before while the top-level bench counts the step as finished. Reads of
`W`, `J`, `Y` and `STATE` now wait out the finish and the commit cycle
(5f381ea), and the test passes. The race is in ce5de27 as well, where the
read-back timing does not meet it.

## Results

`make sched-route`, Fmax in MHz at 93.75 MHz:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst paths |
|---|---|---|---|---|---|
| ce5de27 | 81.5 | 89.8 | 84.7 | 85.8 | owed bit, write-back choice, phase adder into `bus_rdata` (all) |
| 8fa51a8 | 85.4 | 96.8 | 88.5 | 91.3 | bus access into the microprogram EBRs (1, 4), write-back adder into the phase LUT RAM (2), state-store EBR into `op_carry` (3) |
| 606e864 | 87.6 | 94.9 | 86.9 | 83.7 | owed bit through the increment-write wait into the access and the source, switch and initial-value registers (all) |
| f1ac9a3 | stopped | 82.5 | 81.3 | 84.5 | sine sample into `op_held` (2), source lock through the access into the write-back target (3, 4) |
| df44391 | 93.9 | stopped | 99.4 | 93.0 | `go` through the word choice into the table register clears (1, 4), state-store EBR into `op_carry` (3) |
| c1e4e5a | 100.5 | 98.7 | 96.1 | 95.1 | source lock through the access into the write-back target (1) and through `load_start` into the switch unit (4), L table word through its parity into `parity_late` (2), state-store EBR into `op_carry` (3) |

Seed 4 of df44391:

```
Info:   clk-to-q  0.40  0.40 Source running_TRELLIS_FF_Q.Q
Info:    routing  2.00  9.17 Net lane[0].store.rd_clear_LUT4_Z_1_D[3] (73,45) -> (80,68)
Info:      setup  0.29  10.75 Source lane[0].store.rd_entry_TRELLIS_FF_Q_333.LSR
Info: 2.12 ns logic, 8.63 ns routing
```

Flat synthesis of the core (`synth_ecp5 -nowidelut`, the `stat.txt` of
`sched-route`). Logic cells are LUT4 + 2 CCU2C + 6 DPR16X4.

| Commit | LUT4 | CCU2C | DPR16X4 | Logic cells | TRELLIS_FF |
|---|---|---|---|---|---|
| ce5de27 | 12,225 | 958 | 374 | 16,385 | 10,560 |
| df44391 | 12,272 | 981 | 374 | 16,478 | 10,714 |
| c1e4e5a | 12,348 | 985 | 374 | 16,562 | 10,714 |

## Tests

`make test` at df44391 and again at c1e4e5a: 29 passed, among them
`test-tb-top-resume`, `test-tb-netlist-sched`, `test-tb-xcheck`,
`test-mutants` and `pack-check`, and the two listed failures
(`test-arith-latency`, `test-tb-top-steps`) failed with their signatures.
`test-sched-lint`, `test-sched-sources`, `test-sched-smoke`,
`test-sched-ucode` and `test-tb-sched` (26 runs) passed at 8fa51a8, 606e864,
f1ac9a3, df44391 and c1e4e5a. From 8fa51a8 to f1ac9a3 `test-tb-top-resume`
fails as described above.

## What is not met

- The core meets 93.75 MHz out of context on seeds 1 to 4 at c1e4e5a, but
  with 1.4 to 6.7 MHz to spare, far from the usual margin of 125 MHz. Routing
  is still 47 to 82 % of the worst paths, and the source lock and `go` still
  reach many write enables through the bus access. The figures are setup
  only, out of context, with no other core or system unit around the core.
- Seed 2 of df44391 was stopped after 33 minutes with 22,000 wires still
  overused, and seed 1 of f1ac9a3 after 37 minutes, to free their cores for
  the next version.
- The word-0 branch of the table register clears is never taken with a valid
  N or L row by the compiled programs, so a copy without it passes the smoke
  run and the core testbench.

With the copies taken back, L's bank selection was on the worst path again.
At 3620c6a (`make sched-route`, seeds 1 to 4 side by side) three seeds of
four ended on it, from `word_now` or `crc_busy` through the CRC scan's bank
choice and the bank multiplexer of the table word into the value-file LUT and
L's exponent carry chain (seed 1: 11.09 ns, 8.85 ns of it routing). The next
cycle's word is known, so the issue block now registers one-hot selects a
cycle ahead: the lane for N, the bank of each L slot with the scan's bank
folded in while the scan runs, and the lane the scan takes (3b99931). The
words then reach the units through an AND-OR of registers, and each bank keeps
its single output register. fee8f66 passes the issue block only the 14 bits
it needs instead of a whole decoded word, which the hierarchical breakdown
had kept in the core's own logic (3,164 to 3,415 cells at 3b99931, 3,154 at
fee8f66).

A simulation copy that compares the selected words with the former selection
in every cycle found no difference over the 26 runs of `test-tb-sched` at
either commit, among them runs with 18,503 cycles of CRC scan. A copy whose
selects follow the current word instead of the next one differed in up to
5,942 cycles of a run, and the testbench failed 25 of its 26 runs.

Fmax in MHz from `make sched-route`, and logic cells of the whole core and of
the issue block from `make sched-breakdown`:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Core cells | Issue block | Worst paths |
|---|---|---|---|---|---|---|---|
| 3620c6a | 90.20 | 84.85 | 93.25 | 91.39 | 17,903 | 2,720 | table word selection into L's exponents (1, 3, 4), increment LUT RAM through the phase adder into the sine ROM (2) |
| 3b99931 | stopped | 99.87 | 97.76 | 98.70 | 18,060 | 2,643 | `crc_start` through the scan's next busy into the L selects (2, 4), state-store EBR into `op_carry` (3) |
| fee8f66 | 96.88 | 96.60 | 90.81 | 93.74 | 17,797 | 2,643 | bus access into the source unit's LUT RAMs (1, 3), operand EBR into N's row exponent (2), state-store EBR into `op_carry` (4) |

The table selection is on no worst path at 3b99931 or fee8f66, but seeds 3
and 4 of fee8f66 still miss 93.75 MHz on paths outside the issue block. Seed 1
of 3b99931 was stopped after 53 minutes in the router with 7,933 wires still
overused and was not repeated. `test-sched-lint`, `test-sched-smoke`,
`test-sched-sources`, `test-sched-ucode`, `test-tb-sched` (26 runs) and
`test-tb-top-link` passed at both commits, and `make test` was not run. A copy
that drops the hold of word 0 while the core waits passes the comparison as
well, so the runs never exercise that hold.
