# fault-mends: safe codes across a control reset, reads during a CRC scan, trip reads, load and run

Four faults were read from the RTL and each got a test first, written from the
specification pages and run on the old RTL, then a mend. The tests are
`safe_transfer` and `scan_read` in the top-level testbench (`make
test-tb-top-meet`), the trip rounds of the DAC unit testbench (`make tbu-dac
tbu-dac-s2`) and `load_run` in the core testbench (`make test-tb-sched`). All
of them run in CI.

## Safe codes through a PLL A loss during a safe-code copy

The safe-code mirror's solver side, its snapshot included, sat in the solver
control reset. A lock loss whose control reset came within two osc cycles of
the mirror's request left the osc side loading the cleared snapshot, and the
fallback writer drove code 0 on all twelve channels for the whole outage. The
solver side now sits in the configuration reset, the reset of the codes it
carries (9812315). `safe_transfer` places the control reset at each osc cycle
0 to 7 after the request rises and checks every DAC write at the pins through
the outage.

```
ERROR: offset 0: 12 DAC channels not at their safe codes 1.92 us after the lock loss: 0 at 0 for 2200, ...
top_tb safe_transfer: FAIL (4 errors, 1143 steps, sdram 0 violations)
```

The first version of the test dropped the lock 0 to 4 osc cycles after the
request, as first planned, and passed on the old RTL: a loss reaches the
control reset on the fourth osc edge, after the osc side has loaded. The test
now aims at the reset instead.

## Configuration read during a CRC scan

A read of `SWITCH`, `GTERM`, `TIE`, `ROW` or `UCODE` waited for the whole scan
(about 18,500 cycles), the executor gave up after `BUS_TIMEOUT`, and the
core's acknowledge at the end of the scan was taken for a later access. Such a
read is now refused at once with a bus error (1c72bcc), and a run command with
a rewritten program no longer waits for a scan either. The register fan-out
takes an acknowledge only from the block that holds the access, drops any
after the executor's `bus_abort`, and refuses a request to a block that still
owes one (395cd67, unit bench `make test-tb-regbus`).

```
ERROR: scan 0: read of SWITCH[0][0] during the scan answered with status 2, expected 1
ERROR: read of 0001d0 in the block read 8 is 00000a01, reference 00000000
top_tb scan_read: FAIL (36 errors, 4258 steps, sdram 0 violations)
```

## Trip bound under bus reads of the limits

A bus read of a trip limit took the limit RAM's read port in the fetch cycle,
and the fetched trip went to the back of the queue. The bus now reads the
limits from the block's read-back RAM, and the compare is the only reader of
the limit RAM (8bad44b).

| Trip rounds, 378 rounds, 1,707 values | over the rule's bound | over 15 cycles | worst |
|---|---|---|---|
| old RTL | 241 | 80 | 21 |
| 8bad44b | 0 | 0 | 15 |

## Load and run in one CTRL write

The core's check that a running core takes every `step_start` fired during the
load, its refresh and the prologue, where no step may start, and stopped every
simulation of a load and run. With the check mended (a971aef), `load_run`
found the fault behind it: a load written in the cycle before `step_start`
cleared `seq_primed` a cycle too late, so a step started while the load wrote
the state store.

```
%Error: kh_sched_core.sv:1749: Assertion failed in TOP.kh_sched_core: kh_sched_core: two state-store writes in one cycle
sched_tb forced.image.json load_run: FAIL, an assertion of the core stopped the run at cycle 138620
```

The load now keeps `go_ready` low in its own cycle (47b2422), and `load_run`
passes on all four images at all 90 phases of the step.

## Results

| Test | old RTL | after |
|---|---|---|
| `safe_transfer` | FAIL, offsets 0 and 1 at code 0 | PASS, 0 errors (7e09a80) |
| `scan_read` | FAIL, 36 errors | PASS, 0 errors (1c72bcc, 395cd67) |
| trip rounds, five and two streams | FAIL, 321 and 341 errors | PASS, 4,904,866 checks (8bad44b) |
| `load_run`, four images | FAIL on the core's check | PASS (47b2422) |

Not run on these changes: the whole design placed and routed, the netlist
smoke test (`make tb-netlist-top`). The DAC block out of context at five
streams moved from 120.15 to 113.01 MHz on seed 1 and stayed within 1 MHz or
rose on seeds 2 to 4; the new worst path on seed 1 is the trip compare, which
did not change.
