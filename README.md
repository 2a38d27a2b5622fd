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
clock constraints against the clock plan, runs the release gate and the
QSPI input checks on small run files with planted faults (`make
gate-test`), runs the reference model's
known-answer tests, the cipher-core, engine-slot and SRAM-unit testbenches and
the short top-level suites on both SKUs, synthesizes both SKUs and runs
nextpnr's packer on each whole netlist with the pin and clock constraints
(`make pack-only`, failing on any error line), and runs the planted-fault
check. Placement and routing are left to `make pack` and `make fullsize`. Top-level suites that fail are listed
with their reason in `tests/known_failures.txt`; CI fails on any other
failure and on a listed suite that passes. `build/` may be a link to a
folder outside the checkout, and every stage is redone when the content of
its inputs changes.

A release is `make fullsize` from a clean checkout. It places and routes
both SKUs on seeds 1 to 4 without `--timing-allow-fail`, each run writing
its SDF (`SDF=1`), and runs `make pack`, `make hold-check` and `make
io-check` on every run and `make compare-shell` on every seed. Each stage
goes through `scripts/run_stage.py`, which leaves a record beside its stamp
with the hash of every input and output and the exit status, also of a
failed run. `scripts/report_runs.py --release` then judges the release
from those records alone. It wants exactly one fresh run of each SKU at the
release's flow count on every seed, where fresh means that the recorded
run wrote the report, SDF and log that are there now, and that its inputs,
followed back through the records down to the RTL, have not changed. A
seed passes when both runs meet every clock and crossing bound with
nextpnr's exit status 0, no `ERROR` line in the log and no allow-fail
option, and their bitstream, hold, I/O, lock (fenced runs) and shell
checks passed on those very files. The release passes when seed 1 and at
least one other seed pass.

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
(`flow/pin_regs.py`), keeps each link's parser in a box beside its
framing (`flow/parser_regions.py`, `PARSER_REGIONS=0` leaves it out) and
keeps the QSPI port's SCLK-side flip-flops in a box midway between its
pins (`flow/qspi_region.py`).
`PLACER=heap` picks nextpnr's HeAP placer. `scripts/path_stats.py` counts
the failing endpoints of a routed run by unit, from the SDF that nextpnr
writes with `--sdf` and the clock map of `flow/post_route.py`.

Other targets: `make synth|pnr|pack SKU=A|B SEED=n FLOWS=512|560
FENCES=0|1 SDF=1`, `make slot-place`, `make check-locks`, `make
compare-shell`, `make slot-boundary` (every slot port registered on both
sides), `make unit-stats` (cells by unit beside the requirements'
estimates), `make io-check` (external interfaces against the routed I/O
delays and the SDF), `make engine-rate`, `make tb-long`, `make tb-rate`,
`make tb-gate` and `make engine-gate` (netlist runs), `make tb-fourstate`
(Icarus), `make tb-cover` (line coverage), `make model` (Murphi), `make
fullsize` (the release, above) and the out-of-context targets `make
ooc-aes`, `ooc-chacha`, `ooc-link`, `ooc-sram`, `ooc-ctrl`, `ooc-slot`.
All of these are outside CI.

## Status

Each figure names the commit or run that made it. The last RTL change
is 0a57404; every RTL change since 51e975b keeps the design cycle for
cycle the same (the logs of `make tb-top`, `tb-rate`, `tb-long` and
`slot-test` are identical to 51e975b's). Device runs of this round were
made on 6308032, b1676b7 and 1d9da54 (SKU A) and 6308032 and b1676b7 (SKU
B), all with the parser boxes, and each line names its commit.

### Met

| What | Figure | Run |
|---|---|---|
| Sealing end to end through the pins, 512 flows on three links, both SKUs, all three cipher suites, bit-exact on the reference model | `make tb-top`: 66 of 66 suites pass (33 per SKU), none listed as known failures, including a reset of each clock domain alone in mid-traffic, an `io_clk` reset placed at eight points around key preparations and a record job (`reset_io_prep`, with a cut at a prep held in the key unit that fails when a held prep is retried), RXC stops of 1.9, 2.1 and 50 µs, frame errors with go-back, drifting clocks and the review cases that have suites; every record of every suite is checked | 0a57404, logs identical to 51e975b's (7c2f185's RTL); `make tb-long` (the race suites on seeds 2 to 9): 176 of 176 on 0a57404, logs identical |
| Work-conservation check, active in every suite | no engine class able to take a job stays idle over 128 cycles beside an eligible record of its class; longest stretch 89 cycles (`dispatch_epoch` on SKU B); seen to fail with `+break_dispatch_us`; the rate runs reach 99 cycles on 448d181 (101 on 8aeed2b). A parser queue one entry shallower let a due flow wait 134 cycles in SKU A `rate_fairness` (Open 12) | 0a57404 (`make tb-top`), `runs/work_conservation.md` runs 6 to 12 |
| Line rate and flush bound at full load, both SKUs | `make tb-rate`: 31 of 31 runs pass on seed 1. Every cipher and size mix of each SKU, random sizes and limits with content-type changes and key updates, one RXC stopped for 50 µs, fairness and key updates under load keep 98 % or more of the 120.6 MB/s full-frame stream on every link with no late byte and worst waits under 100 µs. SKU B's `rate_chacha_1` now passes with 99.1, 100.5 and 99.3 % and 77.5 µs (was 124.5 µs with 30 late bytes): a saturated class holds its full picks while a due head is due, and a due flow rejoins the back of its order after each record | 0a57404 and 7c2f185 with every figure of the 9849a03 table to the digit (SKU B `rate_chacha_64` worst wait 84.7 µs), and 448d181; `doc/testbench.rst` ("Last run"), `runs/rate_1byte.md` runs 24 to 28 |
| DR-15, RESUME of a running flow, full result queues | `dr15`: the 1-byte span sealed 1.1 µs (A) and 22.8 µs (B) after its frame, against 443.7 µs before; `resume_running` and `result_full` (queues of 16, forced 3,000-cycle stalls) pass on both SKUs | 185a930, 4762326, and in every `make tb-top` since |
| Registered slot boundary (DR-28) | `make slot-boundary`: 0 of 100 slot ports unregistered (64 of 100 on 590db67, which it fails; 20 of 100 on db4da06 to aaea482, where folding the boundary's `rst || rst_last` clear put a LUT behind four valid inputs of each boundary, now a flip-flop of its own); part of the CI's pack stage since 89e1ea2; 0 of 100 again on 08585bb, 126610a, 04c9a46, a53d964, d2e12d1 and 9d35439, and in CI on 7c2f185. The single `job_ready` register of 6308032, kept through b1676b7, put a LUT between `slot_job_credit` and its flip-flop: the check, run after b1676b7's device runs on a tree with the same boundary, gave 5 of 100, and 1d9da54 went back to the credit flip-flops (0 of 100 on 0a57404) | 89e1ea2 and later, `runs/slot_boundary.md`, `runs/pnr_first.md` "Flow context and slot port paths" |
| SKU A placed and routed without regions, block RAMs anchored per unit, SRAM pin registers beside their pads, parsers boxed beside their framings | every clock but core_clk met on seeds 1 to 4 of 1d9da54: core_clk 141.08, 147.28, 135.54 and 146.56 MHz with 8, 4, 13 and 16 failing endpoints (fails, Open 1), io_clk 132.29 to 140.17 MHz, sram_cap_clk 326.37 to 346.74 MHz, receive clocks 180.60 to 229.62 MHz, QSPI_SCLK 169.00 to 178.51 MHz, 457 crossing arcs within their bounds, `make io-check` 34 of 34 and `make hold-check` with no hold failure on any clock (worst 0.317 ns) on each. b1676b7 seeds 1 to 4: 146.76, 141.84, 148.68 (the best figure of the project) and 143.29 MHz with the same checks passing; 482298e: 148.52, 146.69, 137.14 and 139.53 MHz; d2e12d1 without the boxes: 134.17 to 139.41 MHz. 560 flows on 377b2cb seed 1: every clock but core_clk (133.82 MHz) met, 151 EBR, hold met. 1d9da54 seed 2 packed with ecppack (not committed) | `runs/pnr_first.md`, "Next cuts, SKU A, commit 1d9da54", "Flow context and slot port paths", "Parsers in boxes beside their framings" and the sections before them; `placement_A.png` is 1d9da54 seed 2 |
| SKU B placed and routed without regions, block RAMs anchored per unit | d2e12d1 seeds 1 to 3: every clock but core_clk met (core_clk 130.68, 133.60 and 119.85 MHz fail, Open 1; 118.96 MHz on 126610a and 101.38 to 112.31 MHz on 08585bb before), io_clk 146.71 to 159.13 MHz, sram_cap_clk 321.54 to 321.96 MHz, receive clocks 188.29 to 226.91 MHz, QSPI_SCLK 149.97 to 172.83 MHz, `make io-check` 34 of 34, 457 crossing arcs within their bounds and no hold failure on each; seed 4 had not finished routing (Open 3). d2e12d1 seed 2 packed with ecppack (not committed) | `runs/pnr_first.md`, "SKU B on commit d2e12d1, anchored, seeds 1 to 4" and the SKU B sections before it; `placement_B.png` is d2e12d1 seed 2 |
| External interfaces against routed delays | `make io-check`: 34 of 34 checks pass on every routed run since 4c4123a: RGMII receive 0.580 ns setup and hold through a centred DELAYG, RGMII transmit, SRAM with the DQ register to `rd_hold` at 1.511 of 4.000 ns (−0.274 ns before the pin registers), `rd_hold` to io_clk and io_clk to the DQ cells, and the QSPI outputs (data and enable after SCLK's falling edge, against the master's 2.0 ns set-up). Those runs did not check the QSPI inputs. Since b3cd39c the check also reads the SDF for them: the IO hold at the rising edge and the CS_N set-up to the first and hold after the last rising edge pass (CS_N set-up margin 4.229 ns), and the IO set-up misses (Open 16), so 37 of 38 checks pass | 4c4123a with the pin registers, seeds 1 and 2; SKU A b3cd39c seeds 1 and 2 for the QSPI inputs; `runs/pnr_first.md`, `runs/io_timing.md` |
| Units out of context | link unit 215.61 and 223.51 MHz on core_clk (seeds 1 and 2, 693c9f6); AES-GCM engine slot 222.57 and 222.52 MHz (693c9f6); AES-GCM engine 216.36 to 229.25 MHz alone in all five fences, with slots 0 to 2 made larger for a trial that was not kept (DR-42); ChaCha20-Poly1305 core 233.37 MHz (seed 1, aaea482, ring copies in registers); AES-GCM core 243.66 and 247.04 MHz; AES-GCM slot 224.22 MHz (seed 1); the SRAM unit's misses are in Open 5 | `runs/ooc_link.md`, `runs/ooc_aes_gcm.md` run 31, `runs/rate_1byte.md` run 17, `make ooc-chacha` on aaea482 |
| Shell netlist the same in both SKUs | one shell netlist, synthesized once with the engines as black boxes | b4b1748 and later |
| Line coverage | 98.1 % of RTL lines (4,024 of 4,102) over `make tb-top` (66 of 66 suites) against the 90 % target | `make tb-cover` on 1d9da54 (3,988 of 4,066 on 7c2f185) |
| Four-state run | no unknown control output at the pins after reset and no error from either SRAM model, either SKU; the model's own check passes 9 of 9 cases (known pins and planted unknowns) | `make tb-fourstate` on bb75984, `runs/fourstate_sram.md` |
| Netlist smoke test | `make tb-gate`: smoke passes on the synthesized, linked netlist of both SKUs, 74 (A) and 67 (B) records bit-exact; `make engine-gate` passes 10 of 10 (ChaCha20-Poly1305) and 13 of 13 (AES-GCM) on the core netlists, all synthesized with the folded set/resets and small adders in LUTs | tb-gate on b1676b7 and 1d9da54, engine-gate on 7c2f185 (the cores have not changed since) |
| Hold | `make hold-check`: no hold failure on any clock of any routed run, from the SDF's minimum delays with ideal clocks (worst 0.317 ns on SKU A, 0.263 ns on SKU B, core_clk); the check fails on an SDF with one hold time raised to 3 ns | SKU A 6308032, b1676b7 and 1d9da54; d2e12d1 and 377b2cb, both SKUs; `runs/pnr_first.md` |
| Reference model | 14 known-answer tests from RFC 8439, RFC 8448 and the GCM paper pass; the flipped run fails all 14 | `make ref-test` |
| Cipher core rates | AES-256 30.00 cycles per 1-byte record (limit 35.0) and 15.12 per block (limit 20.8); ChaCha20-Poly1305 20.80 (23.3) and 13.08 (13.8) | `make engine-rate` on 78bbf51, the same on aaea482 and 7c2f185 |
| SRAM bandwidth | 113.3 to 113.7 M double-word accesses/s with every port busy (90 M needed), with the read hold register | `make sram-test` on f73b3a7, the same on 1e4d958 with the reset fix |
| Link protocol and flow pipeline models | Murphi: `one_flow` 8.6 M states, `two_flows` 27.5 M; `pipeline` with the lanes, refusals, claims and the dispatch's patience of 78bbf51 54.9 M (safety) and `pipeline_drain` 6.7 M (liveness); `slot_reset` 5.0 M and `slot_reset_hold` 0.4 M (liveness), a new flow's key preparation through an io_clk reset of the slots; no error; all 18 broken rules caught | `make model` and `make model-mutants` on d2e12d1 with the slot reset, `runs/model_flow_pipeline.md`, "Slot reset and the retried key preparation" |
| Pins | 173 ports, each with a site and an I/O standard from the Trellis database | `make pins-check` |
| CI | `.ci/run` from a fresh worktree with an empty HOME: all ten stages pass in 462 s, the pack stage with `make slot-boundary`, on a machine that ran eight place-and-route jobs at the same time, against the 20-minute aim (368 s on 482298e, 393 s on 7c2f185). `make gate-test` has since joined the list. `make ci` with it, from the release gate's worktree (not a fresh one) beside four place-and-route jobs: 13 of 13 stages pass in 905 s, `tb-top-ci` 66 of 66 suites in 663 s with `TB_JOBS=2`, `gate-test` 22 of 22 cases in 24 s | f7d61eb; bfb4f7c for the run with `gate-test` |

### Open

Each of these is a known issue, with its reason.

1. **core_clk is not met on the device.** Three different attempts have
   left it unmet: without regions (99.96 to 120.92 MHz over eight runs
   from 1dc1254 to f73b3a7), the fenced flow with the shell locked (never
   finished routing, item 2), and each unit's block RAMs anchored
   (`runs/pnr_first.md`). Since then each round of the anchored flow has
   been read for its worst paths and those cut at their cause. The best
   SKU A figure went from 125.75 MHz (aaea482) to 137.08 MHz (04c9a46) and
   139.41 MHz on d2e12d1 (seed 4; seeds 1 to 4 give 134.17, 134.03, 130.96
   and 139.41 MHz with 73 to 122 failing endpoints), where a dispatch's
   link is decoded a stage early and the ring's ready and the ChaCha20-
   Poly1305 ports have reset copies of their own. SKU B went from 118.96
   MHz (126610a) to 130.68, 133.60 and 119.85 MHz on seeds 1 to 3 of
   d2e12d1 (seed 4 still had about 3,000 arcs to route after 13,200 s of router1 when this was written). 377b2cb cut the next three paths, but its
   seeds gave 124.60 to 136.44 MHz, and the seed moves core_clk by up to
   15 MHz on one netlist, more than any single change. Keeping each parser
   in a box beside its framing (DR-44, `PARSER_REGIONS=1`, now the
   default) removed the parser's room flag, which had crossed the device
   on every seed, and took 482298e to 137.14 to 148.52 MHz. This round cut
   the flow context's and slot ports' paths that followed, each change
   cycle for cycle the same as before: b1676b7 reached 141.84 to 148.68
   MHz and 1d9da54 135.54 to 147.28 MHz with only 4 to 16 failing
   endpoints (`runs/pnr_first.md`, "Flow context and slot port paths" and
   "Next cuts"). What is left is a handful of unrelated paths per seed,
   each from −0.3 to −1.0 ns: stage 4's boundary compare into `full5` on
   three seeds of 1d9da54 (cut in 0a57404, not yet placed), `eg_free`
   across the device into the scheduler's `link_ok`, stage 3's cut into
   the egress copy, the head's flow into `in_pipe`, the SRAM arbiter's
   `prefer_write` and the key unit's claim loop. A first try at `link_ok`
   (eight copies in 6308032) moved the long wire in front of the copies,
   and its seeds fell to 119.90 to 136.69 MHz; it was undone in 2d1512f. No run has been made
   without `--timing-allow-fail`.

   A lower engine clock does not help, because the shell is shared: SKU B's
   two ChaCha20-Poly1305 engines need 13.08 cycles per Poly1305 block
   against 13.8 available at 156.25 MHz for full records on three links,
   so core_clk may not fall below 148 MHz, and 1-byte records (20.80
   cycles against 23.3) and SKU B's AES-256-GCM ones (30.00 against 35.0)
   set 140 and 134 MHz (specification, "Rates and sizes"). SKU A alone
   would allow about 80 MHz on its engines, but the parser takes one byte
   a cycle and needs about 122 MHz of core_clk for the link's stream and
   header bytes. Out of context the engines come near 208 MHz (the
   AES-GCM slot 222.57 MHz unfenced, the ChaCha20-Poly1305 core 215.94 to
   227.12 MHz in the slot 3 fence and its whole slot 204.21 and 184.84 MHz
   in slots 3 and 4 on d2e12d1, `runs/ooc_chacha.md` run 47 and "Engine
   netlist in its fences"), and the
   shell misses by more on the device, so a shell clock below the engine
   clock, with crossings at every slot port, is the remaining route. It
   has not been designed or reviewed.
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
   left as they are; the fenced flow waits for a smaller netlist. A
   ChaCha20-Poly1305 slot with 733 fewer flip-flops (SKU B tile demand
   80.6 %) was built and passed its unit tests, but cost SKU B
   `rate_chacha_full` (97.9 %) and was not kept (`runs/ooc_chacha.md`,
   "Key copies and the output register out of the engine slot"). The rule
   that built `chacha_pnr.json` for the fence placements could synthesize
   an AES-GCM slot under that name (DR-43); it now names its targets and
   the fence rule checks the netlist's class. The fence run of
   `runs/ooc_chacha.md` run 45 placed the right netlist; the locked SKU B
   runs were not checked again.
3. **SKU B routes slowly.** SKU B places again since aaea482, on all
   four seeds, for the first time since the smaller netlist of 1794759.
   Its legaliser had stalled for hours on every netlist since 30560d4.
   Probes on the netlist of b2fdb11 showed that it finishes only where
   both nextpnr's logic cells and the tiles that the flip-flops need are
   at or below about 82.5 % of the device (`runs/area_b.md`, "Logic cells,
   carry ends and control sets"). aaea482 gets there with 68,581 logic
   cells (82.0 %, from 72,240), 67,489 flip-flops and a tile demand of
   82.4 % (from 82.7 %, with 178 clock and set/reset groups instead of
   454): unread carry ends let go, small adders in LUTs, set/resets from
   logic folded into the data, and the ChaCha20-Poly1305 ring copies in
   registers. Router1 still takes about three hours: on 08585bb seeds 1,
   3 and 4 routed in 10,362 to 11,420 s and seed 2 had about 5,000 of some
   338,000 arcs left after 11,400 s (`runs/pnr_first.md`, "SKU B on commit
   08585bb, anchored, seeds 1 to 4"), against 2,100 to 2,500 s for SKU A
   on 04c9a46. The netlist of 04c9a46 needs 82.6 % of the tiles for its
   flip-flops (195 clock and set/reset groups), at the legaliser's limit;
   SKU B of 126610a, with the same demand, placed on seeds 1 and 2, and
   d2e12d1 (82.7 %) on all four, routing in 7,972 to 11,010 s on seeds 1
   to 3 (seed 4 unfinished after 13,200 s). At 560 flows SKU B needs
   83.5 % (448d181) and placed on seed 1, but had about 22,000 arcs left
   after 11,000 s of router1. With the parser boxes SKU B legalised on all
   four seeds tried (6308032, 82.8 %), and seeds 1 and 4 of 6308032 routed
   in 15,017 and 14,680 s: core_clk 113.17 and 106.96 MHz, every other
   clock, io-check, crossings and hold met, no parser endpoint failing.
   Both are led by slot 2's unit queue, one of whose distributed RAMs the
   legaliser put 50 to 58 rows above its slot (−2.44 and −2.95 ns), and by
   the `link_ok` copies of 6308032. Nothing binds a slot's distributed
   RAMs to its slot in the unfenced flow; that is the next step for SKU B.
   SKU B on b1676b7 (seeds 1 and 2) had about 37,000 arcs left after
   10,300 s of router1 at the landing (`runs/pnr_first.md`, "SKU B with
   the parser boxes").
4. **Rate runs on other seeds.** `make tb-rate` runs seed 1, where all 31
   runs pass. SKU B's `rate_chacha_full` misses the bar of 98 % on seeds 2,
   4 and 8 of b3cd39c (seeds 1 to 8 were run). The worst figure is 97.4 %
   on link 0 of seed 2, and seeds 4 and 8 give 97.8 % on link 1 and just
   under 98.0 % on link 0. In this suite the processor's direction is full
   and every span is cut as soon as it is staged, so the records average
   about 570 bytes and the egress has only about 3.5 % more stream than its
   line rate. A run whose measured window starts with the egress rings
   empty then sends many short and empty frames for the first few hundred
   microseconds, while the ChaCha20-Poly1305 engines wait for ingress. The
   short cut below `CUT_LOW` (DR-41) splits about a quarter of the records
   and adds to the miss. Three attempts each failed two or three of seeds 1
   to 4 and were not kept: the frame length decided at the end of the frame
   before, no empty frame for a new ack while a chunk is sealed, and a
   `CUT_LOW` of 1,536 bytes (`runs/rate_chacha_full.md`). SKU A's
   `rate_random` falls to 98.0 % on seed 2 of 8aeed2b, below the bar by
   under 0.05 points, and three narrower cuts each failed another run
   (`runs/rate_1byte.md` runs 27 and 28).
5. **Units below 208 MHz out of context.** The flow context reaches
   166.89 and 170.01 MHz on seeds 1 and 2 with the scheduler's due pick,
   turn count and parked picks registered a cycle ahead (3c14318,
   `runs/ooc_ctrl.md` run 33; 151.54 and 145.35 MHz on the same commands
   before). Its worst paths are now the register file read into the
   install copy and stage 4's span grant, with 232 to 566 failing
   endpoints at 4.8 ns, and the seed moves it by up to 20 MHz on one
   netlist. On seed 1 it reached 176.30 MHz on b1676b7, led by stage 4's
   boundary compare, and 168.89 MHz on 0a57404, where that compare is 13
   bits and the source grant into `load_select` (seven LUT levels) leads
   again (`runs/ooc_ctrl.md` runs 35 and 36). The engines do
   not close in their fences: the ChaCha20-Poly1305 slot reaches 204.21
   and 184.84 MHz in slots 3 and 4 on d2e12d1 (180.05 and 184.88 MHz on
   the RTL of its run 45), the AES-GCM netlist does not legalise in slot
   0, and the ChaCha20-Poly1305 core alone misses on seed 2 of d2e12d1
   (201.13 MHz unfenced) while it passes in the slot 3 fence on seeds 1
   to 4 (215.94 to 227.12 MHz, `runs/ooc_chacha.md` run 47). The SRAM unit with the reset fix reached 213.40, 211.01,
   222.12 and 204.96 MHz on core_clk on seeds 1 to 4 with the stock
   synthesis, and 185.08 MHz (seed 1) with the folded set/resets of
   aaea482, where the arbiter's run count and its clears became seven LUT
   levels from `used_grant` to `run_full`; io_clk and the capture clock
   pass on that run (178.57 and 168.92 MHz). The 560-flow build takes 62
   EBR in the flow context against a budget of 40 (151 in SKU A); it was
   placed and routed on SKU A seed 1 of 08585bb (core_clk 132.22 MHz) and
   of 377b2cb (133.82 MHz), every other clock met on both
   (`runs/pnr_first.md`), and SKU B at 560 flows (448d181 seed 1, 155
   EBR) placed but had not finished routing after 11,000 s.
6. **Budgets:** about 51,000 LUTs in the requirements against 63,331
   LUT equivalents in SKU B and 59,223 in SKU A on d2e12d1 (63,604 and
   59,500 on 126610a); the flow context is 16,771 against its 14,500, the
   ChaCha20-Poly1305 slot 7,923 and the AES-GCM slot 5,869 against 4,800,
   and SKU B takes 132 EBR against about 130 (155 at 560 flows, SKU A 151)
   (`make unit-stats`). Folding the set/resets from logic into the data
   added about 1,700 LUT4 to SKU B, which the carry cells it saves in
   nextpnr's count do not show: nextpnr's logic cells fell from 72,240 to
   68,581.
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
8. **Verification limits:** `make tb-top`, `tb-rate`, `tb-long` and
   `slot-test` ran on the last RTL (0a57404), with logs identical to
   51e975b's; `tb-cover` and `tb-gate` (smoke on both SKUs' netlists) ran
   on 1d9da54, and 0a57404 changes only three compares of stage 4;
   `tb-fourstate` ran on bb75984; `engine-gate` ran on 7c2f185, and the
   cipher cores have not changed since. The flow-pipeline Murphi model follows
   one install through one io_clk reset of the slots. There the first
   prep result always reaches the pipeline before the retried prep, so the
   retry's tag and the tag check fail when flipped only in
   `slot_reset_hold`, which holds the result queues as `reset_io_prep`
   forces them. The model has one engine class, no holding queue, no
   egress room and no due order (so the two due orders and the rotation
   of 4c4123a are not in it), and its full budgets are checked for safety
   alone, liveness only with two spans and two dispatches
   (`model/README.rst`). The work-conservation bound of 128 cycles is
   worked out as 104 cycles for full records and 91 for due heads in the
   specification, which is an estimate rather than a proof, and a parser
   queue one entry shallower once made a due flow wait 134 cycles (item
   12). `make hold-check` takes the clocks as ideal, as nextpnr's SDF does.
   `result_full` reaches full queues only through a testbench-forced
   stall.
9. **Assumed figures:** the processor's reaction time, the RGMII and QSPI
   timing of the processor (for QSPI the limits that the interface asks of
   the master), the data sheet's centred-input setup and hold (0.52 ns),
   the SRAM part's timing, board delays, the clock insertion of RXC and
   SCLK, and the LSR set-up that stands in for the recovery time of CS_N's
   asynchronous reset are assumed and marked (A) in the specification's
   "I/O timing".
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
    16-entry result queues absorb. The derived pipeline model runs now
    fail when a constant they set is not found. On the device, link 2's egress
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
    parser's first fetch stage is a cell apart from `fetched` since
    a53d964, and its room count still leads two SKU A seeds there.
    A slot boundary's `job_ready` could take a job in the first cycle of an
    `xrst_core` reset, and under an `io_clk` reset alone a prep job taken
    then left the key unit waiting for good; it is now held off by a
    flip-flop that `xrst_core` sets at once (`make slot-test`, scenario
    `reset_take`, fails on the old boundary; `runs/resets.md`, "Link and
    slot ports in the first reset cycle"). A prep job already inside a
    slot was lost in any `io_clk` reset, and INSTALL then stayed busy for
    good; since 93d8eef the key unit asks again once the slots leave
    reset, the retried prep carries the flow's next tag so a first result
    still queued is dropped, and the arrival queues, which a cut job left
    one entry off, are emptied at that point. The new suite
    `reset_io_prep` places resets around preps and fails on the
    old RTL on both SKUs (`runs/resets.md`, "Key preparations cut in a
    slot"). For it the work-conservation check now pauses after a core or
    io reset for 2 × FLOWS cycles plus 2 × FLOWS for each link the reset
    took down, because the release walks of three links then run back to
    back (`tb-long` failed 3 of 176 with the old pause); this loosens that
    check after resets only. The asynchronous sets of the SRAM unit's
    core-side reset and of each boundary's `job_hold` are not timed by
    nextpnr, and because `xrst_core` asserts at an oscillator edge, the
    ready they close can reach the key unit's flip-flops and the port's
    own on different sides of a `core_clk` edge, so the two may disagree on
    whether a transfer happened; that window is not bounded. Asserting the
    pool reset in step with `core_clk` (its register a cycle ahead) failed
    `make sram-test` on all three seeds, because the crossings' two sides
    then entered reset cycles apart, and was reverted (`runs/resets.md`,
    "The pool reset asserted in step with core_clk: tried, not kept").
13. **Found in the last round and left alone:** SKU B's ChaCha20-Poly1305
    rate runs are sensitive to event timing. One more cycle on each
    link's events (9d35439) made `rate_chacha_64` seal 272 bytes late with
    a wait of 159.1 µs and `rate_chacha_full` fall to 97.7 %, while the
    same slices with the grant also registered passed all 31 runs, and a
    ChaCha20-Poly1305 slot that takes each job as it arrives (20.00
    cycles per 1-byte record instead of 20.80) dropped `rate_chacha_full`
    to 97.9 %. A parser queue one entry shallower let a due flow wait 134
    cycles in SKU A `rate_fairness` (`runs/work_conservation.md` run 12).
    The causes inside the scheduler were not traced. On the device each
    link parser sat 30 to 100 columns from its framing on every seed
    without its box, and what pulls it there was not found (the boxes of
    DR-44 hold it now).
14. **Found in this round and left alone:** the timing cuts of 6308032 to
    0a57404 each add an assertion that the new register or copy equals
    what it stands for (the key unit's one-hot job valid, the registered
    result pick, the late result flag of stage 4, the slot's registered
    head length, the framing's gap, stage 4's short compares); each was
    seen to fail once on a planted bug (the last only in `window_hang`,
    the one suite that stages more than 8 KB for a flow). `reset_io_prep`
    now forces the result pick as well as the valid bits, because the pick
    is a register of its own. The SKU B runs of this round ran on 6308032
    and b1676b7, which carry the `link_ok` copies and the boundary LUTs of
    those commits. `eg_free` into `link_ok` still crosses the device in
    one cycle, and a register on it would delay the scheduler's view of
    the egress room, which the eight-cycle rule of stage 3 does not allow
    without a new proof.
15. **A race seen once and without a suite.** When two links restart
    together and we leave restart within a microsecond, the install of
    the key in force for a flow of the second link answered PENDING,
    because that link's release walk waits behind the first link's
    (`restart_window` on seed 2 before it restarted the links one after
    the other).
16. **Release gate not yet run end to end.** The gate of `make fullsize`
    and `scripts/report_runs.py --release` has been checked only by `make
    gate-test`, which uses stand-ins for nextpnr and ecppack, and by a dry
    run of the recipe (`make -n fullsize`). Every run in `runs/` was made
    before the stage records, so none of them can be judged by the gate
    and a release needs all of its runs again. The records tie a report to
    the content of its inputs down to the RTL, but not to the versions of
    Yosys, nextpnr or the Trellis database. Until this round `make
    compare-shell` and SKU A's shell lock read `seedN` folders that the
    runs had stopped writing when the parser boxes became the default, so
    the fenced flow with the default settings could not have locked SKU A's
    shell; they now use the run's own folder, which has not been run
    either. The QSPI input checks need the SDF, so `make io-check` fails
    on a run made without `SDF=1`. nextpnr does not time CS_N into the
    asynchronous resets of the QSPI port, so the placer does not weigh
    those routes, and only `make io-check` bounds them.
17. **QSPI input set-up is not met.** The interface allows the master 4.0
    ns from its falling SCLK edge to valid IO, and on SKU A b3cd39c `make
    io-check` misses the set-up at our rising-edge flip-flops by 0.666 ns
    (seed 1) and 0.586 ns (seed 2). QSPI_IO[0] and [1] enter at column
    116, and the port's fabric flip-flops sit at columns 22 to 31 beside
    QSPI_IO[2] and [3], so the slowest input takes 7.159 ns through one LUT
    to `shift` (specification, "I/O timing"). With this placement a master
    would need to be valid within 3.334 ns. Registering the four inputs in
    their pins' IOLOGIC, as the outputs already are, and decoding them a
    clock later would remove the long routes, and keeping the port's
    flip-flops in a box midway between the pins would shorten them. Both
    are RTL or constraint work that has not been done. SKU B has not been
    checked for the QSPI inputs.
