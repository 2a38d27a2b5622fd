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

Each figure names the commit or run that made it. The last RTL change is
0691f86, the due order by segment and the arrival stamps of DR-57: a
link's due order keeps an entry for each segment of staged bytes, so a
saturated engine class seals every link's segments in arrival order, and
each span is stamped when the frame holding its last byte is committed,
which the due times and the late counters count from. It changes the
cycles of every rate run, so testbench figures from before 0691f86
describe an earlier design. Since b3cd39c the RTL also has the link and
flow mends of DR-45 to DR-56. Device runs of 0691f86 are SKU A
seeds 1 to 4 and SKU B seeds 3 and 4 (every clock but core_clk met on
all six). SKU B seeds 1 and 2 of 0691f86 had about 3,000 arcs left after
20,000 s of router1 when the session ended.

### Met

| What | Figure | Run |
|---|---|---|
| Sealing end to end through the pins, 512 flows on three links, both SKUs, all three cipher suites, bit-exact on the reference model | `make tb-top`: 84 of 84 suites pass (42 per SKU), none listed as known failures. Besides traffic of every kind, the suites reset each clock domain alone in mid-traffic, place `io_clk` resets around key preparations and repeat them under full load (`io_reset_repeat`), restart links with events in flight (`restart_events`) and with peer epochs above 15 (`peer_epoch`), check the fields of the frames around a restart entry (`restart_fields`), the window after a restart (`restart_window`), go-back under a fresh ack (`goback_ack`), per-flow registers after a core reset (`core_reset_rows`), SRAM parity from random power-up contents (`sram_parity`), RXC stops, frame errors and drifting clocks; every record of every suite is checked | f6ec658 (RTL of 0691f86); the longest idle stretch moved from 89 to 108 cycles (row below); `make tb-long` (the race suites on seeds 2 to 9): 176 of 176 on f6ec658 |
| Work-conservation check, active in every suite | no engine class able to take a job stays idle over 128 cycles beside an eligible record of its class; longest stretch 108 cycles in `make tb-top` (`dispatch_epoch` on SKU B, 89 on ce7e6c4) and 89 in `make tb-rate` (`rate_fairness` on SKU B); seen to fail with `+break_dispatch_us` | e78ef45 (RTL of 0691f86), `runs/work_conservation.md` |
| Line rate and flush bound at full load, both SKUs, seed 1 | `make tb-rate`: 32 of 32 runs pass. Every cipher and size mix of each SKU, random sizes and limits with content-type changes and key updates, one RXC stopped for 50 µs, fairness and key updates under load, and 1-byte spans spread over 64 ChaCha20-Poly1305 flows a link (`rate_chacha_1_spread`, DR-57) keep 98 % or more of the 120.6 MB/s full-frame stream on every link (lowest 98.4 %, SKU B `rate_chacha_full`) with no late byte and a worst wait of 74.1 µs (SKU B `rate_chacha_1`). `rate_chacha_1_spread` passes seeds 1 to 144 at 560 flows with worst waits of 64.7 to 80.2 µs (seeds 20 and 63 failed on ddadd92, 102.6 µs). Other seeds of the other runs are Open 4 | e78ef45 (RTL of 0691f86); `doc/testbench.rst`, "Last run"; `runs/rate_chacha_1_spread.md` |
| DR-15, RESUME of a running flow, full result queues | `dr15`: the 1-byte span sealed 1.2 µs (A) and 1.3 µs (B) after its frame (22.8 µs on SKU B before 0691f86), against 443.7 µs before DR-15, and FLOW_LATE counts every byte sealed more than 100 µs after its frame; `resume_running` and `result_full` (queues of 16, forced 3,000-cycle stalls) pass on both SKUs | 185a930, 4762326, and in every `make tb-top` since |
| Registered slot boundary (DR-28) | `make slot-boundary`: 0 of 107 slot ports unregistered; the check fails on 590db67 (64 of 100) and on the single `job_ready` register of 6308032 (5 of 100) | decd586 and ddadd92, in CI since 89e1ea2; `runs/slot_boundary.md` |
| SKU A placed and routed without regions, block RAMs anchored per unit, SRAM pin registers beside their pads, parsers and the QSPI port boxed | 0691f86 seeds 1 to 4: every clock but core_clk met (core_clk 142.53, 128.67, 142.33 and 141.98 MHz with 36 to 101 failing endpoints, Open 1; ddadd92 seed 2 met every clock at 159.97 MHz), io_clk 131.35 to 139.45 MHz, sram_cap_clk 328.73 to 330.91 MHz, receive clocks 179.12 to 220.41 MHz, QSPI_SCLK 181.65 to 203.96 MHz, 481 crossing arcs within their bounds, `make io-check` 38 of 38 and `make hold-check` with no failure (worst 0.317 ns) on all four; the bitstream of seed 1 packs; router1 2,363 to 2,665 s | `runs/pnr_first.md`, "SKU A on commit 0691f86"; `placement_A.png` is 0691f86 seed 1 |
| SKU B placed and routed without regions, block RAMs anchored, slot ports boxed | 0691f86 seeds 3 and 4: every clock but core_clk met (core_clk 128.12 and 120.66 MHz with 476 and 455 failing endpoints, worst −1.405 and −1.888 ns, Open 1; ddadd92 gave 119.40 to 132.82 MHz on seeds 1 to 7), io_clk 147.62 and 138.26 MHz, sram_cap_clk 321.54 and 321.96 MHz, receive clocks 182.18 to 210.93 MHz, QSPI_SCLK 199.72 and 185.19 MHz, 481 crossing arcs within their bounds, `make io-check` 38 of 38 and `make hold-check` with no failure on both; router1 13,577 and 17,802 s beside three other SKU B runs; seeds 1 and 2 unfinished | `runs/pnr_first.md`, "SKU B on commit 0691f86"; `placement_B.png` is 0691f86 seed 3 |
| External interfaces against routed delays | `make io-check`: 38 of 38 checks pass on SKU A 0691f86, ddadd92 and decd586 (four seeds each), SKU B ddadd92 seeds 1 to 7 and SKU B b3cd39c seed 1. They cover RGMII receive (0.580 ns set-up and hold through a centred DELAYG) and transmit, the SRAM with the DQ register to `rd_hold` and `rd_hold` to io_clk, and the QSPI outputs after SCLK's falling edge and inputs at its rising edge, read from the SDF. With the port's flip-flops boxed midway between its pins the QSPI input set-up keeps 2.069 to 2.657 ns (−0.666 and −0.586 ns on SKU A b3cd39c without the box) and CS_N set-up 6.570 to 7.180 ns | `runs/io_timing.md`, "QSPI inputs with the port boxed"; specification, "I/O timing" |
| Units out of context | link unit 209.60 and 209.86 MHz on core_clk on seeds 1 and 3 with the link mends (seed 2 misses, Open 5); AES-GCM engine slot 222.57 and 222.52 MHz (693c9f6); AES-GCM engine 216.36 to 229.25 MHz alone in all five fences, with slots 0 to 2 made larger for a trial that was not kept (DR-42); ChaCha20-Poly1305 core 233.37 MHz (seed 1, aaea482); AES-GCM core 243.66 and 247.04 MHz | `runs/ooc_link.md` run 64, `runs/ooc_aes_gcm.md` run 31, `runs/rate_1byte.md` run 17, `make ooc-chacha` on aaea482 |
| Shell netlist the same in both SKUs | one shell netlist, synthesized once with the engines as black boxes | b4b1748 and later |
| Line coverage | 98.2 % of RTL lines (4,187 of 4,263) over `make tb-top` (84 of 84 suites) against the 90 % target | `make tb-cover` on 6058272 (RTL of 0691f86) |
| Four-state run | no unknown control output at the pins after reset and no error from either SRAM model, either SKU, with the receive clocks running and the processor played on link 0; the model's own check passes 9 of 9 cases (known pins and planted unknowns) | `make tb-fourstate` on f6ec658 (RTL of 0691f86), `runs/fourstate_sram.md` |
| Netlist smoke test | `make tb-gate`: smoke passes on the synthesized, linked netlist of both SKUs, 74 (A) and 67 (B) records bit-exact; `make engine-gate` passes 10 of 10 (ChaCha20-Poly1305) and 13 of 13 (AES-GCM) on the core netlists | tb-gate on f6ec658 (RTL of 0691f86), engine-gate on 7c2f185 (the cores have not changed since) |
| Hold | `make hold-check`: no hold failure on any clock of any routed run, from the SDF's minimum delays with ideal clocks (worst 0.317 ns on core_clk, sram_cap_clk 0.563 ns); the check fails on an SDF with one hold time raised to 3 ns | SKU A 0691f86, ddadd92 and decd586, four seeds each, SKU B ddadd92 seeds 1 to 7 and b3cd39c seed 1; `runs/pnr_first.md` |
| Reference model | 14 known-answer tests from RFC 8439, RFC 8448 and the GCM paper pass; the flipped run fails all 14 | `make ref-test` |
| Cipher core rates | AES-256 30.00 cycles per 1-byte record (limit 35.0) and 15.12 per block (limit 20.8); ChaCha20-Poly1305 20.80 (23.3) and 13.08 (13.8) | `make engine-rate` on 78bbf51, the same on aaea482 and 7c2f185; the cores have not changed since |
| Engine slots and SRAM unit | `make slot-test` 46 of 46; `make sram-test` 11 of 11, with 113.3 to 113.7 M double-word accesses/s with every port busy (90 M needed) since f73b3a7; `make tb-self` 29 of 29 | ce7e6c4 (RTL of ddadd92) |
| Link protocol and flow pipeline models | Murphi, `make model` with its limit of five minutes per check, on four threads: `one_flow` 8.6 M states (146 s), `two_flows` 27.5 M (99 s), `pipeline` 77.2 M (safety, 231 s) and `pipeline_drain` 9.3 M (liveness, 194 s) with the epochs of link events, `slot_reset` 5.1 M (100 s) and `slot_reset_hold` 0.4 M (8 s, liveness); no error. `make model-mutants`: all 19 rule switches caught within the same limit | `make model` and `make model-mutants` on ace33c9 (the models have not changed since f8fff6a), `model/README.rst` |
| Pins | 173 ports, each with a site and an I/O standard from the Trellis database | `make pins-check` |
| CI | `.ci/run` from a fresh worktree with an empty HOME: 13 of 13 stages pass in 349 s against the 20-minute aim, `tb-top-ci` 84 of 84 suites in 217 s, beside eight place-and-route jobs | 6058272 |

### Open

Each of these is a known issue, with its reason.

1. **core_clk is not met on the device.** Without regions the design
   reached 99.96 to 120.92 MHz, the fenced flow never finished (item 2),
   and since then each round of the anchored flow has been read for its
   worst paths and those cut at their cause (`runs/pnr_first.md`). With
   the parser boxes (DR-44) SKU A came to 137 to 152 MHz: the best figure
   of the project is 152.25 MHz (2dc0f6b seed 3), b3cd39c gave 149.95 and
   147.36 MHz with 5 and 6 failing endpoints, and decd586, with the link
   and flow mends, 139.31 to 143.93 MHz with 61 to 87. On decd586 a path
   that had not failed before leads on every seed: the flow context's
   reset copy into the data of the scheduler's write registers (−0.55 to
   −0.78 ns), although the scheduler did not change, then stage 3's cut
   into the egress copy. ddadd92 gave 143.45, 159.97, 142.21 and 141.48
   MHz, and its seed 2 met every clock, the first SKU A run to do so. The
   final RTL, 0691f86, gives 142.53, 128.67, 142.33 and 141.98 MHz: the
   parser's new stamp queue leads three seeds (the framing's `commit`
   compared in the cycle that sets the queue's tail and write enables,
   −0.616 to −1.372 ns) and costs seed 2 its pass. Registering that
   compare is the next cut (a trial is in `runs/pnr_first.md`). The
   release needs the committed seed and one of three others. SKU B is further off: 0691f86 gives 128.12 and 120.66 MHz on
   seeds 3 and 4, and ddadd92 gave 119.40 to 132.82 MHz on
   seeds 1 to 7 (best 133.60 MHz on d2e12d1), on seeds 6 and 7 led by the SRAM unit's
   request queue, whose registered ready drives the write enables of its
   distributed RAM and the request valid of the five edges (−1.500 ns),
   then slot 2's unit queue and the key unit's job queue into slot 4. The seed moves
   core_clk by up to 15 MHz on one netlist, more than most single changes.
   Seed 2 of ddadd92 is also the first run made without
   `--timing-allow-fail`: it gave the same figures and exited 0.

   A lower engine clock does not help, because the shell is shared: SKU
   B's two ChaCha20-Poly1305 engines need 13.08 cycles per Poly1305 block
   against 13.8 available at 156.25 MHz for full records on three links,
   so core_clk may not fall below 148 MHz, and 1-byte records (20.80
   cycles against 23.3) and SKU B's AES-256-GCM ones (30.00 against 35.0)
   set 140 and 134 MHz (specification, "Rates and sizes"). SKU A alone
   would allow about 80 MHz on its engines, but the parser takes one byte
   a cycle and needs about 122 MHz of core_clk for the link's stream and
   header bytes. Out of context the engines come near 208 MHz and the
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
3. **SKU B routes slowly.** SKU B legalises only where nextpnr's logic
   cells and the tiles that its flip-flops need stay at or below about
   82.5 % of the device (`runs/area_b.md`), and router1 takes three to six
   hours: 7,972 to 11,010 s on d2e12d1, 15,017 and 14,680 s on 6308032,
   20,808 s on b3cd39c seed 1 with the slot ports boxed, and 10,241 to
   16,517 s on ddadd92 seeds 1 to 7, run side by side with no SKU A or
   testbench runs beside them. At
   560 flows SKU B (448d181, 83.5 %) placed on seed 1 but had about 22,000
   arcs left after 11,000 s. router2 (`--threads 4`) overused more wires
   with each of its first 13 iterations on ddadd92 and was stopped.
   Nothing binds a slot's distributed RAMs to its slot in the unfenced
   flow, and boxing them as well (`SLOT_BOX=rams`) kept the legaliser in
   its strict pass for over 50 minutes.
4. **Rate runs on other seeds.** `make tb-rate` runs seed 1, where all 31
   runs pass. SKU B's `rate_chacha_full` misses the bar of 98 % on seeds
   2, 4 and 8 of decd586 (the RTL of the final commit but for the
   FLOW_STATUS answer, which this suite does not read across a restart).
   The worst figure is 97.3 % on link 1 of seed 2, and 97.4 % on link 2 of
   the same run. 97.0 % has been reported on link 2 with the receive
   clocks at other offsets than the testbench's fixed ones; we did not
   reproduce it. The traces of b3cd39c (`runs/rate_chacha_full.md`) put
   the cause in the start-up of the egress ring: the processor's direction
   is full, every span is cut as soon as it is staged, so records average
   about 570 bytes and the egress has only about 3.5 % more stream than
   its line rate. A run whose window opens with the rings empty sends
   short and empty frames for its first few hundred microseconds, and
   where the window's edges cut the frames moves the figure by about a
   point. The ChaCha20-Poly1305 engines wait for ingress in those gaps, so
   the class is not the limit. The short cut below `CUT_LOW` (DR-41)
   splits about a quarter of the records and adds to the miss. DR-41 puts
   that cost down to the two engines running at 95 % of their rate, while
   the traces show them waiting for ingress in the gaps, so its stated
   reason is not borne out. Three attempts each failed two or three of
   seeds 1 to 4 and were not kept: the frame length decided at the end of
   the frame before, no empty frame for a new ack while a chunk is sealed,
   and a `CUT_LOW` of 1,536 bytes. SKU A's `rate_random` fell to 98.0 % on
   seed 2 of 8aeed2b, below the bar by under 0.05 points
   (`runs/rate_1byte.md` runs 27 and 28).
5. **Units below 208 MHz out of context.** The flow context reaches 162.39
   and 168.55 MHz on seeds 1 and 2 with the flow mends (168.41 and 157.95
   MHz on b3cd39c), led by stage 3's cut (`runs/restart_epochs.md`,
   `runs/ooc_ctrl.md`); the seed moves it by up to 20 MHz. The link unit
   with the link mends misses on seed 2 (202.76 MHz, the framing's commit
   adder into `wr_ptr`, `runs/ooc_link.md` run 64); f180ac3 moved the
   frame and drop counters off that path and was not run out of context.
   The engines do not close in their fences: the ChaCha20-Poly1305 slot
   reaches 204.21 and 184.84 MHz in slots 3 and 4 on d2e12d1, the AES-GCM
   netlist does not legalise in slot 0, and the ChaCha20-Poly1305 core
   alone misses on seed 2 of d2e12d1 (201.13 MHz unfenced) while it passes
   in the slot 3 fence (`runs/ooc_chacha.md` run 47). The SRAM unit
   reached 185.08 MHz (seed 1) with the folded set/resets of aaea482
   (`runs/ooc_sram.md`). The 560-flow build takes 62 EBR in the flow
   context against a budget of 40 (151 in SKU A); it was routed on SKU A
   seed 1 of 377b2cb (core_clk 133.82 MHz, every other clock met).
6. **Budgets:** about 51,000 LUTs in the requirements against 63,331 LUT
   equivalents in SKU B and 59,223 in SKU A on d2e12d1 (63,604 and 59,500
   on 126610a); the flow context is 16,771 against its 14,500, the
   ChaCha20-Poly1305 slot 7,923 and the AES-GCM slot 5,869 against 4,800,
   and SKU B takes 132 EBR against about 130 (155 at 560 flows, SKU A 151)
   (`make unit-stats`). Folding the set/resets from logic into the data
   added about 1,700 LUT4 to SKU B, which the carry cells it saves in
   nextpnr's count do not show: nextpnr's logic cells fell from 72,240 to
   68,581. The two due orders per link of DR-40 add 440 LUT4, 308
   flip-flops and 3 EBR to the flow context synthesized alone (13,929 LUT4
   and 40 EBR, its budget), and SKU B then takes 133 EBR against about
   130.
7. **I/O margins:** the SRAM DQ register to `rd_hold` half cycle depended
   on the placement (−0.388 to 0.173 ns, −1.095 ns on f73b3a7 seed 2)
   until `flow/pin_regs.py` bound the pin registers beside their pads
   (2.483 and 2.489 ns on two seeds). The io_clk to DQ cell transfer is
   not timed by nextpnr and is budgeted from routed delays. With the pin
   registers router1 took 6,562 to 6,941 s against 3,764 to 4,094 s
   before; whether they or the netlist of 4c4123a cost the time is not
   settled.
8. **Verification limits:** `make tb-top`, `tb-rate`, `tb-long`, `tb-self`
   and `tb-cover` ran on d22c5b2, `slot-test` and `sram-test` on ce7e6c4
   and `tb-fourstate` on bb75984, all with the RTL of ddadd92. `tb-gate`
   ran on d22c5b2. `engine-gate` ran on 7c2f185, and the cipher cores have
   not changed since. `make model` and `make model-mutants` ran on
   ace33c9, where `pipeline` takes 231 s of its five minutes with free
   cores. On a machine at a load average of about 20 it took about 19
   minutes, and the check then fails by its limit. The flow-pipeline Murphi model follows one install through one
   io_clk reset of the slots, has one engine class, no holding queue, no
   egress room and no due order, and its full budgets are checked for
   safety alone, liveness only with two spans and two dispatches
   (`model/README.rst`). The work-conservation bound of 128 cycles is
   worked out as 104 cycles for full records and 91 for due heads in the
   specification, an estimate rather than a proof, and a parser queue one
   entry shallower once made a due flow wait 134 cycles (item 12). `make
   hold-check` takes the clocks as ideal, as nextpnr's SDF does.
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
    processor that switches from large spans to 1-byte spans can still
    send one 7,680-byte allowance before the window shrinks; an AES-GCM
    record can wait up to one GHASH multiply per block behind a younger
    one; the ChaCha20-Poly1305 core and its slot each keep a copy of the
    key, because the core's job port is not held after the take, and the
    slot now forms the nonce itself, so its core is handed a zero sequence
    number.
11. **CI leaves placement and routing out.** CI packs both SKUs with
    nextpnr but neither places nor routes them; those runs are `make pack`
    and `make fullsize`.
12. **Left alone after the due orders of DR-40:** with the due orders of
    DR-40 some worst waits rose, all under 100 µs (SKU B `rate_chacha_64`
    on seed 3 81.0 µs, was 43.3; `rate_fairness` about 10 µs on both
    SKUs), the rate runs' longest idle stretch reached 101 cycles against
    the bound of 128, a rotated flow waits `T_FLUSH` again unless its link
    is below `CUT_LOW`, and a deferred flow's full records go only by the
    round robin while its class is saturated. A release walk can go ahead
    of a waiting result after every cycle without a grant, which the
    slots' 16-entry result queues absorb. The derived pipeline model runs
    now fail when a constant they set is not found. On the device, link
    2's egress reset and restart into `retx_timer` (a sync clear, −2.882
    ns), the AES-GCM round constant's set/reset in slot 0, `in_restart`
    straight into the flow context, the key unit's install enables and the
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
    removal), and its source is a core_clk register. The parser's first
    fetch stage is a cell apart from `fetched` since a53d964, and its room
    count still leads two SKU A seeds there. A slot boundary's `job_ready`
    could take a job in the first cycle of an `xrst_core` reset, and under
    an `io_clk` reset alone a prep job taken then left the key unit
    waiting for good; it is now held off by a flip-flop that `xrst_core`
    sets at once (`make slot-test`, scenario `reset_take`, fails on the
    old boundary; `runs/resets.md`, "Link and slot ports in the first
    reset cycle"). A prep job already inside a slot was lost in any
    `io_clk` reset, and INSTALL then stayed busy for good; since 93d8eef
    the key unit asks again once the slots leave reset, the retried prep
    carries the flow's next tag so a first result still queued is dropped,
    and the arrival queues, which a cut job left one entry off, are
    emptied at that point. The new suite `reset_io_prep` places resets
    around preps and fails on the old RTL on both SKUs (`runs/resets.md`,
    "Key preparations cut in a slot"). For it the work-conservation check
    now pauses after a core or io reset for 2 × FLOWS cycles plus 2 ×
    FLOWS for each link the reset took down, because the release walks of
    three links then run back to back (`tb-long` failed 3 of 176 with the
    old pause); this loosens that check after resets only. The
    asynchronous sets of the SRAM unit's core-side reset and of each
    boundary's `job_hold` are not timed by nextpnr, and because
    `xrst_core` asserts at an oscillator edge, the ready they close can
    reach the key unit's flip-flops and the port's own on different sides
    of a `core_clk` edge, so the two may disagree on whether a transfer
    happened; that window is not bounded. Asserting the pool reset in step
    with `core_clk` (its register a cycle ahead) failed `make sram-test`
    on all three seeds, because the crossings' two sides then entered
    reset cycles apart, and was reverted (`runs/resets.md`, "The pool
    reset asserted in step with core_clk: tried, not kept").
13. **Left alone after the event-timing round:** SKU B's ChaCha20-Poly1305
    rate runs are sensitive to event timing. One more cycle on each link's
    events (9d35439) made `rate_chacha_64` seal 272 bytes late with a wait
    of 159.1 µs and `rate_chacha_full` fall to 97.7 %, while the same
    slices with the grant also registered passed all 31 runs, and a
    ChaCha20-Poly1305 slot that takes each job as it arrives (20.00 cycles
    per 1-byte record instead of 20.80) dropped `rate_chacha_full` to 97.9
    %. A parser queue one entry shallower let a due flow wait 134 cycles
    in SKU A `rate_fairness` (`runs/work_conservation.md` run 12). The
    causes inside the scheduler were not traced. On the device each link
    parser sat 30 to 100 columns from its framing on every seed without
    its box, and what pulls it there was not found (the boxes of DR-44
    hold it now).
14. **Left alone after the timing cuts of 6308032 to 0a57404:** the timing
    cuts of 6308032 to 0a57404 each add an assertion that the new register
    or copy equals what it stands for (the key unit's one-hot job valid,
    the registered result pick, the late result flag of stage 4, the
    slot's registered head length, the framing's gap, stage 4's short
    compares); each was seen to fail once on a planted bug (the last only
    in `window_hang`, the one suite that stages more than 8 KB for a
    flow). `reset_io_prep` now forces the result pick as well as the valid
    bits, because the pick is a register of its own. The SKU B runs of
    this round ran on 6308032 and b1676b7, which carry the `link_ok`
    copies and the boundary LUTs of those commits. `eg_free` into
    `link_ok` still crosses the device in one cycle, and a register on it
    would delay the scheduler's view of the egress room, which the
    eight-cycle rule of stage 3 does not allow without a new proof.
15. **Release gate not yet run end to end.** The gate of `make fullsize`
    and `scripts/report_runs.py --release` has been checked by `make
    gate-test`, which uses stand-ins for nextpnr and ecppack, and by a dry
    run of the recipe (`make -n fullsize`). A release needs the fenced
    flow (item 2) and every clock met (item 1), so it cannot pass yet. On
    SKU A's runs of ddadd92, `report_runs.py --release --flows 512 --seeds
    1 2` fails as it should: seed 1 was routed with `--timing-allow-fail`
    and has no pack or I/O check of its own, and neither seed has a SKU B
    run or a shell comparison. The strict seed 2 run gives it nothing else
    to object to. The records tie a report to the content of its inputs
    down to the RTL, but not to the versions of Yosys, nextpnr or the
    Trellis database. `make compare-shell` and SKU A's shell lock now read
    the run's own folder and have not been run since. The QSPI input
    checks need the SDF, so `make io-check` fails on a run made without
    `SDF=1`. nextpnr does not time CS_N into the asynchronous resets of
    the QSPI port, so the placer does not weigh those routes, and only
    `make io-check` bounds them.
16. **Found in this round and left alone.** Epochs are four bits, so an
    event or row of an old epoch would count as current again after
    exactly 16 restart entries of its link before its release walk reaches
    it (results and the FLOW_STATUS answer have the same limit). A
    dispatch checks its row's epoch three cycles before its reservation
    lands in the egress; the egress clears reservations in the cycle of
    the restart entry and takes none until it leaves restart, so a restart
    shorter than three cycles would open a gap, and no assertion checks
    that margin. After an `io_clk` reset a link's events wait for all
    three release walks, up to about 20 µs at 512 flows, and a due flow of
    an ended epoch is dispatched and refused until its walk arrives, which
    costs pipeline slots but no engine time. For the same reason a flow
    that gets RESUME at once after a restart reads idle in FLOW_STATUS for
    up to that long (10.0 µs in `status_restart`). The egress credits
    freed ring room 4 to 7 cycles after an ack, and at the end of a burst
    the last frame's bytes are held until the next ack, up to
    `ACK_INTERVAL`. The transmitter tells which of a descriptor and a
    snapshot is older from the 4-bit difference of their epochs, which
    holds while they are fewer than 8 restarts apart. TX_FRAMES also
    counts a descriptor that a restart overtook and dropped. An `io_clk`
    reset can cut the writes of a pending key entry, and a KEY_SWITCH that
    reads it then sees the SRAM's old contents and can raise STATUS bit 8
    (no suite). A RESET_CTRL request written in the cycle a core reset
    arrives is dropped with the rest of the register file. In
    `clock_reset`, `u_req_sync` has an INIT of ones but its reset input is
    tied low, so the INIT is never applied; it is harmless because
    `core_rst` holds `link_down`. For a key update the link field of
    INSTALL is ignored and the suite named becomes the flow's suite when
    the switch is taken; the interface forbids both, nothing checks them,
    and a suite change at a switch is untested. The QSPI slave's SCLK-side
    logic is reset by CS_N rising only, not by RESET_N. In the four-state
    run the SRAM address is unknown while CE_N is high, because
    `sram_ctrl` loads it from an unwritten entry of its request queue; the
    device's RAM reads zero there and the part ignores A while deselected.
    That run plays one flow on link 0 only, and Icarus 13's `$isunknown`
    flags known part-selects and concatenations, so the SRAM model tests
    the XOR of the bits instead (`runs/fourstate_sram.md`).

    The new suites have limits of their own. `restart_events` hits a
    window one or two cycles wide, and a stale WINDOW, LIMIT, KEY_SWITCH
    or SPAN on an idle flow has no effect at the pins, so only its RESUME
    case can fail. `io_reset_repeat` makes link 2 answer first and links 0
    and 1 wait, one timing pattern of many. `restart_fields` aims its
    restarts from an estimate of the engine's frame times. `goback_ack`
    shows that its setup was reached, not that a ring byte was overwritten
    under a frame. `restart_window` checks the first frames of each epoch
    only. `peer_epoch` presets the processor model's epoch counter, and
    the model's frame checks are not relaxed around resets.
    `status_restart` has a case that lasts a few microseconds: it restarts
    link 2 100 ns after the others and holds the other flows' installs
    back, reads the walk's start and end from `release_busy` and
    `release_link` (a rename there stops the testbench building) and
    reports "not reached" if the release gets faster; it tests flow 200's
    update only, not an install of the key in force for another flow of
    the link right after the restart. None of the new suites is in `make
    tb-long`. When two links restarted together, an install of the key in
    force for a flow of the second link once answered PENDING
    (`restart_window` on seed 2, before that suite restarted the links one
    after the other). Under the epoch rule an install to a row of an ended
    epoch answers as for an idle flow, so we count that race as mended by
    reasoning; no suite restarts two links and at once installs the key in
    force of one of their flows.
17. **Left alone after the due order by segment (DR-57).** A span is
    stamped by the frame that holds its last byte, so when the processor
    splits a SPAN over frames and our window closes between them, its
    earlier bytes wait for the rest without a bound of ours, and the late
    counters do not count that wait. Staging the part of a span already
    received would mend it and was not built. A record is judged by the
    stamp of the first span of its group (`t_old`), so LATE_BYTES and
    FLOW_LATE count every byte sealed late but can also count bytes of
    the same record or group that arrived later and were not late; in
    `rate_chacha_1_spread` and the rate runs they read 0 wherever no byte
    was late, and the over-count was not measured. The 94.4 µs bound for
    1-byte spans holds for a steady mix: a restart opens a window of 3,072
    bytes before the link has seen spans (about 439 one-byte spans), and
    a mix that turns to 1-byte spans under a full backlog can still send
    one larger allowance (item 10). A segment gets an entry only while
    its FIFO has room beyond one entry per flow (240 places at 512 flows,
    216 at 560); past that it loses its place in the order. With the new
    order SKU B's `rate_chacha_64` waits up to 68.3 µs and `rate_chacha_1`
    74.1 µs on seed 1 (63.9 and 68.1 µs on decd586).
