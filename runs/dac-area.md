# dac-area: logic of the DAC block

The DAC block (`kh_dac_block` with its channels, buses, code pipelines, result
tap and trips) took 17,754 logic cells with five result streams a core, and
12,767 with two. The device leaves it about 5,000 once the third core is in.
This run record covers the rework of the block's structure. The block now
takes 13,921 cells at five streams and 10,146 at two, with `T_dac` still 9,
the register map, the code arithmetic and the trip behaviour unchanged apart
from the trips' latency. The 5,000 cell target is missed by about a factor of
two, and the last section gives the reason.

Logic cells are counted as nextpnr packs them: a LUT4 is one cell, a CCU2C
two and a `TRELLIS_DPR16X4` six. EBRs and multipliers are not logic cells and
are listed apart.

## Cause

We synthesized the block at commit 9cb2841 with its hierarchy kept
(`make dac-area`). At five streams the cells went as follows.

| Unit | Count | Cells each | Cells |
|---|---|---|---|
| signal capture of a DAC channel | 12 | 372 | 4,464 |
| signal capture of a trip | 8 | 372 | 2,976 |
| trip window comparator | 8 | 139 | 1,112 |
| code pipeline | 4 | 1,382 | 5,528 |
| bus control, issue mux and write path | 4 | 435 | 1,740 |
| result tap with `RNE18` | 1 | 540 | 540 |
| channel events | 12 | 25 | 300 |
| offset on the grid at a register write | 1 | 288 | 288 |
| registers and read-back | 1 | 806 | 806 |
| block | | | 17,754 |

A capture is a 15-way select of 26-bit operands behind registered hits, so
the 20 captures were 42 % of the block. In each code pipeline the product's
shift onto the 63-bit grid took 333 LUT4, the window sum 303 LUT4 and 23
carry cells, and the swap that put the positive term first 64 LUT4. Each bus
kept gain, offset and the offset's grid in flip-flops and chose among its
three channels with a 141-bit three-way mux (282 LUT4).

## Fix

- Trips. The eight captures and comparators became one shared selection.
  The tap writes all streams into a 16-deep history in block RAM each cycle,
  each trip notes the stream and slot of its signal's last value, and one
  engine picks a waiting trip per cycle, reads its value, keeps it in LUT RAM
  and compares it with limits held in LUT RAM. The trips went from 4,088
  cells to 1,545 at five streams and from 2,224 to 897 at two.
- Code pipeline. Two spare multipliers place the product on the grid (each
  half of it times `2^(place mod 16)`), leaving three shifter levels in LUTs.
  Each term leaves stage 2 inverted by its own sign, so the grid sum needs no
  swap, and the window sum is signed the same way. 1,382 to 1,116 cells, three
  multipliers a bus instead of one.
- Buses. Gain, offset and grid live in a LUT RAM per bus, read at the issued
  channel. 435 to 405 cells a bus, and 1,380 flip-flops fewer. A setting not
  written since the configuration reset is read with a zero exponent, which
  the pipeline takes as zero.

The channel captures and the tap are unchanged. Every arithmetic change was
run against `kh_dac_code_ref` on 40 million vectors (`tbu-dac-arith`, seeds 1
to 4 and 11 to 14 of 10 million each, all passing) before it was committed.

## Results

| Figure | STREAMS 5, before | STREAMS 5, after | STREAMS 2, before | STREAMS 2, after |
|---|---|---|---|---|
| LUT4 | 15,802 | 11,595 | 11,049 | 8,054 |
| CCU2C | 862 | 668 | 745 | 551 |
| TRELLIS_DPR16X4 | 38 | 165 | 38 | 165 |
| TRELLIS_FF | 6,447 | 4,591 | 5,727 | 3,933 |
| MULT18X18D | 4 | 12 | 4 | 12 |
| DP16KD (EBR) | 0 | 11 | 0 | 5 |
| logic cells | 17,754 | 13,921 | 12,767 | 10,146 |
| MHz, seeds 1 to 4 | 96.96, 96.29, 98.19, 95.44 | 90.88, 93.53, 92.85, 99.99 | 99.89, 100.75, 99.54, 102.23 | 101.14, 98.68, 104.14, 95.91 |
| `T_dac` measured (worst write edge) | 9 (8.5) | 9 (8.5) | not run | 9 (8.5) |

Area figures come from `make dac-area` (hierarchy kept), frequencies from
`make dac-ooc` (`nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 125 --placer static`, seeds 1 to 4, the same
commands on the files of 9cb2841 for the before columns). No run reaches the
125 MHz of the out-of-context bar. The block runs at 93.75 MHz, and the
before and after runs are compared with each other.

After the rework, at five streams:

| Unit | Count | Cells each | Cells |
|---|---|---|---|
| signal capture of a DAC channel | 12 | 372 | 4,464 |
| trips, shared selection and comparator (and 11 EBR) | 1 | 1,545 | 1,545 |
| code pipeline (three multipliers) | 4 | 1,116 | 4,464 |
| bus control and write path, settings in LUT RAM | 4 | 405 | 1,620 |
| result tap with `RNE18` | 1 | 540 | 540 |
| channel events | 12 | 25 | 300 |
| offset on the grid at a register write | 1 | 288 | 288 |
| registers and read-back | 1 | 700 | 700 |
| block | | | 13,921 |

At two streams a channel capture takes 139 cells, the trips 897 and the tap
216.

```
dac_tb: 3000 steps, 31890 codes compared with the model (14825 zero, 11001 inside, 4800 full scale, 1161 ties), 31907 pad strobes, 1945501 trip checks
dac_tb: out_done to the last write edge of a bus 8.5 cycles (T_dac 9), 8.5 with a signal presented in the out_done cycle (64 such steps, 1945 late steps)
dac_tb: PASS (4388555 checks, 0 errors)
```

The unit testbench ran as before, and again at two streams a core
(`tbu-dac-s2`, new in CI), where the worst write edge is also 8.5 cycles
after `out_done` and 9.5 when a signal comes in the `out_done` cycle. Four
seeds of 20,000 steps each passed at both stream counts. Three checks were
added, and each was seen to fail on a bad input. The trips are now checked
in every cycle once their value has had the latency of the shared selection
(8 cycles, one more for each other trip with a value nearby), where they
were checked once a step; `+trip_latency=7` fails with 1,655 errors, and so
does one added trip register. Trips 5 and 6 get limits with a zero exponent,
which catches a zero test left out of either limit. After the configuration
reset an `out_done` must write code 0 on all twelve channels, which catches a
bus that reads its uncleared LUT RAM settings as they are. All six DAC plants
of `mk/tb_units.mk` are caught with their symptoms, and `make
test-tb-top-link` passes its seven tests.

At two streams the block routes as before, its worst path again the code
stage of a pipeline (the grid sum into the tie test). At five streams it is
slower than before in three seeds of four, and those three are below
93.75 MHz. Its worst paths there are the issue mux into the product multiplier and the
settings read into stage 1, where routing takes 7 to 8.6 ns of about 11 ns,
because the placer puts the channel captures and the issue mux far from the
multiplier:

```
Info:   clk-to-q  0.40  0.40 Source g_bus[3].bus_unit.issue_next_TRELLIS_FF_DI.Q
Info: 3.82 ns logic, 7.18 ns routing
ERROR: Max frequency for clock 'clk': 90.88 MHz (FAIL at 125.00 MHz)
```

On the way the trip engine was the worst path four times, and each fix cost
the trips a cycle. Three later attempts on the bus made five streams worse
and were reverted or not kept:

| Change | Worst path | MHz, five streams unless noted |
|---|---|---|
| trips: pick and history read in one cycle | pick, rotating pointer, LUT RAM read | 61.4 (two streams, seed 1) |
| trips: fetch a cycle after the pick | pick into the fetch registers | 87.9 (seed 1) |
| trips: history in block RAM | RAM output, 15-way select | 84.1 to 86.3 (seeds 2 to 4) |
| trips: RAM output registered | pick into the RAM address | 91.6 (seed 2) |
| trips: RAM address from registers (kept) | issue mux into the multiplier | 90.88, 93.53, 92.85, 99.99 |
| bus settings read a cycle ahead into registers | channel choice into the settings RAM | 87.68, 93.17, 89.49, 90.88 |
| the same, zero exponent behind the register | channel choice, issue mux into the multiplier | 92.61, 85.89, 92.30, 80.26 |
| operand also chosen a cycle ahead | capture path into the operand register | 82.81, 82.89, 78.95, 84.45 |
| product placed by LUT shifter, not two multipliers | issue mux into the multiplier, settings read | 87.38, 80.21, 86.66, 82.69 |

The last row was an experiment on copies of the files, which shows that the
two extra multipliers are not what slowed the five-stream block. Closing
timing at five streams needs either the channel captures placed near their
bus's multipliers or an extra pipeline stage in front of the multiplier, which
`T_dac` does not leave room for, and it has to be judged in the whole design,
where the long-wire stage sits in front of these paths.

## Why the target is missed

Two parts of the block are fixed by the `T_dac` rule of the system page and
together already exceed 5,000 cells at two streams. When three signals of
every bus arrive in the last cycle before `out_done`, twelve codes must be
final in cycles 5 to 7, four a cycle, so four code pipelines are needed
whatever else presents values, and a pipeline exact to `kh_dac_code_ref`
takes about 1,100 cells (4,464 for four). The three operands of a bus that
arrive together must each be held until their issue, and a shared memory would
need a read port per bus, so each channel keeps its own capture (1,668 cells
at two streams, 4,464 at five). That is 6,132 cells at two streams before
bus control, trips, tap and registers. Meeting 5,000 would need a code
pipeline of about 600 cells, or a looser `T_dac` rule, and neither was done
here.

## Not run

No whole-design synthesis or place and route was run, so the long-wire
paths from the cores into the tap, the hit compares and the trips' copy of
the stream indices are not timed; out of context they start at the block's
ports. The trip limit RAM giving way to a bus read (a lost compare that is
queued again) is not exercised by the unit testbench, which reads the trip
registers only while no trip value is moving. A control reset in mid-step is
still not exercised, as before.

## Commands

```
make tbu-dac tbu-dac-s2 tbu-dac-arith      # unit testbenches
make tbu-plant-dac_ties tbu-plant-dac_order tbu-plant-trip_equal tbu-plant-dac_cut tbu-plant-dac_ready tbu-plant-dac_written
make test-tb-top-link
make dac-area                               # cells with the hierarchy kept, five and two streams
make -j8 dac-ooc                            # out of context, seeds 1 to 4 at each stream count
build/tb_units/dac/Vdac_wrap +seed=1 +steps=20000
build/tb_units/arith/Varith_wrap +seed=1 +vectors=10000000
```

# dac-area, second rework: cells at two streams

The top level runs the block at two result streams a core, where it took
10,134 logic cells at 799e788 (`make dac-area`, where the record above gives
10,146 for an earlier commit). This rework brings it to 8,062 at 3100546, 20 %
fewer, with `T_dac` still 9 and the ports, register map and code arithmetic
unchanged. The plan's 5,000 is still missed, by about 3,000 cells.

## Cause

At two streams the four code pipelines took 4,440 cells, the channel captures
1,668, the buses 1,620 and the trips 895. Experiments on copies of
`kh_dac_arith` (one part replaced by a constant, the rest synthesized) showed
where a pipeline's cells went: the window sum of close terms, with its two
shifters and 46-bit adder, 297; the cut mask and its use 158; the coarse shift
of the product 165; the tie test 109. yosys maps a relational operator to a
carry chain even against a constant, so the range test of the product's grid
place took 7 carry cells and 5 LUT4, where the same test written out bit by
bit takes 5 LUT4.

A capture spent 104 of its 139 cells on the 6-way AND-OR in front of its
register. That merge, and the 6-way select behind the trips' history RAM, are
a mux in front of a register whose select is known a cycle earlier.

## Fix

About half of the gain comes from one pattern. A mux in front of a register
becomes one register per input, loaded from its input and cleared through the
flip-flops' synchronous reset when the select points elsewhere, and whoever
reads it ORs the registers. The clear and the load enable sit on the
flip-flop's own LSR and CE pins, so the registers cost flip-flops but almost
no LUTs. The whole design uses about half of the device's flip-flops, so the
2,353 more here (about 3 % of the device) cost no logic cells.

- Channel capture. Each channel keeps one register per stream, loaded when
  that stream carries its signal and cleared when another does. The bus ORs
  the eighteen registers of its three channels in the issue mux, which grows
  from 52 to 182 LUT4. A capture fell from 139 to 45 cells. The clear is
  synchronous, including the control reset, so that both share the reset pin.
- Trips. The register behind the history RAM keeps only the picked stream, and
  the stream select is an OR (895 to 840).
- Code pipeline. Close terms (exponents within two) are never cut, so their
  exact sum is formed relative to the product's last bit with only the offset
  shifted (0 to 3 places) and one 23-bit adder above bit 16. Saturation is
  read from 4-bit groups of that sum aligned to the product's grid place. Any
  threshold from 2^14 to 2^18 is correct there, because below 2^18 the grid
  sum is exact. The tie test became the carry out of one add on the fraction
  bits, with a step chosen by the leading bit and the parity of the integer
  part. The product is placed by a register bank per coarse place behind the
  two fine multipliers, and stage 3 ORs the banks. Compares with constants are
  written out bit by bit. 1,110 to 777 cells.
- Offset grid at a register write: one shift in place of two, proved equal to
  the old placement with a yosys miter (`sat -prove`), 288 to 221.

## Results

Cells with the hierarchy kept (`make dac-area`), before at 799e788, after at
3100546:

| Unit | Count | STREAMS 2 before | STREAMS 2 after | STREAMS 5 before | STREAMS 5 after |
|---|---|---|---|---|---|
| code pipeline (each) | 4 | 1,110 | 777 | 1,110 | 775 |
| bus control, issue mux, settings (each) | 4 | 405 | 535 | 405 | 769 |
| signal capture of a channel (each) | 12 | 139 | 45 | 372 | 113 |
| channel events (each) | 12 | 25 | 24 | 25 | 24 |
| trips | 1 | 895 | 840 | 1,545 | 1,404 |
| result tap with `RNE18` | 1 | 216 | 216 | 540 | 540 |
| offset on the grid at a register write | 1 | 288 | 221 | 288 | 221 |
| registers and read-back | 1 | 707 | 709 | 713 | 695 |
| block | | 10,134 | 8,062 | 13,910 | 10,680 |

| Figure, STREAMS 2 | Before | After |
|---|---|---|
| LUT4 | 8,042 | 6,266 |
| CCU2C | 551 | 403 |
| TRELLIS_DPR16X4 | 165 | 165 |
| TRELLIS_FF | 3,979 | 6,332 |
| MULT18X18D | 12 | 12 |
| DP16KD (EBR) | 5 | 5 |
| logic cells | 10,134 | 8,062 |
| MHz, seeds 1 to 4 | 101.14, 98.68, 104.14, 95.91 | 101.64, 105.95, 108.70, 114.65 |

Frequencies come from `make dac-ooc` (`nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --freq 125 --placer static`, seeds 1 to 4), and
the before column is the record above. The worst path now runs from a
channel's capture register through the issue mux into the product
multiplier:

```
Info:   clk-to-q  0.40  0.40 Source g_channel[11].channel_unit.pick.operand_TRELLIS_FF_Q_12.Q
Info:      setup  0.00  9.84 Source g_bus[3].bus_unit.arith.product_TRELLIS_FF_Q_28.M
Info: 4.00 ns logic, 5.84 ns routing
dac-ooc: STREAMS=2 seed 1 101.64 MHz, 8122 TRELLIS_COMB
```

At five streams, which the top level does not use, the same commands give
89.05, 90.03, 88.24 and 94.26 MHz against 90.88, 93.53, 92.85 and 99.99
before. Its issue mux ORs 45 registers a bit, and its worst path runs through
it (11.11 ns, 6.93 ns of it routing).

One step failed and was reverted (1cfd65f, 59d2286). Keeping the bus settings
in registers, with a copy per channel cleared unless that channel issues next,
saved 76 cells a bus. It put `issue_next`, six LUT levels deep, on the reset
pin of 345 flip-flops a bus, and the block routed at 99.8, 88.0, 91.9 and 93.0
MHz. The settings stay in LUT RAM, whose read address is a register.

## Tests

The port behaviour was compared directly. A copy of `dac_tb` that prints every
output of the block each cycle (codes, write strobes, trips, bus acknowledge
and read data) ran on the RTL of 799e788 and on that of 3100546 with the same
seed. The traces are equal at both stream counts for seeds 1 to 3 of 4,000
steps (369,441 cycles each), and they differ on a copy with a planted trip
fault. `dac_tb` itself prints the same counts as before (31,890 codes,
1,945,571 trip checks at five streams). The trace copy is not committed.

`make tbu-dac tbu-dac-s2 tbu-dac-arith` pass, and so do seeds 1 to 4 of 20,000
steps at both stream counts (worst write edge 8.5 cycles after `out_done`, 9.5
with a signal in the `out_done` cycle, as before) and `arith_tb` seeds 1 to 4
of 10 million vectors. `arith_tb` gained a case of close terms a few product
units apart up to the top exponents (mantissas with a b = o 2^17 - c), without
which the one's-complement corner of the new saturation test went unchecked.
Each new piece of logic was seen to fail the testbench when changed: the
saturation groups, their threshold by one group either way, the corner at
exponents from 176, the sign of the close sum, the carry of the tie add from
below bit 26, the leading bit of the tie step, the bit-by-bit compare, the
capture clear and the trip stream clear. The six DAC plants are caught with
their symptoms, and `make test-tb-top-link` passes.

## Not run

No whole-design synthesis or place and route was run. The issue mux now ORs
eighteen registers that sit in the twelve channels, so in the whole design the
channels should be placed near their bus. The four-state reset run
(`test-tb-xcheck`) passes, but the other top-level tests beyond
`test-tb-top-link` were not run. The read-back, the trips' index compares and
the channels' hit compares were left as they were.