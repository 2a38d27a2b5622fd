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
window we gave. While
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
gets garbage, and the model counts such reads. While the model drives DQ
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

Suites
^^^^^^

A suite is chosen with ``+suite=NAME``. Every suite first reads ID,
VERSION, SKU and ENGINE_CLASS and checks them, installs keys for its flows,
waits until all flows run, sends its traffic and waits until everything
has come back. It then reads the link registers and fails on a halted flow
or on LINK_STATUS other than clock present and up with the current epoch in
bits 11:8 and every undefined bit zero. Flow ``f`` is bound to link
``f mod 3``. Suites alternate the suite of ``f / 3`` over AES-128-GCM and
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
   * - ``rxc``
     - 9
     - 12,000 bytes each
     - RXC stopped for 1.9 µs on link 0, 2.1 µs on link 1 and 50 µs on link 2, with key switches on link 2 just before its stop, so that records across the switch are lost; LOSSES must grow by 0, 1 and 1, link 0 must not restart, and at least one record must be sealed again and one switch sent again after the restart
   * - ``keyswitch``
     - 6
     - 12,000 bytes each
     - flow 0 sends KEY_SWITCH before its install; flow 1 gets an install that answers PENDING and a second one that answers PENDING_BUSY, and FLOW_STATUS shows the pending entry; flow 2 switches twice in a row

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

Every suite also fails when a record job carries the link's new epoch for a
flow that has had no RESUME since its link's epoch moved, which is the
rule of the flow-state pipeline in the specification. Only
``dispatch_epoch`` aims at it.

The reset suites find the end of each reset from ``core_rst``, ``io_rst``
and ``rx_rst`` of ``tlsr_top``. Besides these the testbench reads only
``eg_free``, ``ring_valid``, ``ring_ready``, ``ring_wr``, ``link_epoch``,
``link_down`` (for the log only), ``job_valid``, ``job_ready``, ``job``,
``res_valid`` and ``res``, all nets of ``tlsr_top`` itself. Every suite reports the
worst wait of a byte to sealing and to its return, as described under
"Rate runs", but only the rate runs check the flush bound, because the
short suites close windows and cut links on purpose.

Rate runs
^^^^^^^^^

A suite named ``rate_MIX_RECORDS`` runs all 512 flows at full load for 1 ms
after a 100 µs start, then drains. MIX is ``aes128``, ``aes256``,
``chacha`` or ``mixed`` (the SKU's own set). RECORDS is ``1`` (spans of one
byte, each a new content type, so every record holds one byte), ``64``
(LIMIT 64) or ``full``. ``rate_light`` is the flush case: flows 0 to 2,
one on each link, send spans of 1,024 to 4,096 bytes at line rate, the
other 509 flows send a span of 1 to 16 bytes on 2 % of their turns, and the
processor reacts in 20 µs. For each link the run reports two figures over the
measured millisecond: the wire busy time (bytes in frames plus the 12-byte
gap after each, over all byte times) and the new stream, which counts only
stream bytes taken in order for the first time, as a share of the 120.6
MB/s that full frames carry (1,484 stream bytes in 1,538 byte times).
Retransmissions raise the first figure but not the second, so only the
second shows that the link is full of sealed records. Stream bytes count
when their frame ends, so the second figure can pass 100 % by one frame,
1.2 % of the millisecond. The run also reports
LATE_BYTES of each link, the lowest ``eg_free`` of each link and two
waits. A byte's wait to sealing runs from the end of the frame that first
carried it to the engine's write of the last byte of its chunk into the
egress ring, which the testbench sees on ``ring_valid`` and ``ring_wr`` of
``tlsr_top`` (writes of an old epoch are left out). Its wait to return runs
on to the end of the frame that brought the record back, so it also holds
the egress queueing. A rate run fails when a link's new stream is below 95
%, when LATE_BYTES is not zero, when a byte waits more than 100 µs to be
sealed, or when no seal time was seen at all. Bytes that were pending
across a restart have no bound and are left out.

Running it
^^^^^^^^^^

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Runs
   * - ``make tb-top``
     - every short suite on both SKUs, four at a time, and prints ``N passed, N failed``
   * - ``make tb-rate``
     - the rate runs, two at a time (``rate_chacha_1`` and ``rate_chacha_64`` on SKU B only)
   * - ``make tb-long``
     - the race-prone directed suites (``stale_job``, ``dispatch_epoch``, ``restart_leave``, ``oneway``, ``loss_keyswitch``, ``install_tag``, ``result_queue``, ``update_lands_idle``, ``partials``, ``keyupdate_twice``) on seeds 2 to 9, both SKUs, about four minutes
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
``build/tb/skuB`` and rebuilt from an empty directory when the content of
any input changes. Verilator does not track our C++ headers, so an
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
writes for each SKU (``build/flow/SKU-FLOWS/tlsr.json``). Yosys writes the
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
empty black box, and MULT18X18D, IDDRX1F, ODDRX1F and EHXPLLL are only in
``cells_bb.v``. Those cells come from ``tb/gate/ecp5_prims.sv``.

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
   * - IDDRX1F, ODDRX1F, EHXPLLL
     - the timing of the ``ddr_in``, ``sram_pin_out`` and ``pll_main`` stand-ins in ``tb/models``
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
those black boxes and not from the RTL. With Yosys's ``cells_sim.v`` and
``cells_bb.v`` as they are, the outputs of every DP16KD and MULT18X18D
are left undriven, and the core netlist fails all 10 checks of the core
testbench (the first is ``out_bytes 19 outside 1 to 16`` at cycle 104).
With the models above the same netlist passes all 10. ``make
engine-gate`` keeps this as a check. It synthesizes each core inside
``engine_tb_top`` with the ``synth_ecp5`` command of the flow and runs
``tb/engine/engine_tb.cpp`` on the netlist.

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

.. list-table:: Netlist runs on commit 1794759 with the files of this section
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
(``iverilog -g2012``). It releases RESET_N after 1 µs, keeps the three
receive clocks running with the links idle, reads ID over QSPI 3 µs after
the core and io resets end, and runs on until 2 µs after the receive-domain
resets end (about 14 µs in all, 40 µs at most). From the end of each
domain's reset it fails on any X or Z on that domain's control outputs:

* RGMII_TX_CTL (receive-domain resets), RGMII_TXC, IRQ_N and the QSPI
  output enable ``qspi_io_oe`` (core and io resets),
* SRAM_CLK, CE_N, WE_N and BW_N of both SRAMs and the 72 DQ tristate
  registers (io reset), and the SRAM address while CE_N is low.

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

The 56 suites on commit 1794759 reach 97.5 % (3,291 of 3,377 lines), and
every file is at 100 % except the ones below. Without ``tb/cover``'s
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

The last runs were made on 2026-12-25 at about 22:26 UTC from a clean
worktree of commit 2a0799a: ``make tb-top`` as part of the CI command, and
``make tb-rate`` beside it. ``make tb-long`` and ``make tb-self`` were last
run at 21:22 UTC on commit 0eaf48a with uncommitted unit changes in the
tree (72 passed on each SKU, ``oneway`` failing on all 8 seeds; 29 of 29
self checks as expected).

``make tb-top``: 56 of 56 suites passed, 28 on each SKU. ``oneway`` passes
since the register file counts only receive-clock losses in LOSSES.

.. list-table:: ``make tb-rate`` on commit 2a0799a
   :header-rows: 1

   * - Suite
     - SKU
     - New stream, % of 120.6 MB/s per link
     - Late bytes per link
     - Worst wait to sealing
     - Result
   * - ``rate_aes256_1``
     - A
     - 99.8, 99.8, 99.8
     - 4, 13, 0
     - 235.2 µs
     - fail (late bytes)
   * - ``rate_aes256_1``
     - B
     - 99.5, 99.5, 99.7
     - 1,162, 1,855, 1,440
     - 355.3 µs
     - fail (late bytes)
   * - ``rate_chacha_1``
     - B
     - 78.6, 78.5, 78.9
     - 4,184, 4,174, 4,175
     - 554.2 µs
     - fail (rate and late bytes)
   * - ``rate_aes256_64``
     - A, B
     - 99.8 on every link
     - 0
     - 38.1 µs, 41.7 µs
     - pass
   * - ``rate_chacha_64``
     - B
     - 99.8 on every link
     - 0
     - 47.4 µs
     - pass
   * - ``rate_mixed_full``
     - A, B
     - 98.3 to 99.9
     - 0
     - 25.7 µs, 20.8 µs
     - pass
   * - ``rate_light``
     - A, B
     - 98.9 to 100.2
     - 0
     - 70.7 µs, 77.6 µs
     - pass

After commit 2a0799a the ChaCha20-Poly1305 slots stopped passing their
core's job ready straight to the flow context. ``rate_chacha_1`` on SKU B
then reached 98.7, 99.9 and 98.9 % with 3,068, 3,042 and 3,604 late bytes
and a worst wait of 405.5 µs, and ``rate_aes256_1`` on SKU B gave the same
figures as above. Both still fail on late bytes.

The lowest free egress ring space was 0 to 41 bytes on every link in these
runs, so the rings, not the engines, bound the 64-byte and 1-byte runs
(DR-10). The three failures stay listed as misses in the README.

.. list-table:: Figures of the directed suites in the last run
   :header-rows: 1

   * - Suite
     - Figure
     - SKU A
     - SKU B
   * - ``keyupdate_closed``
     - worst wait of a flow 0 byte to sealing
     - 12.4 µs
     - 12.3 µs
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
     - 23 (2)
     - 24 (2)
   * - ``install_tag``
     - key preparations of flow 0
     - 19
     - 19
   * - ``loss_keyswitch``
     - records sealed again, switches sent again
     - 10, 3
     - 11, 3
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
     - 1, 7
     - 1, 11
   * - ``switch_late``
     - boundaries outstanding when the install went in
     - 7
     - 7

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

Design review coverage
^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Rows of the design review and the suites that cover them
   :header-rows: 1

   * - Row
     - Suite or run
   * - DR-1
     - ``rate_chacha_1`` and ``rate_aes256_1`` (``make tb-rate``)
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
     - none yet
   * - DR-16
     - ``keyswitch`` (flow 1) and ``keyupdate_twice``
   * - DR-17
     - ``rate_aes256_1`` and ``rate_chacha_1``
   * - DR-18
     - ``restart_leave``
   * - DR-19
     - ``limit_resend``
   * - DR-20
     - ``update_lands_idle``
   * - DR-21
     - ``install_tag``
   * - DR-22
     - ``result_queue``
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
``model_restart_leave`` to ``restart_leave``, ``model_result_queue`` to
``result_queue``, ``model_stale_job`` to ``stale_job``,
``model_stall_on_write`` to ``span_pairs`` and
``model_update_lands_idle`` to ``update_lands_idle``. The suites follow
the cases' sequences where the pins allow it. Where a case asks for an
exact cycle (two results in one cycle, a dispatch behind the releases) the
suite makes it likely with load and repeated losses and reports how often
it happened, and ``tb-long`` repeats it on more seeds.

Limits
^^^^^^

The drift suite is only checked against the RTL, because the stand-in runs
every link at the same rate. Pin timing is not checked, since the I/O
cells are behavioural. DR-15 has no suite yet, and DR-11 is
covered only by a directed case, not under the load of ``rate_light``.
``span_pairs`` sends 2,000 one-byte spans per flow rather than the 16,384
of its model case, so a lost grant would show as bytes never returned
rather than as a halt. The rate runs were not run for this revision.
