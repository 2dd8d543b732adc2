System
======

Around the three cores sit the step scheduler with the safe state, twelve DAC
channels on four buses, eight trip lines, the capture path into SDRAM and the
Ethernet command path. This page covers clocks, resets, crossings, the safe
state, capture, pins and the floorplan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
     - Logic
   * - osc
     - 25 MHz
     - board oscillator, no PLL
     - power-on reset, clock supervision, safe-code sequencer, trip override
   * - solver
     - 93.75 MHz
     - PLL A ``CLKOS``
     - cores, gates, DACs, trips, scheduler, registers, command executor
   * - sdram
     - 100 MHz
     - PLL B ``CLKOS2``, with ``CLKOS3`` shifted for the SDRAM clock pin
     - SDRAM controller
   * - eth_tx
     - 125 MHz
     - PLL B ``CLKOP``, with ``CLKOS`` at 90 degrees for ``rgmii_txc``
     - transmit MAC, frame builder
   * - eth_rx
     - 125 MHz
     - ``rgmii_rxc``
     - receive MAC, frame parser

PLL A runs from the 25 MHz input with an input divider of 1, so its phase
detector compares at 25 MHz, above the 10 MHz minimum of the ECP5 sysCLOCK
PLL. ``CLKOP`` divides the 750 MHz VCO by 10 to 75 MHz and is fed back
through a feedback divider of 3. ``CLKOS`` divides by 8 to 93.75 MHz. PLL B
also compares at 25 MHz, with a 500 MHz VCO, ``CLKOP`` and ``CLKOS`` divided by
4 and ``CLKOS2`` and ``CLKOS3`` by 5, and ``CLKOP`` fed back through a divider
of 5.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously to its clock. Only the osc domain starts from the power-on
counter alone. The others wait for their clock to be trusted.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset while
     - What a reset of this domain alone does
   * - osc
     - power-on counter running (64 cycles)
     - restarts supervision. The safe state is entered, since no clock is
       trusted until supervision has seen it
   * - solver control
     - PLL A unlocked, solver clock monitor failing, or the reset command
     - clears the scheduler, the command executor and its session, the FIFO
       sides in this domain, the capture writer and the core sequencers; cores
       come back halted. Tables, configuration, safe codes and the DAC
       settings keep their contents, and their write enables are blocked
       during the reset
   * - solver configuration
     - power-on and the reset command only
     - clears tables' CRC state, configuration and safe codes
   * - sdram
     - PLL B unlocked
     - restarts the controller with its initialization sequence; capture
       records in flight are lost and the capture writer counts them as
       dropped
   * - eth_tx
     - PLL B unlocked
     - stops transmission at once; a frame cut short ends without a valid
       frame check sequence
   * - eth_rx
     - receive clock absent for 64 solver cycles
     - drops the frame in progress

The two solver resets reach about 3,500 and 2,400 flip-flops spread over the
whole device. After synthesis, ``flow/pnr_netlist.py`` puts a DCCA in front of
their LSR pins, so that they are carried on primary clock lines like the
clocks, and only the few LUT inputs that they feed stay on the fabric net.

A PLL A lock loss resets the solver control logic, so a clock that ran too
fast while it relocked cannot leave it in an illegal state. The osc domain
holds that reset until PLL A has been locked for 1,024 osc cycles. At power-on
the solver reset is likewise released only after PLL A has locked.

A control reset abandons the step in flight. Nothing that the step computed is
kept: ``w``, ``dw``, the history terms, the natural bits and ``Y`` stay as the
last completed step left them, no capture record of the step is written, and
the core comes back halted. A resumed core therefore repeats the abandoned
step from the same state, with the gates and sources of its new first step.

Each asynchronous FIFO is one reset unit. A reset on either side is carried to
the other, and both sides stay in reset until both have seen it, so the
pointers restart equal and no stale entry is replayed. A side in reset shows
the other side a full or empty FIFO, so no port accepts a transfer while the
logic behind it is in reset. The reset also reaches the logic on both sides
as an abort: the executor discards a partly received request and waits for
the start of the next one, and the frame builder abandons a partly sent
reply.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - How
   * - gate pins
     - solver
     - 36 gate lines
     - IOB register and one synchronizer stage
   * - eth_rx
     - solver
     - requests
     - asynchronous FIFO with Gray pointers, after the FCS passes
   * - solver
     - eth_tx
     - replies
     - asynchronous FIFO
   * - eth_rx
     - eth_tx
     - ARP and ICMP replies
     - asynchronous FIFO
   * - solver
     - sdram
     - capture records, readout requests
     - asynchronous FIFOs, 64 records
   * - sdram
     - eth_tx
     - readout data
     - asynchronous FIFO
   * - sdram
     - solver
     - write count (54 bits)
     - held value under a toggle handshake, since the count jumps at each
       start and sdram reset
   * - solver
     - sdram
     - capture generation
     - 4-bit Gray count, two stages
   * - solver
     - osc
     - safe codes
     - four-phase handshake, static between writes
   * - solver
     - osc
     - safe state, reset request, cause clear
     - levels and a toggle through two-stage synchronizers. The toggle keeps
       its level through the configuration reset, so only a leave moves it
   * - eth_rx, solver
     - osc, solver
     - clock activity
     - toggle counters sampled through two stages
   * - PLLs, osc
     - solver
     - lock, supervision faults
     - two-stage synchronizers
   * - osc
     - sdram, eth_tx
     - PLL B reset
     - asserted at once, released through a two-stage reset synchronizer in
       the destination domain
   * - solver, osc
     - trip pins
     - trip lines
     - a register in each domain, ORed into the pad, so either domain alone
       can drive a line high
   * - PHY
     - solver
     - interrupt (``phy_int_n``)
     - two-stage synchronizer
   * - PHY
     - solver
     - MDIO read data
     - sampled at the rising MDC edge that the solver domain drives, 427 ns
       after the previous one, while the PHY changes its output at most
       300 ns after an edge, so the level is settled for at least 127 ns

nextpnr does not apply false-path constraints, so each crossing is bounded
from its routed delays in the timing report. The bound for each is recorded
in the run records.

Safe state
----------

Loss of the heartbeat (no write for ``HEARTBEAT_STEPS`` steps), a receive
clock absent for 64 solver cycles (683 ns), a PLL lock going low, a failing
solver clock monitor or a command puts the whole device in the safe state.
Within two steps (1.92 us, 48 osc cycles) every DAC channel drives its safe
code, every trip line is high and every core halts. The safe codes are
mirrored into the osc domain. The solver side of the mirror is reset only by
the configuration reset, like the codes themselves, so a control reset lets a
copy in flight finish and the osc side always holds a configured code. An
osc-domain sequencer with its own output path in front of the DAC pads writes
them whenever the solver clock is not trusted, so the DACs reach their safe
codes even when the solver clock has stopped. The trip lines are forced from
the osc domain as well. Cores resume only on command.

The relock hold also resets the command executor. We count it as a device
reset for the command protocol: the boot count advances and the open session
ends, so a resume that the host sent before the loss and repeats after it is
answered as stale. After a solver clock loss the host must check the table
and configuration CRCs before it resumes a core, and the executor refuses a
run command to a core until the host has started a CRC scan of it, seen the
scan finish and read the CRC (interface page, section "Resume after a solver
clock loss"). The executor keeps the block in the configuration reset
domain and sets it when the boot count advances. The reset command resets
the configuration as well, which clears the block, and the executor only
follows the boot count in the first three cycles after a configuration
reset, because the two resets of the command can leave their synchronizers a
cycle apart.

DAC buses
---------

A bus carries 14 data lines shared by three channels and one write clock per
channel. Channel ``3b + i`` is on bus ``b`` with write clock ``i``. The data
lines hold a code for the whole cycle of its write, and the write clock comes
from an ODDR, so it rises in the middle of that cycle.

Every channel has its own code pipeline with its own multiplier. The result
tap registers every stream value once, with the round-up decision of
``RNE18``, and each channel registers its own compare of ``SELECT`` against the
stream indices beside it, in the same cycle. In the next cycle the channel
takes the value whose compare hit out of the tap (a one-hot AND-OR over the
streams) into its operand register. The pipeline then has four stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - product in the channel's ``MULT18X18D``, exponents, the offset's cut
       mask
   * - 2
     - product moved by 0 to 15 bits in LUTs and loaded into one of seven
       register banks by its coarse place (a multiple of 16 bits), the offset
       cut at the window bottom, the exact sum of close terms
   * - 3
     - OR of the banks and the sum on the code grid
   * - 4
     - rounding, clamp and the code register

The arithmetic is that of the FDP with its window cut, done on a fixed grid
around the integer part (2^-45 to 2^17) instead of with a normalization, as
described under Floorplan. The gain, the offset and the offset placed on the
grid are kept in each channel's own registers, which the configuration reset
clears. The register read-back comes from a copy of each setting in block RAM.

The operand register keeps the channel's last operand, so a write to
``SELECT``, ``GAIN`` or ``OFFSET`` recomputes the code from it without a new
value. The control reset clears the operand, so a channel that has seen no
value since then writes the code of a zero operand. A load presents the
history terms and ``w`` that it sets, so on the first step after every load a
channel on a history term writes the code of its ``J_INIT``. The pipeline runs every
cycle. A change of the operand or of a setting at the end of a cycle reaches
the code register at the end of the fourth cycle after it, and the code counts
as final once four cycles have passed without a change.

Timing
~~~~~~

We number cycles from the cycle ``x`` in which a value is at a core's stream
port. The value is in the tap in cycle ``x + 1`` and in the operand register at
the end of it, and its code is in the code register at the end of cycle
``x + 5``. A write that the bus grants in that cycle goes through the bus's
output register into the I/O register at the end of cycle ``x + 6``, the data
is on the pins in cycle ``x + 7`` and the write clock rises at ``x + 7.5``, so
``T_code`` is 8.

A pipeline one stage shorter, with the product placed on the grid in the
cycle of its multiply, would give ``T_code`` 7. The multiplier alone takes
3.07 ns of the 8 ns at 125 MHz, and with two shift levels behind it the block
reached only 101 to 110 MHz out of context at two streams, so the product is
registered first (``runs/dac-channels.md``).

Let ``d`` be the cycle of ``out_done`` at the core port. Each channel of that
core then owes one write. The write goes into the I/O register in the first
cycle that is at or after both the cycle in which its code can first reach the
I/O register and ``d + 2``, and in which its bus is free. Among the channels of
one bus that are ready in the same cycle, the lowest channel number goes
first. A channel whose value is presented in cycle ``x <= d`` writes the code
of that value. A value presented after ``out_done`` belongs to the next step.
While the step's write is owed it waits in a holding register and enters the
operand register in the cycle after the write has gone, so it cannot overtake
the code due.

The worst case is all twelve channels on twelve signals that one core
presents in cycle ``d - 1``, for example the phase currents and voltages of a
converter whose lanes finish together. The table counts from ``d = 0``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - -1
     - last signals of the step at the core's stream ports, index compares
   * - 0
     - ``out_done`` at the core, the signals in the tap, each channel's value
       into its operand register at the end of the cycle
   * - 1
     - ``out_done`` at the tap, every channel owes a write, stage 1
   * - 2 and 3
     - stages 2 and 3
   * - 4
     - codes in the code registers, channels 0, 3, 6 and 9 granted
   * - 5
     - first channel of every bus in the I/O registers, second granted
   * - 6
     - first write clock edge at 6.5, second channel in the I/O registers
   * - 7
     - third channel in the I/O registers, edge of the second at 7.5
   * - 8
     - edge of the third channel at 8.5, so ``T_dac`` is 9

A signal presented in the ``out_done`` cycle itself is written one cycle
later, with the last edge at 9.5. Two cores whose ``out_done`` come in the
same cycle or a cycle apart each get their writes by the same rule, and a bus
serves both in channel order. When the codes of a step are final early, its
first write is in the I/O register in cycle ``d + 2`` and its edge is at
``d + 3.5``.

Settings and faults
~~~~~~~~~~~~~~~~~~~

A ``SELECT``, ``GAIN`` or ``OFFSET`` write whose request is at the block's bus
port in cycle ``r`` updates the setting at the end of cycle ``r + 1``. Let ``R``
be the cycle in which the rule puts a channel's owed write into the I/O
register without the settings write. The write carries the new code when
``r <= R - 2`` and the old one otherwise. With the new code it reaches the I/O
register in cycle ``max(R, r + 6)`` at the earliest, so it is at most 4 cycles
late, plus one cycle for each lower channel of its bus that becomes ready in
the same cycle. The last write of the step on that bus is at most 4 cycles
later than without the settings write. For example, with the worst case above
and a ``GAIN`` write to channel 0 at the port in cycle 2, channels 1 and 2
write in cycles 5 and 6 and channel 0 in cycle 8.

A fault at ``out_done`` (``out_fault``) makes the core's channels write their
safe codes instead of their results, and such a write does not wait for a
code. No value of such a step reaches a DAC pin later either. A value that a
core presents in cycle ``x`` belongs to the step whose ``step_done`` is the
first at the core port in ``x`` or later. Let that step fault at ``out_done``
in cycle ``d``, with ``step_done`` in cycle ``s``. Its values presented up to
``d`` are marked as faulted in every channel that holds them, whichever core
the channel selects by then. Its values presented from ``d + 1`` to ``s`` are
not taken, so a channel that selects one keeps the value it had, as the core
keeps its state. A write of a marked value carries the channel's safe code:
the first write after a ``SELECT`` write that moves the channel to another
core, or the write at its core's next ``out_done`` when that step does not
present the channel's signal. A value stays marked until the channel takes
another. The mark belongs to the value the write carries, so a value that
enters with the channel's own ``out_done`` decides it, not the value it
replaces. An owed safe write stays a safe write when an ``out_done`` of the
channel's core or the safe state joins it. An owed result write turns into a
safe one when its value is marked while it waits, or when an ``out_done`` with
``out_fault`` joins it. With that ``out_done`` at the core port in cycle
``o``, it then enters the I/O register in the first cycle from ``o + 2`` on in
which its bus is free. The safe state makes every owed write a safe one at once and writes
every channel's safe code on entry and whenever a safe code changes. Within
six cycles of the end of the safe state, an owed write may carry the safe code
or the step's code, and a ``SAFE_CODE`` change may or may not be written.

A fault at ``step_done`` (``step_fault``) is found after the codes have left,
and the core halts, so no stream value will come for its channels. Each
channel that selects the core then owes a forced safe write, unless its last
write was a safe write. A result write that equals the safe code does not
count. The forced write never comes before the channel's own write of the
step, and it takes only cycles in which no result or ``out_done`` write of its
bus is ready, so the step's codes keep their cycles. The forced writes of a bus go one a cycle in channel order from cycle
``s + 2``, with ``step_done`` at the core port in cycle ``s``. When no other
write of the bus is owed after cycle ``L``, the ``k``-th forced write of the
bus is in the I/O register by cycle ``max(s + 2, L + 1) + k - 1``, so a bus
with all three channels on the faulted core finishes two cycles after its
first forced write.

The channels keep no value that the core does not keep. Let a step have its
``out_done`` in cycle ``o`` and its ``step_done`` in cycle ``s``. A channel
keeps the values that the step presents from ``o + 1`` to ``s`` (its history
terms, for example) aside until the ``step_done``. Without a fault such a
value enters the channel's operand at the end of cycle ``s + 2``, or in the
cycle after the channel's owed write has gone, in time for the write at the
core's next ``out_done``. With ``step_fault`` it is dropped, so after a resume
the channel writes the ``j`` of the start of the step, as the core kept it.
A channel keeps one value aside, so a value that it takes aside replaces the
one kept there, and when the new one is dropped the operand stays as it was.
This holds also in the cycle at whose end the kept value would enter the
operand, so a value presented in cycle ``s + 1`` (by another core, after a
``SELECT`` write) replaces it before it enters.

A value that the step presents up to ``o`` is written at that ``out_done`` as
usual, because the fault is not known yet. For the same reason, any write of
the value that an event up to cycle ``s`` has asked for and that has not
entered the I/O register by cycle ``s + 1`` keeps its code, also when a later
event joins it. Every other write of the value carries the safe code, until
the channel takes another value. For example, a channel moved to another core
whose ``out_done`` comes in cycle ``s + 1`` or later, with no write owed,
writes its safe code there.

A value that a load presents belongs to no step. The channel takes it like
any other value, but no fault of a later step marks it, so after a fault of
the first step and a resume the channel still writes the loaded ``j``.

Trips
~~~~~

The trips need no short latency, so their comparators share one selection.
Every stream value of the last 16 cycles is kept in block RAM, one word of all
streams a cycle. Each trip compares its ``SELECT`` with a registered copy of
the stream indices that sits beside the tap register, and notes the stream and
RAM slot of its signal's last value. One engine then takes a waiting trip each
cycle, addresses the RAM in the next cycle from registers only, keeps the value
and compares it with the trip's limits. The RAM's output is registered once
more before the stream select, because its clock-to-output time leaves no room
for the select in the same cycle. A trip served in the current round waits
until every other waiting trip has had its turn, so a value waits for at most
seven others and is always read before its slot is written again. A limit
write and a control reset queue the trip's kept value again, so a new limit
applies within a few cycles. The compare is the only reader of the limits. A
bus read of a limit is answered, like every other setting, from the copy in
the block's read-back RAM, so bus reads never delay a trip.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Trip event
   * - -1
     - value at the core's stream port
   * - 0
     - value in the tap register, index compared with every trip's signal
   * - 1
     - trip picked
   * - 2
     - its RAM slot addressed
   * - 3
     - RAM output registered
   * - 4
     - value selected from its stream and kept, limits read
   * - 5
     - compared with the limits
   * - 6
     - trip line register loaded, the line follows at the start of cycle 7

A value thus reaches its trip line 8 cycles after it is at the stream port,
three cycles later than with a selector per trip, and one cycle more for every
other trip whose value arrives within 8 cycles before or 7 after it, at most 15
in all. The unit testbench checks every trip in every cycle from that bound on,
and fails when told to expect 7.

A trip's ``SELECT`` write at the port in cycle ``r`` is in force from cycle
``r + 2``, and the compare of cycle 0 uses the ``SELECT`` of that cycle.

Capture
-------

Every step, capture takes 16 signals of 32 bits (binary32), selected as the
DAC channels select theirs, so a record is 64 bytes and records arrive at
66.7 MB/s. The SDRAM (16M x 32, 100 MHz, CAS latency 3, part figures
assumed) holds 2^20 records, about 1.0 s, as a ring. Each record has a record
number that counts from zero when capture starts and never wraps, and record
``k`` sits at slot ``k mod 2^20``.

Capture runs triggered (a ring with a pre-trigger count, stopping after the
post-trigger count) or streaming (the host reads behind the writer). A
readout request names a first record number and a count. The device sends
frames of 16 records, each with the record number of its first record. After
the frame's last SDRAM read, it compares the write count with that number
and flags the frame as overtaken if any of its records has been overwritten
or was never written.

SDRAM interface
~~~~~~~~~~~~~~~

Every SDRAM pin is registered in its own I/O cell, all clocked by
``clk_sdram`` (PLL B ``CLKOS2``). The 55 outputs come from output registers,
each of the 32 data lines has a tristate register for its enable and an input
register for its read data, and ``sdram_clk`` comes from an ``ODDRX1F`` clocked
by ``CLKOS3``, which lags ``CLKOS2`` by 6.0 ns (216 degrees). No logic sits
between a register and its pad, so the delay from the clock to a pin is that
of the I/O cell and the package, whatever the placement of the capture block.
``make test-capture-io`` checks this in the packed netlist.

The pin budget of these registers, the shifted clock and the read capture
window is on the external interface timing page, with the figures it assumes.

The unit testbench ``pads_tb`` runs the controller through the pin registers
against the timed SDRAM model, with the pins and the clock delayed by 2.5 ns
and 5.0 ns and the read data by 0.5 ns. It reads back every word written, and
with the clock lagging by only 2.0 ns it loses the last word of each burst. The simulation has no setup or
hold, so it checks the cycle counts and the read hold side, not the setup
margins.

In an sdram reset the pin registers go to their idle values at once, without
waiting for a clock: ``sdram_cke`` low, the command lines and ``sdram_dqm`` high
and DQ released. At power-up they start in the same state.

Pins and banks
--------------

The board fixes the side and the I/O voltage of every bank, so each interface
sits in the bank the board gives it. The package has 365 user I/O, and the
design uses 186 of them.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
     - Used
   * - 7
     - left
     - 3.3 V
     - gate inputs
     - 36 of 48
   * - 6
     - left
     - 3.3 V
     - trip outputs, 25 MHz oscillator on a PCLK input
     - 9 of 64
   * - 0
     - top
     - 2.5 V
     - RGMII, MDC, MDIO, PHY reset and interrupt, RXC on a PCLK input
     - 16 of 56
   * - 1
     - top
     - 2.5 V
     - unused
     - 0 of 48
   * - 2
     - right
     - 3.3 V
     - DAC buses 1 and 2, data lines of bus 3
     - 48 of 48
   * - 3
     - right
     - 3.3 V
     - SDRAM, write clocks of DAC bus 3
     - 60 of 64
   * - 4
     - bottom
     - 3.3 V
     - DAC bus 0
     - 17 of 24
   * - 8
     - bottom
     - configuration
     - configuration flash, never used by the design
     - 0 of 13

The requirements estimate about 300 pins. That figure holds for a bus of its
own per DAC channel: 12 x 15 = 180 pins for the DACs and 36 + 9 + 16 + 57 =
118 for the rest make 298. The bottom edge has only 24 user pins, because
bank 8 belongs to the configuration flash, and the SDRAM takes 57 of the 112
pins on the right, so three channels share each bus. The four buses then need
4 x 17 = 68 pins, and the total is 186.

``flow/pins.py`` reads the Trellis I/O database and writes
``constr/kinglet.lpf``. The two clock inputs sit on PCLK pins, ``osc_25m`` on
PCLKT6_0 (R7) and ``rgmii_rxc`` on PCLKT0_0 (C17). Within a bank the groups
take pins in order along the edge: top to bottom on the left and right,
left to right at the bottom, and right to left in bank 0, so that the RGMII
lines sit next to their receive clock. While a bank has spare pins, its
dual-purpose pins are skipped, PLL inputs first, then clock inputs, then
VREF. Bank 2 has no spare pin, so all its dual-purpose pins carry DAC lines,
and bank 3 keeps its two PLL inputs and one PCLK pair free. DAC bus 3 is
split at the boundary of banks 2 and 3: its data lines are the last 14 pins
of bank 2 and its write clocks the first three pins of bank 3.

The script is deterministic and fails if a port has no pin, a bank
overflows or a pin is assigned twice. ``make pack-check`` regenerates the
constraint file and compares it with the committed one, checks that every
top-level port bit has a pin, and checks the table below against the plan.

Pin table
~~~~~~~~~

Bus ``b`` of the DAC uses ``dac_data[14b+13:14b]`` and ``dac_wrt[3b+2:3b]``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Bank
     - Standard
     - Pins, lowest bit first
   * - ``gate[35:0]``
     - 7
     - LVCMOS33
     - C4 C3 D4 E4 F4 F5 B1 C2 D3 D2 F3 E3 C1 D1 F2 E1 F1 H1 H2 H3 J3 K3 K2 J1 K1 L1 L2 L3 J4 K4 H6 H5 J6 K6 K7 K5
   * - ``osc_25m``
     - 6
     - LVCMOS33
     - R7
   * - ``trip[7:0]``
     - 6
     - LVCMOS33
     - T6 U7 R4 T5 T4 U5 U4 V6
   * - ``rgmii_rxc``
     - 0
     - LVCMOS25
     - C17
   * - ``rgmii_rxd[3:0]``
     - 0
     - LVCMOS25
     - D16 C16 F16 E16
   * - ``rgmii_rx_ctl``
     - 0
     - LVCMOS25
     - C15
   * - ``rgmii_txc``
     - 0
     - LVCMOS25
     - A15
   * - ``rgmii_txd[3:0]``
     - 0
     - LVCMOS25
     - F15 D15 B14 A14
   * - ``rgmii_tx_ctl``
     - 0
     - LVCMOS25
     - D14
   * - ``mdc``
     - 0
     - LVCMOS25
     - C14
   * - ``mdio``
     - 0
     - LVCMOS25
     - F14
   * - ``phy_reset_n``
     - 0
     - LVCMOS25
     - E14
   * - ``phy_int_n``
     - 0
     - LVCMOS25
     - C13
   * - ``dac_data[13:0]``
     - 4
     - LVCMOS33
     - AM28 AM29 AL28 AK28 AK32 AJ32 AM30 AL30 AK31 AJ31 AM31 AL32 AG28 AG29
   * - ``dac_wrt[2:0]``
     - 4
     - LVCMOS33
     - AJ28 AH28 AH30
   * - ``dac_data[27:14]``
     - 2
     - LVCMOS33
     - C28 D28 C29 C30 D29 E29 F29 F28 B32 C31 D30 D31 F30 E30
   * - ``dac_wrt[5:3]``
     - 2
     - LVCMOS33
     - C32 D32 F31
   * - ``dac_data[41:28]``
     - 2
     - LVCMOS33
     - E32 F32 H32 H31 H30 J30 K30 K31 J32 K32 L32 L31 L30 J29
   * - ``dac_wrt[8:6]``
     - 2
     - LVCMOS33
     - K29 H27 H28
   * - ``dac_data[55:42]``
     - 2
     - LVCMOS33
     - J26 J27 K27 K26 K28 L29 N30 N29 L26 L27 N27 N26 P27 P26
   * - ``dac_wrt[11:9]``
     - 3
     - LVCMOS33
     - R26 T26 R27
   * - ``sdram_clk``
     - 3
     - LVCMOS33
     - T27
   * - ``sdram_cke``
     - 3
     - LVCMOS33
     - U27
   * - ``sdram_cs_n``
     - 3
     - LVCMOS33
     - U26
   * - ``sdram_ras_n``
     - 3
     - LVCMOS33
     - R29
   * - ``sdram_cas_n``
     - 3
     - LVCMOS33
     - T28
   * - ``sdram_we_n``
     - 3
     - LVCMOS33
     - T29
   * - ``sdram_ba[1:0]``
     - 3
     - LVCMOS33
     - U28 U29
   * - ``sdram_a[12:0]``
     - 3
     - LVCMOS33
     - V29 V27 V26 P31 P30 R30 T30 N32 P32 U31 U30 R32 T31
   * - ``sdram_dqm[3:0]``
     - 3
     - LVCMOS33
     - W30 Y30 T32 U32
   * - ``sdram_dq[31:0]``
     - 3
     - LVCMOS33
     - V32 W32 Y26 Y27 Y28 W28 Y29 W29 AB26 AC27 AB28 AB27 AC26 AD26 AD27 AE27 AE28 AE29 AB30 AB29 AC28 AD29 W31 Y32 AD30 AE30 AC30 AB31 AC31 AE31 AB32 AC32

Floorplan
---------

The device has three rows of 52 multipliers and four rows of 52 EBRs. Each
core takes one multiplier row and the EBR row beside it, core 0 at the top and
core 2 at the bottom. Capture and the SDRAM controller sit on the right next
to bank 3, Ethernet at the top next to bank 0, and the DAC channels toward the
bottom right, between the cores and the DAC pins of banks 4, 2 and 3.

The long wires are the gate lines from bank 7 into each core and the result
streams from the cores to the DAC channels and trips. The register bus leaves
its request stage through one register copy per slave, loaded only by that
slave's requests, so each slave's address and write data start beside it. Each crosses the device
through one register stage. The gate lines leave the I/O register of their
pin and enter the synchronizer inside each core. The result tap registers
every stream value once, together with the round-up decision of ``RNE18``, and
each DAC channel registers its own index compares beside it, so that logic
sits on the long wire. Only the carry of the rounding and each channel's
select of its value are left for the next cycle. The latency figures count
both stages. The trips capture a cycle later from their own registered copy of
the streams, which keeps their compares off the long wire. Their values reach them through the block RAM
history that the tap writes.

Each of the twelve DAC channels has its own code pipeline and takes one of
the twelve multipliers that the cores leave free at the right ends of the
multiplier rows, nearest the DAC buses. Everything else in the pipeline is LUT
logic. Instead of normalizing the sum, the pipeline places the product and the
offset on a fixed grid around the integer part (2^-45 to 2^17), adds them there
and reads the code off the grid. The offset is placed once, at its register
write, and the product moves by its fine place in LUTs and by its coarse place
through a register bank per place. Because every channel computes its code as
its value arrives, the writes of a core's ``out_done`` reach the I/O registers
5 to 7 cycles later in the worst case of the DAC bus section. The write clock
rises in the middle of the cycle after, so ``T_dac`` (to the last edge,
rounded up) is 9 cycles.

The pins fix the I/O cells. The block RAMs and multipliers of each core are
fixed in a vertical band of the device of its own, from a first placement
(``flow/anchors.py``, ``flow/anchor_refine.py``), and the placer finds the
rest. The run records show where the blocks landed.

Resources
---------

The counts below come from synthesis of each unit with the flow's settings
(``synth_ecp5 -nowidelut``), not from the estimate, and a carry cell holds two
LUT4. The estimate column is the plan's per-unit figure. The design as built
is over the customer's estimate, mainly because each core carries the wide
narrow and long FDP units and the selection of its 32 table words a cycle,
and ``make sched-breakdown`` gives the core unit by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUT4 each
     - Carry cells each
     - EBR each
     - Multipliers each
     - LUT estimate each
   * - scheduled core (table stores, N, L, reciprocal, sine, sources, issue,
       value file, stores, switches, registers and CRC, and 275 LUT RAM
       cells of 16 x 4 bits)
     - 3
     - 13,270
     - 990
     - 57
     - 47
     - 12,400
   * - DAC channels with a code pipeline each, buses, trips, result tap and
       their registers, at five result streams a core (and 21 LUT RAM cells
       of 16 x 4 bits; at two streams 14,659 LUT4, 1,031 carry cells and
       6 EBR). A channel is 1,423 logic cells at five streams and 1,213 at
       two, of which its arithmetic is 972 (``make dac-area`` at 14b1e11).
     - 1
     - 17,824
     - 1,148
     - 12
     - 12
     - 1,800
   * - scheduler, supervision, safe-code mirror and fallback, register fan-out
     - 1
     - 714
     - 111
     - 0
     - 0
     - 600
   * - capture, trigger and SDRAM controller
     - 1
     - 4,211
     - included
     - 3
     - 0
     - 3,800
   * - Ethernet, UDP register bus, table loader
     - 1
     - 3,317
     - 565
     - 6
     - 0
     - 4,200

One scheduled core comes to 16,900 logic cells, 57 EBRs and 47 multipliers
(at 7defb7a). With the shared DAC pipeline the whole design packed into
66,151 logic cells, 79 % of the device (at df04889), and routed with the
solver clock at 74.46 to 76.85 MHz once placement was timing-driven
(``runs/top-full-7.md``). The per-channel DAC pipelines add 11,799 logic
cells to the DAC block (16,847 against 5,048 in ``make dac-area`` at
14b1e11), and the whole design now packs into 77,955 logic cells, 93 % of
the device, 51 % of its flip-flops and 153 of 156 multipliers (``make
pack-check`` at add4fb9). It has not been routed since. The core estimate is the
plan's 900 for gate capture and switch logic, 1,000 for the table store,
5,500 for the engine and 5,000 for the solver.
