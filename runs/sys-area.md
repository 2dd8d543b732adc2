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
