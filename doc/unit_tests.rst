Unit testbenches
~~~~~~~~~~~~~~~~

Two testbenches check units on their own, written from the specification
rather than from the RTL: the engine slots with the egress crossbar
(``make slot-test``), and the SRAM unit with its pin cells and two SRAM
models (``make sram-test``). Each prints one line per run and ends with
``N passed, N failed``, and the target fails if any run fails. From an
empty build folder both targets take about a minute, builds included,
with four runs in parallel.

A single run can be repeated by hand, for example
``build/unittb/slotB/Vslot_tb_top +scenario=mixed +seed=2 +trace``, which
also prints every job taken and every reset, or
``build/unittb/sram/Vsram_tb +seed=2``.

Every check is shown to fail on a planted fault. A fault run counts as
passed only when the bench reports the error that the targeted check
gives, so a run that fails for some other reason does not count.

Engine slots and egress crossbar
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tb/slot/slot_tb_top.sv`` holds five ``engine_slot`` and one
``egress_xbar``, connected as in ``tlsr_top``, with the ``job_t`` and
``result_t`` fields on ports of their own. It is built for SKU A (five
AES-GCM slots) and SKU B (ChaCha20-Poly1305 in slots 3 and 4). A C++
harness (``tb/slot/slot_tb.cpp``) drives it cycle by cycle and seals every
expected chunk with ``seal_chunk`` of the reference model.

Around the slots sit three models. The SRAM read model keeps a 16 KiB ring
of random bytes for every flow it is asked about, takes reads when its
random ``rd_ready`` allows and answers each in order after a random
latency, with ``rd_rsp_valid`` never held off. Three egress ring models of
16 KiB take ``ering_wr_t`` double words with their byte enables, behind a
random ``ring_ready``. The job source reserves each chunk in its link's
ring the way the scheduler does, so the chunks in flight on one link
never overlap, and frees it when the result comes back.

Jobs draw their length from the edge list (1, 7, 8, 9, 15, 16, 17, 4,095
and 4,096) 40 % of the time, from 1 to 64 bytes 40 %, from 65 to 1,024
bytes 15 % and from 1,025 to 4,096 bytes 5 %. Content types, sequence
numbers, flows, links, epochs and keys (AES-128 or AES-256 on AES slots)
are random. Prep jobs make up 5 % of the jobs on AES slots, and their
length, ``src`` and ``dst`` are random, because a prep job must ignore
them.

.. list-table:: Slot scenarios
   :header-rows: 1

   * - Scenario
     - Jobs
     - Traffic
   * - ``ready``
     - 500
     - read and ring ports always ready, read latency 1 to 4 cycles
   * - ``mixed``
     - 600
     - 10 % job gaps, ``rd_ready`` low 10 %, ``ring_ready`` low 20 %, latency 1 to 12
   * - ``edges``
     - 576 per engine class
     - every edge length at every ``src`` and ``dst`` alignment mod 8, each of which must be seen, with stalls of 5 %
   * - ``wrap``
     - 400
     - 90 % of the records start within 64 bytes of the ring end
   * - ``onelink``
     - 500
     - every chunk to link 1, ``ring_ready`` low 50 %, no job gaps
   * - ``stalls``
     - 300
     - job gaps 60 %, ``rd_ready`` and ``ring_ready`` low 70 %, latency up to 80
   * - ``reset``
     - 600
     - ``rst`` for 1, 2 or 3 to 40 cycles every 200 to 2,000 cycles, no job gaps, other stalls as in ``mixed``
   * - ``reset_steady``
     - 3,000
     - resets as in ``reset``, records of at most 256 bytes, 90 % job gaps and ``ring_ready`` always high, so that most resets find idle slots (seeds 1, 2 and 3)
   * - ``reset_take``
     - 1,500
     - as ``reset_steady`` with resets every 200 to 600 cycles and half the AES jobs preps, and each reset rises in a cycle where a ready slot is offered a job

The bench drives ``domain_rst`` as ``xrst_core`` and ``rst`` a cycle later,
as the shell's reset copy gives it. The read model holds its ready low
from the first cycle of ``domain_rst``, as the SRAM port does, and the
ring model while ``rst`` is high. Every job, read and chunk in flight is
dropped from the scoreboard in a reset. Each slot is offered a job in every
reset cycle and in the first cycle after the reset, and that job must be
taken after the reset and sealed like any other. The bench reports how many cycles the slots took
to become ready.

.. list-table:: Slot checks
   :header-rows: 1

   * - Check
     - Fails when
   * - chunk data
     - a ring byte differs from ``seal_chunk`` of the job, with the content read from ``src`` and wrapping at 16 KiB
   * - write bounds
     - a byte is written outside ``[dst, dst + length + 26)`` of a chunk in flight on that link
   * - epoch and link
     - a write carries an epoch other than its job's, or a ring write reaches a link other than the one it names
   * - result
     - fields differ from prep 0, flow, link, epoch, dst, ``bytes = length + 26`` and length, or results of a slot leave job order
   * - result timing
     - a result arrives before every byte of its chunk has been taken by the ring (the same cycle counts as after)
   * - prep
     - the returned H differs from ``ghash_key`` of the key, or a prep job reads or writes anything
   * - read order
     - a read leaves the double words of the job being fetched, or goes back within a job
   * - read lanes
     - a read's ``rd_be`` differs from the lanes of the record in that double word
   * - handshake
     - ``rd_valid`` or ``ring_valid`` drops, or its payload changes, before it is taken
   * - reset
     - ``job_ready`` is high while ``domain_rst`` or ``rst`` is, a crossbar ``eg_ready`` is high while ``rst`` is, or a valid output is still high in the second reset cycle
   * - completion
     - a job has no result 200,000 cycles after the last one, or the scenario ends with jobs left

When a chunk is wrong, the bench also tries to open the written record
under the job's key. A record that opens was sealed correctly from the
wrong content, which points at the fetch, and one that does not points at
the cipher core.

The planted faults run on the ``ready`` scenario: a flipped bit in one
ring write (``data``), a changed epoch (``epoch``), a changed link field
(``link``), a moved write address (``addr``), a moved read address
(``rd_addr``), a flipped lane enable of one read (``rd_be``), a flipped
bit in one read response (``rsp_data``), a
flipped bit of H (``hkey``), a dropped result (``result``), one ring
write left out of the scoreboard (``early``) and a ``job_ready`` seen
high in reset (``reset_ready``). A read request seen
dropped while it waits (``hold``) runs on ``mixed``, because ``ready``
never makes a read wait.

SRAM unit
^^^^^^^^^

``tb/sram/sram_tb.sv`` holds ``sram_unit`` with its clocks from the PLL
stand-in, the pin cells of ``tb/models`` and two ``sram_nobl`` models on
the pins as ``tlsr_top`` connects them. The domain resets come from
``reset_sync`` with the same requests as in ``clock_reset``, so a core
reset raises ``core_rst``, ``xrst_core`` and ``xrst_io``, and an io reset
raises ``io_rst``, ``cap_rst``, ``xrst_core`` and ``xrst_io``. The bench
is built with Verilator ``--timing`` and runs on seeds 1, 2 and 3.

The span, read and key ports raise requests at random and hold each until
it is taken. Addresses cover the whole 16 MiB map except the top 256
double words, and half of them come from a set of 32 hot addresses so
that reads often follow writes to the same word. Span and key requests
use random byte enables, and so do slot reads. Span requests carry a random ``write`` bit,
which the unit must ignore. The reference memory applies each request in
the order the ports took it. Lanes never written through the unit are
expected to hold the model's power-up contents.

A run goes through these phases:

1. PLL lock and power-up reset (3 µs).
2. Random traffic, each free port raising a request in 40 % of cycles (12,000 ``core_clk`` cycles).
3. Parity: twelve reads of reserved double words with one stored parity bit flipped in the model, on both SRAMs, four lanes and every read port. Two key-port reads and two slot reads enable the flipped lane alone, or every lane but that one, which must give no error.
4. Rate: every port requests in every cycle for 44 µs, and requests taken are counted over the middle 40 µs (6,250 ``core_clk`` cycles).
5. Resets in mid-traffic, core and io in turn, the first two 1 µs long and the others 20 to 300 ns, with every port requesting through the reset and its first cycle after.
6. Random traffic, then a drain of 400 cycles.
7. Directed resets with no other traffic. For each domain the reset rises 1 ns into the first cycle in which a span, slot or key port shows ready, and a six-word key entry read is cut by an ``io_clk`` reset 0, 1, 2, 4, 8, 16 and 30 cycles after its first take.

Span and slot requests in the queue are lost in a reset, so the bench
forgets those reads in flight when ``xrst_core`` rises and stops checking
the lanes of writes taken in the 64 cycles before it until they are
written again. Key reads must be answered across a reset of ``io_clk``
alone, because the unit sends them again.

.. list-table:: SRAM unit checks
   :header-rows: 1

   * - Check
     - Fails when
   * - read data
     - a response differs from the reference memory on the lanes that can be known
   * - response order
     - a wrong response matches a later read of the same port
   * - no unasked response
     - a response arrives on a port with no read outstanding
   * - parity
     - ``parity_error`` is not high exactly with the response of a read that enables a flipped lane, is high with any other, or fewer than the twelve test reads are answered
   * - no transfer in reset
     - a ready is high, or a request is taken, while ``xrst_core`` is high
   * - sustained rate
     - requests taken with every port busy come to less than 90 M double words per second (specification, "Rates and sizes")
   * - every read answered
     - a read is still outstanding after the drain, or a key read taken before a reset of ``io_clk`` alone is never answered
   * - no DQ contention
     - either SRAM model counts a contention on its DQ bus

The planted faults are a data bit flipped with its parity in a written
lane of the model, followed by a read of that word (``mem``), the parity test without the flipped bit (``noparity``), a read
left out of the reference (``unasked``), two expected responses swapped
(``order``), ``xrst_core`` hidden from the unit during the resets
(``reset``), a rate floor of 126 M/s (``rate``), a contention added to
the model's count (``contend``) and a read added to the reference after
the drain (``drain``). The last two only show that the bench reads the
count and the reference, and the model's own contention check is not
exercised.

Results
^^^^^^^

The figures below are from ``make slot-test sram-test`` run from an empty
build folder, which took 78 s with the builds. Both targets passed every
run: 42 of 42 for ``slot-test`` (20 scenario runs and 22 planted faults)
and 11 of 11 for ``sram-test`` (three seeds and eight planted faults).
Seeds 2 to 11 of every slot scenario except ``ready`` on both SKUs (140
runs) and seeds 4 to 23 of the SRAM bench were also run by hand against
the same RTL, and all of them passed. The SRAM bench gave 118.0 to 119.1
M/s on those seeds.

.. list-table:: Slot runs with seed 1
   :header-rows: 1

   * - Scenario
     - SKU
     - Jobs
     - Results
     - Dropped by resets
     - Resets
     - Cycles
   * - ``edges``
     - A
     - 576
     - 576
     - 0
     - 0
     - 107,333
   * - ``edges``
     - B
     - 1,152
     - 1,152
     - 0
     - 0
     - 241,307
   * - ``reset``
     - A
     - 600
     - 450
     - 150
     - 24
     - 28,550
   * - ``reset``
     - B
     - 600
     - 341
     - 259
     - 17
     - 24,412
   * - ``reset_steady``
     - A
     - 3,000
     - 2,590
     - 410
     - 30
     - 37,335
   * - ``reset_steady``
     - B
     - 3,000
     - 2,317
     - 683
     - 28
     - 31,524

After every reset each slot was ready again by the second cycle after it
ended.

With ``domain_rst`` and the ``reset_take`` scenario, ``slot-test`` passes
44 of 44. ``reset_take`` with seed 1 ran 24 resets on SKU A and 22 on
SKU B, each rising where a ready slot was offered a job, and no job was
taken in the first cycle of a reset. In these runs each slot was ready
again at most four cycles after ``rst`` fell, on the RTL before
``job_hold`` as well (run record "Reset registers per region", "Link and slot ports in the first
reset cycle").

The SRAM unit took 119.0 M double-word requests per second with every
port busy on seed 1 and 118.1 and 118.0 M/s on seeds 2 and 3, against
the 90 M/s that is needed, and SRAM 0 saw the same number of accesses to
within one. Reads came back 20 to 40 ``core_clk`` cycles after they were
taken. After each mid-traffic reset the first request was taken one
``core_clk`` cycle after ``xrst_core`` fell, and 19 cycles after it fell
at power-up.

Earlier runs of the same targets against earlier versions of the RTL
failed these checks, each on a real fault:

.. list-table:: Faults found in earlier RTL
   :header-rows: 1

   * - Check
     - Failing case
     - Cause
   * - result timing
     - SKU B ``mixed``, seed 1, cycle 204: slot 4, link 2, length 1, ``dst`` 396, result with 7 of 27 bytes unwritten
     - the slot gave its result once the crossbar had taken its last write, but the crossbar held that write in its output register while ``ring_ready`` was low
   * - reset
     - SKU A ``reset_take``, seed 1, cycle 1,004: slot 2 ready in the first cycle of ``domain_rst``, 34 jobs taken so and lost in the run, 16 of them preps
     - ``job_ready`` followed the reset copy, a cycle behind ``xrst_core``
   * - reset
     - SKU A ``reset_steady``, seed 1, cycle 3,780: slot 2 ready in the first cycle of a 21-cycle reset
     - ``job_ready`` came from flops that the reset clears only at the end of that cycle
   * - chunk data
     - SKU B ``reset``, seed 1: slot 2, a length-20 AES-256 record taken in the second cycle after a one-cycle reset, first 16 ciphertext bytes and the tag wrong
     - state of the job in flight survived a one-cycle reset, in the fetch for some records and in the cipher core for others
   * - parity
     - seed 1: double word 0x070F5F, lanes 0 to 3, read back 2 µs after a core reset with ``parity_error`` high
     - a write whose address had reached the SRAMs when the controller was reset went ahead with the DQ pins released, so zero bytes with zero parity bits were stored

Not covered: the slot's own limit on reads outstanding, which cannot be
seen from its ports, ``rst`` on the slots and the crossbar apart, and
four-state behaviour (both benches run on two-state Verilator, so a
released DQ bus reads as zeros rather than as unknown).
