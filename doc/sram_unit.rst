SRAM unit
~~~~~~~~~

``sram_unit`` owns both SRAMs. Nine ports on ``core_clk`` share one request
queue: three span writers (one per link), five slot readers and the flow
context's key-area port. The queue crosses to ``io_clk``, where
``sram_ctrl`` drives the two parts in lockstep with the same address, one
double word per cycle. Read data is captured on ``sram_cap_clk``, moved to
``io_clk``, checked for parity and sent back across to ``core_clk``, where
it goes to the port that asked for it.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``sram_unit``
     - ``core_clk``
     - port arbiter, request and return crossings, response routing
   * - ``sram_ctrl``
     - ``io_clk``
     - issue, DQ turnaround, write pipeline, read tags, parity
   * - ``sram_pin_out``
     - ``io_clk``
     - ODDRX1F and output buffer for clock, address and control pins
   * - ``sram_dq_io``
     - ``sram_cap_clk``
     - ODDRX1F, registered tristate and input register of every DQ pin

Ports and order
^^^^^^^^^^^^^^^

All requests, reads and writes alike, enter one in-order queue, so the
SRAMs see them in the order they were granted. A read granted after a
write to the same address therefore returns the written data. Reads on a
port return in that port's request order with no backpressure. A span
port only writes, and its ``write`` bit is ignored. A slot read carries
the lanes it needs in ``rd_be``, which are the lanes of its record (see
"Plaintext fetch" of the engine slot). A key-area request carries its own
``write`` and ``be``, and
a key read is answered even across a reset of ``io_clk`` alone (see
"Crossings and reset").
For arbitration the key-area port counts as a writer, reads included
(see below).

.. list-table:: Request ports (``core_clk``)
   :header-rows: 1

   * - Port
     - Source
     - Direction
     - Response
   * - ``span[0..2]``
     - link parser of link 0 to 2
     - write
     - none
   * - ``rd_addr[0..4]``, ``rd_be[0..4]``
     - engine slot 0 to 4
     - read, lanes from ``rd_be``
     - ``rd_rsp_valid[i]``, ``rd_rsp_data[i]``
   * - ``key_req``
     - flow context
     - read or write, lanes from ``be``
     - ``key_rsp_valid``, ``key_rsp_data``

The arbiter decides each grant a cycle ahead from the requests it sees and
registers it, so ``ready`` comes straight from a flop. A port that has not
been taken keeps its request, so the registered grant still finds it
valid. The port taken in a cycle sits out the next decision, because it may
drop its request once taken. Each port can therefore be taken at most every
other cycle, which is far more than any of them needs.

Grants are round robin within each direction. The writers are the three
span ports and the key-area port, and the readers are the five slots. The
arbiter keeps to one direction for ``RUN_MAX`` (8) grants while the other
direction waits, and then turns. It turns at once when the current
direction has nothing to send. The run state is updated a cycle after a
grant is used, so a run may be two grants longer than ``RUN_MAX``.

The key-area port joins the writers even for a read, so that the grant of
each port comes from one round robin only. When it was in both, its grant
was the longest path of the unit on ``core_clk``. A key read inside a run
of writes costs one turnaround. The flow context reads a pending key entry
a few times per key install, so the cost does not show outside a bench
that keeps the key port busy.

For the same reason each direction keeps the ports after its last used
grant as a mask register, set when the grant is used, instead of the last
grant itself, and the preference for writes (the run direction, or the
other one when the run is full) is a register as well.

Every double word holds lane ``i`` of the ``sram_req_t`` in byte ``i mod 4``
of SRAM ``i / 4``, with its odd parity in ``DQ[32 + i mod 4]``. A write
drives ``BW_N`` low for its enabled lanes only. A read checks parity on the
lanes it enabled, and a read with one or more bad lanes gives exactly one
``parity_error`` pulse on ``core_clk``, together with its data. The other
lanes are returned but not checked.

Every port must therefore enable only lanes that were written since power-up,
because the parts come up with random contents and random parity. A slot
read enables the record's lanes of its first and last double word and every
lane of the words between. The key unit reads only the six words of a
pending entry, each written in full with all lanes before the entry can be
read. Span ports only write. For example, a 5-byte record at ``src``
16,381 reads double word 2,047 with ``rd_be`` = 0xE0 and double word 0 with
``rd_be`` = 0x03, and lanes 0 to 4 of the first word and 2 to 7 of the
second may hold power-up contents.

Crossings and reset
^^^^^^^^^^^^^^^^^^^

.. list-table:: Crossings inside the unit
   :header-rows: 1

   * - From
     - To
     - What
     - How
   * - ``core_clk``
     - ``io_clk``
     - requests, 97 bits with the response tag
     - ``async_fifo`` with ``READ_POINTER_STAGE``, 16 entries
   * - ``io_clk``
     - ``sram_cap_clk``
     - write data and output enables into the DQ cells
     - timed path, same PLL, 4.0 ns (see the I/O budget)
   * - ``sram_cap_clk``
     - ``io_clk``
     - captured read data
     - ``rd_hold`` on the falling edge of ``sram_cap_clk``, then a timed path of one whole cycle (see the I/O budget)
   * - ``io_clk``
     - ``core_clk``
     - read data, tag and parity flag, 68 bits
     - ``async_fifo``, 16 entries

The request queue is the shared dual-clock FIFO, whose ready is a register
set one entry early. The core side writes it only while that flag is up.
With ``READ_POINTER_STAGE`` set, the FIFO takes the synchronized Gray read
pointer through one more register, as a binary count, before the level is
worked out, because the Gray decode, the subtraction and the compare did
not fit one ``core_clk`` cycle at the out-of-context target. The older read
pointer only makes the ready flag stricter. The FIFO's other users leave
the parameter off. The controller
issues a read only while the reads in flight plus the return queue's level
are below 14 of its 16 entries. The core side empties the return queue
faster than it fills, so this limit is a guard and not a throttle.

A reset of either domain raises ``xrst_core`` and ``xrst_io`` at once.
The controller and the io sides of both queues reset on ``xrst_io``. The
arbiter, the core sides of both queues and the response routing reset on
``core_side_rst``, a flip-flop beside the arbiter that ``xrst_core`` sets
asynchronously and that follows it down a cycle later. The reset rises
between two clock edges, and a flip-flop that only sampled it would leave
every ready high for the rest of that cycle, so a request could be taken
into a queue that is already being reset. Every ``ready`` of the unit is
therefore low from the moment ``xrst_core`` rises until a cycle after it
falls, and the first request after a reset is taken two cycles after
``xrst_core`` falls. Nothing else in the unit takes ``xrst_core``, so the
reset net reaches no enable. ``io_rst`` and ``cap_rst`` are not used.

Requests in the queue, reads in flight and answers in the return queue are
lost. An answer already in the port register when the reset rises is
still delivered in that cycle. A write whose address has reached the SRAM
still completes, because the write stages and the DQ cells take no reset,
so the part never stores a floating bus (with bad parity) in a reset.
Those stages settle to idle within four ``io_clk`` cycles, because the
command register is reset. The tristate registers are preset at
configuration, so the DQ pins float until the first write.

The slots reset with ``xrst_core`` and forget their reads, and a reset of
either domain takes all three links down, which drops every span. The key
unit, however, is reset only with ``core_clk``. A key read lost in an
``io_clk`` reset would leave it waiting for good, with every later install
and switch behind it. So the unit logs every key read it takes,
with its address and lanes, and keeps it until the answer has gone out.
When an ``io_clk`` reset ends, the reads still unanswered are sent again,
oldest first and ahead of any new key request, and the key port is not
ready until they have gone. A replay can be taken every third cycle, so a
six-word entry read is sent again within about 20 cycles of the reset's
end. The log is cleared by a copy of ``core_rst``, in step with the key
unit. It holds 16 reads, and the key unit has at most six out, the words
of one pending entry. In simulation a seventeenth is reported as an error.

A replayed read returns what the SRAM holds when it is carried out. It
misses a key write lost in the same reset, for example the last words of
a pending entry written just before it. That is harmless, because the
loss of all three links drops every pending entry (flow context,
"Boundaries and keys"), and a switch that commits before the release walk
reaches its flow only leaves a key that the processor replaces with the
key in force before RESUME. Such a switch can also read power-up contents
in the lost words and raise STATUS bit 8.

.. list-table:: Requests taken before a reset and not yet carried out
   :header-rows: 1

   * - Port
     - ``core_clk`` reset, alone or with ``io_clk``
     - ``io_clk`` reset alone
   * - ``span[0..2]``
     - Lost. The link units are reset and every flow is cleared.
     - Lost. All three links are lost, and their flows drop their rings.
   * - ``rd_addr[0..4]``
     - Lost with the answer. The slot is reset.
     - Lost with the answer. The slot is reset.
   * - ``key_req``, read
     - Lost. The key unit is reset.
     - Sent again after the reset and answered in the port's order.
   * - ``key_req``, write
     - Lost. The flow context is reset.
     - Lost unless its address has reached the SRAM. The pending entry is dropped with the links.

``make sram-test`` places a request on each kind of port in the first
reset cycle of each domain, and cuts a six-word key entry read at seven
points between its first take and its last answer with an ``io_clk``
reset (``runs/resets.md``, "SRAM ports in the first reset cycle").

Controller timing
^^^^^^^^^^^^^^^^^

The controller pops one request per ``io_clk`` cycle into its command
register. The cycle numbers below count ``io_clk`` edges from that one.

.. list-table:: Access pipeline
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - command register loaded from the queue head
   * - 1
     - per-SRAM pin registers; parity added to write data
   * - 2
     - address and control leave the ODDRX1F on the falling edge after this one
   * - 3
     - the SRAMs sample address and control
   * - 4, then cap edge
     - write data and per-pin output enables reach the DQ cells, which drive from the next ``sram_cap_clk`` edge
   * - 5
     - the SRAMs take write data, or read data is valid at their pins
   * - 5, then cap edge
     - read data is captured in the DQ input registers
   * - 6
     - ``rd_hold`` takes the word on the falling edge of ``sram_cap_clk``, which comes with this edge
   * - 7
     - read data moves to ``io_clk`` (``rd_near``)
   * - 8
     - parity is checked per lane and reduced to one flag per SRAM on its own side, and the word crosses the die
   * - 9
     - the word, its tag and the parity flag enter the return queue

Paths that reach the pins at either edge of the die start from flops with
no logic behind them. The pin registers are kept apart per SRAM, and the
output enable fans out through one flop per byte lane to one flop per pin.

A write may be followed by a read only after one idle cycle, because our
drivers are still on when the SRAM would start to drive the read (see the
budget). A read may be followed by a write at once. No other pair needs a
gap. A write needs no read-modify-write, because every lane has its own
byte-write strobe.

Rate
^^^^

The pair must carry 90 M double-word accesses per second (the
specification's "Rates and sizes") of the 125 M that ``io_clk`` offers.
The queue and both crossings move one entry per cycle, so they add latency
and cost no rate. The one cost is the idle cycle between a write and a
following read. When all ports are busy, the arbiter's runs of at least 8
writes and 8 reads put one idle cycle in every 17 or more, so the pair
carries at least 125 × 16 / 17 = 117.6 M accesses/s. Each key read inside a
run of writes adds one more idle cycle, so ``make sram-test``, whose key
port is as busy as the others, carries 113.3 to 113.7 M accesses/s (run
14 in the unit's run record). Below saturation the queue is short, and a
turnaround only costs a cycle that was idle anyway.

In a Verilator run of the unit alone against two models of the NoBL part,
a read took 18 ``core_clk`` cycles from grant to response with the queue
empty, 24 on average at 90 M accesses/s and at most 42 at 99 M/s. The
``rd_hold`` stage adds one ``io_clk`` cycle to each of these, and ``make
sram-test`` with every port busy sees 22 to 40 cycles (run 14). An
engine slot keeps 16 double words of credit, which covers that latency
with room to spare at the slot's own rate of at most one double word every
seven cycles.

SRAM I/O timing budget
^^^^^^^^^^^^^^^^^^^^^^

All times are in ns. Figures marked (A) are assumed and must be checked
against the chosen SRAM part and the board before release. The ECP5
figures are the speed grade 8 cell delays of the Project Trellis timing
database that nextpnr-ecp5 uses (``IOLOGIC`` and ``PIO`` with
``IOTYPE=LVCMOS33``). Where the database gives three corners, the smallest
and largest are used.

.. list-table:: Figures
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - ODDRX1F clock to output
     - 0.739 to 0.743
     - Trellis, ``IOLOGIC:MODE=ODDRX1F``
   * - LVCMOS33 output buffer
     - 1.819 to 2.193
     - Trellis, ``PIO`` ``PADDO`` to ``PAD``
   * - LVCMOS33 tristate enable and release
     - 2.113 to 2.542
     - Trellis, ``PIO`` ``PADDT`` to ``PAD``
   * - tristate register clock to output
     - 0.763
     - Trellis, ``IOLOGIC:MODE=TSREG``
   * - input buffer
     - 0.921 to 0.970
     - Trellis, ``PIO`` ``PAD`` to ``PADDI``
   * - input register setup, hold
     - 0.317, 0.258
     - Trellis, ``IOLOGIC:MODE=IREG``
   * - SRAM clock to output tCO, output hold tDOH
     - 2.6 max, 1.0 min
     - 250 MHz-class 2M x 36 pipelined NoBL SRAM at 3.3 V (A)
   * - SRAM clock to low-Z tCLZ, to high-Z tCHZ
     - 1.0 min, 2.6 max
     - same part (A)
   * - SRAM setup tS, hold tH (address, control, data)
     - 1.2, 0.3
     - same part (A)
   * - board trace, each of clock, address, control and DQ
     - 0.45 to 0.55
     - about 75 mm, lengths matched (A)
   * - skew of ``sram_cap_clk`` against ``io_clk`` at the I/O cells
     - ±0.2
     - two outputs of one PLL on the primary clock network (A)

SRAM_CLK leaves an ODDRX1F clocked by ``io_clk``. Its rising edge reaches
the part 0.739 + 1.819 + 0.45 = 3.008 to 0.743 + 2.193 + 0.55 = 3.486 after
the ``io_clk`` edge. We call that edge C.

Address and control. They change on the falling edge of ``io_clk``, half a
cycle before the SRAM edge that samples them, through the same kind of
cell and trace as the clock. Setup is 4.0 − (3.486 − 3.008) = 3.522 and
hold is the same, against tS 1.2 and tH 0.3. Both directions have margin
for 2.3 ns of extra skew.

Write data. The DQ cells run on ``sram_cap_clk``, which lags ``io_clk`` by
the phase φ. Data for SRAM edge C leaves on the ``sram_cap_clk`` edge φ after
the ``io_clk`` edge one cycle before. It arrives 3.008 − 0.2 to 3.486 + 0.2
after that ``sram_cap_clk`` edge, so setup is 8 − φ − 0.678 = 7.322 − φ and
hold is φ − 0.678, against 1.2 and 0.3.

Read capture. The SRAM drives a read from one edge C + tCO to the next edge
C + tDOH. At our input register the data is valid from −8 + 3.486 + 2.6 +
0.55 + 0.970 = −0.394 to 3.008 + 1.0 + 0.45 + 0.921 = 5.379 after the
``io_clk`` edge of the second C, a window of 5.77. The ``sram_cap_clk`` edge
at φ ± 0.2 gives a setup of φ − 0.123 and a hold of 4.921 − φ.

Read to write. The SRAM releases DQ by C + tCHZ, at most 3.486 + 2.6 =
6.086 after its ``io_clk`` edge. Our drivers for the write behind it turn on
from the ``sram_cap_clk`` edge at φ, no earlier than φ − 0.2 + 0.763 + 2.113
+ 0.45 = φ + 3.126. The gap is φ − 2.960.

Write to read. Our drivers turn off on the ``sram_cap_clk`` edge after the
one that launched the data, at the latest φ + 0.2 + 0.763 + 2.542 + 0.55 =
φ + 4.055 after the data's ``io_clk`` edge. A read at the next address edge
would drive from C + tCLZ ≥ 4.008, which overlaps our drivers by φ + 0.05.
With one idle cycle it drives from 12.008, a gap of 7.953 − φ.

Phase. The read hold needs φ ≤ 4.92 and the read-to-write gap needs φ ≥
2.96. The middle is 3.94, and the nearest PLL step is φ = 4.0 ns, which is
``CAP_CPHASE`` = 4 and ``CAP_FPHASE`` = 4 on ``pll_main`` (two VCO steps of
1.6 ns and four fine steps of 0.2 ns after ``io_clk``).

Read data back to ``io_clk``. A DQ input register holds its word for one
cycle from φ, so a transfer to the next ``io_clk`` edge would have only
8 − φ − 0.2 = 3.80 ns, and no φ inside the window above leaves more than
8 − 2.96 − 0.2 = 4.84 ns. nextpnr does not relate the PLL's outputs, so it
does not time that path, and a placement can stretch it at will. With the
input registers feeding ``rd_near`` directly, the routed delay was 3.894 ns
on SKU A and 4.322 ns on an older SKU B run. The word therefore goes first
into ``rd_hold`` on the falling edge of ``sram_cap_clk``, half a cycle after
the capture. That path stays inside one clock, so nextpnr times it at 4 ns
and reports a miss as a failure of ``sram_cap_clk``. The falling edge comes
at φ + 4 = 8.0, together with the next ``io_clk`` edge, and ``rd_near``
takes the word one whole cycle later. Setup then has 8 − 0.2 = 7.80 ns for the clock to output
and the routing. For hold, the new word must not reach ``rd_near`` before
the ``io_clk`` edge that comes with its launch. The flip-flop's clock to
output (0.329 at the least) plus the shortest route, less 0.2 of skew, must
cover its hold of 0.231, so every route must be at least 0.102 ns long.
The stage costs one ``io_clk`` cycle of read latency and no rate.

.. list-table:: Margins at φ = 4.0
   :header-rows: 1

   * - Check
     - Available
     - Needed
     - Margin
   * - address and control setup
     - 3.52
     - 1.2
     - 2.32
   * - address and control hold
     - 3.52
     - 0.3
     - 3.22
   * - write data setup
     - 3.32
     - 1.2
     - 2.12
   * - write data hold
     - 3.32
     - 0.3
     - 3.02
   * - read capture setup, after the register's own
     - 3.88
     - 0
     - 3.88
   * - read capture hold, after the register's own
     - 0.92
     - 0
     - 0.92
   * - SRAM release to our drive after a read
     - 1.04
     - 0
     - 1.04
   * - our release to SRAM drive, write then idle then read
     - 3.95
     - 0
     - 3.95
   * - ``io_clk`` flop to DQ cell, including clock to output and routing
     - φ − 0.2 − 0.155 = 3.65
     - routed delay
     - from the run
   * - DQ input register to ``rd_hold``
     - 4.0, timed by nextpnr
     - routed delay
     - from the run
   * - ``rd_hold`` to ``rd_near``, setup
     - 8 − 0.2 = 7.80
     - routed delay
     - from the run
   * - ``rd_hold`` to ``rd_near``, hold
     - 0.329 + shortest route − 0.2
     - 0.231
     - from the run

nextpnr treats ``io_clk`` and ``sram_cap_clk`` as unrelated, so it checks
neither transfer between them. ``make io-check`` reads their routed delays
from the run (the worst path of each clock pair in nextpnr's report, and the
shortest ``rd_hold`` route in the crossing list) and fails when a figure
misses the rows above or when a DQ input register feeds an ``io_clk`` flop
directly.

The simulation stand-in of ``sram_dq_io`` delays read data by 4.7 ns on its
way to the input register. That is the typical sum of the clock's output
delay, both traces and the input buffer, which the SRAM model leaves out,
so a simulation with φ = 4.0 captures where the board would.

Engine slot shell
~~~~~~~~~~~~~~~~~

``engine_slot`` holds one cipher core and the logic that feeds it and
drains it. The core takes jobs and emits sealed records in job order, so
the slot keeps job data in three small queues, written in the cycle after
the job is accepted. ``job_ready`` is gated by a flop, which drops for a
cycle after each job and stays low while 16 jobs are in the slot, so the
slot takes at most one job every other cycle. A record leaves the fetch and
align queues before its chunk entry, so this one count keeps all three
queues from overflowing. Two more queues follow the reads in flight.

On an AES-GCM slot the flop also gates the core's own ready. A ChaCha
slot instead puts each accepted job in a holding register, offers it to
the core from there and drops ``job_ready`` only while the register is
still full. The ChaCha core is not ready while it injects the blocks of
the job before, which is about 11 cycles of every 1-byte record, and the
flow context fails a dispatch that finds no ready engine of the flow's
class. With the core's ready passed through, the two ChaCha slots took one
1-byte record every 29.9 cycles each instead of the 23.3 they need.

The shell works on one double word at a time. Both of its byte shifts are
rotations of eight bytes by zero to seven places, three LUT levels with a
register on each side, and the merge that follows each of them has a stage
of its own. Eight bytes a cycle is more than three times what the faster
core needs (see "Rate" below), so only the beat registers next to the core
are 16 bytes wide.

.. list-table:: Slot queues (16 entries each, distributed RAM)
   :header-rows: 1

   * - Queue
     - Entry
     - Written by, read by
   * - fetch
     - flow, first double word, double-word count, ``f``, last lane, keep
     - job accept, read issuer (record jobs only)
   * - align
     - ``a``, ``a`` = 0, ``a`` = 1, ``t``, content type, tail read
     - job accept, beat packer (record jobs only)
   * - chunk
     - prep, flow, link, epoch, ``dst``, length (zero for prep), ``seq[15:0]``
     - job accept, chunk writer and result (every job)
   * - tag
     - ``f``, first, last and keep of each read
     - read issuer, aligner
   * - unit
     - eight content bytes in record order
     - aligner, beat packer

Plaintext fetch
^^^^^^^^^^^^^^^

We write a record's length as ``8a + t`` and its first byte lane as
``f = src mod 8``. The record covers ``c = a + ceil((f + t) / 8)`` double
words from double word ``src / 8`` of the flow's ring, wrapping at 2,048.
The issuer asks for them in order at ``{flow, index}``. Each read enables
lanes ``f`` to 7 in the first word, lanes 0 to ``(f + t - 1) mod 8`` in the
last word, both in a one-word record, and all lanes in between. The lanes
are registered with the address, from the first and last lane that the
fetch entry carries, so the SRAM arbiter picks them from flip-flops as it
does the address. It holds 16
credits, and a read gives its credit back only when its data has left the
unit queue, so a response always finds room. Every read also pushes a tag,
which the aligner takes when the data returns.

Aligner
^^^^^^^

A response is registered as it arrives, rotated left by ``f`` bytes in
the next stage and merged in the stage after. Unit ``k`` of a record holds
content bytes ``8k`` to ``8k + 7``. It is the rotated word ``k`` for its
first ``8 - f`` bytes and the rotated word ``k + 1`` for the rest, so every
word after the first completes one unit, and ``prev`` keeps the word
before. When keep is set (``f + t`` at most 8), the last word completes one
more unit on its own in the following cycle. Otherwise its remaining bytes
lie past the record, and its credit comes back at once.

For example, a 5-byte record at ``src`` 16,381 has ``f`` = 5, ``a`` = 0
and ``t`` = 5, and reads double words 2,047 and 0. The second word
completes unit 0, which is bytes 5 to 7 of the first word and bytes 0 to 4
of the second. ``f + t`` is 10, so the second word makes no unit of its
own.

The packer builds each 16-byte beat from two units. A record gets its
``a`` whole units, then the unit with its last ``t`` bytes and the content
type, and then a zero unit if that one began a beat. The tail unit is read
from the unit queue only when ``f + t`` is not zero, because otherwise no
word holds any of it. A record of ``length`` bytes thus has
``(length + 16) / 16`` beats. The next record's align entry and the byte
masks of the next unit wait in registers, and a beat is loaded only while
``pt_valid`` is low, so every enable of the packer is decided from flops. The
core takes a beat at most every other cycle, so waiting for ``pt_valid``
to fall costs no rate.

Chunk writer
^^^^^^^^^^^^

Each output beat of the core is first held in the slot, so ``out_ready``
comes from a flop. The writer cuts the chunk into units of up to eight
bytes: the 4-byte chunk header (flow and ``seq[15:0]``, both big-endian),
one or two units from every held beat, and a closing unit with no bytes.
It has three stages.

.. list-table:: Chunk writer stages
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - pick
     - unit, its lane, lane plus byte count, ring double word, link, epoch
     - choose the next unit and move the lane and the double word on
   * - rotate
     - rotated unit, lanes for this word and the next, word full
     - turn the unit so that its byte ``i`` sits on lane ``(lane + i) mod 8``
   * - merge
     - ``acc``, its lane enables, ``eg``
     - fill lanes from ``lane`` on, write a full word, keep the overflow

The pick stage keeps the next double word ready beside the current one, so
moving on needs no adder. A chunk costs the writer two cycles before its
header (reading the queue head and readying the next double word) and one
after its closing unit, in which the chunk queue is popped from a flop.
``eg`` is loaded only while it is empty, and the pipeline stops only when a
full word meets a write that has not been taken, which is decided from
flops. Every write carries ``job.link`` and
``job.epoch`` and enables exactly the lanes it fills. The closing unit
writes out a partly filled last word. When the last word was full, the
closing unit writes nothing.

Results
^^^^^^^

The chunk's last write carries a flag, and ``res_valid`` follows in the
cycle after that write is taken, with ``bytes`` = ``length`` + 26. When the
closing unit writes nothing, the result follows once the write before it
has been taken. The result fields are copied from the chunk queue while the
writer closes the chunk, and the writer waits to close the next one until
the result is out. A prep job writes nothing. Its one beat stays in the
hold register while the result is out, with ``prep`` set and ``bytes`` and
``length`` zero. ``res.hkey`` always shows the hold register, so it is H
in a prep result and has no meaning in any other.

Rate
^^^^

The issuer sends one read per cycle while it has credits, the aligner
takes one word per cycle and the packer makes one unit per cycle, a beat
every two. The writer picks one unit per cycle, but the egress crossbar
takes a write from one slot at most every other cycle, so the writer
moves up to 4 bytes per cycle. The faster core needs 1.23 bytes per cycle
(192 MB/s at 156.25 MHz). A 1-byte record's chunk of 27 bytes needs at
most five ring writes, ten cycles at the crossbar's rate, against the 20.8
cycles per record of the ChaCha20-Poly1305 core.

Timing and size
^^^^^^^^^^^^^^^

The figures below come from ``scripts/ooc.sh engine_slot 208`` (run
record "engine_slot shell on double words", run D12). The shell alone was
placed with a registered loopback in place of the core. LUT4 counts are
nextpnr's, distributed RAM included.

.. list-table:: Engine slot out of context at 208 MHz
   :header-rows: 1

   * - Core
     - Seeds
     - MHz
     - LUT4
     - Flip-flops
     - EBR, MULT18
   * - loopback
     - 1
     - 234.58
     - 1,787
     - 1,569
     - 0, 0
   * - AES-GCM
     - 1, 2, 3, 4
     - 208.07, 213.86, 206.57, 217.53
     - 6,164
     - 5,490
     - 10, 0
   * - ChaCha20-Poly1305
     - 1, 2
     - 165.89, 176.12
     - 8,781
     - 11,521
     - 12, 16

The shell before this design took 2,862 LUT4s and reached 160.75 MHz
alone. With the AES-GCM core the slot meets 208 MHz on three of four
seeds. On seed 3 it misses by 0.03 ns on the writer's pick, where the
lane plus the unit's byte count decides whether the double word moves
on. With the ChaCha20-Poly1305 core both seeds miss inside the core,
which misses 208 MHz on its own as well. Both slots are above the 4,800
LUT4s that the engine budget allows, because the AES-GCM core alone takes
4,611.

Egress crossbar
~~~~~~~~~~~~~~~

``egress_xbar`` takes the five slots' ``ering_wr_t`` streams and sends each
write to ring port ``eg.link``. Each link has its own round robin and
passes one write per cycle straight through to its ring. The grant is
decided a cycle ahead and registered, as in the SRAM arbiter, and it holds
while its write waits for the ring, so the ring never sees a write
withdrawn. The slot just taken sits out one decision, so one slot can send
a write every other cycle, while a link still takes a write every cycle
from different slots.

Because nothing is held between the slot and the ring, a write counts as
taken only once the ring has it. A slot sends its result after its last
write is taken, so the result can never reach the link before the chunk's
last byte is in the ring.
