# powellite-tlsr

Record re-encryption engine of a TLS proxy on an LFE5U-85F-8 in the CABGA381
package. The image takes inspected plaintext from the network processor over
three RGMII links, stages it per flow in two 2M x 36 synchronous SRAMs, cuts it
into TLS 1.3 records, seals each record with AES-GCM or ChaCha20-Poly1305 and
returns the records on the same link. Keys are installed per flow through a
QSPI register port.

Two SKUs come from one SystemVerilog source. `SKU=A` has five AES-GCM engines
(AES-128 and AES-256). `SKU=B` has three AES-GCM engines and two
ChaCha20-Poly1305 engines in slots 3 and 4. `FLOWS` is 512 now and 560 after
the first release.

## Documents

- `doc/specification.rst`: the design unit by unit, with the rate and size
  tables, the record policy and flush bound, clocks, resets, crossings,
  floorplan, I/O timing and the unit sections.
- `doc/interface.rst`: pins, link framing, QSPI protocol and register map.
- `doc/design_review.rst`: the review table, with the test or run that covers
  each case.
- `model/README.rst`: the Murphi models of the link protocol and of the
  flow-state pipeline.
- `runs/`: records of the runs that decided something, failed ones included.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `common`, `link`, `sram`, `ctrl`, `engine`, `top` (`top/ecp5` holds the ECP5 cell wrappers) |
| `tb/` | testbenches: `engine` (cipher cores), `slot` (engine slot and egress crossbar), `sram` (SRAM unit), `top` (the whole device through its pins), `models` (SRAM and simulation stand-ins of the ECP5 cells) |
| `ref/` | C++ reference model on OpenSSL's libcrypto |
| `model/` | Murphi models |
| `flow/` | constraints, floorplan and nextpnr scripts; `flow/pins.lpf` is generated |
| `scripts/` | pin plan generator, stage runner, checks and report tools |
| `tests/cases/` | inputs the project writes; `tests/fixtures/` holds vectors typed in from the standards; `tests/faults.tsv` is the planted-fault table |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It lints both SKUs, checks the pin plan against the Trellis database and the
clock constraints against the clock plan, runs the reference model's
known-answer tests, the cipher-core, engine-slot and SRAM-unit testbenches and
the short top-level suites on both SKUs, synthesizes both SKUs and runs
nextpnr's packer on each whole netlist with the pin and clock constraints
(`make pack-only`, failing on any error line), and runs the planted-fault
check. Placement and routing are left to `make pack` and `make fullsize`. Top-level suites that fail are listed
with their reason in `tests/known_failures.txt`; CI fails on any other
failure and on a listed suite that passes. `build/` may be a link to a
folder outside the checkout, and every stage is redone when the content of
its inputs changes.

Synthesis is partitioned: the shell is synthesized once for both SKUs with
the engine slot as a black box, each engine class once, and the two are
linked per SKU. With `FENCES=1`, `make pack` places each engine netlist
alone in its fences, places SKU B with the engines locked and slots 3 and 4
open, moves the shell cells that land in those slots out
(`flow/shell_move.py`), and places SKU A with the engines and SKU B's shell
locked (specification, "Partitions and placement locks"). `make
check-locks` fails a run where a locked engine cell moved, and `make
compare-shell` checks that the shell is placed alike in both SKUs.
`FENCES=0` places the whole netlist without regions, and `ANCHOR=1` then
binds each unit's block RAMs to sites chosen for it (`flow/anchor.py`).
Every flow binds the SRAM data pins' fabric registers beside their pads
(`flow/pin_regs.py`).
`PLACER=heap` picks nextpnr's HeAP placer. `scripts/path_stats.py` counts
the failing endpoints of a routed run by unit, from the SDF that nextpnr
writes with `--sdf` and the clock map of `flow/post_route.py`.

Other targets: `make synth|pnr|pack SKU=A|B SEED=n FLOWS=512|560 FENCES=0|1`,
`make slot-place`, `make check-locks`, `make compare-shell`, `make
slot-boundary` (every slot port registered on both sides), `make
unit-stats` (cells by unit beside the requirements' estimates), `make
io-check` (external interfaces against the routed I/O delays), `make
engine-rate`, `make tb-long`, `make tb-rate`, `make tb-gate` and `make
engine-gate` (netlist runs), `make tb-fourstate` (Icarus), `make tb-cover`
(line coverage), `make model` (Murphi), `make fullsize` (the engines placed
once, then both SKUs on four seeds side by side without
`--timing-allow-fail`) and the out-of-context targets `make ooc-aes`,
`ooc-chacha`, `ooc-link`, `ooc-sram`, `ooc-ctrl`, `ooc-slot`. All of these
are outside CI.

## Status

Each figure names the commit or run that made it. The figures below are
from commit b2fdb11 unless a line names another.

### Met

| What | Figure | Run |
|---|---|---|
| Sealing end to end through the pins, 512 flows on three links, both SKUs, all three cipher suites, bit-exact on the reference model | `make tb-top`: 64 of 64 suites pass (32 per SKU), none listed as known failures, including a reset of each clock domain alone in mid-traffic, RXC stops of 1.9, 2.1 and 50 µs, frame errors with go-back, drifting clocks and the review cases that have suites; every record of every suite is checked | b2fdb11; `make tb-long` (the race suites on seeds 2 to 9): 160 of 160 on b2fdb11 |
| Work-conservation check, active in every suite | no engine class able to take a job stays idle over 128 cycles beside an eligible record of its class; longest stretch 89 cycles (`release_walk`, `dispatch_epoch` on SKU B); seen to fail with `+break_dispatch_us`; the rate runs reach 101 cycles (`rate_aes256_64` on SKU B) | b2fdb11, `runs/work_conservation.md` runs 6 to 11 |
| Line rate and flush bound at full load, both SKUs | `make tb-rate`: 31 of 31 runs pass on seed 1. Every cipher and size mix of each SKU, random sizes and limits with content-type changes and key updates, one RXC stopped for 50 µs, fairness and key updates under load keep 98 % or more of the 120.6 MB/s full-frame stream on every link with no late byte and worst waits under 100 µs. SKU B's `rate_chacha_1` now passes with 99.1, 100.5 and 99.3 % and 77.5 µs (was 124.5 µs with 30 late bytes): a saturated class holds its full picks while a due head is due, and a due flow rejoins the back of its order after each record | b2fdb11 (every figure the same as on 8aeed2b and on the path fixes of 693c9f6), `doc/testbench.rst` ("Last run", 8aeed2b), `runs/rate_1byte.md` runs 24 to 28 |
| DR-15, RESUME of a running flow, full result queues | `dr15`: the 1-byte span sealed 1.1 µs (A) and 22.8 µs (B) after its frame, against 443.7 µs before; `resume_running` and `result_full` (queues of 16, forced 3,000-cycle stalls) pass on both SKUs | 185a930, 4762326, and in every `make tb-top` since |
| Registered slot boundary (DR-28) | `make slot-boundary`: 0 of 100 slot ports unregistered (64 of 100 on 590db67, which it fails) | d92849f, `runs/slot_boundary.md` |
| SKU A placed and routed without regions, block RAMs anchored per unit, SRAM pin registers beside their pads | every clock but core_clk met on seeds 1 to 4 of b2fdb11 (core_clk 112.46 to 121.42 MHz, io_clk 163.45 to 171.76 MHz, 453 crossing arcs within their bounds, `make io-check` 34 of 34 each) and on the six runs of 8aeed2b, 693c9f6 and 3da0c7e (seeds 1 and 2): io_clk 143.31 to 159.95 MHz, sram_cap_clk 330.25 to 330.91 MHz, receive clocks 156.42 to 222.57 MHz, QSPI_SCLK 154.01 to 169.64 MHz; core_clk at best 122.06 MHz (693c9f6 seed 1) fails (Open 1); 457 crossing arcs within their bounds. 4c4123a seed 1 packed with ecppack (not committed) | `runs/pnr_first.md`, "Commit b2fdb11, anchored, seeds 1 to 4" and "Path fixes (693c9f6) and flow context area (3da0c7e)"; `placement_A.png` is b2fdb11 seed 1 |
| External interfaces against routed delays | `make io-check`: 34 of 34 checks pass on every routed run since 4c4123a: RGMII receive 0.580 ns setup and hold through a centred DELAYG, RGMII transmit, SRAM with the DQ register to `rd_hold` at 1.511 of 4.000 ns (−0.274 ns before the pin registers), `rd_hold` to io_clk and io_clk to the DQ cells, QSPI data and enable | 4c4123a with the pin registers, seeds 1 and 2, `runs/pnr_first.md`, `runs/io_timing.md` |
| Units out of context | link unit 215.61 and 223.51 MHz on core_clk (seeds 1 and 2, 693c9f6); AES-GCM engine slot 222.57 and 222.52 MHz (693c9f6); AES-GCM engine 216.36 to 229.25 MHz alone in all five fences, with slots 0 to 2 made larger for a trial that was not kept (DR-42); ChaCha20-Poly1305 core 225.53 MHz (seed 1) and 223.31 MHz in a fence of rows 28 to 58, two rows more than slot 3 (the target now takes the fence from `flow/regions.py`, not run since); AES-GCM core 243.66 and 247.04 MHz; AES-GCM slot 224.22 MHz (seed 1); SRAM unit 221.39 and 221.39 MHz on seeds 1 and 3 (the misses are in Open 5) | `runs/ooc_link.md`, `runs/ooc_chacha.md` run 45, `runs/ooc_aes_gcm.md` run 31, `runs/rate_1byte.md` run 17, `runs/ooc_sram.md` run 14 |
| Shell netlist the same in both SKUs | one shell netlist, synthesized once with the engines as black boxes | b4b1748 and later |
| Line coverage | 98.1 % of RTL lines (3,911 of 3,985) over `make tb-top` (64 of 64 suites) against the 90 % target | `make tb-cover` on b2fdb11 |
| Four-state run | no unknown control output at the pins after reset, either SKU | `make tb-fourstate` on b2fdb11 |
| Netlist smoke test | `make tb-gate`: smoke passes on the synthesized, linked netlist of both SKUs, 74 (A) and 67 (B) records bit-exact; `make engine-gate` passes 10 of 10 (ChaCha20-Poly1305) and 13 of 13 (AES-GCM) on the engine netlists | b2fdb11 |
| Reference model | 14 known-answer tests from RFC 8439, RFC 8448 and the GCM paper pass; the flipped run fails all 14 | `make ref-test` |
| Cipher core rates | AES-256 30.00 cycles per 1-byte record (limit 35.0) and 15.12 per block (limit 20.8); ChaCha20-Poly1305 20.80 (23.3) and 13.08 (13.8) | `make engine-rate` on 78bbf51 |
| SRAM bandwidth | 113.3 to 113.7 M double-word accesses/s with every port busy (90 M needed), with the read hold register | `make sram-test` on f73b3a7 |
| Link protocol and flow pipeline models | Murphi: `one_flow` 8.6 M states, `two_flows` 27.5 M; `pipeline` with the lanes, refusals, claims and the dispatch's patience of 78bbf51 54.9 M (safety) and `pipeline_drain` 6.7 M (liveness), no error; all 13 broken rules caught | `make model` and `make model-mutants` on the model of 4d1ffbf, `runs/model_*.md` |
| Pins | 173 ports, each with a site and an I/O standard from the Trellis database | `make pins-check` |
| CI | `.ci/run` from a fresh worktree with an empty HOME: all ten stages pass in 384 s, on a machine that ran nine place-and-route jobs and a netlist simulation build at the same time, against the 20-minute aim | d1ca232 (the RTL of b2fdb11) |

### Open

Each of these is a known issue, with its reason.

1. **core_clk is not met on the device.** Three different attempts have
   left it unmet: without regions (99.96 to 120.92 MHz over eight runs
   from 1dc1254 to f73b3a7), the fenced flow with the shell locked (never
   finished routing, item 2), and each unit's block RAMs anchored
   (`runs/pnr_first.md`). With the anchors SKU A reached 116.66 MHz on
   78bbf51, and 110.77 and 111.84 MHz on seeds 1 and 2 of 7ae5fa8, where
   the scheduler's reset group of 78bbf51 was gone and single registers
   far from their loads took its place (`res_in_valid` into the 128 H
   enables, the register file into the key unit, the event holding
   registers' reset). Cut at their cause (66138f3), the same seed reached
   125.39 MHz with 476 failing endpoints against 1,844, the best figure so
   far, limited by the domain reset into the register file's KEY words;
   with that group cut too it placed worse, 107.74 MHz, limited by link
   2's egress reset and restart into `retx_timer`, a sync clear. The
   netlist of 4c4123a with the SRAM pin registers met every other clock
   at 112.66 MHz on seed 1. Seeds move core_clk by up to 31 MHz on one
   netlist, and a seed can strand a lone flip-flop whose set/reset is a
   LUT of its own far from its logic (`tx_mac.raw_valid` on f73b3a7 seed
   2 and on 4c4123a seed 2, io_clk 97.65 and 93.46 MHz). The RTL of 8aeed2b
   routed on seeds 1 and 2 with core_clk at 103.76 and 103.40 MHz and
   every other clock met, both led by the link parser's `fetch` into the
   enables of its offset counter, 8.88 ns of routing between cells that
   the placer put 75 columns apart. With that path and five more groups
   cut (693c9f6) seeds 1 and 2 reached 122.06 and 109.31 MHz, and with the
   flow context's area changes as well (3da0c7e) 119.79 and 80.04 MHz.
   Those four runs are limited by cells placed far from their logic: an
   AES-GCM slot's port register `job_in` left by the key unit, 60 to 70
   rows from the issue logic it feeds, and on 3da0c7e seed 2 one
   distributed RAM tile of a slot queue 66 columns from its slot. The
   tree of b2fdb11 reached 114.26, 121.42, 112.46 and 114.55 MHz on seeds
   1 to 4 with every other clock met on all four, limited by the
   scheduler's due pick (six LUT levels) on seeds 1 and 2 and by stranded
   cells on seeds 3 and 4. No run has been made without
   `--timing-allow-fail`. The registered ring ready of
   c92740a was taken out again, because the crossbar's handshake must
   allow a ring that refuses a write.
2. **The fenced, locked flow does not finish.** The shell is placed with
   the slots open and moved out of slots 3 and 4, and the engines are
   locked (checked by `make check-locks`), but neither SKU routed within
   the time tried; the shell straddles slots 3 and 4, and `make
   compare-shell` fails on 46 shell flip-flops that the packer pairs
   differently in the two SKUs (`runs/pnr_locked.md`). So the fenced pair,
   its timing, the shell comparison (DR-8, DR-9) and `make fullsize` end
   to end are open. On the netlists of 8aeed2b the AES-GCM engine no
   longer legalises in slot 0; in larger fences (rows 59 to 95) all five
   AES-GCM runs met 208 MHz (216.36 to 229.25 MHz), but SKU B's shell then
   did not legalise around the locked engines, and a review showed that
   the shell and three AES-GCM engines need 89.5 % of the logic sites
   outside slots 3 and 4 (DR-42, `runs/pnr_locked.md`). The fences were
   left as they are; the fenced flow waits for a smaller netlist.
3. **SKU B does not place.** SKU B packs to 71,572 logic cells (86 %)
   and 68,700 flip-flops (82 %) on 30560d4. The static placer's spreading
   stops with 10 % overlap and its strict legalisation did not end within
   95 to 105 minutes on 835a80b, 78bbf51 and 7ae5fa8, anchored or not;
   HeAP, also with no legalisation timeout, stalls in its first analytical
   iteration, and the annealing placer's random initial placement slowed
   to about 50 cells a minute at 108,000 of 143,384 cells
   (`runs/pnr_first.md`). The count by candidate (`runs/area_b.md`) finds
   the 2,048 distributed RAMs worth 12,288 logic cells and the flow context
   at 17,953 flip-flops. Putting the ChaCha20-Poly1305 ring's copies back
   in registers gives 68,774 logic cells and 70,252 flip-flops, which did
   not legalise in 65 minutes either and cost the core its fenced timing,
   so it is not in the tree; only the shorter `job_next` (64 flip-flops a
   slot) is. About 4,800 logic cells and 6,300 flip-flops must come out
   together, most of them from the flow context's pipeline rows (about
   4,100 flip-flops), its second copy of the result registers (790) and
   the shell's job register (612). The flip-flops decide: a tile's eight
   share one clock and one set/reset net, so SKU B's need at least 9,106
   of the device's 10,455 logic tiles (87 %) against SKU A's 8,177 (78 %)
   (`scripts/tile_demand.py`, printed by `make unit-stats`).
   The flow context's area changes take 459 logic cells and
   2,850 flip-flops out of each SKU, to 72,132 and 66,119 in SKU B
   (`runs/area_b.md`, "Flow context"), and dropping the shell's job
   register 612 more flip-flops (b2fdb11, 82.7 % of the tiles). Left
   without a time limit, the legaliser had not finished SKU B after 3 h
   30 min (3da0c7e) and 2 h 45 min (b2fdb11) when this was written.
4. **Rate runs on other seeds.** `make tb-rate` runs seed 1, where all
   31 runs pass. On seeds 2 and 3, 60 of 62 pass on 8aeed2b: SKU B's
   `rate_chacha_full` falls to 97.4 and 97.6 % on seed 2, where two
   ChaCha20-Poly1305 engines carry three links of full records at 95 % of
   their rate and the short cut below `CUT_LOW` adds records (DR-41), and
   SKU A's `rate_random` to 98.0 % on seed 2, below the bar by under 0.05
   points. Three narrower cuts each failed another run (`runs/rate_1byte.md`
   runs 27 and 28).
5. **Units below 208 MHz out of context.** The flow context reaches
   142.98 and 147.02 MHz on seeds 1 and 2 with the area changes, where
   both seeds end in the scheduler and the failing endpoints at 4.8 ns
   are about half those of 346b573 (`runs/ooc_ctrl.md` run 32; 147.08 and
   152.60 MHz in run 31), and the seed moves it by up to 20 MHz on one
   netlist. The engines do
   not close in their fences: ChaCha20-Poly1305 180.05 and 184.88 MHz in
   slots 3 and 4, the AES-GCM netlist does not legalise in slot 0, and the
   ChaCha20-Poly1305 core misses on seed 2 (205.09 MHz). The SRAM unit
   misses on seeds 2 (205.30 MHz on core_clk) and 4 (158.18 MHz on the
   capture clock's half cycle). The 560-flow build takes 62 EBR against a
   budget of 40 and has not been placed.
6. **Budgets:** about 51,000 LUTs in the requirements against about
   62,700 LUT equivalents in SKU B on 78bbf51; the flow context is about
   1,900 LUT4 over its 14,500, the ChaCha20-Poly1305 slot 9,021 and the
   AES-GCM slot 5,873 LUT equivalents against 4,800 (`make unit-stats`).
   The two due orders per link of DR-40 add 440 LUT4, 308 flip-flops and
   3 EBR to the flow context synthesized alone (13,929 LUT4 and 40 EBR,
   its budget), and SKU B then takes 133 EBR against about 130.
7. **I/O margins:** the SRAM DQ register to `rd_hold` half cycle depended
   on the placement (−0.388 to 0.173 ns, −1.095 ns on f73b3a7 seed 2)
   until `flow/pin_regs.py` bound the pin registers beside their pads
   (2.483 and 2.489 ns on two seeds). The io_clk to DQ cell transfer is
   not timed by nextpnr and is budgeted from routed delays. With the pin
   registers router1 took 6,562 to 6,941 s against 3,764 to 4,094 s
   before; whether they or the netlist of 4c4123a cost the time is not
   settled.
8. **Verification limits:** the netlist runs, line coverage and the
   four-state run are from b2fdb11. The flow-pipeline Murphi model has one engine class,
   no holding queue, no egress room and no due order (so the two due
   orders and the rotation of 4c4123a are not in it), and its full budgets are checked
   for safety alone, liveness only with two spans and two dispatches
   (`model/README.rst`). The work-conservation bound of 128 cycles is worked out
   as 104 cycles for full records and 91 for due heads in the
   specification, which is an estimate rather than a proof.
   `result_full` reaches full queues only through a testbench-forced
   stall.
9. **Assumed figures:** the processor's reaction time, the RGMII and QSPI
   timing of the processor, the data sheet's centred-input setup and hold
   (0.52 ns), the SRAM part's timing, board delays and the clock insertion
   of RXC and SCLK are assumed and marked (A) in the specification's "I/O
   timing".
10. **Smaller points:** the link window's charges (40 and 60 bytes a
    message, a 12,288-byte budget) were set from runs, not derived, and a
    processor that switches from large spans to 1-byte spans can still send
    one 7,680-byte allowance before the window shrinks; an AES-GCM record
    can wait up to one GHASH multiply per block behind a younger one; the
    ChaCha20-Poly1305 core and its slot each keep a copy of the key,
    because the core's job port is not held after the take, and the slot
    now forms the nonce itself, so its core is handed a zero sequence
    number.
11. **CI leaves placement and routing out.** CI packs both SKUs with
    nextpnr but neither places nor routes them; those runs are `make pack`
    and `make fullsize`.
12. **Found in this round and left alone:** with the due orders of DR-40
    some worst waits rose, all under 100 µs (SKU B `rate_chacha_64` on
    seed 3 81.0 µs, was 43.3; `rate_fairness` about 10 µs on both SKUs),
    the rate runs' longest idle stretch reached 101 cycles against the
    bound of 128, a rotated flow waits `T_FLUSH` again unless its link is
    below `CUT_LOW`, and a deferred flow's full records go only by the round
    robin while its class is saturated. A release walk can go ahead of a
    waiting result after every cycle without a grant, which the slots'
    16-entry result queues absorb. The `pipeline_drain` model run is
    derived from the model by `sed` and would silently check the full
    budgets if its constants were renamed. On the device, link 2's egress
    reset and restart into `retx_timer` (a sync clear, −2.882 ns), the
    AES-GCM round constant's set/reset in slot 0, `in_restart` straight
    into the flow context, the key unit's install enables and the
    crossbar's combinational ring ready are the next paths. The SRAM
    unit's ports no longer take a request in the first cycle of a reset,
    and key reads that an io_clk reset cuts off are sent again, so the key
    unit no longer waits for an answer that never comes. `make sram-test`
    places a request there on every kind of port and cuts a key entry read
    at seven points (`runs/resets.md`, "SRAM ports in the first reset
    cycle"). `make ooc-sram-unit` had stopped at elaboration since the
    reset copies came in, because its file list did not declare the
    `TRELLIS_FF` of `reset_copy`; it now does. The asynchronous set of the
    unit's core-side reset flip-flop is not timed by nextpnr (recovery and
    removal), and its source is a core_clk register. The
    parser's `fetched` is still the flip-flop of `in_flight[0]`, so it keeps
    loads on the queue side that can pull the `fetch` LUT on the device.
