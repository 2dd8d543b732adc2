# dac-fault-move: no value of a faulted step at the DAC pins

A DAC channel moved to another core right after its core faulted at
`out_done` wrote the faulted step's value. The channel's owed safe write took
its safe flag from the newest event alone (`owed_safe <= main_safe`), so an
`out_done` of the new core that joined it turned it into a result write, and
the operand register kept the faulted value with nothing to mark it. With
channels 9 to 11 on core 2, core 2 faulting at `out_done` in `d`, a `SELECT`
write moving channel 11 to core 1 in `r = d` and core 1's `out_done` in
`d + 1`, channel 11 made one write, 6053 in `d + 6`, the code of the faulted
value, where 6557 (its safe code) was due. The same holds for values that a
faulted step presents after its `out_done`: the channel took them and wrote
them at its core's next `out_done` after a resume, where the core itself
keeps its state.

## Mend

Each value that a channel keeps (operand and held value) now has the one-hot
core of its step in progress (`open`) and a `bad` mark, set when that core's
`out_done` comes with `out_fault` while the value is open; `step_done` closes
it. Values that a core presents from a faulted `out_done` up to its
`step_done` are not taken. A write of a bad value carries the safe code, an
owed safe write stays safe when an event joins it, and the mark is that of the
value the write carries, so a value entering with the channel's own
`out_done` decides it. The tap gives `tap_out_faulted` from one register. The
rule is on the system page (Settings and faults) and the interface page's row
for a move gives every boundary in cycles (2caa324).

The first version (beee002) read the mark of the operand being replaced. The
bench's `move` case found it: where a value entered with the channel's own
`out_done` over a marked one, the write went out early with the safe code
(224 of 6,010 sub-cases, one random step at two streams). 0cf2e22 took the mark
from the operand at the end of the cycle, and 24d8912 and 2caa324 restructured
it for timing without changing behaviour.

## Test

The DAC unit bench, written from the two pages, gained the `move` case
(6,010 sub-cases: the old core's `out_done` with and without a fault, the
move at `d - 3` to `d + 4`, the new core's `out_done` at `r + 1` to `r + 8`
with and without its own fault, its signal before, at or after the move or
never, the bus shared or not, a move 100 cycles after a fault, the old core
stepping again). Every write of the moved channel is checked for its exact
cycle and code. The random steps now drop a faulted step's tail and mark its
values. Three plants (`dac_owed_safe`, `dac_tail_drop`, `dac_mark_now`) are
caught by the case. `make tbu-dac` on the RTL of bf55995 with the new bench:

```
dac_tb: move, 6010 sub-cases, 21088 writes of channel 11 checked (661 joined, 7414 safe), 3193 wrong in 2969 sub-cases, 11984 writes of channels 9 and 10 on their rule, 33072 writes checked for faulted codes and 3183 carrying one
dac_tb: move, reported input, r = d+0: 6053 in cycle d+6
  ERROR: random steps: channel 6: code 0, expected 115 (out_done, cycle 25426)
dac_tb: FAIL (9025783 checks, 6454 errors)
```

| RTL | move case, wrong writes | writes of a faulted code | random steps | `make tbu-dac`, `tbu-dac-s2` |
|---|---|---|---|---|
| bf55995 | 3,193 in 2,969 sub-cases | 3,183 | fail | fail |
| beee002 | 224 sub-cases | 0 | one error at two streams | fail |
| 2caa324 | 0 | 0 | pass | pass (9,025,783 and 9,021,144 checks) |

## Cost

`make dac-area` and `make dac-ooc` (`--out-of-context`, 125 MHz, seeds 1 to 4):

| RTL | cells, 2 streams | MHz, 2 streams | cells, 5 streams | MHz, 5 streams |
|---|---|---|---|---|
| bf55995 | 16,766 | 131.27, 119.93, 128.70, 123.11 | not measured | 113.01, 124.18, 126.49, 124.42 |
| beee002 | 17,246 | 131.48, 124.24, 133.16, 128.40 | 20,946 | 117.32, 126.09, 124.18, 121.05 |
| 0cf2e22 | 17,210 | 102.57, 106.33, 109.97, 108.27 | 20,754 | 106.58, 109.34, 109.88, 106.18 |
| 24d8912 | 17,117 | 116.09, 111.98, 115.61, 112.84 | 20,613 | 108.52, 111.10, 103.75, 108.85 |
| 2caa324 | 17,105 | 116.29, 117.51, 119.33, 116.62 | 20,565 | 112.40, 106.38, 110.58, 117.05 |

A channel grew from 241 to 269 LUTs at two streams. The worst path at 2caa324
is the unchanged code stage of `kh_dac_arith` (the leading-bit search, the
rounding add and the code select), 8.51 to 8.60 ns at two streams and 8.90 to
9.40 ns at five, which the synthesis now maps one to two LUT levels deeper
than at beee002. On seed 3 at two streams the capture logic into the next
channel's ready count comes first (8.38 ns). The block misses 125 MHz on every run, where two
of four met it at two streams before. The stage's logic is unchanged, and no change
that shortens it without another cycle of `T_dac` has been found.

Not run: a top-level test with a `SELECT` move (the top-level bench has
none).
