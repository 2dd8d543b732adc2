# tb-top: the top level over Ethernet, lock loss, resets and coverage

The top-level tests now run in three groups. `make test-tb-top-link` runs the
five tests that need no finished step and passes. `make test-tb-top-steps`
runs the five that need a core to finish its step in 90 cycles and fails on
the core overrun. `make test-tb-top-resets` runs the `resets` test alone and
fails on a register value after the configuration reset. Both failures are
listed in `tests/known_failures.tsv`, and `tools/run_tests.py` reports them
as such:

```
PASS test-tb-top-link (124 s)
XFAIL test-tb-top-steps (171 s)
XFAIL test-tb-top-resets (45 s)
```

## PLL A lock loss

`pll_lock` loads the forced converter into all three cores, keeps them
halted, and forces `LOCK` of PLL A low for 5.9 us while a 64-word reply is
on the wire. The PLL model keeps its clocks running. Every figure of the
system page held:

```
  PLL A lost lock at 5479816.0 ns; 1.92 us later trips ff, 0 channels not at their safe code, the last reached it after 304 ns
  lock lost at 5479816.0 ns for 5894 ns; trips high after 124 ns, solver control reset after 124 ns
  solver control reset released 1027.2 osc cycles after lock returned (at least 1024)
  core 0 CRC 90e8a6b3 before the lock loss, 90e8a6b3 after
top_tb pll_lock: PASS (0 errors, 6763 steps, sdram 0 violations)
```

The cut reply ended with one byte of TX_ER, as the Ethernet page has it for
an aborted FIFO. The bench first failed on that (`TX_ER asserted in a reply
frame`), so TX_ER is now accepted around a reset only. The read-back also
differed at first on `CODE` of every DAC channel, which rightly changes from
0 to the safe code, and on `BOOT_COUNT` and `STATUS`, so those registers
are compared with the model but left out of the before-and-after digest.
A third false alarm was a trip mismatch right after leaving the safe state,
because the model changes its trips only at its next step. The trip check
now pauses for two steps around that write.

`pll_resume` runs the cores before the loss and after the resume and fails
on the overrun, like the other step tests. Its lock-loss part passed.

Four plants in copies of the RTL each failed `pll_lock` with their own
symptom (`make tb-plant`):

| Plant | Fault | First error |
|---|---|---|
| top-hold | control reset ends at lock | `solver control reset released 3.2 osc cycles after lock returned, fewer than 1024` |
| top-config | control reset also resets the configuration | `fallback write of 0 on DAC channel 0, safe code 1000` |
| top-halt | safe state ignored by the core | `core running 001 before the host resumed it` |
| top-fallback | osc-domain writer waits for the lock | `DAC channel 0 not at its safe code 1.92 us after PLL A lost lock` |

## The resets test

The old test failed for two reasons that were its own, and we fixed both.

The `J` registers read back zero where the model had values. The read came
before any solver reset, after the core had run, so the cause was the core
overrun (the core never commits a step) and not a reset. The test no longer
runs a core. It loads nonzero initial values instead, and compares every
register before and after the resets.

The SDRAM model flagged a refresh gap of 205 us across the sdram reset. The
capture page has the controller restart with its 200 us initialization and
every earlier record count as not written after that reset, so the gap is
specified. The model now takes a drop of `sdram_cke` as a restart, forgets
its contents and checks the whole initialization again. Timing that wait
from the rise of CKE at first reported `command 199990 ns into the power-up
wait`, one cycle short of the page's "20,000 cycles with CKE high". SDR
parts time the wait from a stable clock with CKE raised during it, so the
model now times it from the first clock edge or the CKE drop, and the
one-cycle difference against the page is noted on the verification page.

The test now also repeats a cut reply during the eth_tx reset and as it
ends, which brings back the stored reply word for word, checks that each
reset touched only its own domains, and after the reset command reads every
register. That last check found a defect in the RTL:

```
  ERROR: read of 200010 gives 00000021, model 00000000
  ERROR: 6 registers read nonzero after the configuration reset: 100008=ffffffff 100010=00000021 ...
top_tb resets: FAIL (8 errors, 3328 steps, sdram 0 violations)
```

`CONFIG` of every core reads `0x021` after the configuration reset (at
power-on and after the reset command), because `kh_core` resets `cfg_m` to
1 and `cfg_p` to 2. The interface page has registers never written since the
configuration reset read as zero, and the model reads zero. The solver
already clamps `m` and `P`, so resetting both fields to zero would match the
page. `CRC` reads `0xFFFFFFFF` there too, which we accept, because it is
not valid before a scan.

## Capture

The new `capture` test streams 16 signals of the three halted cores, reads
back frames below, across and beyond the write count, and runs a forced
trigger. It first failed with 41 dropped records and a write count of 54
against 129 records, because the capture started 140 us before the SDRAM
was ready and the FIFO filled. The test now waits for `SDRAM ready`.

```
  streaming: 129 records numbered, 125 written, 131 model steps
  triggered: STATUS 0000001c, trigger record 23, 49 records numbered, 49 written
  1536 record words compared with the model
top_tb capture: PASS (0 errors, 580 steps, sdram 0 violations)
```

A copy of the bench with one record bit flipped and `POST_COUNT` off by one
failed with `record 21 word 3 is 00000001, model 00000000` and `trigger
record and counts do not agree with POST_COUNT`. Another copy, told a
write count 2,000 records too high, failed with `readout frame from record
1125 below the write count 2125 has flags 2`. The records of halted
cores are all zero, so the record check sees no real values yet.

## Coverage

`make tb-coverage` over the eight tests before this work and the eleven
after it, 300 steps each and failing tests included, gives:

| Directory | Lines | Before | After |
|---|---|---|---|
| `rtl/arith` | 323 | 98.1 % | 98.1 % |
| `rtl/capture` | 264 | 59.8 % | 94.7 % |
| `rtl/core` | 436 | 95.4 % | 95.9 % |
| `rtl/eth` | 506 | 85.2 % | 88.5 % |
| `rtl/system` | 270 | 89.6 % | 94.8 % |
| total | 1,799 | 86.9 % | 93.9 % |

The capture writer went from 33 to 92 % and the readout from 47 to 89 %.
The executor's error paths bring `kh_eth_exec` from 80 to 92 %.

The remaining gaps are mostly in the receive and transmit MACs (85 and
83 %), ARP and ICMP frames and their errors, which no top-level test sends.

## Not checked

- No resume after a lock loss has passed, because the cores overrun.
- Whether `Y` survives a solver control reset is open. `kh_lane` clears the
  written flags of `Y` and `kh_core` resets the bank select on `rst_ctl`,
  which reads as if `Y` returns zero after a lock loss where the model and
  the page keep it. `pll_resume` reads `Y` after the loss, but the overrun
  hides it, since no step ever commits.
- The records of running cores and the NaN marks of a faulted step, which
  need a finished step. `kinglet_top` wires the capture `fault_code` input
  to zero, so a NaN mark would carry code 0 instead of the fault code.

## After the second core

With the second version of the core the forced converter finishes its steps
in 90 cycles, so `phase` and `clock_stop` pass and moved to
`test-tb-top-link`. `phase` measures the worst gate edge to DAC write at
160.5 cycles on every core against 180. `resets` passes since `CONFIG` resets
to zero. `load` and `fault` run the mixed converter on one core, which still
overruns, and stay in `test-tb-top-steps`.

`pll_resume` runs the forced converter on every core and now fails on its own.
Its first errors come before the lock loss: the halt check is armed while the
cores still run (`core running 111 before the host resumed it`), and a read of
`W` while the cores step is compared with the model at another step. After
the resume, `W`, `J` and `Y` differ from the model. The most likely cause is
that the testbench steps the model whole at `step_start`, so the model keeps
the step that the control reset cuts short in the core. The specification
does not yet say what a control reset does to a step in flight, so this is a
question for the system page before it is a fault of either side. It runs
alone as `test-tb-top-resume`, a listed failure, until that is settled. `Y` read zero
after the loss before this change, because its written flags and bank select
were reset by the control reset; they now reset with the configuration only,
and `Y` reads back nonzero values after the loss.
