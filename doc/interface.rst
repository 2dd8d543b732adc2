Interfaces
==========

This page defines what is seen at the device's ports and registers. The host
talks to the device over UDP, the controller under test drives the gate lines,
and the device answers on the DAC buses, the trip lines and the capture
readout.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Clock
     - Function
   * - ``osc_25m``
     - in
     - 1
     - LVCMOS33
     - own
     - board oscillator, PCLK input, bank 6
   * - ``gate[35:0]``
     - in
     - 36
     - LVCMOS33
     - asynchronous
     - controller gate outputs, bank 7
   * - ``trip[7:0]``
     - out
     - 8
     - LVCMOS33
     - solver and osc
     - trip lines, active high, bank 6
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS25
     - own
     - PHY receive clock, PCLK input, bank 0
   * - ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - in
     - 5
     - LVCMOS25
     - ``rgmii_rxc``, both edges
     - receive data
   * - ``rgmii_txc``
     - out
     - 1
     - LVCMOS25
     - eth_tx, 90 degrees
     - transmit clock
   * - ``rgmii_txd[3:0]``, ``rgmii_tx_ctl``
     - out
     - 5
     - LVCMOS25
     - eth_tx, both edges
     - transmit data
   * - ``mdc``, ``mdio``
     - out, inout
     - 2
     - LVCMOS25
     - solver
     - PHY management
   * - ``phy_reset_n``, ``phy_int_n``
     - out, in
     - 2
     - LVCMOS25
     - osc
     - PHY reset and interrupt; ``phy_reset_n`` is low for 2^18 osc cycles
       (10.5 ms) after power-on, high after
   * - ``dac_data[b][13:0]``
     - out
     - 4 x 14
     - LVCMOS33
     - solver
     - DAC bus ``b`` data, banks 4, 2 and 3
   * - ``dac_wrt[b][2:0]``
     - out
     - 4 x 3
     - LVCMOS33
     - solver, ODDR
     - write clock of channel ``3b + i``, rising mid-cycle
   * - ``sdram_*``
     - mixed
     - 57
     - LVCMOS33
     - sdram
     - 16M x 32 SDR SDRAM, bank 3

The package pin of every port is in ``constr/kinglet.lpf``, taken from the
Trellis database for the LFE5U-85F in CABGA756. The pin and bank plan is on
the system page.

Register bus
------------

Registers are 32 bits wide at byte addresses aligned to four, in a 24-bit
address space. The command executor in the solver domain is the only master.
It issues one access at a time and waits for its acknowledge, so two accesses
never overlap, and the order of accesses is the order of the requests.

.. list-table::
   :header-rows: 1

   * - Base
     - Block
   * - ``0x000000``
     - system: identity, safe state, heartbeat, supervision
   * - ``0x020000``
     - DAC channels and trips
   * - ``0x030000``
     - capture
   * - ``0x100000``, ``0x200000``, ``0x300000``
     - cores 0, 1 and 2

A 44-bit value occupies two registers: ``LO`` holds bits 31 to 0 and ``HI``
bits 43 to 32. A write to ``LO`` is held until the write to ``HI`` of the
same pair, which writes both. An operand is written right-aligned in one
register (bits 25 to 0). Reads of unmapped addresses return zero, and writes
to them are ignored. Undefined bits read as zero, except in ``ROW`` +0 and
the ``UCODE`` registers, which return every bit as written (bits 31 to 16 of
``ROW`` +0 and bit 251 of the microprogram word). A 44-bit value whose
exponent field is zero is stored as zero, so both of its registers then read
as zero.

System block
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4B48494C``
   * - ``0x004``
     - ``VERSION``
     - RO
     - register map version, 1
   * - ``0x008``
     - ``BOOT_COUNT``
     - RO
     - solver-domain resets since configuration, 1 after power-on
   * - ``0x00C``
     - ``CONTROL``
     - WO
     - bit 0 enter safe state, bit 1 leave safe state, bit 8 reset the solver
       domain
   * - ``0x010``
     - ``STATUS``
     - RO
     - bit 0 safe state; cause bits 8 heartbeat, 9 receive clock, 10 PLL A,
       11 PLL B, 12 command, 13 solver clock monitor; bits 16 and 17 PLL A and B
       locked, bit 18 PHY interrupt (``phy_int_n`` low)
   * - ``0x014``
     - ``HEARTBEAT``
     - WO
     - any write restarts the heartbeat timer
   * - ``0x018``
     - ``HEARTBEAT_STEPS``
     - RW
     - heartbeat limit in steps, 0 disables the check; configuration, cleared
       by power-on and the reset command only
   * - ``0x01C``
     - ``STEP_COUNT``
     - RO
     - steps since the solver domain left reset, low 32 bits
   * - ``0x020``
     - ``MDIO_COMMAND``
     - WO
     - starts a management frame: bits 15 to 0 write data, 20 to 16 register,
       25 to 21 PHY address, bit 26 read (1) or write (0)
   * - ``0x024``
     - ``MDIO_STATUS``
     - RO
     - bits 15 to 0 data of the last read frame, bit 16 frame running, bit 17
       the last command was ignored

A write to ``MDIO_COMMAND`` sends one IEEE 802.3 clause 22 frame of 64 MDC
periods (32 preamble ones, then start, opcode, addresses, turnaround and
data). MDC runs at the solver clock divided by 40 (2.34 MHz, 427 ns), and MDIO
changes at its falling edge. A frame takes 27.3 us, so the host polls bit 16
of ``MDIO_STATUS`` before the next command. A command written while a frame
runs is ignored and sets bit 17, which the next accepted command clears. A
control reset ends a frame at once with MDC low and MDIO released. The PHY
resynchronizes on the next preamble. The bit-exact model has no PHY. It reads both MDIO
registers as zero and ignores commands, so a comparison of register reads with
the model leaves them out once a frame has run.

A safe-state cause latches. A leave clears the latched cause bits. Leaving the
safe state needs a write of bit 1 while no cause is active, and it does not
start any core. The device comes out of
power-on and out of the reset command in the safe state, with the command
cause set (and at power-on the PLL A and clock monitor causes too), so the
host must leave it explicitly. The PLL A and clock monitor causes are held in
the osc domain, so they survive the solver reset that a lock loss brings, and
the reset command leaves them latched as well. A
write to ``HEARTBEAT_STEPS`` also restarts the heartbeat timer.

Core block
~~~~~~~~~~

Offsets are from the core's base. Configuration may be written only while the
core is halted, except the sources, which may be written at any time and
take effect at the next step boundary.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Content
   * - ``0x0000``
     - ``CTRL`` (WO)
     - bit 0 run, bit 1 halt at the end of the step, bit 2 clear fault,
       bit 3 load the initial state, bit 4 start the CRC scan
   * - ``0x0004``
     - ``STATUS`` (RO)
     - bit 0 running, bit 1 fault, bit 2 CRC busy, bit 3 run refused; bits
       15 to 8 fault code (bit 8 parity, 9 det, 10 overflow, 11 overrun)
   * - ``0x0008``
     - ``CRC`` (RO)
     - CRC-32 of the tables and configuration, valid when not busy
   * - ``0x000C``
     - ``PARITY_INJECT`` (RW)
     - bit 0 writes the next table word with lane 0 parity inverted
   * - ``0x0010``
     - ``CONFIG``
     - bits 2 to 0 ``m`` (1 to 4), bits 6 to 4 ``P`` (2 to 4), bits 11 to 8
       lane enable
   * - ``0x1000 + 4(8k + i)``
     - ``SWITCH[k][i]``
     - bits 1 to 0 kind, bits 13 to 8 gate line (0 to 35)
   * - ``0x1200 + 4(4r + t)``
     - ``GTERM[r][t]``
     - bit 0 valid, bits 2 to 1 lane, bits 8 to 3 word, bits 12 to 9 value
       index (0 to 7 history term of that lane, 8 to 15 source)
   * - ``0x1300 + 0x20 i``
     - ``SOURCE[i]``
     - ``+0x0`` mode (0 constant, 1 sine); ``+0x4``, ``+0x8`` constant
       (value); ``+0xC`` amplitude; ``+0x10`` offset; ``+0x14`` phase;
       ``+0x18`` phase increment
   * - ``0x1400 + 8c``
     - ``W_INIT[c]``
     - initial interface unknown (value)
   * - ``0x1440 + 8(8k + h)``
     - ``J_INIT[k][h]``
     - initial history term (value)
   * - ``0x1540``
     - ``N_INIT``
     - initial natural bits, bit ``8k + i``
   * - ``0x1580 + 4(4r + c)``
     - ``TIE[r][c]``
     - tie matrix entry (coefficient)
   * - ``0x1600 + 8c``
     - ``W[c]`` (RO)
     - interface unknown at the end of the last step
   * - ``0x1640 + 8(8k + h)``
     - ``J[k][h]`` (RO)
     - history term at the end of the last step
   * - ``0x1740 + 8o``
     - ``Y[o]`` (RO)
     - output of the last step
   * - ``0x1840``
     - ``STATE`` (RO)
     - switch states of the last step, bits ``8k + i``
   * - ``0x1844``
     - ``UCODE_HEADER``
     - bits 2 to 0 ``m``, 6 to 4 ``P``, 11 to 8 lane enables, 22 to 16 length
       of the step program, 29 to 24 length of the prologue, in words
   * - ``0x2000 + 0x200k + 0x10q``
     - ``ROW[k][q]``
     - row ``q`` (0 to 31) of lane ``k``, four registers (below)
   * - ``0x4000 + 0x40w + 4i``
     - ``UCODE[w][i]``
     - bits ``32i`` to ``32i + 31`` of microprogram word ``w`` (0 to 127),
       ``i`` from 0 to 8; register 8 holds bits 256 to 260
   * - ``0x10000 + 4(4096k + 64s + i)``
     - ``TABLE[k][s][i]`` (WO)
     - coefficient word ``i`` of state ``s`` of lane ``k``

A run command is refused while ``CONFIG`` differs from ``UCODE_HEADER`` in
``m``, ``P`` or the lane enables, and ``STATUS`` bit 3 then stays set until
``CONFIG`` or ``UCODE_HEADER`` is written. The rule applies once the header has
been written since the configuration reset, so an image for the second core,
which writes no header, still runs. ``UCODE`` and ``UCODE_HEADER`` are written
and read only while the core is halted. A write while it runs is refused like
any configuration write, and a read returns zero with a bus error. The CRC
covers the 1,152 ``UCODE`` registers in address order and then
``UCODE_HEADER``, after the ``ROW`` registers.

A row takes four registers. ``+0x0``: bits 1 to 0 kind (0 none, 1 PASS, 2 OUT,
3 HIST), bits 4 to 2 term count minus one, bits 10 to 5 first word, bits 15 to
11 destination (switch, output or history index). ``+0x4`` and ``+0x8``: the
operand indices of terms 0 to 3 and 4 to 7, one per byte, low byte first.
``+0xC`` is reserved.

The CRC is the IEEE CRC-32 (reflected, polynomial ``0xEDB88320``, initial
value all ones, result inverted) over 32-bit words fed low byte first. It
covers the coefficient of every table word in the order lane, state, word,
then ``CONFIG``, the 32 ``SWITCH`` registers in address order, the 16 ``GTERM``
registers, the 16 ``TIE`` registers and the first three registers of each of
the 128 ``ROW`` entries in address order, each with its undefined bits zero,
except ``ROW`` +0, which the CRC takes as stored. Sources and initial values
are left out because sources may change while the core runs.

The core delays its acknowledge for a ``SOURCE`` access while the source unit
is computing, and for any access during the configuration reset or an
initial-state load. ``ROW`` reads while the core runs are refused with a bus
error. Registers never written since the configuration reset read as zero.

Loading the initial state sets ``w``, ``j`` and ``n`` from the ``INIT``
registers and ``dw`` to zero, with ``w_c`` zero for ``c`` of ``m`` and above. No
step writes ``w_c`` or ``dw_c`` from ``m`` up. A change of ``m`` therefore acts
on the state only through a load. After ``m`` is lowered by a ``CONFIG`` write
and a matching program without a load, ``W[c]`` from the new ``m`` up keeps the
value of the last step that computed it, and a program that raises ``m`` again
without a load starts from those values. The host loads the initial state
after changing ``m`` unless it means to carry the state over.

A CRC scan reads every table word and takes about 197 us (18,518 solver cycles
in the ``collide`` test of ``make test-tb-sched`` at d8b3764). While it runs
(``STATUS`` bit 2), a configuration or table write and a load are refused with
a bus error and change nothing, a run command is ignored, and reads of
``SWITCH``, ``GTERM``, ``TIE``, ``ROW`` and ``UCODE`` are refused with a bus
error and read nothing. A run in the write that starts a scan is ignored too,
so the host polls ``STATUS`` bit 2 before it runs the core. A load or a CRC
start written while the core runs is refused with a bus error, and the other
bits of that write do nothing. A table write to a running core is refused with
a status error, and nothing is written. Reads of ``W``, ``J``, ``Y`` and
``STATE`` return the values of the last completed step. Like a ``STATUS``
read, such a read waits out the cycles in which the step may finish and the
cycle in which it commits, so a read next to the finish returns the step that
has just finished.

DAC and trip block
~~~~~~~~~~~~~~~~~~

Channel ``ch`` (0 to 11) has its registers at ``0x020000 + 0x20 ch``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Content
   * - ``+0x0``
     - ``SELECT``
     - bits 7 to 6 core, bits 5 to 0 signal: 0 to 15 ``y``, 16 to 19 ``w``,
       32 to 63 ``j`` (``8k + h``)
   * - ``+0x4``
     - ``GAIN``
     - operand
   * - ``+0x8``
     - ``OFFSET``
     - operand
   * - ``+0xC``
     - ``SAFE_CODE``
     - 14-bit code driven in the safe state and after a core fault
   * - ``+0x10``
     - ``CODE`` (RO)
     - last code written to the DAC, zero after a control reset until the
       channel's next write

The code is ``x = N(RNE18(y) * gain, pass(offset); 18)`` converted to an
integer by rounding to nearest, ties to even, and clamped to 0 to 16383. A
zero or negative ``x`` gives 0. Here the DAC arithmetic departs from the
numerics rules, which make an overflowing sum zero and ``RNE18`` at exponent
255 zero too. A sum that overflows gives 16383 if it is positive and 0 if it
is negative, and ``RNE18(y)`` here keeps an exponent of 255. For example, a
``y`` that rounds to 2^128 with a gain of 2^-120 and no offset gives code 256.

Trip ``t`` (0 to 7) has its registers at ``0x020400 + 0x10 t``: ``+0x0``
enable mask (bits 1 to 3 fault of core 0 to 2, bit 4 comparator), ``+0x4`` comparator signal (as ``SELECT``), ``+0x8`` upper and
``+0xC`` lower limit (operands). The comparator asserts when the signal is
above the upper or below the lower limit. A trip line is high while any
enabled cause is true, and every trip line is high in the safe state. Bit 0
of the enable mask is kept but has no effect, since every line is high in the
safe state. The comparator compares ``RNE18`` of the signal with the limits.
Until its signal presents a value after a control reset, a trip compares zero
with its limits. After a change of its signal, it compares the old signal's
last value until the new signal presents one.

Capture block
~~~~~~~~~~~~~

The capture block and its registers are specified on the capture page, with
the readout.

Requests that meet
------------------

The register bus has one master and one access at a time, so two bus accesses
never meet. Requests can still meet on one register or resource in the cases
below, and each has a fixed outcome. The core testbench tests run under
``make test-tb-sched`` and the top-level ones under the ``test-tb-top``
targets.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Test
   * - ``SOURCE`` write and the step's source operations
     - acknowledged at once before the source operations, otherwise held to
       cycle 1 of the next step; it acts from the step after its acknowledge
     - core testbench ``sources``
   * - configuration or table write to a running core
     - refused with a bus error, nothing written
     - core testbench ``ucode`` (every test compares the bus errors)
   * - load or CRC start to a running core
     - the whole ``CTRL`` write refused with a bus error, its halt included
     - core testbench ``collide``
   * - configuration write, table write or load during a CRC scan
     - refused with a bus error, nothing written
     - core testbench ``collide``
   * - run command during a CRC scan, or in the write that starts it
     - ignored, the core stays halted
     - core testbench ``collide``
   * - configuration read during a CRC scan
     - refused with a bus error, nothing read
     - core testbench ``collide``
   * - load and run in one write
     - the first step is the first ``step_start`` after the load, its refresh
       and the prologue
     - core testbench ``load_run`` (every phase of the step), ``collide``
   * - run command and ``step_start``
     - the step is computed if the run is acknowledged at least the prologue
       length plus 8 cycles before, and not if less than the prologue length
       before; the order is free in between
     - core testbench ``restart``
   * - halt and a running step
     - the step completes and commits, then the core halts, also when the
       halt comes in the cycle of ``step_done`` or in the cycle in which the
       prologue ends
     - core testbench ``restart``, ``halt_phase`` (every phase of the step),
       ``halt_prologue``; top-level ``late_history``
   * - read of ``W``, ``J``, ``Y``, ``STATE`` or ``STATUS`` and a step's commit
     - the read waits and returns the step that has just finished
     - top-level ``pll_resume`` (read-back while running)
   * - ``ROW`` or ``UCODE`` read and the word a primed core holds ready
     - the word is fetched again, the next step is unchanged
     - core testbench ``control``
   * - change of ``m`` without a load
     - ``w_c`` and ``dw_c`` from the new ``m`` up keep their last values
     - core testbench ``lower_m``
   * - control reset during a step
     - the step is abandoned and its phase advance kept
     - core testbench ``control``, top-level ``resets``
   * - ``HEARTBEAT`` write and the step start that brings the count to
       ``HEARTBEAT_STEPS``
     - a write in the same cycle restarts the timer in time; one cycle later
       the loss is latched and the write does not clear it
     - ``make test-tb-sysreg``
   * - leave (``CONTROL`` bit 1) with the step start that brings the count to
       ``HEARTBEAT_STEPS``
     - the loss is latched a cycle later and wins, the device stays in the
       safe state
     - ``make test-tb-sysreg``
   * - enter and leave in one ``CONTROL`` write
     - enter wins
     - ``make test-tb-sysreg``
   * - an acknowledge after ``BUS_TIMEOUT`` and the accesses that follow
     - the acknowledge is dropped by the register fan-out; until it has come,
       a request to the same block is refused with a bus error and not passed
       on
     - ``make test-tb-regbus``
   * - ``MDIO_COMMAND`` while a frame runs
     - ignored, ``MDIO_STATUS`` bit 17 set
     - ``make test-tb-mdio``
   * - ``GAIN`` or ``OFFSET`` write while its channel owes a write
     - the channel goes through the pipeline again and writes the code of
       the new setting
     - DAC unit testbench (the worst case with a ``GAIN`` write)
   * - ``SELECT`` write that keeps the core, while its channel owes a write
     - the owed write is delayed as for a ``GAIN`` write and carries the
       code of the value the channel holds, which is the old signal's; a
       stream value counts for the old signal up to cycle ``r + 1``, with the
       write at the block's port in cycle ``r``
     - DAC unit testbench (``select_keep``)
   * - ``SELECT`` write that moves a channel to another core, at the block's
       port in cycle ``r``
     - an ``out_done`` or ``step_done`` at its core's port in cycle ``r`` or
       earlier counts for the old core, one in ``r + 1`` or later for the new
       core, and a stream value counts for the old signal up to cycle
       ``r + 1``. A result write that the old core still owes in cycle
       ``r + 1`` is delayed as for a ``GAIN`` write, so it enters the I/O
       register in cycle ``r + 6`` or later; a safe write it owes is not
       delayed. Let the owed write enter the I/O register in cycle ``R``. An
       ``out_done`` of the new core at its port in cycle ``r + 1`` to
       ``R - 2`` joins it into one write; one in ``R - 1`` or later has a
       write of its own. The joined write carries the safe code if the owed
       write was a safe one, if the new core faults at that ``out_done`` or if
       the value the channel holds is marked as faulted (system page, Settings
       and faults), and otherwise the code of the value the channel holds, which
       is the old signal's. The new core's step then has no write of its own,
       and a forced safe write of the old core that has not gone is dropped.
       An ``out_done`` of the new core at its port in cycle ``o`` also drops
       a forced safe write of the old core that is not in the I/O register by
       cycle ``o + 1``.
       The new core's first write of its own carries the old signal's last
       value, or the safe code if that value is marked, unless the new core
       presents the signal in cycle ``r + 2`` or later. Every boundary holds
       to the cycle.
     - DAC unit testbench (``move``)
   * - capture setting write while the capture is busy
     - refused with a bus error, nothing changed
     - capture unit testbench
   * - two host sessions
     - the open-session request with the highest number makes its session
       current, and a request of any other session is answered with status 3
       and not executed
     - top-level ``restart``, protocol models
   * - a repeated request while its original executes
     - answered with the stored reply, not executed again
     - top-level ``duplicate`` and ``restart``, protocol models

Command protocol
----------------

The device answers ARP and ICMP echo and takes commands on UDP port 19272.
It acts on a frame only after its frame check sequence has passed. All
fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Request field
     - Reply field
   * - 0 to 3
     - magic ``KHIL``
     - magic ``KHIL``
   * - 4
     - opcode
     - opcode with bit 7 set
   * - 5
     - count of 32-bit words
     - status (0 done, 1 refused, 2 bad request, 3 stale session)
   * - 6 to 7
     - reserved
     - reserved
   * - 8 to 11
     - session number
     - session number
   * - 12 to 15
     - sequence number
     - sequence number
   * - 16 to 19
     - address
     - boot count
   * - 20 onward
     - write data
     - read data

Opcodes are 1 open session, 2 read, 3 write and 4 capture readout. A read or
write moves up to 256 consecutive words.

The command executor takes requests in the order its FIFO delivers them.
It keeps the current session number, the last executed sequence number and
the reply to it.

1. An open-session request whose session number is greater than the highest
   one accepted so far (in serial arithmetic modulo 2^32) makes it current and
   sets the last executed sequence number to the request's. It is executed and
   answered. The highest accepted number survives every reset but the
   configuration reset, so a delayed duplicate of an old open-session request
   can never reopen its session.
2. A request of another session is answered with status 3 and not executed.
3. A request of the current session whose sequence number is the last
   executed one plus one (modulo 2^32) is executed, and its reply is stored.
4. A request whose sequence number equals the last executed one is answered
   with the stored reply and not executed again.
5. Any other request is dropped without a reply.

The host must open every session with a number greater than any it used
before, such as its clock in seconds, because a restarted host has no memory
of its last session. A device reset clears the current session, so the host's
next request is answered with status 3 and the host opens a new session. The
boot count in every reply lets the host see such a reset. Every reset of the
solver control domain is a device reset in this sense: the reset command,
and also a solver clock loss (PLL A unlocked or the solver clock monitor
failing), whose hold ends 1,024 osc cycles after the clock is trusted again.
A request that the host sent before a solver clock loss and repeats after it
is therefore answered with status 3 and never executed, even if its original
was executed before the loss.

Resume after a solver clock loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A solver clock loss keeps the tables and the configuration, but the host must
check them before a core runs again. The executor therefore blocks every core
after such a loss. While a core is blocked, a write request that would write
its ``CTRL`` with bit 0 set (run) is answered with status 1 at that word, and
the word does not reach the core. Words of the same request before it have
been written, as with a bus error. The block of a core ends once these three
accesses to that core have been executed since the loss, in this order and
each without a bus error:

.. list-table::
   :header-rows: 1

   * - Order
     - Access
     - Condition
   * - 1
     - write of ``CTRL``
     - bit 4 set (start the CRC scan)
   * - 2
     - read of ``STATUS``
     - bit 2 (CRC busy) clear in the value read
   * - 3
     - read of ``CRC``
     - none

Other accesses may come in between. A later scan start takes the core back to
the second access, and another loss to the first. A read of ``CRC`` before a
finished scan, such as one that returns the value of a scan from before the
loss, does not end the block, and neither does a request answered from the
stored reply, because nothing is executed. For example, the host opens a new
session, writes ``0x10`` to ``CTRL``, polls ``STATUS`` until bit 2 is clear,
reads ``CRC`` and compares it with the value it expects, then writes ``0x1``.
Power-on and the reset command clear the block of every core, since they
clear the configuration too, and the host loads it again. The block does
not show in any register. A run write refused with status 1 after a boot
count change means the host has not yet checked that core.

The executor checks a request only after the request before it has been
committed, so a duplicate that arrives while its original is still executing
is seen as a repeat. Both rules, and the abort below, come from the protocol
models in ``protocol/``. When
a receive-clock loss resets the receive FIFO, the executor discards a
partly received request without recording its sequence number, and the host
repeats it.
