Design review
=============

Every fault below was shown on a concrete case worked through the plan or
through one of the protocol models, and the design has taken its fix. A
row names the test or run that covers it, and says so when that test does
not exist yet. DR-1 to DR-17 come from reading the plan. DR-18 onward came
out of the Murphi models and the register file. Severity is serious when
the case loses data, hangs a link or misses a customer figure, and moderate
when it degrades a figure or needs an unusual sequence.

Suite names are those of the top-level testbench (``+suite=NAME``). Model
runs are ``make model`` and ``make model-mutants``, described in
``model/README.rst``. Every suite named below passes on commit 8aeed2b
(``make tb-top`` 64 of 64, ``make tb-long`` 160 of 160, ``make tb-rate``
31 of 31), and the model runs pass on the models of 4d1ffbf. A figure in a
row names the commit it was measured on.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - serious
     - SKU B sealing 1-byte records with ChaCha20-Poly1305 on three links. A record has three Poly1305 blocks in series, so one accumulator with a 13-cycle loop gives 39 cycles a record against the 23.3 available (60% of line rate). GHASH on AES has the same gap.
     - Eight record slots per ChaCha engine. Poly1305 takes a block every 7.8 cycles and GHASH every 11.7 from whichever resident record is ready.
     - ``rate_chacha_1`` and ``rate_aes256_1`` on SKU B, full length (``runs/rate_1byte.md``). The engines keep up: on commit 185a930's RTL every link carries 97.6 to 99.9 % of the stream. ``rate_aes256_1`` meets the flush bound since DR-39, and ``rate_chacha_1`` since DR-40. On commit 8aeed2b both pass, with 99.3 to 99.7 % and 56.6 µs, and 99.1 to 100.5 % and 77.5 µs.
   * - DR-2
     - moderate
     - The flush sum assumed a 5 µs seal. A 4,095-byte partial seals in 23.1 µs and 8 KiB drains in 67.9 µs, so the bound is 91 µs. With light flows the transmitter idled while the pacing loop refilled.
     - Work-conserving cut below ``CUT_LOW`` unsent bytes. Bound stated as 91 µs and the loop as 45.3 µs plus the processor's reaction, which must stay under 22 µs.
     - ``rate_light`` with a 20 µs reaction: 99.1 to 100.5 % of the stream on every link, no late byte, worst wait 87.0 µs on SKU A and 79.3 µs on SKU B (``runs/rate_1byte.md`` run 5). On commit 8aeed2b 98.3 to 99.8 %, 65.0 µs (A) and 68.7 µs (B).
   * - DR-3
     - serious
     - Records on both sides of a key switch are lost with the link. RESUME then seals the resent bytes under the new key with the old sequence number, the resent KEY_SWITCH finds no pending key, and the window position still counts the lost bytes.
     - RESUME carries the sequence number and window position. A loss drops the pending key and queued switch. The processor installs the key in force through the idle path before RESUME.
     - Suites ``rxc`` (switch just before the stop) and ``loss_keyswitch`` (records across a switch lost and sealed again). Model ``one_flow`` with the pending entry kept across a loss (``DROP_PENDING_AT_LOSS``).
   * - DR-4
     - serious
     - A mid-traffic reset of ``core_clk`` alone zeroes our offsets while the processor keeps its own, so both sides drop each other's frames for good. FIFO halves reset apart read stale entries.
     - Both sides of every FIFO and handshake reset together. The link restarts by handshake. A ``core_clk`` or ``io_clk`` reset counts as a loss of all three links. The SRAM unit's ports are not ready from the moment a reset rises, and the key reads that an ``io_clk`` reset cuts off are sent again, because the key unit is not reset with ``io_clk``. For the same reason a prep job that the reset cuts in a slot is asked for again under the next install tag.
     - Suites ``reset_core``, ``reset_io``, ``reset_io_prep``, ``reset_rx0`` to ``reset_rx2``. Models ``slot_reset`` and ``slot_reset_hold`` for the prep retry. A QSPI read across the end of a core reset is in the ``reg_file`` testbench. ``make sram-test`` takes a request on each kind of SRAM port in the first reset cycle of each domain and cuts a key entry read with an ``io_clk`` reset at seven points.
   * - DR-5
     - serious
     - 64 flows with closed windows each start a key update and hold all 64 shared pending slots. Flow 65 finds none and misses the flush bound.
     - One pending entry per flow in the SRAM key area, and a one-bit generation in the install and in KEY_SWITCH.
     - Suites ``keyupdate_closed`` (100 closed-window flows take pending keys while flow 0 updates twice and meets the flush bound), ``keyswitch`` and ``keyupdate_twice``.
   * - DR-6
     - serious
     - The lost-clock monitor's toggle flop sits in the receive domain, which is held in reset while the link is down, so the link never comes back.
     - The toggle flop has no reset.
     - Suite ``rxc`` (RXC stopped for 1.9, 2.1 and 50 µs).
   * - DR-7
     - serious
     - Key, IV, H and sequence number in 512 x 36 tables, with the pending slots, reach 200 to 216 EBR of 208 at 560 flows.
     - Active key table in three rows per flow of 2K x 9 (21 EBR, 682 flows). Pending keys in SRAM.
     - Synthesis of both SKUs at 512 flows (126 and 130 EBR) and out-of-context flow-context builds at 560 flows (62 EBR, over the unit's budget); the specification's "Block RAM" table. The 560-flow device has not been built.
   * - DR-8
     - serious
     - Five equal column slots get at most 24 MULT18 each, and a ChaCha engine needs 40, so SKU B cannot be placed.
     - Slots 3 and 4 are five DSP groups wide over rows 34 to 58. Slots 0 to 2 sit side by side above them.
     - Slot regions with the static placer did not finish legalisation in three tries (``runs/pnr_first.md``, ``runs/pnr_locked.md``). Each engine is now placed and routed alone in its fence (AES-GCM 190.44 to 208.20 MHz, ChaCha20-Poly1305 193.42 and 194.33 MHz at a 208 MHz target) and locked there in the whole device (``runs/pnr_locked.md``).
   * - DR-9
     - moderate
     - A fence keeps cells in but not others out, so the locked shell lands inside the other SKU's slots.
     - The shell gets its own regions and its lock comes from a run with all fences. The hand-off checks that no shell cell lies in a slot.
     - The shell is one netlist for both SKUs, placed once with the free sites of slots 3 and 4 blocked, and locked in both SKUs (specification, "Partitions and placement locks"). ``make compare-shell`` compares the shell cells of the two placements and checks that none lies in slot 3 or 4. On the unfenced SKU A run of commit 1dc1254 against itself it failed, as it must, with shell cells inside slot areas, and a copy with one flow-context flop moved by one column was reported as placed differently. The locked pair is in ``runs/pnr_locked.md``.
   * - DR-10
     - moderate
     - A 16 KiB egress ring holds three 4,096-byte records (4,122 bytes of stream each), not four.
     - Wording corrected. Three records cover the acknowledgement loop.
     - Every rate run reports the lowest ``eg_free`` of each link (``doc/testbench.rst``, ``runs/rate_1byte.md``); the 64-byte runs come within 0 to 16 bytes of a full ring and lose no byte.
   * - DR-11
     - moderate
     - Two 4,095-byte partials sharing one engine each seal at half rate (46 µs), which breaks the flush bound.
     - Every engine serves its oldest record first.
     - Suite ``partials`` (two 4,095-byte due partials on one slot, checked against the flush bound).
   * - DR-12
     - serious
     - A flow has 13,100 bytes staged behind a window that opens 4,128 bytes. One full record leaves 10 bytes of window, where nothing fits, and the 9,004 bytes left keep the link's backlog above 8 KiB. The ingress window stays closed while the WINDOW that would free it waits in that same stream, so the link hangs. A flow stopped at a KEY_SWITCH waiting for its install does the same.
     - The backlog counts only bytes that can be sealed now, that is, those that fit the window after the 22-byte overhead and come before any switch still waiting for its key. Halted flows are left out.
     - Suite ``window_hang`` (the 13,100 and 4,128-byte case, plus a switch waiting 300 µs for its key).
   * - DR-13
     - serious
     - The restart handshake deadlocks when only one direction of a link is lost, and a plain flag cannot tell a late copy of a restart from a new one.
     - Restart frames carry the sender's epoch and echo the peer's.
     - Model ``one_flow``, and its mutant that takes a repeated epoch as new. Suites ``rxc`` and ``oneway`` (only the processor's receive side lost, then a late restart copy), both passing on both SKUs in ``make tb-top`` since commit 2a0799a. LOSSES counts receive clock losses and the loss that each core, io or receive-domain reset declares. It does not count a restart that the processor starts, so it does not grow in ``oneway``.
   * - DR-14
     - serious
     - A 4,096-byte AES-256 record needs 23 µs, and a restarted link reserves again after about 15 µs, so a job started before the loss writes into the new egress ring. A stale key preparation can overwrite H of a newly installed key.
     - Every job, ring write and result carries the link epoch and stale ones are dropped. Prep jobs carry the flow's install tag.
     - Model ``one_flow`` and its mutant without the epoch check. Suite ``stale_job`` (a 4,096-byte job in flight across a loss).
   * - DR-15
     - moderate
     - Four flows with 16,384 bytes staged each get their windows opened at once, which puts 547 µs of link time ahead of a 1-byte span of an open flow.
     - Bytes released by a window update beyond ``E_MAX`` rank behind every other due byte. A WINDOW that releases more staged bytes than the link's slack sets the flow's ``defer`` bit, which keeps its full records out of the due order while they are still served round robin.
     - Suite ``dr15`` (four 16,384-byte windows opened at once, then a 1-byte span): the byte is sealed 1.1 µs (SKU A) and 22.8 µs (SKU B) after its frame, against 443.7 µs before the deferral. The excess shows in LATE_BYTES and FLOW_LATE, which count from arrival (65,536 bytes against 57,344 released beyond ``E_MAX``).
   * - DR-16
     - serious
     - With one pending entry and a one-bit generation, a second install overwrites a pending key that is still needed, so the flow waits forever or seals under the wrong key.
     - An install is refused with PENDING_BUSY while the entry holds an untaken key. FLOW_STATUS bit 4 shows when it is free.
     - Suites ``keyswitch`` (flow 1) and ``keyupdate_twice`` (second install refused PENDING_BUSY until the first switch is taken). Model ``one_flow`` and its mutant that accepts the install.
   * - DR-17
     - moderate
     - Record boundaries had no storage and no credit. Alternating 1-byte spans of two content types can leave 16,383 boundaries in one ring.
     - At most 8 boundaries outstanding per flow, each charged 2,048 bytes of the ring room the processor keeps.
     - ``rate_*_1`` runs, where every span is a new content type, and suite ``switch_late``. The rate runs lose no boundary and never exceed eight outstanding. They missed the flush bound for the causes of DR-32, DR-33, DR-39 and DR-40, and on commit 8aeed2b every ``rate_*_1`` run of both SKUs passes with no late byte.
   * - DR-18
     - serious
     - The processor loses its receive clock and restarts, and the engine follows. Before the processor hears the engine again, the engine's receive clock stops, so the engine restarts with a new epoch and no accepted peer epoch. The processor, still in restart, accepts that epoch without entering restart again and leaves on the echo of its own epoch. The engine now waits for a new processor epoch that never comes.
     - A side leaves restart on a frame whose echo equals its own epoch, without also needing a new peer epoch since it entered. The handshake text of the interface changes to match.
     - Model ``one_flow`` (as fixed) and its mutant with the old rule, case ``model_restart_leave``. Suite ``restart_leave``.
   * - DR-19
     - moderate
     - The processor sends LIMIT and the link restarts before the engine takes it. The restart drops it from the stream and nothing sends it again, so the flow cuts records above the peer's limit.
     - The processor sends LIMIT again after every RESUME, before the flow's next SPAN.
     - Model ``two_flows``, case ``model_limit_resend``. Suite ``limit_resend``, seen to fail with the resend turned off.
   * - DR-20
     - moderate
     - The processor reads FLOW_STATUS as running and writes INSTALL for a key update, and the link is lost in between. The install lands on the now idle flow, answers ACTIVE and replaces the key in force.
     - The processor takes ACTIVE on an update as a restart under way, and installs the key in force again before RESUME as usual.
     - Model ``one_flow``, case ``model_update_lands_idle``. Suite ``update_lands_idle``.
   * - DR-21
     - moderate
     - A key preparation waits in an engine behind long records while the processor installs again and again to the idle flow. The install tag wraps and the old H is taken as current.
     - INSTALL stays busy while the flow has a key preparation in an engine.
     - Model ``one_flow`` and its mutant without the hold, case ``model_install_tag``. Suite ``install_tag``, which fails if INSTALL reads not busy while the flow's preparation is out.
   * - DR-22
     - serious
     - Results have no ready. Two engines finish in the same cycle, or one finishes while the flow-state pipeline is stalled, and a one-deep result register loses one.
     - The flow context keeps a result queue per engine slot, of 16 entries since commit 4762326 (see DR-35).
     - Model ``pipeline`` and its mutant with one entry per engine, cases ``model_result_queue`` and ``model_release_stalls_results`` (a queue needs one entry more than its slot holds jobs). Suite ``result_queue`` (two results in one cycle) and ``result_full`` (results into queues during forced pipeline stalls), both passing on both SKUs.
   * - DR-23
     - serious
     - The link is lost while a dispatch for one of its flows waits in the pipeline behind the releases. The dispatch reads a row that is still running, takes the link's new epoch, and its chunk lands in the restarted ring.
     - A job carries the link epoch stored in the flow's row at RESUME, not the link's current epoch.
     - Model ``pipeline`` and its mutant, case ``model_dispatch_epoch``. Suite ``dispatch_epoch``, and a check on every job in every suite.
   * - DR-24
     - moderate
     - LINK_STATUS has the epoch in bits 11:8, but ``reg_file`` gets only 8 bits of ``link_status``, so the epoch always reads zero.
     - Each link reports its epoch in the upper four bits of its 8-bit ``link_status``, and ``reg_file`` places them in bits 11:8.
     - Every top-level suite reads LINK_STATUS at its end and compares bits 11:8 with the epoch in the link header (``make tb-top``, all suites passing on both SKUs).
   * - DR-25
     - moderate
     - All bytes before a KEY_SWITCH have come back sealed when the processor sends the switch, so by the interface's wording its boundary is passed at once. The install is late, the engine keeps the boundary, and eight 1-byte spans of alternating content types then leave nine boundaries outstanding.
     - A KEY_SWITCH boundary counts until a record after it has been received. The message model counts it that way. The case was found while writing the model and is too large for it to show.
     - Suite ``switch_late`` (a switch with nothing outstanding, its install 100 µs late).
   * - DR-26
     - serious
     - The placement lock binds a LUT and the flip-flop it drives where another run put them. The packer gives DI to one flip-flop per LUT output and picks it from the whole netlist, so the engine alone puts ``half_TRELLIS_FF_Q_37`` on DI beside ``pack_out_LUT4_Z_31``, the whole device puts ``pt_data_TRELLIS_FF_Q_99`` there, and the locked pair sits in two slices, which cannot be routed (521 such pairs in SKU B's second run).
     - After the locks, each flip-flop on DI is moved to its LUT's own site, displacing what is there. A pair that crosses a partition or does not fit is freed whole, and a carry chain whose flip-flop cannot join frees the chain and its flip-flops.
     - SKU B's second run (commit 51ad1c7): 513 flip-flops joined, 822 cells freed, no carry chain freed, and the placement legalised; see ``runs/pnr_locked.md`` for the route.
   * - DR-27
     - moderate
     - The blocking cells of SKU A's first run fail nextpnr's validity check after placement (``$blocker_0`` at X2/Y28/SLICEA.K0). nextpnr 0.11 prints the error and exits with 0, so the check of that run's shell stops at the first blocker, and any run with such an error would pass.
     - ``make pack`` fails when the log has an ``ERROR`` line. The first run is never packed, and its shell placement is checked again, cell by cell, by the validity check of SKU B's run, which has no blockers.
     - ``make pack`` on a log with an error line (see ``runs/pnr_locked.md``). Blockers that pass the check are not built.
   * - DR-28
     - moderate
     - The engine slot's ports are not registered on both sides. 1,186 flip-flop endpoints of SKU A are reached through logic that crosses the slot boundary, the deepest through eight levels from ``u_key.job_q`` into each slot's ``fetch_in``, and ``job_ready`` is combinational. An engine's own run does not time these paths, and its locked cells cannot move to help. The slot reset is one shell flip-flop with 1,559 loads in SKU A.
     - Every ``engine_slot`` port is a flip-flop on both sides, inside the slot and in ``slot_boundary`` in the shell. Transfers across the fence run on credits (one job, twelve read requests, twelve ring writes) with 16-entry queues and a registered head in the shell, and a result waits until its chunk's write credits are back. Each slot and its port registers have reset registers of their own.
     - ``make slot-boundary`` finds 0 of 100 slot ports unregistered on commit d92849f, against 64 of 100 on 590db67, where it fails. ``make slot-test`` 42 of 42, ``tb-top`` as listed in the README. The slot with its AES-GCM core reaches 218.34 and 216.87 MHz on two seeds out of context; misses on other seeds end inside the AES-GCM core (``runs/slot_boundary.md``).
   * - DR-29
     - moderate
     - ``make fullsize`` starts four seeds at once, and each runs the same engine placements in the same folders.
     - ``fullsize`` places the engines once before the seeds start.
     - None run (``fullsize`` has not been run from a clean build folder).
   * - DR-30
     - minor
     - The lock check is in no make target, and the counts of freed cells in the documents did not match the netlists.
     - ``scripts/check_locks.py`` reports every engine cell that is not where its own run put it, by kind, and fails if any moved. It is run by hand on each whole-device run; the freed cells are what the lock prints.
     - On SKU A's first run it fails on ``g_slot[3].u_slot.fetch_start_TRELLIS_FF_Q`` (freed with its shell partner).
   * - DR-31
     - minor
     - The floorplan gave 40 MULT18 per ChaCha20-Poly1305 engine as the reason for its slot shapes; the engine uses 16.
     - The specification's "Floorplan" gives both figures.
     - Synthesis statistics of the engine netlist.
   * - DR-32
     - serious
     - The backlog that paces ingress counted the record overhead once per flow. With every 1-byte span a new content type, a flow holds up to nine records of 27 to 28 bytes of stream each, so the counted backlog stayed near 12.6 KB while the stream it stood for was 22.4 KB, and the flush bound could not hold.
     - A flow's share of the backlog counts 26 bytes of stream for every record that its boundaries and ``record_max`` will cut, in three more summary stages of the flow context.
     - A probe in ``rate_aes256_1`` on SKU B compared the count with the stream (``runs/rate_1byte.md`` run 2). The 1-byte rate runs still missed the bound after the change (run 5), for the cause of DR-33, and pass since DR-40.
   * - DR-33
     - serious
     - The link advertises its ingress window 8,190 bytes past its parse offset, and ``withhold`` only stops that edge from moving. With 1-byte spans of 7 bytes that is 1,170 spans, 31.6 KB of stream once sealed, and the parser takes about 40 cycles a span, so up to 7.4 KB of received stream waits unparsed per link for some 270 µs.
     - Not built on the committed RTL. The window must follow the stream the received bytes will become, with a floor for the pacing loop; a fixed 2,048-byte window fixes the AES-GCM 1-byte runs but cuts full-size records to 82 to 85 % of the stream (``runs/rate_1byte.md`` runs 7 and 8).
     - ``rate_aes128_1``, ``rate_aes256_1`` and ``rate_chacha_1`` (``runs/rate_1byte.md``), which failed when this row was written and pass on commit 8aeed2b after DR-39 and DR-40.
   * - DR-34
     - serious
     - RESUME of a running flow restarts its ring offsets while records of the flow may still be in engines, so their results release bytes of the new ring.
     - RESUME is taken only when the flow has drained. Otherwise the flow halts (LINK_HALTS, FLOW_STATUS), and the records already cut return under the old numbers. An install to a halted flow stays busy while its records are in engines (interface, "Flow binding and resume").
     - Suite ``resume_running``, passing on both SKUs. Model ``pipeline`` with the rule, no error; each new rule flipped alone is caught by ``make model-mutants`` (``runs/model_flow_pipeline.md``).
   * - DR-35
     - serious
     - A ChaCha20-Poly1305 slot can hold ten jobs (eight records in the core, one waiting, one whose chunk is being closed), and its result queue had eight entries. A pipeline stall of 600 cycles or more lost results of engines 3 and 4, and the overflow assertion fired only on the first result over.
     - Result queues of 16 entries, and an assertion on every result that meets a full or overrun queue.
     - Suite ``result_full`` (testbench-forced stalls of 3,000 cycles): lost results on SKU B with eight entries, passes on both SKUs with 16; with a testbench queue of two it fails as intended.
   * - DR-36
     - serious
     - The scheduler knew only that some engine was free, not of which class, and a link had one dispatch in flight. On SKU B a ChaCha20-Poly1305 record waited behind a run of AES-GCM records of its link while both ChaCha20-Poly1305 engines were idle, and during many key switches a job was chosen for a slot that had just filled.
     - Each link has a lane per engine class, and a lane may have one due and one full dispatch in flight, of two different flows. A full dispatch frees its lane at stage 6, and only its own flow cools until the bitmap shows the outcome. A pick that cannot go is parked per lane. After a job of more than 64 bytes an engine's claim lasts a cycle past the take, and a dispatch that has waited 8 cycles for its grant goes ahead of link events. The dispatch rate of each design we weighed is in the specification ("Dispatch rate").
     - The work-conservation check in every suite, seen to fail with ``+break_dispatch_us``. On the working tree of this change after commit 835a80b every suite of ``make tb-top`` passes, the longest idle stretch being 91 cycles (``release_walk``, SKU B), with ``keyupdate_closed`` at 51 and 67 cycles (SKU A, B) and ``span_pairs`` at 64. ``make tb-rate`` keeps SKU B's ``rate_mixed_64`` and ``rate_fairness`` within the bound and every 1-byte run at 98 % of the stream or more (run record of work conservation, runs 6 to 11). Model ``pipeline`` with one lane, refusals, claims and the patience of 8 cycles finds no error, and fails with the dispatch last or with every claim ending at the take (``runs/model_flow_pipeline.md``).
   * - DR-37
     - moderate
     - The worst core_clk paths of SKU A on 51ad1c7 and 15bfcc8 were reset nets of wide fanout: one synchronizer flip-flop per domain drove up to 3,354 loads, and synchronous resets around data registers reached their enables.
     - Registered reset copies per region and per crossing side (``reset_copy``, never merged, asserted at configuration) in the link units, slots, crossbar and flow context (pipeline, key unit and scheduler, from commit 8d96768). Data registers behind valid flags have no reset. The register file and the SRAM unit still take the domain resets.
     - ``runs/resets.md``: the link unit out of context at 220.12 and 216.83 MHz on core_clk with no reset on a worst path; SKU A without regions on commit c7e74e0 and d92849f with no reset net leading its report (``runs/pnr_first.md``); ``tb-top`` reset suites and ``tb-fourstate`` pass on both SKUs.
   * - DR-38
     - moderate
     - External interfaces against the routed I/O delays: the QSPI data and enable registers sat in the fabric, 3.8 to 4.4 ns of routing from pins 96 columns apart, and missed the 50 MHz falling-edge budget by 1.467 and 2.444 ns. RGMII receive hold missed by 1.221 ns on every link with the assumed 3.0 ns clock insertion, because the data reached the IDDRX1F without a delay element. The SRAM DQ input registers fed ``io_clk`` flip-flops directly, a transfer of 3.80 ns that nextpnr does not time, which placement stretched to 3.894 ns on SKU A (d92849f) and 4.322 ns on SKU B (1794759).
     - The QSPI data registers are packed into the pins' IOLOGIC, and the enable turns on a clock ahead of the first nibble. Each RXD and RX_CTL input passes through a DELAYG in SCLK_CENTERED mode (39 steps) before its IDDRX1F, the technical note's centred receive interface, whose setup and hold at the pins (0.52 ns each, A) leave 0.58 ns on each side. Read data goes from the DQ input registers into ``rd_hold`` on the falling edge of ``sram_cap_clk``, half a cycle that nextpnr times, and reaches ``io_clk`` a whole cycle later (7.80 ns), at one ``io_clk`` cycle of read latency.
     - ``make io-check`` on a routed run (``runs/io_timing.md``): SKU A without regions on the RTL of 835a80b with both fixes passes all 34 checks, with 0.58 ns on RGMII receive, 0.173 ns on the DQ register to ``rd_hold`` and 3.646 ns (setup) and 0.278 ns (hold) from ``rd_hold`` to ``io_clk``. Copies of that run with the delay taken off one link, a 50-step delay, a DQ register wired to ``io_clk``, and each SRAM transfer made too long or too short all fail the check.
   * - DR-39
     - serious
     - SKU B sealing 1-byte AES-256-GCM records on three links. The AES-GCM slot asked for its next job only when its core could take one, and a job reaches the slot about 20 cycles after the credit, so every record cost the core 34.6 cycles against its 30.0 and the 35.0 available. The engines kept 13.57 M of the 13.4 M records/s, the backlog stayed unsealed, and bytes waited up to 168.8 µs.
     - The AES-GCM slot also gives its credit while its job register is free and the record being issued is shorter than 256 bytes, so the next job waits in the slot. Behind a long record the credit still waits for the core, because a job claimed from a stale ready bit waits in the key unit until the engine's next credit.
     - ``rate_aes256_1`` on SKU B passes with 57.7 µs (``runs/rate_1byte.md`` runs 15 to 17). Without a claim that lasts a cycle past the take (DR-36), ``rate_aes256_full`` and ``rate_light`` on SKU B fail the work-conservation check on seed 1, as they do on other seeds before the change.
   * - DR-40
     - serious
     - SKU B sealing 1-byte ChaCha20-Poly1305 records on three links. The two engines take a record every 20.8 cycles, their own rate, and seal 15.0 M records/s against the 13.4 M that the links carry, but the class is shared in an order that does not follow age. More than half of the dispatches find both engines claimed, and a round-robin turn that is refused is lost. A flow at the head of a due order stays there until it is empty, so the spans that reach the flows ahead of a new one are all sealed first. A flow that joined its order 8 µs after its byte arrived reached the head 115 µs later, and bytes waited up to 124.5 µs on commit 30560d4.
     - Each link's due order is two FIFOs, split by the flow number's lowest bit, with a due dispatch of each in flight. While a class is saturated (a dispatch of it found no free engine in the last 63 cycles), its full picks wait while one of its due heads is due, and a due dispatch takes its flow out of the FIFO after one record, so the flow joins it again at the back. The due order takes six EBR at 512 flows instead of three. A second job credit in the slot (121.0 µs) and full records held back behind late due heads alone (121.3 µs) fell short, and so does each of the three parts without the others (107.1 to 138.3 µs).
     - ``rate_chacha_1`` on SKU B passes with 99.1, 100.5 and 99.3 % of the stream, no late byte and 77.5 µs (``runs/rate_1byte.md`` runs 24 to 26). ``make tb-rate`` 31 of 31 (60 of 62 on seeds 2 and 3, run 28), ``make tb-top`` 64 of 64 with the longest idle stretch at 89 cycles, ``make tb-long`` 160 of 160 on the same tree.
   * - DR-41
     - moderate
     - A link whose unsent bytes run low gets a large span of a heavy flow. The work-conserving cut makes it one 4,095-byte record, which seals for up to 23.1 µs while the unsent bytes last less, so the transmitter idles. In ``rate_fairness`` on SKU B a 3,660-byte record left link 0 idle for 9 µs, and the link kept 97.7 % of the stream with its wire busy 98.8 %, with or without the read cycle of ``rd_hold``.
     - A due cut made while the link has fewer than ``CUT_LOW`` unsent bytes is at most 1,024 bytes (5.7 µs on AES-256). The flow stays due, and its next records seal beside the first on the other engines. ``partials`` and ``stale_job`` write ``CUT_LOW`` = 0 to keep their whole 4,095- and 4,096-byte records. The extra records cost ``rate_chacha_full`` on SKU B, whose two engines run at 95 % of their rate, a point on link 1 (98.2 %), and on seed 2 it fails with 97.3 %. Leaving those records whole cost ``rate_random`` more.
     - ``rate_fairness`` on SKU B: 99.8, 100.3 and 98.8 %, wire busy 99.9 % on every link (``runs/rate_1byte.md`` run 23). ``make tb-rate`` (30 of 31, ``rate_chacha_1`` for DR-40), ``make tb-top`` (64 of 64) and ``make tb-long`` (160 of 160) on the same tree. On commit 8aeed2b ``rate_fairness`` keeps 99.5, 100.3 and 98.6 % on SKU B and ``make tb-rate`` passes 31 of 31. After DR-40, ``rate_chacha_full`` still fails on seed 2 (97.4 %), SKU B's ``rate_random`` passes seeds 2 and 3 (98.2 and 99.6 %) and SKU A's fails seed 2 (98.0 %, run 28). No short cut while the class is saturated, ChaCha20-Poly1305 records left whole and a 2,048-byte cut for them each fail one of the two runs on seeds 1 to 3 (run 27).
   * - DR-42
     - serious
     - The shell and three AES-GCM engines need 51,969 of the 58,056 logic cell sites outside slots 3 and 4 (89.5 %), since the shell may not enter those slots. On the netlists of 8aeed2b the AES-GCM engine did not legalise in slot 0's fence (8,000 sites), and with slots 0 to 2 grown to rows 59 to 95 the engines legalised (217.39 to 229.25 MHz alone) but SKU B's shell did not finish legalising around them. Counted by tiles of one clock and set/reset net, the shell's flip-flops are short of about 2,194 slices with the larger fences and 26 with the old ones.
     - None in the floorplan: the fences stay as they are and the shell or the engines must shrink first (README, SKU B's area). ``scripts/tile_demand.py`` gives the tiles that a netlist's flip-flops need.
     - ``runs/pnr_locked.md``, "Larger fences for slots 0 to 2": the seven engine runs and the SKU B locked run stopped in strict legalisation after 35 minutes.
   * - DR-43
     - serious
     - The rule that places an engine alone in its fence asks for ``chacha_pnr.json``, and make took the engine netlist rule (``$(SLOT_DIR)/%.json``, stem ``chacha_pnr``) over the carry-end rule (``%_pnr.json``) because its stem is shorter. That rule sets the class from the stem, so it synthesized an AES-GCM slot under the ChaCha20-Poly1305 name, and ``make slot-place`` would have placed AES-GCM engines in slots 3 and 4 of SKU B. ``make -n build/flow/slot/chacha_pnr.json`` showed ``CLASS_AES_GCM`` on commit 8483c69.
     - The engine netlist rule names its two targets (a static pattern rule), and the fence rule checks the netlist's class before placing it (``scripts/slot_class.py``, a ChaCha20-Poly1305 slot holds the Poly1305 multipliers and an AES-GCM slot none). The fence run of ``runs/ooc_chacha.md`` run 45 names ChaCha20-Poly1305 paths, so it placed the right netlist; the locked SKU B runs of ``runs/pnr_locked.md`` were not checked again.
     - ``make -n build/flow/slot/chacha_pnr.json`` builds it from ``chacha.json`` by ``carry_ends.py``. ``slot_class.py`` passes on ``chacha.json`` (16 MULT18X18D) and fails on ``aes.json`` given as ``chacha``.
   * - DR-44
     - moderate
     - Without a region the static placer put each link's parser 30 to 100 columns from its framing and block RAMs, toward the flow context's event registers and the SRAM arbiter, on every SKU A seed from 04c9a46 to d2e12d1. The parser's room flag then crossed the device into its fetch enables (−0.93 to −1.63 ns on d2e12d1), and slices on the parser's event and span ports did not move it (9d35439, reverted).
     - Each parser is kept in a box beside its framing (``PARSER_REGIONS=1``, the default): rows 2 to 29, columns 40 to 66, 68 to 96 and 97 to 124 for links 0 to 2. The boxes lie in the shell region above slots 3 and 4, so they also hold in the fenced flow. They bind only the parser's cells (990 to 1,138 on 6308032), and the framing, rings and MACs share the 756 to 812 tiles of a box.
     - ``runs/pnr_first.md``, "Parsers in boxes beside their framings" and "Flow context and slot port paths": SKU A on 482298e seeds 1 to 4 at 148.52, 146.69, 137.14 and 139.53 MHz against 124.60 to 136.44 MHz without them on the same netlist (377b2cb), and on b1676b7 at 141.84 to 148.68 MHz, with no parser path among the failing endpoints and every other clock, io-check, crossings and hold met. SKU B with the boxes, 6308032 seed 4 ("SKU B with the parser boxes"): legalised, and no parser endpoint among its 589 failing ones (core_clk 106.96 MHz, led by a slot queue RAM placed 58 rows from its slot and the ``link_ok`` copies of that commit).
   * - DR-45
     - serious
     - A processor restart epoch of 16 or more (210, or 16 after 0) was echoed as its low four bits, so the processor stayed in restart and a new epoch that differed only above bit 3 was taken as a repeat. The link stayed down.
     - The peer's epoch and echo are kept, compared and sent as whole bytes (``link_framing``, ``link_defs``, ``link_tx_mac``). Our own epoch stays four bits.
     - ``peer_epoch``: fails on b3cd39c on both SKUs (echo 2 for 210, link 2 never up after 16), passes on decd586.
   * - DR-46
     - serious
     - A RESUME offered by the parser or taken by the flow context before its link's restart entry was applied after the release walk had idled the link's flows, so the flow read running after the restart and an install of its key in force answered PENDING. WINDOW, LIMIT, KEY_SWITCH and SPAN of the old epoch could act the same way.
     - Every link event carries the link epoch it was parsed in, and one of an ended epoch changes nothing (a SPAN is refused without a halt). A link's events wait while its release walk is pending or running.
     - ``restart_events`` (RESUME 24 to 80 bytes into the frame before a processor restart, the other events 24 to 64): fails on b3cd39c at 50 bytes on both SKUs, passes on decd586. Murphi ``pipeline`` with the rule ``DROP_STALE_EVENTS`` flipped is caught by its new invariant.
   * - DR-47
     - serious
     - After an ``io_clk`` reset the release walks of the three links run one after another, and a dispatch for a flow of a link that had already left restart reserved egress room in the new epoch with a job of the old one. The egress dropped the job's writes, the chunk never completed and the link sent nothing again (about one reset in a hundred).
     - A row counts as running only while its epoch is its link's current one, for dispatch, install and switch commit. The egress clears reservations in the cycle of the restart entry and takes none until it leaves restart, which covers the three cycles between the check and the reservation.
     - ``io_reset_repeat`` (20 io_clk resets, link 2 answered at once while links 0 and 1 wait): fails on b3cd39c at reset 6 (SKU A) and 2 (SKU B), passes on decd586.
   * - DR-48
     - moderate
     - The transmitter took ack, window and echo from the latest snapshot when it sent a frame decided a frame earlier, so the frame decided before a restart entry went out with the old offset and payload but ack 0, the new window and the new echo. A restart frame issued in the first cycle of a restart carried the old offset.
     - The snapshot carries our epoch and a frame starts only when it matches the descriptor's. The restart offset is chosen in the descriptor register.
     - ``restart_fields`` and the processor model's frame checks in every suite (one epoch's fields per frame, restart frames at offset 0): 22 older suites and ``restart_fields`` fail on b3cd39c, all pass on decd586.
   * - DR-49
     - moderate
     - Acknowledged bytes were credited back to the ring's free room at once while an issued go-back descriptor still covered them, so a go-back frame could go out below the new ack with bytes of newer chunks.
     - The free room is credited from ``freed``, the lowest of ``snd_una`` and the offsets of the descriptor waiting to start and the frame on the wire.
     - ``goback_ack``: fails on b3cd39c (offset 1132 carries 16, first sent as 00), passes on decd586.
   * - DR-50
     - moderate
     - The window allowance was not cleared by a restart, so the first frames of a new epoch advertised 7,680 (or 6,144) bytes past ack 0.
     - A restart sets the allowance to 3,072 bytes, and the two walks after it are skipped.
     - ``restart_window``: fails on b3cd39c (7,680 past ack 0), passes on decd586.
   * - DR-51
     - moderate
     - Every engine slot read enabled all eight lanes, so parity was checked on lanes outside the record holding power-up contents, and STATUS bit 8 reported a parity error that did not happen.
     - Slot reads carry byte enables for the lanes of their record (``rd_be``, registered in the slot and carried through the boundary).
     - ``sram_parity`` with the SRAM model powering up with random parity: STATUS 0x373 on b3cd39c, bit 8 clear on decd586. ``make slot-test`` checks every read's ``rd_be`` and catches its planted fault.
   * - DR-52
     - moderate
     - A per-flow register read during the clearing walk after a core reset returned the row from before the reset for rows the walk had not reached.
     - Such a read answers 0.
     - ``core_reset_rows``: reads 0x001 (A) and 0x2001 (B) up to 3.25 µs after the reset on b3cd39c, 0 on decd586.
   * - DR-53
     - moderate
     - In a four-state run with the receive clocks running, ``soft_toggle`` took an unknown ``soft_reset`` at the first ``core_clk`` edge and the link and SRAM control outputs became unknown once a lost-clock monitor released.
     - ``soft_toggle`` ignores ``soft_reset`` during ``core_rst``, and the reset synchronizers start asserted, as the device's set flip-flops do. The testbench's stand-in for the DDR input cell is a continuous delay, because an ``always @(pad)`` never woke for a pin held at one level from time 0 and left the receive registers unknown.
     - ``make tb-fourstate`` with the receive clocks running: TXD unknown from 12.36 µs and SRAM controls from 15.44 µs on b3cd39c. With the RTL change alone (decd586) the run that plays the processor on link 0 still showed unknown outputs, from the stand-in. With both changes it passes on both SKUs.
   * - DR-54
     - moderate
     - The QSPI inputs had no timing budget. On SKU A b3cd39c the input set-up missed by 0.666 and 0.586 ns against a master allowed 4.0 ns clock to output, because the port's shift registers sat beside QSPI_IO[2] and [3] at column 20 and QSPI_IO[0] and [1] enter at column 116.
     - The interface states the master's limits, the specification's "I/O timing" derives our side, ``make io-check`` checks IO set-up and hold and CS_N set-up and hold from the SDF, and the port's SCLK-side flip-flops are kept in a box midway between the pads (``flow/qspi_region.py``).
     - ``make io-check`` on each routed run: with the box, 38 of 38 on SKU A decd586 seeds 1 to 4 (input set-up margin 2.157 to 2.657 ns); ``make gate-test`` shows the new checks failing on spoiled copies of its fixture.
   * - DR-55
     - moderate
     - ``make fullsize`` printed the exit status of ``make pack`` and failed a seed on the shell comparison alone, no release run wrote an SDF or ran the hold and I/O checks, and ``report_runs.py --release`` passed a seed with any two run folders and any report found there.
     - Every stage leaves a record of its inputs, outputs and exit status, every release run gets the pack, hold and I/O checks, and the gate needs exactly one fresh run of each SKU at the release's flow count on every seed.
     - ``make gate-test``: 22 cases, each planted fault (error line, failed nextpnr or ecppack, allow-fail, missing SDF, failed or missing hold check, failed I/O check, missing or extra SKU, edited report, changed source) fails the gate.
   * - DR-56
     - moderate
     - FLOW_STATUS of a flow on a restarted link read as before the restart until the link's release walk reached its row, so after several links restarted together a flow read running without a RESUME of the new epoch, and a key update installed on that reading answered ACTIVE and sealed the new stream under the update's key.
     - A per-flow register read answers as the walk leaves the row: a running row whose epoch its link has left reads idle, and bit 4 reads clear for any row of an ended epoch (flow context, "Restarts and epochs").
     - ``status_restart`` (links 0, 1 and 2 restarted together, then links 1 and 2): on the RTL before the mend flows 201 to 203 read 0x1202 and 0x1212 and flow 200's key update answers ACTIVE, on both SKUs and on SKU B at 560 flows, seeds 1 to 5; after the mend all pass, and ``+tb_fault=status_late`` shows the suite failing when the case is not reached.
   * - DR-57
     - serious
     - SKU B, 64 ChaCha20-Poly1305 flows on each link with open windows, every SPAN one byte for a random flow of its link with a content type drawn from four. The two engines are saturated, and the due order served one record per flow per turn, so a byte waited a turn for every record of its own flow ahead of it while newer bytes of other flows went first. A byte was sealed 102.6 µs after its frame ended at our pins. LATE_BYTES and FLOW_LATE stayed 0, because a span was stamped when the flow context staged it, up to a frame's parse time after the pins, and the derivation of the bound for 1-byte spans (67.9 + 33 µs at the link's rate) was itself over 100 µs.
     - The due order keeps an entry per segment of staged bytes, so a saturated class seals the segments of every link in arrival order, and the bound for 1-byte spans is derived from the class's sealing rate (94.4 µs, specification, "Record policy and the flush bound"). The parser stamps each span with the core time at which the frame holding its last byte was committed (about 83 ns after the pins), and the due times and the late counters count from that stamp (99 µs). The earlier frames of a span that the processor splits are not counted from their own arrival (README, known issues).
     - ``rate_chacha_1_spread`` (``make tb-rate``, seed 20): fails on ddadd92 at 512 and 560 flows on the flush bound, on LATE_BYTES of link 1 and on FLOW_LATE of flow 105, and seeds 20 and 63 of 1 to 144 fail. On 0691f86 every seed of 1 to 144 passes at 560 flows (``runs/rate_chacha_1_spread.md``). ``dr15`` judges FLOW_LATE from the pins with no margin.
