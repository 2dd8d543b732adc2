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
