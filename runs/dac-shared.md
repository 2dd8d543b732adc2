# dac-shared: one code pipeline for the twelve DAC channels

The whole design does not route (`runs/top-full-3.md`), and the DAC block, with
its four code pipelines and twelve multipliers, sits on the long wires between
the cores and the DAC pins. The four per-bus pipelines are now one
pipeline that serves all twelve channels. At two result streams a core the
block falls from 7,832 to 4,993 logic cells and from 12 multipliers to 3, and
the whole design from 67,835 to 65,057 TRELLIS_COMB. `T_dac` goes from 9 to 18
cycles, and the admitted converters stay admitted. The block is slower out of
context than before (90.5 to 95.2 MHz at two streams against 106.2 to 109.8),
because one issue mux now gathers the operands of all twelve channels.

## Cause

At main (ce5de27) `make dac-area` gives 7,832 logic cells at two streams. Each
bus had its own pipeline (772 cells and three multipliers) and its own issue
mux, settings LUT RAM and write path (535 cells). A bus needed its own pipeline
only because of the `T_dac = 9` rule, which makes the codes of all twelve
channels final within 7 cycles of `out_done`. The codes of a whole step can
wait longer, since the gate-to-DAC budget of 180 cycles had 17.5 cycles to
spare.

## Fix

- `kh_dac_codes` (new) holds what the four buses held: the issue choice, one
  settings LUT RAM of 16 entries read at the issued channel, `kh_dac_arith`
  (unchanged), the stage tags, and every channel's code with its ready flag.
  The channel to issue is chosen a cycle ahead in the fixed order 0, 3, 6, 9,
  1, 4, 7, 10, 2, 5, 8, 11, so the first channel of every bus enters first.
- `kh_dac_bus` keeps only the write grant in channel order, the output
  registers and the held data, 133 cells a bus.
- A fault at `step_done` can now come while a bus still owes codes of the same
  step (the forced converter has `step_done` 10 cycles after `out_done`). The
  old rule, in which the latest event replaces a pending write, would write the
  safe code in place of the step's code. A copy of the unit testbench with the
  fault 10 cycles after `out_done` and all channels on one core failed with
  7,050 errors at 32a1ec7. The bus now keeps such a safe write apart. It waits
  behind the channel's own code and takes only cycles that the `out_done`
  writes leave free (1451ba4), so the same copy passes on seeds 1, 2, 3 and 5.
  A first version that queued it behind the channel's code but in channel
  order failed the same copy with writes at 18.5 cycles.
- The first shared version routed at 85.8 to 90.6 MHz at two streams, with
  the issue choice worst on two seeds. The path ran from a capture's hit
  register through the bus grant, the channel's hold flag and a 12-place
  priority chain, 14 LUT levels. A late operand (captured after its core's
  `out_done`) now becomes eligible the cycle after its channel's write instead
  of in the same cycle, which takes the grant out of the issue choice, and the
  priority is flat (0a13771). Its code is due only at the next `out_done`, and
  every code and count of the unit testbench is unchanged.

A variant with the issue mux packed into kept LUT4 groups of three capture
registers and the issue bit took the mux from five LUT levels to four. It gave
91.1, 89.2, 94.2 and 89.8 MHz at two streams, no better, because the issue
register then drives 52 LUTs spread over the channels, and it was not kept.

## Results

`make dac-area` and `make dac-ooc` (`nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --freq 125 --placer static`, seeds 1 to 4), before
at ce5de27 from an export of that commit, after at 0a13771. Logic cells count
a LUT4 as one, a CCU2C as two and a `TRELLIS_DPR16X4` as six.

| Figure | STREAMS 2, before | STREAMS 2, after | STREAMS 5, before | STREAMS 5, after |
|---|---|---|---|---|
| LUT4 | 6,180 | 4,325 | 8,647 | 6,784 |
| CCU2C | 403 | 181 | 520 | 298 |
| TRELLIS_DPR16X4 | 141 | 51 | 141 | 51 |
| TRELLIS_FF | 6,332 | 4,495 | 9,797 | 7,960 |
| MULT18X18D | 12 | 3 | 12 | 3 |
| DP16KD | 6 | 6 | 12 | 12 |
| logic cells | 7,832 | 4,993 | 10,533 | 7,686 |
| MHz, seeds 1 to 4 | 107.42, 108.31, 106.22, 109.76 | 90.50, 95.20, 90.46, 93.88 | 94.98, 93.43, 93.07, 89.45 | 84.52, 78.32, 81.32, 83.63 |

| Unit, STREAMS 2 | Count before | Cells each before | Count after | Cells each after |
|---|---|---|---|---|
| code pipeline `kh_dac_arith` | 4 | 772 | 1 | 774 |
| issue, settings, tags, codes (`kh_dac_codes`) | | | 1 | 1,112 |
| bus (before with its issue and settings) | 4 | 535 | 4 | 133 |
| trips | 1 | 833 | 1 | 809 |

The channel captures, channel events, tap, offset placement and registers are
unchanged. At five streams `kh_dac_codes` takes 2,054 cells, most of them the
issue mux of 180 capture registers a bit.

No run meets the 125 MHz bar, before or after. At two streams two seeds of
four now run below the solver's 93.75 MHz. On seeds 1, 3 and 4 the worst path
runs from a channel's capture register through the issue mux into the product
multiplier, five LUT levels where each bus had three:

```
Info:   clk-to-q  0.40  0.40 Source g_channel[4].channel_unit.pick.operand_TRELLIS_FF_Q_83.Q
Info:      logic  3.07  9.72 Source codes.arith.y_MULT18X18D_A9.P11
Info: 4.36 ns logic, 6.29 ns routing
ERROR: Max frequency for clock 'clk': 93.88 MHz (FAIL at 125.00 MHz)
```

Before, the same path took 9.31 ns (4.00 ns logic, 5.31 ns routing). On seed
2 the worst path is stage 4 of the pipeline into a channel's code register.

The whole design, `make pack-check`, before at ce5de27 and after at 0a13771:

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB | 67,835 (81 %) | 65,057 (77 %) |
| TRELLIS_FF | 44,079 | 42,230 |
| TRELLIS_RAMW | 1,304 | 1,214 |
| MULT18X18D | 153 of 156 | 144 of 156 |
| DP16KD | 193 of 208 | 193 of 208 |

## Latency

With all twelve channels on one core and their signals in the last cycle
before `out_done`, channel 11 enters the pipeline in cycle 12 and its write
edge is 17.5 cycles after `out_done`. A copy of the unit testbench that puts
every channel on core 0 with five signals among them reaches it on every seed:

```
dac_tb: 3000 steps, 31854 codes compared with the model (14191 zero, 11752 inside, 4501 full scale, 735 ties), 31854 pad strobes, 1943730 trip checks
dac_tb: out_done to the last write edge of a bus 17.5 cycles (T_dac 18), 17.5 with a signal presented in the out_done cycle (68 such steps, 2006 late steps)
dac_tb: PASS (4411359 checks, 0 errors)
```

The same copy with `+tdac=17` fails (529 errors, channel 11 late). At two
streams a core cannot present all of them in one cycle, and the copy reaches
16.5. The committed testbench, whose channels pick random cores, reaches 15.5
at both stream counts, and its check that the worst edge equals `T_dac - 0.5`
fails at `+tdac=18`.

The top-level `phase` test (`make test-tb-top-link`) gives the worst gate
edge to a DAC write as 165.5, 166.5 and 168.5 cycles on cores 0 to 2, against
162.5 before and the limit of 180. The bound with `T_dac` 18 is 171.5.

## Tests

At 0a13771 `make test TBU_DAC_TDAC=18` passes 28 targets and fails one besides
the two known failures: `test-tb-units`, whose `tbu-dac` and `tbu-dac-s2`
compare every code with the model without error but miss the worst-edge check
above. `test-tb-sched` now checks `out_done` against 66 cycles (87 - 18 - 4 +
1) and passes. `pack-check`, `test-tb-netlist-sched`, `test-tb-top-link`,
`test-tb-top-resets`, `test-tb-top-resume`, `test-tb-xcheck`, `test-top-lint`
and `test-host` pass. Seeds 1 to 3 of 6,000 steps of `tbu-dac` and
`tbu-dac-s2` pass every code, order and due check.

The six DAC plants of `mk/tb_units.mk` fail the testbench with their symptoms
when it runs with `+tdac=18`. The `dac_ready` line moved to `kh_dac_codes.sv`,
and the plant follows it. With the bus order broken, the testbench now reports
the order (`written after channel`) where it reported the late write, so that
is the plant's symptom. `tbu-plant-dac_written` fails with the testbench's
default `T_dac` of 9, because late writes fill the printed errors.

## Failed or not checked

- The unit testbench in CI does not reach `T_dac - 0.5` and fails its
  worst-edge check, and it has no fault at `step_done` close to `out_done`.
  Both cases were run only on uncommitted copies.
- Out of context the block is below 93.75 MHz on two seeds of four at two
  streams, and on all four at five. Closing it would take a register in front of the multiplier, one
  cycle more of `T_dac`, or the channels' captures placed near the pipeline.
  Neither was tried here, and the whole design was not placed or routed.
- The bound of 17 cycles assumes no `SELECT`, `GAIN` or `OFFSET` write in those
  cycles, and each such write can add one. No test writes settings in that
  window.

## Commands

```
make dac-area && make -j8 dac-ooc           # before: in an export of ce5de27 with BUILD outside it
make pack-check
make test TBU_DAC_TDAC=18
make sched-table                            # admission figures of the core and compiler pages
make tbu-plant-dac_ties tbu-plant-dac_order tbu-plant-trip_equal tbu-plant-dac_cut tbu-plant-dac_ready tbu-plant-dac_written
build/tb_units/plant/<plant>/obj/Vdac_wrap +tdac=18
build/tb_units/dac/Vdac_wrap +tdac=18 +seed=1 +steps=6000
```

## Timing

With the shared pipeline the block routed out of context at 90.5 to 95.2 MHz at
two streams, below the 106 MHz it had before. The worst path on every seed ran
from a channel's capture register through the issue mux into the product
multiplier. Each channel kept one 26-bit capture register per stream, six at
two streams, so the mux ORed 72 registers a bit (180 at five streams).

We changed the capture in three steps, each with the codes, the issue order and
the write cycles at the ports unchanged:

1. Each channel keeps a single operand register, loaded at capture through a
   one-hot select of the streams that hit (7b887bf). The issue mux then ORs 12
   registers a bit in three LUT levels. The select costs LUTs where the
   per-stream registers cost flip-flops.
2. Each channel also keeps an issue copy of its operand, loaded with the issue
   choice and clear in every other cycle, so the mux is an OR of 12 copies in two
   levels (18ab22f). The issue choice now reaches the copies in the same cycle,
   so `capturing` has its own register beside the hits instead of being an OR of
   them, which takes two LUT levels off the choice. The choice gates the copy's
   data. A first version cleared the copy through the flip-flops' synchronous
   reset and still took `capturing` as an OR of the hits. It routed at 96.44,
   105.56, 99.02 and 92.90 MHz, with the choice late at the reset input. With
   the `capturing` register the same clear gave 111.91, 105.44, 108.24 and
   111.16 MHz, still limited by an inverter that yosys puts between the choice
   and the reset input, because the reset is active high. Both ran on
   uncommitted copies.
3. The copy loads through two strobes a channel, issue with a capture and issue
   without one (70394a0). A bit then takes one LUT4, and the operand register
   keeps its clock enable, which yosys had folded into a LUT mux that step 2
   shared with the copy.

After step 1 the worst path was still the mux into the multiplier, now with
three levels, and most of its delay was routing (seed 3 at two streams):

```
Info:   clk-to-q  0.40  0.40 Source g_channel[4].channel_unit.capturing_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.Q
Info:    routing  2.33  5.68 Net codes.issue_operand[6] (74,35) -> (62,58)
Info:      logic  3.07  8.74 Source codes.arith.y_MULT18X18D_A9.P29
Info: 4.00 ns logic, 5.70 ns routing
ERROR: Max frequency for clock 'clk': 103.07 MHz (FAIL at 125.00 MHz)
```

After step 3 the worst path at two streams is stage 4 of `kh_dac_arith` into
the channels' code registers on seeds 1, 3 and 4 (8.7 to 9.3 ns, 5.7 to 6.5 ns
of it routing), and the issue choice into an issue copy on seed 2 (9.4 ns,
7.4 ns routing). At five streams the same stage 4 path is worst on seeds 1 and
4, the mux into the multiplier on seed 2 and the issue choice on seed 3.

### Results

`make dac-area` and `make dac-ooc`, before at 28dadbb from an export of that
commit, after each step in a checkout of the named commit.

| Figure | 28dadbb | 7b887bf | 18ab22f | 70394a0 |
|---|---|---|---|---|
| LUT4, STREAMS 2 | 4,325 | 4,979 | 5,666 | 5,342 |
| TRELLIS_FF, STREAMS 2 | 4,495 | 2,935 | 3,259 | 3,259 |
| logic cells, STREAMS 2 | 4,993 | 5,647 | 6,334 | 6,010 |
| MHz, STREAMS 2, seeds 1 to 4 | 90.50, 95.20, 90.46, 93.88 | 104.18, 106.28, 103.07, 108.37 | 109.63, 106.00, 108.06, 105.89 | 111.23, 106.35, 114.67, 107.22 |
| LUT4, STREAMS 5 | 6,784 | 8,438 | 8,788 | 8,416 |
| TRELLIS_FF, STREAMS 5 | 7,960 | 3,592 | 3,916 | 3,916 |
| logic cells, STREAMS 5 | 7,686 | 9,340 | 9,690 | 9,318 |
| MHz, STREAMS 5, seeds 1 to 4 | 84.52, 78.32, 81.74, 83.63 | 94.69, 91.98, 92.95, 98.46 | 109.52, 97.38, 109.08, 99.99 | 103.90, 103.95, 109.78, 109.05 |

CCU2C (181 and 298), TRELLIS_DPR16X4 (51), MULT18X18D (3) and DP16KD (6 and 12)
do not change. At two streams the channel's capture grows from 45 to 177 LUT4
and `kh_dac_codes` falls from 1,112 to 484 cells, so the block is 1,017 cells
larger and has 1,236 flip-flops fewer. At five streams it is 1,632 cells larger
and has 4,044 flip-flops fewer. Seed 3 at five streams gave 81.74 MHz at
28dadbb here against 81.32 in the table above.

Two more variants of step 1 were also routed at two streams on uncommitted copies
and not kept. A copy of the issue register without reset, used only by the
mux, gave 101.85, 103.44, 104.18 and 100.94 MHz. The AND with the issue bit
inside each channel, behind its own copy of that bit, gave 106.60, 109.69,
95.47 and 101.16 MHz.

### Tests

At 7b887bf, 18ab22f and 70394a0 `make tbu-dac tbu-dac-s2` write logs that are
byte for byte those of 28dadbb, so every code, count, order and write cycle of
the directed and random cases is unchanged. The six DAC plants are caught at
each commit, and `make test-tb-top-link` passes with the worst gate edges
unchanged at 165.5, 166.5 and 168.5 cycles. `make test-tb-units` passes at
7b887bf and at 70394a0 and was not run at 18ab22f. At 70394a0
`make test-tb-xcheck` and `make test-top-lint` pass as well.

### Failed or not checked

- No run reaches 125 MHz. At two streams every seed now passes 106 MHz, the
  lowest at 106.35. At five streams two seeds stay below 106 (103.90 and
  103.95).
- The whole design was not synthesized, placed or routed at these commits, and
  `make pack-check` was not run. Its TRELLIS_COMB grows by about the block's
  1,017 cells at two streams.
- The register for `capturing` puts an OR of the hit compares on the streams'
  long wires in front of its flip-flop. Out of context those inputs are not
  timed, so the cost in the placed design is unknown.
