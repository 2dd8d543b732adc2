Capture
=======

Capture records 16 chosen signals at every step into the 64 MB SDRAM and
reads them back for the host while the cores run. In the solver domain the
record writer listens to the result streams, keeps the last value of each
chosen signal and, once per step, writes a record of 16 binary32 words into
the capture FIFO. In the sdram domain the record store takes each record out
of the FIFO and the SDRAM controller writes it as one 16-beat burst. The
readout engine serves the host's readout requests from the same SDRAM, in
frames of 16 records, and hands them to the Ethernet frame builder.

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Job
   * - ``kh_capture``
     - both
     - block top, capture FIFO and the two crossings of its own
   * - ``kh_capture_writer``
     - solver
     - registers, capture sequencer, trigger, record push
   * - ``kh_capture_slots``
     - solver
     - stream queues, rounding, the 16 kept values, record seal
   * - ``kh_record_store``
     - sdram
     - staging of one record, write count
   * - ``kh_sdram_ctrl``
     - sdram
     - initialization, refresh, record writes, record reads
   * - ``kh_sdram_pads``
     - sdram
     - pin registers in the I/O cells, placed in the top level
   * - ``kh_readout``
     - sdram
     - readout requests, frame buffer, frame flags
   * - ``kh_hold_crossing``
     - both
     - multi-bit value under a toggle handshake

Records
-------

A record holds the 16 signals named by ``SELECT[0]`` to ``SELECT[15]``, in that
order, each as binary32. Signal ``k`` of a record is the last value presented
on the result streams for its (core, index) at the end of the step, converted
with ``RNE24``. A signal of a core whose step faulted is written as the NaN
``0x7FC000nn`` with ``nn`` the core's fault code (``STATUS`` bits 15 to 8), and
it keeps that NaN in later records until the core presents the signal again.
A halted core presents nothing but the history terms and ``w`` of a load, so
its other signals repeat their last value.
A signal that has not been presented since the last ``SELECT`` write reads as
zero.

Records are numbered from zero at every start. The number is 48 bits wide and
never wraps. Record ``k`` is the ``k``-th step of the capture, whether it was
written or dropped, so the host can always tell the time of a record from its
number. Record ``k`` sits at SDRAM slot ``k mod 2^20`` and is overwritten by
record ``k + 2^20``, so the ring holds the last 1.007 s.

How the writer sees a step
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 15 streams (five per core) are registered where they enter the block.
Each stream has a queue of 16 entries in distributed RAM, and a beat is queued
only when its (core, index) is selected, which a 64-bit mask per core tells.
One beat per cycle leaves the queues, lowest stream first, is rounded to
binary32 and is written into every slot that selects it. Since at most 16
distinct signals are selected and each is presented once per step, no step
queues more than 16 beats, and a queue of 16 cannot overflow. If one does
(a core presenting an index twice, say), the beat is lost and ``STATUS`` bit 5
is set. A load presents its signals once more, so a load that follows its
core's last step within the same step can put two beats of a signal into one
queue. Beats are lost only if more than eight selected signals share that
stream and the step's own beats still wait in the pause after the seal, that
is, if the step ends within about 40 cycles of ``step_start`` and the load
starts a few cycles later.

At ``step_start`` each queue is marked at its write pointer. Beats presented up
to and including the ``step_start`` cycle belong to the step that ends there.
Once every beat before the marks has been written into the slots, the record
is sealed, about 22 cycles after ``step_start`` at most. Draining then
pauses for 18 cycles while the writer reads the 16 words out of the slots into
the FIFO. The new step's beats wait in the queues meanwhile, and because no
old beat is left by then, at most 16 of them can be waiting.

The core must pulse ``step_done`` with ``step_fault`` and hold its fault code
on ``fault_code`` no later than the cycle of the next ``step_start``.

A ``SELECT`` write clears the mask and rebuilds it from all 16 selects, which
takes 50 cycles. Nothing is queued meanwhile, and the write is acknowledged
when the rebuild is done.

Registers
---------

The capture block is at ``0x030000``. Offsets are from there.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - ``0x000 + 4i``
     - ``SELECT[i]``
     - RW
     - signal ``i`` of the record (0 to 15): bits 7 to 6 core, bits 5 to 0
       signal, coded as the DAC ``SELECT``
   * - ``0x040``
     - ``CONTROL``
     - WO
     - bit 0 start, bit 1 stop, bit 2 force a trigger
   * - ``0x044``
     - ``MODE``
     - RW
     - bit 0 triggered (0 streaming), bit 1 falling edge (0 rising), bits 11
       to 8 trigger signal (a record position, 0 to 15)
   * - ``0x048``
     - ``LEVEL``
     - RW
     - trigger level, binary32
   * - ``0x04C``
     - ``PRE_COUNT``
     - RW
     - records kept before the trigger, bits 19 to 0
   * - ``0x050``
     - ``POST_COUNT``
     - RW
     - records written after the trigger record, bits 19 to 0
   * - ``0x054``
     - ``STATUS``
     - RO
     - bit 0 busy, bit 1 waiting for the trigger, bit 2 triggered, bit 3 done,
       bit 4 SDRAM ready, bit 5 beat lost
   * - ``0x058``
     - ``DROPPED``
     - RO
     - records dropped since the start, saturating at ``0xFFFFFFFF``
   * - ``0x060``, ``0x064``
     - ``WRITE_COUNT_LO``, ``_HI``
     - RO
     - number after the last record of this capture written to SDRAM, zero
       before the first, bits 31 to 0 and 47 to 32
   * - ``0x068``, ``0x06C``
     - ``TRIGGER_RECORD_LO``, ``_HI``
     - RO
     - number of the trigger record
   * - ``0x070``, ``0x074``
     - ``RECORD_COUNT_LO``, ``_HI``
     - RO
     - records numbered since the start, written or dropped

While the capture is busy, writes to ``SELECT``, ``MODE``, ``LEVEL``,
``PRE_COUNT`` and ``POST_COUNT`` are refused with a bus error and change
nothing. Reading ``WRITE_COUNT_LO`` or ``RECORD_COUNT_LO`` latches the high half
of the same count, which the next read of a ``_HI`` register returns, so the
host reads ``_LO`` first. Other addresses in the block read as zero.

The selects and trigger settings are configuration and survive a solver
control reset. The sequencer, the counts and the kept values do not.

Capture modes
-------------

A start (``CONTROL`` bit 0) clears the counts, the trigger state and the beat
lost flag, sets busy, and takes effect at the next step boundary. The first
record is the step that begins at the first ``step_start`` after the write. A
stop (bit 1) ends the capture after the record being written, and busy falls.

Streaming
  Every step is recorded until a stop. The host reads behind
  ``WRITE_COUNT`` and must keep within 2^20 records of it.

Triggered
  Records are written from the start, and ``STATUS`` bit 1 is set while the
  trigger is awaited. Record ``t`` triggers when ``t >= PRE_COUNT`` and the
  trigger signal crosses ``LEVEL`` from the previous written record to this
  one. Rising means the previous value is below the level and this one is
  not, and falling means the previous value is above it and this one is not.
  A NaN on either side is no crossing, and zeros of either sign are equal. A
  force (``CONTROL`` bit 2) makes the next written record trigger whatever its
  value. The trigger record's number goes to ``TRIGGER_RECORD``, and the
  capture stops after record ``t + POST_COUNT``. Records ``t - PRE_COUNT`` to
  ``t + POST_COUNT`` are then in SDRAM, provided that ``PRE_COUNT + POST_COUNT``
  is below 2^20.

For example, with ``PRE_COUNT = 1000``, ``POST_COUNT = 4000`` and a rising
trigger on signal 3 at 0.5, a crossing in record 600 is ignored, and one in
record 2311 stops the capture after record 6311, with records 1311 to 6311
in the ring.

Capture FIFO
------------

The capture FIFO is a ``kh_async_fifo`` of 1,024 words of 36 bits, 64 records,
which covers 61 us of SDRAM stall. The writer pushes a record only if the FIFO
has room for all of it, writes its 16 words in consecutive cycles and commits
them in the cycle after the last. The commit comes from registers alone,
because the FIFO's pointer logic may be placed far from the writer. Otherwise the record is counted as dropped and the solver
never waits. Bits 31 to 0 carry the record's words in signal order. Bits 35 to
32 of words 0 to 11 carry the record number, four bits each from the low end,
word 12 carries the capture generation, and words 13 to 15 carry zero.

The generation is a 4-bit Gray count that steps at every start and once after
every configuration reset. The sdram side sees it through two synchronizer
stages and uses it to tell the records of the current capture from those of
the previous one. The count has a power-on value and no reset, because a
clear could change up to four bits at once. The sdram side might then sample
a torn value for a cycle and set the not-written flag of a frame formed in
that cycle wrongly. A configuration reset therefore steps the count instead
of clearing it, and the records from before the reset read as not written,
as after a new start.

Write count
~~~~~~~~~~~

The record store keeps the write count (the number after the last record
written), the first valid record of the generation and the last gap that
dropped records left. Records of one generation arrive in order, so every
record from the first valid one up to the write count is in SDRAM, except
those in the gap. When a second gap appears, every record before the end of
the first one is treated as not written. The store sends its write count,
generation and SDRAM ready to the solver side under a toggle handshake, which
refreshes the solver's copy every six to eight cycles.

SDRAM controller
----------------

The part is a 16M x 32 SDR SDRAM with 4 banks of 8,192 rows of 512 columns,
run at 100 MHz with CAS latency 3. A record is 16 words at word address
``16 x slot + i``. The column is address bits 8 to 0 (slot bits 4 to 0 and
the word), the bank bits 10 to 9 (slot bits 6 to 5) and the row bits 23 to 11
(slot bits 19 to 7), so a row holds 32 consecutive records.

The controller works closed-page. Every access activates one row, moves whole
records in BL8 bursts and precharges that bank, so all banks are idle between
accesses. A record write is two BL8 writes, and a read of one to four records
is two to eight BL8 reads in one row. We chose BL8 over single-beat commands
because it needs a command only every 8 cycles and takes the same time, and
over full-page bursts because those need a burst stop. The mode register is
``0x033`` (BL8, sequential, CL3, burst writes).

When idle, the controller serves a due refresh first, then a waiting record
write, then a read. A request is taken only when idle, so a write waits at
most for one read of four records and one refresh (75 cycles).

Part figures
~~~~~~~~~~~~

The figures are assumed for a -7 part and must be checked against the chosen
part. Cycle counts are at 10 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed
     - Used
   * - ``tRCD``, ``tRP``
     - 20 ns
     - 2 cycles
   * - ``tRAS`` minimum
     - 45 ns
     - met, the shortest access holds its row 18 cycles
   * - ``tRC``
     - 65 ns
     - met, accesses start at least 20 cycles apart
   * - ``tWR``
     - 2 cycles
     - 2 cycles
   * - ``tRFC``
     - 70 ns
     - 7 cycles
   * - ``tMRD``
     - 2 cycles
     - 2 cycles
   * - ``tREFI``
     - 7.8 us
     - one refresh every 750 cycles (7.5 us on average), each served within
       75 cycles
   * - ``tAC`` at CL3
     - 6.0 ns
     - interface budget
   * - ``tOH``
     - 2.5 ns
     - interface budget
   * - ``tHZ`` at CL3
     - 6.0 ns
     - interface budget, DQ turnaround
   * - ``tIS``, ``tIH``
     - 1.5 ns, 0.8 ns
     - interface budget
   * - power-up wait
     - 200 us
     - 20,000 cycles of inhibited commands after the sdram reset, with CKE
       high from the second of them, then precharge all, 8 refreshes and the
       mode register

Command sequences
~~~~~~~~~~~~~~~~~

Cycle 0 is the ACTIVE. A record write:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Command
     - DQ
   * - 0
     - ACTIVE
     -
   * - 2
     - WRITE, column ``c``
     - word 0, words 1 to 7 in cycles 3 to 9
   * - 10
     - WRITE, column ``c + 8``
     - word 8, words 9 to 15 in cycles 11 to 17
   * - 19
     - PRECHARGE (``tWR`` after word 15)
     -
   * - 21
     - next ACTIVE allowed (``tRP``)
     -

A read of ``n`` records issues READ at cycles 2, 10, ... up to ``16n - 6``, gets
its words in cycles 5 to ``16n + 4`` and precharges at cycle ``16n + 2``, which
is CL - 1 cycles before the last word and legal for reads. The next ACTIVE may
follow at ``16n + 4``. A read of four records takes 68 cycles. A write right
after a read puts its first word on DQ in cycle ``16n + 6``, one idle cycle
after the last read word.

Bandwidth
~~~~~~~~~

A record arrives every step (960 ns, 96 cycles), and 100 MB/s of readout is
one four-record read (256 B) every 256 cycles. A frame of 16 records starting
at any record takes at most five reads (one split at a row boundary), 276
cycles per 1,024 bytes, which is 27.0 percent at 100 MB/s. Refresh takes 7
cycles of every 750.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Payload
     - Cycles
     - Share of time
     - Equivalent at 400 MB/s
   * - capture writes
     - 66.7 MB/s
     - 21 per 96
     - 21.9 %
     - 87.5 MB/s
   * - readout
     - 100 MB/s
     - 276 per 1,024
     - 27.0 %
     - 107.8 MB/s
   * - refresh
     -
     - 7 per 750
     - 0.9 %
     - 3.7 MB/s
   * - total
     - 166.7 MB/s
     -
     - 49.8 %
     - 199.0 MB/s

The total is within the 280 MB/s (70 percent) usable, with 20 percent of the
time to spare. The SDRAM side could read frames at 371 MB/s, so the readout is
bounded by the Ethernet link (114.1 MB/s) and not by the SDRAM.

Readout
-------

The engine takes one request at a time from the readout request FIFO (nine
words, as the Ethernet page defines) and sends ``ceil(count / 16)`` frames.
For each frame it reads the 16 records into one half of a two-frame buffer
(one DP16KD) in reads of up to four records that stay within one row. Two
cycles after the frame's last read word has arrived it forms the flags from
the write count at that moment, and the frame is then sent to the readout data
FIFO while the next frame is read into the other half. The buffer is what lets
the sender wait on a full FIFO, which an SDRAM read cannot do.

With ``d = WRITE_COUNT - first`` (``first`` the frame's first record), the
flags are:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - bit 0 overwritten
     - ``d > 2^20``, so the slot of the frame's first record has been written
       again
   * - bit 1 not written
     - ``d <= 15``, or ``first`` is 2^48 or more, or ``first`` is below the
       first valid record, or the frame overlaps the last gap, or nothing of
       the current capture generation has been stored

For example, with a write count of 1,048,600, a frame from record 20 has
``d = 1,048,580 > 1,048,576`` and is flagged overwritten, and a frame from
record 1,048,590 has ``d = 10`` and is flagged not written.

SDRAM interface
---------------

``kh_capture`` gives the values of the SDRAM pins for the next cycle, and
``kh_sdram_pads`` registers every one of them in the I/O cell of its pin,
clocked by ``clk_sdram``. The read data comes back from the I/O input
registers. The top level instantiates the pads next to the block and passes
``rst_sdram`` to them, so the pins go idle at once in an sdram reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - I/O cell
     - In reset
     - Meaning
   * - ``sdram_cke``
     - ``OFS1P3DX`` output register
     - low
     - clock enable
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - ``OFS1P3BX`` output register
     - high
     - command, inhibit in reset
   * - ``sdram_ba[1:0]``, ``sdram_a[12:0]``
     - ``OFS1P3DX`` output register
     - held
     - bank and address
   * - ``sdram_dqm[3:0]``
     - ``OFS1P3BX`` output register
     - high
     - high until initialized, low after
   * - ``sdram_dq[31:0]``
     - ``OFS1P3DX`` output register, ``OFS1P3BX`` tristate register,
       ``IFS1P3DX`` input register, ``BB`` pad
     - released
     - write data out, read data in, one enable per pin
   * - ``sdram_clk``
     - ``ODDRX1F`` with fixed data
     - running
     - from PLL B ``CLKOS3``, 6 ns (216 degrees) after ``CLKOS2``

The three registers of a data pin share the set/reset line of their I/O cell,
so the input register is reset with the other two. The tristate register
holds the inverse of ``sdram_dq_oe`` because a high ``T`` releases the pad.
``READ_DELAY = 4`` counts the cycles from the output register that sends a
READ to the input register that takes its first word.

The timing budget of the pins, the shifted clock and the read capture window
is derived on the external interface timing page. A behavioural SDRAM model behind these pins
must be clocked by the lagging clock and see the pins and its own read data
through the board delays of that budget, as ``pads_tb`` does. Without them
the last word of every read burst is already gone when the input register
samples it.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_solver``, ``rst_solver``, ``rst_cfg``
     - in
     - solver
     - solver clock, control reset, configuration reset
   * - ``clk_sdram``, ``rst_sdram``
     - in
     - sdram
     - PLL B ``CLKOS2`` and the sdram reset
   * - ``step_start``
     - in
     - solver
     - cycle 0 of every step
   * - ``res_valid``, ``res_index``, ``res_value``
     - in
     - solver
     - result streams, ``[core][stream]``
   * - ``step_done``, ``step_fault``, ``fault_code[core][7:0]``
     - in
     - solver
     - end of step per core, and the core's fault code at ``step_done``
   * - ``bus_*``
     - slave
     - solver
     - register bus of the units page
   * - ``ro_req_*``, ``ro_data_*``
     - mixed
     - sdram
     - readout ports of ``kh_eth``, wired one to one
   * - ``sdram_*``
     - mixed
     - sdram
     - pin values, above

``SDRAM_INIT_CYCLES`` (20,000) sets the power-up wait and may be shortened in
simulation only.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What capture does
   * - sdram
     - The controller restarts with its 200 us initialization, and the store
       and the readout engine restart empty. The capture FIFO is aborted on
       both sides. Records numbered but not yet reported as written are
       counted as dropped, and records sealed while the FIFO is held are
       dropped as well. The capture goes on, and after the reset every earlier
       record reads as not written, because the SDRAM went unrefreshed.
   * - solver control
     - The writer stops with its counts cleared, and the selects and trigger
       settings stay. The store drops a partial record, and a burst already
       running completes. The records in SDRAM stay readable until the next
       start. The readout engine gives up its request and every frame not
       yet committed, as the Ethernet page asks.
   * - solver configuration
     - The selects and trigger settings are cleared, and the generation
       takes one step.
   * - eth_tx
     - The readout engine sends the frame it was building again from its
       buffer once ``ro_data_abort`` is low.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - How
   * - solver
     - sdram
     - records
     - capture FIFO, Gray pointers
   * - solver
     - sdram
     - generation
     - 4-bit Gray count without reset, two stages
   * - sdram
     - solver
     - write count, generation, SDRAM ready (54 bits)
     - held value under a toggle handshake, request and answer through two
       stages each

The held value changes together with its request toggle, and the solver side
samples it two solver cycles after the toggle reaches its first stage. The
routed delay of the 54 held bits must therefore stay below one solver cycle
(10.7 ns). The run records give the routed figures.

Size
----

Each module synthesized alone gives:

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - Distributed RAM (16 x 4)
     - FF
     - DP16KD
   * - stream queues, slots, rounding
     - 2,126
     - 112
     - 165
     - 1,997
     - 0
   * - registers, sequencer, trigger
     - 886
     - 121
     - 0
     - 684
     - 0
   * - record store
     - 212
     - 28
     - 8
     - 256
     - 0
   * - SDRAM controller
     - 138
     - 19
     - 0
     - 98
     - 0
   * - readout
     - 644
     - 234
     - 0
     - 682
     - 1

The whole block, with the capture FIFO (2 DP16KD), comes to 4,211 LUT4 and
567 CCU2C. Most of it is the stream queues. Each of the 15 streams needs its
own queue, mask copy, pointers and look-ahead flags, and the drain, slot and
record multiplexers are 40 and 32 bits wide. The block as placed takes 6,673 LUTs, about 1.8 times
the 3,800 that the requirements' resource table gives the unit, and 3 of its
12 EBRs.
