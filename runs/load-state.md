# load-state: the first DAC write after a load carries `J_INIT`

A DAC channel on a history term wrote, on the first step after a load, the
code of a zero operand (after a control reset) or of the last `j` of the run
before, where the model writes the code of the `J_INIT` that the load set. The
load (`kh_sched_core`) wrote the state store but presented nothing, because
the result streams carried values only inside a step, and a channel's operand
changes only with a presented value or a control reset. Trips and capture
records of a selected `j` or `w` kept their old values after a load for the
same reason, where the model reads the loaded state.

## Mend

While a load writes the state store, the core now presents every history
term (index 32 + entry, entries 0 to 31) and then every `w` (16 to 19, zero
from `m` up) on stream 1, one a cycle and a cycle after each write, with a new
output `res_load` high (0a457ab). The DAC channels take a load value like any
other value, into the operand or, while a write is owed, into the holding
register. A load value belongs to no step, so `res_load` keeps it from being
marked as a value of the core's next step: without that, a fault of the first
step after the load at `out_done` or `step_done`, followed by a clear and a
run, made the channel write its safe code where the model writes `J_INIT`.
Trips and capture take load values as presented values, so they follow the
loaded state as the model does. The units, system and capture pages state the
rule (7037d6c).

A load that follows its core's last step within one step can put a second
beat of a signal into a capture queue. The capture page gives the bound:
beats are lost (with `STATUS` bit 5) only if more than eight selected signals
share the core's stream 1 and the step's own beats still wait in the pause
after the seal. This was reasoned, not tested.

## DAC block timing

With the load flag alone (0a457ab) the block placed differently, and at two
streams seed 2 missed 125 MHz by 0.09 ns on a channel's request through its
bus's choice, a path the flag does not touch: kept capture and dropped-tail
flag, take and move, the change and ready terms, five LUT levels before the
bus. The kept capture is now decided in the compare cycle into one register,
the waiting hold and the four quiet cycles after a change come from registers
of their own, and ready is one sum of the arrival of a value and the owed
write (15169eb). The DAC bench's plants that named the old lines follow the
new ones and are caught.

`make dac-area dac-ooc` (`--out-of-context --freq 125 --placer static`,
seeds 1 to 4):

| RTL | cells, 2 streams | MHz, 2 streams | cells, 5 streams | MHz, 5 streams |
|---|---|---|---|---|
| 01df44b (`runs/dac-late-hist.md`) | 17,609 | 134.43, 129.50, 132.26, 133.99 | 21,112 | 116.29, 127.16, 126.14, 124.12 |
| 0a457ab, load flag | 17,641 | 138.52, 123.69, 131.10, 127.15 | 21,220 | 114.18, 125.31, 124.91, 123.59 |
| 15169eb, request from registers | 17,593 | 136.97, 134.03, 129.94, 138.48 | 21,112 | 121.43, 121.24, 113.65, 122.40 |

At two streams, the image's width, every seed meets 125 MHz again and the
worst is 129.94 MHz against 129.50 at 01df44b. At five streams the worst seed
is slower, 113.65 MHz against 116.29: seed 3's path runs from a channel's
`SELECT` register through the index compare into the kept-capture register,
8.80 ns of which 4.48 ns are three long nets, and the other seeds' worst
paths (8.17 to 8.25 ns) are the request chain and the tap's operand into the
first code stage, with 1.4 to 1.5 ns nets between distant slices.

```
s2/seed3.log: Info: Max frequency for clock 'clk': 129.94 MHz (PASS at 125.00 MHz)
s5/seed3.log: ERROR: Max frequency for clock 'clk': 113.65 MHz (FAIL at 125.00 MHz)
```

## Core out of context

The load presentation adds a 44-bit value register, its index and a third
input to stream 1's output multiplexer in `kh_sched_core`. `make
sched-route` (`--out-of-context --freq 93.75 --placer static`, seeds 1 to 4
side by side), MHz:

| RTL | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 60b3a11, before (same figures as 2caa324) | 99.87 | 88.56 at 2caa324, stopped here | not finished at 2caa324, stopped here | 100.29 |
| 15169eb, load presentation | not finished after 11,920 s of routing (5,239 arcs queued) | 90.94 | 95.31 | 91.88 |
| 0ed07ca, with the halt fix | 97.31 | not finished after 6,051 s of routing (5,958 arcs queued) | 93.94 | 94.39 |

The run at 60b3a11 reproduced 99.87 and 100.29 MHz exactly, so the tools
match those of the README's figures. At 15169eb the worst paths are the state
store's read (4.26 ns from the block RAM without its output register) into
the operand store's rounding (seeds 2 and 4, 10.88 to 11.00 ns), a path that
the change does not touch, and seed 3 meets 93.75 MHz for the first time. At
0ed07ca the worst path on seeds 1, 3 and 4 runs from a table store's block
RAM into the issue block's late parity flag (10.28 to 10.65 ns). Seed to seed
the figures move by 10 MHz with any change of the netlist, so the table shows
each seed rather than a single figure.

## Tests and what was not checked

Before the mend, the top-level `load_history` test failed with 1,092 errors
(`first write of channel 6 after the first load: code 8000, model 12125`) and
`late_history` with a nonzero `J_INIT` with `DAC channel 6 code 8000, model
9125`; with it both pass (0598abd, `make test-tb-top-relock`). The DAC
bench's `load` case, the core bench's load checks and their plants are on
the verification page and in `runs/tb-sched.md`.

The capture record and trip lines of a load's own step are not compared,
because the model takes the `CTRL` write at the next step boundary. No test
makes a load follow a short step closely enough to put two beats of a signal
into one capture queue. The layout of this RTL did not finish routing
(`runs/top-full-9.md`).
