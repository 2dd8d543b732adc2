# fourstate-core: four-state run with core 0 loaded over RGMII and running

The four-state run used to stop at 90 us with no host traffic, so the device
never left the safe state. It now replays the pins of a top-level testbench
run (`make tb-fourstate`, the test `fourstate` of `tb/fourstate/record_test.svh`):
the session is opened at 56 us, core 0 is loaded over RGMII with an RC
discharge (`tests/cases/rc_decay.net`, 195 writes in 43 requests, the zero
writes to the EBR-backed `ROW`, `UCODE` and `TABLE` left out), DAC channels 0
to 5 are put on it, and it runs from 215 us on the forced converter's gate
stimulus. The capture streams from 264 us, and the run ends at 290 us after
about 78 steps of core 0. The record run compares every DAC write with the model;
the replay must then repeat each DAC write (5,556, of which 948 the model
checked) and each SDRAM `WRITE` command (54) at the same time with the same
value, besides keeping every control output known. `make tb-fourstate-rtl`
replays the same pins on the elaborated RTL with memories at zero, in 2.5
minutes instead of 75.

## Cause and fix

On the packed netlist of f85dd83 the new run passed as it was. On the
elaborated RTL it failed at the first step of core 0 (214.3 us): DAC data
first, the RGMII transmit data at 217 us with the next reply, the SDRAM
commands when the capture started and `mdc` at 284 us. A VCD of core 0 showed
the N unit's overflow flag going unknown with its first valid result, and the
fault sets and `deferred` with it, as seen before. The flag was not the cause.
The row's sum itself was unknown: six of its eight slots were unused, and an
unused slot still hands the unit the last word that its copy of the operand
store read. `kh_sched_store` loads that read register only on a read, without
reset, so before a slot's first read it is unknown, and the multipliers and
the product alignment make an unknown of a product that the zero exponent
later drops. In the netlist the register is the `DP16KD` output latch, which
the model (and the device) starts at zero, so the netlist never saw it.

The read registers of both stores now take `rst_cfg`, which synthesis maps to
the EBR's synchronous output reset (`RESETMODE` `SYNC` on `RSTB`, 193 `DP16KD`
as before; on the netlist with the `kh_fdp` attempt below it added five
`LUT4`, 59,882 to 59,887, and the final netlist has 59,840). A first attempt reset
`kh_fdp`'s `out_tag` and `out_overflow` and loaded them only with a result.
On the elaborated RTL that changed no count, since the unknown came with a
valid result, and with the store reset alone the RTL replay passed, so the
`kh_fdp` change was taken out again (264597e, reverted in 0d1c122). Results
and cycles are unchanged: `make test-tb-sched` (30 tests), `make
test-tb-arith` (14), `make test-tb-top-link` (7), `make test-tb-netlist-sched`
and `make test-tb-xcheck` pass, and the record run's pin and event files are
identical byte for byte before and after.

The plant of the old run (the fallback slot counter) fails within 10 us and
says nothing about a running core. `make tb-fourstate-rtl-plant` takes
`halt_request` out of the core's control reset. The request is read only when
the prologue or a step ends, so it shows once core 0 runs: on the elaborated
RTL the first unknown DAC sample is at 214.8 us. On the netlist the same plant
passed the whole run, because synthesis rebuilt the request from registers
that have a reset (the plant's netlist drives it from
`seq_last_next_LUT4_D_Z_LUT4_B_Z[0]`), so `make tb-fourstate-plant` keeps the
slot counter plant on the netlist, stopped at 10 us.

```
tb-fourstate-rtl, f85dd83
  ERROR 214308.0 ns: osc group trip 00000000 dac_wrt 000000000000 dac_data xxxxxxxxxxXXXX phy_reset_n 0
  ERROR 217097.1 ns: eth_tx group txc 1 txd 00x1 tx_ctl 1
  ERROR 262891.6 ns: sdram group clk 0 cke 1 cs x ras x cas x we x ba xx a xxxxxxxxxxxxx dqm 0000
  ERROR 284184.0 ns: solver group mdc x mdio_oe x mdio_out x mdio x
  DAC writes: 4608 matched, 0 of them checked by the model, 948 missing, 0 unexpected, 0 wrong
  SDRAM WRITE commands: 0 matched, 54 missing, 0 unexpected, 0 wrong
fourstate: FAIL

tb-fourstate, 0d1c122
  osc: reset ended at 2580.0 ns, 7188 cycles after it, 168825 samples, 0 unknown
  solver: reset ended at 48686.3 ns, 22636 cycles after it, 141809 samples, 0 unknown
  eth_tx: reset ended at 2644.0 ns, 35935 cycles after it, 168862 samples, 0 unknown
  sdram: reset ended at 2650.0 ns, 28748 cycles after it, 168854 samples, 0 unknown
  DAC writes: 5556 matched, 948 of them checked by the model, 0 missing, 0 unexpected, 0 wrong
  SDRAM WRITE commands: 54 matched, 0 missing, 0 unexpected, 0 wrong
fourstate: PASS
```

## Results

Unknown samples per group after each group's reset. The packed runs take the
netlist of `flow/synth.tcl`, the RTL runs the elaborated RTL of
`test-tb-xcheck` with memories at zero.

| Run | RTL | osc | solver | eth_tx | sdram | DAC writes checked by the model | SDRAM writes | Result | Run time |
|---|---|---|---|---|---|---|---|---|---|
| `tb-fourstate` | f85dd83 | 0 | 0 | 0 | 0 | 948 of 948 | 54 of 54 | PASS | 4,586 s (1) |
| `tb-fourstate` | 0d1c122 | 0 | 0 | 0 | 0 | 948 of 948 | 54 of 54 | PASS | 5,094 s |
| `tb-fourstate` | 788ba41 | 0 | 0 | 0 | 0 | 948 of 948 | 54 of 54 | PASS | 5,220 s |
| `tb-fourstate-plant` | 0d1c122, plant | 0 | 0 | 0 | 0 | 948 of 948 | 54 of 54 | PASS, not caught | 4,910 s |
| `tb-fourstate-rtl` | f85dd83 | 44,543 | 3,496 | 19 | 16,003 | 0 of 948 | 0 of 54 | FAIL | 148 s |
| `tb-fourstate-rtl` | 264597e (`kh_fdp` only) | 44,543 | 3,496 | 19 | 16,003 | 0 of 948 | 0 of 54 | FAIL | 136 s |
| `tb-fourstate-rtl` | 0d1c122 | 0 | 0 | 0 | 0 | 948 of 948 | 54 of 54 | PASS | 144 s |
| `tb-fourstate-rtl` | 0d1c122, plant | 44,242 | 3,496 | 19 | 16,003 | 0 of 948 | 0 of 54 | FAIL | 149 s |
| `tb-fourstate-rtl` | 788ba41 | 0 | 0 | 0 | 0 | 948 of 948 | 54 of 54 | PASS | 130 s |
| `tb-fourstate-plant` (slot counter, `+stop=10000`) | 788ba41, plant | 4,264 | not reached | 0 | 0 | none | none | FAIL, caught | 218 s, 19 min with synthesis and compilation |
| `tb-fourstate-rtl-plant` | 788ba41, plant | 44,242 | 3,496 | 19 | 16,003 | 12 of 948 | 0 of 54 | FAIL, caught | about 3 min with its elaboration |

(1) With `+trace=400 +progress`. The 0d1c122 run had `+progress` only and
ran beside two other simulations.

Each packed run needs a synthesis (6 to 14 minutes beside other jobs) and an
Icarus compilation of 5 to 8 minutes. The record run takes 50 s to build and
16 s to run. The bench is that of 24db721; the f85dd83 runs used the same
bench files. The f85dd83 RTL run was made by hand from `git archive f85dd83
rtl` with the commands of `tb-fourstate-rtl`, and the 264597e one likewise.

## Not checked

- The halt request plant is not caught on the netlist (above), so on the
  netlist only the slot counter plant is shown to fail, and it fails before
  any core runs.

- Core 0 alone runs, with one small image, no fault, halt or reset in the
  run, and no readout. Cores 1 and 2 stay halted, no trip is configured, so
  the trip lines stay low outside the safe state, and MDIO makes no transfer.
- The record run and the replay share the pin timing exactly. A netlist that
  moved a DAC write or an SDRAM command by more than 1 ns would fail the
  event match even if its values were right.
- Registers that a long or faulted run reaches first (for example the late
  fault path and the readout engine) are not exercised, and a missing reset
  there would not show.
- Without its zero writes the image depends on the EBRs starting at zero. The
  full image (9,884 writes) would start the core at 1.9 ms, about 8 hours of
  Icarus on the netlist.
