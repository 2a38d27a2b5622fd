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
linked per SKU. `make pack SKU=A` places each engine netlist alone in its
fences, then runs SKU A's first placement, SKU B and SKU A again with the
engines and the shell locked (specification, "Partitions and placement
locks"); `make compare-shell` then checks that the shell is placed alike in
both SKUs.

Other targets: `make synth|pnr|pack SKU=A|B SEED=n FLOWS=512|560 FENCES=0|1`,
`make slot-place`, `make compare-shell`,
`make engine-rate`, `make tb-long`, `make tb-rate`, `make tb-gate` and
`make engine-gate` (netlist runs), `make tb-fourstate` (Icarus), `make
tb-cover` (line coverage), `make model` (Murphi,
outside CI), `make fullsize` (both SKUs on four seeds with timing failure not
allowed, outside CI) and the out-of-context targets `make ooc-aes`,
`ooc-chacha`, `ooc-link`, `ooc-sram`, `ooc-ctrl`.

## Status

Each figure names the commit or run that made it. The RTL of commit
5fe83b4 onwards has the restructured flow context, and 15bfcc8 gives each
engine slot its own reset register; the whole-device runs were made from
the netlists that each line names.

### Met

| What | Figure | Run |
|---|---|---|
| Sealing end to end through the pins, 512 flows on three links, both SKUs, all three cipher suites, bit-exact on the reference model | `make tb-top`: 56 of 56 suites pass (28 per SKU), including a reset of each clock domain alone in mid-traffic, RXC stops of 1.9, 2.1 and 50 µs, frame errors with go-back, drifting clocks and the review cases DR-3 to DR-25 that have suites | 5fe83b4, 1b514fe and 15bfcc8; the CI command in a fresh worktree with an empty HOME passed all ten stages on 51ad1c7 and on b71aee5 |
| SKU A placed, routed and packed on the LFE5U-85F-8 CABGA381 | io_clk 154.44 MHz, the three receive clocks and QSPI_SCLK meet their targets; core_clk 120.92 MHz does not (see Open); 57,344 logic cells, 51,980 flip-flops, 126 EBR; every direct crossing inside its bound | 51ad1c7 without regions, `runs/pnr_first.md` |
| SKU B placed, routed and packed | io_clk 128.02 MHz, RXC[0] and RXC[1], QSPI_SCLK meet their targets; core_clk 94.04 MHz and RXC[2] 99.40 MHz do not; 64,046 logic cells, 64,010 flip-flops, 130 EBR, 32 MULT18; every direct crossing inside its bound | 1794759 (RTL of 0488ef6), `runs/pnr_first.md` |
| Shell the same in both SKUs | the shell is one netlist, synthesized once with the engines as black boxes; 45,856 shell cells alike in name, type and parameters in both SKUs, connectivity alike except six LUT inputs tied to the engine classes | b4b1748; netlists compared in the review of the flow (DR-26 to DR-31) |
| Engines closing inside their fences | each engine placed and routed alone in every fence it may take: AES-GCM 190.44 to 208.20 MHz, ChaCha20-Poly1305 193.42 and 194.33 MHz (target 208, device clock 156.25) | b4b1748, `runs/pnr_locked.md` |
| Flow context out of context | 161.00 to 165.26 MHz on core_clk, above the 156.25 MHz device clock (208 MHz target not met) | 5fe83b4, `runs/ooc_ctrl.md` run 24 |
| Netlist smoke test | `make tb-gate`: smoke passes on the synthesized netlist of both SKUs, 51 records bit-exact each; cipher cores as netlists 13 of 13 and 10 of 10 (`make engine-gate`) | 1794759 netlists, `doc/testbench.rst`; the partitioned netlists of both SKUs on 1b514fe pass too |
| Line coverage | 97.5 % of RTL lines (3,291 of 3,377) over `make tb-top` | `make tb-cover` on 1794759 |
| Four-state run | no unknown control output at the pins after reset, either SKU, after the QSPI slave got power-up values (it failed without them) | `make tb-fourstate` on 1b514fe |
| Reference model | 14 known-answer tests from RFC 8439, RFC 8448 and the GCM paper pass; the flipped run fails all 14 | `make ref-test` |
| AES-GCM core rates | 29.99 cycles per 1-byte AES-256 record (limit 35.0), 15.12 per 16-byte block of 4,096-byte records (limit 20.8) | `make engine-rate`, `runs/ooc_aes_gcm.md` |
| ChaCha20-Poly1305 core rates | 20.80 cycles per 1-byte record (limit 23.3), 13.08 per block (limit 13.8) | `make engine-rate` |
| Line rate with 64-byte-limit records, mixed full-size records and light flows | 98.3 to 100.2 % of the 120.6 MB/s full-frame stream on every link, both SKUs, no late byte; worst wait 20.8 to 77.6 µs | `make tb-rate` on 2a0799a |
| SRAM bandwidth | 118.0 to 119.1 M double-word accesses/s with every port busy (90 M needed) | `make sram-test` |
| Link protocol | Murphi: `one_flow` 8.6 M states, `two_flows` 27.5 M, `pipeline` 1.06 M, no error; nine broken rules each caught | `make model`, `runs/model_*.md` |
| Pins | 173 ports, each with a site and an I/O standard from the Trellis database; top 45 of 60, left 64 of 65, right 64 of 67 | `make pins-check` |
| Out-of-context timing at 208 MHz | AES-GCM core 214.78 to 235.40 MHz (four seeds); link unit 209.64 to 224.01 MHz on core_clk (six seeds), io_clk and rx_clk above 167 MHz; register file 225 MHz; egress crossbar 240.73 MHz | unit run records |

### Open

Each of these is a known issue, with its reason.

1. **Full-device timing is not met.** Without regions, core_clk reaches
   120.92 MHz on SKU A (51ad1c7) and 94.04 MHz on SKU B (1794759, before
   the flow context was restructured) against 156.25 MHz, and RGMII_RXC[2]
   99.40 MHz on SKU B (`runs/pnr_first.md`). SKU B's failing paths are long
   wires between parts of one unit spread across the device. SKU A's worst
   path is now a core-domain reset into an engine slot, which fits DR-28.
   On 15bfcc8, with a reset register per slot, the same run gave 99.96 MHz
   on core_clk and 121.30 MHz on io_clk (failing), its worst paths again
   reset nets of wide fanout (the core reset into a link parser, a transmit
   FIFO's read reset); one unfenced seed varies more than the change.
   The flow context alone reaches 161.00 to 165.26 MHz, short of its 208 MHz
   out-of-context target, with its remaining paths spread over the unit
   (`runs/ooc_ctrl.md`, "Where it stands").
2. **The locked whole-device flow has not finished a run.** The engines are
   placed in their fences and locked, and the shell is placed once with
   slots 3 and 4 blocked (`runs/pnr_locked.md`). SKU B's locked run on
   commit 51ad1c7 placed in about four minutes, but its placement-time
   estimate (50.03 MHz on core_clk, 72.04 MHz on io_clk) is worse than
   without regions, and router1 still had 181,925 of 306,909 arcs left
   after 105 minutes when this was written. SKU A's second run was not
   started.
   So the fenced SKU pair, its timing and the shell comparison
   (`make compare-shell`, DR-9) are still open. Slot regions alone cannot be
   used, because nextpnr's static placer does not finish legalisation with
   them (three tries).
3. **Slot ports are not registered on both sides** (DR-28): 1,186
   flip-flop endpoints of SKU A are reached through logic that crosses the
   slot boundary, `job_ready` is combinational, and the slot reset is one
   flip-flop with 1,559 loads. The engines' own runs do not time these paths.
4. **Other units short of 208 MHz out of context:** the engines in their
   fences (190.44 to 208.20 MHz), the ChaCha20-Poly1305 core alone on three
   of six runs (199.88 to 216.03 MHz), the engine slot with the AES-GCM core
   on three of four seeds (206.57 MHz on seed 3), the SRAM unit's core side
   at 196.50 MHz (read arbiter).
5. **1-byte records:** both SKUs reach line rate with 1-byte records but
   seal some bytes after 100 µs at full 1-byte load, so DR-1 and the flush
   bound are not met in those runs. On 1794759, the parent of 5fe83b4,
   SKU B had up to 4,457 late bytes with AES-256 and 9,714 with
   ChaCha20-Poly1305 (SKU A had 17 on 2a0799a). With the flow context of
   5fe83b4 the late bytes fall (SKU A none, SKU B 2,575 and 6,885) but no
   worst wait is under 100 µs, and one link of `rate_chacha_1` carries
   96.4 % of the stream (`runs/ooc_ctrl.md`). `tb-rate` is outside CI.
6. **DR-15 is not built:** bytes released by a window update beyond
   E_MAX are not yet ranked behind other due bytes, and it has no test.
7. **560 flows:** the flow table doubles from 17 to 34 EBR (plus one for
   the summary table), so the flow context takes 62 EBR at 560 flows against
   a budget of 40; the 560-flow build has not been placed.
8. **Budgets:** the requirements give about 51,000 LUTs in all. SKU A's
   netlist of 51ad1c7 has 39,892 LUT4, 3,238 carry cells and 1,522
   distributed RAMs (57,344 logic cells placed); SKU B 64,046 logic cells
   (1794759). AES-GCM engine about 6,200 LUTs and ChaCha20-Poly1305 about
   7,300 logic cells and 10,587 flip-flops against 4,800 LUTs per engine;
   flow context 15,381 LUTs against 14,500; link unit 3,029 LUTs and 13 EBR
   against 2,800 and 12.
9. **Flow context details:** results pass between the steps of a
   link-release walk and their epoch is judged at the modify stage, but no
   test drives either path (an assertion fires on a result that meets a
   full queue, seen once on a flood of 15); RESUME of a running flow
   restarts ring offsets while its records may still be in engines;
   LATE_BYTES judges a record by its oldest byte, so it can overcount but
   never miss.
10. **Verification limits:** the netlist smoke test takes 17 to 35 minutes
    to build per SKU and is outside CI; on SKU B its smoke flows use AES
    only (a four-suite smoke run covers ChaCha20-Poly1305). The netlist run
    uses behavioural models of DP16KD and MULT18X18D, since Yosys ships
    them as black boxes. Icarus does not take the RTL as written, so the
    four-state run simulates the RTL as read_slang elaborates it.
    Seeds other than 1 on the full device and hold
    checks beyond nextpnr's own were not run.
11. **Assumed figures:** the processor's reaction time, the RGMII and QSPI
    timing of the processor, the SRAM part's timing and board delays are
    assumed and marked (A) in the specification's "I/O timing" and the
    SRAM unit section.
12. **Smaller points:** an AES-GCM record can wait up to one GHASH multiply
    (8 cycles) per block behind a younger one; the QSPI falling-edge output
    path is not shown in nextpnr's report; the parser keeps line rate down
    to 11-byte spans; `make fullsize` has not been run from a clean build
    folder (DR-29); nextpnr flags the blocking cells of SKU A's first run
    in its validity check (DR-27).
13. **CI leaves placement and routing out.** CI packs both SKUs with
    nextpnr but neither places nor routes them, since SKU A takes about 40
    minutes and SKU B about two hours; those runs are `make pack` and
    `make fullsize`.
