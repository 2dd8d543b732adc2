Units and internal interfaces
=============================

This page fixes the boundaries between the RTL units, and the files that pass
between the compiler, the bit-exact model, the reference and the testbenches.
Signal names are those of the RTL.

Source tree
-----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/arith``
     - FDP units, reciprocal, sine generator
   * - ``rtl/core``
     - lanes, table store, gate capture, switch logic, solver control, core
       registers
   * - ``rtl/system``
     - step scheduler, supervision, safe state, DAC channels and buses, trips
   * - ``rtl/eth``
     - RGMII MAC, ARP, ICMP, IPv4, UDP, command executor, asynchronous FIFOs
   * - ``rtl/capture``
     - capture writer, trigger, SDRAM controller, readout
   * - ``rtl/top``
     - top level, PLLs, I/O cells
   * - ``constr``
     - pin constraints
   * - ``flow``
     - synthesis, place and route, packing
   * - ``host/kinglet``
     - compiler, untorn reference, test converters
   * - ``model``
     - bit-exact model, command-line runner
   * - ``tb``
     - testbenches
   * - ``protocol``
     - Murphi models of the command protocol

Common encoding
---------------

Inside the RTL every floating-point number travels as a 44-bit value word
``{sign, exponent[7:0], fraction[34:0]}``. An operand uses the top 17
fraction bits and a coefficient the top 23, with the rest zero. Zero is all
bits clear.

FDP unit
--------

``kh_fdp`` is one parameterized module for every fused dot product.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Meaning
   * - ``LONG``
     - 0 narrow (18 x 18, ``Wp = 36``), 1 long (36 x 36, ``Wp = 72``)
   * - ``TERMS``
     - product terms per row, at most 8
   * - ``SLOTS``
     - product terms multiplied per cycle; a row of more terms takes
       ``ceil(count / SLOTS)`` cycles and holds ``in_ready`` low meanwhile
   * - ``PASS``
     - pass-through inputs, summed without a multiplier
   * - ``PASS_OPERAND``
     - kind of the pass-through terms of a narrow unit: 0 values, 1 operands,
       2 chosen per row by ``in_pass_operand``
   * - ``TAG_W``
     - width of the tag that travels with the row

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``in_valid``, ``in_ready``
     - in, out
     - a row is accepted in a cycle with both high
   * - ``in_a[TERMS]``, ``in_b[TERMS]``
     - in
     - factors of each product term, 44-bit words
   * - ``in_count``
     - in
     - number of product terms used, 0 to ``TERMS``
   * - ``in_pass[PASS]``
     - in
     - pass-through terms, 44-bit words, zero when unused
   * - ``in_pass_operand[PASS]``
     - in
     - with ``PASS_OPERAND`` 2, the term is an operand (1) or a value (0)
   * - ``in_round``
     - in
     - 0 sign only, 1 to 18 bits, 2 to 24 bits, 3 to 36 bits
   * - ``in_tag``
     - in
     - returned with the result
   * - ``out_valid``, ``out_tag``
     - out
     - one cycle per row, a fixed ``LATENCY`` after acceptance
   * - ``out_value``
     - out
     - rounded result, 44-bit word
   * - ``out_positive``
     - out
     - the sum is greater than zero
   * - ``out_overflow``
     - out
     - result exponent of 255 or more

A narrow unit reads the top 18 significand bits of each factor. ``LATENCY`` is
a localparam of the module, and the latency table on the core page quotes it.
Verilator does not let an instantiating module read it through the instance,
so the core keeps its own copy of each figure, and the arithmetic testbench
checks the units against the table. A sign-only row has ``out_value`` zero and
``out_overflow`` low. ``in_ready`` is low during reset, in the first cycle
after it, and for one cycle after a row with more terms than ``SLOTS``. With
``TERMS`` or ``PASS`` zero the port arrays keep one element, tied to zero.

``kh_recip`` takes ``in_valid``, ``in_value`` (the det, a 44-bit word) and
``in_tag`` and returns ``out_valid``, ``out_tag``, ``out_value`` and
``out_overflow`` ten cycles later, with no ready. It ignores the sign, gives
zero for zero, and must be fed straight from a register.

Register bus
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (slave)
     - Meaning
   * - ``bus_req``
     - in
     - one-cycle request strobe
   * - ``bus_we``, ``bus_addr[23:0]``, ``bus_wdata[31:0]``
     - in
     - held from the request until the acknowledge
   * - ``bus_ack``
     - out
     - one-cycle acknowledge, at least one cycle after the request
   * - ``bus_rdata[31:0]``, ``bus_err``
     - out
     - valid with ``bus_ack``; ``bus_err`` marks a refused access

The register fan-out (``kh_regbus``) decodes the base of every address and
passes each request only to the block whose range holds it, so a block may
decode its offset alone and acknowledges every request that it is given. The
fan-out acknowledges unmapped addresses itself, with zero data. It registers
the request on its way out and the answer on its way back, so the executor
sees every acknowledge two cycles later than the block gives it.

No block keeps an access waiting for long. The table gives the longest time
from ``bus_req`` to ``bus_ack`` at each block, which leaves the executor's
``BUS_TIMEOUT`` of 1,024 cycles nearly four times over.

.. list-table::
   :header-rows: 1

   * - Block
     - Longest wait (cycles)
     - Access that waits longest
   * - system (``kh_sysreg``)
     - 1
     - every access
   * - DAC and trips (``kh_dac_block``)
     - 2
     - every access, through the registered request
   * - capture (``kh_capture``)
     - 51
     - a ``SELECT`` write, answered once the 48 words of the selection mask
       are rebuilt
   * - core (``kh_sched_core``)
     - 262
     - an access made as a configuration reset ends: the 256-cycle clear,
       then the one-word prologue of the cleared program

The core's other waits are shorter. An access after a load waits out the
load (40 cycles), the state refresh (41) and a prologue of at most 32 words, a
``SOURCE`` access waits at most until cycle 1 of the next step, and nothing
waits for a CRC scan, because the accesses that would are refused. The core
testbench checks every access of every run against the core's figure here
(262 cycles at its slowest in ``make test-tb-sched`` at 1c72bcc).

The fan-out also keeps a late acknowledge from being taken for another access.
It takes an acknowledge only from the block that holds the open access, until
that block has answered or the executor has given up on it. The executor gives
up after ``BUS_TIMEOUT`` cycles and then pulses ``bus_abort`` (the fan-out's
``m_abort``) for one cycle. From there on every acknowledge is dropped until
the next request. A block given up on still owes its acknowledge, which could
not be told from the answer to a new access, so until it has come the fan-out
refuses a request to that block itself, with a bus error and without passing
it on. A control reset clears what is owed, as it clears the blocks.

Core
----

``kh_sched_core`` has the solver clock, two resets (``rst_ctl`` for control
and ``rst_cfg`` for configuration and tables), the step strobe ``step_start``
(one cycle, at cycle 0 of every step), the 36 synchronized gate lines, the
device halt ``halt_all``, a register bus slave for its 1 MiB block, and five
result stream ports, of which the top level uses the first two.

A result stream carries ``{valid, index[5:0], value[43:0]}``. A stream
presents each result of the step once, when it becomes final: ``y`` on index
0 to 15, ``w`` on 16 to 19 and ``j`` on 32 to 63. ``out_done`` pulses when
every ``y`` and ``w`` of the step has been presented, with ``out_fault`` high
if the step has faulted by then. ``step_done`` pulses when the step's history
and post-solve work is written, with ``step_fault``. A halted core presents
nothing but the state that a load sets. While a load writes the state store,
stream 1 carries every history term (index 32 to 63, in that order) and then
every ``w`` (16 to 19, zero from ``m`` up), one a cycle and each a cycle after
its write, with ``res_load`` high. The DAC channels, trips and capture thus see
the loaded state before the first step, as the model does.

Stream 0 carries the ``y`` rows, and stream 1 ``w`` and the history terms;
streams 2 to 4 stay idle. A step does not present ``w_c`` for ``c >= m``.
History terms are presented only after ``out_done``, so a DAC channel that
selects one sees its value from the start of the step. When ``step_start``
arrives before the step's work is done, the running step finishes with the
overrun fault and the core halts; the colliding ``step_start`` starts
nothing. ``halt_all`` stops new steps at once and lets the running step
finish.

DAC channels and capture listen to the streams of the core they select and
keep the last value of their index. At ``out_done`` a DAC channel of that core
computes its code, or takes its safe code if ``out_fault`` is high, and its
bus writes it. At the end of the step the capture writer builds its record
from the kept values.

Files between the tools
-----------------------

Image
  The compiler writes one JSON file per model, ``<name>.image.json``. Its
  ``writes`` list holds ``[offset, data]`` pairs, the register writes that
  load the model into a core, with offsets from the core's base and data as
  32-bit unsigned integers, in the order they must be applied. Its ``meta``
  object names the history terms, outputs, interface unknowns and sources,
  gives ``m``, ``P`` and the step, and holds the admission report. The
  model, the testbench and the host loader all load a model this way, so the
  register map is the only contract between them.

Stimulus
  A gate stimulus is a text file of lines ``cycle gates``, with ``cycle`` the
  solver cycle counted from the start of step 0 and ``gates`` the 36 gate
  lines in hexadecimal from that cycle on. Lines are in increasing cycle
  order. The model and the reference sample the gates at every multiple of
  90. The testbench drives each edge at its cycle plus a random fraction of a
  cycle.

Trace
  The model's runner writes per-step records of the history terms, interface
  unknowns, outputs and switch states, as NumPy ``.npy`` arrays in one
  folder, so that the accuracy scripts read them directly.

Model API
---------

The model is a C++17 library (``model/``) with a small C interface for the
Verilator testbench: create a device, apply a register write or read, run one
step with a given gate word, and read back the step's DAC codes, trip levels,
capture record and per-core results. The runner ``kh-model`` loads an image
into core 0, plays a stimulus for a number of steps and writes a trace.
