Scheduled core
==============

The scheduled core is the third version of the core. It computes exactly what
the core page defines, bit for bit, with the operators of the number formats
page, but it has no issue logic of its own. The compiler schedules every
operation of the step into fixed cycles and writes a microprogram of one wide
word per cycle, and the core reads one word per cycle and does what it says.
The schedule is the same for every switch state, because the table layout is.
This page is the plan of that core. It is not built yet, and the second
version described by the core page is what the RTL holds today.

Why a third version
-------------------

Three cores of the second version do not fit the device. One core takes about
45,400 logic cells and the whole design about 169,700 against 83,640. We
synthesized ``kh_core`` at commit 7862a91 with its hierarchy kept
(``read_slang --keep-hierarchy``, ``synth_ecp5 -nowidelut -noflatten``) to see
where the cells go. A logic cell here is a LUT4, a carry cell counts two and a
16 x 4 LUT RAM six (four for its storage and two for its write port), which is
how nextpnr packs them.

.. list-table::
   :header-rows: 1

   * - Part of one core
     - LUT4
     - CCU2C
     - DPR16X4
     - Logic cells
   * - four lane FDP units (narrow, four slots, two beats)
     - 10,005
     - 1,300
     - 0
     - 12,605
   * - four lanes without their FDP units
     - 5,922
     - 192
     - 732
     - 10,698
   * - four table stores (parity, read clearing)
     - 1,240
     - 0
     - 0
     - 1,240
   * - solver without its units
     - 4,629
     - 148
     - 241
     - 6,371
   * - long FDP unit
     - 3,869
     - 398
     - 0
     - 4,665
   * - reciprocal
     - 853
     - 465
     - 0
     - 1,783
   * - sources with the sine unit and its FDP
     - 1,751
     - 258
     - 60
     - 2,627
   * - core registers, bus, CRC, copies
     - 4,189
     - 92
     - 174
     - 5,417
   * - whole core
     - 32,458
     - 2,853
     - 1,207
     - 45,406

Arithmetic is about 21,000 cells and control and memory about 24,000. Half
of the control is there to decide at run time what to issue next: each lane
builds an issue order, counts outstanding rows and signs, and rotates operand
indices, and the solver keeps a scoreboard of its operations. The other large
item is the operand copies in LUT RAM, one per multiplier slot and lane.
Sharing FDP units alone does not reach the device. We estimated four lanes
sharing one narrow unit with the rest unchanged at about 24,000 cells a core,
which with the rest of the design is still about 104 % of the device.

The design
----------

A core has one narrow FDP unit (N) with eight slots, one long FDP unit (L)
with four long slots, the reciprocal, the four lanes' table stores and the
sine generator. The units are those of the second version, so their bit-level
behaviour and their tests carry over.

.. list-table::
   :header-rows: 1

   * - Unit
     - Issue
     - Latency
     - Multipliers
   * - N, narrow FDP
     - one row of up to eight terms a cycle, sign-only or rounded to 18 or 36
       bits, one pass-through term
     - ``L_sign`` 5, ``L_n`` 7
     - 8
   * - L, long FDP
     - up to four long products a cycle, rows of more than four terms in
       consecutive beats
     - ``L_l`` 8
     - 12
   * - reciprocal
     - one input a step
     - ``L_rcp`` 7
     - 0
   * - table store
     - one group of eight words per lane a cycle
     - ``T_read`` 2
     -

Every row of the row program becomes one issue of N in some cycle, with the
table read of its lane two cycles earlier. A row's words sit in one group of
eight, and word ``i`` is in bank ``i mod 8``, so slot ``s`` of N always takes
bank ``s`` of the lane that the issue names. The G words and g-terms go to L
the same way, slot ``s`` of L taking bank ``s`` or ``s + 4``. No operand index
is rotated and no word is moved at run time.

N reads its operands from an operand store with one copy per slot, each an
EBR of 64 entries of 26 bits written by one shared port. It holds ``RNE18`` of
the history terms, the sources, ``wp``, the old and new ``w``, ``dw`` and the
scaling inputs. L reads from value stores in LUT RAM, one copy per slot input
(eight copies of 32 entries of 44 bits). The compiler allocates the entries of
the value stores over the step, so a value sits only in the copies that read
it and only while it is live.

The microprogram word of cycle ``t`` holds, for that cycle:

- the group each lane reads,
- the N issue: its lane, first word and term count, the operand index of each
  slot, the rounding mode, the pass-through source and the destination,
- the L issue: the source of each slot input, the sign of each product, the
  rounding mode and the destination value-store entry,
- the operand-store and value-store writes that are not results of this cycle
  (copies of ``RNE18(w)``, ``RNE18(j)``, sources),
- when each lane forms its new state from its natural bits,
- the strobes ``out_done`` and ``step_done`` and the start of the reciprocal.

That is about 180 bits, so the microprogram takes five EBRs of 90 words. A
result carries its destination with it through the unit's tag, so the
microprogram says where a result goes when it issues the operation, and the
core has no result routing of its own beyond the tag decode.

The pass count, the number of unknowns, the enabled lanes and the rows are
fixed when the model is compiled, so all of them are in the microprogram. The
registers ``ROW`` are replaced by the microprogram region ``UCODE``. The
model still reads rows from the image, because it computes the step as the
core page defines it and needs no schedule.

Faults are checked as before. Parity and the illegal exponent are checked on
the words that N or L takes in each cycle, the overflow on each result, and
the det fault on ``det G``. Every check belongs to the step, and the safe-code
and write-back rules of the core page are unchanged. The microprogram marks
which issues are late (HIST rows, the post-solve pass), so a fault of theirs
is a late fault.

Results
~~~~~~~

Each core presents two result streams instead of five: N's outputs ``y``
and L's ``w`` and history terms. With six streams for the device instead of
fifteen, each DAC channel, trip and capture slot selects from six, which
removes about two thirds of the selection logic of the DAC block.

Size
----

The estimate takes the measured figures of the units (out of context, commit
7862a91, ``synth_ecp5 -nowidelut``) and estimates the rest.

.. list-table::
   :header-rows: 1

   * - Part of one core
     - Logic cells
     - Source
   * - N, eight slots, one beat
     - 4,221
     - measured (3,531 LUT4, 345 CCU2C, 8 MULT18X18D)
   * - L, four long slots
     - 4,665
     - measured in the core
   * - reciprocal
     - 1,783
     - measured in the core
   * - sine generator with its own FDP
     - 1,796
     - measured in the core
   * - table stores, parity of the words in use, lane selection into N and L
     - 1,000
     - estimate
   * - sequencer and microprogram (EBR)
     - 400
     - estimate
   * - operand store (EBR) and its write port
     - 300
     - estimate
   * - value stores (LUT RAM) and their write port
     - 2,300
     - estimate
   * - tag decode, natural bits, switch states, gate selection
     - 1,200
     - estimate
   * - registers, bus, CRC, readback
     - 2,500
     - estimate
   * - one core
     - 20,200
     -

Three cores then take about 60,600 cells. The rest of the design took about
26,000 at commit ebb8792, of which the DAC block with its selection is the
largest part, so with two streams a core and a DAC block of about 6,000 cells
the device holds about 80,600 cells, 96 %. That is still too full to route at
93.75 MHz. Two further changes bring it down:

- the sine product on N instead of its own FDP (the offset as N's
  pass-through term), which saves about 1,600 cells a core,
- a reciprocal on multipliers (a seed from an EBR, one refinement, and an
  exact correction of the last bit), which saves about 1,300 cells a core.

With both the three cores take about 51,900 cells and the device about
71,900, 86 %. The device should stay below about 70 % to route well at
93.75 MHz, so every estimate above is checked by synthesis of one core before
the others are built on it, and the DAC block and the other system units are
revisited with the same method.

Schedule
--------

The compiler lists every operation of the step as a node of a graph with its
inputs, its unit and its latency, and schedules the graph into cycles by list
scheduling under these rules:

- N issues one row a cycle, L one beat a cycle, and each lane reads one
  group a cycle,
- a value can be read in the cycle after the last cycle of its write,
- the operand store and each value store take one write a cycle,
- the state of a lane for pass ``p + 1`` is formed after the last sign of
  its pass ``p``, and the final read of a lane waits for its final state,
- the gate sample is at cycle 0, ``out_done`` after the last ``y`` and ``w``,
  and every write-back is done by cycle 90.

The admission rule is unchanged: the path from the gate pin to the last DAC
write must be at most 87 cycles and the step's work must end by cycle 90.
Because the schedule is fixed, the compiler's figures are exactly what the
core does, and the core testbench checks them.

Where the time goes
~~~~~~~~~~~~~~~~~~~

The passes and the outputs share N, and the solve runs on L alone. A pass
takes one cycle per PASS row of the core instead of one per row of each lane,
so a pass of the mixed converter (eleven PASS rows) issues in eleven cycles
where the second version's lanes needed three or four. For models with up to
two unknowns the solve is short and the figures move by a few cycles. For
four unknowns the solve needs about 26 beats of long products plus the G and
R sums on L, and one L cannot finish it in time. The second version already
showed this (the mixed converter's ``dw`` at cycle 109 against about 65). A
second L, or an adder for the G and R sums, shortens the solve but costs about
4,700 or 2,900 cells a core. The compiler's schedule of the three test
converters decides the choice, with the sizes above beside it.

What does not change
--------------------

- The number formats, the operators and the step of the core page, and so the
  bit-exact model and its tests.
- The table format, the table layout and the table loader.
- The configuration registers other than ``ROW``, the sources, the
  initial-state load, the CRC scan (over ``UCODE`` instead of ``ROW``) and the
  fault rules.
- The top-level ports of the core, apart from the number of result streams.

Risks
-----

- The value stores may need more than 32 live entries for a four-unknown
  solve, which would double them.
- The microprogram word may exceed five EBRs once every field is laid out.
- An EBR read takes one cycle more than the LUT RAM reads of the second
  version, which the schedule absorbs but which lengthens short paths such as
  ``wp`` into the first pass.
- The unit figures are out of context. Placed with the rest of the design they
  will lose speed, and the step has no slack to give them extra pipeline
  stages on the deadline path.
