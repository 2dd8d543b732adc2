# Microprogram of the scheduled core

The compiler now writes the scheduled core's microprogram into every image it
can fit. `host/kinglet/ucode.py` takes the static schedule (plan variant
`n8-l1`), allocates the plain entries of the value file, the part memory and
the operand store by live range, gives every carried operand its banked
operand-store entry, schedules the prologue with the same list scheduler and
checker, and encodes each cycle's actions by the bit layout of the scheduled
core page. The 128 words go out as `UCODE` writes and the header as a
`UCODE_HEADER` write, just ahead of the image's final load command, so the
load runs the prologue of the program it belongs to. `ROW` and `GTERM` stay in
the image for the model.

`host/kinglet/ucode_sim.py` executes the encoded words on a cycle model of the
page's datapath: banked stores with their bank bits and written marks, one
write port each, read delays of one cycle (value file, part memory) and two
(operand store, state store), table words two cycles after the read, N signs
at 5 and rounded results at 7, L results at 8 or 9, `rcp` from the `det G`
result plus 8 and sine values at 4. The arithmetic is the bit-exact model's,
called through its C interface, and the executor compares every value it
presents on the streams and every register after each step with
`kh_model_c` running the same image and gates.

## Decisions the page leaves open

- `out_done` is placed one cycle after the last `y` or `w` is presented, which
  is two cycles after its result, so the values arrive a cycle before
  `out_done` as the DAC budget asks.
- `step_done` is placed at the last write, sign or history-term presentation
  of the step, so the core never has to hold it. History terms leave from the
  cycle after `out_done`.
- A two-beat L row lands 9 cycles after its last beat (the timing table read
  literally), and L takes no beat in the cycle after it, because the core
  runs the row's second half there.
- Row fields of an L row (pass-through term, rounding, kind, destinations,
  index, late bit) are repeated on every beat and taken from the last one.
- The new `w` is needed twice in the operand store: plain for the post-solve
  pass and banked for the next step's first parts. Its `VADD` writes the plain
  entry and a second L issue of `w * 1.0` the banked one, because a copy from
  the state store would read the old bank.
- Every source in use gets a sine value and the N issue, whatever its mode, so
  a host write of the mode between steps needs no other program.
- A program that does not fit (step program over 96 words or prologue over 32)
  is left out of the image, and its meta says why. Such models are not
  admitted anyway.
- The model refuses a run only once a header has been written since the
  configuration reset, so the committed images of the second core still run.
- The CRC takes the `UCODE` words in address order and then the header, as the
  RTL scans them.

## Store peaks

Peak live plain entries in the step program (`python3 -m kinglet.ucode`, from
`make sched-ucode`). Every image fits the 64 entries of each store. The
operand store also holds the banked entries listed.

| Image | m | Step words | Prologue words | Value file | Part memory | Operand, plain | Operand, banked |
|---|---|---|---|---|---|---|---|
| forced | 2 | 67 | 15 | 6 | 4 | 2 | 6 |
| discharge | 1 | 50 | 2 | 3 | 1 | 1 | 2 |
| lane1 | 1 | 62 | 15 | 4 | 2 | 1 | 4 |
| natural_lines | 3 | 99 | 18 | 14 | 5 | 3 | 11 |
| natural | 4 | 127 | 21 | 27 | 6 | 4 | 14 |
| natural_light | 4 | 127 | 21 | 27 | 6 | 4 | 14 |
| mixed | 4 | 153 | 20 | 26 | 9 | 7 | 12 |
| lanes4 | 4 | 153 | 30 | 28 | 20 | 8 | 23 |

The value file peaks at 28 of 64, so the risk the page lists (more than 64
live entries) did not arise. The `lanes4` prologue, with 23 operand copies for
one write port, takes 30 of its 32 words.

## Executor against the model

`make sched-ucode` ran 2,000 steps of each image. The converters use their own
gate stimulus, and the m = 3 and m = 4 programs ran with a long step (longer
than 90 cycles), which only the executor allows.

```
forced.image.json: 2000 steps equal to the model (step program 67 words, prologue 15)
discharge.image.json: 2000 steps equal to the model (step program 50 words, prologue 2)
natural.image.json: 2000 steps equal to the model (step program 127 words, prologue 21)
natural_lines.image.json: 2000 steps equal to the model (step program 99 words, prologue 18)
natural_light.image.json: 2000 steps equal to the model (step program 127 words, prologue 21)
mixed.image.json: 2000 steps equal to the model (step program 153 words, prologue 20)
lane1.image.json: 2000 steps equal to the model (step program 62 words, prologue 15)
lanes4.image.json: 2000 steps equal to the model (step program 153 words, prologue 30)
```

The first run of the executor failed on the discharge image at step 0 (`w0`
differed in its last bits). A minor that reduces to one signed factor had its
sign counted twice, so the scale of an m = 1 model was negated. With the sign
taken once, every image matched.

`make test-sched` runs shorter versions in CI and plants faults into copies of
the compiler with its checker blinded. Each is caught by the executor:

| Planted fault | Caught as |
|---|---|
| `L_N` 6 instead of 7 | a write after `step_done` |
| `L_L` 7 instead of 8 | a value-file read before its write |
| operand store readable 1 cycle after its write instead of 2 | an operand read before its write |
| sine value written at 3 instead of 4 | two operand-store writes in one cycle |
| `n_negate` flipped in the scale of `dw0` | `w0` differs from the model |

The schedule's own checker catches the same latencies before encoding.

## Not run or not checked

- No RTL has run these words here. The executor is our reading of the page,
  so an error shared by the page reading and the executor would pass.
- The mixed converter's timed source writes start at 30 ms and were not
  reached in 2,000 steps. Faults were not exercised, and the overflow of a
  source or of a carried `RNE18` is raised in the step that computes it, not
  in the step that uses it as the model has it.
- A row operand that reads as zero (index 20 or more, or `w` beyond `m`)
  leaves its slot out, so its table word is not checked for parity.
