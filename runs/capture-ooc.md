# Capture out-of-context timing and the SDRAM pin registers

We placed and routed the SDRAM controller alone and the whole capture block
out of context on the LFE5U-85F-8BG756 with nextpnr-ecp5 (`--85k --package
CABGA756 --speed 8 --out-of-context`), at a third above the real clocks. The
controller stands with plain registers in place of the I/O-cell registers
(`kh_sdram_ooc`) and is clocked at 133 MHz. The block runs `clk_sdram` at
133 MHz and `clk_solver` at 125 MHz (93.75 MHz plus a third). The pin
registers themselves were checked separately, packed on the board pins.

```
make capture-ooc                     # seed 1, both runs, fails below target
nextpnr-ecp5 ... --seed 2|3|4        # same block netlist, other seeds
make test-capture-io                 # pins in their I/O cells, packed netlist
make tbu-pads-fast tbu-pads-slow     # controller through the pins, timed model
```

The figures below are from commit 26ed9f1 (before: c88aafe), with yosys 0.69
and nextpnr 0.11.1.

## Results

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| block `clk_solver`, before | 125 MHz | 113.15 | 118.95 | 116.84 | 119.45 |
| block `clk_solver`, after | 125 MHz | 133.19 | 127.36 | 131.91 | 133.08 |
| block `clk_sdram`, before | 133 MHz | 148.06 | 154.06 | 151.10 | 154.49 |
| block `clk_sdram`, after | 133 MHz | 153.44 | 153.68 | 167.73 | 156.76 |
| controller `clk`, after | 133 MHz | 263.57 | | | |

The solver side now meets its out-of-context target on all four seeds, with
0.15 to 0.49 ns to spare. The controller is unchanged and gives the same
263.57 MHz as before. The longest crossing path is 1.56 ns (seed 2), well
below the 10.7 ns bound of the store report handshake.

```
Info: Max frequency for clock  'clk_sdram': 153.44 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_solver': 133.19 MHz (PASS at 125.00 MHz)
Info: Max delay posedge clk_sdram  -> posedge clk_solver: 1.42 ns
Info: Max delay posedge clk_solver -> posedge clk_sdram : 1.27 ns
```

The critical path on seeds 1 and 2 is now the record word read, from the
writer's read index through the 16-way slot multiplexer into the push
register (7.51 and 7.85 ns, 1.67 ns of it logic).

## Cause and fix

Before the change, seed 1 failed on the path from the registered stream index
through the mask RAM of a queue, the push, the write pointer adder and the
look-ahead flags (8.84 ns). On other seeds it was the drain arbiter, from the
queue flags through the 15-way pop priority and the 40-bit multiplexer of the
queue heads, and with the first path fixed that became the critical path on
all four seeds (8.5 to 9.6 ns).

We took the mask RAM out of the pointer logic. Every beat is now written at
the queue tail in the cycle of its mask lookup, selected or not, and the
write pointer takes it one cycle later from a registered flag, so a beat that
is not selected is overwritten by the next one. The step marks and the seal
follow the pointers one cycle later to keep the step boundary where it was.
The arbiter now decides the pop from the flags alone, and the popped entry is
read at its saved address and multiplexed in the next cycle. That takes the
queue RAMs and the head multiplexer out of the loop from the flags through
the pop. A record is sealed about one cycle later than before.

The record FIFO commit was the failing path of the earlier partial top-level
run (12.85 ns, `runs/top-full-1.md`). It was formed from the FIFO's full flag
in the cycle of the last word and went back into the FIFO's pointer logic.
The commit now follows the last word by one cycle and comes from two
registers. In the synthesized block the commit net has 1 cell of logic before
it and 1 after it, against 3 and 1 before.

| Block, seed 1 | Before | After |
|---|---|---|
| `clk_solver` | 113.15 MHz | 133.19 MHz |
| logic cells as placed (TRELLIS_COMB) | 7,225 | 6,754 |
| LUT4 / PFUMX / L6MUX21 | 4,787 / 842 / 209 | 4,316 / 453 / 66 |
| flip-flops | 3,783 | 4,011 |

The first version of the queue change kept the head multiplexer in the pop
cycle. It reached only 117.43, 114.06, 103.82 and 113.55 MHz on seeds 1 to 4
and grew the block to 5,736 LUT4, because the pointer comparisons then worked
on multiplexed pointers. Moving the head multiplexer to its own cycle both
met the target and made the block smaller than before.

## SDRAM pins in their I/O cells

The 55 SDRAM outputs used to reach their pins through fabric registers and
LUTs, and the data inputs through fabric registers, so their delays depended
on placement. `kh_sdram_pads` now instantiates an `OFS1P3DX` or `OFS1P3BX`
for every output, an `OFS1P3BX` tristate register and an `IFS1P3DX` input
register with a `BB` pad for every data line, and the `ODDRX1F` of the SDRAM
clock. nextpnr-ecp5 packs exactly these into the I/O logic beside the pad.
A tristate driven through the `$_TBUF_` of a plain `assign` cannot be packed,
because nextpnr puts an inverter LUT between the enable and the pad, so the
data lines use `BB`.

`make test-capture-io` synthesizes the controller and the pads with PLL B on
the board pins, packs them (`--pack-only --write`) and checks every pin in
the packed netlist. Two planted faults, one address bit from a fabric register
and the DQ enables from the fabric, are caught with the pin named.

```
check_sdram_io: 57 SDRAM pins, each driven and sampled by the registers of its own I/O cell
check_sdram_io: FAIL, sdram_a[7]: pad sdram_a[7]$tr_io is driven from the fabric, not from its I/O logic
check_sdram_io: FAIL, sdram_dq[0]: output enable is not the tristate register of its I/O cell
```

The controller needed no change of cycle alignment, because its sequences and
`READ_DELAY = 4` had already been written for I/O-cell registers that the top
level did not yet have. The unit testbenches model the registers in their
SDRAM model and pass unchanged. `pads_tb` runs the controller through the real
pin registers against the timed SDRAM model of the top-level testbench and
reads back 2,048 words at 2.5 and 5.0 ns of pin delay. With the SDRAM clock
only 2 ns behind it loses the last word of every burst, as the budget on the
system page predicts.

```
pads_tb: DQ turned round from SDRAM to FPGA in 11.5 ns at least
pads_tb: PASS (2117 checks, 0 errors, 0 SDRAM violations)
```

## Size

| Run | LUT4 | CCU2C | TRELLIS_COMB | FF | RAM 16x4 | DP16KD |
|---|---|---|---|---|---|---|
| controller | 157 | 19 | 213 | 184 | 0 | 0 |
| block | 4,316 | 557 | 6,754 | 4,011 | 173 | 3 |

The plan gives the unit 3,800 LUTs and 12 EBRs. The block uses 3 EBRs but
still about 1.8 times the LUTs, most of them in the 15 stream queues. This
remains a miss.

## Earlier runs

The first place and route of the block, with an earlier and larger queue
design, gave 74.4 MHz on `clk_solver` and 118.2 MHz on `clk_sdram`. We moved
the trigger decision to the cycle after the commit, registered the count in
flight and the FIFO room check, read each record word from the slots one
cycle ahead of the FIFO write, registered the burst start and size of the
readout, formed the frame flags in two register stages and compared both
outcomes of a queue pop ahead of the pop. The rounded value and the slot hits
got one more register when seeds 3 and 4 showed them fanning out to all 512
slot bits. That brought the solver side to 113 to 124 MHz.

A Verilator run of the controller with a record write every 96 cycles and a
four-record read every 256 cycles (100,000 cycles) measured the controller
outside its idle state for 47.82 percent of the cycles. With the one idle
cycle of each of the 1,041 writes, 391 reads and 133 refreshes that gives the
49.4 percent that the command sequences predict. The longest wait of a write
was 52 cycles.

## Not checked

nextpnr out of context has no I/O timing, and nextpnr-ecp5 does not time the
path from an I/O register to its pad, so the SDRAM interface budget still
rests on assumed FPGA and SDRAM figures. The I/O check packs the controller
and pads alone, not the whole top level. The random capture run passes with any one
of the three drain stages left out of the seal condition, because it seldom
has a selected beat in the last cycles before `step_start`. The `+late_fault`
corner run (`tbu-capture-late`), which places one there, fails with each of
them left out (63 to 229 errors). The overwritten flag was not exercised in
simulation, because it needs 2^20 records.
