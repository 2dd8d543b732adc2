Scheduled core
==============

The scheduled core is the third version of the core. It computes exactly what
the core page defines, bit for bit, with the operators of the number formats
page, but it has no issue logic of its own. The compiler schedules every
operation of the step into fixed cycles and writes a microprogram of one wide
word per cycle, and the core reads one word per cycle and does what it says.
The schedule is the same for every switch state, because the table layout is.
This page is the design of that core, as fixed after its review (cases R11
to R22 of the design review), and the RTL in ``rtl/sched`` builds it. The
figures below that are marked as estimates come from the plan; the measured
ones are in the run record of the third core.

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
     - ``L_sign`` 6, ``L_n`` 8
     - 8
   * - L, long FDP
     - up to four long products a cycle, rows of more than four terms in
       consecutive beats
     - ``L_l`` 9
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

Each bank of a table store has one output register, the block RAM's own
(``REGMODE`` ``OUTREG``), and the issue block selects a slot's word from those
registers. Yosys maps inferred block RAMs without it, so the table store
instantiates ``DP16KD`` for synthesis, with both ports on the solver clock and
both output enables high. A fabric register there cost 1,152 flip-flops a core
and sat in the most congested part of the placed device. In the selection, N
takes bank ``s`` of the lane that the issue names, and each slot of L takes
the bank that its address names in its own lane. Each N slot has its own copy
of the registered lane select. Parity and the illegal exponent are checked on
exactly the words taken.

We also built two register copies per table store, one for N and one for L,
each cleared for the words its unit does not take, so that the issue block
could OR the lanes and banks instead of selecting them. It saved about 1,200
cells a core, but the copies sit by their units while the block RAM outputs
feed both, and the placed design needed about 12 % more wire for them, which
the routing of the whole device cannot spare (``runs/top-full-4.md``). The
selection is kept.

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
per issue: a value (``y_part`` from a part memory of 16 values) or an operand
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

That is 261 bits (the table below), so the microprogram takes eight EBRs of
128 words, of which 96 hold the step program and 32 a prologue. A result carries its destination with it through the unit's tag, so the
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
bank bit of each store flips at the commit at the end of the step. A faulted
or abandoned step therefore leaves the last completed step's values in place,
as the core page requires. ``wp``, the operand copies and the next step's
sources are formed by the tail of each step's program, so a short fixed
prologue forms them after an initial-state load and before the first step of
a run. Sources for the next step are computed at a fixed cycle of the program,
and a ``SOURCE`` write that arrives after that cycle is held (its acknowledge
delayed) until the step boundary, so it still acts in the next step.

Faults are checked as before. Parity and the illegal exponent are checked on
the words that N or L takes in each cycle, the overflow on each result, and
the det fault on ``det G``. Every check belongs to the step, and the safe-code
and write-back rules of the core page are unchanged. The microprogram marks
which issues are late (HIST rows, the post-solve pass), so a fault of theirs
is a late fault.

Timing rules
~~~~~~~~~~~~

Cycle ``t`` counts from the cycle of ``step_start`` (``t = 0``), which is three
cycles after the gate pins are sampled. Word ``t`` of the step program acts in
cycle ``t``; the sequencer reads the microprogram ahead, so every field of a
word is in effect in its own cycle. These rules are all the compiler needs to
know about the hardware, and the core testbench checks the compiler's
schedules against the RTL.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - a lane's initial state, from the gates and ``n``
     - formed at the end of cycle 0, read from cycle 1
   * - a lane's table read in word ``t``
     - words reach N or L for an issue in cycle ``t + 2``
   * - an N issue in cycle ``t``
     - sign in cycle ``t + 6``, rounded result in ``t + 8``
   * - an L row whose last beat is in cycle ``t``
     - result in ``t + 9`` for one beat, ``t + 10`` for two
   * - the reciprocal, started by a ``det G`` result in cycle ``t``
     - ``rcp`` usable by an N issue from ``t + 8``
   * - a sine value started in word ``t``
     - written into the operand store in cycle ``t + 4``
   * - a result in cycle ``x`` with a value-file or part-memory destination
     - written in cycle ``x``, readable by an issue from ``x + 1``
   * - a result in cycle ``x`` with a state-store destination
     - written in cycle ``x``, readable from ``x + 2`` (by a copy or L's
       pass-through term)
   * - a result in cycle ``x`` with an operand-store destination (rounded by
       ``RNE18`` where it is a value)
     - written in cycle ``x + 1``, readable by an N issue from ``x + 3``
   * - a copy from the state store in word ``t``
     - into the value file in cycle ``t`` or into the operand store in
       ``t + 1`` (readable from ``t + 1`` and ``t + 3``)
   * - ``form[k]`` in word ``t``
     - lane ``k``'s new state, including a sign that arrives in cycle ``t``,
       is read from cycle ``t + 1``
   * - an N result ``y`` or an L result ``w`` in cycle ``x``
     - presented on its stream in cycle ``x + 1``
   * - ``out_done`` in word ``t``
     - the ``out_done`` output in cycle ``t``
   * - ``step_done`` in word ``t``
     - the ``step_done`` output and the commit at the end of cycle ``t``, or
       later while history terms still wait for their stream

Each store takes at most one write a cycle, and the compiler never schedules
two. A two-beat L row gives its first four products in cycle ``t`` and the
rest in ``t + 1``. The unit holds the first beat and feeds it to its
multipliers a cycle after the rest, which is why the row lands a cycle later
than a one-beat row.

Stores
~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Form
     - Contents and addresses
   * - operand store
     - eight EBR copies (one per N slot), one write port, 192 x 26 bits
     - 128 logical entries allocated by the compiler: 0 to 63 plain, 64 to
       127 banked (bank 0 at physical 64 to 127, bank 1 at 128 to 191)
   * - state store
     - three copies in EBR (two EBRs each, 44 of 72 bits), for L's
       pass-through term, for copies and for the bus, one write port
     - 64 banked logical entries: ``j[k][h]`` at ``8k + h``, ``u_i`` at
       ``32 + i``, ``w_c`` at ``40 + c``, ``dw_c`` at ``44 + c`` (bank 0 at
       physical 0 to 63, bank 1 at 64 to 127)
   * - value file
     - LUT RAM, 16 x 44 bits, eight copies (the two factors of each L slot),
       one write port
     - plain, allocated by the compiler
   * - part memory
     - LUT RAM, 16 x 44 bits
     - ``y_part`` of rows with a ``w`` term, N's pass-through term
   * - microprogram
     - eight EBRs, 128 words of 288 bits
     - step program from word 0, prologue from word 96

Each store with banked entries keeps two physical copies of each of them and
one bank bit for the whole store. A read takes the copy that the bank bit
names, and a write of a step goes to the other copy. The commit of a step
without a fault flips the bit, and a faulted or abandoned step leaves it as it
was. A value written in a step is therefore read by the next step and never by
its own, and a faulted step leaves the last completed step's values in place.
The state store keeps ``j``, ``u``, ``w`` and ``dw`` this way, and the operand
store keeps the operands that carry over to the next step (``RNE18`` of ``j``,
of the sources, of ``w``, and ``wp``). Values that the step writes and reads
itself, such as the new ``w`` for the post-solve pass, sit in plain entries.

Because one bit moves every banked entry at once, an entry that a step did not
write is then read from its other copy. That is only correct where both copies
hold the same value, or where the step rewrites the entry every time. We keep
it so with three rules for the program, which the compiler checks on the
encoded words and which make it refuse a program that breaks one:

- every banked entry that the prologue writes is written by the step program
  too,
- the prologue never reads a banked entry that it writes,
- every banked entry that the step program reads is written by the prologue,
  or is a ``j``, ``w`` or ``dw`` entry of the state store, which the load
  writes.

The core keeps its side as follows. Loading the initial state writes
``W_INIT`` and ``J_INIT`` into the state store, zero into ``dw``, clears the
bank bits, takes ``n`` from ``N_INIT``, refreshes the state store and then runs
the prologue. The load writes its 40 entries (``j`` at 0 to 31, ``w`` and
``dw`` at 40 to 47) into the copy that is read, and the refresh then copies
each of them into the other copy, one entry a cycle through the bus read port,
so the load, the refresh and the prologue take about 80 cycles plus the
prologue's length. After that an entry that no step writes reads the same from
either copy. For example, with ``m = 1`` nothing but the load writes ``w_1``
(entry 41, zero), and a bus read of ``W1`` returns zero whichever copy the bit
names, as the model does. Each ``j`` and ``w`` that the load writes is also
presented on stream 1 a cycle after its write, with ``res_load`` high, as the
units page describes.

The prologue is a short program of the same words that forms, from the state
store, everything the tail of a step forms for the next one: the sources,
``wp = RNE18(VADD(w, dw))`` and the operand copies. It writes into the copy
that is read, and its ``step_done`` neither flips the bank bits nor advances
the sine phases. It cannot flip them, because it leaves ``j``, ``w`` and
``dw`` where they are. After a faulted step, for example, the other copy of
``w`` holds what the faulted step wrote, and a flip would expose it. Writing
into the copy that is read is safe because the core is halted and the prologue
never reads what it writes, and the step program then rewrites every entry the
prologue formed before the first commit moves the reads to the other copy.

The prologue runs while the core is halted, whenever what it forms may have
changed: after a load, a faulted or abandoned step, a ``SOURCE`` write, a CRC
scan (which reads the microprogram through the sequencer's port) and a write
of the microprogram. The bus waits for it, so a run command finds the core
ready and its first step is the next ``step_start``, as in the model. A
program write also leaves the two copies of the state store unequal in the
entries that the old program's steps wrote, and the new program may not write
all of them, so the first prologue after a program write is preceded by the
same refresh as after a load. A control reset during the refresh starts it
again before the prologue. A bus read of ``ROW`` or ``UCODE`` while the core
waits uses the microprogram's port, so the core fetches the words it holds
ready again after it.

Sources
~~~~~~~

Each step's program computes the sources of the next step, one source
operation per source in use, and the prologue does the same for the first
step. For a sine source the operation is a sine value ``s`` of the phase as it
stands and an N issue of ``A * s`` with the offset as its pass-through term. For a constant source
the same N issue is made and its result is replaced by the constant. The
result goes to the state store at ``32 + i`` and, rounded, to its banked
operand entry. Every phase advances by its increment at the ``step_start`` of
every step the core computes, so the tail of a step already sees the phase of
the next one. A faulted step and an abandoned one have advanced the phases
too, as in the second version, and the prologue that precedes the resumed
step computes its sources from them.

The parameters are kept in five LUT RAMs of eight entries, and the modes in
registers. The datapath and the bus share the read port of the amplitude,
offset and constant RAMs, and the datapath has priority. The phases and
increments have two copies, one read by the sine values and one by the bus
and the write-back below.

.. list-table::
   :header-rows: 1

   * - RAM
     - Bits
     - Read by the datapath
   * - amplitude, offset
     - 26 each
     - the N issue of a source operation, at ``n_source``
   * - constant
     - 44
     - the N result of a source operation, at the source in its tag
   * - phase, increment
     - 32 each
     - a sine value, at ``s_source``, from a copy of its own

The RAMs are zeroed while the core clears its memories after a configuration
reset, as the value file is, so every field reads zero afterwards.

We do not rewrite the phases at ``step_start`` itself. Instead every sine
source is marked as owing its advance, and each copy adds the increment of an
owing source to the phase it reads, so a sine value and a bus read see the
advanced phase from cycle 1. The bus copy also writes one owing phase back in
every cycle without a bus write of a phase or a held read (below), the lowest
source first. The eight sources are written back within about sixteen cycles
of ``step_start``, because the bus takes at most every other cycle. A bus
write of a phase clears the mark of its source, since the written value
replaces the advanced one. A bus write of the increment of an owing source has
that source written back in the same cycle, with the old increment, as the
model advances the phase before the write.

A ``SOURCE`` write is acknowledged at once while the core is halted or before
the program's source operations of the step, and otherwise held until cycle 1
of the next step. So a source write always acts from the step after the one in
which it is acknowledged, as in the model. A held write is let through in
cycle 1 and acknowledged by cycle 3, so the compiler places no source
operation (sine value or source issue) before word 4.

Two further waits come from the shared ports. A ``SOURCE`` read waits while
the datapath reads a source RAM and while any phase is owed. A read held to
cycle 1 of a step goes first in that cycle, so it is never held over into the
next source lock. A read is acknowledged in the cycle after its access, with
the phase adder of the read behind registered operands, to keep the adder off
the bus read path. An increment write of a sine source that meets
``step_start`` waits one cycle, because the source is marked only at the end
of that cycle and its write-back would otherwise take the new increment.
An increment write also waits while any source owes an advance. The
write-back always takes the lowest owing source, from a register, so the
bus address never selects the write-back target.

Results and faults
~~~~~~~~~~~~~~~~~~

Stream 0 carries N's results ``y_o`` (index ``o``) and stream 1 L's results
``w_c`` (index ``16 + c``) and the new history terms (``32 + 8k + h``). History
terms wait in a queue until ``out_done`` and then leave one a cycle in the
cycles that carry no ``w``. Streams 2 to 4 of the second version's ports stay
idle, so the top level is unchanged.

Parity and the illegal exponent are checked on the table words that N and L
take, overflow on every rounded result, the reciprocal and every ``RNE18``
copy, and the det fault on ``det G``. The ``late`` bit of the issue decides
whether a fault is late. A fault in the prologue belongs to the first step.
A rounding into a banked operand entry, an L row whose only result is ``wp``
and a source result form values of the next step, so the core holds their
overflow and raises it as an early fault of that step, as the core page
requires. The step that formed the value commits if nothing else faults it.
The commit, the halt and the fault rules are those of the core page, and a
step whose ``step_start`` comes before its ``step_done`` ends with the overrun
fault as before.

Registers
~~~~~~~~~

The register map of the second version stays, with two additions. ``UCODE`` at
``0x4000 + 0x40w + 4i`` holds word ``w`` (0 to 127) as nine registers
(``i`` = 0 to 8, bits ``32i`` to ``32i + 31`` of the word, bits 288 and up
reading as zero). ``UCODE_HEADER`` at ``0x1844`` holds ``m`` (bits 2 to 0),
``P`` (6 to 4), the lane enables (11 to 8), the step program's length (22 to
16) and the prologue's length (29 to 24). Both may be written only while the
core is halted and are read back only then, and the CRC covers them after the
``ROW`` registers. ``ROW`` and ``GTERM`` stay as stored registers for the
model, the readback and the CRC, although the scheduled core does not use
them. Once a header has been written since the configuration reset, a run
command is refused (``STATUS`` bit 3 set until ``CONFIG`` or the header is
written) while ``CONFIG`` differs from the header in ``m``, ``P`` or the lane
enables. A core with no header has no program and ends every step it is run
with the overrun fault.

Microprogram word
~~~~~~~~~~~~~~~~~

Bits not listed are zero. Entries named ``logical`` go through the bank bit of
their store.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``4k``, ``4k+3 .. 4k+1``
     - ``read_en[k]``, ``read_group[k]``
     - lane ``k`` reads group ``read_group`` of its present state
   * - ``19 .. 16``
     - ``form``
     - bit ``k``: lane ``k`` takes its natural bits into its state
   * - ``20``, ``22 .. 21``
     - ``n_valid``, ``n_lane``
     - N issues a row of lane ``n_lane``
   * - ``30 .. 23``
     - ``n_slots``
     - slot ``s`` takes bank ``s`` of that lane's read; an unused slot adds
       zero
   * - ``31 + 7s`` (7 bits, ``s`` = 0 to 7)
     - ``n_index[s]``
     - operand-store logical entry of slot ``s``
   * - ``88 .. 87``
     - ``n_first``
     - slot 0's first factor: 0 table word, 1 ``rcp``, 2 amplitude of
       source ``n_source``
   * - ``89``
     - ``n_negate``
     - slot 0's product negated
   * - ``91 .. 90``, ``97 .. 92``
     - ``n_pass``, ``n_pass_addr``
     - pass-through term: 0 none, 1 part-memory entry ``n_pass_addr`` (a
       value), 2 offset of source ``n_source`` (an operand)
   * - ``100 .. 98``
     - ``n_source``
     - source number
   * - ``102 .. 101``
     - ``n_round``
     - 0 sign only, 1 18 bits, 2 36 bits
   * - ``105 .. 103``
     - ``n_kind``
     - 0 none, 1 pre-solve natural bit, 2 post-solve natural bit (switch
       ``n_dest``), 3 part memory, 4 ``y[n_dest]``, 5 value file, 6 ``dw``
       (value file, operand store, and state store at ``44 + n_source``), 7
       source ``u`` (state store and operand store)
   * - ``111 .. 106``, ``118 .. 112``
     - ``n_dest``, ``n_op_dest``
     - destination entry, operand-store logical entry
   * - ``119``
     - ``n_late``
     - a fault of this issue is late
   * - ``120``
     - ``l_valid``
     - L takes a beat
   * - ``121 + 17s`` (17 bits, ``s`` = 0 to 3)
     - slot ``s``: ``a_sel`` (2), ``a_addr`` (6), ``b_sel`` (2), ``b_addr``
       (6), ``negate`` (1), lowest first
     - ``a_sel``: 0 zero, 1 table word of lane ``s`` in bank ``a_addr``, 2
       value-file entry ``a_addr``, 3 one; ``b_sel``: 0 zero, 1 value-file
       entry ``b_addr``, 2 one
   * - ``190 .. 189``, ``196 .. 191``
     - ``l_pass``, ``l_pass_addr``
     - pass-through term: 0 none, 1 state-store logical entry, 2 ``TIE``
       register ``l_pass_addr[3:0]``
   * - ``197``
     - ``l_last``
     - last beat of the row
   * - ``199 .. 198``
     - ``l_round``
     - 0 24 bits, 1 36 bits, 2 18 bits
   * - ``202 .. 200``
     - ``l_kind``
     - 0 plain, 1 ``det G`` (det fault check, starts the reciprocal), 2 new
       ``w`` (stream 1 at once), 3 new ``j`` (stream 1 after ``out_done``)
   * - ``203``, ``209 .. 204``
     - ``l_vf_en``, ``l_vf_dest``
     - value-file destination
   * - ``210``, ``217 .. 211``
     - ``l_op_en``, ``l_op_dest``
     - ``RNE18`` into this operand-store logical entry
   * - ``218``, ``224 .. 219``
     - ``l_st_en``, ``l_st_dest``
     - state-store logical destination
   * - ``230 .. 225``
     - ``l_index``
     - stream index of kinds 2 and 3
   * - ``231``
     - ``l_late``
     - a fault of this row is late
   * - ``232``, ``238 .. 233``
     - ``c_valid``, ``c_src``
     - copy of state-store logical entry ``c_src``
   * - ``239``, ``246 .. 240``
     - ``c_mode``, ``c_dest``
     - 0 into value-file entry ``c_dest[5:0]``, 1 ``RNE18`` into operand-store
       logical entry ``c_dest``
   * - ``247``, ``250 .. 248``
     - ``s_valid``, ``s_source``
     - sine value of a source, of its phase as it stands
   * - ``258 .. 252``
     - ``s_dest``
     - operand-store logical entry of the sine value
   * - ``259``
     - ``out_done``
     - every ``y`` and ``w`` of the step presented
   * - ``260``
     - ``step_done``
     - the step's work is written; commit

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
   * - sequencer and microprogram (eight EBRs)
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

The built core measured 28,500 cells at first and 19,972 after the stores
took one bank bit each, the sources moved into LUT RAM and the memories lost
their collision logic, so the whole design packed into 93 % of the device.
It measured 16,588 after the alignment below moved onto multipliers, the
microprogram registers were written through the EBR byte enables instead of a
merge into the 288-bit word, each switch kept its gate as a one-hot line and
the table words came through cleared register copies, and 17,797 once the
table words went back to one register and a selection for the wire they cost
(``runs/core-fit.md``). It is 17,881 cells and 8,837 flip-flops with the
tables' output registers in their block RAMs, the gate map registered and
per-lane copies of the table and switch writes, which were cut for router2's
congestion rather than for size (``runs/top-full-5.md``). It is 16,900 cells
and 8,193 flip-flops since the value file and the part memory hold 16 entries
instead of 32 and each switch keeps its gate as a one-hot octet and a one-hot
line within it, 13 bits instead of 36 (``runs/top-full-6.md``).

A core takes 57 EBRs (32 tables, eight operand-store copies, eight for the
microprogram, six for the state store, two for the sine table and one for the
reciprocal's seed), so the device takes 185 of 208 with capture and Ethernet,
against 130 in the customer's table.

Alignment on multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

At 93 % the whole design placed but did not route, and the device still had
75 multipliers free. The alignment shifters are the largest part of N and L,
so most of their product lanes now align on multipliers. The shift distance
``d`` of a product is registered a stage earlier, together with the one-hot
``2^(15 - d mod 16)``. Each 18-bit piece of the kept product is multiplied by
that one-hot, and because a piece times ``2^k`` ends below where the next
piece times ``2^k`` begins, the pieces are ORed rather than added. The
multiples of 16 are then a two- or three-level mux. For example, a narrow
product shifted by 37 is multiplied by ``2^10`` and taken 47 places lower,
which is 32 plus the 15 that the multiplier's headroom adds. Every result bit
is the same as before, and both units take one cycle more, which the
latency table of the core page and the timing rules above include. N finds
its distances a stage earlier and multiplies in the alignment stage (sign 6,
result 8). L already had its distances a stage ahead, but a multiplier there
with the mux behind it routed at 94 to 108 MHz out of context, so its pieces
are registered after the multipliers and the mux has a stage of its own
(result 9).

N aligns six of its eight product lanes this way (two multipliers a lane) and
L all four (three a lane), so a core takes 47 multipliers: 20 in N, 24 in L,
two in the reciprocal and one for the sine interpolation. With the DAC
channels' twelve the device takes 153 of its 156, against 96 in the
customer's table. The last two lanes of N keep their LUT shifters because the
device has no multipliers left for them. Measured out of context with
``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --pack-only``, N went from 4,479
to 3,356 logic cells with all eight lanes on multipliers and L from 5,561 to
4,688.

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
and the scale, four long sums of 8 cycles and a narrow one of 7 (9 and 8 since
the units align on multipliers), and every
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

- The value file and the part memory hold 16 entries, one LUT RAM row each.
  Of the test converters' programs, natural with line currents needs the most
  (12 values and 5 parts), while the four-unknown programs need 25 to 27
  values, which they are refused for as well as for their length.
- The reciprocal on multipliers may take about 10 cycles instead of 7, which
  moves the forced converter's DAC write from about 82 to 85 of 87.
- An EBR read takes one cycle more than the LUT RAM reads of the second
  version, which the schedule absorbs but which lengthens short paths such as
  ``wp`` into the first pass.
- The unit figures are out of context. Placed with the rest of the design they
  will lose speed, and the step has no slack to give them extra pipeline
  stages on the deadline path.
