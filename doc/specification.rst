Specification
=============

Design
------

The engine takes inspected plaintext from the network processor over three
RGMII links, stages it per flow in two external SRAMs, cuts it into TLS 1.3
records and seals every record with AES-GCM or ChaCha20-Poly1305 under the
flow's server-side key. Sealed records go back on the link that carried
the plaintext. One SystemVerilog source builds both SKUs on an LFE5U-85F-8
in the CABGA381 package. The top-level parameter ``SKU`` selects the engine
pool and nothing else. ``FLOWS`` (512, later 560) sizes the flow tables.

A byte takes this path. The MAC of its link receives a frame, the link
framing checks the frame's offset and FCS and passes the stream to the
message parser. A SPAN asks the flow context for the flow's ring offset,
and its bytes are written into the flow's 16 KiB ring in SRAM. The flow
context keeps what each flow has staged, where its boundaries are, its
window and its key. The credit scheduler picks the next record, reserves
its chunk in the link's egress ring and hands a job to a free cipher engine
of the right class. The engine's slot reads the plaintext back from SRAM,
seals it and writes the chunk into the reserved place. The egress
assembler sends its ring in order and frees bytes as the processor
acknowledges them.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Clock
   * - Clocks, resets, lost-clock monitors
     - ``clock_reset``
     - 1
     - all
   * - RGMII MAC, link framing, message parser, egress assembler
     - ``link_unit``
     - 3
     - ``rx_clk[i]``, ``io_clk``, ``core_clk``
   * - SRAM ports and request arbiter
     - ``sram_unit``
     - 1 (two PHYs)
     - ``core_clk``, ``io_clk``, ``sram_cap_clk``
   * - Flow context, key install, QSPI registers, resegmenter, scheduler
     - ``flow_ctrl``
     - 1
     - ``core_clk``, ``qspi_sclk``
   * - Engine slot (plaintext fetch, cipher core, chunk writer)
     - ``engine_slot``
     - 5
     - ``core_clk``
   * - Egress write interconnect
     - ``egress_xbar``
     - 1
     - ``core_clk``

Unit interfaces
---------------

Every interface inside the core runs on ``core_clk`` with a valid and ready
pair unless stated. A transfer happens in a cycle where both are high. A
sender never withdraws or changes a valid transfer before it is taken. The
types are in ``tlsr_pkg``. Resets are synchronous and active high inside
the core, except for the SRAM unit's core-side reset flip-flop and the job
hold flip-flop of each slot boundary, which ``xrst_core`` sets at once (see
"Resets").

Engine job
~~~~~~~~~~

The scheduler sends ``job_t`` to a slot. A record job names the flow's ring
offset ``src`` of the first content byte, the content length (1 to
4,096), the content type, the sequence number, the key material (byte 0
in the most significant bits of ``key`` and ``iv``) and the egress ring
offset ``dst`` of the chunk. The slot reads ``length`` bytes from the ring
(wrapping at 16 KiB), appends the content type and seals the result. The
chunk it writes is ``length + 26`` bytes long: the 4-byte chunk header,
the 5-byte record header, the ciphertext of ``length + 1`` bytes and the
tag. A prep job (``prep`` set) only computes H = AES_K(0^128) and
returns it. ChaCha slots never receive prep jobs.

When the chunk's last byte is written, or when H is ready, the slot returns
``result_t`` on its result port. Results have no ready. The flow context
and the egress assembler take one result per slot per cycle.

``epoch`` is the link epoch at dispatch. The egress assembler drops ring
writes and results whose epoch is not the link's current one, so a job
started before a link loss can never land in the ring of the restarted
link. For a prep job ``epoch`` carries the flow's install tag, and the flow
context drops an H whose tag is no longer current.

Cipher core
~~~~~~~~~~~

``aes_gcm_engine`` and ``chacha_engine`` have the same ports, so a slot
holds either.

.. list-table:: Cipher core ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``core_clk``, synchronous reset
   * - ``job_valid``, ``job_ready``, ``job``
     - in, out, in
     - ``job_t``, accepted in order
   * - ``pt_valid``, ``pt_ready``, ``pt_data[127:0]``, ``pt_last``
     - in, out, in, in
     - inner plaintext of the accepted record jobs, in job order, 16 bytes a beat, byte 0 in bits 127:120; the last beat of a record is padded with zeros and has ``pt_last`` set
   * - ``out_valid``, ``out_ready``, ``out_data[127:0]``, ``out_bytes[4:0]``, ``out_last``
     - out, in, out, out, out
     - the sealed TLS record of each job, in job order, as a byte stream: ``out_bytes`` (1 to 16) bytes from bit 127 down; ``out_last`` on the record's last beat
   * - ``busy``
     - out
     - a job is inside the core

For a prep job the core emits one beat of 16 bytes holding H, with
``out_last`` set. A record's stream is the 5-byte header, the ciphertext
and the 16-byte tag. Beats may carry fewer than 16 bytes anywhere.

The core gives its oldest record priority in every shared loop, so a
record is never sealed slower than it would be alone. While ``rst`` is high
``job_ready`` and ``pt_ready`` are low, and a reset of any length, one cycle
included, drops every job inside and leaves the core ready for a new job in
the first cycle after it. Rates are counted per 16 bytes of content. See "Engines" for
the rates each core must reach.

Engine slot
~~~~~~~~~~~

Each engine slot is placed in a fence of its own from its own run, so the
shell cannot move toward it, and its ports are registers on both sides of
the fence. Inside ``engine_slot`` every input goes straight into a
flip-flop and every output comes from one. In the shell, ``slot_boundary``
does the same for each slot, except that the job comes straight from the
key unit's job register, which holds a job for the cycle after its take
while ``slot_boundary`` delays the valid (an assertion checks the hold).
It turns the slot's credit handshakes into
the valid and ready pairs that the flow context, the SRAM unit and the
egress crossbar expect. The only path across a fence is thus a wire from
one flip-flop to another, which ``make slot-boundary`` checks on the
synthesized netlists.

.. list-table:: Engine slot ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``job_valid``, ``job``
     - in
     - a job, one cycle per job, sent only against a credit
   * - ``job_credit``
     - out
     - one-cycle pulse, the slot can take one more job
   * - ``rd_valid``, ``rd_addr[20:0]``, ``rd_be[7:0]``
     - out
     - SRAM double-word read request with the lanes that hold the record, one cycle per request
   * - ``rd_credit``
     - in
     - one-cycle pulse, a request has left the shell's queue for the SRAM unit
   * - ``rd_rsp_valid``, ``rd_rsp_data[63:0]``
     - in
     - read data in request order, no backpressure; the slot only asks for what it has room for
   * - ``eg_valid``, ``eg``
     - out
     - ``ering_wr_t`` egress ring write, one cycle per write
   * - ``eg_credit``
     - in
     - one-cycle pulse, a write has left the shell's queue into a ring
   * - ``res_valid``, ``res``
     - out
     - ``result_t``

Lane ``i`` of a double word (bits ``8i+7:8i``) is the byte at byte address
``8 * addr + i``, in SRAM reads and in egress ring writes alike.

A valid signal in either direction is a transfer, and the receiver must
take it. Neither side can see the other's ready in the same cycle, so the
sender counts credits instead.

.. list-table:: Credits across the slot boundary
   :header-rows: 1

   * - Transfer
     - Credits
     - Receiver
   * - job
     - 1
     - the slot's job register, ``job_in``
   * - read request
     - ``SLOT_RD_CREDITS`` (12)
     - a queue in ``slot_boundary``, 16 entries and a head register
   * - ring write
     - ``SLOT_EG_CREDITS`` (12)
     - a queue in ``slot_boundary``, 16 entries and a head register

A credit takes about eight cycles to come back (a register on each side
both ways, the queue and its head register), so twelve credits let a slot
issue a read or a write every cycle. The head register keeps the queue's
distributed RAM out of the SRAM arbiter and the crossbar, which decide on
flip-flops. The crossbar takes a write from one slot at most every other
cycle anyway.

The flow context hands jobs over with ``job_valid`` and ``job_ready``.
``slot_boundary`` raises ``job_ready`` when the slot's credit arrives and
lowers it when the job is taken, so a job is taken in the cycle it is
offered and reaches the slot two cycles later. The flow context starts a
dispatch only for an engine that is free, so in the device a job reaches
the slot about 20 cycles after the credit (the scheduler's pick, the
flow-state pipeline, the key unit and the boundary registers). A slot
must therefore ask for its next job before its core needs it.

An AES-GCM slot gives its credit while its core could take a job at once,
and also while its job register is free and the record that the core is
issuing is shorter than 256 bytes. The job then waits in the job register
until the core takes it. A 1-byte AES-256-GCM record keeps the core busy
for 30 cycles, so the 20-cycle loop is hidden. When the credit waited for
the core, every record paid the loop, 34.6 cycles a record against the
35.0 available, and the engines fell behind the links (run 15 in the run
record of the 1-byte rate runs). The early credit is limited to short
records because the flow context can claim an engine in the cycle after
it took that engine's last credit, from ready bits a cycle old. That job
waits in the key unit's job register, ahead of every other engine's job,
until the engine's next credit. Behind a short record that is at most 17
blocks, 255 cycles of AES-256. Behind a long record the wait is the same
as when the credit waited for the core.

A ChaCha20-Poly1305 slot moves each job on to a second register, where it
waits for the core, and gives the credit whenever its job register is
free. One job then waits for the core while the next is on its way. The
core takes no job while it injects the blocks of the one before (about 11
cycles of every 1-byte record). Its credit loop of about 22 cycles is a
little longer than the 20.8 cycles that the core needs for a 1-byte
record, so these slots would need a second credit to run at the core's
rate. In the device the dispatch path limits them first (see "Record
policy and the flush bound").

The slot sends a result only after the credits of all the chunk's writes
have come back, that is, after the crossbar has written the last one into
the link's ring. The result then passes the shell's result register, so
it reaches the link unit five or more cycles after its last write. A
prep job writes nothing, and its result goes out when H is ready.

SRAM request ports
~~~~~~~~~~~~~~~~~~

``sram_unit`` has three span-write ports (one per link), five read ports
(one per slot) and one key-area port (flow context, reads and writes). A
request is ``sram_req_t``. All ports feed one in-order queue to the
``io_clk`` controller, so a read that is accepted after a write to the same
address returns the written data. The flow context counts a span's bytes
as staged only after its link reports SPAN_END, which it sends after the
span's last write was accepted, so an engine can never read a byte before
it is written. Read data returns on each port in that port's request order.

Events and span grants
~~~~~~~~~~~~~~~~~~~~~~

Each link's parser sends ``event_t`` to the flow context. For SPAN_BEGIN the
flow context answers on the link's grant port with ``span_grant_t`` one or
more cycles later, and the parser sends no further event until it has its
grant. If ``ok`` is low the span's bytes are dropped. The flow context
answers every SPAN_BEGIN it has taken, even across a restart, and the parser
waits for that grant and discards it. There is no SPAN_END when ``ok`` is
low or when a restart cuts the span. An event or write that is offered is
held until it is taken.

A result must not reach the link unit before its chunk's last ring write
was accepted, so ``egress_xbar`` passes writes through without an output
register.

Egress reservation
~~~~~~~~~~~~~~~~~~

Each link unit shows ``eg_alloc[13:0]`` (the ring offset of the next chunk),
``eg_free[14:0]`` (bytes that may still be reserved) and ``eg_unsent[14:0]``
(bytes of completed chunks not yet sent for the first time). The
scheduler reserves a chunk with ``resv_valid`` and ``resv_bytes[12:0]``
(``length + 26``). ``eg_alloc`` and ``eg_free`` move in the next cycle, and
the scheduler reserves at most once per link per cycle. The link sends
chunks in reservation order and waits for the oldest one to complete.

Register file
~~~~~~~~~~~~~

``reg_file`` (inside ``flow_ctrl``) holds the QSPI slave and every register
of the interface's register map except the per-flow ones, which it reads
from the flow context.

.. list-table:: Register file ports (core_clk unless stated)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``qspi_sclk``, ``qspi_cs_n``, ``qspi_io_i[3:0]``, ``qspi_io_o[3:0]``, ``qspi_io_oe``
     - in, in, in, out, out
     - QSPI pins, ``qspi_sclk`` domain
   * - ``irq_n``
     - out
     - IRQ_N pin, registered
   * - ``t_flush``, ``e_max``, ``cut_low``, ``ack_interval``, ``retx_timeout`` (16 bits each)
     - out
     - settings
   * - ``soft_reset[4:0]``
     - out
     - RESET_CTRL pulses: bit 0 core, bit 1 io, bits 4:2 receive domain of link 0 to 2
   * - ``inst_valid``, ``inst_ready``, ``inst``
     - out, in, out
     - ``install_t``, sent when INSTALL is written
   * - ``inst_done``, ``inst_code``
     - in, in
     - one-cycle pulse and ``install_code_e`` when the install has landed or been refused
   * - ``frd_valid``, ``frd_flow``, ``frd_index[1:0]``
     - out
     - per-flow register read: index 0 FLOW_STATUS, 1 FLOW_RECORDS, 2 FLOW_BYTES, 3 FLOW_LATE
   * - ``frd_done``, ``frd_data[31:0]``
     - in
     - answer, at most 8 cycles after ``frd_valid``
   * - ``reset_seen[1:0]``, ``parity_error``, ``link_down[2:0]``
     - in
     - STATUS sources; LOSSES counts rising edges of ``link_down``
   * - ``cnt_rx_frames``, ``cnt_rx_drops``, ``cnt_tx_frames``, ``cnt_tx_gobacks``, ``cnt_late``, ``cnt_halts`` (3 x 32 bits each), ``link_status`` (3 x 8 bits)
     - in
     - link counters and LINK_STATUS

``frd_valid`` is held for one cycle. A QSPI read has 8 dummy clocks, 160 ns
at 50 MHz, to fetch its first word, so the flow context answers within 8
``core_clk`` cycles and the slave's crossing takes the rest.

Flow-state pipeline
~~~~~~~~~~~~~~~~~~~

Every per-flow table is updated by one read-modify-write pipeline in
``flow_ctrl``: a read stage presents the flow number to the EBR tables, a
modify stage gets the row and computes the new one, and a write stage
writes it back. One request enters per cycle. The sources are, in fixed
priority: link release, result (prep results included), span end, span
begin, window, key switch, limit, resume, key unit (install, switch commit,
prep, ChaCha key ready), dispatch. A dispatch that has waited 8 cycles for
its grant goes ahead of the link events and the key unit, which both wait
for their grant anyway. Without that, the events of a few flows with 1-byte
spans kept every place in the holding queue taken for about a hundred
cycles while an engine idled. The flow-pipeline model takes the same
order and patience, and with the dispatch last it fails because events
then pass a dispatch that has waited 8 cycles. A link-release walk, which
takes one flow a cycle, lets a waiting result in after each step, so
results are never held back long enough to overflow their queue. A per-flow register
read bypasses the queue and writes nothing. It answers in 8 cycles and may
see a row one update old. During the clear after a ``core_clk`` reset it
answers zero for a row that the clear has not yet written. A request for a flow that is in the modify or
write stage stalls at the read stage until that write is done. There is no
bypass, so a row is never read while a newer value is in flight.

Results have no ready, and several engines can finish in one cycle, so the
pipeline takes them from a queue per engine slot. A queue must hold one
result more than its slot holds jobs, because a job that was claimed
before a stall still reaches the slot once the slot has room, and its
result joins the ones that wait. Each queue has 16 entries, against the
ten jobs of a ChaCha20-Poly1305 slot and the one on its way, so no stall
of the pipeline can overflow it. The flow-pipeline model showed the rule
with a single queue of two entries for its two engines of one job each. A
link release waited at the read stage behind its flow's dispatch, one
engine finished, took the job that the dispatch had claimed and finished
again, and the other engine finished too (case
``model_release_stalls_results``). A
result's epoch is compared with the link's once, when it enters the modify
stage, and so is the epoch of a link event, which is the epoch in which its
message was read. An event of an ended epoch changes nothing. A row takes
the epoch of its RESUME's message, and it counts as running only while
that is its link's current epoch, so a dispatch of a row whose link has
restarted is refused even before the release walk reaches the row, and an
install to it answers as for an idle flow. The events of a link wait while
its release is pending or under way. A job takes the epoch stored in its
flow's row, not the link's current one. These rules come from the
flow-pipeline model (see "Protocol models") and are laid out in the flow
context's "Restarts and epochs".

SRAM word and ring layout
-------------------------

The two SRAMs are 2M x 36 each. Each 36-bit word holds four bytes and the
odd parity bit of each byte: ``DQ[8i+7:8i]`` is byte ``i``, ``DQ[32+i]``
its parity. Both SRAMs see the same address in every access, so the pair
forms one memory of 2M double words (16 MiB). Byte ``b`` lives in double
word ``b >> 3``, lane ``b & 7``; lanes 0 to 3 are in the left SRAM and
lanes 4 to 7 in the right. A write only enables the byte lanes it carries.
A read checks parity only on the lanes it enables, and every read port
enables only lanes that were written since power-up, because the parts
power up with random contents and parity (SRAM unit, "Ports and order").

.. list-table:: SRAM map
   :header-rows: 1

   * - Byte address
     - Contents
   * - ``16384 * f`` to ``16384 * f + 16383``
     - ingress ring of flow ``f`` (0 to 959)
   * - 0xF00000 + ``64 * f``
     - pending key entry of flow ``f``

.. list-table:: Pending key entry
   :header-rows: 1

   * - Bytes
     - Contents
   * - 0 to 31
     - key
   * - 32 to 43
     - static IV
   * - 44
     - bits 1:0 suite, bit 4 generation, bit 7 valid
   * - 45 to 47
     - zero
   * - 48 to 63
     - not written

A flow's ring offset for stream byte ``n`` of the flow is ``n mod 16384``,
counted from the flow's last RESUME.

Rates and sizes
---------------

A link carries 125 MB/s each way. A frame costs 38 bytes of Ethernet
overhead (preamble and SFD 8, header 14, FCS 4, gap 12) and the 16-byte link
header, so a full frame moves 1,484 stream bytes in 1,538 byte times, and
the stream runs at 120.6 MB/s. A chunk is the record's content plus 26
bytes (chunk header 4, record header 5, content type 1, tag 16).

The engine pool is sized for the worst mix the links can carry, which is
every record holding one byte. Such a chunk is 27 stream bytes, or 28.0 byte
times on the wire, so one link carries 4.47 M records/s and three carry
13.4 M/s. Large records need fewer records and more blocks. The binding
cases are these.

.. list-table:: Engine work at line rate on three links
   :header-rows: 1

   * - SKU and mix
     - Engines
     - Work per record
     - Per engine
     - Cycles available at 156.25 MHz
     - Cycles needed
   * - B, all ChaCha20-Poly1305, 1-byte records
     - 2
     - 2 ChaCha blocks, 3 Poly1305 blocks
     - 6.7 M records/s
     - 23.3 per record, 7.8 per Poly1305 block
     - 20 (one block per 10 cycles)
   * - B, all AES-256-GCM, 1-byte records
     - 3
     - 2 AES blocks (J0, data), 3 GHASH blocks
     - 4.47 M records/s
     - 35.0 per record, 11.7 per GHASH block
     - 28 (two blocks of 14 rounds, two cycles a round, two blocks interleaved)
   * - B, all ChaCha20-Poly1305, 4,096-byte records
     - 2
     - 180 MB/s of plaintext
     - 11.3 M Poly1305 blocks/s
     - 13.8 per Poly1305 block
     - set by the Poly1305 loop
   * - B, all AES-256-GCM, 4,096-byte records
     - 3
     - 120 MB/s of plaintext
     - 7.5 M AES blocks/s
     - 20.8 per block
     - 14
   * - A, all AES-256-GCM, 1-byte records
     - 5
     - as above
     - 2.68 M records/s
     - 58.3 per record
     - 28

The authentication loops bind on small records. A 1-byte record needs three
GHASH or Poly1305 blocks (header, ciphertext, lengths) in series, so one
record alone cannot keep a loop busy. Each engine therefore holds several
records and serves their blocks oldest first. The GHASH key H = AES_K(0) is
computed once per key by a prep job and kept with the key, because a
second AES block per record would cost 28 more cycles in SKU B.

Every plaintext byte crosses the SRAMs twice, once written and once read.
Three links deliver at most 360 MB/s of content in 4,096-byte records (a
4,122-byte chunk carries 4,096 bytes, at 120.6 MB/s of stream per link), so
the pair carries 720 MB/s, or 90 M double-word accesses/s of the 125 M that
``io_clk`` offers (72 %). Spans and records that do not start on a double
word cost one access more each. With 64-byte spans and 4,096-byte records
that adds about 3 M accesses/s. Striping every double word across both
SRAMs keeps the two parts equally busy whatever the flow mix.

Each flow owns a 16 KiB ring, so the 16 MiB of SRAM holds rings for up to
960 flows below the pending-key area. That covers 512 flows now and 560
after the first release without a pin change.

Record policy and the flush bound
---------------------------------

A flow has a **full record** when its staged bytes before the next boundary
reach ``record_max = min(limit - 1, 4096)`` and its window covers that
record plus 22 bytes. A span's bytes **arrive** when our framing commits
the frame that holds its last byte, about 83 ns after that frame's end at
the pins. A byte that lies inside the window is **due** ``T_FLUSH`` after
the later of its arrival and the window update that covered it. A due
flow sends a partial record of all that fits its window and record
limit. Records are also cut at every boundary (a change of
content type or a KEY_SWITCH). Each link has a lane per engine class, and a
lane may have a full record and two due records in flight at once. Due
records go ahead of full ones, earliest due first. Full records are served
byte-fairly among the flows of a class, so a heavy flow cannot starve the
others. A link's due order keeps an entry for each segment of staged bytes
between boundaries, in the order the segments arrived. While the engines
of a class are saturated, its full records wait as long as one of its due
heads is due, so the class seals the segments of every link oldest first
(see "Scheduler" in the flow context section). The 4,096-byte
cap keeps three chunks of 4,122 bytes inside a 16 KiB egress ring, which
covers the acknowledgement loop.

The scheduler keeps every engine busy that has work. A record is eligible
when it is full or due, its window and key are ready and its chunk fits
``eg_free`` of its link. While an engine of a class can take a job and a
record of that class is eligible, some engine of that class must take a job
within 128 ``core_clk`` cycles. The bound is the dispatch path of the flow
context. A row write reaches the full pick in 20 cycles (stages 9 to 12,
the pick's 15 and a cycle for the class), the record's lane may have a full
dispatch before stage 6 (14) and its link may settle behind the other
lane's dispatch (7). The dispatch waits at most 8 cycles for its grant
behind link events and the key unit, and then goes ahead of them. It enters
the holding queue in 2, waits up to 16 there (three requests ahead and a
head that waits 13 for its row), passes stages 0 to 5 in 6 and spends up to
31 in the key unit, which reads the key rows of one job at a time in 6
cycles with up to four jobs ahead. That is 104 cycles, and the rest of the
128 covers results granted ahead of the dispatch. A due head does not wait
for the bitmap but may wait for a due dispatch of its lane (20), which
gives 91 with its cycle of readiness. With a few flows of 1-byte spans,
each request in the holding queue waits for its own flow's last one, and
the queue can hold a dispatch for 3 x 14 cycles instead of 16. The suite
that builds that case (``span_pairs``) stays at 64 cycles, so the bound is
an estimate rather than a proof. A saturated class holds its full records
back only while one of its due heads is due, which is an eligible record
of the class itself, and the hold ends soon after the class's last
refused dispatch ("Scheduler" in the flow context section). A link release
walk goes ahead of every dispatch, so the bound does not run during a walk
(up to ``2 x FLOWS`` cycles after a link goes down) or a reset.

The flush is work-conserving. When a link's completed but unsent bytes
(``eg_unsent``) fall below ``CUT_LOW`` (3,072 bytes), the scheduler cuts
the open-window flow whose bytes have waited longest at once, so the
transmitter never idles for ``T_FLUSH`` while the pacing loop refills. Such
a cut takes at most 1,024 bytes. A whole 4,095-byte record seals for 23.1
µs on AES-256, longer than a link short of unsent bytes can keep sending,
while 1,024 bytes seal in 5.7 µs (5.4 µs on ChaCha20-Poly1305) and take 8.7
µs on the wire. The flow stays due, so its next records follow at once and
seal beside the first on the other engines of the class, unless the class
is saturated and the flow waits for its next turn. For example, a
3,660-byte span of ``rate_fairness``'s heavy flow that arrived with 1,131
bytes unsent was cut whole and left the transmitter idle for 9 µs, and link
0 kept 97.7 % of the stream. Cut at 1,024 bytes it keeps 99.8 % (run 23 in
the run record of the 1-byte rate runs). The extra records cost a class
that is nearly full. Two ChaCha20-Poly1305 engines carry three links of
full records at 95 % of their rate, and ``rate_chacha_full`` on SKU B keeps
98.2 % on one link instead of 99.4 %, and 97.4 % on seed 2 (run 27 of
that record), which misses the rate. This is a known issue.

Ingress is paced by the link window. A link's **backlog** is the stream
that its running flows could send now, plus ``eg_unsent``. A flow's share
is its sealable bytes plus the 26 chunk bytes of every record that they
will become. Sealable bytes fit the flow's window after the 22-byte
overhead of a record and lie before any KEY_SWITCH that still waits for its
key. Bytes behind a closed window, behind such a switch, or of a halted or
idle flow are not counted, so they can never hold the link's window shut
while the message that would release them waits in the same stream. While
the backlog exceeds ``E_MAX`` (8 KiB) the link's advertised window edge
stops advancing.

The records are counted, not the flows, because short records make the
overhead the larger part of the stream. A flow whose spans change content
type every time holds up to nine 1-byte records (eight boundaries), which
is 9 + 9 x 26 = 243 bytes of stream. Counted as its 9 bytes plus one
overhead, it would look like 36, and the 170 flows of a link would show
6.1 KB of backlog for 41.3 KB of stream. The share counts one record per
segment between the boundaries inside the sealable bytes, plus the records
that ``record_max`` cuts, taken as ``(sealable - 1) >> ceil(log2
record_max)`` with a shift of at least 6. Rounding ``record_max`` up to a
power of two can miss up to half of those cuts. The worst case is
``record_max`` = 65, where the stream is 1.40 bytes per sealable byte and
the count gives 1.20, so the real backlog can be up to 17 % over ``E_MAX``.
Such records are at most 64 bytes, so their seal time is negligible.

Everything ahead of a new byte is then sent within ``E_MAX`` divided by the
stream rate, 8,192 / 120.6 MB/s = 67.9 µs. A byte is sealed within the larger
of ``T_FLUSH`` (25 µs) and that drain time, plus the seal time of the largest
partial record, 4,095 bytes on AES-256 at 14 cycles a block (23.1 µs). That
gives 91 µs, inside the 100 µs bound. With ``record_max`` = 65 the drain
takes at most 1.17 x 67.9 = 79.3 µs, and the seal well under 1 µs.

This holds only when the window that the processor already has brings
little more. ``withhold`` stops the link's edge, but whatever the window
already allows can still arrive, and a SPAN of ``L`` bytes costs ``L + 6``
bytes of our ingress and becomes at least ``L + 26`` bytes of stream. A
fixed window of 8,190 bytes is worth 8.2 KB of stream with 4,096-byte spans
but 1,170 spans and 31.6 KB of stream (262 µs) with 1-byte spans, and the
1-byte rate runs missed the bound by that much (runs 1 to 8 in the run
record of the 1-byte rate runs). The link unit therefore sizes its window
by the stream that recent messages became ("Window" in the link unit
section). Large spans get 7,680 bytes, which covers the pacing loop below,
and 1-byte spans 1,536 bytes, or 1,024 bytes while the backlog is withheld
or the parser lags.

With short spans the window brings far more stream than it costs, so the
drain at the link's rate no longer bounds the wait, and the bound comes
from sealing instead. A byte is sealed once its class has sealed every
older record of every link, because the class seals segments in the order
they arrived (below) and a link's 16 KiB egress ring holds its whole
backlog, so sealing never waits for sending. When a link's backlog
reaches ``E_MAX``, the window already granted brings at most 1,536 bytes
more, which is 219 spans and 5.9 KB of stream with 1-byte spans. They take
at least 12.3 µs to arrive, in which the link sends 1.5 KB, so at most
8,192 + 5,913 - 1,483 = 12.6 KB of stream, 467 records, lies ahead of a
new byte on each link. The two ChaCha20-Poly1305 engines of SKU B seal
15.0 M such records a second, so the records of three such links take 3 x
467 / 15.0 M = 93.4 µs. The byte's own dispatch and seal add about 1 µs,
which gives 94.4 µs, inside the bound. The three AES-256-GCM engines of
SKU B seal 15.6 M a second (89.8 µs), and SKU A has five. Spans of 2 to 16
bytes bring less stream per window byte, and their bound is lower. A
restart opens a window of 3,072 bytes before the link has seen spans, 439
one-byte spans a link, but then nothing is staged yet, and 3 x 439
records take 87.8 µs. In the runs of commit 0691f86 the 1-byte runs of
seed 1 wait at most 42.0 µs on SKU A and 74.1 µs on SKU B
(``rate_chacha_1``), and ``rate_chacha_1_spread``, 64 flows a link whose
spans change content type about three times in four, at most 80.2 µs over
seeds 1 to 144 (the testbench document's "Last run" and the run record of
that suite).

The class seals in arrival order because a link's due order keeps an
entry for every segment of staged bytes between two boundaries, so a flow
with several segments staged has each of them at its own place among the
other flows' segments. One entry a flow, sent to the back after each
record, would serve by flow instead, and a byte would wait a turn of all
the link's due flows for every record of its own flow ahead of it, while
newer bytes of other flows went first.

ChaCha20-Poly1305 on SKU B is the tight case. Its two engines take a
record every 20.8 cycles each, the core's own rate, which is 15.0 M
records/s against the 13.4 M that three links carry, so the class is
saturated whenever a burst of spans has built a backlog, and more than
half of its dispatches then find both engines claimed. A saturated class
therefore holds back its full picks while one of its due heads is due, so
its records go in the order of the due entries, and the round robin of
full records, whose refused turns are lost, does not reorder them. Each
link has two due orders, so two of its oldest segments are in the
pipeline at once, which is what lets the due orders alone carry the
link's records. A smaller ``E_MAX`` for SKU B is no remedy, because a
backlog that lasts less than the pacing loop below costs line rate
whenever the engines keep up (run 18 of that record).

The bound needs a precondition. When the processor opens windows on more
staged data than ``E_MAX``, no design can send it all within the bound.
Bytes released by a window update beyond ``E_MAX`` therefore rank behind all
other due bytes, so no other byte waits for that excess, and a per-link and
per-flow counter records every byte sealed more than 100 µs after it
arrived. The counters count from arrival, so bytes that waited behind a
closed window count as well.

We rank the excess per flow. A WINDOW that finds more staged bytes in its
flow than the link's slack (``E_MAX`` less its backlog and ``eg_unsent``)
defers the flow. A deferred flow's full records stay out of the due order,
so no due byte queues behind them there. They are still served by the round
robin of full records, which keeps the link busy when nothing is due. Once
the flow has no full record left it joins the due order like any other, and
its last dispatch clears the deferral. A due byte of another flow then waits
for its due time, for room for its own chunk in the egress ring (a due chunk
does not wait for the room of a refused full one), and in its engine behind
the records that share it. The 16 KiB ring holds at most three chunks of
4,122 bytes, and the engines of a class are chosen in rotation, so that is
one 4,096-byte AES-256 record (23.1 µs) with three AES-GCM engines, or two
ChaCha20-Poly1305 records (2 x 21.4 µs at 13.08 cycles a block) with two.
An AES-GCM job may also wait in its slot behind a record shorter than 256
bytes (see "Engine slot"), which adds at most 1.6 µs.

For example, four flows with 16,384 bytes staged on one link get their
windows opened at once, and a 1-byte span of another flow follows 3 µs
later. All four flows are deferred, and the byte is sealed 1.1 µs (SKU A)
and 22.8 µs (SKU B) after it arrives, while every staged byte of the four
flows counts late (run 6 in the run record of the 1-byte rate runs).

The pacing loop must refill the backlog before the link drains. It is the
rest of our frame in progress (12.3 µs), the frame that carries the new
window (12.3 µs), the processor's reaction time r, its first span frame
(12.3 µs) and the seal of that frame's bytes (1,484 bytes, 8.4 µs on
AES-256), 45.3 µs plus r. 8 KiB of backlog lasts 67.9 µs, so the link stays
busy while r is below 22 µs. r is an assumed figure (see "I/O timing").
When the backlog is low the link window covers the loop instead. Its
7,680 bytes for large spans last 63.7 µs at the stream rate, enough while
r is below 18 µs.

``T_FLUSH``, ``E_MAX`` and ``CUT_LOW`` are registers with these defaults.

Block RAM
---------

.. list-table:: EBR by unit, at 512 flows from the linked netlists of commit 3da0c7e, at 560 flows from synthesis of commit 6cfee6c and of the flow context alone
   :header-rows: 1

   * - Unit
     - 512 flows
     - 560 flows
   * - flow context (flow table, key table, due order, switch queue)
     - 39
     - 62
   * - link unit (stream buffer 4, egress ring 8, completion table 1), three
     - 39
     - 39
   * - AES-GCM slot (S-boxes and queues), each
     - 10
     - 10
   * - ChaCha20-Poly1305 slot, each
     - 12
     - 12
   * - SKU A total
     - 128 of 208
     - 151
   * - SKU B total
     - 132 of 208
     - 155

The flow table's 602-bit row is kept as a 318-bit head and a 284-bit
tail, each written whole, so above 512 flows they need 1,024-deep blocks,
which give 18 bits a port, and the two double from 17 to 34 EBR, beside
one for the summary table. The active key table (three rows a flow) takes
14 EBR as three tables at 512 flows and 20 as one table at 560. The due
order takes 6 EBR at both sizes, two 256-deep FIFOs a link at 512 flows
and two 512-deep ones at 560. The flow
context section below has the per-table arithmetic. The 560-flow figures are from out-of-context
builds of the flow context; the whole device has not been built at 560.

Clocks
------

A 25 MHz oscillator on the GPLL input pin A6 drives one EHXPLLL with a 625
MHz VCO (CLKI_DIV 4, CLKFB_DIV 25, feedback from CLKOP).

.. list-table:: Clock plan
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``core_clk``
     - 156.25 MHz
     - CLKOP, VCO / 4
     - framing, parser, flow context, scheduler, engines, egress rings
   * - ``io_clk``
     - 125 MHz
     - CLKOS, VCO / 5
     - MAC transmit of all links, SRAM controller and I/O registers
   * - ``io_clk_90``
     - 125 MHz, 90 degrees
     - CLKOS2, VCO / 5
     - RGMII TXC of all links
   * - ``sram_cap_clk``
     - 125 MHz, phase from the SRAM budget
     - CLKOS3, VCO / 5
     - SRAM read capture
   * - ``rx_clk[0..2]``
     - 125 MHz ±100 ppm, may stop
     - RGMII_RXC of each link, primary clock pins
     - MAC receive of that link, lost-clock toggle
   * - ``qspi_sclk``
     - up to 50 MHz, stops between transfers
     - QSPI_SCLK, primary clock pin
     - QSPI shift and decode

A unit on ``core_clk`` is closed out of context at 208 MHz and one on
``io_clk`` or a receive clock at 167 MHz, a third above the real clock,
because a full device takes that much back in routing.

Resets
------

Reset requests come from RESET_N, from PLL lock and from RESET_CTRL. A
RESET_CTRL request is stretched to 1 µs in the oscillator domain. RESET_N
low and a loss of PLL lock reset every domain for as long as they last, and
their request ends two oscillator edges after they do, so a RESET_N pulse
of 40 ns resets everything in the table below. Every request is asserted
at once in every domain it reaches and released two edges of that domain's
clock later. After RESET_N rises, ``core_clk`` therefore leaves reset 46 to
93 ns later and ``io_clk`` 48 to 96 ns later, whatever the pulse length.
The links then stay down for the 10 µs that the lost-clock monitors take
to see their clocks run, as after a core reset.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Domain
     - Cause
     - Effect
   * - all
     - RESET_N low, PLL out of lock
     - everything below at once
   * - ``core_clk``
     - RESET_CTRL bit 0
     - flow state, keys, scheduler, engines and registers are cleared; all three links count as lost and restart with a new epoch; STATUS bit 0 and IRQ_N (IRQ_ENABLE resets to 0x3). A register write during the reset is ignored, and what a read returns is free.
   * - ``io_clk``
     - RESET_CTRL bit 1
     - SRAM controller, transmitters and every core–io crossing (both sides) are reset, and so are the engine slots, whose reads would otherwise never return; the key unit's SRAM reads are sent again after the reset, and so is a prep job that a slot had taken; all three links count as lost; STATUS bit 1 and IRQ_N; SRAM contents stay but every flow is idle
   * - ``rx_clk[i]``
     - RESET_CTRL bit 4 + i, or a lost receive clock
     - link i counts as lost: its receive FIFO is reset on both sides, its flows go idle and release their rings, its egress ring is emptied and its epoch moves on; no other link, flow, engine or SRAM port sees it
   * - ``qspi_sclk``
     - CS_N high
     - the slave's shift state restarts; a transaction cut short has no effect

No port accepts a transfer while the logic behind it is in reset. Every
ready output is low during its unit's reset, and every asynchronous FIFO
and handshake pair is reset on both sides together. A reset asserts as
soon as its request does, at an edge of the oscillator, so a ready that
comes from a flip-flop sampling the reset stays high for the rest of the
cycle in which the reset arrives. The SRAM unit, whose key port serves a
unit that an ``io_clk`` reset does not reach, therefore sets its core-side
reset flip-flop asynchronously. Each slot boundary does the same for its
job port alone, because the key unit that offers the jobs is not reset
with ``io_clk`` either. The set can come anywhere in a ``core_clk`` cycle,
and the ready it closes can then reach the key unit's flip-flops and the
port's own on different sides of the next edge. That window is not
bounded. Asserting the pool reset in step with ``core_clk`` instead broke
the SRAM unit's crossings, whose two sides then entered reset a few cycles
apart ("Reset registers per region", section "The pool reset asserted in
step with core_clk: tried, not kept"). The other ports
of the link units, the slot boundaries and the egress crossbar follow a
reset copy and can still take a transfer in the first cycle of a reset,
but the logic on both sides of each of them is then reset too, or its
link counts as lost, so what they take is dropped with the rest. What
each reset does at its ports is in the SRAM unit's "Crossings and reset".

A job that a slot has already taken is lost when the slots are reset. A
record job goes with its link, whose loss releases the flow's ring bytes
and empties the egress ring that its chunk was reserved in. A prep job
would leave its install waiting for good, so the key unit watches its own
copy of ``xrst_core`` and asks again, once the reset has ended, for a prep
that a slot took before it. The second prep carries the next install tag,
and a result of the first that still waits in its queue is dropped like H
of an earlier install (see "Boundaries and keys" of the flow context). The
flow context's arrival queues are emptied as the reset ends, so no later
result takes the arrival time of a lost job.

The synchronizers in ``clock_reset`` make one reset per domain. The link
units, the engine slots and the egress crossbar take registered copies of
them (``reset_copy``, whose flip-flops synthesis never merges and which
come out of configuration asserted), one for each region and for each side
of a crossing, so a reset net stays inside the region it resets and the
placer can put each copy beside its loads.

.. list-table:: Reset registers
   :header-rows: 1

   * - Register
     - Clock
     - Copy of
     - Resets
   * - ``u_core_rst`` in each link unit, 3 copies
     - ``core_clk``
     - ``core_rst``
     - framing, parser, egress bookkeeping
   * - ``u_rxq_rst`` in each link unit
     - ``core_clk``
     - ``link_down[i]``
     - read side of the receive FIFO, skid buffer
   * - ``u_txq_core_rst`` in each link unit
     - ``core_clk``
     - ``xrst_core``
     - write side of the descriptor FIFO, started count, snapshot request
   * - ``u_txq_io_rst`` in each link unit
     - ``io_clk``
     - ``xrst_io``
     - read side of the descriptor FIFO
   * - ``u_tx_mac_rst`` in each link unit
     - ``io_clk``
     - ``io_rst`` or ``xrst_io``
     - transmit MAC, snapshot acknowledge
   * - ``u_pool_rst`` in ``tlsr_top``, 12 copies
     - ``core_clk``
     - ``xrst_core``
     - each engine slot, the port registers of each slot, the egress crossbar, and the flow context's ``slots_rst`` (the key unit's prep retry and the arrival queues)
   * - ``u_rst`` in each engine slot, 3 copies
     - ``core_clk``
     - the slot's ``rst``
     - cipher core, fetch side, chunk writer
   * - ``u_rst`` in the flow context, 3 copies
     - ``core_clk``
     - ``core_rst``
     - update pipeline and queues, key unit, scheduler
   * - ``core_side_rst`` in the SRAM unit, set at once by its source
     - ``core_clk``
     - ``xrst_core``
     - port arbiter, core sides of both SRAM queues, response routing
   * - ``job_hold`` in each slot boundary, set at once by its source
     - ``core_clk``
     - ``xrst_core``
     - ``job_ready`` only
   * - ``u_keep_rst`` in the SRAM unit
     - ``core_clk``
     - ``core_rst``
     - log of the key reads kept for an ``io_clk`` reset

A copy follows its source one cycle of its own clock later. A RESET_CTRL
request lasts 1 µs, and after a RESET_N pulse of any length every domain
is still in reset for 40 ns and one cycle of its own clock after the pin
rises, at least six cycles of ``io_clk`` and seven of ``core_clk``. Both
sides of every crossing are therefore still in reset together, and a copy
in the domain of its source needs no further synchronizer. The SRAM
controller and the register file use the domain resets directly. The
lost-clock monitors' counters take a copy of ``core_rst`` each
(``u_monitor_rst``), while their ``link_down`` flags keep ``core_rst``, so
a link is down from the first cycle of a core reset. The register file keeps ``core_rst`` because it must see the
clock unit's end-of-reset pulse, which sets the reset status bit, in the
cycle that the pulse is high.

In these units only control state is reset: state machines, valid flags,
counters, pointers and credits. Registers that hold data behind a valid
flag or a handshake have no reset, so no reset reaches their enables. Examples are
the slot's job register and port registers, the transmit MAC's frame
fields, ring address, byte stages and CRC (which restarts whenever no frame
byte is staged), and the receive-state snapshot that goes to the
transmitter.

A slot is two registers behind ``xrst_core``: its port registers in the
shell take ``u_pool_rst``, and the slot registers that once more inside its
fence. So in the first two cycles of a reset the slot still sends what its
state before the reset asked for, and ``slot_boundary`` drops everything
the slot sends in those cycles. It lowers ``job_ready`` as soon as
``xrst_core`` rises. When the reset ends, the slot stays in reset one cycle longer than
its port registers, and a job offered then waits for the slot's first
credit, as it would for a busy slot.

A monitor on ``core_clk`` declares a link lost when its receive clock has
not toggled for 2 µs (313 cycles). The toggle flop in the receive domain has
no reset, so the monitor sees the clock return while that domain is held
in reset. The link comes back when the clock has run without a gap of 16
cycles for 10 µs. A frame that a receive clock stop shorter than the loss
time interrupts may be taken or dropped.

RESET_CTRL requests cross to the oscillator domain as one toggle per bit
(``soft_toggle``), because bit 0 resets the domain that raised it. The
toggles have no reset and come out of configuration at zero. A toggle takes
the register file's request bit only while ``core_rst`` is low. The
register file clears its request bits at the first ``core_clk`` edge of
its reset, so before then they are unknown in a four-state simulation,
and a toggle that took one would stay unknown. ``link_down`` would then
become unknown as soon as a receive clock is found steady, and the
framing, parser, transmitter and SRAM ports of that link would follow. A
request bit that is set in the cycle in which a core reset arrives is
dropped, like the rest of the register file. The other flip-flops of
``clock_reset`` without a reset are the synchronizer stages,
``soft_toggle_seen``, ``req_osc``, and each monitor's receive toggle
(zero from configuration) and ``toggle_seen``. Each of them takes data
that is known within three edges of its clock after power-up, long before
``core_rst`` ends.

Clock-domain crossings
----------------------

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - What
     - Synchronizer
     - Reset
   * - ``rx_clk[i]``
     - ``core_clk``
     - received frames of link i
     - async FIFO, Gray pointers, two flops
     - ``rx_rst[i]`` and a copy of ``link_down[i]``
   * - ``rx_clk[i]``
     - ``core_clk``
     - lost-clock toggle
     - two flops
     - none
   * - ``core_clk``
     - ``io_clk``
     - frame descriptors to each transmitter (2 x 48 bits)
     - async FIFO, Gray pointers, two flops
     - copies of ``xrst_core`` and ``xrst_io``
   * - ``io_clk``
     - ``core_clk``
     - frames started by each transmitter
     - 3-bit Gray count, two flops
     - copies of ``xrst_core`` and ``xrst_io``
   * - ``core_clk``
     - ``io_clk``
     - our epoch and the ack, window and echo fields of each link header
     - request and acknowledge handshake, data held stable
     - copies of ``xrst_core`` and ``xrst_io``
   * - ``core_clk``
     - ``io_clk``
     - egress ring bytes read by the transmitter
     - none: the ring's two ports run on their own clocks, and a descriptor crosses only after its bytes are written
     - not applicable
   * - ``core_clk``
     - ``io_clk``
     - SRAM requests
     - async FIFO, Gray pointers
     - ``core_side_rst`` (set by ``xrst_core``) and ``xrst_io``
   * - ``io_clk``
     - ``core_clk``
     - SRAM read data, parity errors
     - async FIFO, Gray pointers
     - ``core_side_rst`` (set by ``xrst_core``) and ``xrst_io``
   * - ``io_clk``
     - ``sram_cap_clk``
     - write data and output enables into the DQ cells, whose IOLOGIC has one clock
     - none: both come from the PLL with a fixed phase, so the path is timed
     - none
   * - ``sram_cap_clk``
     - ``io_clk``
     - captured read data
     - none: ``rd_hold`` on the falling edge of ``sram_cap_clk``, then a path of one whole ``io_clk`` cycle
     - none
   * - ``qspi_sclk``
     - ``core_clk``
     - register requests and read data
     - toggle handshake, data held stable
     - ``core_rst``, CS_N
   * - ``core_clk``
     - oscillator
     - RESET_CTRL requests
     - toggle, two flops
     - none
   * - oscillator
     - every domain
     - reset requests
     - asynchronous assert, two-flop release
     - not applicable

Every crossing arc is listed after routing by the post-route script in
``crossings.tsv``. The check reads it and fails on a crossing that passes
through logic or whose routed delay exceeds the smaller of the two clock
periods, which bounds the skew between bits of a Gray pointer.

nextpnr reports setup alone. Hold is checked from the SDF that it writes:
``make hold-check`` takes the earliest arrival at every data pin from the
minimum delays and compares it with the pin's hold time, for the paths
that start and end on one clock, once for each clock with paths of its
own. The SDF gives the global clock network no delay, so the clocks are
ideal in this check. ``io_clk_90`` clocks only the three transmit clock
output registers, which have no path that starts on the same clock, so it
is left out. The routed runs of d2e12d1 and 377b2cb have no hold failure,
with 0.263 ns on core_clk the least margin ("First full-device place and
route, both SKUs").

Floorplan
---------

The device has EBR rows at 22, 46, 70 and 82 and DSP rows at 10, 34 and 58,
each row with 52 EBR or 52 MULT18. The MULT18 come in 13 groups of four at
columns 4, 13 and on in steps of nine. The plan budgets 40 MULT18 for a
ChaCha20-Poly1305 engine, five groups in each of two DSP rows, so the slots
cannot all be alike. The engine as built uses 16 (see the ChaCha20-Poly1305
section), and a slot 3 or 4 fence holds 50 to 54.

.. list-table:: Engine slots and shell region (nextpnr columns x, rows y)
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Holds
   * - slot 0, 1, 2
     - 0–41, 42–83, 84–125
     - 59–85, without row 82
     - AES-GCM engines in both SKUs, with the EBR of row 70
   * - slot 3, 4
     - 0–62, 63–125
     - 30–58
     - ChaCha20-Poly1305 in SKU B, AES-GCM in SKU A; DSP rows 34 and 58 and EBR row 46
   * - shell
     - 0–125
     - 0–29 and 59–95
     - link units, SRAM ports, egress crossbar, flow context, scheduler, register file

This departs from the plan's slots 3 and 4 (five DSP groups, 45 columns,
over rows 34 to 58) and from its three shell regions. Synthesis of the
first complete design (see ``runs/``) gave a ChaCha20-Poly1305 slot of
about 10,700 flip-flops, while a 45-column slot over 22 logic rows holds
7,920. Slots 3 and 4 therefore take half the device width each.

Every logic row holds 984 logic cells (nextpnr ``TRELLIS_COMB``) and as many
flip-flops across the device, and the slot sizes follow from the engines'
netlists:

.. list-table:: Slot fill
   :header-rows: 1

   * - Slot
     - Logic rows
     - Logic cell sites
     - Engine
     - Fill
   * - 0, 1, 2
     - 25
     - 8,000, 8,400, 8,200
     - AES-GCM, 6,167 logic cells and 5,490 flip-flops
     - 73 to 77 % of logic cells
   * - 3, 4
     - 26
     - 12,688, 12,896
     - ChaCha20-Poly1305, 10,311 logic cells and 9,865 flip-flops
     - 81 and 80 % of logic cells

Slots 3 and 4 start at row 30, so that the shell keeps rows 28 and 29.
Slots 0 to 2 stay at 25 rows, because the AES-GCM netlist with its 232
distributed RAMs did not legalise in a 23-row fence (82 % of logic cells)
with any of nextpnr's placers (run 3 of the run record "Fenced engines and
a locked shell on the full device", where the runs named below are too). Outside the slots the shell has 34 logic
rows, 33,456 logic cell sites, for about 26,500 logic cells. The shell may
also use the sites that slots 0 to 2 leave free, because those slots hold
the same netlist at the same place in both SKUs. It never enters slots 3
and 4, whose contents differ.

Partitions and placement locks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shell is one netlist for both SKUs. It is synthesized once with the
engine slot as an empty module, so the engines are black boxes in it, and
nothing in it depends on the SKU: each slot reports its class on the
``slot_class`` port, and the flow context, key unit and register file take
the engine classes from there. Each engine class is synthesized once on its
own, and the netlists are joined per SKU by Yosys ``hierarchy`` and
``flatten`` with no optimization across the boundary, so every shell cell
keeps the same name in both SKUs.

Every netlist goes through ``synth_ecp5 -nowidelut`` with three steps of
our own. Before it, ``flow/compares.v`` rewrites every ``a <= b`` as
``!(b < a)`` and every ``a > b`` as ``b < a``: Yosys builds ``<`` and
``>=`` from the carry out of one subtraction, but ``<=`` and ``>`` also
test the difference for zero, a tree of three LUT levels behind the chain
(16 LUTs against one for a 15-bit compare). ``make compare-proof`` proves
the rewrite on compares of widths 1 to 32, signed and unsigned. Adders and
compares of six bits or fewer are mapped to LUTs
before the carry mapping, because nextpnr gives every carry chain a
feed-in cell, and a short chain costs more cells than its LUTs would.
Between the FF mapping steps, ``flow/fold_resets.ys`` folds every
synchronous set/reset that no flip-flop drives into the data logic. A
set/reset from logic makes a control set of its own, and a logic tile's
eight flip-flops share one, so many small groups leave the legaliser no
room on a full device (run record "SKU B area: engine slots and slot
boundary", "Logic cells, carry ends and control sets"). nextpnr reads a
copy of the linked netlist in which ``scripts/carry_ends.py`` leaves the
last carry output of each chain unconnected where nothing reads it, since
the packer adds a feed-out cell behind every connected one. The netlist
runs use the netlist as Yosys wrote it.

Each engine netlist is placed and routed alone inside every fence it may
occupy (the AES-GCM netlist in slots 0 to 4, the ChaCha20-Poly1305 netlist
in slots 3 and 4), against the out-of-context target of 208 MHz. Its block
RAMs and multipliers are bound inside the fence first (``flow/slot_fence.py``).
The AES-GCM netlist is placed by the static placer, which spreads the cells
as if the fence were not there and then legalises each one by a search
centred where spreading left it, so the anchored block RAMs are what pulls
the logic towards the fence. The ChaCha20-Poly1305 netlist is placed by
HeAP, which keeps every cell inside its region while it spreads and packs
the engine into its fence (204.21 and 210.44 MHz alone, against 182.02 MHz
with the static placer, runs 1 and 2). HeAP stalls in its first iteration
on the AES-GCM netlist.

The whole-device runs lock every engine cell where its own run placed it:

#. SKU B is placed with the engines locked and slots 3 and 4 open to the
   shell. Before routing, ``flow/shell_move.py`` moves every shell cell
   that landed in slot 3 or 4 to the nearest free bel outside them that
   passes nextpnr's validity check, and the run is routed.
#. SKU A is placed with every shell cell locked where SKU B has it, and
   routed.

The shell is placed in SKU B, because its ChaCha20-Poly1305 engines fill
slots 3 and 4 to 83 % of their flip-flops, so that only 1,494 shell cells
land there and move (run 13), against 11,870 when the shell is placed
around SKU A's smaller AES-GCM engines (run 11). It is not kept out of
slots 3 and 4 while it is placed: blocking their free sites leaves the
static placer 88 % of the device's logic cells, and its strict legaliser
then rips up locked engine cells and blocking cells to make room and does
not finish (run 4). The move keeps the shape of whatever must stay
together: a LUT and the flip-flop on its DI input move as a pair, and a
carry chain or a tile of distributed RAM moves whole.

SKU A's placement then repeats SKU B's shell, which
``scripts/compare_shell.py`` checks bel by bel together with the rule that
no shell cell lies in slot 3 or 4. Cells are matched by name, except the
carry cells that nextpnr's packer creates and names by a counter, which are
matched by their distance along the carry chain from its nearest named
cell. A chain is locked whole or not at all. A shell cell that is not found
is placed again inside the shell region.

A flip-flop on a LUT's DI path is placed as one cluster with that LUT, on
the LUT's own flip-flop site. The packer chooses which flip-flop of a LUT
output gets DI from the whole netlist, so a pair taken from another run can
be split over two slices, which cannot be routed. After the locks each such
flip-flop is moved to its LUT's site, and the other flip-flops of the tile
make way when their clock or set/reset differ, since a tile's flip-flops
share them. A pair that crosses a partition boundary is freed whole for
the placer, and so is a carry chain whose flip-flop cannot join it. Such
pairs came from the slot's ports (a combinational ``job_ready`` into the
flow context, for example). With the ports registered on both sides (see
"Engine slot") no LUT drives a flip-flop across a fence, and ``make
slot-boundary`` fails if one does. The lock lists every cell it moved or
freed in ``freed.txt``, and ``make check-locks`` fails the placement when
any other engine cell is not where its own run put it. Where the packer
pairs a shell flip-flop with a different LUT in the two SKUs, this step
moves it in SKU A, and the shell comparison fails on it.

Without fences the static placer spreads single units over the device:
in SKU A on 835a80b the link parsers lay across columns 5 to 116 and the
scheduler 60 rows from the rest of the flow context, and their own paths
set core_clk. ``ANCHOR=1`` binds every block RAM of SKU A to a site chosen
for its unit before placement (``flow/anchor.py``), which the legaliser
pays nothing for, and the logic gathers around its RAMs. The table gives
the sites, by EBR row and column range. The flow context's 40 block RAMs,
with the scheduler's six due FIFOs since 4c4123a, take every site of
rows 22 and 46 left of column 60, where slot 3 (12 block RAMs in SKU B)
begins.

.. list-table:: Block RAM anchors
   :header-rows: 1

   * - Unit
     - EBR row
     - Columns
   * - link 0, link 1, link 2
     - 22 (link 2 also 46)
     - 37 to 64, 69 to 96, 98 to 120
   * - flow context: scheduler and summaries, flow rows, the rest
     - 22; 22 and 46; 46
     - 4 to 17; 19 to 35 and 4 to 22; 24 to 58
   * - slots 3 and 4
     - 46
     - 60 to 87, 89 to 116
   * - slots 0, 1 and 2
     - 70
     - 4 to 40, 44 to 84, 87 to 120

With the anchors SKU A's io_clk reached 172.00 MHz, against 97.65 to
151.42 MHz in the unanchored runs of this flow, the flow context sits in
one piece and the route took half the time, but core_clk stayed at
116.66 MHz (115.96 MHz without anchors on the same netlist and seed) (``runs/pnr_first.md``). The anchors are a trial of
the unfenced flow, and the fenced flow above is still the plan for the
shell comparison.

The anchors did not hold the link parsers, which have no block RAM of
their own. On every SKU A seed up to d2e12d1 the placer put each parser 30
to 100 columns from its framing, pulled toward the flow context's event
registers and the SRAM arbiter, and the parser's room flag crossed the
device into its fetch enables. ``PARSER_REGIONS=1`` (the default since
DR-44) keeps each parser in a box beside its framing and its link's block
RAMs (``flow/parser_regions.py``). Only the parser's cells are bound, and
the framing, rings and MACs share the box.

.. list-table:: Parser boxes
   :header-rows: 1

   * - Link
     - Columns
     - Rows
     - Parser cells in nextpnr (SKU A, 6308032)
   * - 0
     - 40 to 66
     - 2 to 29
     - 1,102
   * - 1
     - 68 to 96
     - 2 to 29
     - 990
   * - 2
     - 97 to 124
     - 2 to 29
     - 1,138

The boxes end at row 29, the shell's last row above slots 3 and 4, so they
also hold in the fenced flow.

The QSPI port's SCLK-side flip-flops have a box of their own, columns 60
to 76 and rows 2 to 10, midway between its two pairs of data pins (see
"I/O timing"). ``flow/qspi_region.py`` fails the run when fewer than 120
flip-flops land in it, so a renamed register cannot leave the box empty.

I/O timing
----------

Assumed figures are marked (A). They are not measured and must be
confirmed against the board and the parts before release. The I/O cells'
own delays are the speed grade 8 figures of the Project Trellis timing
database (``PIO`` buffers, ``IOLOGIC`` registers and ``SLOGICB``, smallest
and largest corner). The routed delays come from the I/O report that the
post-route script writes for every run (``io.tsv``), and for the QSPI
inputs from the SDF that nextpnr writes with ``--sdf``. nextpnr-ecp5 has no
delay for the I/O buffers or from an ODDRX1F to its pad, and it gives the
primary clock network none either (0.000 ns from every DCCA to every load),
so the insertion delay of an input clock stays assumed.
``scripts/check_io_timing.py`` joins the three and fails when a margin is
negative or a figure is missing. The routed figures below are from SKU A,
seed 1, without regions, on the RTL of commit 835a80b with the receive
delays and the ``rd_hold`` stage, in the run record "External interfaces
against the routed I/O delays" (section "Receive delay and read transfer
on SKU A"). The routed pin figures are the same as on every earlier run.

.. list-table:: Figures of the I/O budgets, in ns
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - LVCMOS25 input buffer, output buffer, tristate enable
     - 0.826 to 0.876, 1.736 to 1.766, 1.747 to 1.940
     - Trellis
   * - IDDRX1F setup, hold
     - 0.305, 0.197
     - Trellis
   * - ODDRX1F clock to output
     - 0.739 to 0.743
     - Trellis
   * - flip-flop clock to output, LUT
     - 0.395, 0.180 (largest)
     - Trellis
   * - flip-flop set-up and hold at M or DI
     - 0 and 0.232
     - Trellis
   * - recovery of an asynchronous reset at LSR, taken as the LSR set-up
     - 0.287
     - A, Trellis
   * - skew between SCLK and an IO or CS_N line on the board
     - ±0.5
     - A
   * - pad to IDDRX1F or input register, ODDRX1F to pad, tristate register to pad
     - 0.050, 0.100, 0.050 on every RGMII and SRAM pin
     - routed
   * - RGMII_RXC[0..2] pin to its DCCA, QSPI_SCLK pin to its DCCA
     - 0.250 each, 1.043
     - routed
   * - PLL to the DCCA of ``io_clk``, ``io_clk_90`` and ``sram_cap_clk``
     - 0.150 each
     - routed
   * - insertion of an input clock, pin to register
     - 3.0
     - A
   * - skew between two PLL outputs at their loads
     - ±0.2
     - A
   * - DELAYG in SCLK_CENTERED mode, as nextpnr-ecp5 packs it
     - 39 steps of about 0.025, about 0.98
     - technical note, "DELAYG"
   * - centred DDR input with a primary clock pin and that delay, setup and hold at the pins
     - 0.52, 0.52
     - A, data sheet (GDDRX1 centred input)

RGMII receive. The processor sends with its transmit clock delayed to the
middle of the data eye, as RGMII version 2.0 (section 3.3) allows for
"internal delay" transmitters (A). At 125 MHz DDR each bit is valid for 4
ns. The processor guarantees 1.2 ns of setup and 1.2 ns of hold at its pins
(A), and board skew between RXC and RXD is at most 0.1 ns (A), so 1.1 ns
is left on each side at our pins. RXC enters on a primary clock pin and
reaches every IDDRX1F of its link through a DCCA and the primary network,
so at the IDDRX1F it is late by its insertion delay. Each RXD and RX_CTL
input therefore passes through a DELAYG in SCLK_CENTERED mode between its
pad and its IDDRX1F. This is the centred receive interface of the technical
note ECP5 and ECP5-5G High-Speed I/O Interface (GDDRX1_RX.SCLK.Centered),
in which the fixed delay stands in for the clock's insertion. nextpnr-ecp5
packs the DELAYG into the pin's IOLOGIC with 39 delay steps. The family data
sheet gives this interface as a setup and hold at the pins, which cover
the delay and the clock tree together, and the check uses 0.52 ns for each
(A, until the figure is confirmed against the current data sheet). Setup
and hold then each keep 1.1 − 0.52 = 0.58 ns on every link. The check also
confirms from the routed run that every data pin reaches its IDDRX1F
through the 39-step delay, clocked from its own link's RXC pin, and it
fails on any other delay.

Our own sum cannot replace the data sheet's figure here. The insertion is
only known to lie between 1.076 ns (input buffer and the routed 0.250 ns to
the DCCA) and 3.0 ns (A), and that spread of 1.92 ns, with the IDDRX1F's
setup and hold (0.502) and the routed skew (0.05), is more than the 2.2 ns
the processor leaves. Without the delay, hold kept 1.1 − (3.0 − 0.876) =
−1.024 ns against 0.197 and missed by 1.221 ns. A processor that sends RXC
aligned with the data would need the technical note's aligned interface
instead and a new budget.

RGMII transmit. TXD and TX_CTL leave through ODDRX1F on ``io_clk`` and TXC
through ODDRX1F on ``io_clk_90``, so each TXC edge sits 2 ns after a data
transition. A data pin changes 2.725 to 2.759 ns after its ``io_clk``
edge, and TXC follows through the same cells 2 ns later, ±0.2 ns for the
two PLL outputs (A). With board skew of 0.1 ns (A) the processor sees
1.666 ns of setup and 1.666 ns of hold, a margin of 0.666 ns over the 1.0
ns that RGMII version 2.0 asks of a receiver without internal delay. The
processor must not add a receive delay (A).

QSPI. We sample IO on the rising edge of SCLK and change it after the
falling edge. At 50 MHz the master samples our data 10 ns after the falling
edge. Its setup (2 ns, A) and the board (0.5 ns, A) leave 7.5 ns from the
falling edge at our pin to valid data at our pad. The four data registers
sit in the pins' IOLOGIC (OREG on the falling edge, 1.018 clock to output,
0.100 routed to the pad), so with the insertion of SCLK (3.0, A) and the
output buffer (1.766) the pad has its data 5.884 ns after the falling edge,
1.616 ns inside the budget. The output enable comes from a fabric flip-flop
through the LUT that inverts it for the buffer, up to 5.259 ns of routing
away, because the pins lie 96 columns apart on the top edge. It turns on a
whole SCLK period before the first nibble, so it has 27.5 ns and needs
10.774 ns (0.395, 5.259, 0.180 and the enable buffer's 1.940 after the
insertion).

QSPI input. The master changes IO after its falling edge of SCLK and we
sample on the next rising edge, half a period (10 ns at 50 MHz) later at
the pins. SCLK reaches our flip-flops no sooner than 1.869 ns after its pin
(the input buffer's 0.826 and the routed 1.043 to the DCCA), which helps
the set-up. So the time that the master's clock to output, the board skew
and our own path share is 10 + 1.869 = 11.869 ns. Our path is the input
buffer (0.876), the routing and LUTs from the pad to each flip-flop that
the pin reaches, and that flip-flop's set-up (0 at M and DI). The inputs
land in fabric flip-flops, some behind a LUT of the decode, and io.tsv
names only the first cell after each pad, so the check follows every path
in the SDF from the pad to the flip-flops it reaches. Put the other way,
the master may take 11.869 − 0.5 − 0.876 − p ns, where p is the slowest
routed path, and the interface allows it 4.0 ns, which leaves 7.369 ns for
p plus the buffer. Hold is never close: new data arrive half a period after
our edge, and even with the latest insertion (3.0, A) and a master that
changes IO at its falling edge, the check finds more than 9 ns to spare.

The port's pins lie far apart: QSPI_IO[0] and [1] enter at column 116,
QSPI_IO[2] and [3] and SCLK at column 20. Left to itself the placer put
the port's flip-flops beside one pair, and the other pair's inputs crossed
most of the device through a LUT (8.035 ns of our side on SKU A, b3cd39c,
seed 1, 0.666 ns over). So the 149 flip-flops of the SCLK side are kept in
a box midway, columns 60 to 76 and rows 2 to 10 (``flow/qspi_region.py``).
On SKU A, decd586, seed 1 the slowest input then takes 4.712 ns of the
7.369, and a master may take up to 11.869 − 0.5 − 4.712 = 6.657 ns from its
falling edge to valid data. The other three seeds of that commit give 4.896
to 5.311 ns.

CS_N. CS_N high resets every SCLK-side flip-flop of the port at once (bit
counters, command, address, shift register and the output registers), and
its release must reach them before the first rising edge of SCLK. The
Trellis database gives the LSR input a set-up time but no recovery time,
so we take the set-up as the recovery of the asynchronous reset (A).
The interface asks the master for 10 ns from CS_N low to the first rising
edge, so with the board skew the release has 10 − 0.5 + 1.869 = 11.369 ns
to reach a rising-edge flip-flop, and half a period more for a
falling-edge one. On seed 1 the longest CS_N route is 3.026 ns, so it needs
0.876 + 3.026 + 0.287 = 4.189 ns, a margin of 7.180 ns. At the end of a
transaction CS_N must not rise before the last rising edge has reached the
rising-edge flip-flops, or the last nibble of a write would be lost. The
interface asks for 10 ns after that edge, and with the latest insertion
the shortest route (2.352 ns to a rising-edge flip-flop on seed 1) leaves
10 − 0.5 − 3.0 + 0.826 + 2.352 = 9.678 ns against an LSR hold of 0. The
falling-edge output registers are left out of that hold, because CS_N
resets them again at once.

.. list-table:: QSPI input margins, SKU A, decd586, seed 1, in ns
   :header-rows: 1

   * - Check
     - Available
     - Needed
     - Margin
   * - IO set-up at the rising edge
     - 7.369
     - 4.712
     - 2.657
   * - IO hold at the rising edge
     - 9.364
     - 0.231
     - 9.133
   * - CS_N set-up to the first edge
     - 11.369
     - 4.189
     - 7.180
   * - CS_N hold after the last rising edge
     - 9.678
     - 0
     - 9.678

Processor reaction time r (A): at most 20 µs from receiving our frame to
sending its first span frame. The pacing loop above covers r up to 22 µs.

SRAM. The budget is derived in the SRAM unit's section ("SRAM I/O timing
budget"). Every SRAM pin has its register in the IOLOGIC, so the routed
part is the 0.100, 0.050 and 0.150 ns of the figures above, and the margins
move by at most 0.15 ns. The fabric transfers between ``io_clk`` and
``sram_cap_clk`` are the worst reported paths between the two clocks, and
the hold of the read transfer takes the shortest ``rd_hold`` route of the
crossing list. Before the ``rd_hold`` stage the DQ input registers fed
``io_clk`` flip-flops directly, with 3.80 ns that nextpnr did not time, and
the routed delay was 3.894 ns on SKU A (commit d92849f) and 4.322 ns on
SKU B (commit 1794759).

The half cycle into ``rd_hold`` then depends on where the placer puts the
72 bits, which it does where they meet, between the two SRAMs' sides. On
the anchored runs of 7ae5fa8 one bit of the right SRAM sat 63 rows from
its pad, with 3.77 ns of routing against 4.0 ns. So every flow binds, for
each DQ pad, its ``rd_hold`` and ``rd_near`` bits, its write data bit and
its release bit to slices in the three logic columns beside the pad's
side, two bits of one kind to a slice, before placement
(``flow/pin_regs.py``).

.. list-table:: SRAM margins at φ = 4.0, in ns
   :header-rows: 1

   * - Check
     - Budget
     - With routed delays
   * - address and control setup, hold
     - 2.32, 3.22
     - 2.322, 3.222
   * - write data setup, hold
     - 2.12, 3.02
     - 2.122, 3.022
   * - read capture setup, hold, after the register's own
     - 3.88, 0.92
     - 3.727, 1.071
   * - SRAM release to our drive after a read
     - 1.04
     - 0.990
   * - our release to SRAM drive, write then idle then read
     - 3.95
     - 4.003
   * - ``io_clk`` flop to DQ cell (at most 3.65)
     - from the run
     - 2.040 routed, margin 1.605
   * - DQ input register to ``rd_hold`` (at most 4.0, timed by nextpnr)
     - from the run
     - 3.827 routed, margin 0.173
   * - ``rd_hold`` to ``io_clk`` flop (at most 7.80)
     - from the run
     - 4.154 routed, margin 3.646
   * - ``rd_hold`` to ``io_clk`` flop, hold (0.231 needed)
     - from the run
     - shortest route 0.380, 0.509 available, margin 0.278

Protocol models
---------------

The link framing and the flow-state pipeline were model-checked in Murphi
(``make model``). The models, their sizes, what they leave out and their
results are described in ``model/README.rst``. The rules they settled are
written into this document and the interface. Their counterexamples are
rows DR-18 to DR-23 and DR-34 of the design review, and the pipeline
model's lost result set the rule for the size of the result queues (see
"Flow-state pipeline"). The pipeline model also follows a new flow's key
preparation through an ``io_clk`` reset of the slots, with the key unit's
retry, its tag and the emptied arrival queues, and it found no fault in
them.

Units
-----

.. include:: link_unit.rst

.. include:: sram_unit.rst

.. include:: flow_ctrl.rst

.. include:: engines_aes.rst

.. include:: engines_chacha.rst
