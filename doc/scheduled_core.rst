Scheduled core
==============

The scheduled core is the third version of the core. It computes exactly what
the core page defines, bit for bit, with the operators of the number formats
page, but it has no issue logic of its own. The compiler schedules every
operation of the step into fixed cycles and writes a microprogram of one wide
word per cycle, and the core reads one word per cycle and does what it says.
The schedule is the same for every switch state, because the table layout is.
This page is the plan of that core, as fixed after its review (cases R11 to
R22 of the design review). It is not built yet, and the second version
described by the core page is what the RTL holds today.

The scheduled core is meant to fit three cores into the device with the
forced converter and every other model of up to three interface unknowns
admitted. It does not admit models with four unknowns, and neither does any
unit set that fits the device (below).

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
bank ``s`` of the lane that the issue names. Slot ``k`` of L takes its table
word from lane ``k``, from any of the lane's eight banks, because word
``r*m + c`` of every lane's G block sits in the same bank and a G sum must
take one word from each lane in one beat. A g-term of lane ``k`` therefore
issues in slot ``k``, and two g-terms of one lane in one residual row take two
beats. No operand index is rotated and no word is moved at run time.

N reads its operands from an operand store with one copy per slot, each an
EBR of 128 entries of 26 bits written by one shared port. It holds ``RNE18`` of
the history terms, the sources, ``wp``, the old and new ``w``, ``dw`` and the
scaling inputs, with two banks for the history terms and the sources. L reads
the solver's values from a value file in LUT RAM with one copy per slot input.
The history terms, sources and ``w`` that L needs (g-terms, ``R w``) are copied
into the value file from the state store, which keeps them at full precision
in two banks and has one read port for the datapath and one for the bus. The
compiler allocates the entries of the value file over the step.

Slot 0 of N can take its first factor from the table word, from the
reciprocal (the scale ``RNE18(N_c) * rcp``) or from a source amplitude (the
sine product ``A * s``), and N takes either kind of pass-through term, chosen
per issue: a value (``y_part`` from a part memory of 64 values) or an operand
(a source offset).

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

That is about 221 bits (the table below), so the microprogram takes seven
EBRs of 96 words. A result carries its destination with it through the unit's tag, so the
microprogram says where a result goes when it issues the operation, and the
core has no result routing of its own beyond the tag decode.

The pass count, the number of unknowns, the enabled lanes and the rows are
fixed when the model is compiled, so all of them are in the microprogram. The
registers ``ROW`` are replaced by the microprogram region ``UCODE``, whose
header repeats ``m``, ``P`` and the lane enables. A run command is refused
while ``CONFIG`` differs from the header, so the core never runs a program
that the model would compute differently. The model still reads rows from the
image, because it computes the step as the core page defines it and needs no
schedule.

Everything a step writes goes to the bank that the next step reads, and the
bank bits flip at the commit at the end of the step. A faulted or abandoned
step therefore leaves the last completed step's values in place, as the core
page requires. ``wp``, the operand copies and the next step's sources are
formed by the tail of each step's program, so a short fixed prologue forms
them after an initial-state load and before the first step of a run. Sources
for the next step are computed at a fixed cycle of the program, and a
``SOURCE`` write that arrives after that cycle is held (its acknowledge
delayed) until the step boundary, so it still acts in the next step.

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

Stores
~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Contents
     - Form
     - Read ports
   * - operand store
     - ``RNE18`` of ``j`` and ``u`` in two banks, ``wp``, old ``w``, ``dw``,
       new ``w``, ``RNE18(N_c)`` and the sine values ``s``
     - eight EBRs, 128 x 26 bits, one shared write port
     - one per N slot
   * - state store
     - ``j``, ``u`` and ``w`` as values, in two banks
     - two EBRs (44 of 72 bits), one write port
     - one for the datapath (copies into the value file, L's pass-through
       term), one for the bus
   * - value file
     - the solver's values (``G``, ``R``, ``r``, minors, determinants,
       ``dw``, ``dj``), allocated by the compiler
     - LUT RAM, 64 x 44 bits, eight copies, one shared write port
     - one per L slot input
   * - part memory
     - ``y_part`` of OUT and HIST rows with a ``w`` term
     - LUT RAM, 64 x 44 bits
     - N's pass-through term
   * - microprogram
     - one word per cycle of the step
     - seven EBRs, 96 words
     - one, read two cycles ahead

The state store's bus port is what the bus reads back, so ``W`` and ``J``
need no registers of their own.

Microprogram word
~~~~~~~~~~~~~~~~~

Word ``t`` acts in cycle ``t`` of the step, counted from ``step_start``. An N
or L issue in cycle ``t`` takes the table words that its lane's read of cycle
``t - 2`` returned and operands addressed in cycle ``t - 1``. A result carries
its destination through the unit's tag and is written in the cycle it leaves
the unit.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``read_en[k]``, ``read_group[k]``
     - 4 x 4
     - lane ``k`` reads group ``read_group`` of its present state
   * - ``form[k]``
     - 4
     - lane ``k`` takes its natural bits into its state (end of a pre-solve
       pass)
   * - ``n_valid``, ``n_lane``
     - 3
     - N issues a row of lane ``n_lane``
   * - ``n_slots``
     - 8
     - slot ``s`` takes bank ``s``; an unused slot adds zero
   * - ``n_index[s]``
     - 8 x 6
     - operand-store entry of slot ``s``
   * - ``n_first``
     - 2
     - slot 0's first factor: the table word, the reciprocal (scale) or a
       source amplitude (sine product)
   * - ``n_negate``
     - 1
     - negates slot 0's product (the sign of column ``c`` in the scale)
   * - ``n_pass``, ``n_pass_addr``
     - 2 + 5
     - pass-through term: none, a part-memory entry, a source offset
   * - ``n_round``
     - 2
     - sign only, 18 bits or 36 bits
   * - ``n_kind``, ``n_dest``
     - 3 + 6
     - natural bit of the pre-solve or post-solve pass, part memory, ``y``,
       ``dj`` into the value file, ``dw``, source ``u``
   * - ``n_late``
     - 1
     - a fault of this row is late
   * - ``l_valid``
     - 1
     - L issues a beat
   * - ``l_a[s]``
     - 4 x 11
     - slot ``s`` first factor: zero, the table word of bank ``s`` or
       ``s + 4`` of a lane, a value-file entry, or one
   * - ``l_b[s]``
     - 4 x 9
     - slot ``s`` second factor: zero, a value-file entry, a state-store
       entry, or one
   * - ``l_negate``
     - 4
     - negates the product of slot ``s``
   * - ``l_pass``
     - 7
     - pass-through term from the state store, or none
   * - ``l_last``, ``l_round``
     - 1 + 2
     - last beat of the row; result rounded to 24, 36 or 18 bits
   * - ``l_kind``, ``l_dest``
     - 3 + 6
     - value file, new ``w_c``, new ``j``, ``det G`` (also starts the
       reciprocal)
   * - ``l_late``
     - 1
     - a fault of this beat is late
   * - ``copy``
     - 13
     - ``RNE18`` of a state-store or value-file entry into the operand store
   * - ``out_done``, ``step_done``
     - 2
     - the step's strobes

That is 221 bits, seven EBRs of 36 bits. The exact bit positions belong in the
interface page once the compiler writes the word.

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
   * - sequencer and microprogram (seven EBRs)
     - 400
     - estimate
   * - operand store (EBR) and its write port
     - 300
     - estimate
   * - value file (eight copies) and part memory in LUT RAM
     - 2,500
     - 396 DPR16X4 at six cells, with their write ports
   * - tag decode, natural bits, switch states, gate selection
     - 1,200
     - estimate
   * - registers, bus, CRC, readback
     - 2,500
     - estimate
   * - one core
     - 20,400
     - 21,300 with the packing factor below

nextpnr packed the whole design at ebb8792 into 4.3 % more cells than this
counting rule gives, so the figures below are scaled by 1.043. Three cores then
take about 63,900 cells. The rest of the design took about
26,000 at commit ebb8792, of which the DAC block with its selection is the
largest part, so with two streams a core and a DAC block of about 6,000 cells
the device holds about 84,200 cells, 101 %. That is still too full to route at
93.75 MHz. Two further changes bring it down:

- the sine product on N instead of its own FDP (the offset as N's
  pass-through term), which saves about 1,600 cells a core,
- a reciprocal on multipliers (a seed from an EBR, one refinement, and an
  exact correction of the last bit), which saves about 1,300 cells a core.

With both the three cores take about 55,200 cells and the device about
75,500, 90 %. The customer's estimate is about 47,600 LUTs, and the plan of
the architecture keeps the device below about 70 % to route well at
93.75 MHz. Neither holds, and no unit set we priced comes near them with the
number formats of this design, so both stay listed misses. A second L or an
adder for the G and R sums on every core would bring the device to about 103
or 113 %. Every estimate above is checked by synthesis of the first built core
before the others are built on it, and the DAC block and the other system units
are revisited with the same method.

A core takes 52 EBRs (32 tables, eight operand-store copies, seven for the
microprogram, two for the state store, two for the sine table and one for the
reciprocal's seed), so the device takes 178 of 208 with capture and Ethernet,
against 130 in the customer's table. It takes 24 multipliers a core (eight in
N, twelve in L, three in the reciprocal and one for the sine interpolation),
84 for the device with the DAC channels' twelve, within the 96 of that table.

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
so a pass of the mixed converter (18 PASS rows of three or four terms) issues
in 18 cycles where the second version's lanes needed six. For models with up
to two unknowns the solve is short and the figures move by a few cycles.

Four unknowns cannot be admitted. The chain from the final state to a
``dw`` runs through the R sums, the residual, a minor of column 4, a numerator
and the scale, four long sums of 8 cycles and a narrow one of 7, and every
output with a ``w`` term needs a second part after it. For the natural
converter, with every operation on a unit of its own, the DAC write comes at
cycle 87 with no margin and at 89 once the EBR reads are counted; one L gives
102, one L with a G adder 100, and two L 94. The mixed converter's 18 PASS
rows on one N put its final state at cycle 29 and its DAC write at 106 even
with unlimited solver units. This is the third design that misses the
four-unknown models, after the first core (116 to 187 cycles a step) and the
second (``dw`` 80 to 88 cycles after the final state). Admitting them needs a
shorter solve chain (fewer dependent long sums, or long sums faster than 8
cycles), not more units, and more units do not fit.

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

- The value file may need more than 64 live entries for a large model, which
  would double it.
- The microprogram word may exceed seven EBRs once every field is laid out
  (at least 208 bits by the review's count).
- The reciprocal on multipliers may take about 10 cycles instead of 7, which
  moves the forced converter's DAC write from about 82 to 85 of 87.
- An EBR read takes one cycle more than the LUT RAM reads of the second
  version, which the schedule absorbs but which lengthens short paths such as
  ``wp`` into the first pass.
- The unit figures are out of context. Placed with the rest of the design they
  will lose speed, and the step has no slack to give them extra pipeline
  stages on the deadline path.
