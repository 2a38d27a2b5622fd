Top-level testbench
~~~~~~~~~~~~~~~~~~~

The testbench drives ``tlsr_top`` through its pins only. Around it sit the
network processor's end of the three RGMII links, a QSPI master on the
register port and a cycle model of each SRAM. The processor is a C++ model
reached through DPI. It frames and paces the ingress stream, installs keys,
reacts to what comes back and keeps a scoreboard on the reference model,
which seals every expected record itself and compares it bit for bit with
what the engine sent. The SystemVerilog side (``tb/top/tb_top.sv``) only
moves bytes between pins and the model, so almost everything a suite does
is written in C++ (``tb/top/tb_proc.cpp`` and ``tb/top/tb_suite.cpp``).

The design's own clocks come from the PLL stand-in in
``tb/models/io_cells_sim.sv``, and the ECP5 I/O cells are replaced by the
models in ``tb/models``. Everything else is the RTL as synthesized.

Link model
^^^^^^^^^^

Each link has its own receive clock of 8 ns, offset from nominal by 60,
-45 and 25 ppm on links 0 to 2, so the three links and the design's
clocks all drift against each other. The drift suite sweeps every link
between -100 and +100 ppm instead. Periods are whole picoseconds and the
fraction is carried from cycle to cycle, so the mean period is exact. The
model changes RXD and RX_CTL a quarter period before each RXC edge, as a
transmitter with internal delay does: the low nibble and DV go with the
rising edge, the high nibble and DV XOR ER with the falling edge. On the
way back it samples TXD and TX_CTL on both edges of TXC.

Framing follows the interface's "Link framing" section. Every frame we
send carries our ack and a window of 1 MiB past it (2,000 bytes in the
stall suite, so that the engine must split chunks across frames). Short
frames are padded to the 46-byte minimum payload, and header byte 3 holds
the number of padding bytes, which the link unit reads the same way. The
model sends data whenever the engine's window allows, an empty frame when
1 µs has passed since new data arrived without an ack going out, and one
at least every 10 µs. It goes back to its oldest unacknowledged byte when
no ack has moved for 50 µs, the same time as the engine's RETX_TIMEOUT
default. Acks are checked against the highest offset we ever sent, and an
ack above our current send offset after a go-back moves it up.

The restart handshake is the one in the interface, run by the same rules
on both sides. The model leaves reset in restart and sends restart frames
every 10 µs. It enters restart when it accepts a new epoch from the engine
while running, and when a suite takes its own receive side down, and every
entry starts a new epoch of ours and makes every flow of the link idle. It
leaves restart on the first frame, restart or not, whose echo equals its
own epoch, without waiting for a new engine epoch. That frame is used for
nothing else, so its payload and ack are dropped and the engine sends them
again.

Once it has left restart, so that the engine has taken our epoch and its
flows are idle, the model installs for each flow the key that is in force
(the key after a switch whose bytes before it have all come back). It
then sends RESUME with the next sequence number and window position,
followed at once by a LIMIT and then a WINDOW, and sends every pending
byte again in the spans and key switches it was first sent in. The LIMIT
goes after every RESUME, because one sent just before a restart is lost
with the stream. The key of a switch that is sent again is installed only
when the bytes before the switch have come back sealed. An install sent
earlier could reach the flow before the engine has taken the RESUME, and
would then land in the active slot.

Messages are made just before a frame needs them, one per flow in turn, so
that the link window paces them. A flow sends a span only when its ring
room allows it. Ring room is 16,384 bytes less the span bytes not yet
returned in a record, less 2,048 bytes for every boundary not yet passed.
We count a boundary at every change of content type, at every KEY_SWITCH
and, to stay on the safe side, at the start of the first span after a
RESUME. A boundary counts as passed once a record ending at it has been
seen, except a KEY_SWITCH, which holds its 2,048 bytes until a record
after the switch has been seen. The model sees records only after its reaction time (2 µs by
default, 20 µs in the stall suite). The window of each flow works the same
way: the model raises it to the last record's end plus the flow's window
size whenever it can move by a quarter of that size.

Errors are injected at random in both directions. Outgoing frames are
dropped or sent with a bad FCS, and incoming frames are dropped after their
checks, as if their FCS had been bad. A receive clock can be stopped for a
set time. The frame on the wire at that moment is cut short, and the model
sends idle after the clock returns.

Checks on the engine's frames
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every frame the engine sends must have seven preamble bytes and the SFD, a
good FCS, no TX_ER, EtherType 0x88B5, the addresses of the interface, a gap
of at least 12 bytes before it and zero in the reserved flag bits. Header
byte 3 is the padding count. It may only appear in a minimum-size payload,
and a restart frame, which has no payload, must carry it. Acks must not
pass the highest offset we ever sent, and stream bytes must not pass the
window we gave.

Every good frame must carry the fields of one epoch. A restart frame has
offset 0 and no stream. The ordinary frames of one engine epoch all carry
the same echo, because the engine accepts a new epoch of ours only by
entering restart, and their ack and window never move back. An echo must
be an epoch that we have sent. A frame that starts below our receive
offset is dropped as the interface says, but the bytes it repeats must
equal those we took the first time. The model keeps the last 32 KB of the
engine's stream for that compare. These checks are not excused around
resets. While
a reset is being tested, bad frames within 30 µs of the reset request (70
µs for the 50 µs clock stop) are counted but not failed, because a reset
may cut a frame.

Register port master
^^^^^^^^^^^^^^^^^^^^

``tb/top/qspi_master.sv`` runs mode 0 at 50 MHz. It changes IO while SCLK
is low, samples read data just before each rising edge, releases IO for
the 8 dummy clocks and keeps CS_N high for 40 ns between transactions. It
takes its transactions from the model. A key install is one write burst
from 0x001000 to 0x001030 (KEY0 to KEY7, IV0 to IV2, the undefined word at
0x00102C, which the slave ignores, and INSTALL), followed by reads of
INSTALL_STATUS until busy clears. In the ``flows512`` suite on SKU A the
512 installs took 1.74 ms of simulated time, 3.4 µs each.
The model gives each install the result it expects and fails on any other.
It takes a key into the scoreboard only when the answer is ACTIVE or
PENDING.

Register accesses go in the order the model queues them, except that a
suite can put a read or write at the front (a FLOW_STATUS read right after
a restart, for example). Such an access also goes ahead of the
INSTALL_STATUS reads of an install under way. A new install never does,
because a write to INSTALL while busy is ignored and the model would take
the earlier install's answer for its own.

A key update is installed only after a read of FLOW_STATUS shows the flow
running, and the read is repeated every 5 µs until it does. If a link
loss falls between the read and the install, the install answers ACTIVE.
The model then takes the key as not in force and installs the key in force
again before RESUME, as after any restart. The scoreboard keeps the key
that records are sealed under apart from the last key installed for each
generation, so that a pending install of the generation in force cannot
change the expected key of records still on their way. A switch taken
while an install of its generation has been written but not yet answered
uses that install's key, because the engine may already be sealing under
it when the status read is still under way.

INSTALL stays busy while a key preparation of the flow is in an engine.
The testbench sees every job and result of the five slots on nets of
``tlsr_top`` and fails when INSTALL_STATUS reads not busy while a
preparation of that flow, dispatched before the read began, has not
returned.

SRAM model
^^^^^^^^^^

``tb/models/sram_nobl.sv`` models one 2M x 36 pipelined NoBL part. It
samples CE_N, WE_N, BW_N and A on each rising edge of its clock. Write data
is taken from DQ at the second rising edge after the address, lane by lane
under BW_N. Read data of an address sampled at edge n is driven from the
clock-to-output delay after edge n+1 and held until the hold time after
edge n+2, so the controller sees it at edge n+2, and DQ floats otherwise.
A read that follows a write to the same address returns the new data.

.. list-table:: SRAM model settings
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+sram_tco_ps=``
     - 3000
     - clock-to-output delay of read data
   * - ``+sram_toh_ps=``
     - 1000
     - output hold after the next edge
   * - ``+seed=``
     - 1
     - also seeds the power-up contents

Both delays must stay below the 8 ns period. The memory powers up with
random bytes of good parity, so a design that reads words it never wrote
gets garbage, and the model counts such reads. With
``+sram_random_parity``, or when the testbench calls its ``power_up(1)``
task as ``sram_parity`` does, the parity bits are random too, as in a real
part, so a read that checks a lane nobody wrote reports a parity error
about half the time. While the model drives DQ
it compares the bus with its own value on both clock edges and fails on a
difference. A second driver of the same value goes unseen in Verilator,
which has no unknown state, so contention is only fully checked in a
four-state simulator. Unknown address, control or write data fails too.

Scoreboard
^^^^^^^^^^

For every flow the scoreboard keeps both key generations, the bytes sent
and not yet returned, with their content types and key switches, the next
sequence number, the window position, the highest window edge sent and the
record limit. Each chunk that arrives is checked as follows.

.. list-table:: Checks on each chunk
   :header-rows: 1

   * - Check
     - Fails when
   * - flow and link
     - the flow is not in use or is bound to another link
   * - record header
     - the header is not 0x17 0x03 0x03 with a length of content plus 17
   * - boundaries
     - the content is empty or runs past a change of content type or a key switch
   * - record limit
     - the content is longer than ``min(limit - 1, 4096)``
   * - window
     - the record's end (position plus content plus 22) passes the highest edge sent
   * - sealing
     - the chunk differs from ``seal_chunk`` of the next unreturned bytes under the key in force and the next sequence number

A key switch at the head of a flow's pending bytes takes effect before the
next record, with sequence 0. Because every record is compared with the
next bytes in order, a byte sealed twice, skipped or out of order always
shows as a difference. When a chunk differs, the scoreboard also tries to
open it with the expected key and sequence number and says whether the
plaintext or the key and nonce were wrong. At the end every byte sent must
have come back and every register operation must have finished. Bytes that
were pending across a restart are sent again by the model, so they must
come back too.

Work conservation
^^^^^^^^^^^^^^^^^

An assertion in ``tb_top.sv`` watches the engines in every suite. A class
of engines (AES-GCM or ChaCha20-Poly1305) counts cycles in which one of its
engines has ``job_ready`` high, none of them takes a job, and a record of
that class is eligible. The suite fails when the count passes 128, the
bound that the specification derives from the pipeline depths (see
"Record policy and the flush bound"). ``+idle_bound=N`` changes it.

What is eligible cannot be seen at the pins, so this check reads the flow
context through hierarchical references. These, and those of the pipeline
stall, of ``release_walk`` and of the prep and arrival checks, are the only
ones into the design below ``tlsr_top``:

.. list-table:: Signals read below tlsr_top
   :header-rows: 1

   * - Signal
     - Use
   * - ``u_flow_ctrl.u_sched.full``
     - the flows with a full record, as the last row write left them (window and key ready)
   * - ``u_flow_ctrl.u_sched.head_due``, ``u_flow_ctrl.u_sched.head``
     - the heads of the six due orders (two a link, order ``2 x link + flow[0]``) and their flows
   * - ``u_flow_ctrl.disp_ready``
     - forced low by ``+break_dispatch_us=T`` for 5 µs from T, so the dispatch slot takes nothing and the check can be seen to fail
   * - ``u_flow_ctrl.g_result[e].queue_count``, ``u_flow_ctrl.res_in_valid``
     - depth of each result queue, for ``result_full``
   * - ``u_flow_ctrl.hold_room``
     - forced low during a pipeline stall (see "Pipeline stalls")
   * - ``u_flow_ctrl.select``, ``res_offer``, ``release_busy``, ``release_link``, ``walk_flow``
     - results taken during a link release walk, for ``release_walk``, and the start and end of each walk, for ``status_restart``
   * - ``u_flow_ctrl.st_valid``, ``st_req``, ``row5``, ``e_result``
     - the epoch verdict on each record result in stages 3 to 5, for ``release_walk``
   * - ``u_flow_ctrl.u_key.state``, ``u_flow_ctrl.u_key.flow``
     - the key unit's wait for a prep result, which must not end while a prep job is in a slot
   * - ``u_flow_ctrl.job_arrival``, ``u_flow_ctrl.g_result[e].entry``
     - the arrival time of each job at its take and of each result as it enters its queue
   * - ``u_flow_ctrl.e_key_clear``, ``g_slot[e].u_slot.prep_done``, ``u_flow_ctrl.rq_valid``
     - for ``reset_io_prep``: stage 5's verdict on each prep result, the cycle a slot finishes H, and the result queues, forced empty to hold a result back
   * - ``u_flow_ctrl.jh6_valid``, ``jh6_prep``, ``jh6_flow``
     - for ``reset_io_prep``: the cycle after stage 5 sends a prep job to the key unit

A full record counts when its flow's chunk fits ``eg_free`` of its link.
The testbench takes the flow's largest chunk from its own settings: the
record limit plus 26, or the longest span plus 26 when every span changes
the content type. A due head counts only while it stays the same flow,
because a head that can no longer be cut is popped by its first dispatch.
The class of a flow is the suite of the key the model installed. Each rise
of ``flows_down`` adds ``2 x FLOWS`` cycles in which nothing is counted,
since a link release walk goes ahead of every dispatch. A core or io reset
holds the pause at ``2 x FLOWS`` cycles and as much again for each link
that it has taken down, because it takes all three and their walks run one
after another. A pipeline stall made by the testbench holds the
pause at ``2 x FLOWS`` cycles until the stall ends. Every suite prints the
longest stretch it saw for each class and for each link's due heads.

The same block counts, for each engine, the cycles in which it holds a
job whose result has not come back, which gives the busy share that the
rate runs report.

Pipeline stalls
^^^^^^^^^^^^^^^

Results have no ready, so the flow context keeps a queue per engine in
front of the flow-state pipeline (eight entries up to commit 185a930, 16
since). We could not fill one from the
pins. The pipeline grants a waiting result ahead of every source but a walk
step, a release walk lets one in after each of its steps, and the holding
queue refuses grants only while its head waits behind a request for the
same flow, which lasts the 13 stages of the pipeline at most. The result
offer takes the lowest engine first, though, so engine 4 waits while the
others keep results coming, and we have not shown how long that can last
at the pins. An earlier ``result_full`` flooded the pipeline with WINDOW
messages for one flow, and its deepest queue held 2 of 8 on SKU A and 1
on SKU B.

The testbench therefore stalls the pipeline itself. When a suite asks for
a stall, ``tb_top.sv`` forces ``u_flow_ctrl.hold_room`` low for
``+stall_cycles=N`` core cycles (3,000 in ``result_full``, 19.2 µs), so no
source is granted at all: no result, event, key request, walk step or
dispatch. The links hold their events through their own ready, and the
engines go on with the jobs they hold. Because no dispatch gets in either,
a queue can only grow during a stall by the jobs its engine held when the
stall began. A long stall therefore shows the most that an engine can put
into its queue at once, and a queue can overflow only if its engine can
hold more jobs than the queue has entries. The stall is not a state the
design reaches, and it says nothing of a hold-up that lets dispatches in
while a queue waits.

A ChaCha20-Poly1305 slot holds up to ten jobs: eight records in the core,
one waiting in the slot while the core injects the blocks of the one
before, and one whose tag has left the core while the slot still closes
its chunk. With eight entries, on SKU B a stall longer than the time a
full engine takes to finish nine records lost results, and the queue was
safe only because the pipeline takes results often enough. The queue now
has 16 entries.
An AES-GCM slot holds its four records, the one being issued and the one
being closed, six at most by our reading of the RTL, so on SKU A no stall
of any length should fill a queue. The figures are in "Result queue and
walk runs".

Suites
^^^^^^

A suite is chosen with ``+suite=NAME``. Every suite first reads ID,
VERSION, SKU and ENGINE_CLASS and checks them, installs keys for its flows,
waits until all flows run, sends its traffic and waits until everything
has come back. It then reads the link registers and fails on a halted flow
or on LINK_STATUS other than clock present and up with the current epoch in
bits 11:8 and every undefined bit zero. Flow ``f`` is bound to link
``f mod 3`` unless a suite's row says otherwise. Suites alternate the suite of ``f / 3`` over AES-128-GCM and
AES-256-GCM on SKU A, and over all three on SKU B.

.. list-table:: Short suites
   :header-rows: 1

   * - Suite
     - Flows
     - Traffic
     - Checks beyond the common ones
   * - ``smoke``
     - 6
     - 6,000 bytes each, spans of 1 to 1,500 bytes
     - on SKU A, a ChaCha20-Poly1305 install is refused with SUITE_UNSUPPORTED
   * - ``flows512``
     - 512
     - 300 bytes each, spans of 1 to 200 bytes, keys over QSPI
     - all 512 flows on three links
   * - ``short``
     - 9
     - 3,000 bytes each, spans of 1 to 24 bytes, LIMIT 64
     - records of at most 63 bytes, many short frames
   * - ``stalls``
     - 9
     - 8,000 bytes each, flow windows of 700 bytes, our window 2,000 bytes
     - reaction time 20 µs, acks delayed 4 µs, records sized by the window
   * - ``errors``
     - 9
     - 8,000 bytes each
     - 2 % of frames dropped and 2 % with a bad FCS, each way; RX_DROPS covers every bad FCS we sent and TX_GOBACKS is not zero when frames with data were dropped
   * - ``drift``
     - 9
     - 12,000 bytes each
     - each receive clock swept between -100 and +100 ppm
   * - ``reset_core``, ``reset_io``, ``reset_rx0`` to ``reset_rx2``
     - 9
     - 12,000 bytes each
     - RESET_CTRL of one domain 30 µs into the traffic; an ID read (core and io) or a frame start (receive domain) in the first cycle after the reset ends; STATUS shows the reset, IRQ_N is asserted for core and io and released when STATUS is cleared; the link restarts (all three for core and io, no other link for a receive domain) and every flow resumes
   * - ``reset_io_prep``
     - 9
     - 12,000 bytes each
     - six ``io_clk`` resets, each at the first prep job taken after the last reset ends: 1, 10 and 40 cycles after the take (an AES-128 prep takes about 48), in the cycle the slot finishes H, in the cycle its result leaves the slot, and once more so with every result queue held until the key unit's next prep is taken; a seventh in the cycle after stage 5 sends a prep job, which must be taken once after the reset and not asked for again; then an eighth 10 cycles after a record job of 256 bytes or more enters a slot. Every install ends, every link restarts at least once and every flow resumes; the first four preps are lost in their slots and the next two results pass the boundary; LATE_BYTES stays 0. The case is in ``tests/cases/reset_io_prep.txt``
   * - ``rxc``
     - 9
     - 12,000 bytes each
     - RXC stopped for 1.9 µs on link 0, 2.1 µs on link 1 and 50 µs on link 2, with key switches on link 2 just before its stop, so that records across the switch are lost; LOSSES must grow by 0, 1 and 1, link 0 must not restart, and at least one record must be sealed again and one switch sent again after the restart
   * - ``keyswitch``
     - 6
     - 12,000 bytes each
     - flow 0 sends KEY_SWITCH before its install; flow 1 gets an install that answers PENDING and a second one that answers PENDING_BUSY, and FLOW_STATUS shows the pending entry; flow 2 switches twice in a row

The model can also restart on its own at a chosen epoch, at once or at a
set time, keep its link quiet, and hold its ack where it is while spans go
on in short frames. Suites see each engine frame as its offset arrives and
again when it has ended.

The directed suites below each work one case of the design review or of
the protocol models through the pins. Unless a row says otherwise they use
9 flows of 12,000 bytes, and each also checks, after the traffic, how many
times the model restarted each link and by how much LOSSES grew on each
(a restart that should not happen, or a loss not counted, fails).

.. list-table:: Directed suites
   :header-rows: 1

   * - Suite
     - Case
     - Checks beyond the common ones
   * - ``keyupdate_closed``
     - 101 flows. Flows 1 to 100 keep their windows shut, and each takes a pending key and sends KEY_SWITCH before the install lands. Flow 0 has an open window and updates twice in a row beside them.
     - Every install answers PENDING, so no flow runs out of pending entries. No byte of flow 0 waits more than 100 µs to be sealed. The 100 flows end under the new generation once their windows open.
   * - ``keyupdate_twice``
     - Flows 1 and 5 (window 4,000 bytes) send 6,000 bytes past their window, install a key and send its KEY_SWITCH. They then install the other generation every 10 µs, and the window opens after two refusals.
     - The second install answers PENDING_BUSY while the first switch sits behind the shut window, and PENDING only afterwards. FLOW_RECORDS and FLOW_BYTES match the scoreboard.
   * - ``loss_keyswitch``
     - The three flows of link 0 take a pending key and switch. We then drop the engine's frames for 60 µs and stop RXC 0 for 50 µs after 10 µs of that, so that sealed records on both sides of each switch are lost in the egress ring.
     - FLOW_STATUS bit 4 reads 0 right after the restart. Records are sealed again and switches sent again, and every resealed record is checked for key, sequence number and window like any other.
   * - ``partials``
     - Six AES-256 flows on SKU A and three ChaCha20-Poly1305 flows on SKU B, each with one 4,095-byte span behind a shut window. All windows open in one step.
     - At least one slot gets two of the partials, and no byte waits more than 100 µs from the window update to sealing.
   * - ``window_hang``
     - Flow 0 stages 13,100 bytes behind a shut window and gets 4,128 bytes of window, then a WINDOW for the rest 30 µs after its first record. Flow 3 sends KEY_SWITCH and 9,000 bytes with its install 300 µs late. Flow 6 sends 20,000 more bytes on the same link.
     - Everything drains before the time limit, and our stream on link 0 never waits more than 100 µs for window.
   * - ``oneway``
     - Our receive side of link 1 is lost for 50 µs and we restart, while the engine's receive clock keeps running. 30 µs after the link is up we send one more copy of our last restart frame.
     - The engine's epoch moves exactly once, LOSSES does not grow and the late copy restarts nothing.
   * - ``restart_leave``
     - We restart link 2 and drop the engine's frames for 80 µs. 16 µs later RXC 2 stops for 50 µs, so the engine restarts twice with no new epoch of ours in between.
     - The engine's epoch moves twice, and the link comes up and drains.
   * - ``stale_job``
     - Three AES-256 flows with 4,096-byte spans. RXC 0 stops for 2.1 µs, 0.5 µs after the first 4,096-byte job of flow 0 is dispatched.
     - A record finishes after the loss, and the restarted stream holds only records the scoreboard expects.
   * - ``update_lands_idle``
     - FLOW_STATUS of flow 0 reads running, RXC 0 stops for 50 µs, and 5 µs later a key update is installed.
     - The install answers ACTIVE and STATUS bit 9 is set. After RESUME the update is installed again and its switch is taken.
   * - ``install_tag``
     - Six AES-256 flows with 4,096-byte spans keep the engines busy. RXC 0 stops for 20 µs, and flow 0, now idle, gets 17 installs in a row.
     - INSTALL_STATUS never reads not busy while a preparation of flow 0 is out, and at least 17 preparations are seen. Records after RESUME carry the tag under the H of the last key.
   * - ``result_queue``
     - 30 flows with spans of 1 to 40 bytes, half of them changing content type.
     - At least one cycle has two results, and FLOW_RECORDS and FLOW_BYTES match the scoreboard for every flow.
   * - ``dispatch_epoch``
     - 30 flows of 1,500 bytes in spans of 1 to 4 bytes. RXC 0 stops for 2.1 µs three times, 100 µs apart.
     - No record job carries the link's new epoch before its flow has had a RESUME after the loss.
   * - ``limit_resend``
     - 3 flows of 4,000 bytes. LIMIT 64 for flow 0 goes into our stream just as RXC 0 stops for 50 µs, so it is lost, and 2,000 more bytes follow the restart.
     - Every record of flow 0 after RESUME holds at most 63 bytes.
   * - ``span_pairs``
     - 3 flows of 2,000 one-byte spans with a flow window of 256 bytes, so that span ends, span begins and WINDOW of one flow follow each other closely.
     - FLOW_RECORDS and FLOW_BYTES match the scoreboard.
   * - ``switch_late``
     - 3 flows of 200 one-byte spans, every span a new content type. Once every byte of flow 0 is back, it sends KEY_SWITCH, and its install follows 100 µs later, while 12 more one-byte spans wait for ring room.
     - The switch keeps its 2,048 bytes of ring room until a record after it is seen, so the flow never has more boundaries outstanding than the engine holds and never halts. The suite prints how many boundaries were outstanding when the install went in.
   * - ``release_walk``
     - 240 flows of 2,000 bytes in spans of 1 to 40 bytes, half of them changing the content type, so that the rows of link 1 run up to flow 238. T_FLUSH is 600 cycles, so due records of every link keep coming and each loss finds some of link 1 in the engines. RXC 1 stops for 2.1 µs three times, first 80 µs into the traffic and then 80 µs after every flow of link 1 has had RESUME again.
     - At each loss a record job of link 1 is in an engine. Over the three walks, results of link 1 are taken between walk steps, and at least one reaches stage 5 while its row still reads running, so that only the epoch compare keeps it out. No old-epoch result is applied and every current result of a running flow is. Results of links 0 and 2 come in during the walks, and FLOW_RECORDS and FLOW_BYTES of links 0 and 2 match the scoreboard.
   * - ``result_full``
     - 60 flows of 3,000 bytes in spans of 1 to 200 bytes and LIMIT 64, AES-128-GCM on SKU A and ChaCha20-Poly1305 on SKU B. Every flow stages its bytes behind a shut window, and the windows open together, so the engines fill up. Four pipeline stalls of 3,000 cycles follow, the first 3 µs after the windows open and each next one 2 µs after the last.
     - Some engine puts every job it held into its queue during a stall, no result arrives at a full queue and the queue's assertion stays silent, and FLOW_RECORDS and FLOW_BYTES match for every flow. The suite prints, per engine, the most jobs held as a stall began and the deepest queue.
   * - ``dr15``
     - Flows 0, 3, 6 and 9 of link 0 stage 16,384 bytes each behind shut windows, which open in one step. 3 µs later flow 12 sends one byte.
     - The byte of flow 12 is sealed within 100 µs and its FLOW_LATE stays 0. FLOW_LATE of each staged flow is at least what the model saw sealed more than 102 µs after arrival (the engine stamps a byte at its span end, a little after our frame), and LATE_BYTES of link 0 is the sum of its flows' FLOW_LATE.
   * - ``restart_events``
     - Flows 0 and 3 of link 0 run with spans of 1 to 40 bytes, and flow 6 is installed. Once link 0 has drained, one frame carries two spans of flows 0 and 3 that fill its first N bytes, then an event for flow 6, and our restart frame with a new epoch follows at once. The event is RESUME, LIMIT and WINDOW of the idle flow 6 for N from 24 to 80 in steps of 2, then WINDOW, LIMIT, KEY_SWITCH (after a pending install) and a 20-byte SPAN of the running flow 6 for N from 24 to 64 in steps of 4. Each position is one restart.
     - The rule of the interface's "Restart handshake": flow 6 reads idle right after the handshake and 10 µs later, and the install of its key in force answers ACTIVE. The suite stops at the first position that fails and names it.
   * - ``io_reset_repeat``
     - 15 flows with spans of 256 to 4,096 bytes, sent as fast as the windows allow. Twenty ``io_clk`` resets (RESET_CTRL bit 1), each 0 to 20 µs after every link has sealed again. At each reset links 0 and 1 hold our restart frames back for 8 to 25 µs, while link 2 answers at once.
     - After every reset each link comes up and returns a record within 400 µs.
   * - ``core_reset_rows``
     - Flow 492 is installed and left idle beside 3 flows of 3,000 bytes. 20 µs later RESET_CTRL bit 0 resets ``core_clk``.
     - From the end of the reset, FLOW_STATUS of flow 492 is read 20 times at 0.5 µs intervals, ahead of every other access, and reads 0 every time.
   * - ``sram_parity``
     - One flow, with the SRAM models powered up with random parity bits. 20 spans of 1 to 100 bytes, each sent once the one before has come back sealed.
     - STATUS bit 8 (SRAM parity error) stays clear.
   * - ``resume_running``
     - 9 AES-256-GCM flows in spans of 512 to 4,096 bytes. When a record job of flow 0 of 512 bytes or more enters an engine, flow 0 gets RESUME at new numbers. It is installed again once it reads halted, and started at new numbers 150 µs after the install answers. Flow 1 gets RESUME at new numbers once all its bytes are back.
     - The rule of the interface's "Flow binding and resume": flow 0 reads halted within 200 µs and LINK_HALTS of link 0 grows by 1, its records cut before the RESUME come back under the old numbers ahead of the new ones, every byte is sealed once, and INSTALL reads not busy only when no record of flow 0 is in an engine. Flow 1's next record carries its new sequence number.
   * - ``peer_epoch``
     - Link 2 drains, and we restart it at epoch 0 and then at epoch 16, both while it is idle. We then restart link 1 at epoch 210 under traffic.
     - Each handshake completes within 200 µs and the flows resume. The engine's epoch moves once for our epoch 16, so it is taken as new and not as a repeat of 0, and its echo carries our whole epoch byte. Link 1 restarts once and link 2 twice, and LOSSES does not grow.
   * - ``restart_fields``
     - 9 flows in spans of 1,024 to 4,096 bytes keep the links sending full frames. The receive domain of link 1 is reset (RESET_CTRL bit 5), RXC 2 stops for 2.1 µs, and we restart link 0 eleven times. Before each of these restarts the spans of link 0 wait 40 µs behind shut windows, so that a backlog keeps its frames full, and our side goes quiet. At the start of the next engine frame our restart frame is timed to end 52 to 92 ns before the frame after it would start, taking the current frame as a full one followed by the 12-byte gap. A frame that ends short before our restart has gone out cancels it, and the next frame is taken.
     - The frame checks above at every restart entry with a data frame decided and waiting. Link 0 restarts exactly 11 times and links 1 and 2 once each, so no stale echo may add a handshake. At least 8 of the 11 restarts must come behind a full frame, or the case was not reached.
   * - ``goback_ack``
     - 9 flows in spans of 1,024 to 4,096 bytes. Three times, 60 µs apart, our ack stays put on all three links for 150 µs while spans go on in frames of at most 256 bytes, so the egress rings fill and the engine goes back more than once. When the next engine frame then starts below our receive offset, our ack goes out alone and reaches the engine early in that frame, about one frame before the next one.
     - Every repeated byte equals the one first received. All 9 acks are released at a go-back frame, and no link restarts.
   * - ``restart_window``
     - Two flows on link 0 send 4,096-byte spans and two on link 1 send 64-byte spans, 16,384 bytes each. Once the links drain, we restart link 0 and then link 1, each once the other's flows have resumed. After a second round of the same traffic the receive domains of the two links are reset in the same way (RESET_CTRL bits 4 and 5).
     - Before each restart the window lies at least 6,144 bytes past the ack. Until the flows have resumed and 20 µs more have passed, no restart or ordinary frame of the new engine epoch advertises more than 3,072 bytes past its ack. Only RESUME, LIMIT and WINDOW are sent in that time, so the ack stays within the first 512-byte block. Each link restarts twice.
   * - ``status_restart``
     - Flows 0 and 1 run on links 0 and 1, and flows 200 to 203 are installed on link 2. ACK_INTERVAL is 160 cycles. Once every link has drained, flow 202 takes a key update that it never switches to, and we restart links 0, 1 and 2 together. As soon as link 2 is up, flow 200 gets RESUME alone (no install), LIMIT, WINDOW and a 109-byte span. We then read FLOW_STATUS of flows 201 to 203, read FLOW_STATUS of flow 200 until it shows running and install a key update of the other generation for it. The other flows of the restarted links are installed and resumed only after that. A second round does the same with links 1 and 2 only.
     - The rules of the interface's "Restart handshake" and "Flow binding and resume", and of its key install. Flows 201 to 203 read idle on link 2 with bit 4 clear, every read of flow 200 before it runs reads idle with bit 4 clear, and its key update answers PENDING. Every record after the RESUME, the one of the 109-byte span first, is sealed under the key in force, and the flow then switches to the update. The reads of flows 201 to 203 must come before the release walk of link 2 starts, and the first read of flow 200 before it ends, or the case was not reached. Links 0, 1 and 2 restart once, twice and twice.

In ``restart_events`` the event must reach the flow context within a
cycle or two of the restart entry. The parser takes a few hundred
nanoseconds a span, so the frame waits until link 0 has drained, or the
event would still be in the stream buffer when the restart drops it. Two
bytes more before the event offer it about one core cycle later, which
is why RESUME goes in steps of two. The suite restarts link 0 more than
a hundred times, so our epochs go back to 1 after 15 there, and the
width of the epoch byte is left to other suites. In ``io_reset_repeat``
the release walks of the three links run one after another, so link 2
leaves restart while the walk has not yet reached its flows, and any
dispatch of an old-epoch row then meets the new egress ring. In
``sram_parity`` every record ends beside lanes that nothing has written
since power-up, because each span is sealed alone.

The case of ``status_restart`` lasts only while the rows of link 2 show the
state of before the restart, which at 512 flows ends a few microseconds
after link 2 is up, when its release walk reaches them. So the other
flows of the restarted links wait with their installs and the register
port is free when link 2 comes up, and the reads go ahead of the queue.
Our restart of link 2 goes 100 ns after the others, because entries in
the same few cycles fall in either order with the phases of the receive
clocks, and the release of link 2 must queue behind theirs. The RESUME
goes in the frame after our first ordinary frame, since the engine
leaves restart on that frame and drops its payload. When the update
answers ACTIVE, the model takes it as the key in force once the record
of the 109-byte span is back, so the second round is judged on its own.
The suite finds the start and end of each release walk from
``release_busy`` and ``release_link``. With ``+tb_fault=status_late``
the reads wait 5 µs and both rounds fail as not reached.

Every suite also fails when a record job carries the link's new epoch for a
flow that has had no RESUME since its link's epoch moved, which is the
rule of the flow-state pipeline in the specification. Only
``dispatch_epoch`` aims at it. Two more checks run in every suite. A
result must enter its queue with the arrival time of its own job, where
the jobs still in a slot when ``xrst_core`` falls are taken as lost. And
the key unit must not end its wait for a prep result while a prep job is
in a slot. ``reset_io_prep`` aims at both.

The reset suites find the end of each reset from ``core_rst``, ``io_rst``
and ``rx_rst`` of ``tlsr_top``. Besides these and the signals of the work
conservation check the testbench reads only ``eg_free``, ``ring_valid``,
``ring_ready``, ``ring_wr``, ``link_epoch``, ``link_down``,
``flows_down``, ``slot_class``, ``slot_rst``, ``job_valid``,
``job_ready``, ``job``, ``res_valid`` and ``res``, all nets of
``tlsr_top`` itself. Every suite reports the
worst wait of a byte to sealing and to its return, as described under
"Rate runs", but only the rate runs check the flush bound, because the
short suites close windows and cut links on purpose.

Rate runs
^^^^^^^^^

A rate run drives all 512 flows at full load for 1 ms and then drains.
The figures are taken from 100 µs after the traffic starts to 1 ms after
it, 900 µs in all. In a suite named ``rate_MIX_RECORDS``, MIX is
``aes128``, ``aes256``, ``chacha`` (SKU B only) or ``mixed``, the SKU's
own suites assigned per flow in turn, and RECORDS is ``1`` (spans of one
byte, each a new content type, so every record holds one byte), ``64``
(LIMIT 64) or ``full`` (spans of 1 to 1,500 bytes, one content type). The
other rate runs use the SKU's own suites:

.. list-table:: Other rate runs
   :header-rows: 1

   * - Run
     - Traffic
     - Checks beyond the common ones
   * - ``rate_random``
     - Spans of 1 to 16,384 bytes, drawn log-uniform so that short and long ones both occur and sent in SPAN messages of at most 4,096 bytes. A new span changes the content type with a chance of 0.2. Each flow gets a LIMIT from 64 to 16,385. 400 µs in, every flow whose number is 5 modulo 32 (16 flows) takes a key update.
     - Every switched flow seals a record under its new key.
   * - ``rate_rxc_stop``
     - RXC 0 stops for 50 µs 550 µs after the start.
     - Links 1 and 2 are checked as usual over the whole window, and link 0 is not. Link 0 restarts once, LOSSES grows by 1 on link 0 only, and every byte of its flows comes back once.
   * - ``rate_light``
     - Flows 0 to 2, one on each link, send spans of 1,024 to 4,096 bytes at line rate. The other 509 flows send a span of 1 to 16 bytes on 2 % of their turns, and the processor reacts in 20 µs.
     - The flush case of DR-2.
   * - ``rate_fairness``
     - Flows 0 to 2, one on each link, have open windows and always have bytes staged (spans of 1,024 to 4,096 bytes whenever their ring room allows). The other flows send a span of 1 to 16 bytes on 10 % of their turns.
     - Every light byte is sealed within 100 µs, and each heavy flow takes the rest of its link, at least 50 % of the full-frame stream. The run prints the heavy and light shares of each link.
   * - ``rate_keyupdate``
     - The traffic of ``rate_mixed_full``. Every 150 µs, five times, four flows of each link install a new key and switch to it, 60 flows in all.
     - Every switched flow seals a record under its new key. The run prints the worst wait of the other flows and of the switched ones, to compare with ``rate_mixed_full``.
   * - ``rate_chacha_1_spread`` (SKU B)
     - 192 ChaCha20-Poly1305 flows, 64 a link (flows 0 to 63 on link 0, 64 to 127 on link 1, 128 to 191 on link 2), the rest unused. Each SPAN carries one byte for a flow of its link drawn at random, and its content type is drawn from 20 to 23, so about three spans in four change it. A flow is passed over while its ring room is too small, counted as the interface counts it (no boundary at the first span after RESUME). Each receive clock runs at a fixed offset drawn from the seed within ±100 ppm.
     - LATE_BYTES of each link and FLOW_LATE of each flow, read at the end, are at least the bytes that we saw sealed more than 100 µs after their frame ended at our pins. The run prints, per link, both counters, that count, the count past 102 µs and the worst wait with its flow.

For each link a run reports two figures over the window: the wire busy
time (bytes in frames plus the 12-byte gap after each, over all byte
times) and the new stream, which counts only stream bytes taken in order
for the first time, as a share of the 120.6 MB/s that full frames carry
(1,484 stream bytes in 1,538 byte times). Retransmissions raise the first
figure but not the second, so only the second shows that the link is full
of sealed records. Stream bytes count when their frame ends, so the
second figure can pass 100 % by one frame, 1.4 % of the window.

The run also reports per link LATE_BYTES, the lowest ``eg_free`` and the
worst wait of a byte to sealing, and per engine the share of the window's
cycles in which it held a job. A byte's wait to sealing runs from the end
of the frame that first carried it to the engine's write of the last byte
of its chunk into the egress ring, which the testbench sees on
``ring_valid`` and ``ring_wr`` of ``tlsr_top`` (writes of an old epoch are
left out). Its wait to return runs on to the end of the frame that brought
the record back, so it also holds the egress queueing.

A rate run fails when a link's new stream is below 98 %, when LATE_BYTES
of a link is not zero, when a byte waits more than 100 µs to be sealed,
or when no seal time was seen at all. Bytes that were pending across a
restart have no bound and are left out. The work conservation check runs
as in every suite.

The late counters are judged from our pins, because the interface counts
a byte as late from its arrival. A span's stamp is the commit of the frame
that holds its last byte, which follows that frame's end at the pins by
about 83 ns, and the testbench takes the same frame as the span's
arrival. No margin is taken off the bound, and ``dr15`` judges FLOW_LATE
the same way.

``rate_chacha_1_spread`` runs seed 20 in ``make tb-rate``. Its worst
wait comes in the first 130 µs of traffic, so a longer run adds nothing
to it. When the traffic starts, the links' windows stand 2,560 to 2,910
bytes past our acknowledged stream, an allowance set while the stream held
only RESUME, LIMIT and WINDOW messages, and the processor fills them at
once with 360 to 420 one-byte spans a link. From then on the two
ChaCha20-Poly1305 engines take 15 record jobs a microsecond without a
break, and the last spans of that first burst wait longest (DR-57). On
the RTL of ddadd92 seeds 20 and 63 of seeds 1 to 144 miss the bound, and
the others pass with worst waits from 70.7 to 98.7 µs (median 81.2 µs)
and at least 98.5 % of the stream on every link. A run takes 14 to 25 s
with six at a time.

.. list-table:: ``rate_chacha_1_spread`` on the RTL of ddadd92, seeds that fail
   :header-rows: 1

   * - Seed
     - Receive clocks (ppm)
     - Worst wait to sealing
     - Bytes past 100 µs
     - LATE_BYTES, FLOW_LATE
   * - 20
     - −82, +93, +36
     - 102.6 µs, flow 105 on link 1
     - 1
     - 0, 0
   * - 63
     - −54, −26, −16
     - 102.2 µs, flow 141 on link 2
     - 1
     - 0, 0

Seeds 1 to 48 give the same figures at 512 flows as at 560. With the
clocks at the fixed 60, −45 and 25 ppm of the other runs
(``+ppm=60,-45,25``) seeds 63 and 66 of 1 to 72 fail instead, with 100.2
and 101.6 µs. On the RTL of 0691f86 every seed of 1 to 144 passes at 560
flows, with worst waits from 64.7 to 80.2 µs (median 69.6 µs), at least
98.6 % of the stream on every link and no late byte.

Running it
^^^^^^^^^^

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Runs
   * - ``make tb-top``
     - every short suite on both SKUs, ``TB_JOBS`` at a time (four by default), and prints ``N passed, N failed``
   * - ``make tb-rate``
     - the rate runs, two at a time (the ``rate_chacha`` runs on SKU B only)
   * - ``make tb-long``
     - the race-prone directed suites (``stale_job``, ``dispatch_epoch``, ``restart_leave``, ``oneway``, ``loss_keyswitch``, ``install_tag``, ``result_queue``, ``reset_io_prep``, ``update_lands_idle``, ``partials``, ``keyupdate_twice``) on seeds 2 to 9, both SKUs, about four minutes
   * - ``make tb-self``
     - the model's own checks below
   * - ``make tb-gate``
     - ``smoke`` on the synthesized netlist of each SKU (see "Netlist run")
   * - ``make engine-gate``
     - the cipher-core testbench on netlists of the ChaCha20-Poly1305 and AES-GCM cores
   * - ``make tb-fourstate``
     - the four-state run in Icarus on each SKU
   * - ``make tb-cover``
     - every short suite on both SKUs with line coverage, and the per-file summary

The two testbench binaries are built in ``build/tb/skuA`` and
``build/tb/skuB`` (in ``build/tb560`` with ``FLOWS=560``, so that each
flow count keeps its own binaries) and rebuilt from an empty directory
when the content of any input changes. Verilator does not track our C++ headers, so an
incremental build can link objects made against an older header, and we
saw exactly that once (a flag written by one object was read at another
offset by the other). A SKU that does not build fails all its suites.
A suite written ``NAME/SEED`` in ``TB_SUITES`` runs with ``+seed=SEED`` and
logs to ``SKU-NAME-sSEED.log``. Logs go to ``build/tb/logs``.
``TB_SUITES``, ``TB_SKUS`` and ``TB_JOBS`` narrow a run, and ``TB_ARGS``
adds plusargs to every suite (for example ``TB_ARGS=+retx_cycles=7812``). A single suite
runs as ``build/tb/skuA/Vtb_top +suite=smoke``, and these plusargs change
its settings.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+seed=N``
     - seed of traffic, keys and errors
   * - ``+flows=N``, ``+bytes=N``
     - flows in use and bytes sent per flow
   * - ``+span_min=N``, ``+span_max=N``, ``+ctype_change=P``
     - span lengths and the chance that a span changes content type
   * - ``+limit=N``
     - the LIMIT sent to every flow
   * - ``+suites=M``
     - suites used, 1 AES-128, 2 AES-256, 4 ChaCha20-Poly1305, summed
   * - ``+reaction_us=T``
     - processor reaction time
   * - ``+retx_cycles=N``
     - RETX_TIMEOUT written before the traffic starts (the register's default otherwise)
   * - ``+limit_us=T``
     - simulated time after which the suite fails
   * - ``+limit_resend=0``
     - leave out the LIMIT after RESUME, only to see ``limit_resend`` fail
   * - ``+t_flush=N``
     - T_FLUSH written before the traffic starts (the register's default otherwise)
   * - ``+idle_bound=N``
     - cycles the work conservation check allows, 128 by default
   * - ``+break_dispatch_us=T``
     - hold the flow context's dispatch slot shut for 5 µs from T, only to see the work conservation check fail
   * - ``+tb_fault=NAME``
     - a planted fault in one of the testbench's own checks, only to see it fail: ``late`` adds to the late bytes that ``dr15`` expects, ``rxc`` checks the stopped link of ``rate_rxc_stop`` like the others, ``walk_epoch`` inverts the testbench's epoch verdict in ``release_walk``, ``status_late`` holds the reads of ``status_restart`` back by 5 µs
   * - ``+random_parity=0|1``
     - power the SRAM models up with random parity bits (1) or good ones (0), whatever the suite asks for
   * - ``+stall_cycles=N``
     - length of each pipeline stall that a suite asks for (3,000 cycles in ``result_full``)
   * - ``+result_depth=N``
     - judge the result queues as if they held N entries, only to see ``result_full`` fail
   * - ``+io_reset_at_prep=N``, ``+io_reset_delay=D``
     - raise a 1 µs ``io_clk`` reset request D ``core_clk`` cycles after a slot takes the Nth prep job, and print the preps, their results and the reset, as ``reset_io_prep`` does for each of its resets
   * - ``+traffic_us=T``
     - traffic time of a rate run without events of its own, 1,000 µs by default
   * - ``+ppm=A,B,C``
     - offsets of the three receive clocks in ppm
   * - ``+verbose=1``
     - log steps, restarts, installs, engine epochs, go-backs and dropped frames

Checking the testbench itself
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make tb-self`` checks the parts of the testbench against each other
without the RTL, and each check also runs once on a planted fault, where
it must fail.

The processor model talks to a behavioural engine of our own
(``tb/top/self/standin.cpp``) byte by byte. The stand-in implements the
framing and restart rules separately, cuts and seals records with the
reference model, and counts drops, go-backs and clock losses. Ten of the
short suites run against it in a few seconds (``drift`` cannot, and the
other receive-domain resets add nothing to ``reset_rx0``), and so do
``limit_resend``, ``loss_keyswitch``, ``window_hang``, ``restart_leave``,
``oneway`` and ``switch_late``. The other directed suites need engine jobs, results,
STATUS bit 9 or the flow counters, which the stand-in does not have.
Seven planted faults must each make a suite fail: a sequence number one
too high, a flipped ciphertext bit, a record sent twice, records 100 bytes
over the limit and records past the window (all caught by the
scoreboard), the processor model without its LIMIT after RESUME
(``limit_resend``), and a stand-in that leaves restart only after a new
peer epoch, the rule that DR-18 replaced (``restart_leave`` hangs).

The SRAM model gets directed accesses (``tb/top/self/sram_test.sv``):
writes and reads back to back at both ends of the address range, byte
writes merged into a word, and reads right after writes to the same
address. With ``+clash`` the test drives DQ during a read and the model
must report contention; with ``+wrong`` one expected word is changed and
the read check must fail.

The QSPI master runs against a small slave of our own
(``tb/top/self/qspi_test.sv``) through writes, bursts and reads back. With
``+bad`` the slave answers from the wrong address and the test must fail.

Netlist run
^^^^^^^^^^^

``make tb-gate`` runs the ``smoke`` suite on the netlist that ``make synth``
writes for each SKU (``build/flow/SKU-FLOWS/tlsr.json``, the netlist before
the carry ends are let go for nextpnr). Yosys writes the
netlist out again with ``write_verilog -noattr``, and ``tb_top.sv`` is built
around it with ``GATE`` defined. The testbench is the same, apart from
three points:

* the netlist has SKU and FLOWS built in, so ``tlsr_top`` is instantiated
  without parameters,
* the probes on ``ring_wr``, ``job``, ``res``, ``link_epoch`` and
  ``eg_free`` are left out, because synthesis flattens the structs into
  plain vectors and merges ``ring_valid`` and ``job_valid`` away, so a
  netlist run has no seal times, no job epoch check, no check of
  INSTALL_STATUS against preparations in flight and no ring figures
  (the reset ends still come from ``core_rst``, ``io_rst`` and ``rx_rst``,
  which keep their names),
* the 4.7 ns read return delay of the SRAM DQ stand-in moves out of the
  FPGA into ``tb/gate/sram_board.sv``, which needs the DQ tristate
  registers of the netlist (``tb/gate/sram_enables.svh``).

Yosys models most cells, but its ``cells_sim.v`` holds DP16KD only as an
empty black box, and MULT18X18D, DELAYG, IDDRX1F, ODDRX1F and EHXPLLL are
only in ``cells_bb.v``. Those cells come from ``tb/gate/ecp5_prims.sv``.

.. list-table:: Cell models of the netlist run
   :header-rows: 1

   * - Cells
     - Model
   * - LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4, PFUMX, L6MUX21
     - Yosys's ``common_sim.vh`` and ``ccu2c_sim.vh``, read from ``yosys-config --datdir`` at build time
   * - DP16KD
     - port widths of 1 to 36 bits, byte enables of the 18 and 36-bit modes, NOREG and OUTREG, the three write modes, INITVAL in Yosys's layout (sixteen 20-bit slots of 18 data bits a row)
   * - MULT18X18D
     - input, pipeline and output registers on any of the four clocks, enables and synchronous resets
   * - DELAYG, IDDRX1F, ODDRX1F, EHXPLLL
     - the timing of the ``ddr_in``, ``sram_pin_out`` and ``pll_main`` stand-ins in ``tb/models`` (the DELAYG as a 975 ps delay)
   * - TRELLIS_IO, ``$_TBUF_``
     - ours, because Yosys's TRELLIS_IO tests T against z, which Verilator does not take on the open T of an output buffer

The DP16KD model also looks for a read of a word in the same clock edge as
a write of that word on the other port. It returns the old word, as the
RTL's arrays do, but silicon leaves that read undefined, so the model
counts each one and names the instance at the end of the run. With
``+dp16kd_collision_garbage`` (or the define ``DP16KD_COLLISION_GARBAGE``
for the cipher-core testbench, which takes no plusargs) it returns the
inverted word instead, so a run that still passes shows that the design
never uses such a read. Inverting every read of port B instead makes the
ChaCha20-Poly1305 core fail all 10 checks, so the inversion does reach the
data path.

The early wrong output of the ChaCha20-Poly1305 core netlist came from
Yosys's empty DP16KD and not from the RTL. Verilator never drives the
outputs of an empty declaration, so they keep their random initial value,
and every word read from such a block RAM is one constant. The ciphertext
queue holds each beat's byte count, so ``out_bytes`` fails first
(``out_bytes 19 outside 1 to 16`` at cycle 104 with seed 1). An empty
MULT18X18D leaves lengths and ciphertext right and breaks only the tag,
and the early run had a behavioural multiplier, so its wrong byte counts
point at the block RAM alone. ``GATE_BLACKBOX=DP16KD`` (or
``MULT18X18D``, or both) puts Yosys's declaration in place of our model,
with ``GATE_DIR`` moved, to see the check fail. The run record
"ChaCha20-Poly1305 core as a netlist" has the runs, with a netlist of
inferred block RAM that stands in for the early one.

``make engine-gate`` synthesizes each core inside ``engine_tb_top`` with the
``synth_ecp5`` command of the flow and runs ``tb/engine/engine_tb.cpp`` on
the netlist.

A build of the full netlist takes 17 to 35 minutes per SKU with two jobs,
because the netlist is flat (100,073 cells on SKU A), and ``smoke`` then
runs at 4 to 7 µs of simulated time per second, 26 to 52 s in all, on a
shared machine. The build
uses the C++ flags of ``mk/tb.mk`` (``-O1``, Verilator's default
``--x-assign``). The suite time limit is 1,000 µs (``GATE_ARGS``), so
that a broken netlist fails in minutes rather than at the default limit.

``GATE_FAULT=CELL`` inverts the truth table of one LUT4 after the netlist
is written (``tb/gate/invert_lut.py``), to see a check fail. Move
``GATE_DIR`` with it, so that the good netlist stays.

.. list-table:: Netlist runs with the files of this section, on commit 1794759 unless a row names another
   :header-rows: 1

   * - Run
     - Result
   * - ``make tb-gate``
     - pass on both SKUs, 51 records and 36,000 content bytes bit-exact on each (the ChaCha20-Poly1305 install is refused on SKU A, as the suite expects). Same-edge accesses: 328 to 331 in each link's egress completion table (``u_table``), 10 to 12 in each slice of each link's framing buffer (``u_buffer``) and 15 to 19 in each due table of the scheduler (``u_due``)
   * - ``smoke`` with ``+suites=4`` on SKU B, so that every flow uses ChaCha20-Poly1305 (the suite's own flows use AES-GCM only)
     - pass, 55 records and 36,000 content bytes. The four blocks of ``u_context`` in slot 4 see 4 same-edge accesses each
   * - the three runs above with ``+dp16kd_collision_garbage``
     - pass, with the same records
   * - ``make engine-gate``
     - ChaCha20-Poly1305 core 10 of 10 checks, AES-GCM core 13 of 13. The four blocks of ``u_context`` in the ChaCha20-Poly1305 core see 4 same-edge accesses each, and the core still passes all 10 checks with ``DP16KD_COLLISION_GARBAGE``
   * - the ChaCha20-Poly1305 core netlist under ``tb/engine/engine_tb.cpp`` with Yosys's ``cells_sim.v`` and ``cells_bb.v`` in place of ``tb/gate/ecp5_prims.sv``
     - fails 10 of 10
   * - ``make engine-gate`` on commit 590db67
     - ChaCha20-Poly1305 core 10 of 10, AES-GCM core 13 of 13, same-edge accesses as above
   * - ``make tb-gate GATE_SKUS=B`` on commit 590db67, then again with ``GATE_ARGS="+limit_us=1000 +suites=4"``
     - pass, 51 and 60 records, 36,000 content bytes each; same-edge accesses only in the links' framing buffers (10 to 12) and egress tables
   * - ``make engine-gate GATE_CORES=chacha`` on commit 590db67 with ``GATE_BLACKBOX=DP16KD``, ``MULT18X18D`` and both
     - fails 10 of 10 each: ``out_bytes 19`` at cycle 104 with DP16KD empty, alone or with the multiplier; with MULT18X18D alone every record differs from its first tag byte on
   * - ``make engine-gate GATE_CORES=chacha GATE_FAULT=u_core.ct_masked_LUT4_Z``
     - fails 10 of 10 (INIT 0ff0 inverted, ciphertext differs from byte 5 of each record)
   * - ``make tb-gate GATE_SKUS=A GATE_FAULT=g_slot[0].u_slot.g_aes.u_core.text_push_data_LUT4_Z`` (built with ``-O0`` to save time)
     - fails (INIT f028 inverted, the first record of flow 1 differs at byte 24, 40 errors by the end)

The netlist run checks the synthesized logic against the RTL's
behaviour, not the cells against silicon. Our DP16KD model follows
Yosys's mapping and the RTL's own reading of the cell (for example that
the low half of a 36-bit word leaves through port A's output register),
so a misreading shared by both would go unseen. The run has no delays, so
it says nothing about timing, and it runs ``smoke`` only.

Four-state run
^^^^^^^^^^^^^^

``make tb-fourstate`` runs ``tb/fourstate/tb_fourstate.sv`` in Icarus
(``iverilog -g2012``). It releases RESET_N after 1 µs with the three
receive clocks running, as on the board, and reads ID over QSPI 3 µs after
the core and io resets end. Links 1 and 2 stay idle. On link 0 the
testbench plays the processor. Once the receive domains are out of reset it
answers the engine's first restart frame with one of its own (epoch 1,
echoing the engine's epoch). When an engine frame echoes epoch 1, it
installs an AES-128-GCM key for flow 0 and sends one frame with RESUME,
LIMIT, WINDOW and three 100-byte spans of flow 0. The run ends 2 µs after
326 stream bytes have come back (about 38 µs), or at the time limit
(``+limit_us``, 60 µs by default). From the
end of each domain's reset it fails on any X or Z on that domain's control
outputs:

* RGMII_TX_CTL and RGMII_TXD (receive-domain resets), RGMII_TXC, IRQ_N and
  the QSPI output enable ``qspi_io_oe`` (core and io resets),
* SRAM_CLK, CE_N, WE_N and BW_N of both SRAMs and the 72 DQ tristate
  registers (io reset), and the SRAM address whenever CE_N is not high.

It also fails when the handshake does not complete or no stream byte comes
back, when either SRAM model has counted an error of its own (unknown
address, WE_N or BW_N while CE_N is low, unknown write data on an enabled
lane, or DQ contention), and on any ``ERROR`` line in its log. This run
replaces the earlier one, which tied RX_CTL and RXD low and stopped 2 µs
after the receive-domain resets ended. Up to that point both drive the pins
alike, and the new run checks more outputs for longer, so it is strictly
stronger.

Before the two runs, ``tb/fourstate/tb_sram_model.sv`` drives one SRAM
model alone in Icarus and must see exactly the model errors it plants.
Writes, reads and a deselect cycle with known pins must give none (a read
ignores BW_N, and a deselect ignores every other pin). An unknown address
bit, WE_N, BW_N bit, write data bit or a floating parity bit must give one
each. So a model check that flags known pins, or misses an unknown one,
fails the target on its own. The model finds unknown pins by the XOR of
their bits (``^bits === 1'bx``), because ``$isunknown`` in Icarus 13 can
return 1 for a bit-select, part-select or concatenation whose bits are all
known. Checks written for Icarus should do the same.

The read must return 0x544C5352 with no unknown nibble. A reset counts as
ended on a fall that follows a rise, because the reset outputs read 0 for
a moment at start-up while their requests are still unknown.

Icarus does not take the RTL as it is. It has no assignment patterns with
member names (``chacha_engine.sv``, ``engine_slot.sv``,
``link_parser.sv``, ``link_unit.sv``), no unpacked array parameters
(``flow_ctrl.sv``) and no part-select of a function result
(``chacha_engine.sv``). So read_slang elaborates the RTL, without
SYNTHESIS, and Yosys writes it out after ``proc`` alone in plain Verilog.
Registers keep no value but the ones the RTL gives them, memories are the
RTL's arrays, and the pin cells and PLL are left as black boxes
(``tb/fourstate/io_cells_bb.sv``) that the stand-ins of ``tb/models`` fill
in. The ``ifndef SYNTHESIS`` block of ``flow_ctrl.sv`` (the message on a
full result queue) is cut from the copy, because read_slang cannot
elaborate ``$error`` in a clocked block.

The run fails on the RTL of commit 1794759. The QSPI slave's flops on
SCLK (``qspi_slave.sv``) are reset only by a rising edge of CS_N, and
CS_N is high from power-up, so they stay unknown until the first
transaction has ended. ``qspi_io_oe`` is X from the end of the core reset
on, the first read returns ``xxxxxxxx``, and the unknown command and
address of that read reach the register file, which leaves IRQ_N unknown
from 5.16 µs on. On the FPGA those flops take 0 at configuration, so the
silicon is not at fault, but the RTL leans on a value it never states.
With power-up values on those flops, equal to their CS_N reset values, the
run passes on both SKUs. Commit 1b514fe gives them those values, and
``make tb-fourstate`` on it passes on SKU A and SKU B (ID reads 544c5352 at
5.64 µs).

.. list-table:: Four-state runs on commit 1794759
   :header-rows: 1

   * - RTL
     - SKU
     - Resets end (core, io, receive)
     - ID read
     - Result
   * - as committed
     - A, B
     - 2.07, 2.08, 12.10 µs
     - ``xxxxxxxx``
     - fail: ``qspi_io_oe`` unknown from 2.07 µs, QSPI_IO unknown in the read data, IRQ_N unknown from 5.16 µs
   * - ``qspi_slave.sv`` with power-up values
     - A, B
     - 2.07, 2.08, 12.10 µs
     - 0x544C5352
     - pass, no unknown control output

On commit b3cd39c the run fails on both SKUs. RGMII_TXD of link 0 is
unknown from 12.36 µs, a quarter of a microsecond after the receive-domain
resets end and before our first frame, and SRAM CE_N, WE_N, BW_N, A and the
DQ enables from 15.44 µs. The engine's restart frame cannot be read, so the
handshake never completes. The earlier run did not check RGMII_TXD and
ended at 14.14 µs, which is why it passed. The processor part of the run
was checked on the same commit in a two-state build of
``tb_fourstate.sv`` with Verilator, made by hand and outside the make
targets: link 0 comes up at 22.79 µs, the install answers ACTIVE, 378
stream bytes come back and the run passes at 38 µs.

Line coverage
^^^^^^^^^^^^^

``make tb-cover`` builds both testbench binaries again with
``--coverage-line``, runs every short suite on both SKUs with each run
writing its own coverage file, merges them with ``verilator_coverage``
and prints hit and total lines per RTL file
(``tb/cover/summarize.py``). A line counts as hit when every coverage
point over it (a block, or one arm of a branch) was hit in some instance
of its module, as ``verilator_coverage --annotate`` marks it. The target
fails below 90 % (``COVER_TARGET``) and on any failing suite. With
``TB_SUITES=smoke`` alone it reaches 88.2 % and fails.

The 64 suites on commit a9e56f1 reach 98.0 % (3,816 of 3,895 lines). The
56 suites on commit 1794759 reached 97.5 % (3,291 of 3,377 lines), and
every file was at 100 % except the ones below. Without ``tb/cover``'s
merging, ``verilator_coverage --annotate`` gives 95.0 % of its 3,618
points, because it keeps each parameter set of a module apart and counts
the testbench's own files.

.. list-table:: RTL files below 100 % in ``make tb-cover`` on commit 1794759
   :header-rows: 1

   * - File
     - Lines hit
     - What is not reached
   * - ``link_rx_mac.sv``
     - 55 of 72 (76.4 %)
     - the held frame end (``end_pending``), which is needed only when the output FIFO is full as a frame ends
   * - ``aes_cipher.sv``
     - 84 of 97 (86.6 %)
     - two helper functions (``byte_index`` and the round constants) that no suite calls while it runs
   * - ``link_parser.sv``
     - 142 of 156 (91.0 %)
     - the halt on a malformed message, and a message length function
   * - ``reg_file.sv``
     - 136 of 144 (94.4 %)
     - writes of IRQ_ENABLE, T_FLUSH, E_MAX, CUT_LOW, ACK_INTERVAL and RETX_TIMEOUT, which no short suite makes
   * - ``ctrl_key.sv``, ``flow_ctrl.sv``, ``link_egress.sv``, ``link_framing.sv``, ``egress_xbar.sv``, ``poly1305_mac.sv``, ``qspi_slave.sv``, ``ctrl_sched.sv``
     - 96.8 to 99.2 %
     - a few arms each

Last run
^^^^^^^^

The runs below were made on 2026-12-31 between about 08:25 and 08:45 UTC
on commit e78ef45, whose RTL is that of 0691f86 (the due order by segment
and the arrival stamps of DR-57), four at a time beside eight
place-and-route runs. ``make tb-rate``: 32 of 32 runs pass, and every run
keeps 98 % of the full-frame stream on every link with no late byte and
a worst wait under 100 µs (lowest 98.4 %, SKU B ``rate_chacha_full``;
worst wait 74.1 µs, SKU B ``rate_chacha_1``). In ``rate_rxc_stop`` the
stopped link is below 98 % by design; the other two keep it. The table
was written by ``scripts/rate_table.py`` from the logs of that run.
``make tb-top`` with the testbench's late count judged from the pins in
``dr15`` as well (the working tree of the next commit): 84 of 84 suites
pass, none is listed as a known failure, and the longest idle stretch of
the work-conservation check is 108 cycles (``dispatch_epoch`` on SKU B,
against 89 on ce7e6c4). ``make tb-long`` on f6ec658: 176 of 176.

Seed 1 is the seed of ``make tb-rate``. SKU B's ``rate_chacha_full``
misses the bar on other seeds: on e78ef45 seeds 2, 4 and 8 of 2 to 8
fail, as on decd586, and the worst figure is 97.5 % (seed 2, link 2),
against 97.3 % on decd586 (``runs/rate_chacha_full.md``).

.. list-table:: ``make tb-rate`` on commit e78ef45, 2026-12-31
   :header-rows: 1

   * - SKU
     - Run
     - Result
     - New stream per link (%)
     - Late bytes per link
     - Worst wait to sealing (µs)
     - Lowest ``eg_free`` per link
     - Busy share of engines 0 to 4 (%)
     - Longest idle stretch (cycles)
   * - A
     - ``rate_aes128_1``
     - pass
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 42.0
     - 6,023, 6,131, 6,850
     - 73.0, 73.0, 73.0, 72.9, 72.9
     - 22
   * - A
     - ``rate_aes128_64``
     - pass
     - 99.8, 99.6, 99.8
     - 0, 0, 0
     - 27.2
     - 5, 1, 0
     - 64.5, 64.7, 64.5, 64.0, 64.2
     - 77
   * - A
     - ``rate_aes128_full``
     - pass
     - 99.3, 99.7, 98.7
     - 0, 0, 0
     - 29.8
     - 5,004, 5,052, 5,946
     - 50.2, 52.2, 54.4, 50.3, 50.9
     - 33
   * - A
     - ``rate_aes256_1``
     - pass
     - 101.2, 101.2, 99.8
     - 0, 0, 0
     - 40.8
     - 6,721, 6,817, 6,815
     - 79.4, 79.4, 79.4, 79.4, 79.4
     - 23
   * - A
     - ``rate_aes256_64``
     - pass
     - 99.8, 99.6, 99.8
     - 0, 0, 0
     - 27.6
     - 2, 9, 3
     - 67.3, 67.6, 67.6, 67.9, 67.4
     - 66
   * - A
     - ``rate_aes256_full``
     - pass
     - 98.9, 99.7, 98.7
     - 0, 0, 0
     - 28.6
     - 5,483, 5,420, 5,875
     - 53.2, 50.4, 53.3, 51.5, 50.8
     - 29
   * - A
     - ``rate_mixed_1``
     - pass
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 41.0
     - 5,969, 6,819, 5,942
     - 75.5, 75.5, 75.4, 75.5, 75.6
     - 28
   * - A
     - ``rate_mixed_64``
     - pass
     - 99.8, 99.6, 99.8
     - 0, 0, 0
     - 27.3
     - 5, 1, 0
     - 65.8, 65.3, 65.4, 65.7, 65.7
     - 66
   * - A
     - ``rate_mixed_full``
     - pass
     - 99.3, 99.7, 98.7
     - 0, 0, 0
     - 29.8
     - 5,004, 5,052, 5,920
     - 52.2, 51.1, 52.3, 54.3, 49.7
     - 33
   * - A
     - ``rate_random``
     - pass
     - 99.4, 99.2, 99.6
     - 0, 0, 0
     - 40.5
     - 3,478, 3,035, 3,100
     - 55.5, 59.5, 56.4, 54.2, 54.7
     - 55
   * - A
     - ``rate_rxc_stop``
     - pass
     - 86.6, 99.7, 98.7
     - 0, 0, 0
     - 27.6
     - 0, 5,420, 5,920
     - 51.0, 51.1, 51.9, 50.4, 46.2
     - 29
   * - A
     - ``rate_light``
     - pass
     - 99.4, 100.0, 101.0
     - 0, 0, 0
     - 48.7
     - 314, 1,534, 378
     - 52.1, 58.9, 58.9, 56.6, 57.8
     - 34
   * - A
     - ``rate_fairness``
     - pass
     - 99.1, 99.2, 100.5
     - 0, 0, 0
     - 61.1
     - 4, 175, 6
     - 58.2, 56.7, 56.4, 54.6, 55.0
     - 33
   * - A
     - ``rate_keyupdate``
     - pass
     - 99.3, 99.7, 98.7
     - 0, 0, 0
     - 42.7
     - 5,004, 5,052, 5,920
     - 51.6, 52.3, 54.6, 53.0, 48.8
     - 33
   * - B
     - ``rate_aes128_1``
     - pass
     - 99.8, 99.8, 101.0
     - 0, 0, 0
     - 49.0
     - 6,819, 6,804, 6,816
     - 86.8, 86.8, 86.8, 0.0, 0.0
     - 29
   * - B
     - ``rate_aes128_64``
     - pass
     - 99.8, 99.2, 99.8
     - 0, 0, 0
     - 28.1
     - 2, 0, 13
     - 80.0, 79.9, 79.9, 0.0, 0.0
     - 69
   * - B
     - ``rate_aes128_full``
     - pass
     - 98.6, 99.8, 99.6
     - 0, 0, 0
     - 32.4
     - 6,151, 5,628, 5,594
     - 80.7, 78.2, 80.4, 0.0, 0.0
     - 33
   * - B
     - ``rate_aes256_1``
     - pass
     - 99.2, 99.1, 99.4
     - 0, 0, 0
     - 55.1
     - 6,840, 6,761, 6,668
     - 97.8, 97.8, 97.8, 0.0, 0.0
     - 33
   * - B
     - ``rate_aes256_64``
     - pass
     - 99.8, 99.2, 99.8
     - 0, 0, 0
     - 39.7
     - 2, 2, 2
     - 78.4, 78.5, 78.3, 0.0, 0.0
     - 70
   * - B
     - ``rate_aes256_full``
     - pass
     - 99.0, 99.6, 98.9
     - 0, 0, 0
     - 31.0
     - 5,303, 6,702, 6,307
     - 81.1, 81.2, 80.4, 0.0, 0.0
     - 33
   * - B
     - ``rate_chacha_1``
     - pass
     - 99.1, 99.8, 98.8
     - 0, 0, 0
     - 74.1
     - 6,647, 6,630, 6,760
     - 0.0, 0.0, 0.0, 98.9, 99.0
     - 28
   * - B
     - ``rate_chacha_64``
     - pass
     - 99.6, 99.5, 99.8
     - 0, 0, 0
     - 68.3
     - 48, 6, 13
     - 0.0, 0.0, 0.0, 85.2, 85.3
     - 59
   * - B
     - ``rate_chacha_full``
     - pass
     - 98.7, 99.0, 98.4
     - 0, 0, 0
     - 40.4
     - 4,678, 5,420, 4,990
     - 0.0, 0.0, 0.0, 96.5, 98.0
     - 26
   * - B
     - ``rate_mixed_1``
     - pass
     - 101.2, 99.8, 99.8
     - 0, 0, 0
     - 41.2
     - 6,219, 6,680, 6,705
     - 74.6, 73.8, 63.5, 77.6, 65.6
     - 49
   * - B
     - ``rate_mixed_64``
     - pass
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 40.8
     - 3, 1, 22
     - 68.4, 59.6, 48.0, 52.2, 26.6
     - 71
   * - B
     - ``rate_mixed_full``
     - pass
     - 99.4, 99.8, 98.9
     - 0, 0, 0
     - 33.9
     - 5,835, 4,996, 5,460
     - 63.4, 61.1, 44.8, 58.5, 19.9
     - 33
   * - B
     - ``rate_random``
     - pass
     - 99.2, 100.6, 99.8
     - 0, 0, 0
     - 45.4
     - 2,963, 3,612, 3,643
     - 60.2, 54.3, 52.8, 50.2, 25.2
     - 51
   * - B
     - ``rate_rxc_stop``
     - pass
     - 87.9, 99.8, 98.9
     - 0, 0, 0
     - 29.5
     - 0, 5,268, 5,492
     - 63.5, 58.0, 43.2, 55.8, 19.8
     - 31
   * - B
     - ``rate_light``
     - pass
     - 99.2, 98.6, 98.7
     - 0, 0, 0
     - 54.1
     - 1,517, 310, 1,361
     - 77.7, 78.2, 74.6, 23.1, 8.9
     - 41
   * - B
     - ``rate_fairness``
     - pass
     - 99.0, 101.0, 100.1
     - 0, 0, 0
     - 63.2
     - 84, 2, 10
     - 76.4, 72.9, 70.6, 37.1, 17.4
     - 89
   * - B
     - ``rate_keyupdate``
     - pass
     - 100.5, 99.5, 99.7
     - 0, 0, 0
     - 40.2
     - 5,351, 6,465, 5,810
     - 64.8, 57.7, 48.1, 58.4, 19.0
     - 33
   * - B
     - ``rate_chacha_1_spread-s20``
     - pass
     - 99.7, 99.5, 99.1
     - 0, 0, 0
     - 71.6
     - 8,412, 8,601, 8,589
     - 0.0, 0.0, 0.0, 100.0, 100.0
     - 57

Runs of 590db67
^^^^^^^^^^^^^^^

The runs below were made on 2026-12-26 between 09:58 and 10:10 UTC on the
RTL of commit 590db67, with the testbench of this section (the work
conservation check, the four directed suites ``release_walk``,
``result_full``, ``dr15`` and ``resume_running``, and the rate runs) not
yet committed. They ran two at a time on a shared machine, and two earlier
runs of both targets on the same RTL gave the same figures. ``make
tb-self`` then passed its 29 checks as expected on the same tree. ``make
tb-long``, ``make tb-cover`` and the netlist run were not run.

``make tb-top``: 54 of 64 suites passed, 28 on SKU A and 26 on SKU B. The
ten failures are listed in ``tests/known_failures.txt``.

.. list-table:: Short suites that fail
   :header-rows: 1

   * - Suite
     - SKU
     - Cause
   * - ``keyupdate_closed``
     - A, B
     - work conservation: no job for 134 cycles on SKU A and up to 1,177 on SKU B while the 100 closed-window flows take their switches
   * - ``dispatch_epoch``, ``release_walk``
     - B
     - work conservation: a ChaCha20-Poly1305 full record waits 151 and 160 cycles behind AES-GCM records of its link
   * - ``result_full``
     - A, B
     - case not reached: the deepest result queue holds 2 (SKU A) and 1 (SKU B) of 8, and at most 3 results wait in all (the WINDOW-flood version, replaced since, see "Result queue and walk runs")
   * - ``resume_running``
     - A, B
     - flow 0 does not read halted after a RESUME with a record in an engine
   * - ``dr15``
     - A, B
     - DR-15 is not built: the byte of flow 12 waits 443.7 and 443.8 µs, and FLOW_LATE of flow 12 reads 1

In the suites that pass, the longest idle stretch of the work conservation
check is 20 to 100 cycles (``switch_late`` on SKU A). Three patterns
exceed the bound. On SKU B a link has one dispatch in flight, and its full
records are served in round robin whatever the engine class, so a
ChaCha20-Poly1305 record can wait behind several AES-GCM records of the
same link while both ChaCha20-Poly1305 engines could take a job. In
``release_walk``, flow 35 of link 2 waited while flows 5, 11 and 14 of
link 2 went to AES-GCM engines. The same fails ``rate_mixed_64`` (959
cycles), ``rate_mixed_1`` (199) and ``rate_random`` (148) on SKU B. When
many flows take their key switches at once, as in ``keyupdate_closed``, no
job goes out for over 128 cycles on either SKU. In ``rate_light`` on SKU B
a due head of link 1 waited 2,248 cycles with an AES-GCM engine free. Its
log (``+verbose=1``) shows no job at all from 2,459.5 to 2,484.1 µs, while
slots 1, 3 and 4 were idle. Slot 2 took a 4,096-byte record of flow 0 at
the start of the gap, and the first job after the gap goes to slot 2
again, followed within 0.4 µs by jobs for every other slot. We think a job
chosen for slot 2 waited at the head of the key unit's job queue until
slot 2 could take another job, and held every job behind it for 24.6 µs.
The due head of link 2 in ``rate_fairness`` on SKU B, which waited 872
cycles, belongs to a heavy flow with records of the same size and may have
the same cause.

.. list-table:: ``make tb-rate`` on 590db67 with the testbench of this section
   :header-rows: 1

   * - Run
     - SKU
     - New stream, % of 120.6 MB/s, links 0 to 2
     - LATE_BYTES, links 0 to 2
     - Worst wait to sealing, µs, links 0 to 2
     - Lowest ``eg_free``, bytes, links 0 to 2
     - Busy share of engines 0 to 4, %
     - Longest idle stretch, cycles
     - Result
   * - ``rate_aes128_1``
     - A
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 232.3, 224.7, 216.4
     - 9, 7, 10
     - 78.0, 78.0, 78.1, 78.0, 78.0
     - 43
     - fail (wait over 100 µs)
   * - ``rate_aes128_1``
     - B
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 215.6, 217.8, 215.7
     - 17, 17, 16
     - 77.2, 77.3, 77.3, 0.0, 0.0
     - 46
     - fail (wait over 100 µs)
   * - ``rate_aes128_64``
     - A
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 38.1, 38.1, 38.1
     - 4, 0, 6
     - 62.4, 62.3, 62.3, 62.0, 62.6
     - 80
     - pass
   * - ``rate_aes128_64``
     - B
     - 101.2, 99.8, 99.8
     - 0, 0, 0
     - 38.0, 39.5, 38.3
     - 13, 0, 8
     - 75.8, 76.0, 75.9, 0.0, 0.0
     - 60
     - pass
   * - ``rate_aes128_full``
     - A
     - 99.7, 98.1, 99.4
     - 0, 0, 0
     - 19.8, 22.9, 23.8
     - 6,742, 6,163, 5,892
     - 48.4, 46.8, 46.4, 49.9, 51.4
     - 21
     - pass
   * - ``rate_aes128_full``
     - B
     - 100.2, 99.5, 99.3
     - 0, 0, 0
     - 20.3, 22.0, 22.2
     - 6,836, 6,055, 5,702
     - 79.0, 77.4, 77.8, 0.0, 0.0
     - 33
     - pass
   * - ``rate_aes256_1``
     - A
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 220.8, 218.0, 199.4
     - 11, 10, 9
     - 78.5, 78.4, 78.3, 78.4, 78.4
     - 43
     - fail (wait over 100 µs)
   * - ``rate_aes256_1``
     - B
     - 99.0, 100.1, 99.8
     - 833, 1,188, 554
     - 320.9, 330.8, 313.7
     - 2,138, 1,143, 2,499
     - 96.0, 96.0, 96.0, 0.0, 0.0
     - 57
     - fail (LATE_BYTES, wait over 100 µs)
   * - ``rate_aes256_64``
     - A
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 38.2, 38.0, 38.1
     - 4, 0, 12
     - 63.3, 63.4, 63.5, 63.6, 63.4
     - 62
     - pass
   * - ``rate_aes256_64``
     - B
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 39.1, 37.0, 38.0
     - 4, 16, 2
     - 81.2, 81.4, 81.4, 0.0, 0.0
     - 63
     - pass
   * - ``rate_aes256_full``
     - A
     - 99.7, 98.1, 99.4
     - 0, 0, 0
     - 19.8, 22.9, 23.6
     - 6,742, 6,163, 5,892
     - 50.2, 47.0, 49.5, 48.5, 48.1
     - 21
     - pass
   * - ``rate_aes256_full``
     - B
     - 99.7, 98.4, 98.2
     - 0, 0, 0
     - 20.0, 19.4, 23.2
     - 6,742, 6,417, 5,997
     - 77.0, 79.7, 76.9, 0.0, 0.0
     - 33
     - pass
   * - ``rate_chacha_1``
     - B
     - 99.3, 98.1, 99.5
     - 3,558, 3,697, 1,565
     - 408.4, 418.0, 331.6
     - 477, 753, 2,818
     - 0.0, 0.0, 0.0, 98.9, 98.9
     - 57
     - fail (LATE_BYTES, wait over 100 µs)
   * - ``rate_chacha_64``
     - B
     - 99.8, 99.8, 99.6
     - 0, 0, 0
     - 48.8, 43.2, 42.8
     - 2, 15, 19
     - 0.0, 0.0, 0.0, 83.8, 84.0
     - 49
     - pass
   * - ``rate_chacha_full``
     - B
     - 99.1, 99.1, 98.4
     - 0, 0, 0
     - 32.6, 32.9, 33.1
     - 6,125, 5,987, 5,476
     - 0.0, 0.0, 0.0, 97.0, 96.3
     - 21
     - pass
   * - ``rate_mixed_1``
     - A
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 232.8, 232.6, 224.6
     - 10, 9, 12
     - 77.7, 77.7, 77.7, 77.7, 77.7
     - 44
     - fail (wait over 100 µs)
   * - ``rate_mixed_1``
     - B
     - 99.8, 99.8, 101.2
     - 0, 0, 0
     - 220.2, 221.2, 221.4
     - 12, 5, 16
     - 89.0, 86.2, 75.3, 90.6, 77.7
     - 199
     - fail (work conservation, wait)
   * - ``rate_mixed_64``
     - A
     - 99.8, 99.8, 99.8
     - 0, 0, 0
     - 38.2, 38.0, 38.7
     - 4, 15, 8
     - 62.0, 62.3, 62.4, 62.2, 62.1
     - 66
     - pass
   * - ``rate_mixed_64``
     - B
     - 101.2, 99.8, 99.8
     - 0, 0, 0
     - 40.2, 39.6, 38.5
     - 4, 2, 1
     - 63.1, 59.8, 53.5, 49.4, 28.6
     - 959
     - fail (work conservation)
   * - ``rate_mixed_full``
     - A
     - 99.7, 98.1, 99.4
     - 0, 0, 0
     - 19.8, 22.9, 23.6
     - 6,742, 6,163, 5,892
     - 47.8, 46.6, 48.0, 48.2, 52.4
     - 21
     - pass
   * - ``rate_mixed_full``
     - B
     - 98.6, 98.7, 99.6
     - 0, 0, 0
     - 20.8, 20.1, 19.3
     - 6,399, 6,183, 6,543
     - 64.1, 53.9, 45.0, 52.1, 23.9
     - 30
     - pass
   * - ``rate_random``
     - A
     - 99.5, 98.8, 99.7
     - 0, 0, 0
     - 53.2, 43.9, 38.9
     - 2,508, 1,749, 2,037
     - 48.9, 46.7, 53.5, 52.4, 44.9
     - 57
     - pass
   * - ``rate_random``
     - B
     - 99.7, 100.6, 99.6
     - 0, 0, 0
     - 44.4, 46.5, 44.7
     - 2,784, 2,258, 3,106
     - 60.6, 47.4, 47.3, 53.5, 19.3
     - 148
     - fail (work conservation)
   * - ``rate_rxc_stop``
     - A
     - 88.4, 98.1, 99.4
     - 0, 0, 0
     - 19.3, 22.9, 23.5
     - 0, 6,163, 5,892
     - 45.9, 47.7, 49.0, 43.1, 49.5
     - 25
     - pass
   * - ``rate_rxc_stop``
     - B
     - 88.1, 98.7, 99.6
     - 0, 0, 0
     - 20.8, 20.1, 19.4
     - 0, 6,183, 6,543
     - 64.0, 53.1, 43.4, 49.9, 20.5
     - 33
     - pass
   * - ``rate_light``
     - A
     - 98.4, 99.4, 99.4
     - 0, 0, 0
     - 78.5, 72.1, 75.7
     - 12, 1, 18
     - 60.2, 62.4, 64.7, 56.6, 63.6
     - 34
     - pass
   * - ``rate_light``
     - B
     - 99.7, 100.2, 98.9
     - 0, 0, 0
     - 71.0, 82.3, 79.1
     - 746, 4, 730
     - 83.9, 70.8, 73.2, 41.8, 17.4
     - 2248
     - fail (work conservation)
   * - ``rate_fairness``
     - A
     - 99.4, 98.6, 100.5
     - 0, 0, 0
     - 74.7, 60.0, 68.6
     - 13, 5, 6
     - 57.4, 63.7, 57.5, 56.0, 54.9
     - 27
     - pass
   * - ``rate_fairness``
     - B
     - 98.6, 101.0, 99.6
     - 0, 0, 0
     - 71.4, 88.4, 73.2
     - 4, 0, 21
     - 80.8, 74.5, 67.7, 47.0, 21.3
     - 872
     - fail (work conservation)
   * - ``rate_keyupdate``
     - A
     - 99.7, 98.1, 99.4
     - 0, 0, 0
     - 29.2, 23.6, 39.7
     - 6,742, 6,163, 5,830
     - 49.4, 49.1, 46.3, 50.1, 48.3
     - 30
     - pass
   * - ``rate_keyupdate``
     - B
     - 98.6, 98.7, 99.6
     - 0, 0, 0
     - 22.5, 27.0, 38.2
     - 6,053, 6,183, 6,543
     - 65.1, 53.1, 44.8, 52.7, 23.5
     - 31
     - pass

The 1-byte runs fail on the flush bound on both SKUs, as the README's
known issues say. On SKU A, and in ``rate_aes128_1`` and ``rate_mixed_1``
on SKU B, LATE_BYTES reads 0 on every link while bytes wait up to 232.8 µs
from their frame to sealing. The engine stamps a byte when its span ends,
and we think the bytes spend that time in the link's 8 KiB stream buffer,
which holds about 1,170 one-byte spans, or 262 µs of records at line rate,
before they are staged. The counter then never sees the wait, so it can
miss late bytes, and the testbench's own wait check is what fails these
runs. No run fell below 98 % on a link it checks. The lowest free egress
ring space is 0 to 21 bytes in the 64-byte runs, in ``rate_fairness`` and
in the 1-byte runs other than ``rate_aes256_1`` and ``rate_chacha_1`` on
SKU B (477 to 2,818 bytes, where the engines are 96 to 99 % busy), so the
rings bound those runs (DR-10).

.. list-table:: Key switches under load and fairness, from the same runs
   :header-rows: 1

   * - Figure
     - SKU A
     - SKU B
   * - ``rate_keyupdate``: new stream of links 0 to 2, %
     - 99.7, 98.1, 99.4
     - 98.6, 98.7, 99.6
   * - ``rate_mixed_full`` (the same traffic without switches): new stream, %
     - 99.7, 98.1, 99.4
     - 98.6, 98.7, 99.6
   * - ``rate_keyupdate``: worst wait of the other flows, of the 60 switched flows
     - 23.6 µs, 39.7 µs
     - 20.8 µs, 38.2 µs
   * - ``rate_mixed_full``: worst wait
     - 23.6 µs
     - 20.8 µs
   * - ``rate_fairness``: heavy flow of links 0 to 2, % of the full-frame stream
     - 67.5, 73.2, 69.3
     - 71.9, 72.6, 67.4
   * - ``rate_fairness``: light flows of links 0 to 2, %
     - 31.2, 25.3, 32.4
     - 27.9, 31.1, 32.2
   * - ``rate_fairness``: worst wait of a light byte
     - 74.7 µs
     - 70.2 µs

.. list-table:: Figures of the directed suites in the last run
   :header-rows: 1

   * - Suite
     - Figure
     - SKU A
     - SKU B
   * - ``keyupdate_closed``
     - worst wait of a flow 0 byte to sealing
     - 12.9 µs
     - 12.5 µs
   * - ``partials``
     - partials on the busiest slot, worst wait from the window update
     - 2, 50.8 µs
     - 2, 45.0 µs
   * - ``window_hang``
     - longest time our link 0 stream waited for window
     - 6.6 µs
     - 6.6 µs
   * - ``result_queue``
     - cycles with more than one result (most in one cycle)
     - 20 (2)
     - 16 (2)
   * - ``install_tag``
     - key preparations of flow 0
     - 19
     - 19
   * - ``loss_keyswitch``
     - records sealed again, switches sent again
     - 10, 3
     - 10, 3
   * - ``keyupdate_twice``
     - PENDING_BUSY answers
     - 14
     - 14
   * - ``stale_job``
     - record results of an old epoch
     - 1
     - 1
   * - ``dispatch_epoch``
     - jobs of an old epoch at dispatch, results of an old epoch
     - 0, 7
     - 2, 9
   * - ``switch_late``
     - boundaries outstanding when the install went in
     - 7
     - 7
   * - ``release_walk`` (60 flows, since changed)
     - record jobs of link 1 in engines at the three losses, results during the walks (of other links)
     - 2, 3, 3; 70 (60)
     - 3, 3, 2; 80 (71)
   * - ``result_full`` (WINDOW floods, since replaced)
     - deepest result queue of any engine (of 8), most results waiting in all
     - 2, 3
     - 1, 3
   * - ``dr15``
     - wait of flow 12's byte, LATE_BYTES of link 0, bytes we saw late, bytes released beyond E_MAX
     - 443.7 µs, 65,537, 62,705, 57,344
     - 443.8 µs, 65,537, 62,705, 57,344

Earlier runs the same evening against older snapshots of the RTL found two
faults that the snapshot above no longer has. At 20:50 UTC (commit
8e470b4 with the link unit not yet committed) the engine kept its flows
running on a restart that the processor had started, so in ``oneway``
the keys in force answered PENDING and the flows never drained. In the
same run ``dispatch_epoch`` failed on SKU B (seed 1) and, in ``tb-long``,
on SKU A (seed 9) because a record job took the link's current epoch
instead of the one stored at RESUME (DR-23). On SKU A its chunk then
landed in the restarted ring (``record of 15 bytes, but only 1 bytes
before the next boundary``). A run at 20:57 UTC hung on SKU B in every
race suite on seeds 2 to 9 (a chunk of link 2 never completed), which
had gone by 21:10. Runs at 21:10 and 21:15 UTC failed in the same way as
the last run and nowhere else.

These checks were seen to fail on purpose: ``limit_resend`` with
``+limit_resend=0`` on both SKUs (records of 135 to 192 bytes against a
``record_max`` of 63), ``partials`` with ``+flows=3`` on SKU A (no slot
got two partials), ``result_queue`` with one-byte records on SKU A (no
two results in one cycle), and ``restart_leave`` against the stand-in with
the old rule for leaving restart (time limit). The job epoch check and the
idle check of ``oneway`` failed on the older RTL above. The INSTALL_STATUS
check of ``install_tag``, the flush bounds of ``keyupdate_closed`` and
``partials``, the window check of ``window_hang`` and the boundary count of
``switch_late`` have not been seen to fail.

The checks added with this section were seen to fail as follows, on SKU A
unless a SKU is named.

.. list-table:: New checks and how they were seen to fail
   :header-rows: 1

   * - Check
     - Run that fails it
   * - work conservation, due head
     - ``smoke`` with ``+break_dispatch_us=70``: the due heads of links 0 and 2 waited 129 cycles (739 at most), then the suite passed its other checks
   * - work conservation, full record
     - ``rate_aes256_64`` with ``+break_dispatch_us=2100``: AES-GCM engines took no job for 129 cycles beside a full record of flow 119. The failures on the RTL in the tables above fail it too.
   * - new stream at 98 %
     - ``rate_rxc_stop`` with ``+tb_fault=rxc``, which checks the stopped link too (88.4 %). No run on the RTL fell below 98 %.
   * - LATE_BYTES and the flush bound of the rate runs
     - the 1-byte runs on the RTL, and ``rate_fairness`` with ``+t_flush=31250`` (200 µs): 3,438 and 1,103 late bytes, waits up to 138.8 µs
   * - heavy flow takes the rest (``rate_fairness``)
     - ``+span_max=1500``, which makes the light flows take 81 to 85 % of each link, leaving the heavy flows 12.6 to 20.0 %
   * - switched flow shows its new key (``rate_keyupdate``, ``rate_random``)
     - the first version of both runs, in which a flow stopped sending right after its switch, so no record after it came back (60 and 16 flows)
   * - ``release_walk``, case reached
     - ``+flows=3 +bytes=300``: no record of link 1 in an engine at any loss and no result during a walk. The 60-flow version on SKU A saw no old-epoch result meet a running row (see "Result queue and walk runs").
   * - ``release_walk``, epoch verdict
     - ``+tb_fault=walk_epoch`` on SKU A: 20 errors, old-epoch results of links 0 and 2 reported applied and results of link 1 reported dropped
   * - ``result_full``, no result at a full queue
     - ``+result_depth=2`` on SKU A, one entry below the deepest queue seen: 3 results met a full queue. On SKU B it fails on the RTL.
   * - ``dr15``, flush bound and FLOW_LATE of flow 12
     - fail on the RTL
   * - ``dr15``, FLOW_LATE never below what we saw late
     - ``+tb_fault=late``, which adds to the bytes we saw late
   * - ``resume_running``, flow halted
     - fails on the RTL. Its checks of INSTALL busy, of LINK_HALTS and of the order of old and new records have not run, because the flow never halts.

Result queue and walk runs
^^^^^^^^^^^^^^^^^^^^^^^^^^

These runs were made on 2026-12-26 between 10:25 and 11:03 UTC on the RTL
of commit bd6291f, with the pipeline stall, the new ``result_full`` and the
stronger ``release_walk`` of this section not yet committed, one or two at
a time. The last ``make tb-top BUILD=build TB_JOBS=2`` passed 55 of 64
suites, 29 on SKU A and 26 on SKU B, and the nine failures are the ones
listed in ``tests/known_failures.txt``, which ``expect_failures.py``
confirmed. ``result_full`` now passes on SKU A. ``release_walk`` still
fails on SKU B on work conservation alone, with 36 stretches over the
bound and up to 177 cycles for ChaCha20-Poly1305 among its 240 flows.
Seeds 2 to 4 of ``release_walk`` and seeds 2 and 3 of ``result_full`` did
the same: they passed on SKU A, and on SKU B ``release_walk`` failed on
work conservation alone and ``result_full`` lost results.

.. list-table:: ``result_full``, seed 1, per engine 0 to 4
   :header-rows: 1

   * - Run
     - Most jobs held as a stall began
     - Deepest queue during a stall
     - Results at a full queue
     - Result
   * - SKU A, 3,000-cycle stalls
     - 2, 2, 2, 2, 3
     - 3, 3, 3, 2, 2
     - 0
     - pass, 46 results during the stalls, 2,832 records checked
   * - SKU A, ``+result_depth=2``
     - 2, 2, 2, 2, 3
     - 3, 3, 3, 2, 2
     - 3
     - fail, as intended
   * - SKU B, 3,000-cycle stalls
     - 0, 0, 0, 9, 9
     - 0, 0, 0, 10, 9
     - 5
     - fail: the queue's assertion fired 4 times, and FLOW_RECORDS and FLOW_BYTES of flows 37 and 44 differ from the scoreboard
   * - SKU B, ``+stall_cycles=600``
     - 0, 0, 0, 9, 9
     - 0, 0, 0, 10, 9
     - 5
     - fail, as above
   * - SKU B, ``+stall_cycles=400``
     - 0, 0, 0, 9, 9
     - 0, 0, 0, 7, 7
     - 0
     - fail: no engine emptied into its queue, but nothing was lost

The SKU B runs were made with ``+verilator+error+limit+1000`` so that they
run on past the first assertion. A lost result does not lose its record,
which the egress ring still sends and the scoreboard still checks once.
It leaves the flow context short of a result, and because a write into a
full queue lands on its oldest entry, one flow's result is counted twice
and another's never (flow 37 shows 49 records against 48 received, flow
44 shows 47 against 48). The queue counter runs past eight for the same
reason, which is why a depth of 10 is reported. The queue's assertion
fires only when a result meets exactly eight waiting, so a result that
arrives at an overflowed queue goes unreported, and the testbench counts
five results at a full queue where the assertion fired four times.

An earlier version of the suite, with pairs of stalls under running
traffic and open windows, saw a ChaCha20-Poly1305 slot hold ten jobs, and
there 250-cycle stalls lost nothing while 400-cycle ones did. How long a
stall must be to lose a result therefore depends on the records in the
engines, and lies between 400 and 600 cycles in the runs above.

The AES-GCM engines never held more than three jobs as a stall began,
even with the windows opened at once, so the bound of six jobs for an
AES-GCM slot comes from reading the RTL, not from a run. The two
ChaCha20-Poly1305 engines of SKU B seal 63-byte records more slowly than
the scheduler dispatches them and fill up.

``release_walk`` with 240 flows found results of link 1 between the walk's
steps at every loss on SKU A, and each of them met a row the walk had not
yet released. The 60-flow version, in a run on the same RTL before the
suite waited for every flow to resume, took 3, 3 and 4 results of link 1
between steps, all for rows already released, so it never tested the
epoch compare alone. With 240 flows the model's installs after a restart
take longer than the 80 µs between losses, so the suite now waits for
every flow of link 1 to have had RESUME before it counts the 80 µs.

.. list-table:: ``release_walk``, seed 1, per walk
   :header-rows: 1

   * - SKU
     - Link 1 jobs in engines at the loss
     - Link 1 results taken between steps (rows not yet walked)
     - Old-epoch results dropped at running rows, at released rows
     - Current results applied
   * - A
     - 2, 3, 3
     - 2 (2), 3 (3), 4 (4)
     - 2, 0; 3, 0; 4, 0
     - 5, 0, 5
   * - B
     - 3, 1, 1
     - 3 (1), 1 (1), 1 (0)
     - 1, 2; 1, 0; 0, 1
     - 6, 0, 0

Design review coverage
^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Rows of the design review and the suites that cover them
   :header-rows: 1

   * - Row
     - Suite or run
   * - DR-1
     - the ``rate_*_1`` runs (``make tb-rate``)
   * - DR-2
     - ``rate_light`` (``make tb-rate``)
   * - DR-3
     - ``rxc`` and ``loss_keyswitch``
   * - DR-4
     - ``reset_core``, ``reset_io``, ``reset_rx0`` to ``reset_rx2``
   * - DR-5
     - ``keyupdate_closed``, ``keyswitch`` (flow 0, switch before its install) and ``keyupdate_twice``
   * - DR-6
     - ``rxc``
   * - DR-7, DR-8, DR-9
     - none here, these are synthesis, placement and hand-off checks
   * - DR-10
     - the rate runs report the lowest ``eg_free`` of each link
   * - DR-11
     - ``partials``, a short directed case outside the ``rate_light`` load
   * - DR-12
     - ``window_hang``
   * - DR-13
     - ``oneway`` (our direction lost) and ``rxc`` (the engine's direction lost)
   * - DR-14
     - ``stale_job``
   * - DR-15
     - ``dr15``
   * - DR-16
     - ``keyswitch`` (flow 1) and ``keyupdate_twice``
   * - DR-17
     - the ``rate_*_1`` runs
   * - DR-18
     - ``restart_leave``
   * - DR-19
     - ``limit_resend``
   * - DR-20
     - ``update_lands_idle``
   * - DR-21
     - ``install_tag``
   * - DR-22
     - ``result_queue``, and ``result_full``, which stalls the pipeline: the queues hold on SKU A and lose results of the ChaCha20-Poly1305 engines on SKU B
   * - DR-23
     - ``dispatch_epoch``, and the job epoch check in every suite
   * - DR-24
     - every suite checks LINK_STATUS bits 11:8 against the epoch in the engine's link header
   * - DR-25
     - ``switch_late``

The cases written from the protocol models map to suites as follows:
``model_dispatch_epoch`` to ``dispatch_epoch``, ``model_install_tag`` to
``install_tag``, ``model_limit_resend`` to ``limit_resend``,
``model_pending_at_loss`` to ``loss_keyswitch``, ``model_pending_busy``
to ``keyupdate_twice``, ``model_repeat_epoch`` to ``oneway``,
``model_release_stalls_results`` to ``result_full`` and ``release_walk``,
``model_restart_leave`` to ``restart_leave``, ``model_result_queue`` to
``result_queue``, ``model_stale_job`` to ``stale_job``,
``model_stall_on_write`` to ``span_pairs``,
``model_update_lands_idle`` to ``update_lands_idle``, and
``model_prep_lost``, ``model_prep_held``, ``model_stale_prep`` and
``model_arrival_reset`` to the cuts of ``reset_io_prep`` (the first four,
the seventh, the sixth and the arrival check of every suite). The suites follow
the cases' sequences where the pins allow it. Where a case asks for an
exact cycle (two results in one cycle, a dispatch behind the releases) the
suite makes it likely with load and repeated losses and reports how often
it happened, and ``tb-long`` repeats it on more seeds.

Limits
^^^^^^

The drift suite is only checked against the RTL, because the stand-in runs
every link at the same rate. Pin timing is not checked, since the I/O
cells are behavioural. DR-11 is covered only by a directed case, not
under the load of ``rate_light``. ``span_pairs`` sends 2,000 one-byte
spans per flow rather than the 16,384 of its model case, so a lost grant
would show as bytes never returned rather than as a halt.

The work conservation check depends on names inside ``flow_ctrl`` and
``ctrl_sched``, so a change there can stop the testbench from building. It
sees eligibility through the scheduler's own bitmap and due heads, so a
flow that the scheduler wrongly leaves out of both goes unseen, and its
egress test uses the largest chunk a flow can need, so a smaller record
that would fit is not counted. ``result_full`` reaches a full queue only
through a stall the design never makes, so it bounds the queues but does
not show whether the pipeline's own grants can hold a ChaCha20-Poly1305
queue back for the 400 cycles or more that lose a result. ``release_walk``
judges the epoch verdict inside the flow context and checks the flow
counters of links 0 and 2 only, because FLOW_RECORDS of a link 1 flow also
counts records whose results were applied before the loss and whose chunks
were lost with the egress ring. The INSTALL and ordering checks of
``resume_running`` wait for an RTL that halts the flow.
