Link unit
~~~~~~~~~

``link_unit`` terminates one RGMII link, and ``tlsr_top`` has three of
them. On the way in it checks frames, keeps the processor's byte stream in
order and turns its messages into flow-context events and span writes. On
the way out it keeps the link's 16 KiB egress ring, which the engines fill
with sealed chunks, and sends the ring in reservation order, going back to
the oldest unacknowledged byte when an acknowledgement is late. The unit
spans three clocks: the link's own ``rx_clk`` for the receive MAC,
``core_clk`` for framing, parser and ring bookkeeping, and ``io_clk`` for
the transmitter.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``link_rx_mac``
     - ``rx_clk``
     - RGMII bytes, SFD, FCS, EtherType and length checks
   * - ``link_framing``
     - ``core_clk``
     - link header, offset check, stream buffer, restart handshake, peer ack and window
   * - ``link_parser``
     - ``core_clk``
     - messages to events, span bytes to SRAM double words
   * - ``link_egress``
     - ``core_clk``
     - reservation, completion table, frame decisions, go-back
   * - ``link_ring``
     - ``core_clk`` write, ``io_clk`` read
     - the 16 KiB egress ring in eight byte lanes
   * - ``link_tx_mac``
     - ``io_clk``
     - frame assembly, FCS, gap

.. list-table:: Ports
   :header-rows: 1

   * - Ports
     - Clock
     - Use
   * - ``rxd_rise``, ``rxd_fall``, ``rxctl_rise``, ``rxctl_fall``
     - ``rx_clk``
     - from the ``ddr_in`` cells
   * - ``txd_rise``, ``txd_fall``, ``txctl_rise``, ``txctl_fall``
     - ``io_clk``
     - to the ``ddr_out`` cells, registered
   * - ``ev_valid``, ``ev_ready``, ``ev``, ``grant_valid``, ``grant``
     - ``core_clk``
     - events to the flow context and span grants back
   * - ``wr_valid``, ``wr_ready``, ``wr``
     - ``core_clk``
     - span writes to the SRAM port
   * - ``eg_alloc``, ``eg_free``, ``eg_unsent``, ``resv_valid``, ``resv_bytes``
     - ``core_clk``
     - egress reservation by the scheduler
   * - ``ring_valid``, ``ring_ready``, ``ring``, ``res_valid``, ``res``
     - ``core_clk``
     - chunk writes and results of the five engine slots
   * - ``ack_interval``, ``retx_timeout``, ``withhold``
     - ``core_clk``
     - settings and the backlog flag of the flow context
   * - ``epoch``, ``link_up``, ``status``, ``cnt_*``
     - ``core_clk``
     - state and counters for the register file
   * - ``core_rst``, ``io_rst``, ``rx_rst``, ``xrst_core``, ``xrst_io``, ``link_down``
     - each its own
     - resets and the lost-clock level from ``clock_reset``

Receive path
^^^^^^^^^^^^

The ``ddr_in`` cells give one RGMII cycle as ``q_rise`` and ``q_fall``. The
byte is ``{rxd_fall, rxd_rise}``, RX_DV is ``rxctl_rise`` and RX_ER is
``rxctl_rise ^ rxctl_fall``. ``link_rx_mac`` waits for any number of 0x55
bytes and the SFD, then runs the CRC over every byte up to the end of
RX_DV. It holds the last four bytes back, so the FCS never leaves the
receive domain, and passes on the Ethernet payload only, link header
included. Each frame that got past its SFD ends with one end entry that
says whether the frame was good. A frame is bad if RX_ER was seen, if the
EtherType is not 0x88B5, if the CRC residue is not 0xDEBB20E3 or if the
payload is shorter than 46 or longer than 1,500 bytes.

Entries are 10 bits (end, good, byte) and cross to ``core_clk`` through a
16-deep ``async_fifo``. The FIFO's own ready is a long path from the
synchronized pointer, so the MAC instead gets a room flag, two registers
behind the FIFO's level, that is true while the level is 12 or less. That
leaves room for the three entries that may be on their way by the time the
flag is seen. The core side pops a byte per cycle at 156.25 MHz against
125 MHz of arrivals, so the flag only drops after a long stall of the core
side. On the core side a two-entry skid buffer sits between the FIFO and
the framing. Its ready is a register that assumes a byte arrives whenever
it is high, so the FIFO's empty compare and the framing's ready never lie
on one path.

``link_framing`` shifts the first 16 bytes into the header register and
pauses the FIFO for one cycle to compare the header against its state.
The pause and the payload register leave two cycles before the first
write, so the 32-bit offset is compared with the commit point a byte at a
time in the first cycle and the four results are joined in the second.
Stream bytes of an ordinary frame of the accepted peer epoch, at exactly
the expected offset, are written ahead into the stream buffer from the
commit point. At the end entry the FIFO pauses for three more cycles
while the verdict is compared, decided and applied. A good frame moves the
commit point (our ack) by its stream length. Any other outcome puts the
write pointer back, so a dropped frame leaves nothing behind.

A frame's stream length is its payload less the 16 header bytes less the
count in header byte 3. A processor that leaves byte 3 at zero, as the
interface asks, has its padding parsed as NOP messages. Our own short
frames put their pad count there (see "Transmitter").

.. list-table:: Receive counters
   :header-rows: 1

   * - Counter
     - Counts
   * - ``cnt_rx_frames``
     - frames whose stream was committed, and every good restart frame
   * - ``cnt_rx_drops``
     - every other frame that ended in the FIFO (FCS, length, EtherType, offset, overflow, wrong epoch, in restart)

The stream buffer is 8 KiB, four DP16KD in 8K x 2 mode, so a read needs no
bank multiplexer. The full check runs a cycle behind the writes, and a
frame that would overwrite unread bytes is dropped whole.

Window
^^^^^^

We advertise the parser's read offset plus an allowance, so the window
covers the bytes waiting in the stream buffer as well as those the
processor may still send. The allowance follows the egress stream that
recent messages became, not their bytes. A SPAN of ``L`` bytes costs
``L + 6`` bytes of our ingress and becomes up to ``L + 26`` bytes of
stream, so a fixed window of 8,190 bytes is worth 8.2 KB of stream with
4,096-byte spans but 1,170 spans and 31.6 KB of stream (262 µs) with 1-byte
spans, far more than the flush bound allows.

The framing charges every 512-byte block of the parser's offset its bytes
plus 40 for each message whose event the flow context took in that block
(any event but SPAN_END). A message can cost a record of its own (a SPAN at
a boundary, or a WINDOW or RESUME that releases staged bytes), and a
record's overhead exceeds a SPAN header by 20 bytes. The charge is twice
that because with 20 the 1-byte runs still waited up to 170 µs (runs 10 to
12 in the run record of the 1-byte rate runs). The charges of the last 16
blocks are kept in a distributed RAM. Every 16 cycles a walk from the
newest block counts the blocks whose charges add up to less than
``STREAM_BUDGET`` (12,288), at most 15, and the allowance is 512 bytes per
block counted. Blocks not seen since the last restart are charged as blocks
of 16-byte spans, so a link starts with 3,072 bytes (the restart sets the
tight charge) and opens to 7,680 as large spans arrive. The restart also
sets the allowance to 3,072 at once, and the next two walks are not taken
because they may still read blocks or the charge from before the clear.
Every epoch therefore advertises 3,072 bytes past its ack first, whatever
the allowance was before (for example 7,680 after a run of 4,096-byte
spans). A start from 1-byte blocks, 1,024 bytes, held back the RESUME of
suite resume_running behind the record it was meant to meet (run 13 in the
run record of the 1-byte rate runs).

The charge per message rises to 60 (the tight charge) while ``withhold``
is high or the parser lags its commit point by more than half the
allowance, and for 2^15 cycles (210 µs) after either. Both mean that the
bytes we let in will wait behind others, in the flow context's backlog at
``E_MAX`` or in our own buffer. The tight charge cuts the window for short
spans and hardly changes it for large ones.

.. list-table:: Allowance by span size
   :header-rows: 1

   * - Span bytes
     - Messages per block
     - Allowance
     - Tight allowance
   * - 1
     - 73
     - 1,536
     - 1,024
   * - 16
     - 23
     - 4,096
     - 3,072
   * - 64
     - 7.3
     - 7,680
     - 6,144
   * - 1,024 and more
     - 0.5 or fewer
     - 7,680
     - 7,680

The large allowance covers the time from a byte leaving the processor to
our ack reaching it while the link is full both ways: the processor's
frame (12.3 µs for 1,538 byte times), the rest of our frame in progress
(12.3 µs) and our next frame up to its FCS (12.3 µs), 36.9 µs in all, or
4.6 KB at 125 MB/s. The remaining 3 KB absorb parser stalls on grants and
SRAM writes. With 1-byte spans the link is limited by its egress, not its
ingress, and the flow context's backlog at ``E_MAX`` (67.9 µs of stream)
covers the loop, so the window only has to refill it. The tight allowance
of 1,024 bytes is 146 spans, 3.9 KB of stream or 33 µs, on top of that
backlog.

The allowance follows the recent mix, so a processor that changes from
large spans to 1-byte spans can still send one allowance of them (7,680
bytes, 29.6 KB of stream) before the new blocks shrink it.

The edge is held while ``withhold`` is high and never moves back within an
epoch. Since the allowance can shrink, a new edge is taken only when it is
later than the old one. Both lie within one buffer of the parser's offset,
so the compare uses their low 15 bits.

Restart handshake
^^^^^^^^^^^^^^^^^

The handshake follows the interface section "Restart handshake". The state
sits in ``link_framing``.

.. list-table:: Restart state
   :header-rows: 1

   * - Register
     - Meaning
   * - ``epoch``
     - our epoch, incremented at every entry into restart; it has no reset, so a core reset still presents a new epoch to the peer
   * - ``in_restart``
     - set on entry, cleared on a frame that echoes our epoch
   * - ``echo``, ``echo_valid``
     - the last peer epoch we accepted (8 bits), and whether there is one since configuration

We enter restart when the core side leaves reset, on the rising edge of
``link_down``, and when a good restart frame brings a new peer epoch while
we are up. Entry zeroes the commit point, the peer's ack and window and
every egress offset, and raises ``restart_enter`` for one cycle, which
flushes the parser and empties the egress ring. While ``link_down`` is
high we stay in restart and keep sending restart frames every
``ack_interval``.

Our epoch counts in four bits and goes out as header byte 1 with the upper
bits zero. The processor's epoch is a whole byte, and it is kept, compared
and echoed as one (epoch 210 is echoed as 210, and 16 after 0 is a new
epoch). The two compares are registered from the header in the cycle after
it is complete, beside the offset compare, so the verdict reads flip-flops.
A good restart frame with an epoch other than ``echo`` is accepted. A frame
of any kind with ECHO_VALID and an echo equal to our epoch (upper four bits
zero) ends the restart. That frame is used for nothing else: its payload,
ack and window are dropped, and the peer sends them again. Ordinary frames
whose epoch is not the accepted peer epoch are dropped whole, ack and
window included, because their offsets belong to the peer's previous
stream. The ack and window of every other good frame are taken if they are
later than what we hold.

Case K of the development testbench covers the case that made the
interface drop the wait for a new peer epoch. The processor restarts and
does not hear us, and our receive domain drops once more before it does.
The processor then accepts only our second epoch while still in restart,
makes no new epoch of its own, echoes ours and comes up. We come up on its
echo alone.

Message parser
^^^^^^^^^^^^^^

``link_parser`` reads the committed stream a byte per cycle. A byte
reaches the parser's queue three cycles after its read, so up to eight
bytes are in flight or queued, and each is classified as a message type on
its way into the queue, which is a distributed RAM. Field bytes are stored
at fixed places from the type byte on, and the last four also pass
through a shift register, because they hold the value of a WINDOW or
RESUME and the type byte of a SPAN or KEY_SWITCH. The flow and length
checks are made as their bytes arrive, so the event is loaded in the cycle
after the last field byte. Fields that an event kind does not use carry
whatever the message left there. Only a SPAN waits for its event to be
taken, because its grant must arrive before any further event.

Each span byte is written into its lane of the double word being
gathered, and a finished double word moves to the output register
``wr`` in the next cycle. Bytes wait only while a finished double word
cannot move because ``wr`` is still full. SPAN_END is sent once the last
write has been accepted, while the parser already reads the next message,
and that message's event waits for it.

Span events carry an arrival stamp for the flow context's due order and
late counters. Each time the framing commits a frame, the parser notes the
new commit offset and the core time, forwarded from the flow context a
cycle late, in a queue of eight in distributed RAM. The queue's head is the
frame of the next byte to be taken, and it moves on when the byte at its
end offset is taken. SPAN_BEGIN carries the stamp of the frame that holds
the SPAN's type byte, and SPAN_END that of the frame that holds the span's
last byte. When the queue is full, a new commit extends its last entry,
which keeps the older time. A stamp can thus be early but never late,
and an early one only makes a byte look older. The commit comes about
83 ns after the frame's end at the pins (rate runs).

A span costs its own bytes and six header bytes at one byte a cycle, plus
the cycles in which the parser waits: one to load the event, then until
the flow context takes it and answers, then one from the grant to the
first data byte. Full frames carry 120.6 MB/s of stream, which leaves 0.30
spare cycles per byte at 156.25 MHz, so a span of ``L`` bytes keeps up
while its wait fits into ``0.30 (L + 6)`` cycles. The development
testbench answers one to five cycles after the event, and the rates it
measured put the wait at about five cycles a span. The figures are from
run BULK over 1 ms, counting whole frames in the window, so a rate can
read slightly above 120.6 MB/s. Before the changes in the run record,
16-byte spans ran at 113.7 to 114.6 MB/s and 11-byte spans at 105.1 to
105.3 MB/s on the same seeds.

.. list-table:: Parser rate with short spans (MB/s of stream taken)
   :header-rows: 1

   * - Span bytes
     - Testbench seed 1
     - Seed 2
     - Seed 3
   * - 4,096
     - 120.2
     - 120.2
     - 120.2
   * - 16
     - 120.2
     - 121.7
     - 120.2
   * - 12
     - 120.2
     - 120.2
     - 120.2
   * - 11
     - 120.5
     - 120.3
     - 120.4
   * - 10
     - 120.3
     - 117.3
     - 118.7
   * - 9
     - 118.0
     - 117.7
     - 116.2
   * - 8
     - 114.9
     - 115.8
     - 114.9
   * - 4
     - 102.2
     - 101.9
     - 102.0

The smallest span that runs at the full link rate is therefore 11 bytes.
Shorter spans are limited by the wait, most of which is the flow
context's answer. Going further would need span bytes taken before their
grant arrives, which needs a rotation of the gathered double word by the
grant's offset, and we have not done that.

With the real flow context (run 9 of the run record of the 1-byte rate
runs), a 1-byte span takes 23 to 33 cycles while bytes are waiting: 9 of
the parser's own (type byte, five field bytes, decode, event and data
byte) and 14 to 24 waiting for the grant, which passes the flow context's
event register, offer register, arbitration, holding queue and stages 0
to 6. That is 4.7 to 6.8 M spans/s. One link sends at most 4.47 M 1-byte
records/s, so the parser keeps up with the egress but not with the 17.9 M
spans/s that a full ingress link could carry. That rate would need several
SPAN_BEGIN events in flight, which the event rule of the flow context does
not allow. The window therefore keeps the unparsed bytes small (see
"Window").

.. list-table:: Events
   :header-rows: 1

   * - Message
     - Event
     - Fields used
   * - SPAN
     - ``EV_SPAN_BEGIN``, then ``EV_SPAN_END``
     - ``flow``, ``ctype``, ``length``
   * - WINDOW
     - ``EV_WINDOW``
     - ``flow``, ``value`` (edge)
   * - LIMIT
     - ``EV_LIMIT``
     - ``flow``, ``length`` (limit)
   * - KEY_SWITCH
     - ``EV_KEY_SWITCH``
     - ``flow``, ``ctype[0]`` (generation)
   * - RESUME
     - ``EV_RESUME``
     - ``flow``, ``seq``, ``value`` (window position)

After SPAN_BEGIN the parser waits for the grant. With ``ok`` set it writes
the span bytes as double words to byte address ``16384 * flow + offset``,
the offset wrapping inside the ring, with byte enables for the partial
double words at either end. With ``ok`` low the bytes are read and
dropped, and no SPAN_END is sent. An unknown message type, a flow field
with any of its upper six bits set, or a SPAN length of 0 or above 4,096
stops the parser and sets the protocol-error bit until the next restart.
The window then closes as the buffer fills.

A restart flushes the parser, but an event or a write already offered is
held until it is taken, and a grant still owed for an earlier SPAN_BEGIN
is taken and ignored. A span cut by a restart gets no SPAN_END. The flow
context releases the link's flows at the same time. Every event carries
``epoch``, our epoch in the cycle its message was decoded, and the flow
context drops an event whose epoch has ended by the time it is applied.

Egress ring and reservation
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Our stream byte ``n`` lives at ring offset ``n mod 16384``, and a restart
starts both at zero. ``link_egress`` keeps six stream offsets. Only
``snd_una`` is held in full (32 bits). The others lie within one ring
ahead of it, so we keep their low 15 bits, and the frame decisions work
on their distances from ``snd_una``. Only the peer's ack and window and
the offset of a descriptor need 32-bit arithmetic.

.. list-table:: Egress offsets
   :header-rows: 1

   * - Offset
     - Meaning
   * - ``alloc``
     - end of the reserved chunks (``eg_alloc`` is its low 14 bits)
   * - ``done``
     - end of the chunks completed in reservation order
   * - ``snd_nxt``
     - next byte to send; moves back to ``snd_una`` on a go-back
   * - ``snd_max``
     - end of what was ever sent
   * - ``snd_una``
     - the peer's ack
   * - ``freed``
     - oldest byte still held in the ring, at or below ``snd_una``

``eg_free`` is ``16384 - (alloc - freed)`` and ``eg_unsent`` is ``done -
snd_max`` when positive, the latter two cycles behind. ``eg_free`` is kept
with one addition a cycle, in a register loaded with the next count, so the
scheduler's compare on the far side of the device starts at a flip-flop. A
reservation is taken off by the next cycle, as the scheduler expects, and
released bytes come back as credit in the first cycle without a
reservation, so the count errs low for a few cycles. ``eg_free`` reads zero
while in restart and while the completion table is cleared, so no
reservation lands in a ring that is being emptied.

An ack does not free its bytes at once, because a frame issued before it
may still have to read them. After a go-back, for example, the second
go-back frame can be decided from ``snd_una`` while an ack that covers it
arrives. If its bytes were freed, the scheduler could place new chunks
there before the transmitter reads the frame, and the frame would carry
them under the old offset. So the egress keeps two guards, the first byte
of the descriptor that waits to start and that of the frame on the wire,
each set only for a frame with stream bytes. A descriptor is issued only
when every earlier one has started, and the frame on the wire has read its
last byte when the next one starts, so these two are all the frames that
can still read the ring. The waiting guard moves to the wire when the
started count catches up with the issued count. ``freed`` moves up to the
lowest of ``snd_una`` and the live guards, once every four cycles. The
guards and ``snd_una`` are read together in the first of the four cycles,
and a guard set later starts at ``snd_nxt``, which is never below that
``snd_una``. The wire guard is only dropped when the next frame starts,
which happens within ``ack_interval`` at most, so at the end of a burst up
to 1,484 bytes come back that much later.

Ring writes are taken every cycle (``ring_ready`` is high out of reset) and
are dropped unless their epoch is the current one. Results are taken from
all five ports when ``link`` matches, ``prep`` is clear and the epoch is
current. They are registered on the way in, each port has a four-deep
queue, and a round-robin grant moves one result every two cycles into the
completion table. A slot writes at least four double words per chunk, so
it posts at most one result in four cycles, and every slot is served
within ten.

The completion table has one 13-bit entry per 16-byte block of the ring,
the length of the chunk that starts there. Chunks are at least 27 bytes
long, so no two live chunks start in one block. An entry needs no lap
either. A chunk of the next lap that starts in the block of a chunk at or
after ``done`` would start at least 16,369 bytes after ``done`` and so end
more than a ring ahead of ``snd_una``, which the reservation never allows.
``done`` advances over a nonzero entry and clears it, which takes four
cycles per chunk against at least 27 byte times on the wire. A restart
sweeps the 1,024 entries, which takes 6.6 µs at 156.25 MHz, while the
handshake is still running.

Note that a result must not reach the unit before the last ring write of
its chunk has been accepted, because the transmitter may read the chunk
as soon as ``done`` passes it.

Transmitter
^^^^^^^^^^^

Frame decisions are made on ``core_clk`` and handed to ``link_tx_mac`` as
descriptors (restart flag, epoch, offset and length) through a two-deep
``async_fifo``. A descriptor is issued only when every earlier one has
started on the wire, which the transmitter reports as a Gray-coded count
of frames started. One frame therefore waits behind the one being sent,
and its length is decided about one frame time ahead.

.. list-table:: Frame decisions, in priority order
   :header-rows: 1

   * - Condition
     - Frame
   * - in restart, on entry and then every ``ack_interval``
     - restart frame, offset 0, no stream
   * - ``min(done, peer window) > snd_nxt``
     - up to 1,484 bytes from ``snd_nxt``
   * - new stream bytes committed, the window opened by 2,048 or more, or ``ack_interval`` since the last frame
     - frame without stream at ``snd_nxt``

When bytes are outstanding and no ack has advanced for ``retx_timeout``
cycles, ``snd_nxt`` goes back to ``snd_una`` and ``cnt_tx_gobacks``
counts. The sendable count is pipelined over five cycles and an ack is
judged over three, so each change of ``snd_nxt`` or ``snd_una`` holds the
next issue and the next ack for five cycles. A frame is decided in one
cycle and issued in the next. Every compare on these paths is written as a
subtraction whose sign comes straight from the carry chain.
``cnt_tx_frames`` counts descriptors issued.

A descriptor takes its restart flag, epoch and length from the state in
the cycle it is issued, and so does its offset, which is zero whenever the
restart flag is set. The registered ``nxt_full`` sees ``in_restart`` a
cycle late, so the choice sits in front of the descriptor register, where
a frame decided just before an entry and issued in its first cycle goes
out as a restart frame at offset 0.

``link_tx_mac`` sends the preamble and SFD, destination 02:00:00:00:01:0L,
source 02:00:00:00:00:0L, EtherType 0x88B5, the link header, the stream
bytes read from the ring, zero padding up to the 46-byte minimum payload,
the FCS and 12 idle bytes. The ack, window and echo fields come from a
snapshot of ``link_framing``'s state that crosses by a request and
acknowledge handshake and is refreshed every few cycles, so they are less
than 100 ns old when the frame starts. The header is read from that
snapshot and from the descriptor a byte at a time, so neither changes until
the header has gone out. The header's byte 3 carries the number of pad
bytes (0 to 30), because our stream of chunks has no NOP that padding could
stand for. The ring read takes two cycles, so the address runs two bytes
ahead of the sequencer, and the CRC stage runs a byte behind it so that the
FCS follows the last body byte without a gap.

The snapshot also carries our epoch, which moves in the same cycle as the
ack, window and echo that an entry clears. A frame starts only when the
snapshot's epoch equals the descriptor's, so every frame carries the fields
of one epoch. A descriptor issued before an entry and not yet started goes
out whole in its old epoch if it starts before the first snapshot of the
new one arrives. Otherwise it finds a newer snapshot and is dropped, counts
as started, and the restart frame follows. The first descriptor after an
entry may arrive before the first snapshot of its epoch and then waits for
it, which takes a handshake. The two epochs are at most a few entries
apart, so the sign of their 4-bit difference tells which is older. Both
verdicts are registered, and count only after a cycle in which neither the
snapshot nor the next descriptor was loaded, so a frame can start one
``io_clk`` cycle later than it would otherwise. No snapshot is taken in the
cycle a frame starts.

Crossings
^^^^^^^^^

.. list-table:: Clock crossings
   :header-rows: 1

   * - From, to
     - Signals
     - Mechanism
     - Resets, together
   * - ``rx_clk``, ``core_clk``
     - receive entries
     - ``async_fifo``, 16 x 10 bits, Gray pointers
     - ``rx_rst``, ``u_rxq_rst``
   * - ``core_clk``, ``io_clk``
     - frame descriptors
     - ``async_fifo``, 2 x 48 bits, Gray pointers
     - ``u_txq_core_rst``, ``u_txq_io_rst``
   * - ``io_clk``, ``core_clk``
     - frames started
     - 3-bit Gray count, ``cdc_sync``
     - ``u_tx_mac_rst``, ``u_txq_core_rst``
   * - ``core_clk``, ``io_clk``
     - epoch, ack, window, echo (77 bits)
     - request and acknowledge toggles, each through ``cdc_sync``; data held while the request is open
     - ``u_txq_core_rst``, ``u_tx_mac_rst``
   * - ``core_clk``, ``io_clk``
     - egress ring
     - DP16KD with one port per clock; bytes are read only after their chunk completed and the descriptor crossed
     - none needed

The ring needs no synchronizer of its own. A byte is read only after its
chunk was written, completed and named in a descriptor that then crossed
the FIFO, and it is freed for new chunks only once no issued frame can
read it (see "Egress ring and reservation").

Status and resets
^^^^^^^^^^^^^^^^^

.. list-table:: ``status``
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - clock present (``link_down`` low)
   * - 1
     - up, the restart has completed (also ``link_up``)
   * - 2
     - in restart
   * - 3
     - protocol error, until the next restart
   * - 7:4
     - ``epoch``

``core_rst`` resets the framing, parser and egress. ``io_rst`` and
``xrst_io`` reset the transmitter, which cuts a frame in progress, and the
peer then drops that frame by its FCS. ``clock_reset`` raises ``link_down``
for every reset of ``core_clk``, ``io_clk`` or the receive domain, so each
of them ends in a restart with a new epoch.

None of these nets reaches the link's logic directly. The unit registers
each of them first, once for every region it resets and once for every
side of a crossing, and these copies (``reset_copy``) are the resets in
the table below. Every copy is one cycle of its own clock behind its
source, and the two sides of each crossing still overlap in reset because
every reset lasts at least six cycles of each clock (specification,
"Resets"). The receive MAC keeps ``rx_rst`` itself, because its
clock may be stopped when the reset starts.

The state that a restart clears together with the reset (the parser's
offsets, queue and byte enables, the egress offsets, timers and room, the
framing's overhead history) takes one register for both, ``u_restart_clear``,
whose input is ``core_rst`` or the framing's restart entry. It is set in
the same cycle as the reset copy or ``restart_enter`` would be, so the
behaviour is unchanged, and the clear stays on the flip-flops' set/reset
input. An OR of the two registers there was logic, which synthesis moves
into the data, and on commit aaea482 it ended the worst ``core_clk`` path
of all four SKU A seeds ("First full-device place and route, both SKUs",
section "Commit aaea482, both SKUs, anchored, seeds 1 to 4").

.. list-table:: Reset registers of the link unit
   :header-rows: 1

   * - Register
     - Clock
     - Copy of
     - Resets
   * - ``u_core_rst`` (3 copies)
     - ``core_clk``
     - ``core_rst``
     - ``link_framing``, ``link_parser``, ``link_egress``
   * - ``u_ring_rst`` (6 copies)
     - ``core_clk``
     - ``core_rst``
     - ``ring_ready`` toward the egress crossbar, one copy for each slot's input and one for the grant, so that each sits by its load
   * - ``u_restart_clear`` (3 copies)
     - ``core_clk``
     - ``core_rst`` or the restart entry
     - the state that a restart clears as a reset does, in ``link_framing``, ``link_parser`` and ``link_egress``
   * - ``u_rxq_rst`` (2 copies)
     - ``core_clk``
     - ``link_down``
     - read side of the receive FIFO, skid buffer, and the ``link_down`` input of ``link_framing``
   * - ``u_txq_core_rst``
     - ``core_clk``
     - ``xrst_core``
     - write side of the descriptor FIFO, frames-started synchronizer and count, snapshot request
   * - ``u_txq_io_rst``
     - ``io_clk``
     - ``xrst_io``
     - read side of the descriptor FIFO
   * - ``u_tx_mac_rst``
     - ``io_clk``
     - ``io_rst`` or ``xrst_io``
     - ``link_tx_mac``

The transmitter resets only its sequencer state, valid flags and counts.
Its descriptor fields, frame sizes, ring address, byte stages and CRC load
without a reset, so the reset stays out of their enables, and the CRC
restarts whenever no frame byte is staged. The receive-state snapshot on
the core side has no reset either, because it is read only after its
request toggles.

Settings
^^^^^^^^

``retx_timeout`` must be longer than the worst delay of an ack, which is
36.9 µs when both directions carry full frames (see "Receive path"). The
register's default, 7,812 cycles (50 µs), meets that. In the development
testbench run BULK, 400 spans of 4,096 bytes at line rate both ways, that
setting in the unit and in the processor model gave 120.3 MB/s out and
120.2 MB/s in over 1 ms with no go-back, against 120.6 MB/s of stream that
full frames carry. With 3,125 cycles (20 µs) the same run gave 47.5 MB/s
out and 62.3 MB/s in, with 33 go-backs.

Verification and figures
^^^^^^^^^^^^^^^^^^^^^^^^

The unit was checked with a development testbench in Verilator: a
processor model that follows the framing and handshake rules on the RGMII
side, and stubs of the flow context, SRAM port, scheduler and engines on
the core side. The stubs check every event against the messages sent and
every span byte against the SRAM writes, seal each span into a chunk of
the right size, write chunks in random order from random slots, and the
processor model compares our stream with the chunks in reservation order.

.. list-table:: Development testbench cases
   :header-rows: 1

   * - Case
     - What it does
   * - A
     - handshake from reset, 300 random messages crossing frame boundaries, a halted flow
   * - B
     - one of the processor's frames with a bad FCS, one of our frames ignored (go-back)
   * - C
     - processor restart in mid-traffic
   * - D
     - receive clock stops mid-frame for 10 µs, ``link_down`` after 2 µs
   * - E
     - unknown message type, then a restart that clears the error
   * - E2
     - a flow field with an upper bit set, then a SPAN of length 0, each followed by a restart
   * - F
     - processor restart while our direction is lost for 60 µs
   * - G
     - late copy of the processor's last restart frame
   * - H
     - ``withhold`` high for 300 µs
   * - I, J
     - ``core_clk``, receive and ``io_clk`` resets alone in mid-traffic
   * - K
     - the case above in which the handshake rules hold the unit in restart
   * - L
     - the processor sends past our window while the flow context stalls for 300 µs

All cases pass with seeds 1 to 8, and with the receive clock 250 ppm fast
(seed 4) and slow (seed 5) against ``io_clk``. Five planted faults, each
in a copy of the sources, were caught: a byte lane mirrored in the span
writes (case A fails), an epoch that is not incremented on entry (case C
fails), the distance of ``snd_nxt`` from ``snd_una`` taken as ``snd_nxt``
itself (case A stops draining), and the flow check and the length check
each switched off (case E2 fails). The testbench drives the unit alone,
not through ``tlsr_top``, with ``LINK`` at 0 and ``retx_timeout`` at
50 µs except in the 20 µs BULK run above. Nothing here was run on the
synthesized netlist or in Icarus.

The top-level testbench (``make tb-top``, 28 suites) passes 27 suites on
each SKU with this unit, as it does with the unit before the changes
described in the run record. Suite oneway fails in both: a restart that
the processor starts, without ``link_down``, moves our epoch and drops
``link_up``, but the flow context releases a link's flows only on
``link_down``, so the flows of that link are not idle when the processor
installs and resumes them. With the window of this section, ``make
tb-top`` passes 60 of its 64 suites, and the four that fail, one of them
new, fail the scheduler's work-conservation check. Those runs and the
full-length rate suites (``make tb-rate``) are in the run record of the
1-byte rate runs (run 13).

Out of context (the run record of the link unit), the unit meets
208 MHz on ``core_clk`` and 167 MHz on ``io_clk`` and ``rx_clk`` on placer
seeds 1 to 3 with the window of this section (runs 59 and 60), and on
seeds 1 to 6 before it.

.. list-table:: Resources out of context
   :header-rows: 1

   * - Part
     - LUTs
     - Budget
   * - receive MAC, framing, parser, transmit MAC, FIFOs
     - about 1,690
     - 2,000
   * - egress bookkeeping and ring
     - about 1,150
     - 800
   * - whole unit, as placed
     - 3,295
     - 2,800

The split comes from a synthesis that keeps the hierarchy, counting two
LUTs for each carry and distributed RAM cell, and nextpnr's count of the
flattened unit is about 15 % higher than the sum of the parts. The window
allowance accounts for about 210 of the first line, the difference of two
flattened syntheses (88 LUT4, 56 carry cells and 3 distributed RAM cells).
The unit also has 2,781 flip-flops and 13 DP16KD: four for the stream
buffer, eight for the egress ring and one for the completion table,
against twelve in the plan. The egress side stays above its line because
the link protocol keeps 32-bit serial offsets. Its ack and window
distances, the descriptor offset and two 32-bit counters each need a
32-bit carry chain, and the five result queues, with their round-robin
grant and a 23-bit five-way read multiplexer, are logic that the budget
did not foresee. The completion table needs a block RAM of its own because
the ring's RAMs have their read port on ``io_clk``.
