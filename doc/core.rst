Solver core
===========

The device has three identical cores. Each holds one torn converter model of
up to four sub-circuits and advances it by one backward-Euler step every 90
cycles of the 93.75 MHz solver clock. The method is the network tearing
technique of *A Network Tearing Technique for FPGA-Based Real-Time Simulation
of Power Converters* (Sections II and III), with diode states found by the
state machines of its Fig. 2.

A core has four lanes, one per sub-circuit, each with the eight EBRs of its
switch-state tables and a row program that says which table words multiply
which operands. This page defines what a core computes in one step, bit for
bit, with the operators of the number formats page. The hardware that does it
is the scheduled core (the page of that name): one narrow and one long FDP
unit a core, driven by a microprogram that the compiler writes from the rows.
How the hardware schedules the work is free, provided every result is the one
defined here and the latency limits at the end hold.

Model of a sub-circuit
----------------------

The compiler reduces sub-circuit ``k`` in switch state ``s`` to linear maps of
three kinds of inputs: its own history terms ``j_k`` (at most 8, branch
terms included), the core's sources ``u`` (at most 8) and the interface
unknowns ``w`` (``m`` of them, 1 to 4). A HIST row may also read the sources
of the next step (folded branch sources, below). It writes the coefficients of those maps as table words for every
state. There are four kinds of rows.

.. list-table::
   :header-rows: 1

   * - Row
     - Computes
     - Operands
   * - G block
     - the sub-circuit's share ``G_k`` of the interface matrix, ``m x m``
     - none, the words are summed
   * - g-term
     - one term of the sub-circuit's share of the interface source vector ``g``
     - one history term or source, as a value
   * - PASS
     - the voltage across one naturally commutated switch
     - ``j_k``, ``u`` and ``w``, as operands
   * - OUT, HIST
     - an output, or the increment of one history term
     - ``j_k``, ``u`` and ``w``, as operands

The interface equations are ``G w = g`` with ``G = sum_k G_k + T`` and
``g = sum_k g_k``. The compiler page explains how the maps are formed.

A reactive element whose state variable is fixed by the interface unknowns
is tied: a capacitor across a voltage port, or an inductor in series with a
current port. Its companion conductance is the same in every switch state, so
the compiler moves it out of the G blocks into the core's tie matrix ``T``
(registers ``TIE``) and drops its history term, whose value is then the
unknown itself. Where a PASS, OUT or HIST row still needs the element's value
of the previous step, the history term is kept as a register with the row
``-j + w``, no g-term and no share of ``G``, so it follows the unknown bit for
bit. The residual never sees a tied element, because its g-term and
its share of ``G w`` cancel exactly. Keeping the two apart matters: the
residual is then formed only from what is left after the cancellation, such
as the 1 Mohm load of a 1 mF link, which would otherwise vanish below the
rounding of the 1,042 S companion conductance.

Table layout
------------

A lane stores 64 states of 64 words. Word ``i`` of state ``s`` sits in EBR
``i mod 8`` of the lane at row ``8s + i div 8``, so one read returns the
eight words of group ``i div 8``. Sub-circuit ``k`` uses EBRs ``8k`` to
``8k+7`` of its core. The state index is the lane's switch states as a 6-bit
number, bit ``i`` for switch ``i``, 1 for on.

Words ``0`` to ``m*m - 1`` hold ``G_k`` row by row (word ``r*m + c``). All
other rows may sit anywhere in words ``m*m`` to 63, with the words of one row
consecutive and inside one group of eight. The layout is the same for every
state of a lane, and a state that the compiler does not reach holds zeros.

Switch states
-------------

Each lane has up to six switches. A switch is one of the following kinds.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - State
   * - unused
     - 0
     - off
   * - forced (gated switch alone)
     - 1
     - its gate line
   * - diode alone
     - 2
     - its natural bit ``n``
   * - diode paired with a gated switch
     - 3
     - its gate line or ``n``

The gate lines are sampled once per step, at cycle 0 of the step. A
natural switch (code 2 or 3) has one PASS row, and its natural bit is set
from the sign of that row: ``n = 1`` if the row is positive and ``n = 0``
otherwise. That is Fig. 2.b of the paper for a diode alone and Fig. 2.c for a
pair, whose state is on while its gate is on whatever the voltage.

The step
--------

Let ``w`` and ``j`` be the values left by the previous step, ``dw`` its
increment of ``w``, ``n`` the natural bits left by its post-solve pass and
``u`` the sources for this step. A step runs these phases in order.

1. Sample the gate lines and form each lane's state from ``n`` and the gates.
2. Predict ``wp_c = RNE18(VADD(w_c, dw_c))`` for ``c < m``.
3. Run ``P - 1`` pre-solve passes. In each pass every lane evaluates all its
   PASS rows for its present state, with ``wp`` as the ``w`` operands, then
   sets every natural bit from the signs and forms its new state. The lanes
   run independently.
4. Read the final state of every lane and assemble two matrices. For
   ``r, c < m``, ``R_rc`` is the long FDP of the words ``G_k,rc`` of the
   enabled lanes and ``G_rc`` the long FDP of the same words and ``T_rc``,
   both rounded to 24 bits. For ``m <= r < 4`` the solver uses an identity
   row (``G_rr = 1.0``, ``r_r = 0``).
5. Form the residual ``r_r = Lg(g-terms of row r, -R_rc * w_c for c < m; 36)``.
   The g-terms of a row are at most four, from any lanes. Each multiplies a
   word of its lane's final state by a history term of that lane or a
   source, both at full precision.
6. Solve (below) for ``dw``, then ``w_c = VADD(w_c, dw_c)``.
7. Evaluate the OUT rows of every lane (below).
8. Evaluate the HIST rows in the same two parts as the OUT rows, giving the
   increment ``dj``, then ``j = VADD(j, dj)``. All history terms change
   together at the end of the step.
9. Run the post-solve pass: every PASS row once more for the final state,
   with the new ``w`` as operands. Its signs set ``n`` for the next step and
   change nothing in this one.

``P`` is the configured pass count, 2 to 4, and counts the post-solve pass.
Every operand of a row is ``RNE18`` of a value. The operand index of a row
term selects among these inputs.

.. list-table::
   :header-rows: 1

   * - Index
     - Operand
   * - 0 to 7
     - history term ``j_k,h`` of the row's own lane, ``h`` = index
   * - 8 to 15
     - source ``u_i``, ``i`` = index - 8
   * - 16 to 19
     - interface unknown ``c`` = index - 16: ``wp`` in step 3, the old ``w``
       in the first part of OUT and HIST rows, the new ``w`` in step 9
   * - 20 to 23
     - reserved, reads as zero
   * - 24 to 31
     - in a HIST row, source ``u_i`` of the next step, ``i`` = index - 24
       (folded branch sources, below); in any other row it reads as zero

Outputs
~~~~~~~

An OUT row gives output ``y_o`` (``o`` from 0 to 15, at most 16 a core). It is
computed in two parts, so that most of it is ready before the solve ends.
``y_part = N(row; 36)`` with the old ``w`` in its ``w`` operands, and then
``y_o = N(pass(y_part), c_t * dw_c for each w term t of the row; 36)``.
The second sum reuses the same words. A row with no ``w`` term has
``y_o = y_part`` exactly.

A HIST row is split the same way, for a different reason. Where a history
term equals an interface unknown (a capacitor on a voltage port, say), its row
is ``-j + w``. With the old ``w`` in the first part, that part is exactly zero
and the increment is ``dw_c`` itself, so ``j`` follows ``w`` bit for bit. A
single sum with the new ``w`` would round both operands to 18 bits and let
``j`` random-walk away from ``w`` by about ``2^-18`` of its value per step.

Solve
~~~~~

The solver works on the 4 x 5 matrix ``A = [G | r]``, with column 4 holding
``r``. A minor ``M_ij(a,b)`` of rows ``i, j`` and columns ``a < b`` is
``Lg(A_ia * A_jb, -A_ib * A_ja; 36)``. Twenty minors are formed, for the row
pairs (0,1) and (2,3) and every column pair. The determinant of four columns
``c0 < c1 < c2 < c3`` is the long FDP, rounded to 36 bits, of

``+M01(c0,c1) M23(c2,c3) - M01(c0,c2) M23(c1,c3) + M01(c0,c3) M23(c1,c2)``
``+M01(c1,c2) M23(c0,c3) - M01(c1,c3) M23(c0,c2) + M01(c2,c3) M23(c0,c1)``

in which every product is a long product of two values. ``det G`` uses the
columns 0 to 3. ``Nc`` uses the columns ``{0,1,2,3} - {c} + {4}`` in
increasing order. The increment is ``dw_c = (-1)^(3-c) N(RNE18(Nc) * rcp; 18)``,
with ``rcp`` the reciprocal of ``det G``. A ``det G`` that is zero or
negative is a det fault. For ``c >= m`` the increment is not used.

We form ``det G`` and ``rcp`` from ``G`` alone, so they can run while the
residual is summed.

Sources
~~~~~~~

Each core has eight sources. A constant source holds a value written by the
host. A sine source holds an amplitude ``A`` and an offset (operands), a
32-bit phase ``theta`` and a 32-bit increment. For the step it serves,

``s = (T[i] + (((T[i+1 mod 1024] - T[i]) * f) >>> 10)) / 2^17``

with ``i = theta[31:22]``, ``f = theta[21:12]``, ``>>>`` an arithmetic
shift (floor) and ``T[i] = round(sin(2 pi i / 1024) * 2^17)`` a signed table
of 1024 entries, which ``tools/gen_sine.py`` writes for the RTL and the model.
``s`` converts exactly to an operand. Then ``u = N(A * s, pass(offset); 36)``
and the phase advances by its increment. Sources are computed one step
ahead. A source written while the core runs takes effect, together with all
other parameter writes, at the next step boundary.

Folded branch sources
~~~~~~~~~~~~~~~~~~~~~

Backward Euler turns a series R-L-E branch into the conductance
``G_b = 1/(R + L/dt)`` and one Norton source ``G_b (L/dt i_n - E_{n+1})``.
Every row that looks at the branch from outside sees ``i_n`` and ``E_{n+1}``
only through that source, so the compiler can give the lane one history term
for the pair, the branch term ``b = i + beta E`` (``beta = -dt/L`` for a
branch whose EMF opposes its current). Those rows and g-terms then read
``b`` alone and lose a term. The same holds for any history current and
source current injected between the same two nodes, such as a link
capacitor beside its supply branch. The inductor current stays a history
term, because its own HIST row and any output of it still read it, but no
other row does.

The branch term of step ``n+1`` holds the source of step ``n+1``, so its HIST
row in step ``n`` reads operand ``24 + i``, which is ``RNE18(u_i)`` of the
next step. Sources are computed one step ahead, so that value is formed in
step ``n`` anyway. Apart from that operand the row is an ordinary two-part
HIST row. For the NPC leg, for example, it reads ``b``, ``vc1``, ``vc2``,
``vs`` and operand 24, 25 or 26. With exact words the fold is exact for
backward Euler, and the only new rounding is that of ``b`` to an operand,
the same as for any history term.

These rules fix when the folded term sees what:

- A load sets ``b`` from ``J_INIT`` like any history term. The compiler
  writes ``i_0 + beta u_0`` there, with ``u_0`` the source of step 0, so the
  prologue forms nothing new.
- A ``SOURCE`` write that acts on ``u_{n+1}`` (acknowledged in step ``n``
  before its source operations) also reaches ``b_{n+1}``, because the folded
  row of step ``n`` reads that same ``u_{n+1}``. A folded term therefore sees
  a write in exactly the step in which an unfolded read of the source does.
  The core must issue a folded HIST row after the source operation of its
  source.
- While the core is halted, a write acts on the sources of the first step of
  the run, but the branch terms of that step were formed before the halt, so
  the write reaches them in the second step of the run.
- An overflow of the operand ``24 + i`` is an early fault of the step that
  reads ``b``, as for the other carried operands. An overflow of the row
  itself is a late fault of the step that runs it.

The model computes a step whole at its start, so it learns of a write that
acts on ``u_{n+1}`` only after step ``n``. It therefore keeps the words and
operands of the last step's folded rows and forms them again, with the
sources it computes at the start of step ``n+1``, before it rounds the
operands of that step. Without a write the result is the same word. An
overflow found there is counted in step ``n+1``, where the core would raise a
late fault in step ``n``, so the two differ only when a write meets a folded
row that overflows.

Faults and halting
------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
   * - parity
     - a table word that the step uses, read with a lane of odd parity (the
       other words of its group do not count)
   * - det
     - ``det G`` zero or negative
   * - overflow
     - an exponent of 255 or more in any result, a used coefficient with
       exponent 255, or a reciprocal exponent of zero or less
   * - overrun
     - the step's work not finished when the next step begins

A fault belongs to the step in which it arises and travels with that step's
results. A faulted step writes the safe codes of its core's DAC channels
instead of its results, writes its capture signals of that core as the NaN
``0x7FC000nn`` (``nn`` the fault code), leaves ``w``, ``dw``, ``j`` and ``n``
as they were, asserts the core's fault trip and halts the core at the end of
the step. If a fault arises after the step's DAC writes (a HIST or post-solve
read, say), the scheduler writes that core's safe codes in the DAC slot of
the next step, although the core is then halted. A halted core keeps its
state and computes nothing until the host clears the fault and resumes it.
The other cores run on.

Corner cases
------------

These rules settle what the sections above leave open. The model follows
them and the RTL must too.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - unknowns ``c >= m``
     - a load sets ``w_c`` and ``dw_c`` to zero and no step changes them, so
       after ``m`` is lowered without a load they keep the values of the last
       step that computed them (interface page, Core block); the solve is
       defined at 4 x 4 and its overflow checks count for every entry, but the
       RTL need not issue a minor, determinant or numerator whose value the
       identity rows fix, because such a value is exact and cannot overflow
   * - disabled lane
     - state 0, no rows, no share of ``G``; g-terms naming it are skipped
   * - two rows with one destination
     - the later row in the program wins; a destination out of range is
       skipped
   * - ``m`` or ``P`` out of range
     - clamped to 1 to 4 and 2 to 4
   * - faulted step
     - every phase still runs and the fault code collects every fault of the
       step; a det fault makes ``rcp`` zero, so ``dw`` is zero; ``W``, ``J``,
       ``Y``, ``STATE``, ``dw`` and ``n`` keep their values
   * - late fault
     - a fault raised by a HIST row or the post-solve pass; every other fault,
       including the rounding of history terms, sources and ``w`` to operands,
       is early and replaces this step's DAC codes
   * - carried operands
     - ``RNE18`` of ``j``, ``w`` and ``wp`` and the sources are formed at the
       end of one step for the next; an overflow there is an early fault of
       the step that reads them, and only an operand or source that a row or
       g-term of an enabled lane reads counts (a history term used only in a
       g-term is read at full precision); the operand of the new ``w`` for
       the post-solve pass is formed with ``w`` and its overflow is early
   * - sine phase
     - advances once for every step the core computes, faulted or not; an
       overflow in a source is a fault of the step that uses it
   * - reciprocal of zero
     - zero with no flag; a negative input gives the reciprocal of its
       magnitude (the det fault has already been raised)
   * - FDP sign output
     - ``out_positive`` is the sign of the exact sum in every rounding mode
   * - DAC and capture timing
     - a DAC channel sees this step's ``y`` and ``w`` and the ``j`` of the
       start of the step; in the safe state every channel holds its safe
       code, written on entry and whenever it changes
   * - CTRL bits
     - acted on in the order clear fault, load, CRC, run, halt; run is ignored
       while the core has a fault, the device is in the safe state or a CRC
       scan runs, the scan of the same write included; a load or a CRC start
       to a running core refuses the whole write with a bus error
   * - LO holding register
     - one per core, shared by every value pair of the core; ``PARITY_INJECT``
       acts once and clears itself

Latency and admission
---------------------

The step is exactly 90 cycles and is never stretched. A gate edge that just
misses the sample waits up to 90 cycles, so the path from the sample at
cycle 0 to the DAC output register must take at most 87 cycles, leaving three
cycles of margin inside the customer's limit of two steps (180 cycles). Every
history and post-solve result must be written by cycle 90.

The compiler admits a model with pass count ``P`` only if both limits hold
for its rows, using the latencies in the table below. Latencies count from
the last beat of a row, and the table holds the figures the RTL meets.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Cycles
     - Meaning
   * - ``T_state``
     - 4
     - gate pin to lane state (IOB register, synchronizer, gate map register, state)
   * - ``T_read``
     - 2
     - table address to words
   * - ``I(row)``
     - 1 or 2
     - issue cycles of a row of up to 4 or of 5 to 8 terms
   * - ``L_sign``
     - 6
     - narrow FDP, issue to the sign of the exact sum
   * - ``L_n``
     - 8
     - narrow FDP, issue to rounded result
   * - ``L_l``
     - 9
     - long FDP, issue to rounded result
   * - ``L_g``
     - 9
     - a G or R sum, which the long unit computes
   * - ``L_rcp``
     - 4
     - reciprocal
   * - ``L_add``
     - 9
     - ``VADD``, which the long unit computes
   * - ``T_y``
     - 3
     - last rounded result to ``out_done`` or ``step_done``
   * - ``T_dac``
     - 9
     - ``out_done`` to the last DAC write edge (codes formed in a pipeline per
       channel as the values arrive, written to the I/O registers 5 to 7
       cycles after ``out_done``, then the mid-cycle edge), for values that
       arrive at least one cycle before ``out_done``

The core is the scheduled core, whose page gives its units, its timing
rules and the microprogram the compiler writes. The compiler schedules every
operation of the step by those rules and admits a model only if its schedule
puts the DAC write at cycle 87 or earlier and the end of the step's work at
cycle 90 or earlier, both counted from the gate sample. Because the schedule
is the program the core runs, the figures are exact, and the core testbench
checks every result against the model at the cycle the microprogram gives.

.. list-table::
   :header-rows: 1

   * - Model
     - ``m``
     - ``out_done`` from ``step_start``
     - DAC write
     - end of the work
     - Admitted
   * - forced
     - 2
     - 62
     - 83
     - 75
     - yes
   * - discharge
     - 1
     - 46
     - 67
     - 57
     - yes
   * - natural with line currents
     - 3
     - 92
     - 113
     - 107
     - no
   * - natural (one lane)
     - 1
     - 64
     - 85
     - 78
     - yes
   * - natural_ports
     - 4
     - 120
     - 141
     - 134
     - no
   * - mixed_currents
     - 4
     - 142
     - 163
     - 159
     - no

Models with three or four interface unknowns are not admitted. The chain of
long sums of their solve (G and R sums, residual, minor, numerator) and the
scale come after the passes, and no unit set that fits the device brings
them under the deadline (scheduled core page, "Where the time goes"). This
is a listed miss, the third after the first core (116 to 187 cycles a step)
and the second (``dw`` 80 to 88 cycles after the final state).
