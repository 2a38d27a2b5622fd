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
`FENCES=0` places the whole netlist without regions.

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
from commit 1e262e7 unless a line names another.

### Met

| What | Figure | Run |
|---|---|---|
| Sealing end to end through the pins, 512 flows on three links, both SKUs, all three cipher suites, bit-exact on the reference model | `make tb-top`: 60 of 64 suites pass (32 per SKU), including a reset of each clock domain alone in mid-traffic, RXC stops of 1.9, 2.1 and 50 µs, frame errors with go-back, drifting clocks and the review cases that have suites; every record of every suite is checked, and the four listed misses are in Open | 1e262e7 |
| Work-conservation check, active in every suite | no engine class able to take a job stays idle over 128 cycles beside an eligible record of its class (bound derived in the specification's record policy); seen to fail with `+break_dispatch_us` | 1e262e7, `doc/testbench.rst`; the suites that miss it are in Open |
| Line rate and flush bound at full load, both SKUs | `make tb-rate`: 27 of 31 runs pass. Every cipher and size mix of each SKU, random sizes and limits with content-type changes and key updates, one RXC stopped for 50 µs, fairness and key updates under load keep 98 % or more of the 120.6 MB/s full-frame stream on every link with no late byte; 1-byte records sealed within 48.5 to 76.3 µs on SKU A and on SKU B's AES-128 and mixed runs; worst waits of the other runs 20.2 to 74.1 µs. SKU B's 1-byte AES-256 and ChaCha20-Poly1305 runs and two work-conservation misses are in Open | 1e262e7, `doc/testbench.rst` (table), `runs/rate_1byte.md` |
| DR-15, RESUME of a running flow, full result queues | `dr15`: the 1-byte span sealed 1.1 µs (A) and 22.8 µs (B) after its frame, against 443.7 µs before; `resume_running` and `result_full` (queues of 16, forced 3,000-cycle stalls) pass on both SKUs | 185a930, 4762326 |
| Registered slot boundary (DR-28) | `make slot-boundary`: 0 of 100 slot ports unregistered (64 of 100 on 590db67, which it fails) | d92849f, `runs/slot_boundary.md` |
| Units out of context at 208 MHz | SRAM unit 218.63/215.75 MHz; ChaCha20-Poly1305 core 210.75/208.99 MHz and in its fences 213.95 and 208.16 MHz (run 34), and 204.21/210.44 MHz with the fences of 0d71d31; AES-GCM in four of five fences 218.29 to 226.35 MHz; link unit 215.33 to 223.21 MHz on core_clk (three seeds); slot with AES-GCM 218.34 and 216.87 MHz (two of four seeds) | unit run records |
| SKU A placed, routed and packed without regions | core_clk 117.80 MHz (fails, see Open), io_clk 148.41 MHz, receive clocks 177.87 to 214.22 MHz, QSPI_SCLK 167.14 MHz; 61,278 logic cells, 59,996 flip-flops, 126 EBR; the 353 direct crossings within their bounds (longest 1.703 ns), the 32 through logic waived (QSPI read data) | d92849f, `runs/pnr_first.md` |
| External interfaces against routed delays | RGMII transmit and QSPI outputs within budget (QSPI data 1.616 ns, enable 17.187 and 17.459 ns of margin after the data registers moved into the pins' IOLOGIC), SRAM within budget on c7e74e0 | `make io-check` on c7e74e0 and d92849f, `runs/io_timing.md` |
| Shell netlist the same in both SKUs | one shell netlist, synthesized once with the engines as black boxes | b4b1748 and later |
| Line coverage | 97.8 % of RTL lines (3,677 of 3,758) over `make tb-top`; the target of 90 % is met, the make target reports failure because the listed suites fail | `make tb-cover` on 0a53b9e (the RTL and testbench of 1e262e7) |
| Four-state run | no unknown control output at the pins after reset, either SKU | `make tb-fourstate` on 1e262e7 |
| Netlist smoke test | `make tb-gate`: smoke passes on the synthesized, linked netlist of both SKUs, 53 records bit-exact each | 0a53b9e (the RTL of 1e262e7) |
| Reference model | 14 known-answer tests from RFC 8439, RFC 8448 and the GCM paper pass; the flipped run fails all 14 | `make ref-test` |
| Cipher core rates | AES-256 30.00 cycles per 1-byte record (limit 35.0) and 15.12 per block (limit 20.8); ChaCha20-Poly1305 20.80 (23.3) and 13.08 (13.8) | `make engine-rate` on c7e74e0 |
| SRAM bandwidth | 113.4 to 114.1 M double-word accesses/s with every port busy (90 M needed) | `make sram-test` on c7e74e0 |
| Link protocol and flow pipeline models | Murphi: `one_flow` 8.6 M states, `two_flows` 27.5 M; `pipeline` with the RESUME rule 7.1 M, no error; every broken rule caught | `make model`, `runs/model_*.md`, `runs/rate_1byte.md` |
| Pins | 173 ports, each with a site and an I/O standard from the Trellis database | `make pins-check` |
| CI | `.ci/run` from a fresh worktree with an empty HOME: all ten stages pass in 294 s (tb-top-ci 164 s, slot-test 57 s, the pack check of both SKUs beside them), against the 20-minute aim | 6663ec7 |

### Open

Each of these is a known issue, with its reason.

1. **Full-device timing is not met.** Without regions, SKU A reaches
   core_clk 117.80 MHz on d92849f (107.67 MHz on c7e74e0) against
   156.25 MHz, with io_clk 148.41 MHz, the receive clocks and QSPI_SCLK
   met; its route took 5,026 s. SKU B on d92849f did not finish the static
   placer's legalisation in 27 minutes (`runs/pnr_first.md`). On that
   run the SRAM DQ input register to io_clk transfer misses its budget by
   0.094 ns (`make io-check`).
   The worst core_clk paths are now long wires inside one unit whose cells
   the placer spread across the device (a link parser's fetch enable, 8.5
   of 9.3 ns routing); the reset nets no longer lead (DR-37). Seeds vary by
   up to 31 MHz on one netlist (`runs/resets.md`). No run has met core_clk,
   and no run was made without `--timing-allow-fail`.
2. **The fenced, locked flow does not finish.** The shell is now placed
   with the slots open and moved out of slots 3 and 4, and the engines are
   locked (checked by `make check-locks`), but neither SKU routed within
   the time tried: SKU B had 152,296 of 307,019 arcs left after 2,222 s and
   SKU A 127,738 of 289,480 after 2,702 s. The shell straddles slots 3 and
   4 (2,508 nets over 60 tiles against 770 without regions), and
   `make compare-shell` fails on 46 shell flip-flops that the packer pairs
   differently in the two SKUs (`runs/pnr_locked.md`). So the fenced pair,
   its timing and the shell comparison (DR-8, DR-9) are open.
3. **SKU B is full.** SKU B's netlist on d92849f has 69,212 flip-flops
   (83 % of the device) and about 60,000 LUT equivalents (`make
   unit-stats`); the static placer's legaliser did not finish SKU B in 27
   minutes on that commit. The ChaCha20-Poly1305 slot is 10,924 flip-flops
   and 7,970 LUT equivalents against 4,800 LUTs, and uses 16 MULT18 of the
   40 estimated.
4. **Work conservation and 1-byte records on SKU B.** SKU B's
   `rate_aes256_1` and `rate_chacha_1` keep line rate (98.0 to 100.0 % of
   the stream) but miss the flush bound: 304 to 599 and 15 to 91 late bytes
   per link, worst waits 168.8 and 145.3 µs, with every engine of the class
   busy all the time. The link window now follows the stream its messages
   will become (DR-33), which closed the bound on SKU A and on SKU B's
   AES-128 and mixed runs; what is left needs a smaller `E_MAX` on SKU B
   for AES-256 or a backlog that counts sealing time for ChaCha20-Poly1305
   (`runs/rate_1byte.md` runs 9 to 14). The scheduler is not
   work-conserving in four suites: `keyupdate_closed` on both SKUs (idle up
   to 342 and 1,184 cycles while jobs wait behind a slot that has just
   filled), `release_walk` and `rate_mixed_64` and `rate_fairness` on SKU B
   (one engine class idle behind the other's records of a link). A
   scheduler with one lane per link and engine class fixed those (commit
   3815add) but cost SKU B's 1-byte runs 10 to 15 points of line rate, so
   it was taken out (`runs/work_conservation.md` run 5; DR-36).
5. **Flow context below target out of context:** 158.10 and 159.57 MHz
   at 512 flows, 147.32 and 161.00 MHz at 560 (`runs/ooc_ctrl.md` run 28)
   against 208, one seed below the 156.25 MHz device clock. The 560-flow
   build takes 62 EBR against a budget of 40 and has not been placed.
6. **RGMII receive hold** misses by 1.221 ns on each link with the assumed
   3.0 ns clock insertion, because the data reach the IDDRX1F without a
   delay element (DR-38); a DELAYG as for a centered interface is the
   candidate fix and is not built.
7. **Budgets:** about 51,000 LUTs in the requirements against 59,942 LUT
   equivalents in SKU B on d92849f; flow
   context 14,340 against 14,500, link unit about 3,100 against 2,800,
   AES-GCM slot 5,871 and ChaCha20-Poly1305 slot 7,970 against 4,800
   (`make unit-stats`).
8. **Verification limits:** the netlist smoke test builds for 17 to 35
   minutes per SKU and is outside CI; it uses behavioural DP16KD and
   MULT18X18D models, because Yosys ships them as empty boxes (which is what
   made the early ChaCha20-Poly1305 netlist mismatch, `runs/gate_chacha.md`).
   `release_walk` on SKU A does not always reach its case (a record of the
   walked link in an engine at the loss), so it is listed when it misses.
   `result_full` reaches full queues only through a testbench-forced stall.
   The work-conservation bound of 128 cycles is derived with 9 cycles to
   spare, so it is an estimate rather than a proof.
9. **Assumed figures:** the processor's reaction time, the RGMII and QSPI
   timing of the processor, the SRAM part's timing, board delays and the
   clock insertion of RXC and SCLK are assumed and marked (A) in the
   specification's "I/O timing".
10. **Smaller points:** the link window's charges (40 and 60 bytes a
    message, a 12,288-byte budget) were set from runs, not derived, and a
    processor that switches from large spans to 1-byte spans can still send
    one 7,680-byte allowance before the window shrinks; an AES-GCM record
    can wait up to one GHASH multiply per block behind a younger one;
    `make fullsize` has not been run end to end; `rtl/sram/sram_req_fifo.sv`
    repeats most of `rtl/common/async_fifo.sv` with one more register on
    the read pointer (`duplicates`), which the shared FIFO could take
    instead.
11. **CI leaves placement and routing out.** CI packs both SKUs with
    nextpnr but neither places nor routes them; those runs are `make pack`
    and `make fullsize`.
