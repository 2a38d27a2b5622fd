Interface
=========

The engine talks to the network processor over three RGMII links and one
QSPI register port. Each link carries a reliable byte stream in each
direction. The processor sends inspected plaintext and flow control on its
stream, and we return sealed TLS 1.3 records on ours. Keys, counters and
settings are reached through the register port, which is identical in both
SKUs.

Pins
----

The pin table is generated from the Trellis I/O database by
``scripts/gen_pins.py`` and lives in ``doc/pins.rst`` and
``flow/pins.lpf``. Every port of ``tlsr_top`` has a site and an I/O standard
there.

.. include:: pins.rst

Pin timing
~~~~~~~~~~

The processor's side of each link must keep to the timing below at our
pins. The budgets behind it are in the specification's "I/O timing".

.. list-table:: RGMII timing at our pins, in ns
   :header-rows: 1

   * - Direction
     - Clock
     - Requirement
   * - processor to us (RXD, RX_CTL)
     - RXC, delayed by the processor to the middle of the data eye (RGMII version 2.0 with internal delay)
     - data valid at least 1.2 before and 1.2 after each RXC edge, with at most 0.1 of skew between RXC and any data pin on the board
   * - us to processor (TXD, TX_CTL)
     - TXC, 2.0 after each data change
     - at least 1.666 of setup and 1.666 of hold at the processor's pins, so the processor must not add a receive delay of its own

Each RXD and RX_CTL input reaches its IDDRX1F through a fixed input delay
(DELAYG in SCLK_CENTERED mode), which expects the clock centred in the data
at the pins. A processor that sends RXC aligned with the data edges does
not work with this image.

Link framing
------------

Frames
~~~~~~

Every frame is an Ethernet II frame with EtherType 0x88B5, sent MAC to MAC
at 1 Gb/s over RGMII (preamble, SFD, 14-byte header, payload, FCS, at least
12 bytes of gap). The payload starts with a 16-byte link header and carries
up to 1,484 bytes of stream. A frame shorter than the 46-byte minimum
payload is padded with zero bytes, and the header's pad field says how
many, because our egress stream has no NOP to absorb them. The destination and source
addresses are not checked on receive. We send 02:00:00:00:00:0L as source
and 02:00:00:00:01:0L as destination, with L the link number.

All multi-byte fields are big-endian. Offsets, acknowledgements and window
edges are 32-bit counts of stream bytes compared in serial arithmetic
(RFC 1982), so a stream may run past 4 GiB. An ack is checked against the
highest offset ever sent, not the current send offset, because a go-back
lowers the send offset while acks for the old one are still on their way.
An ack above the current send offset moves the send offset up to it.

.. list-table:: Link header
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - flags
     - bit 0 RESTART, bit 1 ECHO_VALID, other bits zero
   * - 1
     - epoch
     - the sender's restart epoch, compared as a whole byte (ours counts from 0 to 15)
   * - 2
     - echo
     - the last restart epoch the sender accepted from its peer, all eight bits, valid when ECHO_VALID is set
   * - 3
     - pad
     - number of padding bytes at the end of the payload (0 to 30)
   * - 4 to 7
     - offset
     - stream offset of the first payload byte after the header
   * - 8 to 11
     - ack
     - offset of the next byte the sender expects from its peer
   * - 12 to 15
     - window
     - offset up to which the peer may send (exclusive)

A receiver drops a frame with a bad FCS, a frame shorter than 64 or longer
than 1,518 bytes (destination address to FCS), a frame of another
EtherType, a frame during which RX_ER is asserted, and a frame whose offset
is not the next offset it expects. RX_ER outside a frame is ignored. The
ack and window fields of a frame that passes the FCS, EtherType and length
checks are taken even when its payload is dropped, as long as the frame is
not a restart frame of an epoch that the receiver has not accepted. Ack and window never move back.

Every frame carries the fields of one epoch of its sender. A frame that
was decided before its sender entered restart is sent with the ack, window
and echo of that older epoch, or not at all.

A sender keeps every byte until it is acknowledged, and a frame never
carries other bytes than the stream's under its offset, even when an ack
that covers it arrives after the frame was decided. When no acknowledgement
has advanced for ``RETX_TIMEOUT`` while bytes are outstanding, it goes back
to the oldest unacknowledged byte and sends again from there. When it has
nothing to send, it sends a frame without payload at least every
``ACK_INTERVAL`` so that the peer sees our ack and window.

Restart handshake
~~~~~~~~~~~~~~~~~

A restart brings both streams of a link back to offset zero. A side
enters restart when its framing leaves reset, when it declares a link
loss, and when it accepts a new restart epoch from its peer while not in
restart itself. On entry it increments its own epoch, sets its send and
receive offsets to zero and sends restart frames (RESTART set, offset 0,
no payload, its epoch, and the peer's last accepted epoch as echo) every
``ACK_INTERVAL``. Our first window after every restart lies 3,072 bytes
past the ack.

A restart frame whose epoch differs from the last accepted peer epoch
is a new restart. The receiver accepts that epoch, zeroes its receive
offset and, if it is not in restart already, enters restart. A restart
frame that repeats the accepted peer epoch changes nothing. A side leaves
restart when it receives any frame with ECHO_VALID set and an echo equal to
its own epoch. That frame is used for nothing else: its payload and ack are
dropped, and the peer sends them again. The side then sends ordinary frames
from offset zero. Ordinary frames that arrive while a side is in restart
are dropped whole. Waiting also for a new peer epoch would deadlock when
our receive clock stops again while the peer is still in restart. The echo tells a repeated restart
from a new one, so a late copy of a restart frame never resets a link that
has just come up, and a loss in only one direction still completes.

The processor must follow the same rules. Every entry to restart, for any
cause, starts a new link epoch, and every flow of the link is idle after a
restart until the processor sends RESUME for it.

A message belongs to the epoch in which we received it. A message of an
ended epoch that we have not yet applied when the link enters restart is
dropped, whatever its type. It changes no flow and counts nothing, and a
SPAN among them is refused without a halt. So a RESUME, WINDOW, LIMIT or
KEY_SWITCH sent shortly before a restart may or may not have been applied,
and the processor cannot tell which. Either way the flow is idle after the
restart (a flow that was halted before it stays halted), and the processor
installs its key, sends RESUME and then LIMIT, as after any restart.
Messages of the new epoch are applied only after the link's flows have
been released. After an ``io_clk`` reset the three links are released one
after another, which takes up to about 20 µs.

Ingress messages
~~~~~~~~~~~~~~~~

The processor's stream is a sequence of messages that may cross frame
boundaries. An unknown message type halts the link's parser and counts a
protocol error in ``LINK_STATUS``. The link then needs a restart.

.. list-table:: Ingress messages
   :header-rows: 1

   * - Type
     - Name
     - Bytes after the type
     - Effect
   * - 0x00
     - NOP
     - none
     - none
   * - 0x01
     - SPAN
     - flow (2), length (2, 1 to 4,096), content type (1), data (length)
     - append the data to the flow's ingress ring
   * - 0x02
     - WINDOW
     - flow (2), window edge (4)
     - raise the flow's window edge (an edge at or below the flow's edge changes nothing)
   * - 0x03
     - LIMIT
     - flow (2), record size limit (2, 64 to 16,385)
     - set ``record_max = min(limit - 1, 4096)``
   * - 0x04
     - KEY_SWITCH
     - flow (2), generation (1, bit 0)
     - records after this point use the key of that generation from sequence 0
   * - 0x05
     - RESUME
     - flow (2), next sequence number (8), window position (4)
     - return an idle flow to service

The flow number is 10 bits in a 16-bit field whose upper bits are zero.
WINDOW and LIMIT act on any installed flow (idle, running or halted),
whichever link carries them. KEY_SWITCH acts only on a flow running on the
receiving link, and RESUME only on an idle or running flow bound to it.
Any other of these messages changes nothing, and so does every message for
an unused flow or for a flow at or above the flow count in ENGINE_CLASS.
SPAN is covered under ring room below.

A flow's **window position** counts the bytes of TLS records (5-byte header,
content, inner type and 16-byte tag, so content plus 22) that the flow has
produced. A record is only produced while it ends at or before the window
edge. The window edge and position are 32-bit serial numbers.

A flow's **ring room** is the processor's own count of what it may still
send for the flow: 16,384 bytes, less the span bytes sent and not yet
returned in a record, less 2,048 for each boundary sent and not yet
passed. A boundary is a SPAN whose content type differs from the previous
SPAN of the flow, and every KEY_SWITCH. The first SPAN after a RESUME is no
boundary. A boundary is passed when a record ending at it has been
received. The processor must never send a SPAN or
KEY_SWITCH that takes the ring room below zero. A KEY_SWITCH that would
take it below zero halts the flow and counts in LINK_HALTS, as an
overflowing SPAN does. A SPAN for an idle flow of the receiving link is
refused without a halt, and its bytes are dropped. A SPAN for a flow bound
to another link halts that flow. A KEY_SWITCH boundary is
passed only when a record after the switch has been received. A SPAN that would overflow
the ring, or that names a flow bound to another link, halts the flow and
counts in ``FLOW_STATUS`` and ``LINK_HALTS``. A halted flow drops its span
data and produces nothing until it is installed again.

Records are cut at every boundary, at ``record_max`` bytes and when the
flow's oldest byte is due (see the specification, "Record policy").

Egress chunks
~~~~~~~~~~~~~

Our stream is a sequence of chunks, one per sealed record.

.. list-table:: Egress chunk
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - flow number (upper 6 bits zero)
   * - 2 to 3
     - low 16 bits of the record's sequence number
   * - 4 to 8
     - TLS record header: 0x17, 0x03, 0x03, length (2) = content + 17
   * - 9 onward
     - ciphertext of content and inner content type, then the 16-byte tag

The record is the TLS 1.3 record of RFC 8446, section 5.2, with the nonce of
section 5.3 and the record header as additional data. There is never
padding after the inner content type.

Flow binding and resume
~~~~~~~~~~~~~~~~~~~~~~~

A flow is bound to one link by its key install. It is **idle** after its
first install and after a link loss or restart, and it is **running** after
RESUME. A core reset leaves every flow unused. RESUME sets the next
sequence number and the window position and window edge (both to the given
position) and marks the ring empty. After a link loss or restart, RESUME
alone keeps the key in force. ``record_max`` is set to 4,096 by the install
of an unused flow and is then kept across restarts, RESUME and later
installs until a LIMIT changes it. A LIMIT sent just before a restart is
lost with the stream, so the processor sends LIMIT again after every
RESUME, before the flow's next SPAN.

A running flow is started again with a new RESUME once it has drained,
which the processor knows when every span byte it sent for the flow has
come back in a record. The RESUME then acts as it does on an idle flow. The
ring is empty, and the next record of the flow carries the given sequence
number and begins with the first byte sent after the RESUME. The drain is
what makes this safe. A record's result reaches the flow context before its
chunk can leave the link, so once the processor has received the last
record under the old numbers, no byte of the flow is staged or in an
engine.

A RESUME that finds the flow running with bytes staged or in an engine is
refused, and the flow halts. The halt counts in ``LINK_HALTS`` of the
receiving link and shows in ``FLOW_STATUS``, as for an overflowing SPAN.
Records cut before the RESUME are still sealed under the old numbers and
returned in order. Bytes staged and not yet cut are dropped, and so are the
flow's later spans. To start the flow again the processor installs its key,
which answers ACTIVE, and then sends RESUME. An install to a halted flow
waits until no record of the flow is in an engine, and INSTALL reads busy
meanwhile. Every chunk under the old numbers is therefore in our stream
ahead of the first chunk under the new ones, and the new spans never
overwrite ring bytes that an engine is still reading.

RESUME for a halted flow is ignored. A halted flow stays halted across a
link loss, until it is installed again.

Order of meeting requests
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - KEY_SWITCH before the install of its generation has landed
     - The flow's stream stops at the switch. Bytes before it are sealed under the old key. The flow resumes once the install has answered PENDING, so records after the switch come back only after INSTALL_STATUS reads not busy.
   * - RESUME for a drained flow while a KEY_SWITCH waits for its install
     - The switch is dropped. The install answers PENDING all the same, and its entry stays in use until a KEY_SWITCH of its generation takes it or the link is lost.
   * - Install of a key update
     - It must name the flow's link and suite.
   * - Install of a generation when the pending entry still holds an untaken one
     - Refused with status PENDING_BUSY. Read ``FLOW_STATUS`` for when the entry is free.
   * - Install to an idle flow
     - Goes to the active slot at once, sequence set by the next RESUME.
   * - Install to a flow that was running when its link entered restart
     - Answers ACTIVE, as for an idle flow, also before the flow's release has been applied.
   * - Message received before a restart and not yet applied when it starts
     - Dropped. A SPAN is refused without a halt (see "Restart handshake").
   * - WINDOW and a dispatch for the same flow in one cycle
     - The dispatch uses the old edge. The new edge is seen by the next decision.
   * - WINDOW that opens a flow with more staged bytes than its link can send within the flush bound
     - The flow's full records are sent behind every due byte of the link (specification, "Record policy and the flush bound"). Its bytes that are sealed late count in ``LATE_BYTES`` and ``FLOW_LATE``.
   * - Register write to a flow that is sealing
     - Installs go to the pending entry. Records in engines are not affected.
   * - SPAN for a flow of another link
     - The flow is halted and counted on the receiving link.
   * - RESUME for a running flow that has drained
     - Taken as a new start, as for an idle flow.
   * - RESUME for a running flow with bytes staged or in an engine
     - Refused. The flow halts and counts in ``LINK_HALTS``. Records already cut are returned under the old numbers.
   * - Install to a halted flow with a record in an engine
     - INSTALL stays busy until the record's result is back, then answers ACTIVE.
   * - ChaCha20-Poly1305 install on SKU A
     - Refused with status SUITE_UNSUPPORTED.

QSPI register port
------------------

The port is a QSPI slave in mode 0 (clock idles low, data sampled on the
rising edge, changed on the falling edge) at up to 50 MHz. Every phase uses
the four IO lines, most significant nibble first.

.. list-table:: Transactions
   :header-rows: 1

   * - Phase
     - Write (0x38)
     - Read (0xEB)
   * - command
     - 2 clocks
     - 2 clocks
   * - byte address (24 bits)
     - 6 clocks
     - 6 clocks
   * - dummy
     - none
     - 8 clocks, IO lines released
   * - data
     - 8 clocks per 32-bit word
     - 8 clocks per 32-bit word

During a read the master must release the IO lines from the first dummy
clock on. The engine drives them from the falling edge of the seventh dummy
clock, one clock ahead of the first data nibble, and releases them when
CS_N rises.

Addresses are byte addresses of 32-bit registers and must be multiples of
4. Further words in one transaction go to the next addresses. A write
takes effect when its last nibble is clocked in. CS_N must stay high for at
least two SCLK periods, or 40 ns, between transactions. A read of an
undefined address returns zero, and a write to one is ignored. A command
other than 0x38 and 0xEB is ignored until CS_N rises.

The master must keep the limits below at our pins. CS_N going high resets
the port's SCLK-side state at once, and going low releases it, so the
set-up and hold of CS_N are measured to the first and from the last rising
edge of SCLK. The specification ("I/O timing") derives what these limits
leave for our side.

.. list-table:: QSPI timing the master must keep
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - SCLK frequency
     -
     - 50 MHz
   * - IO valid after the master's falling SCLK edge (clock to output)
     - 0 ns
     - 4.0 ns
   * - CS_N low to the first rising SCLK edge
     - 10 ns
     -
   * - last rising SCLK edge to CS_N high
     - 10 ns
     -
   * - CS_N high between transactions
     - two SCLK periods (40 ns at 50 MHz)
     -
   * - set-up of the master's own input register, for read data
     -
     - 2.0 ns

Register map
------------

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000000
     - ID
     - RO
     - 0x544C5352
   * - 0x000004
     - VERSION
     - RO
     - 0x00010000
   * - 0x000008
     - SKU
     - RO
     - 0 for SKU A, 1 for SKU B
   * - 0x00000C
     - ENGINE_CLASS
     - RO
     - bits 2i+1:2i class of engine i (0 AES-GCM, 1 ChaCha20-Poly1305), bits 31:16 flow count
   * - 0x000010
     - STATUS
     - RW1C
     - bit 0 core reset seen, bit 1 io reset seen, bits 4 to 6 link i lost, bit 8 SRAM parity error, bit 9 key install done
   * - 0x000014
     - IRQ_ENABLE
     - RW
     - IRQ_N is asserted while STATUS and IRQ_ENABLE share a set bit
   * - 0x000018
     - T_FLUSH
     - RW
     - flush time in `core_clk` cycles, default 3,906 (25 µs)
   * - 0x00001C
     - E_MAX
     - RW
     - backlog above which a link's ingress window is withheld, bytes, default 8,192
   * - 0x000020
     - CUT_LOW
     - RW
     - unsent sealed bytes below which the work-conserving cut acts, default 3,072
   * - 0x000024
     - ACK_INTERVAL
     - RW
     - `core_clk` cycles, default 1,562 (10 µs)
   * - 0x000028
     - RETX_TIMEOUT
     - RW
     - `core_clk` cycles, default 7,812 (50 µs), above the 36.9 µs an acknowledgement can take when full frames run both ways
   * - 0x00002C
     - RESET_CTRL
     - WO
     - writing 1 resets one clock domain alone for 1 µs: bit 0 `core_clk`, bit 1 `io_clk`, bits 4 to 6 receive domain of link i

T_FLUSH to RETX_TIMEOUT are 16 bits. Bits 31:16 read as zero and are
ignored on write. ACK_INTERVAL and RETX_TIMEOUT must not be zero. RESET_CTRL
ignores every bit other than 0, 1 and 4 to 6.

.. list-table:: Link registers, at 0x000100 + 0x40 * link
   :header-rows: 1

   * - Offset
     - Name
     - Contents
   * - 0x00
     - LINK_STATUS
     - bit 0 clock present, bit 1 up (restart done), bit 2 in restart, bit 3 protocol error, bits 11:8 epoch
   * - 0x04
     - RX_FRAMES
     - frames accepted
   * - 0x08
     - RX_DROPS
     - frames dropped for FCS, length or offset
   * - 0x0C
     - TX_FRAMES
     - frames sent, and frames decided before a restart entry that the entry overtook
   * - 0x10
     - TX_GOBACKS
     - go-backs after a timeout
   * - 0x14
     - LATE_BYTES
     - content bytes of records sealed late (below)
   * - 0x18
     - LINK_HALTS
     - flows halted by an overflow, a wrong link or a refused RESUME
   * - 0x1C
     - LOSSES
     - link losses: receive clock losses and the loss that every reset of `core_clk`, `io_clk` or the link's receive domain declares, so it reads 1 after power-up and after a core reset, and an `io_clk` reset adds one on every link not already lost. A restart that the processor starts is not counted.

.. list-table:: Key install, at 0x001000
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x001000 to 0x00101C
     - KEY0 to KEY7
     - WO
     - key bytes 0 to 31, byte 0 in bits 31:24 of KEY0; AES-128 uses KEY0 to KEY3
   * - 0x001020 to 0x001028
     - IV0 to IV2
     - WO
     - static IV bytes 0 to 11, byte 0 in bits 31:24 of IV0
   * - 0x001030
     - INSTALL
     - RW
     - write starts an install: bits 9:0 flow, bits 13:12 link, bits 17:16 suite (0 AES-128-GCM, 1 AES-256-GCM, 2 ChaCha20-Poly1305), bit 20 generation. Suite 3 is refused with SUITE_UNSUPPORTED, and link 3 must not be written.
   * - 0x001034
     - INSTALL_STATUS
     - RO
     - bit 31 busy, bits 3:0 result: 0 ACTIVE, 1 PENDING, 2 SUITE_UNSUPPORTED, 3 PENDING_BUSY, 4 BAD_FLOW

KEY0 to IV2 read as zero. INSTALL reads back the last write that started
an install.

An install is done when INSTALL_STATUS reads not busy. STATUS bit 9 is set
then too. A write to INSTALL while busy is ignored. INSTALL stays busy while
the flow's key preparation is in an engine, so an install tag can never
wrap onto a preparation still under way. An install under way when an
`io_clk` reset comes still completes after it, and the key is prepared
again if the reset cut its preparation. The processor installs the
pending key of an update only once FLOW_STATUS shows the flow running, and
after a restart only once it has left restart itself. An install that
answers ACTIVE for a key update means the flow went idle on a link loss in
between, and the processor installs the key in force again before RESUME.
INSTALL_STATUS answers PENDING once the six double words of the pending
entry are queued for the SRAM. They can reach the SRAM after that, but
always before the flow's KEY_SWITCH reads the entry back, because the SRAM
unit serves its requests in the order it takes them.

.. list-table:: Flow registers, at 0x010000 + 0x10 * flow
   :header-rows: 1

   * - Offset
     - Name
     - Contents
   * - 0x0
     - FLOW_STATUS
     - bits 1:0 state (0 unused, 1 idle, 2 running, 3 halted), bit 4 pending entry in use, bit 5 active generation, bits 9:8 link, bits 13:12 suite as INSTALL
   * - 0x4
     - FLOW_RECORDS
     - records sealed
   * - 0x8
     - FLOW_BYTES
     - content bytes sealed
   * - 0xC
     - FLOW_LATE
     - content bytes of this flow's records sealed late (below)

After a ``core_clk`` reset every flow register reads 0, from the first
access after the reset until the flow is installed.

A span's bytes arrive when the frame that holds its last byte is
committed, well under a microsecond after the frame's end at the pins. A
record is sealed late when its result comes back more than 99 µs after the
arrival of the oldest span of its group (specification, "Record policy
arithmetic" in the flow context section), and then all of its content
bytes count in LATE_BYTES of its link and in FLOW_LATE. So every byte
sealed more than 100 µs after its frame reached the pins counts, and bytes
that arrived later in the same record or group can count with it. The
earlier frames of a span that the processor splits over several frames
are not counted from their own arrival.
