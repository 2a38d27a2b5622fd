ChaCha20-Poly1305 core
~~~~~~~~~~~~~~~~~~~~~~

``chacha_engine`` seals TLS 1.3 records with AEAD_CHACHA20_POLY1305 as
RFC 8439 (sections 2.3 to 2.8) defines it and RFC 8446 (section 5.3) applies
it. The nonce is ``job.iv`` XOR the sequence number, block counter 0 gives
the Poly1305 one-time key, and the data use counters from 1. The additional
data is the 5-byte record header. SKU B places the core in slots 3 and 4.

The core is three loops joined by queues. The round ring makes keystream
blocks, the plaintext path XORs them into the ciphertext, and the Poly1305
unit authenticates header, ciphertext and lengths. Everything happens in
job order except inside Poly1305, where two records share the multiplier.
The files are ``chacha_engine.sv`` (slots, injector, exit, plaintext path,
output), ``chacha_rounds.sv`` (round ring), ``poly1305_mac.sv`` (Poly1305
and its DSP wrapper), ``chacha_fifo.sv`` and ``chacha_ram.sv`` (queues).

Much of the state that waits rather than computes is kept in RAM: the
input state of every slot in block RAM, and per-slot fields, the Poly1305
keys and the ring's block tags in LUT RAM. Flip-flops hold the round ring
with its second copies of rows b and d, the rows of a finished block that
wait for the exit, the injector's job, the exit's row register and the
Poly1305 pipeline. The copies and the waiting rows were LUT RAM until
SKU B ran short of logic cells (run record "SKU B area: engine slots and
slot boundary", "Logic cells, carry ends and control sets").

Record slots
^^^^^^^^^^^^

A job takes one of eight record slots when it is accepted and gives it back
when the tag of its record leaves the core. Slots are used in turn, so the
slot number also says how old a record is. For each slot, LUT RAM keeps the
content length and the length field of the record header, and a context
block RAM keeps four 128-bit rows: the constants, the two halves of the key
and the nonce. The rows are written one a cycle through a register, over
four cycles after the job is taken.

``job_ready`` is low while the injector still has blocks of the last job to
start, while the context of a new job is being written and while all slots
are taken. It comes from a register, so a job is taken at the earliest in
the cycle after the core could take it. ``prep`` jobs are not expected and
are sealed like record jobs.

The job and plaintext ports are gated by ``rst_port``, a copy of the core's
reset with the same timing, so neither takes a transfer in a reset cycle.
The core's own reset drives 223 cell inputs (199 flip-flop set/resets), and
as the gate of the take it was the start of the worst SKU B path (slot 4's
reset copy into the enables of ``job_next``, −2.01 ns on 126610a seed 1).
The slot makes the copy (``u_port_rst``) and the engine testbench drives
both inputs from one reset.

The keystream queue, the ciphertext queue and the context RAM are 512-word
block RAMs with their output registers on. Yosys maps memories without the
output register, and the 4.1 ns clock to output that leaves cannot close at
208 MHz, so ``chacha_ram`` places four DP16KD cells itself in synthesis and
models them in simulation. The queues pass one entry every second cycle at
most, which is more than any record needs, and decide each read a cycle
ahead so that the RAM and the count are driven from registers.

Round ring
^^^^^^^^^^

The ring has eight stages. Each stage makes one add, XOR and rotate step of
all four quarter rounds (RFC 8439, section 2.1), stages 0 to 3 for the
column round and 4 to 7 for the diagonal round, so one pass is a double
round. A block makes ten passes, 80 cycles, and eight blocks are in flight.
The ring therefore finishes one block per 10 cycles when it is full.

A block enters stage 0 when the ring position arriving there is empty or
carries a finished block. The injector starts the blocks of one job in order:
block 0 for the one-time key, then ``ceil((length + 1) / 64)`` data blocks.
Two rules hold a block back. Blocks start at least 5 cycles apart, because
the exit needs 4 cycles per block. A block also needs room in the keystream
queue for the beats it will leave (2 for block 0, up to 4 for a data block).

We inject the block already through its first step, since the first column
step of a fresh state only needs the constants plus the key (computed once
per job) and the counter. Rows a and d of that state are registered, so the
512-bit entry multiplexer sees registers on its inject side and adds no
logic level behind the stage-0 adders. Its select is a register decided a
cycle ahead.

Each stage writes two rows of the state and passes the other two. Rows a
and c are written by the even and odd stages in turn and read two stages on
by an adder, so both are registered after every stage. Row b, written by
the odd stages, is read by the next stage at its adder and by the stage
after that only at the XOR behind its adder. That second copy is a register
loaded from the row register a cycle later. Row d of the even stages is
copied the same way, except row d of stage 7, to which the exit adds the
block counter. The copies were LUT RAMs of two words for a while, which
saved 128 flip-flops each for 192 logic cells, since their XOR read has the
time of the adder in hand. A copy that an adder reads cannot be kept in
LUT RAM at 208 MHz, because the address route and the RAM's LUT in front
of a 32-bit adder cost 0.6 to 1 ns (runs 36 to 40 of the run record). Stage 1 takes row b of an injected block from the injector's
key, which does not change before the block has left stage 1, because no
job is taken within two cycles of an injection.

Only the state and a 4-bit pass count move with the block. Its tag (slot,
counter, beats) is written into an 8-entry LUT RAM at its ring position when
it is injected. A free-running position counter comes back to the same value
every eight cycles, which is when the block is in stage 7, so the exit reads
the tag there without carrying it round the ring.

The exit adds one row a cycle to its input row from the context RAM and
puts the 16 keystream bytes into the keystream queue. The exit adders read
a single 128-bit row register. It takes row 0 from stage 6 a cycle before
the block leaves, since row a is final one stage early, and row 1 as the
block leaves stage 7. Rows 2 and 3 go into two holding registers as the
block leaves and move into the row register in the next two cycles, except
word 12, to which the block counter is added on the way in and which waits
in a register. The row selects are counted from stage 4 and kept once per
word. Rows past the record's last plaintext byte are dropped. Block 0
leaves two beats, r and s. The context RAM is read from a registered
address, set up while the block is still in stage 4, so row 0 is in the
RAM's output register when it is added.

Plaintext path
^^^^^^^^^^^^^^

A reader walks the keystream queue in job order. For each record it first
writes r (clamped by Poly1305) and s into the slot's entries of two LUT RAM
tables inside Poly1305 and offers the record for admission, then pairs each
plaintext beat with the next keystream beat. ``pt_ready`` is a register. It
is high when the reader is at a data beat, the last ciphertext block has
been taken by Poly1305 and the ciphertext queue has room, and it falls one
cycle late only, because nothing but a taken beat ends that condition.
Bytes past the end of the inner plaintext are forced to zero, which is the
padding Poly1305 needs. The beat is registered once, and that register both
feeds the ciphertext queue and holds the block for Poly1305 until it is
taken, since no new beat is taken before then.

Poly1305
^^^^^^^^

Poly1305 holds two records at once in lanes 0 and 1, which take turns on one
multiplier. The schedule repeats every 13 cycles. Lane 0 owns cycles 0 to 5
and lane 1 cycles 6 to 12, and each lane is busy for the first 5 of its
cycles. In a window the lane absorbs one 16-byte block, so one record is
authenticated at one block per 13 cycles and the unit as a whole takes two
blocks per 13 cycles. A record's blocks are the header block, its ciphertext
blocks and the lengths block (RFC 8439, section 2.8).

Numbers are kept in radix 2^17. A window first adds the message block to
the accumulator h, two limbs a cycle with the carry in a register. The ten
limbs cover bits 0 to 169, and the top pair only holds what is left above
bit 136. Each pair of limbs is multiplied by the eight limbs of r on 16
MULT18, each taking one 17 by 17 bit unsigned product. The pair is
registered in the fabric and again in the DSP input registers, r is taken
into the DSP input registers once per window, and the DSP output register
holds the product. The multiplier alone takes 3.07 ns, so it cannot share a
cycle with logic. Column w of a step gets the low limb's product with r
limb w and the high limb's product with r limb w - 1, and these two are
added as they leave the DSP output registers, in the cycle that also
carries the routing from the DSP row. The column pairs then go into a
window of nine column sums that completes the two lowest columns every
cycle and shifts by two, so the 17 columns of the product come out over
five cycles. Adding the pairs ahead of the window keeps the window's
one-cycle loop to an adder of two numbers. With three, a full-adder LUT sat
in front of each 37-bit carry chain, and that loop was the worst path of
most placements. Columns 8 to 16 are folded back onto columns 0 to 8 with
2^136 = 320 (mod 2^130 - 5), and the carry propagation is left to the next
window's adder. The columns never exceed 2^37 and h stays below 2^158, so
no further reduction is needed in the loop. The two low columns wait four
cycles for the lane's next window in a LUT RAM, read four entries behind
its write pointer.

.. list-table:: Window of one lane, in cycles from its first adder step
   :header-rows: 1

   * - Step
     - Registers loaded in cycles
     - Work
   * - Decision
     - -4
     - pick the block (header, ciphertext, lengths or none) and the r mode
   * - Column pick, pair sum, message add, fold
     - -4 to 0, -3 to 1, -2 to 2, -1 to 3
     - low columns of the last window plus 320 times its high columns
   * - Adder loop
     - 0 to 4
     - carry propagation, two limbs a cycle
   * - Limb register, DSP input, DSP product
     - 0 to 4, 1 to 5, 2 to 6
     - 16 products a cycle
   * - Column pair, column window
     - 3 to 7, 4 to 8
     - the two products of each column added off the DSP row, then each pair into one of nine column sums

The chain from one window's adder step to the same step of the lane's next
window is exactly 13 cycles, which is what sets the period. Every stage keeps
its own phase counter, and the step, lane and strobes of each stage are
registers loaded a cycle ahead.

A window with no block multiplies h by one, which keeps it, and the first
window of a record drops the old accumulator from the sum (it takes the
header block with the new r at once). The sum of the low and folded columns
is formed once. In a fresh window it is the old accumulator, which a second
loop adder normalizes for the finisher while the main loop adder takes the
header block alone. Records are finished in the order they were admitted,
and a lane waits with idle windows until its record is the oldest. The r of
a window is read from the slot's table entry in the idle step before it.

The finisher works 34 bits a cycle. It first folds h into v = (h mod 2^130)
+ 5 (h >> 130), which is below 2^130 + 2^31. Beside it runs the carry chain
of g = v + 5, which reaches 2^130 exactly when v is at least p. The tag is
v + s modulo 2^128, or (v - p) + s when v is at least p. In that case v - p
= g - 2^130 is below 2^31 + 5, so it is exactly the low 32 bits of g, and
those 32 bits and the bit g[130] are all the finisher keeps of g. The tag
pass then adds s, 32 bits a cycle. It reads s whole from the slot's table
entry in its first step and shifts it down from there, so the table read
feeds a single LUT. Both passes take five cycles, and the next record may
start finishing as soon as the tag pass has begun.

Oldest first
^^^^^^^^^^^^

Every shared loop serves the oldest record first. The round ring starts
blocks in job order, the plaintext path and the output follow job order,
and Poly1305 admits records in job order and finishes them in that order.
Each Poly1305 lane has its own fixed windows, so a younger record never
takes a window from an older one. A record is therefore never sealed slower
than it would be alone.

Output
^^^^^^

For each record the output sends the 5 header bytes as one beat, the
ciphertext in beats of 16 bytes with the remainder in the last, and the
16-byte tag as one beat with ``out_last``. ``out_valid`` and the data come
from registers, and the bytes of a beat past ``out_bytes`` are not defined.
The output state is one-hot and alone selects the data, so a single enable
loads the output register. A record's slot is counted free in the cycle
after its tag beat is loaded, and no header beat starts in that cycle, so
``out_ready`` reaches neither the slot count nor ``job_ready``.

Departures from the plan
^^^^^^^^^^^^^^^^^^^^^^^^

The plan sized the engine for eight record slots, four in the block loop and
four in Poly1305 and the tag, with 40 MULT18 and about 4,800 LUTs. The core keeps eight
slots as one pool and the eight-stage ring with eight blocks in flight, but
departs in two ways.

- Poly1305 uses 16 MULT18 in two interleaved lanes instead of 40. Two lanes
  take two blocks per 13 cycles, 6.5 cycles per block against the 7.8 that
  1-byte records need, and one lane takes a block per 13 cycles against the
  13.8 that 4,096-byte records need. A wider multiplier would not shorten
  the 13-cycle chain, which is set by the adder loop and the routing to and
  from the DSP row.
- Per-slot state lives in RAM rather than in registers that follow the
  record: r and s of all eight slots in Poly1305, the record lengths, the
  header lengths and the ring tags. Each table is written once and read
  where it is used.

The core is still larger than the plan's LUT figure (see "Resources"). The
round ring alone takes about 2,200 logic cells (1,294 LUT4 and 464 CCU2C in
the synthesized netlist), and it cannot shrink much, because one block per
11.6 cycles needs at least 28 adds of 32 bits per cycle.

Rates
^^^^^

The rates come from ``make engine-rate`` (committed testbench, 2,000
records of 1 byte and 24 of 4,096 bytes) and from the development
testbench (Verilator, records back to back, no stalls on any port, cycles
per record measured between the tags of the last three quarters of 400
records of 1 byte and 24 records of 4,096 bytes).

.. list-table:: Measured rates against the rate table
   :header-rows: 1

   * - Case
     - ``make engine-rate``
     - Development testbench
     - Needed
   * - 1-byte records
     - 20.80 cycles per record
     - 20.81 cycles per record (6.94 per Poly1305 block)
     - 23.3 cycles per record
   * - 4,096-byte records
     - 13.08 cycles per 16-byte block
     - 3,347.5 cycles per record, 12.92 per Poly1305 block
     - 13.8 cycles per block

The 1-byte rate is set by the round ring (two blocks per record at one per
10 cycles) with some loss to the Poly1305 windows, and the large-record rate
by the Poly1305 window period of 13 cycles. From reset, the first tag of a
1-byte record leaves 153 cycles after its job is offered.

Resources
^^^^^^^^^

The figures come from ``make ooc-chacha`` on the final RTL (run 45 of the
run record, Yosys statistics and nextpnr utilisation, which agree between
seeds).

.. list-table:: Resources
   :header-rows: 1

   * - Resource
     - Used
     - Budget
   * - Logic cells (nextpnr ``TRELLIS_COMB``: 3,562 LUT4, 1,298 CCU2C at two each, LUT RAM)
     - 8,740
     - about 4,800
   * - Flip-flops
     - 7,523
     - none given
   * - LUT RAM (``TRELLIS_DPR16X4``, 16 by 4 bits)
     - 370
     - none given
   * - EBR (DP16KD)
     - 12
     - 12
   * - MULT18X18D
     - 16
     - 40

.. list-table:: Flip-flops by part (run 45 netlist, grouped by register name)
   :header-rows: 1

   * - Part
     - Flip-flops
     - Main contents
   * - Round ring
     - 3,300
     - rows a and c of every stage, rows b and d where they are written, row d of stage 7, pass counts, copy addresses
   * - Poly1305
     - 2,688
     - sum stages, column pairs, column window, finisher, tag
   * - Injector and context write
     - 801
     - key, nonce, rows a and d of the injected state, context row
   * - Exit
     - 301
     - row register, counter word, row selects, keystream beat
   * - Plaintext path
     - 225
     - ciphertext push register, tail mask, lengths, reader state
   * - Output
     - 144
     - output beat and its state
   * - Queues and record slots
     - 64
     - pointers, counts, handshake flags

Eight blocks of 512 bits in flight hold 4,096 bits in the round ring, and
the ring has 32 adders and 32 XOR words of 32 bits. Seven of its 128-bit
copies and most of two rows of the exit, 1,120 bits, are in 280
``TRELLIS_DPR16X4``. Each of those RAMs costs about six logic cells, so the
core has 1,059 flip-flops fewer and 1,603 logic cells more than with run
34. The Poly1305 pipeline is the
other large part. Its column pairs took the place of the product hold
registers, 313 flip-flops for 544 and about 410 LUT4 fewer. The work that
takes the logic cells is additions, which a MULT18X18D cannot do.

Slot 3 of the floorplan (columns 0 to 62, rows 28 to 58) has logic tiles in
columns 2 to 62 and in 28 of its rows, 1,708 tiles or 13,664 LUT and
flip-flop sites (counted over the nextpnr chip database). The engine
netlist, slot shell included, has 9,865 flip-flops and 10,311 logic cells
and fills 72% of the flip-flops and 75% of the logic cells there.

The core alone reaches 225.53 MHz out of context on seed 1 and 223.31 MHz
in the slot 3 fence (run 45), and misses 208 MHz by 0.07 ns on seed 2
(205.09 MHz, the output handshake). The engine netlist does not close in
its fences with ``make slot-place SKU=B``: 180.05 MHz in slot 3 on the slot
shell's job hand-over and 184.88 MHz in slot 4 on the output handshake into
the set/reset of ``out_data``. The RTL before run 45's changes reached
168.41 and 194.44 MHz in the same fences.
