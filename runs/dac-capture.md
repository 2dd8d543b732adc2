# dac-capture: the channels' capture through one stream history

The whole design packs into 82 % of the logic cells and does not route
(`runs/top-full-5.md`). At two result streams a core the DAC block took 6,013
logic cells in `make dac-area` at c7082e4, and the twelve channel captures
(`kh_signal_select`, 177 cells each) were 2,124 of them. The captures now keep
only where their signal's value went, and one stream history in LUT RAM holds
the values. The block falls to 5,048 cells at two streams and from 9,310 to
7,163 at five. Every code, write cycle and pad strobe of the unit testbench is
unchanged, but the block is slower out of context, below the figures before
on two seeds of four at two streams and on all four at five. That misses a
condition of the change and is open.

## Cause

Each channel compared the stream indices, selected its operand from the six
streams through a one-hot AND-OR of their 26-bit values and kept an issue copy
of it, so that the pipeline's operand was an OR of twelve copies. The select
and the copy were paid twelve times although the pipeline takes one operand a
cycle.

## Fix

- `kh_signal_select` keeps the index compares, `capturing`, and the stream and
  history slot of the last hit (41 cells at two streams).
- `kh_dac_history` (new) keeps every stream value of the last 15 cycles in one
  LUT RAM a stream, written in a ring of slots 0 to 14. Slot 15 is never
  written and reads as zero, so a RAM that is not read is addressed there and
  the read is an OR of the RAM outputs. A second LUT RAM keeps each channel's
  last operand for the issues after a settings write or the control reset.
- `kh_dac_codes` reads the history every cycle in which a value is still only
  there: for the channel that issues, or otherwise for the first waiting
  channel in the issue order, whose value moves to the kept store early. The
  issue choice, the order, the late-operand hold and the ready flags are as
  before.

A slot is written again 15 cycles after its value, and a value is read by cycle
12 of its capture (system page, DAC buses). The case that needs the early move
is a late operand. Captured in the cycle after `out_done` and held until its
channel has written, it would otherwise wait for an issue up to cycle 27. A
copy of the unit testbench with such a case (channel 11 on a signal of core 0
presented in the cycle after its `out_done`, channels 9 and 10 ahead of it on
bus 3, channels 0 to 8 on core 1 with its `out_done` six cycles later, eight
GAIN writes of channel 0 during the burst and stream 0 of core 0 busy with
another index for 38 cycles) fails at 2707e61 with the early move taken out,
because the value is read 17 cycles after its capture, when its slot has been
written again:

```
  ERROR: channel 11: code 16383, expected 11488 (out_done, cycle 278822)
  ERROR: channel 11: code 10944, expected 16115 (out_done, cycle 278904)
```

With the move it writes every code of the model, and its oldest read is 12
cycles after the capture. The same copy also reports a write edge of 33.5
cycles after `out_done`, because eight settings writes in the burst delay the
writes. The block before the change gives exactly the same writes.

The pipeline's operand joins the RAM outputs (in groups of four), the gate that
keeps a moved value out of it, and the kept store in one more LUT level. The
kept store's write data is gated with its write enable, because yosys otherwise
shares the OR of the groups with the operand and puts the operand one level
deeper. Without a capture, a channel's eligibility is registered from the next
cycle's values, with its core's `out_done` from the block's input and the next
`SELECT`, which takes two LUT levels off the issue choice.

## Results

`make dac-area` and `make dac-ooc` (`nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --freq 125 --placer static`, seeds 1 to 4), before
at c7082e4 from an export of that commit, after at 2707e61 and again at
1141392, which only renames signals and gives the same figures. Logic cells count a
LUT4 as one, a CCU2C as two and a `TRELLIS_DPR16X4` as six.

| Figure | STREAMS 2, before | STREAMS 2, after | STREAMS 5, before | STREAMS 5, after |
|---|---|---|---|---|
| LUT4 | 5,345 | 4,086 | 8,408 | 5,589 |
| CCU2C | 181 | 181 | 298 | 298 |
| TRELLIS_DPR16X4 | 51 | 100 | 51 | 163 |
| TRELLIS_FF | 3,265 | 2,767 | 3,922 | 3,460 |
| MULT18X18D | 3 | 3 | 3 | 3 |
| DP16KD | 6 | 6 | 12 | 12 |
| logic cells | 6,013 | 5,048 | 9,310 | 7,163 |
| TRELLIS_COMB after packing | 5,879 | 5,019 | 9,518 | 7,212 |
| MHz, seeds 1 to 4 | 114.90, 109.04, 112.57, 108.32 | 104.34, 111.66, 111.62, 105.30 | 107.49, 108.80, 107.14, 101.68 | 91.11, 91.40, 97.38, 94.87 |

| Unit, STREAMS 2 | Count | Cells each before | Cells each after |
|---|---|---|---|
| channel capture `kh_signal_select` | 12 | 177 | 41 |
| channel events `kh_dac_channel` | 12 | 25 | 24 |
| stream history and kept store `kh_dac_history` | 1 | | 412 |
| issue, settings, tags, codes `kh_dac_codes` | 1 | 484 | 719 |
| code pipeline `kh_dac_arith` | 1 | 777 | 776 |
| bus `kh_dac_bus` | 4 | 133 | 133 |
| trips `kh_trip` | 1 | 856 | 832 |
| result tap and rounding | 1 | 216 | 216 |
| offset grid `kh_dac_grid` | 1 | 221 | 221 |
| registers and read-back (block's own) | 1 | 503 | 560 |

At five streams a capture takes 87 cells (379 before) and the history 877. The
history is 49 LUT RAM cells at two streams (42 for the six streams, 7 for the
kept store) and 112 at five. `kh_dac_codes` grows by 235 cells, since the OR of
twelve issue copies went and the picks of the issue and of the early move came
in, and the block's own logic by 57 for the registered eligibility. The trips'
source is unchanged, and their 24 cells fewer come from synthesis.

Out of context at two streams the worst path is the history read into the
product multiplier on seed 1 (9.58 ns), the pipeline's stage 4 into a bus on
seeds 2 and 4 (8.96 and 9.50 ns, worst before on seeds 1 and 3) and a
channel's slot through the pick into the history address on seed 3 (8.96 ns).
The history read has one LUT level more than the issue copies had, since the
LUT RAM's read sits where the copies' registers were (net names shortened):

```
Info:   clk-to-q  0.40  0.40 Source codes.history.take_channel_..._TRELLIS_FF_Q.Q
Info:    routing  1.05  1.45 Net ...[3] (50,43) -> (49,44)
Info:      logic  0.18  1.63 Source codes.history.g_stream[1].history.0.4$DPRAM_COMB0.F
Info:    routing  1.06  2.69 Net codes.history.g_stream[1].history.0.4_DO[3] (49,44) -> (50,48)
Info:      logic  0.18  2.87 Source codes.history.group_LUT4_Z_7.F
Info:    routing  0.79  3.66 Net codes.history.group[16] (50,48) -> (60,48)
Info:      logic  0.18  3.84 Source codes.arith.y_LUT4_Z_11.F
Info:    routing  1.77  5.62 Net codes.issued[16] (60,48) -> (69,58)
Info:      logic  3.07  8.68 Source codes.arith.y_MULT18X18D_A9.P33
ERROR: Max frequency for clock 'clk': 104.34 MHz (FAIL at 125.00 MHz)
```

At five streams the operand needs a third LUT level behind the RAM, for 16 RAM
outputs and the gate, and the same path is worst on three seeds (10.3 to
11.0 ns). On seed 4 it runs on through the exponent sum into `product_above`
(10.5 ns).

The whole design, `make pack-check`, before at c7082e4 from the export and
after at 2707e61:

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB | 69,321 (82 %) | 68,306 (81 %) |
| TRELLIS_FF | 36,141 | 35,643 |
| TRELLIS_RAMW | 1,214 | 1,263 |
| MULT18X18D | 144 of 156 | 144 of 156 |
| DP16KD | 193 of 208 | 193 of 208 |

## Steps

The variants below were synthesized and routed out of context, each at both
stream counts, on the way to 2707e61. All pass the unit testbench with the
logs of c7082e4.

| Commit | Change | cells, STREAMS 2 | MHz, STREAMS 2 | MHz, STREAMS 5 |
|---|---|---|---|---|
| 7cce803 | one wide history RAM, a one-hot stream select behind it, the move's pick from the eligible values | 4,955 | 94.81, 85.67, 93.47, 89.94 | 85.22, 79.42, 80.59, 80.48 |
| 0be5863 | one RAM a stream with the zero slot, two-way pick trees | 5,058 | 99.14, 101.04, 95.99, 96.65 | 88.05, 91.45, 90.24, 84.77 |
| 09d73b9 | one pick for the issue and its operand's source | 5,016 | 98.08, 97.05, 98.37, 101.63 | 85.07, 86.36, 88.57, 84.14 |
| f386c60 | operand joined in one level, kept write data gated | 4,978 | 101.85, 104.58, 104.61, 106.09 | 94.11, 92.02, 91.12, 93.77 |
| 2707e61 | eligibility registered | 5,048 | 104.34, 111.66, 111.62, 105.30 | 91.11, 91.40, 97.38, 94.87 |

At 7cce803 the issue choice ran through 13 LUT levels to the history address
(eligibility, the move's pick, the slot select). Gating each stream RAM's
address instead of selecting behind the RAM and a pick tree shortened it. A
first version of the join left yosys free to build the operand from the kept
store's write data, three LUT levels behind the RAM at two streams. Keeping the
groups as wires alone did not change that.

## Tests

At 2707e61 `make tbu-dac tbu-dac-s2` write logs that are byte for byte those
of c7082e4, and `make test-tb-units`, `make test-tb-top-link`, `make
test-top-lint` and `make pack-check` pass. The top-level `phase` test gives the
worst gate edge to a DAC write as 165.5, 166.5 and 168.5 cycles on cores 0 to
2, as at c7082e4. A copy of the testbench's bench top with the block of c7082e4
beside the new one, compared at every cycle (data, write strobes, trips, bus
acknowledge and read data, safe codes), found no difference in the 279,287
cycles of either stream count, nor in the stress copy above. That harness and
the stress copy were not committed. The six DAC plants (`make
tbu-plant-dac_ties tbu-plant-dac_order tbu-plant-trip_equal tbu-plant-dac_cut
tbu-plant-dac_ready tbu-plant-dac_written`) are caught with their symptoms, the
`dac_ready` line unchanged. At a4baa6e `make test` passes 29 targets in 12
minutes 36 seconds, and the two listed known failures (`test-arith-latency`,
`test-tb-top-steps`) fail as listed.

## Failed or not checked

- Out of context the block is slower than before: at two streams seeds 1 and 4
  lose 10.6 and 3.0 MHz and seeds 2 and 3 gain 2.6 and lose 1.0, and at five
  streams every seed loses 7 to 17 MHz. The history read puts the LUT RAM in
  front of the two levels that the issue copies had, and at five streams the
  operand needs a third level. No run reaches 125 MHz, before or after.
- The committed unit testbench never keeps a value past cycle 13 of its
  capture even without the early move, and it passes at 2707e61 with the move
  taken out. Only the uncommitted stress copy catches a missing move, so no
  plant covers it.
- The whole design was not placed or routed.

## Late operand test

The unit testbench now ends its directed cases with the late operand that the
early move exists for (verification page, DAC block). Channel 11 selects a
signal of core 0 presented in the cycle after its `out_done`, channels 0 to 10
get values of cores 1 and 2 from that cycle on with their `out_done` 5 and 6
cycles later, six `GAIN` writes go out back to back from the cycle after core
0's `out_done`, and stream 0 of core 0 carries other values from the next
cycle on. The value is thus read 12 cycles after its capture, the system
page's limit. A `$display` probe in a scratch copy of `kh_dac_codes` (not
committed) showed the early move of channel 11 in cycle 11 after the capture,
and so the read in cycle 12, in all four rounds at both stream counts. The due
bound of the testbench now moves one cycle later for every `SELECT`, `GAIN` or
`OFFSET` write that reaches the block while writes of an `out_done` are owed,
as the same section allows, in place of one cycle for the directed `GAIN`
case alone. No check was switched off.

The new plant `dac_early_move` (`take = issue_history ? issue_next : '0;`)
reads the value only when channel 11 issues, 16 cycles after the capture, and
is caught by the new check alone:

```
  ERROR: late operand: channel 11 wrote 0 at out_done 1, expected 9900 of the value presented after the out_done before
dac_tb: FAIL (4421777 checks, 8 errors)
tbu-plant-dac_early_move: caught
```

At 4e7fe44:

| Run | Real RTL | `dac_early_move` copy |
|---|---|---|
| `make tbu-dac`, `make tbu-dac-s2` | PASS | |
| seeds 1 to 3 (`+seed=`), STREAMS 5 and 2 | PASS, all six | FAIL, all six, 8 errors each, every one on channel 11's code |
| `make tbu-plant` | 13 of 13 caught | |
| `make test-tb-units` | pass, 21 s with the builds | |
| run time of the built testbench, STREAMS 5 and 2 | 0.9 s and 0.7 s before (df04889) and after | |

In a scratch copy of the testbench with the write count as a knob, the plant
copy passes with three `GAIN` writes a round at the default seed and fails
with 4 to 8 and with 10 at the default seed and seeds 1 to 3. Without the
other values on stream 0 it passes, because a slot written again with the
same value hides the late read. Apart from the totals, the random steps and
the earlier directed cases give the same log lines as before. With the
real RTL the last writes of cores 1 and 2 reach the pads 17 and 14 cycles
after their `out_done`, inside the bound without the allowance for the
settings writes. The testbench does not give a settings write landing late
on a channel that still owes a write, where the page's one cycle is not
derived. `make test` was not run.
