Verification
============

The testbenches check the RTL against the bit-exact model in ``model/``. They
were written from the specification pages, not from the RTL, so a unit that
does what its code says but not what the pages say will fail them. Every
result that leaves a unit is compared bit for bit with the model's answer for
the same inputs. The planted faults below show the main checks failing, and
the run records say which checks have not yet been seen to fail.
A testbench that cannot run (a missing unit, model file, image or table
figure) fails with a message that names what is missing.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - In CI
     - What it runs
   * - ``make test-tb-arith``
     - yes
     - ``kh_fdp`` in twelve configurations, N and L among them as the core
       instantiates them, and ``kh_recip``
   * - ``make test-tb-sched``
     - yes
     - ``kh_sched_core`` on the forced converter, ``lane1``, the discharge
       test and ``all_lanes`` (four lanes, m = 1) at the 90-cycle step
       against the model, every result at the cycle its microprogram gives,
       and directed tests of the load and prologue, restarts, late and early
       faults, parity errors and exponent 255 in every table word that N or L
       takes in every lane, the run refusal, source writes at every offset of
       a step, the microprogram registers, the refresh of the state store
       after a load, after a program write and across a control reset, and a
       load and a run in one write at every phase of the step
   * - ``make test-fdp-mult-plant``
     - yes
     - the three planted faults of the multiplier alignment below, each of
       which must fail the FDP testbench
   * - ``make test-tb-top-link``
     - yes
     - the eight tests of ``kinglet_top`` that run the forced converter or
       need no finished step, with converter images loaded over Ethernet
   * - ``make test-tb-top-steps``
     - yes (listed failure)
     - ``load`` and ``fault``, which run the mixed converter, whose step
       overruns
   * - ``make test-tb-top-resets``
     - yes
     - the ``resets`` test
   * - ``make test-tb-top-resume``
     - yes
     - ``pll_resume`` alone, the lock loss with running cores and a resume
   * - ``make test-tb-top-relock``
     - yes
     - ``relock_retry``, ``relock_crc``, ``late_fault``, ``late_history``
       and ``load_history``: resumes across a solver clock loss, faults
       found after the DAC codes left, and the state a load sets
   * - ``make test-tb-top-meet``
     - yes
     - ``safe_transfer`` and ``scan_read``: a PLL A loss during a safe-code
       transfer, and configuration reads during a CRC scan
   * - ``make test-tb-xcheck``
     - yes
     - four-state run of the top level in Icarus
   * - ``make test-tb-netlist-sched``
     - yes
     - ``kh_sched_core`` after ``synth_ecp5``: the forced converter's steps
       and the load test of the core testbench, and a corrupted microprogram
       that must fail
   * - ``make tb-plant``
     - no
     - twenty-one planted faults in copies of the arithmetic units, the core and
       the top level, each of which must be caught (``make tb-xcheck-plant``
       plants one for the four-state run)
   * - ``make test-rate-short``
     - yes
     - the rate run below over 8,000 records, about 2.6 minutes with its build
   * - ``make tb-arith-long``
     - no (``make full``)
     - the arithmetic testbenches with 2,000,000 random rows on three seeds
   * - ``make tb-coverage``
     - no (``make full``)
     - line coverage of the RTL over every top-level test
   * - ``make tb-netlist``
     - no (``make full``)
     - four-state run of the synthesized netlist
   * - ``make tb-netlist-top``
     - no (``make full``)
     - the top-level ``load`` test on the packed netlist in Verilator
       (``make tb-netlist-top-plant`` plants a stuck DAC bit)
   * - ``make tb-fourstate``
     - no (``make full``)
     - four-state run of the packed netlist in Icarus with core 0 loaded and
       running, every control output (``make tb-fourstate-plant`` plants a
       register without reset; ``make tb-fourstate-rtl`` and
       ``make tb-fourstate-rtl-plant`` are the same on the elaborated RTL)
   * - ``make rate-run``
     - no (``make full``)
     - the rate run over 1,060,000 records, a lap of the ring and more,
       about 105 minutes

Each testbench prints one line per run ending in ``PASS`` or ``FAIL`` and
exits with a nonzero status on failure. The parts of one test target run in
parallel (``TB_JOBS``, 4 by default). ``TB_FDP_ARGS``, ``TB_CORE_ARGS`` and
``TB_TOP_ARGS`` pass options such as ``+seed=`` and ``+rows=`` to the runs.
Outputs go to ``build/tb``. The converter images and their stimulus are
compiled into ``build/tb/cases`` with ``kinglet.compile`` and
``kinglet.converters``.

Arithmetic units
----------------

A C++ harness drives each unit through Verilator and asks the model's C
interface (``kh_arith_c.h``) for the expected result of every row. The
harness also carries its own small reference of the number formats page,
and the model must agree with it on every row as well, so that a fault shared
by the RTL and the model does not pass unnoticed. The FDP unit is built in
every configuration that the design instantiates, and in the shapes of the
operations of the number formats page that the design folds into a larger
unit.

.. list-table::
   :header-rows: 1

   * - Name
     - ``LONG``
     - ``TERMS``
     - ``SLOTS``
     - ``PASS``
     - ``PASS_OPERAND``
     - Used in
     - Latency symbol
   * - lane
     - 0
     - 8
     - 4
     - 1
     - 0
     - lane rows
     - ``L_n``
   * - long
     - 1
     - 8
     - 4
     - 1
     - 0
     - residual, minors, determinants
     - ``L_l``
   * - long0
     - 1
     - 8
     - 4
     - 0
     - 0
     - not in the design (no latency check)
     - none
   * - gsum
     - 1
     - 0
     - 1
     - 4
     - 0
     - G assembly, rounded to 24 or 36 bits
     - ``L_g``
   * - vadd
     - 1
     - 0
     - 0
     - 2
     - 0
     - ``VADD`` alone (the solver runs it in gsum)
     - ``L_add``
   * - scale
     - 0
     - 1
     - 1
     - 1
     - 0
     - scale alone, one narrow product and a value
     - none
   * - source
     - 0
     - 1
     - 1
     - 1
     - 1
     - sine source, offset as an operand
     - none
   * - ncore
     - 0
     - 8
     - 8
     - 1
     - 0
     - N of the scheduled core, ``MULT_ALIGN`` 6
     - ``L_n`` and ``L_sign``, exactly
   * - lcore
     - 1
     - 8
     - 4
     - 1
     - 0
     - L of the scheduled core, ``SPLIT`` 1, ``MULT_ALIGN`` 4
     - ``L_l``, exactly

A run starts with directed rows derived from the number formats page: empty
rows, zero factors with nonzero sign and fraction, ``1.0 * 1.0``, exact
cancellation, all-negative rows, terms at and beyond the window edge, rows
whose result depends only on the lowest window bit, overflow and flush at the
exponent limits, all-ones significands that carry out of the rounding, single
pass-through terms on a tie, and every term count from 1 to ``TERMS``. Then
50,000 random rows follow. Their exponent spreads are drawn so that terms fall
inside the window, near its edge and beyond it, significands are drawn full,
sparse or close to all ones so that ties and carries are common, and some
terms cancel the one before them or the whole rest of the row. Factors of a
narrow unit carry random low bits, which it must ignore, and the terms beyond
``in_count`` carry random words.

The harness counts the corner cases it met, using its reference, and fails if
any of them was never met:

.. list-table::
   :header-rows: 1

   * - Corner
     - Meaning
   * - all terms zero
     - step 1 leaves no term
   * - cancellation to zero
     - ``S = 0`` with nonzero terms
   * - term beyond window
     - ``d >= Wp + G``
   * - term truncated
     - bits lost in step 3
   * - tie to even, down and up
     - the dropped bits are exactly one half
   * - carry out of rounding
     - ``q`` reaches ``2^R``
   * - exact
     - ``L + 1 <= R`` (not reachable by ``VADD``, so not required there)
   * - flush to zero, overflow
     - ``e <= 0`` and ``e >= 255``
   * - negative, positive, single term
     - sign of ``S``, one nonzero term

Rows are offered in bursts, back to back, and in stretches where a row is
offered in about one cycle in three. An offered row is held until it is
accepted, and the inputs carry random words whenever ``in_valid`` is low or
the row has been accepted. For every row the harness checks:

- ``out_value`` (except for sign-only rows, where it is not defined),
  ``out_positive`` in every round mode, ``out_overflow`` and ``out_tag``;
- that ``out_valid`` comes exactly once, at the same latency for every row,
  and that this latency equals the figure of the latency table on the core
  page (read from the page at run time);
- that ``in_ready`` is low for exactly ``ceil(count / SLOTS) - 1`` cycles per
  row and at no other time after the first row.

``kh_recip`` gets every 18-bit divisor once with random low bits, rounding
ties and carries, every exponent from 0 to 255 with the smallest and largest
significand, negative and zero inputs, and 20,000 random words.

Planted faults
~~~~~~~~~~~~~~

Beside the hand-written plants below, CI runs drawn ones. ``tools/mutate.py
draw`` picks lines of the named files with a seeded random generator and gives
each a fault from a fixed list of operators (flipped comparison, swapped
logic operator, constant plus one, inverted condition, swapped sign, I/O
standard, halved clock frequency, moved pin). It writes the rows to
``tests/cases/mutations.tsv``, which was committed before the first run. A row
names its line by its text and occurrence, so when the line is rewritten the
anchor is moved to the new text and the same fault follows it. ``make
test-mutants`` first runs each named check on an unchanged copy of the tree,
where it must pass, then plants each fault in a copy and requires its check to
fail. A fault that does not build is an error, and the row must then leave the
table. Two rows sit in ``kh_fdp`` (caught by ``test-tb-arith``), one in the
pin constraints and one in the clock constraints (caught by
``test-constraints``).

``make tb-plant`` copies a unit into ``build/tb/plant``, changes one line
with ``sed`` and runs its testbench, which must fail with the expected
symptom. The target fails if the expression no longer matches the source, so
it never reports a fault that was not planted.

.. list-table::
   :header-rows: 1

   * - Name
     - Unit
     - Fault
     - Caught by
   * - ties
     - ``kh_fdp`` (long)
     - ties always round up
     - value mismatches on tie rows
   * - window
     - ``kh_fdp`` (long)
     - a term one bit inside the window edge is dropped
     - the window-edge rows
   * - ready
     - ``kh_fdp`` (long)
     - ``in_ready`` never drops for a two-beat row
     - the ``in_ready`` count and value mismatches
   * - recip_edge
     - ``kh_recip``
     - overflow one exponent too early
     - the exponent sweep
   * - mult_fine
     - ``kh_fdp`` (N of the core)
     - the fine one-hot one place low when ``d mod 16`` is 9
     - value mismatches
   * - mult_step
     - ``kh_fdp`` (N of the core)
     - terms at coarse step 2 dropped
     - value mismatches
   * - mult_coarse
     - ``kh_fdp`` (L of the core)
     - coarse step 4 one place short
     - the window-edge rows

Core
----

The scheduled core's testbench (``tb/sched``) loads an image into
``kh_sched_core`` through its register bus, one access at a time, and applies
every write to the model as well. It steps the core every 90 cycles and the
model at every ``step_start``, and compares every value on the result streams,
``out_done``, ``step_done``, the fault outputs and the readable registers with
the model. It also decodes the image's microprogram and requires every ``y``
and ``w`` at the cycle the microprogram gives, ``out_done`` in the cycle of its
word, history terms only after ``out_done`` and streams 2 to 4 idle. After
every load it accepts, stream 1 must carry the 36 values the load sets, every
history term and then every ``w``, one a cycle within 48 cycles of the ``CTRL``
write and each equal to the model's state after its load, with ``res_load``
high. ``res_load`` must never be high inside a step, on an idle stream or
beside a value on stream 0. Its directed tests and their pass conditions are
in its run record (``runs/tb-sched.md``).

Top level
---------

The top-level testbench (``tb/top``) is a timed SystemVerilog bench around
``kinglet_top``, built with Verilator, with the host and the model behind a
DPI layer in C++. It contains

- the 25 MHz oscillator and an RGMII PHY whose receive clock drifts between
  -100 and +100 ppm, sending frames with preamble, SFD and FCS, and a receiver
  that checks preamble, FCS, IPv4 and UDP of every frame the device sends;
- a host client of the command protocol that opens a session, splits an image
  into write requests of up to 255 consecutive words, and checks opcode,
  status, session and sequence of every reply, resending after 200 us. A test
  can let it keep several requests in flight, and then a request without a
  reply by the timeout is an error;
- a behavioural 16M x 32 SDRAM behind the board delays of ``pads_tb``
  (2.5 ns from the pins to the part, the clock included, and 0.5 ns back),
  with CAS latency 3, that checks the command
  sequence (mode register, open and closed banks, refresh with banks closed)
  and the assumed part figures of the capture page, which
  ``tb/tools/doc_sdram.py`` reads (a refresh may come up to eight intervals
  late but must keep ``tREFI`` on average). When ``sdram_cke`` drops, the
  model takes the controller as restarting, forgets its contents and expects
  the whole initialization again, timed from that edge. A run without the
  figures fails;
- a monitor of every DAC write, which compares the code with the model's code
  for that channel and step, and checks writes made by the osc-domain writer,
  or in the safe state outside the step slots, against the safe code. Once
  the solver-domain safe state is asserted in the middle of a step, a write
  with the safe code takes the place of the write that the step still owed;
- a mirror of the internal register bus that applies every completed access
  to the model in bus order and compares read data and ``bus_err``. ``SWITCH``
  is compared in its defined bits, because the model keeps every bit written,
  and a ``STEP_COUNT`` read may be one behind the model, whose step can come
  before the executor sees the acknowledge of a read taken just before the
  count moved. The model has no CRC scan, so a test names the read that the
  core must refuse during one;
- the gate driver, which plays a stimulus file with every edge moved by a
  random fraction of a solver cycle, and hands the model the gate word that
  the IOB registers took two cycles before ``step_start``.

The model powers up out of the safe state and the device powers up in it, so
the testbench puts the model into the safe state by command before the first
step.

The model computes a step whole at ``step_start``, while a core commits its
step at the end, so for most of a step the model is one step ahead of the
core's registers. The testbench therefore counts the steps that each core
finishes (its ``step_done``) and keeps the model's core as it was before the
step in flight, with the register writes made since. A core register read is
compared with the state after the last step that the core had finished when
its bus slave took the read. The interface page leaves that choice free at a
step boundary, so the testbench follows the core. Source registers are
compared with the model as it is, because the sources run a step ahead.

A core acts on a register write in the cycle before its own acknowledge,
and the executor sees the acknowledge a cycle after that. A run command whose
core acknowledge falls in the cycle of ``step_start`` therefore already runs
that step, so the testbench hands every core write to the model at the
core's acknowledge, ahead of the model's step, and compares ``bus_err`` at
the executor's.

A control reset abandons the step in flight, as the system page says. In the
first cycle of the reset the testbench puts every core that has a step in
flight back to its state before that step, so the resumed core must repeat
it. Only the sine phases keep the advance of the dropped step, because the
resumed core takes the sources of its new first step. A core that finishes a
step the model did not run, or falls two steps behind the model, is an error.

The tests share a start: the testbench waits for the solver and eth_tx
domains to leave reset (and fails after 1 ms if they do not), opens a
session, sets ``HEARTBEAT_STEPS`` to 0 and leaves the safe state.

.. list-table::
   :header-rows: 1

   * - Test
     - What it does and checks
   * - ``load``
     - forced converter in core 0 and mixed converter in core 1 (gate lines
       moved up by 12), six DAC channels on each, both cores run on the
       merged stimulus; every DAC write against the model
   * - ``phase``
     - forced converter in all three cores (gate lines moved by 6 per
       core); twelve times a gate edge just after the sample edge, and the
       time from the edge to the last DAC write of that core in the step
       that took it must be at most 180 solver cycles on every core
   * - ``fault``
     - mixed converter in core 0, trip 0 on its fault; a PASS-row word with
       bad parity, ``G`` word 0 with bad parity and ``G`` word 0 with
       exponent 255, each followed by repair, clear and run; DAC writes and
       trip lines against the model
   * - ``clock_stop``
     - three cores running, then the solver clock is stopped at a random
       phase; 1.92 us later every DAC channel must have been written with its
       safe code since the stop, and every trip line must be high
   * - ``rxc_stop``
     - ``rgmii_rxc`` stopped for 2 us inside a frame of a table load; the
       host repeats the lost request, and the CRC of the core after that load
       must equal its CRC after a clean load and the CRC of another core with
       the same image
   * - ``resets``
     - forced converter in core 0, halted, with nonzero initial values
       loaded, and twelve DAC channels set up. The eth_rx reset alone
       (receive clock stopped for 1 us), with a request that starts in the
       first receive cycle after it. The eth_tx and sdram resets alone (PLL B
       lock forced low for 2.5 us) while a reply is being sent, with the
       request repeated during the reset and again as it ends, which must
       bring back the stored reply word for word. Every register read back
       after these resets must equal its value before them. Then the SDRAM
       must have been initialized again and be reported ready within 250 us.
       The solver reset command must reset solver control and configuration,
       the first request after it must be answered as stale, the boot count
       must move on by one, and every register but ``CRC`` must read zero.
       The command must bring the osc domain no clear of the latched PLL A
       and clock monitor causes
   * - ``pll_lock``
     - forced converter in all three cores, halted, with nonzero initial
       values loaded, DAC channels, safe codes and trips set up. PLL A lock
       is forced low for 2 to 6 us in the middle of a reply (below)
   * - ``pll_resume``
     - as ``pll_lock`` with the cores running on the stimulus before the
       loss, and with ``lane1`` (a sine source) in core 2 instead of the
       forced converter, because only a sine source shows which sources a
       resumed core takes. The testbench measures the cycles of
       ``out_done`` and ``step_done`` of every core on a step before the
       loss and places the loss just after an osc edge, so that the control
       reset (four osc edges later) lands in the cycle that lies between
       ``out_done`` and ``step_done`` on the most cores, as far from the ends
       of their windows as it can. There the step has written ``w`` and
       ``y`` but committed neither. The forced converter has these strobes in
       cycles 57 and 67 and ``lane1`` in 52 and 62, so the reset is placed in
       cycle 58 and cuts all three cores. The reset must come in the planned
       cycle and find exactly the planned cores past ``out_done``. The steps
       abandoned are those the cores had in flight when the reset came (from
       the ``step_start`` they ran to their ``step_done``), and the model
       must drop exactly those. ``+cut_cycle=N`` moves the reset to the
       nearest cycle that can be reached, for diagnosis. After the safe
       state is left the cores run again and must repeat the abandoned step
       from the state before it.
       Every DAC write (at least 20 steps of them) and every register read
       back 30 steps after the resume are compared with the model, and
       ``ROW`` reads of the running cores must be refused
   * - ``capture``
     - a streaming capture of 16 signals of the three halted cores after
       the SDRAM is ready, readouts below, across and beyond the write count
       and one of no records, a stop, a forced trigger with
       ``PRE_COUNT = 10`` and ``POST_COUNT = 25``, and the executor's error
       paths (unknown opcode, lengths that do not match, an unaligned and a
       wrapping address, a refused write)
   * - ``restart``
     - a new session opened at sequence 1, a request of the old session
       answered as stale, and a repeated request answered with the stored
       reply and not executed again
   * - ``duplicate``
     - a 255-word table block sent twice back to back; exactly 255 bus
       writes, and both frames answered
   * - ``relock_retry``
     - forced converter in all three cores, halted. The host runs core 0 and
       loses the reply, then PLL A loses lock for 3 us. The resume, repeated
       as the eth_rx reset ends, must be answered with status 3 and the boot
       count must be one higher. The host then opens a new session, leaves
       the safe state and sends the resume again, which must be answered
       with status 1, and no core may run
   * - ``relock_crc``
     - forced converter in all three cores, a CRC scan of each, then the
       cores run on the stimulus and the solver clock is stopped for 2 us,
       which the clock monitor sees. After the relock the first request must
       be answered with status 3. In a new session, out of the safe state, a
       resume of core 0 must be refused (status 1) straight away, after a
       ``CRC`` read without a scan, and after a scan polled to its end
       without a ``CRC`` read. After the ``CRC`` read, which must equal the
       CRC before the loss, core 0 must run while core 1 is still refused.
       Cores 1 and 2 run after their own scans. Every DAC write of the 30
       steps after that and every register read back are compared with the
       model
   * - ``late_fault``
     - ``lane1`` in core 0, whose lane 0 has a history row, and the forced
       converter in cores 1 and 2, all running with four DAC channels each.
       Three times core 0 is halted, the first word of that row is rewritten
       in every state, and the core is run again: with bad lane 0 parity,
       with exponent 255 (both faults of the history read), and with exponent
       254, which overflows the history update once its operand is large
       enough. Channels 0 to 3 must be written with their safe codes within
       1.92 us of the ``step_start`` of the faulting step and keep them, the
       channels of cores 1 and 2 must go on, ``STATUS`` of core 0 must show
       the fault with the parity or overflow code and not running, and
       ``W``, ``J``, ``Y`` and ``STATE`` of core 0 read back must equal the
       model. Where the first step after the run faults, they must also equal
       their values read before the run. The word is then repaired, the fault
       cleared and the core run again
   * - ``late_history``
     - ``lane1`` in core 0 with ``J_INIT`` of its one history term set to
       0.75 and loaded after the channel settings, and the forced converter
       in cores 1 and 2. Channel 5 selects
       ``w0`` and channel 6 ``j00`` of core 0 (``GAIN`` 1500.0, ``OFFSET``
       8000.0, safe codes 777 and 555). After 35 steps core 0 is halted and
       its history row gets bad parity in every state, so the first step
       after the run faults at ``step_done``. Channels 5 and 6 must write
       that step's codes and then their safe codes, ``STATUS`` must show the
       parity fault and the stored state must be unchanged. The test also
       requires that the ``j00`` the faulted step presents gives another code
       than the kept one. After the repair, the clear and the run, the first
       write of channel 6 must equal the model's, which is the code of the
       kept ``j00``, and every later write is compared as usual. The halt of
       core 0 is aimed at the cycle of its ``step_done``, aimed again after
       each miss and the core run again, up to six times, and the core must
       then stop after that step as the model does
   * - ``load_history``
     - the sine image on core 0 alone. Channels 5 to 8 select ``w0``,
       ``j00``, ``j01`` (which no row forms) and ``j37`` (a disabled lane),
       trip 3 compares ``j00`` and trip 4 ``j37``, and the capture takes ten
       loaded history terms, ``w0`` to ``w3`` and two outputs. A load right
       after the control reset and one after a run, each with its own nonzero
       ``J_INIT`` and ``W_INIT``, then 18 halted steps, 12 running steps and a
       halt. Then two loads whose first step faults, at ``out_done`` (parity
       in a G word) and at ``step_done`` (parity in the history row), each
       followed by a clear and a run
     - the first write of every channel after each load and after each
       resume equal to the model and to the code of the loaded value, which
       must differ from the codes of zero and of the value before the load;
       every other DAC write and the trip lines at every step equal to the
       model, and the records read back over the two plain loads equal to
       the model, with zero for the ``w`` from ``m`` up. The record and trip
       lines of a load's own step are left out: the device shows the load in
       that step, and the model takes the ``CTRL`` write at the next step
       boundary
   * - ``safe_transfer``
     - twelve DAC channels on core 0, halted. Before each outage the host
       writes two rounds of new ``SAFE_CODE`` values to every channel and a
       third up to a target channel. A lock loss reaches the control reset
       on the fourth osc edge after it (measured again on every outage), so
       the testbench places the PLL A loss
       against the start of the target write's transfer in the safe-code
       mirror (the rise of its ``request``) such that the control reset
       comes in osc cycle 0 to 7 after that start. For cycles 0 to 2 the loss
       comes before the transfer begins, and its time is predicted from the
       end of the request frame with the delay measured on the earlier
       writes. The cycle reached is measured, and outages go on (at most 16)
       until each cycle has been reached once; one where the reset came
       before the transfer is not counted. From 1.92 us after the loss until
       20 steps after the control reset ends, every DAC write at the pins
       must carry the channel's last written safe code, with at least 100
       writes per channel, and the osc-domain writer must run for at least
       1,024 osc cycles after the lock returns. The recovery is checked as in
       the PLL tests: the control reset timing and no other reset but eth_rx,
       the first request answered with status 3 and the boot count one
       higher, ``STATUS`` with the safe state, the PLL A cause and the lock,
       every ``SAFE_CODE`` read back as written, and the safe state left
   * - ``scan_read``
     - forced converter in core 0, halted, and ``SWITCH[0][0]`` written
       0x0A05. Six times a CRC scan is started and ``SWITCH[0][0]`` is read,
       which must be refused with status 1, no data and ``bus_err`` at the
       bus, its reply back within 5 us of the request (under half of
       ``BUS_TIMEOUT``). Then 256-word reads of the system block go out three
       at a time until 300 us after the scan start, each answered with status
       0 and every word equal to a reference read made before the scans,
       except ``STEP_COUNT``, which must neither go back nor run ahead of the
       step rate. ``STATUS`` is then polled until the scan has ended. At the
       end ``SWITCH[0][0]`` must read 0x0A01 in its defined bits

Every test compares every DAC write with the model (``safe_transfer`` checks
the writes of its outages itself), ``phase``, ``fault`` and
the PLL tests compare the trip lines at each ``step_start`` as well, and the
SDRAM model counts violations in every test. A frame cut short by a reset,
or ended with TX_ER because the reset aborted the FIFO it came from, is the
only bad frame the host accepts, and only during that reset. A monitor
prints the first overrun of each core, which is how a failure of the step
group is told from any other.

The PLL A tests check the lock loss with the figures of the system page:

- every DAC channel written with its safe code and every trip line high
  within 1.92 us (48 osc cycles) of the loss;
- the solver control reset asserted within 1.92 us, held while the lock is
  low and released between 1,024 and 1,056 osc cycles after the lock
  returns, with no reset of the solver configuration, sdram or eth_tx
  domains;
- the repeat of the cut request sent in the first receive cycle after the
  eth_rx reset that comes with the solver reset, answered with status 3,
  and the boot count one higher;
- ``STATUS`` showing the safe state, the PLL A cause and the lock, a run
  command refused while in the safe state, trips high, and no core
  ``running`` from 1.92 us after the loss until the host runs it after
  leaving the safe state;
- the CRC of every core equal to its CRC before the loss, every register of
  the cores, DAC channels and trips read back equal to before (``pll_lock``)
  and to the model, and every ``SAFE_CODE`` as written.

The capture test keeps the model's capture record of every step from the
first ``step_start`` after a start. Every readout frame must come in order
with the request's session, sequence and boot count, a frame wholly below
the write count read before the request must have flags 0 and records equal
to the model's, and a frame beyond every record must have the not-written
flag. The capture registers other than ``SELECT`` are not in the model, so
the test checks them itself: busy and SDRAM ready while streaming, a
``MODE`` write refused while busy, write and record counts within four of
each other after 120 steps, no record dropped, the trigger state while
waiting, and after the trigger ``RECORD_COUNT = TRIGGER_RECORD + 26 =
WRITE_COUNT`` with the done bit set.

``make tb-plant`` also builds the top-level bench on 14 copies of the RTL,
each with one planted fault, and runs the test named below on each. The
unchanged RTL passes every one of these tests, so each plant must make its
test fail with its own symptom.

.. list-table::
   :header-rows: 1

   * - Name
     - Unit
     - Fault
     - Caught by
   * - top-hold
     - ``kh_osc_supervisor``
     - the solver control reset ends as soon as the lock returns
     - reset released 3 osc cycles after the lock, fewer than 1,024
   * - top-config
     - ``kinglet_top``
     - every solver control reset also resets the configuration
     - fallback writes of code 0 where the safe code is kept
   * - top-halt
     - ``kh_sched_core``
     - the safe state neither refuses a run command nor halts the core
     - core 0 running before the host resumed it, after a run command that
       the executor passes on once the CRC scans are read (``pll_lock``)
   * - top-fallback
     - ``kh_osc_supervisor``
     - the osc-domain DAC writer waits for the lock to return
     - no channel at its safe code 1.92 us after the loss
   * - top-abandon
     - ``kh_sched_core``
     - the control reset commits the step in flight
     - ``W`` and ``Y`` read back after the loss differ from the model
       (``pll_resume``)
   * - top-relock_session
     - ``kh_eth_exec``
     - the session, its last sequence number and its open flag survive the
       control reset
     - the resume repeated after the relock is never answered
       (``relock_retry``)
   * - top-relock_block
     - ``kh_eth_exec``
     - a solver clock loss does not block the resume
     - the first resume after the loss answered with status 0
       (``relock_crc``)
   * - top-late_commit
     - ``kh_sched_core``
     - a faulted step commits its stores
     - the stored state of core 0 changed by the faulting step
       (``late_fault``)
   * - top-late_safe
     - ``kh_dac_channel``
     - a fault at ``step_done`` forces no safe-code write
     - channels 0 to 3 not at their safe codes two steps after the fault
       (``late_fault``)
   * - top-late_drop
     - ``kh_dac_channel``
     - a held history term of a step that faults at ``step_done`` is kept
     - channel 6 writes the faulted step's ``j00`` after the resume
       (``late_history``)
   * - top-load_hidden
     - ``kh_sched_core``
     - a load presents nothing
     - the trip lines differ from the model after the first load
       (``load_history``)
   * - top-load_marked
     - ``kh_dac_channel``
     - ``res_load`` ignored, so a load value counts as a value of the next
       step
     - channel 6 writes its safe code after the fault at ``out_done`` and the
       resume (``load_history``)
   * - top-halt_late
     - ``kh_sched_core``
     - a halt taken in the cycle of ``step_done`` is acted on at the next
       step's end
     - core 0 finishes a step the model did not run (``late_history``)
   * - top-load_w_index
     - ``kh_sched_core``
     - every ``w`` of a load presented on index 16
     - a capture record differs in word 10 (``load_history``)

Rate run
--------

The rate run is a test of the top-level bench (``+test=rate``) kept in
``tb/rate/rate_test.svh``, which the bench includes when it is built with
``TOP_TB_TESTS`` defined. It shows the capture and readout rates of the
capture page with the whole device running. Cores 0 and 1 run the forced
converter on their own gate lines, core 1 40,000 cycles behind core 0, and
core 2 runs ``lane1``. Every DAC write and the trip lines are compared with
the model as in the other tests. Once the SDRAM is ready, the host selects 16
signals of the three cores (slot 5 repeats slot 0, so two slots share a kept
value) and starts a streaming capture.

The host then keeps the link busy. Whenever no more than 32 frames are still
to come, it reads ``WRITE_COUNT`` and asks for 256 records. The next 256
records in order are taken if they are all written, so that every record of
the run is read once, and otherwise 256 records from the last half ring. Every
frame is checked as in the ``capture`` test, against the write count read
before its request. A frame that starts more than 2^20 records below that
count must carry the overwritten flag and no other, and every other frame
below it must have flags 0 and records equal to the model's.

.. list-table::
   :header-rows: 1

   * - Event
     - When
     - What must happen
   * - parity injection
     - record 5,000
     - core 0 halted, ``G`` word 0 written with bad parity in every state,
       run, fault bit set, repaired, then cleared and run in one write; the
       NaN marks of the faulted steps are among the records compared
   * - fall-behind
     - write count above 2^20 + 1,024
     - one request of 256 records from 2^20 + 512 below the write count;
       all 16 frames flagged overwritten
   * - stop
     - after ``+records=``
     - ``DROPPED`` 0, beat lost clear, ``WRITE_COUNT = RECORD_COUNT``, the
       last whole frames of records read

The readout rate is the capture bytes of the frames received from the start
to the stop, 1,024 a frame, over that time, leaving out the time of the
injection, and must be at least 100 MB/s. The SDRAM busy share counts, at the
pins, every access from its ACTIVE to 2 cycles after its PRECHARGE and 7
cycles a refresh, as the bandwidth table of the capture page does, and must
stay within 70 % (280 MB/s of 400). No frame may carry a flag outside the
fall-behind, and at least one NaN mark must be compared. A progress line
every 10 ms gives the records, the readout rate, the busy share and the
simulation speed.

At d15bd8b, ``make test-rate-short`` gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - records numbered, written, dropped
     - 8,000, 8,000, 0
   * - readout
     - 109.4 MB/s, 107.1 MB/s without the 0.677 ms of the injection
   * - SDRAM busy
     - 50.0 % (writes 21.9 %, reads 27.2 %, refresh 0.9 %)
   * - record words compared, NaN marks among them
     - 209,920, 888
   * - simulation speed, wall time with the build
     - 175 us of device time a second, 155 s

The full run and its figures are in the run record rate-run. Options show
the checks failing: ``+usable_percent=40`` fails the busy share,
``+stall_us=200`` holds the capture FIFO's ``rd_valid`` low and fails the
drop check, ``+false_lap`` asks early for a fall-behind with the write count
a lap ahead and fails the overwritten check.

The model and the capture page disagree on the records of a core whose fault
is cleared while it stays halted. The page keeps the NaN until the core
presents the signal again, as the RTL does, while the model gives the last
values from before the fault. The trip lines follow a fault clear within the
step, while the model moves them at its next step, so the trip check rests
for the step of the clear.

Four-state run
--------------

``test-tb-xcheck`` elaborates the RTL with ``read_slang --keep-hierarchy``
and ``proc`` in yosys, writes it as Verilog, and runs it in Icarus from
power-on to 60 us with the oscillator, a running receive clock and moving
gates. From 4 us on, after the power-on counter, the trip lines, the DAC
write strobes, ``mdc`` and ``phy_reset_n`` must never be X or Z. From 52 us
on, after PLL lock and the solver reset, the SDRAM clock and command pins
and the RGMII transmit clock and control must never be X or Z either. The
run takes about three minutes. ``make tb-xcheck-plant`` removes the reset of
the PHY reset counter in a copy, and the run must fail on ``phy_reset_n``.

``tb-netlist`` runs the same bench on the synthesized netlist of the flow,
with the ECP5 cell models of yosys. Yosys ships ``MULT18X18D`` and
``DP16KD`` without behaviour, so the project models them (``tb/netlist`` and
``rtl/top/sim``): the multiplier with its input, pipeline and output
registers and signed inputs, the block RAM in its 18-bit mode with byte
enables, the three write modes and the output register, and in the 36-bit
pseudo dual-port mode of the core's stores (write on port A with four byte
enables, read on port B, a read of the entry written on the same edge
returning the old word), with or without the output registers that the table
stores use. The RAM model reports an error on any other width, on one
36-bit output register without the other, or on inverted controls.
``test-tb-netlist-sched`` checks these models and the mapping on the core
itself: it synthesizes ``kh_sched_core`` (57 ``DP16KD``, 23 ``MULT18X18D``
at 799e788) as the flow does, behind a wrapper with packed result ports, and
runs the core testbench on the netlist. The forced converter's steps and
the load test must pass bit for bit and at the cycles of the microprogram,
and a microprogram with one negated product must fail.

Netlist smoke test
------------------

``tb-netlist-top`` runs the top-level testbench on the netlist that
``pack-check`` packs (``build/flow/kinglet_pnr.json``, with its DCCAs), so
no second synthesis is involved. Yosys writes it as Verilog under the name
``kinglet_netlist``, and ``tb/netlist_top/kinglet_top.sv`` wraps it in the
ports of ``kinglet_top`` and gives the testbench the internal signals it
reads (clocks, locks, resets, ``step_start``, the register bus). The cell
models are those of ``tb-netlist``, with a DCCA model and a plain
bidirectional pad for the SDRAM data pins, because Verilator rejects the
tristate test in the yosys ``TRELLIS_IO``.

Synthesis leaves some of those signals without a name or without a driver.
``tb/netlist_top/probe_netlist.py`` therefore checks every net the wrapper
reads and stops the run if one is missing or undriven, since an undriven net
simply reads as zero in Verilator. A bit that synthesis ties to 0 or 1 (six
bits of the cores' ``res_index``, for example) is accepted and reported.
Four gaps are bridged in the wrapper:

.. list-table::
   :header-rows: 1

   * - Signal
     - In the netlist
     - Taken from
   * - ``m_ack``, ``m_err``
     - flip-flops without a name
     - named by the script: the response-stage flip-flop fed by
       ``err_merged`` is ``m_err``, the other one ``m_ack``
   * - ``s_we``, ``s_addr``, ``s_wdata`` of the cores
     - no driver, the slave copies moved into the cores
     - ``m_we``, ``m_addr``, ``m_wdata``, which the executor holds from its
       request until the next one
   * - the cores' ``overrun``
     - no net of its own
     - tied low, so the overrun message cannot appear
   * - the cores' ``step_fault``
     - folded into the result tap's ``step_done & step_fault``
     - tied low, so the tests that inject faults cannot run on the netlist

The run is the ``load`` test with the forced converter in core 0 alone (no
``+image1``): an image load over RGMII, six DAC channels, 300 steps on the
stimulus, and every DAC write compared with the model. It passes when the
testbench passes, no line of the log says ``ERROR`` (the RAM model reports
unsupported modes that way), and at least ``6 * (300 - 2)`` DAC writes were
compared. The Verilator build takes about 13 minutes and 4 GB and the run
about 3.5 minutes, so the target stays outside CI.

``tb-netlist-top-plant`` sets bit 3 of bus 0's ``solver_dac_data`` to 0 at
every cell input in a copy of the netlist (``tb/netlist_top/stuck_net.py``),
and the model comparison must then fail on a code of channel 0, 1 or 2.

Four-state run of the netlist
-----------------------------

Icarus cannot parse the RTL (unpacked array parameters in ``kh_fdp``, a part
select of a function result in ``kh_sched_issue`` and ``inside`` in
``kh_dac_block``). ``test-tb-xcheck`` gets round that through yosys's
elaborated RTL, while ``tb-fourstate`` runs on the packed netlist, with the
yosys LUT, carry, LUT RAM and tristate models and the project's models of the
other primitives. The yosys flip-flop model starts every flip-flop at its
reset value, as the device does, which would hide a missing reset (and in
Icarus it can leave the start value unknown, because it takes it from a wire
in an initial block). The flip-flops are therefore replaced by
``tb/fourstate/trellis_ff.v``. It starts unknown unless its output is one of
the RTL signals with a declared power-on value, which yosys lists from the
elaborated RTL (84 flip-flops of 22 signals, such as the power-on counter and
the reset synchronizers). An unknown reset or enable gives an unknown output
unless both choices agree. Block and LUT RAMs start from their ``INITVAL``
as on the device.

The inputs come from a run of the top-level testbench, so the netlist sees
a core loaded and running. ``make tb-fourstate`` first builds that testbench
with ``tb/fourstate/record_test.svh`` included. Its test ``fourstate`` loads
core 0 over RGMII with an RC discharge (``tests/cases/rc_decay.net``, a time
constant of 50 us), puts DAC channels 0 to 5 on it, runs it on the forced
converter's gate stimulus and starts the capture once the SDRAM is ready, 20
steps before the end. It compares every DAC write with the model, as the
``load`` test does, and records every change of the gates, RXD, RX_CTL and
RXC, and every DAC write and SDRAM ``WRITE`` command, each with its time.
The image leaves out its zero writes to ``ROW``, ``UCODE`` and ``TABLE``
(``tb/fourstate/sparse_image.py``), whose EBRs start at zero, so that core 0
runs from 215 us rather than from 1.9 ms.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 48.7 us
     - solver control reset ends
   * - 56 us
     - session open
   * - 215 us
     - core 0 loaded (195 writes in 43 requests), DAC set up, first step
   * - 264 us
     - SDRAM ready, capture streaming
   * - 290 us
     - end of the record run

``tb/fourstate/fourstate_tb.v`` replays those pins on the netlist from
power-on to the end of the record run, with a pull-up on MDIO and weak
pull-downs on the SDRAM data pins. The outputs are checked in four groups,
each from the fourth edge of its clock after its own reset ends:

Every group is sampled at both edges of all five clocks, and none may be X
or Z. Each group's clock must also run at least 2,000 cycles after its
reset. Every DAC write and SDRAM ``WRITE`` command of the netlist in its
group's checked time must match one of the record run on the same channel,
within 1 ns and with the same code or bank and column, and none of the record
run's may be missing. At least 600 of the matched DAC writes must be ones
that the model checked and at least 20 SDRAM writes must match (the run has
948 and 54). The compilation takes about 8 minutes and the run 75 to 85, so
the target stays outside CI. ``NETSIM_FOURSTATE_DEBUG="+trace=N
+trace_from=NS"`` names the first N flip-flops with a reset that turn unknown.

``make tb-fourstate-rtl`` replays the same pins on the elaborated RTL of
``test-tb-xcheck`` in about 2.5 minutes. Its registers start unknown unless
the RTL declares a value, and its memories start at zero
(``tb/fourstate/zero_memories.py``). It is more pessimistic than the netlist,
because an EBR's read register is a plain register there, while the
``DP16KD`` model starts it at zero as the device does, and it keeps the
RTL's names, so an unknown is followed back to its cause there first.

Two plants show that the run fails on a register without reset.
``tb-fourstate-rtl-plant`` takes ``halt_request`` out of the control reset
of ``kh_sched_core`` in a copy of the RTL. The request is read only where the
prologue or a step ends, so the design stays known until core 0 runs, and the
replay must then count unknown samples. The same plant passes on the
netlist, because synthesis rebuilds the request from registers that have a
reset, so ``tb-fourstate-plant`` moves the fallback writer's slot counter
into a process without reset instead, synthesizes the copy with
``flow/synth.tcl`` and must count unknown osc samples within 10 us.

Coverage
--------

``tb-coverage`` builds the top-level bench with ``--coverage-line``, runs
every top-level test and sums the line coverage of ``rtl/`` without the
simulation models of ``rtl/top/sim``, per file and per directory. A line
counts as covered when any coverage point on it was hit, also in a test that
fails. The bar is 90 %.

Decisions
---------

Where the pages are silent the testbenches take these positions.

- A row is taken whole when it is accepted. The inputs are random afterwards,
  also during the second beat of a two-beat row.
- ``out_value`` of a sign-only row is not checked. ``out_positive`` is
  checked in every round mode.
- At the core boundary the sample is the ``step_start`` cycle, so
  ``out_done`` may come at most ``87 - T_dac`` cycles after it. The core
  takes ``gate_in`` two cycles before ``step_start`` and the top level one
  cycle earlier at the pin, so the top-level test measures the whole path
  from the pin instead.
- A fault that the model places after the outputs may already be flagged at
  ``out_done``.
- In the safe state every DAC channel must hold its safe code from the third
  step on. Writes in the safe state outside the step slots, such as the
  handover from the osc-domain writer, must carry the safe code, and the
  device need not write every channel in every step.
- The model has no CRC scan time, so the busy bit of the core ``STATUS`` is
  left out of the comparison. The CRC is compared between equal loads
  instead of with the model at the top level. The core testbench compares
  it with the model.
- A reply to an earlier request of the session, which a repeated request
  brings, is dropped by the host as late.
- The system page gives no upper bound on the solver control reset after a
  lock returns. The PLL tests allow 32 osc cycles beyond the 1,024, which
  covers the synchronizers, and the reset must assert within the 1.92 us of
  the safe state.
- A reply whose FIFO is aborted by a reset is lost, also when the request
  arrives during the reset, so the repeat that counts is the one sent as the
  reset ends. Its reply may take as long as the executor needs.
- A step whose last cycle is the first cycle of a control reset is abandoned
  like one cut earlier, so it neither commits nor gives ``step_done``.
- The model answers ``ROW`` reads of a running core, which the interface page
  refuses, so the testbench expects the refusal itself.
- A fault found at ``step_done`` has its safe codes written in the same step,
  after the codes of the step, while the model writes them in the next step.
  The testbench takes a safe-code write of a channel whose core the model has
  just faulted as that next step's write, and fails if the model's next step
  does not write the same code.
- A cleared fault drops the fault trip at once, while the model's trips are
  those of its last step. The testbench leaves the trip lines unchecked for
  two steps after a clear.
- The block of a resume after a solver clock loss is not in the model. A
  refused run write never reaches the register bus, so the model does not
  see it, and the tests check the refusals themselves.
- The SDRAM power-up wait is timed from the first clock edge after power-on
  or after ``sdram_cke`` drops, with CKE brought high during the wait, as SDR
  parts specify it. The controller raises CKE one cycle after its reset and
  gives the first command 19,999 cycles later, one short of the capture
  page's 20,000 cycles with CKE high, which this reading accepts.
- ``CRC`` holds no defined value after a configuration reset until a scan has
  run, so it is left out of the check that registers read zero. Every other
  register, ``CONFIG`` included, must read zero.
- After an sdram reset the SDRAM contents count as lost, as the capture page
  says, and the refresh record starts again with the new initialization.

Not covered yet
---------------

- A history term kept from an abandoned step is caught at the top level only
  where the reset comes after the term's write; the core bench's ``control``
  test resets inside steps at several points and compares every later step.
- The natural bits are not checked across a control reset, because the
  forced converter has no natural switch and the converters that have one are
  not admitted.
- ``load`` and ``fault`` run the mixed converter, which the scheduled core
  cannot run in its step (its program does not fit the microprogram), so the
  DAC values of a four-unknown model and the fault injections of ``fault``
  have not passed. ``late_fault`` injects into ``lane1`` instead and passes.
- Records of running cores and the NaN marks of a faulted step are compared
  only in the rate run. There the host clears the fault and runs the core in
  one write, because the model and the capture page disagree on a core that
  is cleared but still halted (below).
- The osc domain and the solver configuration cannot be reset alone (they
  reset at power-on, or together with solver control). The access in the
  first cycle after a reset is exact for eth_rx and for the solver control
  reset, whose first request arrives as the eth_rx reset that comes with it
  ends. After the eth_tx and sdram resets the repeat is sent as the reset
  ends, and its reply leaves when the executor has it.
- A lock loss is made by forcing ``LOCK`` of the PLL model low while its
  clocks run on. A PLL that runs too fast while it relocks is not modelled.
- With the measured latencies no test converter is admitted, so every image
  for a testbench is compiled with ``--unadmitted``.
- The netlist smoke test runs the forced converter in one core only, and
  none of the reset, lock or capture tests has run on the netlist.
- The four-state run loads and runs core 0 alone with one small image and no
  fault. Cores 1 and 2, the trip lines outside the safe state, faults,
  resets in mid-run, readout and MDIO traffic are not exercised in it.

Unit testbenches
----------------

The blocks around the cores have testbenches of their own, each a C++
harness around one unit in Verilator. They drive the unit from its ports as
the specification pages describe them and check what comes out, with no look
at the RTL's internals. A small scheduler in ``tb/eth/sim_clocks.h`` runs
every clock at its own period in picoseconds and lets the harness sample the
ports just before each rising edge and drive them just after it, so clock
ratios are free and resets can be asserted between edges.

.. list-table::
   :header-rows: 1

   * - Target
     - In CI
     - What it runs
   * - ``make test-tb-units``
     - yes
     - the FIFO at depths 16 and 512, the Ethernet block, capture, the ring
       of the SDRAM side and the DAC block, about 35 s with the builds
   * - ``make test-tb-units-corners``
     - yes
     - two directed cases on which the RTL and the pages disagree (below)
   * - ``make tbu-plant``
     - no
     - eighteen planted faults, each of which must fail its testbench

Each run prints a summary line and ends with ``PASS`` or ``FAIL`` and the
number of checks. ``TBU_FIFO_ARGS``, ``TBU_ETH_ARGS``, ``TBU_CAPTURE_ARGS``,
``TBU_RING_ARGS`` and ``TBU_DAC_ARGS`` pass options such as ``+seed=`` and
``+steps=``. Outputs go to ``build/tb_units``.

Asynchronous FIFO
~~~~~~~~~~~~~~~~~

``kh_async_fifo`` runs twelve clock pairs: three pairs that the design uses,
equal clocks, a tenfold ratio each way and six random pairs between
4 and 40 ns. Each pair goes through 40 resets of the write side, the read
side or both at a random time in the middle of traffic, and about half the
pairs also stop the read clock under its reset. The writer sends frames of random
length with commits and discards, and every word carries its run number (the
count of times the write side has left hold) and its index in the run.

The checker keeps the committed words of each run. Every word read must be
the next committed word of its run, so a lost, repeated, reordered or
uncommitted word fails at once. A reset on either side ends the run, and a
word of an ended run may be read only in the next four read cycles, the
window in which the reset has not yet reached the read side. After every
reset the harness lets traffic drain and checks that every committed word of
the new run came out. While a side is in reset or hold its port must stay
closed, the far side must raise its abort within four of its cycles, and
both sides must have left hold 40 cycles of the slower clock after the
resets are released. The first write is attempted in the first cycle after
the write side leaves hold and must be taken, and the reader takes every
word from the first cycle it is valid, so the first word of every run is
checked as the first read.

Where the page is silent the harness takes these positions. "The first
cycle after a reset ends" is the first cycle after the side leaves hold,
since the port is closed for the whole handshake. ``wr_count`` may count up
to two words fewer than the writer has in flight, because the read side
fetches two words ahead into its output registers.

Ethernet block
~~~~~~~~~~~~~~

The harness plays the host. It builds frames with preamble, SFD and frame
check sequence, sends them one byte per receive cycle with a receive clock
100 ppm slow of the transmit clock, and parses every transmitted frame
(preamble, FCS, IPv4 header checksum, addresses, ports, TTL and the
don't-fragment flag). A register bus slave acknowledges after a random delay
and records every access, which is how exactly-once execution and the data
are checked. Addresses from ``0xE00000`` answer with ``bus_err``, and
addresses from ``0xF00000`` never answer.

The cases run in this order: ARP request and a request for another address,
ICMP echo of 37 and 1,000 bytes, open session, a 256-word write and its
read-back, a repeat of the read (same reply, no access), an older sequence
number (no reply), dropped frames (bad FCS, RX_ER, bad IPv4 header checksum,
bad UDP checksum, another port, bad magic), the same request with a good UDP
checksum, status 3, 2 and 1 cases, a bus timeout with its one ``bus_abort``
exactly ``BUS_TIMEOUT`` cycles after the request, a capture readout request
with its nine words and a readout frame sent back through the data FIFO, a
solver control reset followed by a request of the old session and a delayed
duplicate of its open-session request (both status 3), a duplicate of a
256-word write sent while the write executes with slow acknowledges (two
equal replies, 256 accesses), three receive-clock losses during a 256-word
write, and a configuration reset after which a lower session number opens.
The clock losses stop ``rx_clk`` with ``rx_rst`` held for 2 us, once in the
middle of the frame on the wire and twice after the frame has been
committed, 60 and 200 byte times after its end, while the executor is taking
its words. No access may come from the cut request, and its repeat must
execute exactly once. No frame may end with TX_ER in this run.

Capture
~~~~~~~

``kh_capture`` runs with a 200-cycle SDRAM power-up wait and a behavioural
SDRAM in ``tb/capture/sdram_model.h``. The model sits where the board puts
the part, behind the I/O output registers and in front of the input
registers, so a command given in cycle ``n`` is taken at edge ``n + 2`` and
word ``i`` of a READ taken at edge ``T`` reaches ``sdram_dq_in`` for edge
``T + 4 + i``. It checks these figures in cycles of 10 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
   * - ``tRCD``, ``tRP``, ``tWR``, ``tMRD``
     - at least 2
   * - ``tRAS``, ``tRC``
     - at least 5 and 7
   * - ``tRFC``
     - at least 7
   * - refresh gap
     - at most 825, and at most 780 on average
   * - initialization
     - the power-up wait, precharge, eight refreshes, mode word ``0x033``
   * - bursts
     - BL8 aligned to eight, no auto precharge, DQ driven with DQM low on
       every write beat, no PRECHARGE that cuts a read burst by more than
       CL - 1, no DQ drive while read data is on the bus

The harness plays three cores on the 15 result streams with a 90-cycle step.
Each running core presents each of its selected signals and a few others
once per step, before its ``step_done``, which falls between cycle 80 and the
next ``step_start`` cycle. One step in a hundred faults and halts the core
for two steps. The expected record of every step follows the capture page:
``RNE24`` of the last value presented, from ``kh_rne24_ref``, the NaN with
the fault code for a faulted core until it presents the signal again, and
zero for a signal not presented since the ``SELECT`` write. Values include
zeros, ties and near-ties of the rounding to 24 bits, and values that round
past the largest binary32.

A streaming capture runs for 1,500 steps. Readout requests are fed to the
request port, and the data port refuses a word at random. Every frame is
checked word by word: the request words, the record number, the 16 records
against the expected ones, bit 32 on the last word only, and the flags. A
frame that lies wholly below the write count read just before the request
must have flags 0. A frame 50 records beyond the write count must have the
not-written flag, and a frame at 2^48 must have flags 2. In the second half
of the run the data port takes every word and 400 requests of four frames
are queued, and the harness measures the readout rate from the committed
frames (1,024 bytes of records each) while every step is still captured. The
run then stops the capture and requires no dropped record, no lost beat and
equal write and record counts.

The harness samples the generation at every sdram edge, as the first
synchronizer stage does, and a change in more than one bit between two edges
fails the run. Near its end the run gives a configuration reset together with
the control reset, as the reset command does, 45 cycles into a step of a
streaming capture while the generation has at least two bits set. Afterwards
``SELECT[0]`` and the write count must read zero, a frame of the capture
before the reset must be flagged not written, and a capture started after it
must be written and give a frame with flags 0.

The ring of 2^20 records has no parameter to shrink it. ``tb/capture/ring_wrap.sv``
therefore wires the record store, the SDRAM controller and the readout engine
as ``kh_capture`` does, and the harness pushes records with record numbers
of its own choosing. It writes records 0 to 63, checks that record ``k`` sits
at SDRAM words ``16k`` to ``16k + 15``, and checks the flags at the write
count and 15 records below it. It then writes records 2^20 to 2^20 + 63, two
every 192 cycles, while it reads the frames of records 0 to 63 over and
over. Every frame must either hold the old records or carry the overwritten
flag, and the run must produce both outcomes. Afterwards the frame at 0 is
overwritten, the frame at 2^20 + 16 holds the new records, the gap from 64
is not written, and the frames of another generation are not written.

In the capture run, the records of a step in which a core faults are
presented before cycle 60 of that step. Later beats of a faulted step hit
the first disagreement below, which ``+late_fault=1`` runs on its own.

DAC block
~~~~~~~~~

``tb/system/dac_wrap.sv`` connects ``kh_dac_block`` to ``ODDRX1F`` cells as
the top level does, with the simulation model of the cell. The harness runs
3,000 steps with random settings for every channel and trip, new ones every
500 steps, and a safe-state episode with a change of one safe code in each
block of 500 steps. Each core presents its ``y`` and ``w`` signals before its
``out_done`` and its ``j`` signals after it, at cycles 20, 32 and 44 of the
step. In one step in four a core presents them as late as its streams allow,
and now and then one of them in the ``out_done`` cycle itself. In one step in
fifty a core faults at ``out_done``, and in about as many at ``step_done``.
The harness then keeps stepping the core. As the system page says, the values
of the faulted step's tail never reach the operand, and those presented up to
its ``out_done`` are marked.
``make tbu-dac`` runs it at five streams a core and ``make tbu-dac-s2`` at
two. ``DAC_RTL_DIR`` points both at another copy of the block's sources.

Codes
^^^^^

The harness keeps each channel's operand as the system page defines it: the
last value presented on the channel's signal, kept over a ``SELECT`` write
and dropped by the control reset, so a channel without one writes the code of
a zero operand. Every code written is compared with ``kh_dac_code_ref`` for
that operand and the channel's current gain and offset. The values cover
zero, overflow of the rounding to an operand, negative sums, ties of the
rounding to an integer (gain 1, offset 0, ``y = n + 1/2``), ties of the
rounding to an operand and values exactly on a trip limit. Every channel
must write more than 20 zero codes, 20 full-scale codes and 100 inside. At the
pads the data lines must hold the code for the whole cycle and the write
clock must rise at the falling edge of the solver clock. ``CODE`` must read
back the last code written.

Write cycles
^^^^^^^^^^^^

The harness places every write of an ``out_done`` by the bus rule of the
system page and counts cycles as the page does, from the cycle in which a
signal is at the core's stream port, with ``d`` the ``out_done`` cycle. A
value presented in cycle ``x`` has its code ready for the I/O register in
cycle ``x + T_dac - 3``, and no write goes before ``d + 2``. In each cycle
each bus takes the lowest-numbered channel whose write is ready. A safe code
at ``out_done`` is ready at ``d + 2``. Every write must be in the I/O
register no later than the cycle the rule gives and no earlier than
``d + 2``. The harness reads ``T_dac`` from the latency table of the core
page, or from ``TBU_DAC_TDAC`` when that is set, and the code's readiness
moves with it. With ``T_dac = 8`` the worst case below writes its channels in
cycles ``d + 4`` to ``d + 6``. ``+steps=0`` runs the directed cases alone.

Directed cases
^^^^^^^^^^^^^^

The directed cases follow the random steps, from a quiet block. Each case
also checks every code and write cycle as above.

.. list-table::
   :header-rows: 1

   * - Case
     - Setup
     - Must hold
   * - worst case
     - all twelve channels on signals of one core presented in the cycle
       before ``out_done`` (channels on one stream share a signal)
     - write edges exactly at ``d + 5.5``, ``d + 6.5`` and ``d + 7.5`` for the
       first, second and third channel of every bus, so the last edge is at
       ``T_dac - 0.5``
   * - twelve outputs
     - twelve different signals over the last cycles before ``out_done`` in
       bus-slot order (0, 3, 6, 9, 1, 4, ...), in the reverse order, and with
       channel 11's signal in the ``out_done`` cycle
     - the rule, and the last edge at most ``T_dac - 0.5`` for the first two
   * - split cores
     - seven patterns of channels on two or three cores whose ``out_done``
       come a cycle apart or in the same cycle
     - the rule on every channel of every core
   * - settings write
     - the worst case with a ``GAIN``, ``OFFSET`` or ``SELECT`` write to
       channel 0, 4 or 11, one trial for each cycle from the value's
       presentation (for ``SELECT`` from ``out_done``) to one past its write
     - the new code, the owed write at most ``TBU_DAC_DEPTH`` cycles after
       its rule cycle and the other channels of its bus at most one
   * - fault at ``out_done``
     - the worst case with ``out_fault``, where only channel 0's signal comes
       in the faulting step and the other channels hold a value of the step
       before
     - safe codes with edges at ``d + 3.5`` to ``d + 5.5``
   * - fault at ``step_done``
     - nine channels on core 0 and three on core 1, ``step_fault`` of core 0
       0 to 9 and 20 cycles after ``out_done``, core 0 silent from then on
     - each channel of core 0 writes its code by the rule and then its safe
       code, core 1's channels only their codes
   * - ``move``
     - channel 11 moved from core 2 to core 1 by a ``SELECT`` write in
       ``r = d - 3`` to ``d + 4``, with core 2's ``out_done`` in ``d`` with and
       without ``out_fault``, core 1's ``out_done`` in ``r + 1`` to ``r + 8``
       with and without its own, core 1's signal in ``r + 1``, ``r + 2``, in
       its ``out_done`` cycle, a cycle later or not at all, and channels 9 and
       10 owing writes of the same core or idle; then a move from ``x - 3`` to
       ``x + 20`` about 100 cycles after a fault, with core 1's signal in
       ``x``, and core 2 stepping again after its fault; 6,010 sub-cases
     - the interface page's row for a move, every write of channel 11 at its
       exact cycle and code and none missing or extra, channels 9 and 10 by
       the bus rule, and no write carrying the code of a value of a step that
       faulted at ``out_done``. With channels 9 to 11 on core 2, ``r = d``
       and core 1's ``out_done`` in ``d + 1``, channel 11 makes one write, of
       6557
   * - ``late_hist``
     - channel 6 on ``j00`` of core 0 with ``step_fault`` 3 cycles after
       ``out_done``, its term in between and a resume 40 cycles after
       ``out_done``. Channel 11 on ``j01`` of core 2 with its term in ``d`` to
       ``s`` and ``s = d`` to ``d + 14``, with no fault, ``step_fault`` or
       ``out_fault``. The same term kept aside while channel 11 moves to
       ``j02`` of core 1, whose own term comes in its tail from ``p + 1`` to
       three cycles after core 2's ``step_done``, with no fault,
       ``step_fault`` or ``out_fault`` on core 1. A ``y`` of a step that
       faults at ``step_done``, written with the core kept or after a move to
       core 1. In all 4,505 sub-cases (672 with a moved term)
     - every write of the channel at its exact cycle and code (17,433), and
       channels 9 and 10 by the bus rule. Channel 6 writes 11000, the kept
       ``j``, after the resume. A moved term with ``step_fault`` on core 1
       leaves the ``j`` kept before in the operand, and with ``out_fault`` the
       term of core 2 enters after its ``step_done``
   * - ``select_keep``
     - channel 11 on signal 21 of core 2 owes the write of core 2's
       ``out_done`` in ``d``, and a ``SELECT`` write to signal 26 of the same
       core reaches the block's port in ``r = d - 3`` to ``d + 8``. Signal 21
       in ``d - 1`` or not at all, the old and the new signal each in
       ``r - 1`` to ``r + 2`` or not at all, ``out_done`` with and without
       ``out_fault``, channels 9 and 10 owing writes of core 1 ready in the
       same cycle or idle, and core 2's next ``out_done`` in ``d + 32``;
       2,320 sub-cases
     - the interface page's row for a ``SELECT`` write that keeps the core:
       every write of channel 11 at its exact cycle and code (6,960), none
       missing or extra, channels 9 and 10 by the bus rule. The run fails
       unless some sub-cases are delayed by the write (324), write the old
       signal's value from ``r + 1`` (188) and the new one's from ``r + 2``
       (232)
   * - ``load``
     - core 2 loads while channel 11 selects ``j00``, ``j25``, ``w0`` or
       ``w3`` of it (the first and last values of the load among them): long
       after its last step, while that step's write of the channel is still
       owed, or after a ``SELECT`` write that moves the channel from core 1
       with core 1's write owed. The first step after the load has no fault,
       ``out_fault`` or ``step_fault`` and presents the signal not at all, in
       its tail or up to ``out_done``, then a resume and one more step, with
       channels 9 and 10 writing first or idle; and core 1 loading while core
       2 presents a ``y`` of a step that then faults. 684 sub-cases
     - every write of the channel at its exact cycle and code (2,964), with a
       load value belonging to no step: after a fault of the first step and a
       resume the channel writes the loaded value's code unless the faulted
       step presented the signal. The harness counts the sub-cases whose
       writes would differ if a load value counted as a value of the next
       step (288) and fails if a signal or fault kind has none
   * - resets
     - a control reset alone, then a configuration reset, each followed by a
       register read in the first cycle after it and an ``out_done``
     - the settings kept and a code of a zero operand, then every register
       zero and code 0

In the ``late_hist`` case, a term that core 1 presents in ``s + 1`` is taken
aside in the cycle at whose end core 2's term would enter the operand. As the
system page says, the new term replaces the kept one also in that cycle, and
the harness expects exactly that. Of the 672 moved-term sub-cases, 80 meet in
that cycle, and each is checked like every other sub-case. In 40 of them, all
with ``step_fault`` on core 1, the order decides the last write. The new term
is dropped with its step, so the channel writes the ``j`` kept before (3725)
in ``d + 62``, where core 2's term (5475) would be written had it entered
first. The harness works these sub-cases out in that other order as well,
only to count them, and the run fails if none is left whose writes depend on
the order.

A settings write goes out in cycle ``a`` of the register bus and reaches the
block's settings in ``a + 1``. The owed write must carry the new code when
``a + 2`` is before its rule cycle, and the old code when ``a + 1`` is after
it. In the two cycles between, either code passes, because the page does not
fix which cycle of the bus write a channel takes as its own. The bound on the
delay, ``TBU_DAC_DEPTH`` in ``mk/tb_units.mk``, is the pipeline depth of the
system page.

The page says that a late fault forces the safe write "within the two cycles
after the step's last result write on its bus". With three channels of the
faulted core on one bus that cannot hold for all three, so the harness reads
it as a bound for the bus. The first cycle that is after both
``step_done + 1`` and the bus's last result write of that step starts a
window of three cycles, and every forced safe write on that bus must be in
it. A channel whose last write was already its safe code (a fault at
``out_done`` as well) may leave its forced write out. Entering the safe
state writes every channel and a change of a safe code in the safe state is
written, both checked for their codes and order only.

Trips
^^^^^

Each trip line is compared in every cycle with its enabled causes, from 8
cycles after its signal's value reaches the stream port plus one for every
other trip with a value in the cycles around it, the comparator taking
``RNE18`` of the signal against the limits with every zero equal.
A directed stage then gives one to eight trips a value within six cycles in
each of 378 rounds, every value crossing a limit, while the bus reads the
limits of one of those trips back to back or once at an offset of -4 to 16
cycles from its value. Each value must reach its line within the same bound
and within 15 cycles, and each read must return its limit within 64 cycles.

Disagreements with the pages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Symptom
   * - a core faults, and a beat of its faulted step reaches the capture
       queues in the last cycles before ``step_start``
     - ``tbu-capture-late``
     - the record of the faulted step and the later records of the halted
       core carry the beat's value instead of the NaN
   * - a readout frame from record 2^48 or above when the write count is
       past 2^20
     - ``tbu-ring-huge``
     - flags 3 instead of 2, because the overwritten test takes only the low
       48 bits of the first record number

Planted faults
~~~~~~~~~~~~~~

``make tbu-plant`` copies the unit's sources into ``build/tb_units/plant``,
changes one line with ``sed`` and runs the same harness, which must fail with
the named symptom.

.. list-table::
   :header-rows: 1

   * - Plant
     - Change
     - Caught by
   * - ``fifo_open``
     - ``wr_full`` ignores the hold
     - write port open in hold
   * - ``eth_replay``
     - a repeat executes again
     - bus accesses on a repeat
   * - ``eth_abort``
     - the executor ignores the command FIFO abort
     - the repeat after a receive reset
   * - ``capture_ties``
     - ``RNE24`` rounds ties up
     - record words
   * - ``capture_generation``
     - the configuration reset clears the generation
     - a generation change of two bits between sdram edges
   * - ``ring_mode``
     - mode word with CAS latency 2
     - the SDRAM model's mode check
   * - ``ring_flag``
     - overwritten flag 16 records late
     - overwritten records without the flag
   * - ``dac_ties``
     - ``RNE18`` rounds ties up
     - DAC codes and trips
   * - ``dac_order``
     - channel 1 ahead of channel 0 on a bus
     - the worst case's write cycles
   * - ``trip_equal``
     - a signal equal to a limit counts as beyond it
     - trips whose signal sits exactly on a limit
   * - ``dac_cut``
     - the offset's bits below the product's grid are kept
     - the code pipeline's own harness
   * - ``dac_ready``
     - a channel's write goes before its code is final
     - codes of the random steps
   * - ``dac_written``
     - a register not written since the configuration reset reads its RAM copy
     - register reads after the configuration reset
   * - ``dac_any_done``
     - a channel writes at the ``out_done`` of any core
     - the split cores
   * - ``dac_settings_ready``
     - a settings write does not hold the channel's write for the new code
     - the settings writes
   * - ``dac_out_fault``
     - ``out_fault`` ignored
     - the fault at ``out_done``
   * - ``dac_forced``
     - no safe write forced by a fault at ``step_done``
     - the faults at ``step_done``
   * - ``dac_zero_operand``
     - a channel keeps its operand over the control reset
     - the codes after the control reset
   * - ``dac_owed_safe``
     - an ``out_done`` that joins an owed safe write makes it a result write
     - the ``move`` case
   * - ``dac_tail_drop``
     - a value held for a step that faults at ``step_done`` is not dropped
     - the ``late_hist`` case (channel 6 writes 5000 after the resume)
   * - ``dac_mark_now``
     - a write's mark is that of the value being replaced
     - the ``move`` case
   * - ``dac_held_wait``
     - a value presented after ``out_done`` enters the operand at once
     - the ``late_hist`` case (channel 6 writes 555 after the resume)
   * - ``dac_stale_mark``
     - no mark for a value of a step that faults at ``step_done``
     - the ``late_hist`` case (a ``y`` of that step written after the resume)
   * - ``dac_tail_gate``
     - values presented after an ``out_done`` with ``out_fault`` are taken
       aside
     - the ``late_hist`` case (a moved term with ``out_fault`` on core 1)
   * - ``dac_select_ready``
     - a ``SELECT`` write does not count as a settings change
     - the ``select_keep`` case (324 sub-cases written early)
   * - ``dac_select_early``
     - the new index is compared already in ``r + 1``
     - the ``select_keep`` case
   * - ``dac_load_ignored``
     - ``res_load`` ignored, so a load value counts as a value of the next
       step
     - the ``load`` case (288 sub-cases, the safe code after the resume)
   * - ``dac_load_any_core``
     - a load of any core takes the step marks off a value
     - the ``load`` case (a faulted ``y`` of core 2 written after the resume)
   * - ``dac_load_late``
     - ``res_load`` taken a cycle late
     - the ``load`` case (``j00``, the first value of a load)

The DAC plants that name a case run the directed cases alone (``+steps=0``),
so the symptom comes from that case and not from the random steps before it.
