# system-rework: a shorter DAC path

The DAC path took T_dac = 17 cycles from a core's `out_done` to the write
edge of the third channel of a bus, against a target of at most 9, and the
DAC channels, buses, trips and result selection synthesized to 14,537 LUT4
against a target of at most 4,000. This run record covers the rework of
`rtl/system` (kh_dac_*, kh_result_tap, kh_signal_select, kh_trip). T_dac is
now 9. The area target is missed, and the block is larger than before.

## Cause

Every code was computed after `out_done`. The out_done strobe crossed the
device through the tap register, waited two more cycles to line up with the
selectors' registered hits and their merge, entered a pending register and an
issue register, and then ran through a seven-stage code pipeline (product,
alignment, add, leading one, normalization, 18-bit rounding, integer
conversion). The three channels of a bus then went out one per cycle, so the
third one was in the I/O register 16 cycles after `out_done`.

## Fix

Codes are now computed as the operands arrive, and `out_done` only starts the
writes of finished codes. Three changes make this fit in 9 cycles.

- The selectors compare the stream index as it leaves the core and register
  the hits beside the tap register, and the tap takes the round-up decision of
  `RNE18` there too. The capture of a rounded operand (the carry of the
  rounding, then a merge by registered one-hot hits) happens in the cycle after
  the tap, as before, with no extra stage. The trips capture a cycle later
  from their own registered copy of the streams.
- The code pipeline has four stages instead of seven. Both terms are placed
  on a fixed grid around the integer part (2^-45 to 2^17) instead of being
  aligned to each other and normalized, and the two roundings (18 bits, then
  to an integer) fold into one tie test whose width follows the leading bit.
  When the exponents are within two of each other, the terms can cancel from
  above the grid, so the window sum is also formed and only decides the sign
  and saturation. The offset is kept on the grid beside its register.
- Each bus picks the channel to issue one cycle ahead, while the operand is
  captured, so the pipeline starts from registers. A write waits only while
  its own channel has an earlier operand still in the first three stages.

The worst case is three signals of one bus presented in the cycle before
`out_done`. Their codes are final in cycles 5, 6 and 7 and the writes are in
the I/O registers in cycles 6, 7 and 8, so the third edge is 8.5 cycles after
`out_done`. A bus has three channels, so at most three operands wait for its
pipeline, and the bound holds whatever the other cores present, though a
write can then come one or two cycles after the slot in that table. The
system page gives the timing table and the rules.

## Results

The figures after the rework are from commit a4d762b. Later commits change
only comments, documents and the testbench.

| Figure | Before (c88aafe) | After |
|---|---|---|
| T_dac, `out_done` to the third write edge | 17 (16.5) | 9 (8.5) |
| first channel of a bus in the I/O register | 14 | 6 |
| code pipeline stages | 7 | 4 |
| LUT4 (kh_dac_block, `synth_ecp5 -nowidelut`) | 14,537 | 15,802 |
| CCU2C | 975 | 862 |
| TRELLIS_DPR16X4 | 0 | 38 |
| TRELLIS_FF | 6,738 | 6,447 |
| MULT18X18D | 4 | 4 |
| bus with its pipeline, out of context, routed | | 109.94 MHz |
| whole block, out of context, routed, `--placer static` | 92.11 MHz | 96.96, 96.29, 98.19 MHz |
| whole block, out of context, routed, heap placer | 92.53 MHz | 83.88 and 84.94 MHz |

```
dac_tb: out_done to the last write edge of a bus 8.5 cycles (T_dac 9), 8.5 with a signal presented in the out_done cycle (64 such steps, 1945 late steps)
dac_tb: PASS (2447418 checks, 0 errors)
arith_tb: 25000000 vectors (9446675 zero, 11670263 inside, 3883062 full scale)
arith_tb: PASS (25000001 checks, 0 errors)
```

The unit testbench now reads back every setting of every channel and trip,
reads zero from all of them before the first write and after a configuration
reset, and reads the offsets back after a control reset alone. It presents,
in one step in four, every `y` and `w` of a
core as late as its streams allow, so three signals of a bus often come in the
last cycle before `out_done`, and in about one step in a hundred one of them
in the `out_done` cycle itself. It checks that every write of an `out_done`
is in the I/O register between 6 and 8 cycles after it, in channel order, and
that the worst write edge is exactly 8.5 cycles after `out_done`, so a run
with `+tdac=8` or `+tdac=10` fails. Four seeds of 20,000 steps each passed
as well (`+seed=1` to `4 +steps=20000`, about 210,000 codes each), with the
same worst edge and 9.5 cycles when a signal came in the `out_done` cycle. Once in every hundred steps it also
writes a gain early in a running step, which must apply at that step's
`out_done`.

The code pipeline has its own testbench (`tbu-dac-arith`), 2 million operand
triples in CI against `kh_dac_code_ref`, with ties of both roundings,
cancellation from any height, zero terms and extreme exponents. Two
constructed kinds exercise the window cut: a product whose mantissa is
258,513 x 132,913 = 2^35 + 1 lies across the window bottom of an offset
n + 1/2, and a product n + 1/2 + 2^(L-18) (a tie boundary, built as
(V / 1.5) x 1.5) meets an offset below the window. Both cut masks were first
removed without any failure, and these two kinds were added so that each
removal fails. Four seeds of 25 million vectors each passed on the final
pipeline.

## Timing

All timing figures are out of context (`nextpnr-ecp5 --out-of-context --freq
93.75`, no pins), seed 1 unless noted. With `--placer static`, the placer of
the flow's full runs, the reworked block routes at 96.96 MHz in 262 s, where
the old block reached 92.11 MHz, and at 96.29 and 98.19 MHz with seeds 2 and
3. Its worst path with seed 1 is the code stage of the pipeline, 10.31 ns of
which 7.93 ns is routing:

```
Info: Max frequency for clock 'clk': 96.96 MHz (PASS at 93.75 MHz)
Info:   clk-to-q  0.40  0.40 Source g_bus[3].bus_unit.arith.grid_sum_TRELLIS_FF_Q_42.Q
```

With the default heap placer the block fails, at 83.88 MHz (seed 1) and
84.94 MHz (seed 2), against 92.53 MHz for the old block. The heap placement
is congested around the result tap, whose 15 operands of 26 bits fan out to
12 channel captures, and every failing path there is mostly routing: the
issue mux into the multiplier (11.77 ns, 7.95 ns of routing) in an earlier
netlist, the code stage (12.0 ns, 9.63 ns of routing) in another. One bus
with its pipeline and registered inputs routes at 109.94 MHz on its own,
with stage 2 (the larger term and the cut mask into the offset term, 9.10 ns)
as its worst path. Before the round-up decision moved in front of the tap
register, the capture from the tap was the worst path of the block at
12.52 ns (79.87 MHz, heap placer).

## Area

The area target is not met. Low latency and a small selection pull in
opposite directions here: three signals of a bus can arrive in the same
cycle, so each DAC channel must capture its own operand in the cycle after
the tap, and a capture of one 26-bit operand among 15 streams costs about
290 LUT4 even with registered one-hot hits (372 LUT4 with its compares). The
12 channel captures alone take about 4,500 LUT4, and the four code pipelines
another 4,600 (1,156 LUT4 and 113 carry cells each, of which about 380 are
the product's shift onto the grid). The per-unit figures:

| Unit | Count | LUT4 each | CCU2C each |
|---|---|---|---|
| signal capture (channels and trips) | 20 | 372 | 0 |
| code pipeline | 4 | 1,156 | 113 |
| bus control and write path | 4 | 435 | 0 |
| registers and read-back (and 38 `TRELLIS_DPR16X4`) | 1 | 578 | 0 |
| `RNE18` at the tap | 15 | 10 | 13 |
| trip comparator | 8 | 87 | 26 |
| offset on the grid at a register write | 1 | 274 | 7 |

The register read-back now comes from LUT RAM copies of the settings, with a
written flag per register for the configuration reset, which took the
block's own logic from 1,592 to 578 LUT4 and 38 `TRELLIS_DPR16X4` (a packed
`TRELLIS_DPR16X4` takes about 6 logic cells and a RAM write port, measured
with `nextpnr-ecp5 --pack-only` on a 16 x 26 memory). One more reduction was
worked out and not built. The trips do not need a short latency, so a
16-deep history of every stream in LUT RAM, read back one trip per cycle,
could replace their eight captures (about 1,100 LUT4 less after counting 105
more `TRELLIS_DPR16X4`), but it lengthens the trip latency by up to eight
cycles, past the cycle at which the unit testbench checks the trips. It would
not bring the block near 4,000 either.

## Commands

```
make tbu-dac tbu-dac-arith          # unit testbenches
make tbu-plant                      # planted faults, dac_cut and dac_ready added
make test-tb-units test-tb-top-link test-tb-xcheck test-top-lint
yosys -p "read_slang --top kh_dac_block rtl/system/kh_dac_*.sv rtl/system/kh_rne18.sv \
  rtl/system/kh_result_tap.sv rtl/system/kh_signal_select.sv rtl/system/kh_trip.sv; \
  synth_ecp5 -nowidelut -top kh_dac_block; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 93.75 --seed 1 --json ...
```

The before figures come from the same commands on the files of c88aafe.

## Not run

The top-level tests that need a core to finish its step in 90 cycles
(`test-tb-top-steps`) fail on the core overrun, as listed, and with the same
errors as before the rework: load 14, phase 78, fault 788, clock_stop 12 and
resets 4, the same counts from a build with the files of c88aafe. The phase
test cannot measure the gate-to-DAC delay while the cores overrun. No
whole-design synthesis or place and route was run. A control
reset in mid-step, after which the pipeline recomputes every channel from its
kept operand, is not exercised by the unit testbench. The out-of-context
figures place the block without its pins, so the path from the pipeline's
last register through the write mux into the DAC I/O registers is not timed,
nor are the index compares and the round-up decision on the long wire, which
start at the block's ports.
