Ethernet command path
=====================

The Ethernet block (``kh_eth``) connects the host to the register bus and to
the capture readout. It spans four clock domains. The receive MAC in eth_rx
checks each frame and, once its frame check sequence has passed, commits the
request to the command FIFO. The command executor in the solver domain runs
the request on the register bus and writes its reply to the reply FIFO. The
frame builder in eth_tx sends replies, ARP and ICMP answers from eth_rx and
capture readout frames from the sdram domain. Every crossing between these
domains is a ``kh_async_fifo``.

.. list-table::
   :header-rows: 1

   * - FIFO
     - From
     - To
     - Width
     - Depth
   * - command
     - eth_rx
     - solver
     - 33
     - 512
   * - reply
     - solver
     - eth_tx
     - 33
     - 512
   * - local reply (ARP, ICMP)
     - eth_rx
     - eth_tx
     - 33
     - 512
   * - readout request
     - solver
     - sdram
     - 32
     - 32
   * - readout data
     - sdram
     - eth_tx
     - 36
     - 512

The depths follow from the largest messages. A request of 256 write words is
264 words in the command FIFO with its three address words, a reply of 256
read words is 265 words, and an ICMP echo of the largest frame is 374 words,
so each of these FIFOs takes one whole message and the start of the next. The
readout request FIFO holds three requests of nine words.

Block ports
-----------

The top level places the RGMII I/O cells. ``kh_eth`` sees each RGMII
direction as one byte per 125 MHz cycle, with the nibble of the rising edge
in bits 3 to 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``rx_clk``, ``rx_rst``
     - in
     - own
     - ``rgmii_rxc`` from its PCLK input, and the eth_rx reset
   * - ``rx_byte[7:0]``
     - in
     - ``rx_clk``
     - ``IDDRX1F`` outputs of ``rgmii_rxd``, the rising-edge nibble in bits
       3 to 0 and the nibble of the following falling edge in bits 7 to 4
   * - ``rx_ctl[1:0]``
     - in
     - ``rx_clk``
     - ``rgmii_rx_ctl`` at the same two edges, bit 0 rising (RX_DV) and bit 1
       falling (RX_DV xor RX_ER)
   * - ``tx_clk``, ``tx_rst``
     - in
     - own
     - PLL B ``CLKOP`` and the eth_tx reset
   * - ``tx_byte[7:0]``
     - out
     - ``tx_clk``
     - to the ``ODDRX1F`` cells of ``rgmii_txd``, bits 3 to 0 on the rising
       edge
   * - ``tx_ctl[1:0]``
     - out
     - ``tx_clk``
     - to the ``ODDRX1F`` of ``rgmii_tx_ctl``, bit 0 rising (TX_EN) and bit 1
       falling (TX_EN xor TX_ER)
   * - ``clk``, ``rst``
     - in
     - own
     - solver clock and solver control reset
   * - ``cfg_rst``
     - in
     - ``clk``
     - solver configuration reset
   * - ``boot_count[31:0]``
     - in
     - ``clk``
     - the ``BOOT_COUNT`` register
   * - ``bus_*``
     - master
     - ``clk``
     - register bus of the units page, and ``bus_abort``, which ends an
       access given up after ``BUS_TIMEOUT``
   * - ``sdram_clk``, ``sdram_rst``
     - in
     - own
     - sdram clock and reset
   * - ``ro_req_*``, ``ro_data_*``
     - mixed
     - ``sdram_clk``
     - readout interface, below

Every output is driven from a register. ``tx_byte`` and ``tx_ctl`` must go
straight to the output DDR cells without further logic, and the top level
drives ``rgmii_txc`` from ``CLKOS`` through an ``ODDRX1F`` with fixed data so
that it leaves the device with the same cell delay as the data. The block has
no PHY management of its own. The PHY comes up from its strap pins in RGMII
mode with its receive clock delay on and its transmit clock delay off, and the
host can read and change its registers through the system block's MDIO
registers.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``DEVICE_MAC``
     - ``02:4B:48:49:4C:00``
     - the device's MAC address, a locally administered one
   * - ``DEVICE_IP``
     - 192.168.1.128
     - the device's IPv4 address
   * - ``UDP_PORT``
     - 19272
     - the command port
   * - ``BUS_TIMEOUT``
     - 1024
     - solver cycles that the executor waits for a bus acknowledge

The addresses are set at the top level for each board, and the image keeps
the defaults. There is no register
to change them, because a register written over the link could cut the host
off from the device.

Receive MAC
-----------

The MAC runs at 1 Gb/s full duplex only, so the PHY's strap pins must limit
it to 1000BASE-T. The receive MAC registers the byte and the two control bits,
and a frame starts with the first 0xD5 after any number of 0x55 bytes with
RX_DV high.
Every byte after it until RX_DV falls belongs to the frame, the last four
being the frame check sequence. The parser follows the byte index through the
headers and writes the words of a frame that it may accept straight into the
command FIFO or the local reply FIFO. When the frame ends, the MAC commits
those words if every check below has passed and discards them otherwise, so
the executor and the frame builder never see a word of a bad frame. A frame
that found its FIFO full or held is discarded as well. The host repeats a
request that got no reply.

.. list-table::
   :header-rows: 1

   * - Frame
     - Accepted when
   * - every frame
     - good frame check sequence, 64 to 1,518 bytes, RX_ER never asserted
   * - ARP
     - destination broadcast or ``DEVICE_MAC``, EtherType 0x0806, hardware
       type 1, protocol type 0x0800, lengths 6 and 4, operation 1 (request),
       target address ``DEVICE_IP``
   * - IPv4
     - destination ``DEVICE_MAC``, EtherType 0x0800, version 4 with a 20-byte
       header, neither the more-fragments flag nor a fragment offset, good
       header checksum, destination ``DEVICE_IP``, total length at most 1,500
       and within the frame
   * - ICMP
     - IPv4 protocol 1, type 8 (echo request), code 0, 8 to 1,480 bytes, good
       checksum
   * - UDP
     - IPv4 protocol 17, destination port ``UDP_PORT``, checksum zero or
       good, UDP length within the IPv4 packet, payload of 20 to 1,044 bytes
       in whole 32-bit words

Everything else is dropped without an answer, including IPv4 options,
fragments, broadcast and multicast IPv4 destinations and ICMP types other than
echo. Frames are not counted.

Transmit MAC and frame builder
------------------------------

The frame builder serves its three FIFOs round robin, starting after the
source it served last, and only between frames. It reads the address words at
the head of the message, then sends seven bytes of 0x55 and one of 0xD5, the
headers it generates, the message words, zero padding up to 60 bytes, the
frame check sequence and an inter-frame gap of 12 bytes. It starts a frame
only when the message's first word is visible. Every message is committed
whole, and the writers publish a word per cycle of their own clock, which is
at least three times faster than the four bytes a word takes on the link, so
the builder never waits for a word in the middle of a frame.

Every frame goes to the address that the request came from. The Ethernet
destination is the request's source address (for ARP the sender hardware
address), the IPv4 destination is its source address and the UDP destination
port is its source port. Replies and readout frames are sent from
``UDP_PORT``. The generated IPv4 header has no options, an
identification that counts the IPv4 frames sent, the don't-fragment flag, a
TTL of 64 and a computed header checksum. The UDP checksum is sent as zero.

If the builder finds a message malformed, or the FIFO it is reading is
aborted, it ends the frame with one byte of TX_ER, so the PHY sends an error
symbol and the host drops the frame. After a malformed message it discards
words up to the end of that message.

Message formats
~~~~~~~~~~~~~~~

In the command, reply and local reply FIFOs bit 32 marks the last word of a
message. The first words carry the host's addresses, with a MAC address split
as bits 47 to 16 in one word and bits 15 to 0 in the upper half of the next.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Words
   * - command
     - MAC high, {MAC low, UDP source port}, IPv4 source, then the UDP
       payload
   * - reply
     - {payload bytes, UDP port}, MAC high, {MAC low, 0}, IPv4 address, then
       the UDP payload
   * - local reply, ARP
     - {0, kind 1, 0}, MAC high, {MAC low, 0}, IPv4 address
   * - local reply, ICMP
     - {message bytes, kind 2, 0}, MAC high, {MAC low, 0}, IPv4 address, then
       the ICMP message with type 0 and the adjusted checksum

The ICMP reply is the request's message with the type set to 0, so the
receive MAC adds 0x0800 to the checksum field in ones' complement and leaves
the rest as it came, the last word padded with zeros.

Command executor
----------------

The executor reads one whole request from the command FIFO before it looks
at it, keeping the write data in its request buffer (one DP16KD). If the
command FIFO is aborted while a request is coming in, the partial request is
dropped and its sequence number is not recorded. A request whose UDP payload
does not start with ``KHIL`` is dropped without a reply.

The executor then applies the session and sequence rules of the interfaces
page, which sit together in one block of ``kh_eth_exec``. An executed request
advances the last executed sequence number whatever its status, and its reply
is stored for repeats, so the host always gets the same answer for a sequence
number. A request answered with status 3 is neither executed nor stored. The
newest accepted session number is cleared only by ``cfg_rst``, while ``rst``
clears the current session.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Count byte
     - Data words
     - Action
   * - 1 open session
     - any
     - none
     - nothing besides the rules
   * - 2 read
     - 1 to 255, 0 for 256
     - none
     - reads ``count`` consecutive registers from the address
   * - 3 write
     - 1 to 255, 0 for 256
     - ``count``
     - writes ``count`` consecutive registers from the address
   * - 4 capture readout
     - 3
     - first record number (high word first), record count
     - queues the request for the readout engine

.. list-table::
   :header-rows: 1

   * - Status
     - Given when
   * - 0 done
     - the request was carried out
   * - 1 refused
     - a register access came back with ``bus_err``, or the readout request
       FIFO has no room for nine words or is held
   * - 2 bad request
     - unknown opcode, a length that does not match the opcode and count,
       an address not aligned to four, above 24 bits or running past
       ``0xFFFFFF``, or no acknowledge within ``BUS_TIMEOUT`` cycles
   * - 3 stale session
     - by the rules

A read or write makes one access at a time, in address order, and stops at the
first refused or unacknowledged access. Writes before it stay written. Only a
read with status 0 carries data, and every other reply is the 20-byte header
alone. Every slave answers within 262 cycles of its request, far inside the
10.9 us of ``BUS_TIMEOUT`` (Register bus on the units page). Should a slave
answer after the executor has given up, the register fan-out drops that
acknowledge, and a request to that slave before it comes is refused
(status 1).

The executor then sends the reply to the reply FIFO and commits it with its
last word. If the reply FIFO is aborted while the reply goes out, the reply is
lost, and the host's repeat gets the stored copy. A request waits in the
command FIFO while the one before it executes, so a repeat that arrives during
a long write is only checked after the write has finished and is answered from
the stored reply.

For example, a read of four words at ``0x100010`` with sequence number 102 in
the current session makes four bus reads and sends a 36-byte reply. A second
copy of the same request gets the same 36 bytes without any bus access, and a
copy with sequence number 100 gets no answer.

Capture readout interface
-------------------------

A capture readout request (opcode 4) leaves the executor for the readout
engine in the sdram domain through the readout request FIFO. The engine
reads the records from SDRAM and returns them through the readout data FIFO
to the frame builder, which wraps each frame in its Ethernet, IPv4 and UDP
headers. Both FIFOs sit inside ``kh_eth``, whose sdram-side ports are these.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``ro_req_data[31:0]``, ``ro_req_valid``
     - out
     - request FIFO head (``rd_data``, ``rd_valid``)
   * - ``ro_req_take``
     - in
     - request FIFO ``rd_en``
   * - ``ro_req_abort``
     - out
     - request FIFO ``rd_abort``
   * - ``ro_data[35:0]``, ``ro_data_write``
     - in
     - data FIFO ``wr_data``, ``wr_en``
   * - ``ro_data_commit``, ``ro_data_discard``
     - in
     - data FIFO ``wr_commit``, ``wr_discard``
   * - ``ro_data_full``, ``ro_data_abort``
     - out
     - data FIFO ``wr_full``, ``wr_abort``

The executor writes a request as nine words and commits them together, so the
engine never sees part of a request. The executor answers the readout request
itself with status 0 once it is queued, and that short reply is what a repeat
of the request gets. The readout frames are sent once and never repeated.

.. list-table::
   :header-rows: 1

   * - Request word
     - Content
   * - 0
     - session number
   * - 1
     - sequence number
   * - 2
     - boot count
   * - 3
     - host MAC address, bits 47 to 16
   * - 4
     - host MAC address bits 15 to 0 in bits 31 to 16, host UDP port in bits
       15 to 0
   * - 5
     - host IPv4 address
   * - 6
     - first record number, bits 63 to 32
   * - 7
     - first record number, bits 31 to 0
   * - 8
     - record count

Words 0 to 5 are opaque to the engine and are repeated at the start of every
frame. The engine sends ``ceil(count / 16)`` frames of 16 records each, the
first starting at the first record number and each further one 16 records
later. A count of zero sends nothing. Requests are served in order, one at a
time.

A frame in the data FIFO is 265 words of 36 bits. Bits 31 to 0 carry the
content, bit 32 marks the last word of the frame, and bits 35 to 33 are zero.

.. list-table::
   :header-rows: 1

   * - Frame word
     - Content
   * - 0 to 5
     - request words 0 to 5
   * - 6, 7
     - record number of the frame's first record, bits 63 to 32, then 31 to 0
   * - 8 to 263
     - the 16 records, each as 16 capture words in signal order
   * - 264
     - flags, with bit 32 set: bit 0 overwritten (a record's slot was
       written again before the frame's last SDRAM read), bit 1 not written
       (a record at or beyond the write count)

The flags word is formed after the frame's last SDRAM read and is the last
word of the frame, so the engine never has to hold a frame back. The frame
builder sends it as a trailer after the records, which saves a frame buffer
on either side. The engine commits the frame together with its flags word.

On the wire a readout frame carries this UDP payload, big-endian like the
replies.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - magic ``KHIL``
   * - 4
     - 0xC4, the readout opcode with bits 7 and 6 set
   * - 5
     - status, 0
   * - 6 to 7
     - reserved, 0
   * - 8 to 11
     - session number of the request
   * - 12 to 15
     - sequence number of the request
   * - 16 to 19
     - boot count when the request was queued
   * - 20 to 27
     - first record number of the frame
   * - 28 to 1,051
     - 16 records of 64 bytes
   * - 1,052 to 1,055
     - flags

The frame is 1,098 bytes from the destination address to the end of the UDP
payload. With the preamble, the frame check sequence and the inter-frame gap
it takes 1,122 byte times of 8 ns, so the link carries at most
1,024 / 1,122 x 125 MB/s = 114.1 MB/s of capture data when nothing else is
sent. The readout target of 100 MB/s leaves 12 percent for replies and for the
engine's stalls.

Resets
------

Each domain's reset reaches the FIFOs on its borders, and each of those FIFOs
aborts the logic on its other side, as described below for ``kh_async_fifo``.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the Ethernet block does
   * - eth_rx
     - The frame being received is lost. The command and local reply FIFOs are
       aborted, so the executor drops a partial request and the frame
       builder abandons an ARP or ICMP reply that it is sending, with TX_ER.
   * - eth_tx
     - Transmission stops at once with TX_EN low, so a frame cut short ends
       without a valid frame check sequence. The reply, local reply and
       readout data FIFOs are aborted. A reply lost this way is sent again
       from the stored copy when the host repeats its request.
   * - solver control
     - The executor restarts without a session, so the next request other
       than an open-session request is answered with status 3. The command,
       reply and readout request FIFOs are aborted. The newest session number
       is kept.
   * - solver configuration
     - The newest session number is cleared, so any open-session request is
       accepted again.
   * - sdram
     - The readout FIFOs are aborted. A readout request still in its FIFO is
       lost, and the frame builder abandons a readout frame it has started.

Asynchronous FIFO
-----------------

``kh_async_fifo`` is a first-word-fall-through FIFO with Gray-coded pointers
and two-stage synchronizers. Synthesis maps its memory to one DP16KD at
512 by 36 and to distributed RAM when it is small. The memory output is
copied into a fabric register before it reaches ``rd_data``, because the EBR
clock-to-output delay of about 4.3 ns would leave too little of a 125 MHz
cycle for the logic behind it.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Meaning
   * - ``WIDTH``
     - word width
   * - ``DEPTH_LOG2``
     - log2 of the depth in words

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``wr_clk``, ``rd_clk``
     - in
     - the two clocks
   * - ``wr_rst``, ``rd_rst``
     - in
     - the domain reset of each side, asserted asynchronously and released
       synchronously
   * - ``wr_abort``, ``rd_abort``
     - out
     - high while the side is held in the FIFO reset. The logic on that side
       must drop any partly moved message while it is high
   * - ``wr_en``, ``wr_data``
     - in
     - the word is written in a cycle with ``wr_en`` high and ``wr_full`` low
   * - ``wr_full``
     - out
     - no space, or either side held
   * - ``wr_commit``
     - in
     - every word written so far, including one written in this cycle,
       becomes visible to the reader. Tie it high when words need no framing
   * - ``wr_discard``
     - in
     - every word written since the last commit is dropped
   * - ``wr_count``
     - out
     - words in use as seen by the writer, committed or not
   * - ``rd_en``
     - in
     - takes the word on ``rd_data`` in a cycle with ``rd_valid`` high
   * - ``rd_data``, ``rd_valid``
     - out
     - the oldest committed word, valid while ``rd_valid`` is high
   * - ``rd_count``
     - out
     - committed words waiting, including the one on ``rd_data``

The pointer shown to the reader moves toward the committed end by one word
per write cycle, so its Gray code changes in one bit at a time even when a
commit publishes a whole frame. A committed frame of ``n`` words therefore
reaches the reader over ``n`` write cycles plus the synchronizer delay. The
counts are conservative, since each side sees the other side's pointer three
or four of its own cycles late. ``wr_full`` is computed a cycle ahead, so a
writer that pauses at ``D - 1`` words in a FIFO of depth ``D`` finds it full
one word early. A word written into an empty FIFO reaches ``rd_data`` about
eight read cycles later (measured with a 125 MHz writer and a 93.75 MHz
reader).

Reset unit
~~~~~~~~~~

A reset on either side puts both sides of the FIFO into hold. The write side
leads a four-phase handshake with the read side. A write-side reset raises
the write side's request at once, the read side answers once it has entered
hold, the write side drops the request, and the read side leaves hold when it
sees the request gone. The write side leaves last, when it sees the answer
gone. A read-side reset raises a separate request that the write side takes
as the start of the same handshake. Both sides keep their pointers at zero
while they are in hold. The read side leaves hold only while the write side
is still held, so both pointers are zero when the first word of the new run
is written, and no word written before the reset can be read after it.

Each port stays closed (``wr_full`` high, ``rd_valid`` low) while its own side
is in hold and while it sees the other side in hold. A side can go on moving
words for up to three of its own cycles after a reset has begun on the other
side, before the request reaches it. Those words are lost with the abort that
follows. The handshake needs both clocks. When one side's clock stops, as
when eth_rx loses ``rgmii_rxc``, its reset holds its flip-flops in their reset
state, and the other side stays in hold until that clock returns.

A second reset of the write side can come just as the read side leaves hold,
and the read side may then miss the short request. It stays closed, because it
still sees the write side in hold, and it has moved no word since its own
abort, so it has nothing to drop. The reset has then reached it in effect.

Each abort is a level. Every block on a FIFO side must treat it as a
synchronous reset of the state that it keeps about the messages in that
FIFO, for example a word counter or a partly built reply.

.. list-table::
   :header-rows: 1

   * - Event
     - Write side
     - Read side
   * - reset of the write domain
     - ``wr_abort`` at once, until the handshake ends
     - ``rd_abort`` after two or three cycles, ends before ``wr_abort``
   * - reset of the read domain
     - ``wr_abort`` after two or three cycles, until the handshake ends
     - ``rd_abort`` at once, ends before ``wr_abort``
   * - reset on both sides
     - as above, one handshake
     - as above
   * - commit
     - nothing
     - words appear one per write cycle, three or four cycles late
   * - discard
     - ``wr_count`` drops back
     - nothing

RGMII timing budget
-------------------

At 1 Gb/s both directions carry data on both edges of a 125 MHz clock, so each
nibble has a window of 4.0 ns. The budgets of both directions, with the
figures they assume, are on the external interface timing page. Receive needs
the PHY's receive clock delay on, unless the insertion delay of ``rgmii_rxc``
proves larger than that page assumes, and transmit needs the PHY's transmit
delay off.

The two clocks are independent, and the receive clock may drift from the
transmit clock by the sum of the two oscillator tolerances. No path relies on
their ratio, because every transfer between eth_rx and eth_tx goes through the
local reply FIFO.

Resources and timing
--------------------

Out of context, synthesis of ``kh_eth`` gives the figures below (yosys
``synth_ecp5``, counts of the whole block). A carry cell (``CCU2C``) holds two
LUTs.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - FF
     - DP16KD
   * - receive MAC and parser
     - 846
     - 242
     - 762
     - 0
   * - frame builder and transmit MAC
     - 957
     - 100
     - 701
     - 0
   * - command executor
     - 856
     - 108
     - 874
     - 2
   * - one FIFO of 512 by 36
     - 208
     - 30
     - 173
     - 1
   * - whole block
     - 3,317
     - 565
     - 3,173
     - 6

The whole block takes 4,447 LUTs with the carry cells counted as two, which is
above the 4,200 of the unit estimate. The readout request FIFO uses 16
distributed RAM cells. Out-of-context place and route runs eth_rx and eth_tx
at 160 MHz (125 MHz with a margin of a quarter), the solver side at 125 MHz and
the sdram side at 133 MHz. The run record of the out-of-context timing has the
figures for four seeds.
