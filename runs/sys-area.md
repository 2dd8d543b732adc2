# sys-area: logic of the capture and Ethernet units

The whole design packs into about 121 % of the LFE5U-85F's logic cells, and
every unit is asked for its share of the 20,000 cells that must go. This
record covers the capture block, the Ethernet block and their FIFOs. Their
ports, the register map, the frame formats and the command protocol are
unchanged.

`make sys-area` synthesizes the top level with the cores as their stand-ins
(`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) and prints
`tools/cell_breakdown.py`'s table. A logic cell is a LUT4, two for a CCU2C and
six for a `TRELLIS_DPR16X4`, as nextpnr packs them.

## Cause

At 799e788 the capture units took 4,992 cells and the Ethernet units 4,712.
Four things stood out.

- The 16 record slots kept their values in 512 flip-flops, and the record
  word was a 16-way multiplexer of 32 bits in front of the writer.
- The readout kept the six header words and the first record of both halves
  in 320 flip-flops behind a wide send multiplexer, and its frame flags used
  four 48-bit comparators and an extra 49-bit adder.
- In every asynchronous FIFO each bit of the other side's pointer, in both
  synchronizer stages and in the binary copy, had a gate for the hold clear
  next to its asynchronous reset, and so did the own pointers.
- The capture writer read the selects back through another 16-way
  multiplexer, and found the post-trigger end by a 48-bit sum and a 48-bit
  compare.

## Fix

- Slots. A signal's value is written once, into the LUT RAM entry of the
  first slot that selects it, and each slot keeps that entry number. The
  record word is read through the number of the slot.
- Readout. The header words and the first record of each half live in one
  16 x 32 LUT RAM. The first record is written over the first two cycles of
  the flag wait, before its half is marked full. The "not written" and gap
  tests look at the high bits of a difference, and the frame count keeps the
  partial frame apart instead of rounding up.
- FIFOs. The synchronized copies of the other side's pointer have the
  asynchronous reset only. Each source pointer is held at zero early in the
  handshake, and the side that reads the copy opens at least three of its own
  cycles later, when the copy has become zero through its three stages. The own pointers are cleared by the hold flag
  alone, as a synchronous reset that the flip-flops take without a gate. The
  flags and the port controls keep their asynchronous reset.
- Writer. The bus reads a LUT RAM copy of the selects, with a written flag a
  slot so that a slot reads as zero after the configuration reset. The end
  of the post-trigger capture is counted down over the records that end,
  which are one a step and in number order.

The FIFO change moved the placement of `kh_eth`, and the frame builder's LOAD
path (first address word, kind decode, stream length, compare) then missed
tx_clk on seed 1 (158.03 MHz against 160). The kind is now decoded a cycle
after the first address word is written, three cycles before it is needed.

## Results

All figures are from `make sys-area`, before at 799e788 and after at the
commit that adds this record (the RTL is that of 2b7f0e4). The rest of the design is unchanged
apart from one cell of ABC noise in the DAC block's own logic.

| Unit | Before | After | Change |
|---|---|---|---|
| capture.writer.slots | 1,896 | 1,617 | -279 |
| capture.writer | 1,226 | 1,013 | -213 |
| capture.readout | 1,110 | 871 | -239 |
| capture.record_fifo | 279 | 190 | -89 |
| capture.store, controller, report crossing | 481 | 481 | 0 |
| eth.receive | 1,316 | 1,316 | 0 |
| eth.transmit | 1,096 | 1,086 | -10 |
| eth.executor | 1,024 | 1,024 | 0 |
| eth command, local, reply and readout data FIFOs | 994 | 686 | -308 |
| eth.readout_request_fifo | 282 | 235 | -47 |
| capture and Ethernet units | 9,704 | 8,519 | -1,185 |
| kinglet_top, whole | 21,503 | 20,317 | -1,186 |

```
kh_capture_slots$kinglet_top.capture.writer.slots   1057   58   74   802   0   0   1617
kh_readout$kinglet_top.capture.readout               429  197    8   364   0   1    871
kh_capture_writer$kinglet_top.capture.writer         787  107    2   672   0   0   1013
kh_async_fifo$kinglet_top.eth.command_fifo           111   30    0   170   0   1    171
kinglet_top (whole)                                15235 1722  273 11591  12  14  20317
```

The EBR count is unchanged at 14 in this run, and 1,100 fewer flip-flops
are used. The receive parser and the executor were looked at but not
changed. Their arithmetic is mostly small compares of 11 and 16 bits
against constants, each a carry chain of 6 to 9 CCU2C, and one attempt to
write the executor's range test on the top bits came out 18 cells larger
and was dropped. The hierarchical count also keeps `rd_count` of every FIFO,
which no instance uses and which the flat synthesis removes.

## Timing

`make eth-ooc` at 5f27596 (the committed seed 1 decides, seeds 2 to 4 are reported):

| Clock | Target (MHz) | Before, seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| rx_clk | 160 | 180.54 | 171.35 | 167.22 | 154.89 | 158.25 |
| tx_clk | 160 | 168.72 | 172.89 | 176.58 | 144.13 | 163.13 |
| clk (solver) | 125 | 132.40 | 134.41 | 136.52 | 133.12 | 139.49 |
| sdram_clk | 133 | 220.85 | 203.79 | 199.48 | 220.85 | 212.45 |

Seed 1 meets every clock. Seeds 3 and 4 now miss rx_clk, and seed 3 tx_clk,
where all four seeds passed in the eth-ooc record. At 919d151, before the
kind decode moved, seed 1 gave 158.03 MHz on tx_clk and seed 3 156.99 MHz.

`make capture-ooc` at 5f27596, seed 1: the block gives 143.00 MHz on
`clk_solver` (bar 125, 142.76 before) and 169.26 MHz on `clk_sdram` (bar
133, 154.13 before), and the controller alone 263.57 MHz as before.
`capture-ooc-seeds` was not run.

## Tests

At 5f27596 these passed: `make test-tb-units test-tb-units-corners` (both
FIFO depths, Ethernet, capture, capture with a late fault, ring, huge ring,
pads at both corners, DAC), `test-capture-lint`, `test-eth-lint`,
`test-capture-io`, `test-capture-io-plant`, `test-tb-mdio` and
`test-tb-top-link test-tb-top-resets` (restart, duplicate, rxc_stop,
pll_lock, capture, phase, clock_stop, resets). The planted faults of these
units (`tbu-plant-fifo_open`, `eth_replay`, `eth_abort`, `capture_ties`,
`ring_mode`, `ring_flag`) are all still caught. Two faults put by hand into
copies of the new logic failed their benches as they should: the first
record's words swapped in the readout head (ring bench, 12 errors), and the
post-trigger count ending one record early (capture bench, 1 error).

Not run: the other top-level tests (`test-tb-top-steps`,
`test-tb-top-resume`), `capture-ooc-seeds`, the whole-design synthesis and
pack check, and any place and route of the whole design. The capture page's
area table and the whole-design figure in the README still give the
figures from before this work.

# sys-area, second round: the system units at 87 %

The whole design packed into 87 % of the device's logic cells (73,306
TRELLIS_COMB at 11ea6c6, `make pack-check`), too full to route well. This
round takes logic out of the DAC block, the capture block and the Ethernet
command path. The ports, the register map, the frame formats, every output
bit and the latencies of the core page (`T_dac` 9 among them) are unchanged.
`make sys-area` falls from 18,232 logic cells at 6725813 (the RTL of 11ea6c6)
to 17,293 at 62da076, and the design uses 22 EBRs instead of 14.

## Cause

Three kinds of waste were left after the earlier rounds.

- yosys gives every relational operator a carry chain, even against a
  constant. The receive parser had 242 CCU2C, most of them in compares of
  its 6-bit and 11-bit byte indices and of the 16-bit lengths with fixed
  limits. The readout tested a 48-bit difference against 2^20 with 24 CCU2C,
  and every FIFO had a chain for its near-full test. The frame builder, the
  writer and the oscillator supervisor had a few more.
- Memories with a registered read address sat in LUT RAM while 23 EBRs are
  free. The 32-word readout request FIFO took 16 TRELLIS_DPR16X4 (96 cells),
  the DAC block's read-back copies six LUT RAMs (24, or 144 cells) and a
  four-way field select of 26 bits, and the six stream queues of the capture
  slots 60 (360 cells).
- The frame builder subtracted one from a registered header end that is one
  of three constants, and the receive parser kept its checksum sums at 32
  bits where 27 hold any frame.

## Fix

- Compares with constants are written on the bits (a `below` function in
  each unit, as in the DAC code pipeline), in the receive parser, the frame
  builder, the readout, the writer, the supervisor and the FIFO's near-full
  test. Each rewritten module was proved equal to its old version with a
  yosys equivalence check (`equiv_make`, `equiv_simple -seq 2`,
  `equiv_induct -seq 2`, `equiv_status -assert`).
- Every asynchronous FIFO now asks for block RAM, so the request FIFO moves
  to a DP16KD. Its read is already registered, so the port timing is as before.
- The DAC block keeps all read-back copies in one block RAM at
  `{offset[10], offset[8:2]}`. The RAM takes the bus address ahead of the
  request stage, so its output lines up with `addr_q` as the LUT RAM read did.
  Each copy is written masked to its register's width, so the read needs no
  field select. A bus request is acknowledged before the next one starts, so
  the RAM is built without collision logic.
- Each capture queue keeps the 33 value bits of an entry in block RAM and the
  6-bit index in LUT RAM, both read at the read pointer in every cycle, so
  they hold the popped entry in the cycle after the pop. The round-to-even
  decision is taken when a beat is queued, which leaves one bit for round and
  sticky.
- The frame builder loads the last header position as a constant with the
  address words, and the receive parser's layer-4 sums are 27 bits wide. The
  index stops at 2,047, so a frame adds at most 1,007 high and 1,006 low
  bytes, under 2^26.

The first version of the queues (552a844) put the six-way merge of the
popped entries behind the EBR output, and `capture-ooc` seed 1 fell from
143.00 to 118.79 MHz on `clk_solver`:

```
Info:   clk-to-q  4.26  4.26 Source writer.slots.g_queue[1].value_ram.0.0.DOB6
Info:    routing  2.03  6.30 Net writer.slots.popped_entry[64] (22,22) -> (39,7)
ERROR: Max frequency for clock 'clk_solver': 118.79 MHz (FAIL at 125.00 MHz)
```

A register per queue with the OR behind it moved the merge in front of the
rounding adder (114.50 MHz). Taking the rounding decision at the queue and
keeping the saturation test off bits 30 to 24 brought that to 123.81 and
124.50 MHz. The entries are now merged in pairs into three registers, one
LUT level behind the EBR, and ORed behind them, which gives 142.71 MHz
(62da076).

## Results

`make sys-area`, before at 6725813 and after at 62da076:

| Unit | Before | After | Change |
|---|---|---|---|
| capture.writer.slots | 1,599 | 1,265 | -334 |
| capture.readout | 870 | 831 | -39 |
| capture.writer | 1,013 | 1,007 | -6 |
| capture.record_fifo | 190 | 187 | -3 |
| eth.receive | 1,316 | 1,172 | -144 |
| eth.transmit | 1,089 | 1,042 | -47 |
| eth.executor | 1,024 | 1,024 | 0 |
| eth command, local, reply and readout data FIFOs | 686 | 667 | -19 |
| eth.readout_request_fifo | 235 | 100 | -135 |
| dac_block, own logic | 693 | 506 | -187 |
| supervisor | 132 | 118 | -14 |
| four code pipelines, trips (ABC noise) | 3,934 | 3,923 | -11 |
| kinglet_top, whole | 18,232 | 17,293 | -939 |

| Figure, kinglet_top | Before | After |
|---|---|---|
| LUT4 | 13,446 | 13,329 |
| CCU2C | 1,574 | 1,427 |
| TRELLIS_DPR16X4 | 273 | 185 |
| TRELLIS_FF | 13,944 | 13,956 |
| DP16KD | 14 | 22 |

The cuts one by one, each measured with `make sys-area` at its commit:

| Commit | Cut | Unit change | Whole |
|---|---|---|---|
| 9301917 | FIFO near-full test on the bits | -3 to -7 in each of seven | -27 |
| ce32d7c | FIFO memory in block RAM (request FIFO) | -130 | -130 |
| c07f4b8 | receive parser compares | -113 | -121 |
| 36dfdb6 | frame builder compares | -27 | -27 |
| f349bc4 | frame builder header end as a constant | -23 | -23 |
| cfb168b | readout compares | -38 | -44 with f6f1ab9 |
| f6f1ab9 | writer compares | -6 | |
| 0ae4ee9 | supervisor compares | -14 | -3 |
| f9fe05d | DAC read-back copies in block RAM | -189 | -189 |
| 552a844 | capture queues in block RAM | -309 | -309 |
| 774345f | receive checksum sums at 27 bits | -20 | -20 |
| 62da076 | capture queue merge in pairs, rounding at the queue | -46 | -46 |

ABC maps every module again in each run, and modules whose source did not
change moved by up to 16 cells between runs (the capture slots went up by 16
in the run of 0ae4ee9). Small cuts are therefore judged by their own
module's figure, and the whole is given as measured. EBRs go from 14 to 22,
which leaves 15 of the 23 that were free.

Five other cuts were measured and dropped. The executor's compares on the
bits saved 18 cells alone and none in the design. Its end-address test on
the top bits came out 10 larger, as in the first round. The receive parser's
checksum test as a compare of the fold with 0xFFFF or 0xFFFE came out 8
larger, the frame builder's header sum with its constants folded 3 larger,
and the leading-one detection of the DAC code as a prefix chain 1 larger.

## Timing

`make capture-ooc-seeds` at 62da076, where every seed meets both clocks:

| Clock | Target (MHz) | Seed 1 at 5f27596 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_solver | 125 | 143.00 | 142.71 | 134.70 | 137.70 | 136.67 |
| clk_sdram | 133 | 169.26 | 152.79 | 155.33 | 156.54 | 161.13 |

`make eth-ooc` at 62da076 (the Ethernet RTL of 774345f), where all four seeds
meet every clock (seeds 3 and 4 missed rx_clk at 5f27596):

| Clock | Target (MHz) | Seed 1 at 5f27596 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| rx_clk | 160 | 171.35 | 188.57 | 175.72 | 170.44 | 185.05 |
| tx_clk | 160 | 172.89 | 164.12 | 179.99 | 173.49 | 162.65 |
| clk (solver) | 125 | 134.41 | 135.96 | 130.40 | 139.39 | 132.22 |
| sdram_clk | 133 | 203.79 | 194.89 | 195.50 | 197.01 | 195.85 |

`make dac-ooc` at STREAMS 2 at 552a844 (the DAC RTL of f9fe05d) gives 107.42,
108.31, 106.22 and 109.76 MHz on seeds 1 to 4, against 101.64, 105.95,
108.70 and 114.65 at 3100546. On every seed the worst path is the one of
the earlier record, a channel's capture register through the issue mux into
the product multiplier, and the read-back RAM is not on it.

## Tests

At 62da076 these passed: `make test-tb-units test-tb-units-corners` (both
FIFO depths, Ethernet, capture, capture with a late fault, ring, huge ring,
pads at both corners, DAC at five and two streams, code arithmetic),
`test-capture-lint`, `test-eth-lint`, `test-capture-io`,
`test-capture-io-plant`, `test-tb-top-link test-tb-top-resets` (restart,
capture, duplicate, phase, rxc_stop, clock_stop, pll_lock, resets) and the
four-state reset run `test-tb-xcheck`, whose plant `tb-xcheck-plant` is
still caught. All
twelve planted faults of
`make tbu-plant` are caught with their symptoms, and so are the two of
`test-capture-io-plant`. f2ce926 changes only comments, and a yosys
equivalence check shows its capture slots equal to those of 62da076.

Two plants had to follow the logic they break. `ring_flag` now flags a
frame as overwritten only from a lead of 2^20 + 32 in the new bit test,
where the old plant did so from 2^20 + 17, and it is caught with "frame 48
holds overwritten records without the flag". `capture_ties` now rounds
half up where the beat is queued and fails the capture bench with 1,901
errors, as before.

The equivalence checks were each seen to fail on a changed copy: the
receive parser with its length limit at 1,520 and the readout with its
threshold test on bits 19 to 4 each left one cell unproven. The read-back RAM
cannot be proved that way, so a testbench that is not committed ran the DAC
block of 0ae4ee9 and that of f9fe05d side by side on 4,000 random accesses to
every channel and trip register, with data of all 32 bits and a
configuration reset halfway. The 2,012 reads agree, and a copy that keeps
bit 14 of the safe code differs in 41 of them. Faults put by hand into
copies also failed their benches: the last header position of an ICMP reply
one short (Ethernet bench, 4 errors) and the queue index read one entry
ahead (capture bench, 3,314 errors).

The whole CI set, `make test` at 3f2155d, ends with 27 passed and the two
known failures of the CI list (`test-tb-top-steps` and
`test-arith-latency`, both for their listed reasons). Its pack check of the
whole design gives:

```
Info: 	          TRELLIS_FF:   37929/  83640    45%
Info: 	        TRELLIS_COMB:   72119/  83640    86%
Info: 	              DP16KD:     193/    208    92%
```

That is 1,187 TRELLIS_COMB fewer than the 73,306 at 11ea6c6, and the 15
DP16KD left are the figure given above. The DAC block's netlist from
`synth_ecp5` was also run against its RTL in the side-by-side testbench above,
with the DP16KD model of `tb/netlist`, and the 1,952 reads agree.

## Not run

No place and route of the whole design was run. `dac-ooc` at five streams
was not run. The capture page's area table and the README still give the
figures from before this work.
