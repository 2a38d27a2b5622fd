Flow context and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow_ctrl`` keeps the state of every flow, answers span grants, installs
keys, cuts records and hands them to the engines. It is built from four
modules: ``flow_ctrl`` itself (the flow table and its update pipeline),
``ctrl_key`` (installs, key switches, the active key table, the job queue
and the job register), ``ctrl_sched`` (due order, full-record round robin
per engine class, ingress pacing) and ``reg_file``. Everything runs on ``core_clk`` except the
QSPI slave inside ``reg_file``.

Tables
^^^^^^

Each flow has one row in the flow table and one word in the summary table.
Both are read and written only by the update pipeline below, so neither
needs a second port.

.. list-table:: Flow row
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``state``, ``link``, ``suite``
     - 2, 2, 2
     - unused, idle, running or halted; bound link; active suite
   * - ``gen``, ``pend_used``, ``pend_gen``
     - 1, 1, 1
     - active generation; the pending entry holds a generation not yet switched to, and which
   * - ``key_wait``, ``tag``
     - 1, 4
     - the active slot is being written or its H prepared; install tag
   * - ``epoch``
     - 4
     - the link epoch in which the flow's last RESUME was received, carried by each of its jobs
   * - ``head``, ``wr_off``
     - 14, 14
     - ring offset of the first unsent byte, and of the next granted byte
   * - ``staged``, ``level``
     - 15, 15
     - bytes staged and not cut; bytes granted and not yet released by a result
   * - ``win_pos``, ``win_edge``
     - 32, 32
     - window position and edge, serial numbers
   * - ``rec_max``, ``ctype``, ``last_ctype``, ``spanned``
     - 13, 8, 8, 1
     - record_max; type of the record being cut; type of the last span; a span has arrived since RESUME
   * - ``seq``
     - 64
     - sequence number of the next record
   * - ``nbound``, ``charges``, ``bounds``
     - 4, 4, 8 x 25
     - boundary queue, oldest first (position, key switch and generation, type change and new type)
   * - ``t_old``, ``t_new``, ``split``
     - 24, 24, 15
     - arrival stamps of the oldest staged bytes and of the bytes from ``split`` on
   * - ``defer``
     - 1
     - a window update released more than the link's slack, so full records wait (see "Record policy arithmetic")
   * - ``records``, ``bytes``, ``late``
     - 32, 32, 32
     - FLOW_RECORDS, FLOW_BYTES, FLOW_LATE

That is 602 bits. The row is kept in two tables with the same address and
write port. The head table (322 bits in 9 blocks) holds every field that
stages 2 to 4 read, ``epoch`` included, and it is read in stage 0. The
tail table (280 bits in 8 blocks) holds ``ctype``, ``seq``, the type of each boundary,
``t_old``, ``t_new`` and the three counters, which only the job and the
update need. It is read in stage 3, so those fields do not ride through
stages 3 and 4, and in stage 5 they come straight from the block's output
register. The two take the same 17 blocks as one table at 512 flows (612
bits, 10 spare) and the same 34 at 560. The sequence number lives in the
row rather than in the key table because it changes with every record and
must go through the same read-modify-write as the ring pointers. A key
switch and a type change at the same position share one boundary entry,
which carries both charges, so a queue of eight entries always suffices.

The three fields that the summaries after the update produce are kept in
the summary table, 18 bits a flow:

.. list-table:: Summary word
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``entries``, ``switch_queued``
     - 3, 1
     - the flow's entries in its link's due order; the flow has an entry in the switch queue
   * - ``contrib``
     - 15
     - the flow's share of its link's backlog

Keeping them apart lets the row be written straight after the update, so
the row is not carried through the seven summary stages. The summary word is
read when its summaries start and written when they end.

The active key table holds key and static IV in two rows per flow and H in
a third, 176 bits wide. It has its own write port for the key unit and its
own read port for the job register, and it is never read by the update
pipeline. At 512 flows each row has a table of its own, and each keeps the
row of the job being assembled on its output register until the job
register takes it, so no copy of the key rows is needed beside the job
register. The three take 14 blocks, one fewer than a single table, because
the low 48 bits of row 2 are never read. At 560 flows one table
``3 * FLOWS`` deep in 2K x 9 mode takes 20 blocks, where three tables would
take 30, and rows 0 and 1 are copied out as they pass. The due order of a
link is two FIFOs, one for the even and one for the odd flow numbers, of
512 entries each (flow, class and arrival stamp). An entry stands for a
segment of the flow's staged bytes (see "Scheduler"). The switch queue is
one FIFO of flow numbers, in which a flow is at most once, as its summary
word records.

.. list-table:: EBR per table (DP16KD)
   :header-rows: 1

   * - Table
     - Shape at 512 flows
     - EBR at 512
     - Shape at 560 flows
     - EBR at 560
   * - Flow table, head and tail
     - 512 x 322, 512 x 280
     - 9 + 8 (512 x 36)
     - 1,024 x 322, 1,024 x 280
     - 18 + 16 (1K x 18)
   * - Summary table
     - 512 x 18
     - 1 (1K x 18)
     - 1,024 x 18
     - 1 (1K x 18)
   * - Active key table
     - 3 x 512 x 176
     - 14 (512 x 36)
     - 1,680 x 176
     - 20 (2K x 9)
   * - Due order, two FIFOs a link
     - 6 x 512 x 35
     - 6 (512 x 36)
     - 6 x 512 x 35
     - 6 (512 x 36)
   * - Switch queue
     - 512 x 10
     - 1 (1K x 18)
     - 1,024 x 10
     - 1 (1K x 18)
   * - Total
     -
     - 39
     -
     - 62

Every table is built by ``ctrl_ram``, which places the DP16KD cells itself
with the output register on, because Yosys maps block RAM without it and
the 4.1 ns clock to output of a block leaves no time for logic at 208 MHz.
It takes the shape with the fewest blocks, the deeper one on a tie, and
splits a deeper table into banks of 512 x 36, chosen after the output
registers. The flow table is the only table whose cost doubles at 560
flows. It is read and written whole by every request, and the pipeline
takes a request every cycle. A block deeper than 512 words gives at most 18
bits per port, so a 602-bit row needs 34 blocks at 1,024 words, split as it
is or not. Laying the row out as three words per flow in 2K x 9 mode, as
the active key table does, would take 23 blocks, but each request would
then need three cycles on the read port. That gives one request per three
cycles, while 1-byte records at line rate need four requests per record
(span begin, span end, dispatch and result), 0.34 per cycle at 13.4 M
records/s. The row therefore stays whole, and the 560-flow build is over
the unit's EBR budget (see the run record). The active key table reaches
682 flows before it grows.

Flow-state pipeline
^^^^^^^^^^^^^^^^^^^

A request (a link event, a record or prep result, a step of a link release
or of the table clear after reset, an install, a key switch commit, a prep,
or a dispatch) is chosen among the waiting sources in the specification's
fixed priority and placed in a holding queue. The head of the queue moves
on only when no later stage holds a request for the same flow, so a row is
never read while a newer value is on its way back. The stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - offer
     - one register for the result queues (lowest engine first) and one for the three links (lowest event rank, then lowest link, chosen a cycle ahead)
   * - select
     - one-hot grant among walk, result, event, key unit and dispatch, registered
   * - hold
     - a ring of four slots, the head and up to three requests behind it; the head waits until its flow is in no later stage
   * - 0, 1
     - read the head table (the address, then the block's output register)
   * - 2
     - ring distances, window room, key switch scan (first half of the cut)
   * - 3
     - staged bytes before the boundary, window bytes, bytes before a waiting key switch, the compares that need only the first half of the cut, the compares of the request with the row, the epoch compares (see "Restarts and epochs"), the egress room of the request's link, and the ready engines of the flow's class; read the tail table
   * - 4
     - record length and the compares built on it (full, closes the segment, fits the egress ring), ring room, engine search, one flag per update condition
   * - 5
     - span grant, egress reservation, job to the key unit, answers to the key unit, and one register per event of the update
   * - 6
     - one select per field group, copied per group, the narrow fields, and the sums the update may need
   * - 7
     - new row, an AND-OR merge of the values under their selects
   * - 8
     - write the row, first half of its cut, read the summary word
   * - 9, 10
     - the rest of the cut for the new row: can it cut now, and is that record full; the distance to each boundary and the shift for ``record_max``
   * - 11
     - its due order and switch queue entries, and the boundaries that lie inside its sealable bytes
   * - 12 to 14
     - its backlog share in stream bytes: the records it will cut, times 26, plus the sealable bytes
   * - 15
     - write the summary word and update the scheduler and the key unit

The grant is worked out from registered valid bits and registered as a
one-hot select, and the request is taken in the next cycle through an
AND-OR multiplexer. A source granted in one cycle is masked in the next, so
an offer register can refill in the cycle it is taken. A grant is given
only when the holding queue will have room for it, counting the request
that the select is taking now. The slot that a grant fills is known a cycle
ahead and registered as a one-hot write enable, and the head is read from
its slot through a registered one-hot pointer, so neither the grant nor the
head's move drives the whole request. Only the flow numbers of the waiting
requests shift, in a small queue of their own. RESUME's sequence number
does not travel with its request. It joins a 16-entry queue when the
request enters the holding queue and leaves it in stage 7, which is safe
because requests keep their order between the two and at most 12 lie
between. The head's hazards are kept as a vector over the thirteen stages
that shifts with the pipeline. A request that becomes the head is compared
with the stages a cycle ahead, from its own register, so the decision to
move on is a wide OR of registered bits. The summary write in stage 15 lies
outside the vector, which is safe because a request can enter stage 0 only
after the last one for its flow has left stage 12, and it reads the summary
word in stage 8, at least five cycles after that write.

The update is split over three stages so that no decision drives the whole
row. Stage 5 registers each event of the update, such as "a span begin that
is granted and adds a boundary" or "a dispatch that commits and pops the
oldest boundary". Stage 6 turns the events into a select for each group of
fields (keep the old value, take a sum, take the request's value, shift the
boundary queue) and registers each group's selects in its own copy, so a
select drives a few dozen cells at most. Stage 6 also works out the narrow
fields whole, such as the state, the key flags and the boundary count.
Stage 7 merges the values under their selects. A field whose selects are
all off becomes zero, which is how a step of the table clear empties the
row.

The key unit (installs, switch commits, preps and the ready step of a
ChaCha20-Poly1305 key) is one more source, after RESUME and before
dispatch, and prep results come in with the record results. Its request is
registered before it competes, so it is granted a cycle after it is
raised, and it is masked for two cycles after its select because the
registered copy lags the key unit's state. The key unit gets its answers
as one registered strobe per request kind. A per-flow register read
bypasses the holding queue and writes nothing: ``frd_valid`` is registered,
the read enters stage 0 in the next cycle and the answer is registered
after stage 5, where the counters arrive from the tail table, eight cycles
in all, even when a request is stalled. A read may see a row that a request
in flight is about to replace.

After a reset the clear walks the rows in flow order, one a cycle, and
until it has written a row the table still holds that row from before the
reset. A read is therefore judged when it is asked: if its flow is not
below ``cleared_rows``, the count of rows the clear has written, the read
carries a flag and stage 5 answers zero. A row that the clear writes
between the judgement and the read is zero anyway, so every per-flow
register reads as cleared from the first access after the reset.

Results have no ready, so each engine has its own queue of 16 results,
more than the ten jobs a ChaCha20-Poly1305 slot can hold. With eight
entries, a long stall of the pipeline lost results on SKU B (see the
testbench document, "Pipeline stalls").
The arrival time of the oldest byte of each job queues beside it and is
carried with the result, and stage 4 judges the record late. A job that a
reset of the slots cuts never returns a result, so each arrival queue is
emptied as ``slots_rst`` falls, when every result from before the reset
has been queued and no new job has been taken yet. Every result
is queued, and stage 3 compares its epoch with its link's current epoch.
A result of the current epoch releases its bytes from ``level`` whether
the flow is running or halted, and a SPAN_END of a halted flow still adds
its bytes to ``staged``, so ``level - staged`` is always the bytes of the
flow's records in engines. A
record result whose epoch is stale changes nothing in the update, because its
record was dropped at the egress ring. The compare is made in the pipeline
on purpose, not as the result is queued. A result can be queued just before a loss and reach the pipeline
after its flow has been released and resumed in the new epoch, and if it
were kept it would free ring bytes that belong to the new epoch's spans.

A waiting result is granted at most every second cycle, since its offer
register refills in the cycle it is taken. A link release walk gives way
to a waiting result after each step, so results get the same share during
a walk as outside one, and a walk with results arriving takes up to
``2 x FLOWS`` cycles. A result that meets a full queue would be lost, and
an assertion reports it in simulation.

The record length is the smallest of three numbers: the staged bytes
before the next boundary, ``record_max`` and the window room less 22
bytes. Stages 2 and 3 work them out and stage 4 only compares them. A
number is the minimum of the three when it is no larger than the other
two, and the minimum fits under a bound when any of the three does, so the
tests for a full record, for a record that ends exactly at a boundary and
for a chunk that fits ``eg_free`` are parallel compares too. The window
room is compared with constants beside a subtraction of its low 15 bits,
so only one carry chain of 32 bits lies on the path.

Boundaries and keys
^^^^^^^^^^^^^^^^^^^

A span whose type differs from the flow's last span, and every
KEY_SWITCH, queues a boundary at the current write offset and is charged
2,048 bytes against the ring. A SPAN_BEGIN is granted when the flow is
running on this link and ``level + length + 2,048 x (charges + new
boundary) <= 16,384``. A running flow that fails the ring check is halted,
and so is a running or idle flow that is bound to another link. Any other
span (unknown, unused, idle or halted flow) is refused and changes nothing.
A KEY_SWITCH that would break the ring rule halts the flow as well.

A record never crosses the oldest boundary. When a record ends at a type
change, the change is applied and its charge dropped in the same update.
When the head reaches a key switch, the flow stops there until its switch
is done. If the pending entry already holds the named generation, stage 11
puts the flow in the switch queue. Otherwise the flow waits, and the
install of that generation, which updates the same row, queues it.

The key unit runs one install or switch at a time. A switch reads the six
double words of the pending entry, commits (pops the boundary, sets the
generation and suite, sequence 0, frees the pending entry, bumps the tag
and sets ``key_wait``), writes the key rows, and then either asks the
pipeline for a prep job for H or, for ChaCha20-Poly1305, clears
``key_wait`` with the tag it got. The prep goes through the pipeline like a
dispatch, so that it claims an AES-GCM engine in stage 4 like any job. When
no engine is free the pipeline answers with a refusal and the key unit asks
again. The commit comes first, so a switch that finds its flow released or
restarted changes no key. A prep result clears ``key_wait`` only when its
tag equals the row's, so an H that belongs to an earlier install is
dropped. The install or switch is finished only when its prep result has
come back, and INSTALL stays busy until then, so an install tag can never
wrap onto a preparation that is still in an engine.

A reset of ``io_clk`` alone resets the slots but not the key unit, so a
prep inside a slot can be lost while its install waits. The key unit sees
the slots' reset on ``slots_rst``, a copy of ``xrst_core``. If that reset
comes after its job register has handed the prep to a slot, the key unit
asks for the prep again once ``slots_rst`` has fallen, with the request's
flag set. Stage 5 then bumps the tag and sets ``key_wait``, as for an
install, and the new job carries the new tag. The wait ends only on a
result that clears ``key_wait``, so only on one with the row's tag.

The first result may also have left its slot in the reset's first cycle
and still wait in its queue. If it reaches stage 5 while the slots are in
reset, it ends the wait and nothing is asked again. If it arrives after
the key unit has left to ask again but before the second request, it
writes the same H and clears ``key_wait``, which the second request sets
again. If it comes after the second request, its tag is old and it is
dropped. A prep that the slot boundary held in the job register during
the reset is taken after it and is not asked for again. In every case one
prep is in flight when H is captured, because every result from before a
reset has arrived long before the reset, which lasts 1 µs, ends.

A first result that arrives after the second request needs a stall that
the pipeline does not make by itself.
The key unit's request comes after the results and the release walk, and
the reset that cuts the prep also takes every link down, so the second
request is granted only after the three walks, long after the first result
has passed. The tag check covers it all the same, as when the testbench
holds the result queues. A prep held in the job register must not be asked
for again, because H is read from the engine of the last prep sent
(``prep_engine``), and with two preps out the first result's H would be
taken from the second one's engine. The flow-pipeline model checks these
cases (see "Protocol models").

Key rows are never written while a job of the same flow waits in the job
queue or reads its rows. The test is registered, which is safe because no
new job of the flow can be cut while its key is being written.

.. list-table:: Install outcomes
   :header-rows: 1

   * - Case
     - Code
     - Effect
   * - flow >= FLOWS
     - BAD_FLOW
     - none
   * - ChaCha20-Poly1305 on SKU A
     - SUITE_UNSUPPORTED
     - none
   * - flow unused, idle or halted, or running in an epoch that its link has left
     - ACTIVE
     - flow idle on the given link, key rows written, then H prepared (AES)
   * - flow halted with a record in an engine
     - none yet
     - refused in stage 5 and asked again by the key unit until ``level`` equals ``staged``, then as above
   * - flow running in its link's current epoch, pending entry free
     - PENDING
     - entry written at 0xF00000 + 64 x flow, pending bit set
   * - flow running in its link's current epoch, pending entry in use
     - PENDING_BUSY
     - none

A link release walks all ``FLOWS`` rows, one per cycle while no result
waits. It goes ahead of every other source but the reset clear, except that
a waiting result is let in after each step. Each row of the lost link drops
its ring, staged bytes, boundaries and pending entry, and a running flow
becomes idle. A halted flow stays halted, as the interface requires a new
install before it produces again. Results and link events of the old
epoch still pass through the pipeline and change nothing.

RESUME takes an idle flow, and a running flow whose ``level`` is zero, and
restarts its ring at offset zero. A running flow with bytes granted,
staged or in an engine is halted instead, as the interface requires. Its
install then waits for ``level`` to come down to ``staged``, the bytes
that can no longer be cut, so no engine still reads the ring when the new
start writes it from offset zero, and no result of the old numbers can
take bytes from the new start's ``level``.

Restarts and epochs
^^^^^^^^^^^^^^^^^^^

Every entry to restart moves the link's epoch (``link_epoch``), and a few
cycles after ``link_down`` rises the release walk starts over the rows.
Until the walk reaches a row, the row still shows the flow as it was
before the restart. The walks of several links run one after another, so
after an ``io_clk`` reset a row of link 2 can wait for up to about
3 x 2 x ``FLOWS`` cycles (19.7 µs at 512 flows), and link 2 may have left
restart meanwhile. Events also reach the pipeline late: the parser finishes
an event that it offered before the entry, and an event that was taken
waits while the walks go first. Four rules keep the two epochs apart.

#. Each link event carries the epoch in which the parser read its message,
   in the request's ``tag``. Stage 3 compares it with the link's current
   epoch, as it does the epoch of a result, and an event of an ended epoch
   changes nothing. A SPAN_BEGIN is refused without a halt, and SPAN_END,
   WINDOW, LIMIT, KEY_SWITCH and RESUME are dropped.
#. A row counts as running only while its ``epoch`` is the current epoch
   of its link (``running_now4``, also compared in stage 3). A dispatch of
   a row whose link has restarted is refused like a stale pick, an install
   answers as for an idle flow, and a switch commit changes no key.
#. The events of a link wait in their holding register while its release
   is pending or under way, so an event of the new epoch never meets a row
   that the walk has not reached. Without this, a RESUME of the new epoch
   that slipped in between two walks would be undone by the walk of its link.
#. A per-flow register read shows a row as its walk will leave it. A
   running row whose epoch its link has left reads idle, and the pending
   entry reads free for any row of an ended epoch (``epoch_now4``). The walk
   changes no other field that a register shows, so FLOW_STATUS reads the
   same before the walk reaches the row and after, and a processor that
   waits for running after its RESUME installs a key update only once that
   RESUME has been applied.

The dropped events are what the interface calls lost with the stream
("Restart handshake"). Take a frame that ends with RESUME, LIMIT and
WINDOW for an idle flow C and is followed at once by a restart frame. If
the RESUME reaches stage 3 before the entry, it runs C, and the walk later
idles C again. If it reaches stage 3 after the entry, it is dropped. Either
way C is idle after the restart, its install answers ACTIVE, and the
processor sends RESUME and LIMIT again. A SPAN_BEGIN that is dropped holds
nothing, because the parser drops its bytes and sends no SPAN_END. A span
granted before the entry whose SPAN_END is dropped has its bytes in
``level``, and the walk clears them with the rest of the ring. Without the
drop, that SPAN_END would add its bytes to ``staged`` of a halted flow
after the walk, and ``level`` would never again equal ``staged``.

A dispatch that passes its compare in stage 3 reserves egress room three
cycles later. If the link enters restart in one of those cycles, the
egress clears its reservations in the entry cycle and holds new ones off
from the next cycle until it leaves restart, so the reservation is
dropped, as are the job's ring writes and its result, which carry the old
epoch. A job of an old epoch therefore never holds a reservation of a new
one. Prep jobs reserve nothing. The epochs are four bits, so an event or a
row would be taken for current after exactly 16 entries to restart before
the walk reaches it, which takes microseconds for each entry.

Scheduler
^^^^^^^^^

Stage 15 tells the scheduler, for the flow just written, whether it has a
full record, whether an entry of it joins its link's due order and whether
its key is ChaCha20-Poly1305. Stage 6 tells it when a full dispatch has its
outcome, which frees the lane, and stage 12 gives the outcome of every
dispatch, so the dispatch loop does not wait for the backlog share.

An entry of the due order stands for a segment of the flow's staged
bytes, the bytes up to its next boundary, and carries the arrival stamp of
the segment and the class. A flow that can cut at least one byte and has
no entry gets one, and a span or key switch that opens a new segment adds
an entry for it. So a flow with three type changes staged has four
entries, each at the place that its segment's arrival gives it among the
other flows' segments. Entries go into one of the link's two FIFOs by the
lowest bit of the flow number. A link's spans reach the flow context in
the order of their stamps, so each FIFO is sorted by arrival and only a
head can be due. An entry that a SPAN_END pushes carries the span's stamp.
Any other entry (a segment opened by a SPAN_BEGIN or a key switch, a
window update, a key that became ready, a flow that still has bytes when
its last entry leaves) takes the stamp of the link's last SPAN_END, which
is no later than its own bytes' arrival and keeps the FIFO sorted without
a compare.

The summary word counts a flow's entries, up to seven. A flow has at most
one entry that it pushed while it had none, so such entries take at most
``FLOWS / 2`` places of a FIFO, and the entry of a further segment is
pushed only while the FIFO holds fewer than 512 less ``FLOWS / 2`` less 16
entries (the 16 cover the pushes on their way from stage 11). That leaves
240 such places at 512 flows and 216 at 560. A segment that gets no entry
is served by its flow's next entry, or by the entry that the flow pushes
at the back when its last one leaves, so it only loses its place in the
order. At line rate a link holds at most 467 records of 1-byte spans
(specification, "Record policy and the flush bound"), about 234 a FIFO,
and those of its flows that have no other entry take the first places.

Each link has a lane per engine class (SKU A uses only the AES-GCM one),
and a lane may have a full dispatch and a due dispatch from each of the
link's two FIFOs in the pipeline, all of different flows. An idle class
thus never waits behind the other class's records of its link, and a full
record never waits behind a due one. The
lanes of a link share its egress ring. Stage 3 reads the link's room from
``eg_free`` of stage 2, and a reservation made in stage 5 shows there from
stage 7 on, so the scheduler sends a link's next dispatch only once the
last one has entered stage 1 (the link settles). Two dispatches of a link
then reach the dispatch slot at least nine cycles apart, and a simulation
assertion in ``flow_ctrl`` reports any pair less than five stages apart.
The scheduler picks, in this order:

#. the due head with the oldest stamp, among the six FIFOs whose head
   is due (stamped ``T_FLUSH`` ago or more, or its link's ``eg_unsent`` is
   below ``CUT_LOW``, the work-conserving cut) and has no due dispatch of
   its FIFO in flight;
#. a parked full record (below) whose lane has no full dispatch in
   flight;
#. the next flow of a class with a full record at or after that class's
   round-robin pointer, on a lane with no full dispatch in flight and
   skipping links whose last refused chunk still does not fit in
   ``eg_free``. When both classes have a pick, they take turns. A
   saturated class (below) takes no full pick, new or parked, while one of
   its due heads is due.

A due record cut while its link's ``eg_unsent`` is below ``CUT_LOW`` is at
most 1,024 bytes (``SHORT_CUT``), so that it is sealed before the link
runs dry (specification, "Record policy and the flush bound"). Stage 2
lowers the ``record_max`` that goes into the cut for that dispatch alone.
The row, the full test of the summary and the backlog share keep the
flow's own ``record_max``.

Each class has its own pointer, and the two classes share one
``ctrl_pick``, which works for them in alternate cycles. The request
vector and the pointer of one class go in on even cycles and those of the
other on odd ones, and ``ctrl_pick`` reads its vector in stages 1 and 5
and its pointer two cycles before stage 1, so each pick comes from one
class alone. A full pick that cannot go when it arrives waits in its
lane's parked register, one a lane, and the pointer moves past it. Without
that, a pick on a busy lane came back every cycle from the same pointer
and held up the full records of the other links (run 5 of the run record
of work conservation).

The bitmap shows a full dispatch's outcome ``FULL_LAG`` = 20 cycles after
stage 12: three stages to the summary write, the registered summary, the
decoded write, the request vector and up to a cycle until it holds the
flow's class, seven stages of ``ctrl_pick``, five of the link look-up and
a cycle to spare. Until then a pick of that flow may be stale, so the
flow cools. A lane keeps the flows of its two dispatches in flight and of
its last three full dispatches, each of those with a count of 26 cycles
from stage 6. A pick or a parked record of one of these flows waits, and
every other flow of the lane may go at once. The picks are compared with
the tracked flows three cycles before they are checked, which is safe
because a flow that starts to be tracked since then was dispatched on the
same link, and that link still settles. A parked record is compared with
them two cycles before it is checked, on the same argument, and the due
pick is worked out a cycle ahead from the heads' next values, apart from
the links' settling, and registered one-hot. A due head whose flow is in a
full dispatch before stage 12 waits too, so two requests of one flow
never meet in the holding queue. After a due dispatch nothing cools, and
a full pick that went stale is refused in the pipeline.

A due dispatch cuts all that fits. A full dispatch needs a full record.
The pointer stays on a flow until it has been given 4,096 chunk bytes in
its turn, which makes the service of full records fair in bytes rather
than records. A pick that waits for its lane or for its flow's cooling
moves the pointer past the flow, so under load a turn often ends after
one record. The scheduler does not ask whether an engine is free. The
pipeline checks every dispatch in stage 4 against the row and a ready
engine of the flow's class, and refuses it when there is none, which costs
only its own lane one loop. A stale or refused full pick moves the pointer
past its flow. A due dispatch pops its entry when its record closes the
segment, or when it leaves the flow with nothing to send on that link. A
record cut shorter by ``record_max``, the window or ``SHORT_CUT`` keeps the
entry at the head. A due dispatch always cuts the flow's oldest record, so
an entry whose segment full records have already sent serves the next
segment early, or is popped by a dispatch that cuts nothing. An entry
whose flow closed its window meanwhile is popped the same way when it
reaches the head. A due head
waits only for the room of a refused due chunk, so a 27-byte due chunk
never waits behind a refused 4,122-byte full one.

We tried to issue only while an engine of the class was free. An AES-GCM
slot raises ``job_ready`` only when its core can take a job at once, and
the job then needs a dispatch at stage 3 and the key unit's six cycles
before it reaches the slot, so every cycle the scheduler waits on top is
lost to the core. On SKU B with 1-byte records that gate left a link at
83.9 % of the stream with ChaCha20-Poly1305 and at 91.9 % with AES-256-GCM.
Without it, a dispatch reaches stage 4 about every six cycles under load,
half of them are refused, and the time from ``job_ready`` to the claim is
6.0 cycles, against 8.4 with one dispatch per lane (runs 6 to 8 of the run
record of work conservation).

Which of the refused dispatches come back first decides which bytes wait,
so a class whose engines are all taken is served differently. Stage 5 tells
the scheduler of every dispatch that had a record but found no free engine
of its class, and the class counts as saturated for 63 cycles after each
such refusal. While it is saturated, its full picks wait as long as one of
its due heads is due, and stage 11 pops the entry of each committed due
dispatch of the class, even when its segment has more to send. The
flow's later segments keep their own places, so the class seals the
segments of every link in the order they arrived. A flow whose open
segment still has bytes and which has no other entry joins the back again
with a new time, so a flow that keeps adding spans of one type cannot hold
the head. Such a flow waits ``T_FLUSH`` for its next turn outside the
work-conserving cut. Without the rule a refused round-robin turn was
lost. One entry a flow, sent to the back after each record, is not enough
either, because a byte then waits a turn for every record of its own flow
ahead of it while newer bytes of other flows go first (specification,
"Record policy and the flush bound"). The second FIFO of each link is what
lets the due orders alone carry the class. With one FIFO a link had one due dispatch in flight, and with
more than half of them refused that link kept only 95.1 % of the stream
(run 25 of the run record of the 1-byte rate runs).

Dispatch rate
^^^^^^^^^^^^^

A link at line rate with 1-byte records needs one record every 35.0 cycles
(a 27-byte chunk at 120.6 MB/s is 224 ns). A dispatch that is offered in
cycle 0 passes the dispatch slot, the grant and the holding queue and
enters stage 0 in cycle 5 at the earliest. Its outcome leaves stage 6 in
cycle 11 and stage 12 in cycle 17. The scheduler frees the lane in the
next cycle, and the next dispatch of the lane is offered two cycles later.
The loop of a lane is thus at least 14 cycles for a full dispatch and 20
for a due one. The designs we weighed give, for 1-byte records of one
class on one link:

.. list-table:: Dispatch loop per link, 1-byte records of one class
   :header-rows: 1

   * - Design
     - Due records only
     - Full records only
   * - One dispatch per link, the link cooling ``FULL_LAG`` = 18 after a full one (commit 1e262e7)
     - 20 cycles
     - 20 + 18 = 38 cycles
   * - One dispatch per lane, the lane cooling ``FULL_LAG`` = 20 (commit 3815add)
     - 21 cycles
     - 20 + 20 = 40 cycles
   * - One dispatch per lane, cooling per flow
     - 20 cycles
     - 20 cycles
   * - A due and a full dispatch per lane, full freed at stage 6, cooling per flow (commit 78bbf51)
     - 20 cycles
     - 14 cycles
   * - As above, with two due orders a link and a due dispatch of each in flight (this design)
     - 10 cycles
     - 14 cycles

The first two cannot send a full 1-byte record every 35 cycles on a link
by themselves. The first kept line rate only because due records, which
do not cool, came in between, and the runs showed it with 98.0 % of the
stream on one link of ``rate_chacha_1``. In the second the pointer also
stayed on the cooling lane's flow, so the other links got no full picks
meanwhile, and SKU B's 1-byte runs fell to 84.9 to 95.8 %. With two due
and a full dispatch in flight, a lane that has both kinds of record could
dispatch every 5.8 cycles (1 / (1/14 + 2/20)), and settling holds a link
to one dispatch in 9 at most. Over 768 µs of SKU B's ``rate_aes256_1`` we
measured 12.0 cycles on average from the dispatch slot to stage 6 (11 at
least), 18.0 to stage 12 (17 at least) and 14.3 between two dispatches of
a link (9 at least), against the 35 that line rate needs. In
``rate_chacha_1`` the figures were 11.5, 17.5 and 20.7.

Each committed dispatch reserves ``length + 26`` bytes on its link in the
same cycle, takes ``dst`` from ``eg_alloc`` and the epoch from the row, and
passes the job to the key unit's job queue. A dispatch commits only while
the row's epoch is its link's current one (see "Restarts and epochs"). The key unit reads the three key rows of one
job at a time (six cycles) and offers the job to the chosen engine.

Stage 4 chooses the engine among the free engines of the flow's class, in
rotation. An engine is free while its ``job_ready`` is high and no job is
on its way to it. A dispatch or prep that commits in stage 5 claims its
engine, and the claim lasts until the engine takes the job, so the job
queue never holds more than one job per engine and two dispatches in
stages 4 and 5 never choose the same engine. A slot drops ``job_ready`` in
the cycle after a take, while the ready bits of stage 4 are a cycle old,
so stage 4 may then send a job to a slot that has just filled. The job
waits in the key unit until the slot takes again, with the jobs for other
engines behind it. After a record of more than 64 bytes that can take
hundreds of cycles (``keyupdate_closed`` idled 342 cycles on SKU A), so
the claim of such a job lasts a cycle past the take. After a shorter job
the slot takes again soon, and the job that waits for it arrives sooner
than one that is refused and dispatched anew. With the longer claim after
every job, SKU A's ``rate_light`` carried 98.0 % of the stream on link 0
instead of 98.9 % (run 11 of the run record of work conservation).

Ingress pacing keeps, per link, the sum of every flow's share. The share
is the stream that the flow could send now: its sealable bytes (before a
key switch that waits for its key, and within the window after the 22-byte
overhead) plus 26 for each record they will become. The records are one
per boundary inside the sealable bytes, one more, and
``(sealable - 1) >> ceil(log2 record_max)`` for the cuts at
``record_max``. Stage 11 compares each boundary's distance with the three
numbers whose minimum is the sealable count, so no compare waits for that
minimum, and stages 12 to 14 add the parts, one adder a stage. A share is
at most 16,384 + 9 x 26 + 255 x 26 = 23,248 bytes, so it fits its 15 bits.
``withhold`` is asserted while the sum plus ``eg_unsent`` exceeds
``E_MAX``. The shares are updated with every summary write, and
``withhold`` follows five cycles after each write. The scheduler also
gives each link's slack (``E_MAX`` less the sum and ``eg_unsent``) to stage
3 for the deferral below.

Record policy arithmetic
^^^^^^^^^^^^^^^^^^^^^^^^

A link carries 120.6 MB/s of stream in full frames. Everything ahead of a
new byte on a paced link fits in ``E_MAX`` and the window that the
processor still holds, and the due orders seal it oldest first. A byte
inside its window is due at most ``T_FLUSH`` = 25 µs after arrival, and
the largest partial record (4,095 bytes) seals in 23.1 µs on an AES-256
engine. The specification ("Record policy and the flush bound") works out
the worst wait from these figures. The defaults in cycles are ``T_FLUSH`` =
3,906, ``E_MAX`` = 8,192 bytes and ``CUT_LOW`` = 3,072 bytes.

A byte's arrival is the stamp that its link's parser gives the span: the
core time at which the framing committed the frame that holds the span's
last byte (see "Message parser" in the link unit section). The due order
and ``T_FLUSH`` count from that stamp, as do the late counters. A record
counts as late when its result arrives more than ``LATE_AGE`` = 15,469
cycles (99 µs) after its stamp. The commit follows the frame's end at the
pins by about 83 ns (at most 83.2 ns over a run of ``rate_chacha_1``), so
the remaining microsecond is margin, and a byte sealed more than 100 µs
after its frame reached the pins counts.

Stamps are kept for two groups of staged bytes, the oldest span (``t_old``)
and everything from ``split`` on (``t_new``). When a record passes
``split`` the second time becomes the first. A record is judged by
``t_old``, which is the stamp of the first span of its group and never
later than that of any byte in the record. So LATE_BYTES and FLOW_LATE
count every byte sealed late, and with it the other bytes of its record
and of records judged by the same stamp, which can have arrived later and
not be late. A span that the processor splits over several frames is
stamped by its last frame, so the wait of its earlier bytes before that
frame is neither bounded nor counted (README, known issues). Times are
24-bit cycle counts, so a byte staged for more than 107 ms is judged
modulo that.

A window update that opens a flow beyond ``E_MAX`` worth of bytes cannot
meet the bound for all of them, so we rank its full records behind every
due byte. Stage 4 compares the flow's staged bytes with its link's slack
when a WINDOW raises the edge, and sets ``defer`` when they are larger.
While ``defer`` is set and the flow has a full record, stage 11 keeps it
out of the due order, and pops it when a due dispatch leaves it so. Its
full records still go by the round robin, so the link and the engines stay
busy. We first let a deferred flow's full records go only while its
link's egress ring held less than ``E_MAX``. That left the AES-GCM
engines idle for up to 5,783 cycles beside eligible full records (run 6 of
the 1-byte rate runs' record), so the gate was dropped. A due
chunk waits only for the room of a refused due chunk (see "Scheduler"),
which is what keeps a due byte from queueing behind the deferred flows'
chunks. A deferred flow whose bytes no longer make a full record joins the
due order at that time, and a dispatch that empties it clears
``defer``, as do a release, an install and RESUME. A later WINDOW sets or
clears it again. The slack that stage 4 sees lags the summaries of the
requests ahead by about 20 cycles, and WINDOW messages of one link arrive
at least 9 cycles apart at line rate, so a burst of small updates can slip
past one at a time. Each that does ranks by its update time.
