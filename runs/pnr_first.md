# First full-device place and route, both SKUs

These runs took the first complete design through nextpnr-ecp5 0.11 on the
LFE5U-85F-8 CABGA381 with `flow/pins.lpf` and `flow/clocks.lpf`, seed 1,
`--timing-allow-fail`, which this first pass is allowed to use. Synthesis is
Yosys with `read_slang` and `synth_ecp5 -nowidelut`. Each run is named by
the commit it was made from.

## Synthesis (commit 6cfee6c)

| | SKU A | SKU B |
|---|---|---|
| LUT4 | 46,017 | 47,104 |
| TRELLIS_FF | 50,622 | 62,428 |
| DP16KD | 126 | 130 |
| MULT18X18D | 0 | 32 |

Per unit (LUT4 / CCU2C / FF / EBR, from the same netlists):

| Unit | SKU A | SKU B |
|---|---|---|
| flow context | 11,695 / 1,212 / 14,765 / 37 | 11,749 / 1,212 / 14,765 / 37 |
| AES-GCM slot | about 5,200 / 107 / 5,235 / 10 | the same |
| ChaCha20-Poly1305 slot | none | about 5,880 / 1,320 / 11,190 / 12, 16 MULT18 |
| link unit | about 2,400 / 597 / 2,700 / 13 | the same |

Later commits changed every large unit (see the unit run records), so
these counts describe this run only.

## Placement attempts

Tries 1 to 3 used netlists synthesized from the working tree while units
were still being finished; tries 4 and 5 used commit 6cfee6c.

| Try | Regions | Placer | Result |
|---|---|---|---|
| 1 | plan's slots (3 and 4 five DSP groups wide over rows 34 to 58) and three shell regions | static | overlap held at 23 to 27 % after 1,800 iterations; stopped |
| 2 | slots 3 and 4 half the width from row 30, one shell region | static | overlap held at 23 to 27 %; stopped |
| 3 | regions sized for about 77 %, shell region | static and heap | heap: no legal place for a carry cell; static: held at 22 %; stopped |
| 4 | as 3, carry chains kept whole, shell free (commit 6cfee6c) | static | see below |
| 5 | no regions at all (commit 6cfee6c) | static | see below |

We found the causes with a pre-place script that counts, per region, the
cells constrained to it against the bels inside it:

```
REGION shell {'TRELLIS_COMB': '27759/31488', ..., 'DP16KD': '76/52'}
REGION shell {'TRELLIS_COMB': '29294/31488', ..., 'DP16KD': '76/104'}
```

The shell needed 76 EBR where its region held 52 (only EBR row 22 lay
inside it), and after EBR row 82 was given to it, its LUTs were 93 % full.
The planned slots were too small as well: a ChaCha20-Poly1305 slot held
about 10,800 flip-flops against 7,920 sites. A second cause held every
fenced run: the packer renames carry cells (`$nextpnr_CCU2C_N`), so they
lost their region and some chains were split across two regions, which
cannot be legalized. `flow/floorplan.py` now gives packer-made cells the
region of the cells they are wired to and keeps each carry chain in one
region.

## Results

Tries 4 and 5 on commit 6cfee6c: the fenced static runs were still in
strict legalisation after 50 minutes (SKU A) and were stopped, and so was
SKU B without regions. SKU A without regions placed in about 15 minutes and
was still routing after 80 minutes with router1; its placement-time
estimate was 71.17 MHz on core_clk.

The first complete runs are from commit 1dc1254, made by the CI command in
a clean worktree (`make ci-pack`, which is `make pack FENCES=0`): static
placer, router1, no regions, seed 1, `--timing-allow-fail`. SKU A was placed,
routed and packed with ecppack (the bitstream is not committed). SKU B was
placed and was still routing when this record was written: router1 had
102,019 arcs left after 31 minutes and 51,132 after 72 minutes, and the run
was stopped when the session ended with 22,768 left after 127 minutes.
SKU A with router2 on four and then six threads did not converge (overused
wires went from 999 at iteration 43 back to 4,370 at iteration 58), so CI
now packs SKU A only and synthesizes SKU B.

SKU B's column comes from a later run of the same command on commit
1794759, whose RTL is that of commit 0488ef6 (1dc1254 with the reset
requests registered). It placed in about 25 minutes and router1 finished
after 7,450 seconds, so the whole run took about two and a half hours; the
bitstream packed.

| | SKU A | SKU B |
|---|---|---|
| core_clk (156.25 MHz) | 112.33 MHz, FAIL | 94.04 MHz, FAIL |
| io_clk (125 MHz) | 154.04 MHz | 128.02 MHz |
| RGMII_RXC[0..2] (125.0125 MHz) | 193.05, 209.07, 191.09 MHz | 139.04, 200.56, 99.40 MHz (RXC[2] FAIL) |
| QSPI_SCLK (50 MHz) | 194.06 MHz | 164.83 MHz |
| TRELLIS_COMB | 58,375 of 83,640 (70 %) | 64,046 (76 %) |
| TRELLIS_FF | 53,812 (64 %) | 64,010 (76 %) |
| DP16KD | 126 of 208 | 130 of 208 |
| MULT18X18D | 0 | 32 of 156 |
| I/O | 173 of 365 | 173 of 365 |
| Place and route time | about 31 minutes | about 150 minutes |
| Picture | `placement_A.png` (since replaced by later runs) | `placement_B.png` |

Timing fails on core_clk in both SKUs, and on RGMII_RXC[2] in SKU B. The worst path of SKU A is in the
scheduler of the flow context, as the unit's own out-of-context runs
predicted:

```
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_flow_ctrl.u_sched.group_pick_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  8.90 Source u_flow_ctrl.u_sched.pick_ok_TRELLIS_FF_Q.DI
Warning: Max frequency for clock '$glbnet$core_clk': 112.33 MHz (FAIL at 156.25 MHz)
```

In SKU B both failing paths are long wires of a unit spread across the
device, which the fences are meant to prevent. On core_clk the key unit's
install handshake crosses the flow context (9.23 ns of 10.63 ns is
routing); on RGMII_RXC[2] a flop of link 2's receive MAC sits 77 columns
from the logic around it:

```
Info:   clk-to-q  0.40  0.40 Source u_flow_ctrl.inst_valid_TRELLIS_FF_Q.Q
Info:      setup  0.29  10.63 Source u_flow_ctrl.u_key.code_TRELLIS_FF_Q.LSR
Info: 1.40 ns logic, 9.23 ns routing
Info:    routing  4.60  4.99 Net g_link[2].u_link.u_rx_mac.end_pending (32,26) -> (109,4)
Info:    routing  4.39  9.77 Net g_link[2].u_link.u_rx_mac.end_pending_TRELLIS_FF_Q_LSR (109,4) -> (32,26)
```

Clock-domain crossings (`scripts/report_runs.py` on `crossings.tsv`, SKU
A): 381 arcs; every direct arc is inside its bound, the longest routed
delay being 1.685 ns. 32 arcs passed through logic. 28 are the QSPI
slave's read word, which the handshake holds stable and which is waived in
`flow/crossings_waived.tsv`. The other 4 were the oscillator-domain reset
requests, which reached their synchronizer through a LUT; the commit after
1dc1254 registers them first. SKU B's run on commit 1794759 has them
registered: 381 arcs, 353 direct and all inside their bound (longest
2.121 ns), and only the 28 waived QSPI arcs through logic.

## SKU A on commit 51ad1c7

The same command (`make pack SKU=A FENCES=0`) on the partitioned netlist
of commit 51ad1c7, with the restructured flow context, placed, routed and
packed SKU A in about 40 minutes. `placement_A.png` showed this run until the run of c7e74e0 replaced it.

| | 1dc1254 | 51ad1c7 |
|---|---|---|
| core_clk (156.25 MHz) | 112.33 MHz, FAIL | 120.92 MHz, FAIL |
| io_clk (125 MHz) | 154.04 MHz | 154.44 MHz |
| RGMII_RXC[0..2] | 193.05, 209.07, 191.09 MHz | 207.25, 193.61, 198.89 MHz |
| QSPI_SCLK | 194.06 MHz | 177.18 MHz |
| TRELLIS_COMB, TRELLIS_FF | 58,375, 53,812 | 57,344, 51,980 |
| crossings | 381 arcs, longest direct 1.685 ns | 381 arcs, longest direct 1.269 ns, 28 waived through logic |

The worst path is no longer in the flow context. It runs from a
core-domain reset flip-flop, which carries the name of a link's
synchronizer, into a register of engine slot 2 (6.33 ns of 8.27 ns is
routing). That fits the slot reset fanout that the review lists as DR-28;
the path was not traced further:

```
Info:   clk-to-q  0.40  0.40 Source g_link[0].u_link.u_snap_ack_sync.rst_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.27 Source g_slot[2].u_slot.has_credit_TRELLIS_FF_Q.DI
Info: 1.94 ns logic, 6.33 ns routing
```

The next commit, 15bfcc8, gives each engine slot its own reset register.
The same command on it gave a worse placement (estimate 64.57 MHz on
core_clk against 79.18 MHz) and a worse route, about 45 minutes in all:
core_clk 99.96 MHz and io_clk 121.30 MHz, both failing, the receive clocks
182.92 to 209.51 MHz and QSPI_SCLK 169.49 MHz. The slot reset is off the
worst path, but the worst paths are again reset nets with wide fanout,
now the core reset into link 2's parser and a transmit FIFO's read reset:

```
Info:   clk-to-q  0.40  0.40 Source core_rst_TRELLIS_FF_Q.Q
Info:      setup  0.29  10.00 Source g_link[2].u_link.u_parser.state_TRELLIS_FF_Q_5.LSR
Info: 1.04 ns logic, 8.96 ns routing
Info:   clk-to-q  0.40  0.40 Source g_link[0].u_link.u_tx_fifo.rd_rst_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.24 Source g_link[0].u_link.u_tx_mac.ring_addr_TRELLIS_FF_Q_4.CE
```

One seed of an unfenced placement varies more between two netlists than
this change can show, so the change is judged by its paths, not by the
Fmax. `placement_A.png` now shows a later run, below.

In the pictures, red, orange and olive are slots 0 to 2, green and cyan
slots 3 and 4, blue the link units and crossbar, purple the SRAM unit and
brown the flow context. Without regions each slot is placed as one
cluster, but the shell fills the gaps between them, which the slot fences
and a locked shell are meant to prevent (DR-9).


## SKU A on commit c7e74e0

The same command (`make pack SKU=A FENCES=0`, with `--detailed-timing-report`
added) on commit c7e74e0, which has the SRAM unit and cipher engines of
their 208 MHz runs and the QSPI data registers in the pins' IOLOGIC, in a
clean worktree: synthesis a few minutes, placement about 11 minutes,
router1 1,271 s, about 42 minutes in all. 58,541 logic cells, 52,785
flip-flops, 126 EBR, 37 SIOLOGIC (33 before: the four QSPI data
registers). `placement_A.png` showed this run until the run of d92849f below replaced it.

| Clock | 15bfcc8 | c7e74e0 | Target |
|---|---|---|---|
| core_clk | 99.96 MHz | 107.67 MHz | 156.25 MHz |
| io_clk | 121.30 MHz | 137.68 MHz | 125 MHz |
| RGMII_RXC[0..2] | 182.92 to 209.51 MHz | 172.12 to 189.86 MHz | 125.0125 MHz |
| QSPI_SCLK | 169.49 MHz | 148.41 MHz | 50 MHz |

The reset nets are no longer the worst paths. The worst core_clk path is
now inside link 1's parser, whose cells were spread over the whole width
of the device, 8.53 of its 9.29 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source g_link[1].u_link.u_parser.left_none_TRELLIS_FF_Q.Q
Info:    routing  2.99  3.39 Net g_link[1].u_link.u_parser.left_none (122,20) -> (56,20)
Info:    routing  1.55  5.11 Net g_link[1].u_link.u_parser.fetch_LUT4_Z_D[3] (56,20) -> (28,18)
Info:    routing  4.00  9.29 Net g_link[1].u_link.u_parser.fetch (28,18) -> (121,19)
Info: 0.75 ns logic, 8.53 ns routing
```

385 crossing arcs, the 353 direct ones within their bounds (longest 1.522
ns), and the 32 through logic are the waived QSPI read data. `make
io-check` on this run: SRAM, RGMII transmit and both QSPI outputs pass
(data 1.616 ns, enable 17.187 ns of margin; they missed by 1.467 and 2.444
ns on 590db67), and RGMII receive hold still misses by 1.221 ns on each
link with the assumed 3.0 ns clock insertion (`runs/io_timing.md`).

## Both SKUs on commit d92849f

The same command on commit d92849f, which adds the registered slot
boundary and the reset copies, in a clean worktree. SKU A placed with an
estimate of 79.42 MHz on core_clk and 114.40 MHz on io_clk (c7e74e0: 66.60
and 96.65) and routed slowly, router1 taking 5,026 s against 1,271 s for
c7e74e0, about 1 hour 45 minutes in all. It packed. 61,278 logic cells,
59,996 flip-flops (52,785 on c7e74e0, the port registers and queues of
the slot boundary), 126 EBR.

| Clock | c7e74e0 | d92849f | Target |
|---|---|---|---|
| core_clk | 107.67 MHz | 117.80 MHz | 156.25 MHz |
| io_clk | 137.68 MHz | 148.41 MHz | 125 MHz |
| RGMII_RXC[0..2] | 172.12 to 189.86 MHz | 177.87 to 214.22 MHz | 125.0125 MHz |
| QSPI_SCLK | 148.41 MHz | 167.14 MHz | 50 MHz |

The worst core_clk path runs from the register file into the key unit's
status code, through a reset input, with 6.73 of 8.49 ns in routing; the
flow context still takes the domain reset (DR-37):

```
Info:   clk-to-q  0.40  0.40 Source u_flow_ctrl.u_reg_file.inst_valid_TRELLIS_FF_Q.Q
Info:      setup  0.29  8.49 Source u_flow_ctrl.u_key.code_TRELLIS_FF_Q.LSR
Info: 1.76 ns logic, 6.73 ns routing
```

385 crossing arcs, the 353 direct ones within their bounds (longest 1.703
ns), the 32 through logic the waived QSPI read data. `make io-check`:
QSPI passes (1.616 and 17.459 ns), RGMII receive hold misses by 1.221 ns
as before, and the transfer from the SRAM DQ input register to an io_clk
flip-flop now misses by 0.094 ns (3.894 ns against 3.80). `placement_A.png`
is this run. SKU B,
with 69,212 flip-flops (83 % of the device), did not finish the static
placer's strict legalisation of 80,291 cells in 27 minutes and was
stopped; a HeAP placement of the same netlist was started beside it.

## Not run

Seeds other than 1, runs without `--timing-allow-fail`, the 560-flow build,
hold analysis beyond nextpnr's own, and the shell lock for the placement
comparison.

## SKU A on commit 835a80b, the placers, and where the failing paths are

`make pnr SKU=A FENCES=0` on commit 835a80b (the RTL of 1e262e7 with the
flow context of 185a930 to 4762326), seed 1, with `--sdf` added to
`PNR_ARGS`: placement 715 s, router1 2,577 s. 62,098 logic cells, 60,341
flip-flops, 126 EBR, 1,676 RAMW.

| Clock | d92849f | 835a80b | Target |
|---|---|---|---|
| core_clk | 117.80 MHz | 119.39 MHz | 156.25 MHz |
| io_clk | 148.41 MHz | 136.04 MHz | 125 MHz |
| RGMII_RXC[0..2] | 177.87 to 214.22 MHz | 180.28 to 199.76 MHz | 125.0125 MHz |
| QSPI_SCLK | 167.14 MHz | 160.77 MHz | 50 MHz |

nextpnr names one path per clock, so we wrote `scripts/path_stats.py`,
which reads the routed SDF, propagates arrival times through every
combinational cell and counts the failing endpoints by the unit of their
start and end. On a small test design it gives the same critical path as
nextpnr (2.688 ns). On this run, with every clock taken at 6.4 ns:

```
endpoints checked: 143872, failing at 6.4 ns: 1391
worst slack -1.976 ns, total negative slack -656.6 ns
```

Most of the 1,391 failing endpoints fall into a few groups, each starting
at one register far from its loads:

| Start | End | Endpoints | Worst slack (ns) |
|---|---|---|---|
| the flow context's `core_rst` | scheduler enables | 152 | −0.736 |
| framing `restart_enter` of each link | the parser's write register enables | 277 | −1.976 |
| link 1's reset copy, through the ring ready and the crossbar | the slots' port queues | 330 | −1.425 |
| the core-side crossing reset, through the SRAM arbiter's readies | the slots' read queues | 43 | −0.333 |
| the key unit's word select | the SRAM arbiter's stage | 60 | −1.164 |
| a slot's port registers | the key unit's H capture | 51 | −0.759 |
| the pool reset copy of a slot, through `job_ready` | the flow context's arrival queues | 69 | −1.271 |
| inside the link parsers | enables of the parser's registers | about 80 | −0.563 |
| inside the flow context | stage 4 and the result offers | about 90 | −1.466 |

The placement explains the long wires. The link parsers spread over
columns 5 to 116 (5th to 95th percentile) between their framing near the
pins and the flow context, the scheduler sits at rows 21 to 87 (median 87)
while the rest of the flow context sits at rows 4 to 36, and the SRAM unit
spans the device. Commits 8d96768, c92740a and 18a6077 cut the first
seven groups at their cause: a registered reset copy per part of the flow
context, the ring's ready registered in the crossbar, a copy of
`restart_enter` for the parser, a registered copy of the crossing reset
for the SRAM arbiter, a two-entry register slice on the key unit's SRAM
requests, separate reset copies for a slot and its port registers, and H
taken from the flow context's registered results.

### HeAP and the static placer on the whole device

`PLACER=heap` (new in `mk/flow.mk`) on the same netlists: SKU A stopped in
HeAP's legaliser, also with `--placer-heap-cell-placement-timeout 8`:

```
ERROR: Unable to find legal placement for cell 'g_link[1].u_link.u_tx_mac.raw_valid_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts
```

SKU B with HeAP printed nothing after its initial placement for 40 minutes
and was stopped. SKU B with the static placer (69,557 flip-flops, 83 %)
reached strict legalisation of 80,675 cells after its spreading stopped at
10 % overlap, and was still there after 101 minutes, when it was stopped:

```
Info: ⌁   group FF pre-spacer utilisation 82.99% (target 70.00%)
Info: overlap: COMB=9.8%, FF=6.1%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 80675 cells...
```

### After the path fixes: commit c92740a seed 1 and commit f73b3a7 seed 2

The same command on commit c92740a (the fixes above but the H capture),
seed 1, and on f73b3a7 (the fixes, the centred RGMII receive and the SRAM
hold register of `runs/io_timing.md`), seed 2. `path_stats.py` now counts
core_clk paths only, from the clock map that `flow/post_route.py` writes.

| | 835a80b, seed 1 | c92740a, seed 1 | f73b3a7, seed 2 |
|---|---|---|---|
| core_clk | 119.39 MHz | 102.99 MHz | 108.12 MHz |
| io_clk | 136.04 MHz | 151.42 MHz | 97.65 MHz (fail) |
| RGMII_RXC[0..2] | 180.28 to 199.76 MHz | 185.70 to 202.35 MHz | 123.56 (fail) to 192.86 MHz |
| QSPI_SCLK | 160.77 MHz | 121.04 MHz | 158.28 MHz |
| failing core_clk endpoints | 1,391 (all clocks) | 1,896 | 1,145 |
| worst core_clk slack | −1.976 ns | −3.310 ns | −2.849 ns |
| placement, router1 | 715 s, 2,577 s | 894 s, 3,218 s | 862 s, 2,875 s |

The groups that the fixes aimed at are gone from both runs, and the
count of failing endpoints fell on seed 2, but the worst paths did not get
shorter. The placer spread other units instead. On c92740a link 2's parser
again lies across the device (`left_none` at column 109, its fetch logic
at column 17, 8.95 of 9.71 ns in routing), the flow context's new reset
copy drives 234 failing endpoints, and the register file's own paths 224.
On seed 2 the register file's install registers into the key unit lead
(360 endpoints), and two lone flip-flops were placed 60 rows from their
logic: `u_tx_mac.raw_valid` of link 1 (io_clk, 9.20 of 10.24 ns in
routing) and `u_rx_mac.end_pending` of link 0 (its receive clock). Both
have a set/reset input of their own, as had the flip-flop that HeAP could
not place, so they need a slice whose tile has a free clock and
set/reset pair. `make io-check` on seed 2 fails the new SRAM transfer
from the DQ register to `rd_hold` by 1.095 ns, the weakness named in
`runs/io_timing.md`.

We read this as the limit of fixing paths one by one without placement
control: each run ends on the longest wire of whichever unit the placer
spread most, and seed and small netlist changes move that by tens of
MHz. The next run anchors the block RAMs of each unit (below).

### Block RAMs anchored per unit: commit 78bbf51, seed 1

`flow/anchor.py` (`ANCHOR=1`) binds the 126 block RAMs of SKU A before
placement: each link's 13 in EBR row 22 above its pins, the flow
context's 37 in rows 22 and 46 on the left, slots 3 and 4 in row 46 and
slots 0 to 2 in row 70. Nothing else is constrained, so the static
placer's legaliser is not slowed. The same netlist without the anchors
was started beside it.

```
anchor: 126 block RAMs bound, 0 left to the placer
Warning: Max frequency for clock '$glbnet$core_clk': 116.66 MHz (FAIL at 156.25 MHz)
```

| | 78bbf51, seed 1 | 78bbf51, seed 1, anchored |
|---|---|---|
| placement estimate, core_clk and io_clk | 76.22, 102.22 MHz | 81.54, 127.11 MHz |
| core_clk | 115.96 MHz | 116.66 MHz |
| io_clk | 143.25 MHz | 172.00 MHz |
| sram_cap_clk | 117.37 MHz (fail) | 141.04 MHz |
| RGMII_RXC[0..2] | 166.83 to 196.70 MHz | 161.89 to 193.72 MHz |
| QSPI_SCLK | 174.73 MHz | 168.95 MHz |
| placement, router1 | 849 s, 6,550 s | 909 s, 3,259 s |
| failing core_clk endpoints, worst slack | 738, −2.224 ns | 1,599, −2.172 ns |

The flow context now sits in one piece on the left and the links along
the top edge (`placement_A.png`), and io_clk gains 20 to 74 MHz over the
unanchored runs of this record (136.04, 151.42, 97.65 and 143.25 MHz). `make io-check` passes all 34
checks and `scripts/report_runs.py` finds the 455 crossing arcs within
their bounds. core_clk does not gain. Its failing endpoints are now mostly
inside the flow context: the scheduler's reset copy into the scheduler
(772 endpoints, −1.461 ns), the pipeline into the key unit (244,
−1.942 ns) and the scheduler's full pick (−2.172 ns, the worst), with the
slots' port-register reset copies into the arrival queues (129) and link
2's parser (105) after them. The next step is a reset copy per part of the
scheduler and the arrival queues' write enable from a register, which was
not run.

The unanchored run of the same netlist reached the same core_clk
(115.96 MHz, with fewer failing endpoints: link 2's parser, the
scheduler, and link 0 into the key request slice), missed sram_cap_clk
and took twice as long to route. So the anchors settle the placement of
the shell and halve the route, but core_clk is set by paths inside the
flow context and the link parsers that both placements leave at about
8.6 ns.

### SKU B on commit 78bbf51

The engines of 78bbf51 hold 2,880 fewer flip-flops, and the scheduler's
lanes add about 1,200: SKU B has 68,821 flip-flops against 69,557 on
835a80b. Moving rows into distributed RAM raised the logic cells instead,
so the static placer met a fuller device on both counts and again
stopped spreading with the logic overlapping, then stayed in strict
legalisation for over 100 minutes, when it was stopped:

```
Info: ⌁   group COMB pre-spacer utilisation 86.09% (target 70.00%)
Info: ⌁   group FF pre-spacer utilisation 82.11% (target 70.00%)
Info: Strict legalising 82430 cells...
```

SKU B has not been placed since commit 1794759 (its 64,010 flip-flops
placed in about 25 minutes). The legaliser needs a device well below
these fills, so the remedy lies in the netlist: a leaner slot port and job
register (2,478 flip-flops a ChaCha20-Poly1305 slot), narrower
Poly1305 pipeline stages, or keeping the flow context's lanes smaller.

### Commit 7ae5fa8, anchored, seeds 1 and 2

The first anchored run of 7ae5fa8 had not finished routing after 3,150 s
of router1 (33,314 arcs left). The same command was then started again on
seeds 1 and 2 side by side, and both routed. `path_stats.py` ran on their
SDF as on 78bbf51.

| | 78bbf51, seed 1 | 7ae5fa8, seed 1 | 7ae5fa8, seed 2 |
|---|---|---|---|
| core_clk | 116.66 MHz | 110.77 MHz | 111.84 MHz |
| io_clk | 172.00 MHz | 168.86 MHz | 138.01 MHz |
| sram_cap_clk | 141.04 MHz | 116.99 MHz (fail) | 120.77 MHz (fail) |
| RGMII_RXC[0..2] | 161.89 to 193.72 MHz | 179.76 to 197.01 MHz | 145.99 to 191.06 MHz |
| QSPI_SCLK | 168.95 MHz | 152.88 MHz | 161.03 MHz |
| placement, router1 | 909 s, 3,259 s | 881 s, 3,764 s | 699 s, 4,094 s |
| failing core_clk endpoints, worst slack | 1,599, −2.172 ns | 1,844, −2.628 ns | 2,735, −2.541 ns |

Failing core_clk endpoints by group, start to end:

| Group | 78bbf51, seed 1 | 7ae5fa8, seed 1 | 7ae5fa8, seed 2 |
|---|---|---|---|
| scheduler's reset copy into the scheduler | 772, −1.461 | 2, −0.438 | 4, −0.624 |
| `res_in_valid` into `hkey_q` | 243, −1.942 | 256, −2.628 | 249, −1.657 |
| full pick, `block3` to `same4` | 1, −2.172 | 0 | 0 |
| slots' port-register reset copies into the arrival queues | 129, −1.164 | 114, −1.465 | 172, −1.095 |
| `link_down` into the framing | 6, −1.546 | 2, −0.011 | 12, −1.611 |
| the parser's restart copy into the parser | 99, −0.664 | 174, −1.583 | 114, −1.194 |
| flow context's reset copy into the event holding registers | 0 | 117, −0.885 | 410, −2.541 |
| register file into the key unit | 1, −0.498 | 283, −1.342 | 383, −2.102 |
| a link's reset copy through the crossbar into the port queues | 0 | 223, −0.737 | 94, −0.761 |
| a link's egress reset and restart into `retx_timer` | 16, −0.761 | 21, −2.130 | 19, −2.246 |

The scheduler's group is gone, so 7ae5fa8 fixed what it aimed at, but
core_clk fell by 5 MHz. Other single registers far from their loads took
its place: `res_in_valid`, which drives the result queue and all 128
enables of the key unit's H, the flow context's reset copy in the enables
of the event holding registers, and the register file's `inst_valid` in
the key unit's capture of an install. sram_cap_clk misses on both seeds
(116.99 and 120.77 MHz against 125 MHz), which the anchored run of 78bbf51
met.

### Path fixes on 7ae5fa8, anchored, seed 1

We cut the groups of these runs at their cause, on main at 30560d4 (the
RTL of 7ae5fa8), and placed the result with the same command and seed,
`--sdf` added. Run 30 of the flow context's out-of-context record gives
the flow context's changes in full: the full pick's compare with the
pointer a stage earlier, a capture strobe for H registered beside the
result registers, the arrival queues written from registers a cycle after
the take, and the lanes' flows of the scheduler written without the
reset. In the link, the parser's write register loads without the reset
and the restart, which now hold back only `wr_valid`, and the framing
takes `link_down` from a copy of its own in `u_rxq_rst`. The framing so
enters restart a cycle after the net rises, in the same cycle as the
receive FIFO's core side. `make tb-top` passes 64 of 64, and `make
tb-rate` gives each of its 31 runs the same stream per link and worst wait
as the testbench document's last run on ab42d80, SKU B's `rate_chacha_1`
still failing on the flush bound alone (124.5 µs, 30 late bytes).

```
Warning: Max frequency for clock                   '$glbnet$core_clk': 125.39 MHz (FAIL at 156.25 MHz)
endpoints checked: 146079, failing at 6.4 ns: 476
worst slack -1.575 ns, total negative slack -240.3 ns
```

| | 7ae5fa8, seed 1 | with the fixes, seed 1 |
|---|---|---|
| placement estimate, core_clk and io_clk | 72.72, 123.30 MHz | 90.57, 112.94 MHz |
| core_clk | 110.77 MHz | 125.39 MHz |
| io_clk | 168.86 MHz | 166.61 MHz |
| sram_cap_clk | 116.99 MHz (fail) | 113.95 MHz (fail) |
| RGMII_RXC[0..2] | 179.76 to 197.01 MHz | 127.99 to 177.90 MHz |
| QSPI_SCLK | 152.88 MHz | 173.55 MHz |
| placement, router1 | 881 s, 3,764 s | 580 s, 3,607 s |
| failing core_clk endpoints, worst slack | 1,844, −2.628 ns | 476, −1.575 ns |
| total negative slack | −981.0 ns | −240.3 ns |
| `res_in_valid` into `hkey_q` | 256 | 0 |
| slots' port-register reset copies into the arrival queues | 114 | 0 |
| the parser's restart copy into the parser | 174 | 0 |
| `link_down` into the framing | 2 | 0 |
| register file into the key unit | 283 | 0 |
| a link's reset copy through the crossbar into the port queues | 223 | 0 |
| flow context's reset copy into the event holding registers | 117 | 0 |
| a link's egress reset and restart into `retx_timer` | 21 | 3, −0.300 ns |
| scheduler's reset copy into the scheduler | 2 | 12, −0.445 ns |
| domain reset into the register file's KEY and IV words | 183, −0.881 ns | 256, −1.575 ns |

The register file's install into the key unit, the crossbar's group and
the event holding registers were not touched by this run's changes and
left the list with the placement alone, so another seed can bring them
back. The last row is now the worst group, and it alone sets core_clk: the
domain reset `core_rst` reaches the enables of the eight KEY words through
three LUTs with 7.0 ns of routing, because the words were written in the
register file's reset block. Without it the run would reach about
140 MHz, where slot 2's job register (`job_in` to `align_in`, −0.756 ns),
the stage 12 outcome into the scheduler's `need_due` (29 endpoints,
−0.567 ns) and link 2's parser offset (−0.534 ns) come next.
`scripts/report_runs.py` finds the 457 crossing arcs within their bounds.
`make io-check` passes 33 of 34: the DQ input register to `rd_hold`
misses its half cycle by 0.388 ns, with `rd_hold` placed 53 rows from its
pin, which also sets the failing sram_cap_clk, as on both runs of 7ae5fa8
(the README's open item 7).

Run 31 of the flow context's record then took the reset off the enables
of the KEY and IV words and of the event holding registers. The same
command on that RTL (placement 768 s, router1 3,664 s) reached only
107.74 MHz on core_clk, with 1,057 failing endpoints (worst −2.882 ns,
total −493.5 ns). Every other clock passed, sram_cap_clk at 139.70 MHz.
The KEY words left the list, but this placement spread link 2's egress:
its reset copy into `retx_timer`'s set/reset (−2.882 ns) and the links'
own paths (180, 155 and 74 endpoints) lead. That group, a sync clear made
of the reset, `restart_enter`, `outstanding_tx` and `retx_clear`, was
left alone here and is the next to cut. The groups were counted by
`path_stats.py` only, not split as in the tables above.

### router2 on the same placement

Seed 1 of 7ae5fa8 was run again with `--router router2`, to see whether
the second router shortens the hour of router1. It did not converge:
overused wires fell from 103,904 in its first iteration to 15,203 in the
twelfth and rose again to 24,263 in the eighteenth, about 55 minutes in,
when it was stopped.

### SKU B on commit 7ae5fa8, anchored

With the block RAMs anchored, the static placer's spreading of SKU B again
stopped at 10 % overlap (COMB 86 %, FF 82 % before spacers), and its strict
legalisation of 82,026 cells had not finished after 95 minutes, when it
was stopped. HeAP with `--placer-heap-cell-placement-timeout 0` printed
nothing after "Running main analytical placer" for 42 minutes and was
stopped. nextpnr's simulated-annealing placer (`PLACER=sa`, anchored, on
the netlist of 4c4123a) placed 106,000 of 143,384 cells in its random
initial placement within eight minutes and then slowed to about 500 cells
in ten minutes, which would take some twelve hours, so it was stopped at
108,000. Anchoring the block RAMs does not make SKU B placeable, and
neither does another placer, so it needs a smaller netlist (Open 3 of
the README).

### SRAM data pin registers beside their pads: commit 4c4123a, seeds 1 and 2

`flow/pin_regs.py` (commit cd9116a) binds the 288 fabric flip-flops of the
72 DQ pads beside their pads before placement. It was first placed on the
netlist of 4c4123a (the two due orders, before the path fixes), anchored,
seeds 1 and 2; the anchor plan of that run left three of the scheduler's
new block RAMs to the placer. Both routes were slow: router1 took
6,941 and 6,562 s, against 3,764 and 4,094 s on 7ae5fa8.

| | 7ae5fa8, seed 1 | 7ae5fa8, seed 2 | with pin registers, seed 1 | with pin registers, seed 2 |
|---|---|---|---|---|
| sram_cap_clk | 116.99 MHz (fail) | 120.77 MHz (fail) | 330.91 MHz | 329.60 MHz |
| DQ input register to `rd_hold`, of 4.000 ns | 4.274 (−0.274) | 4.140 (−0.140) | 1.511 (2.489) | 1.517 (2.483) |
| io_clk flop to DQ cell, of 3.645 ns | 2.997 (0.648) | not recorded | 1.726 (1.919) | 1.726 (1.919) |
| `rd_hold` to io_clk flop, of 7.800 ns | 4.078 (3.722) | not recorded | 1.155 (6.645) | 1.155 (6.645) |
| `make io-check` | 33 of 34 | 33 of 34 | 34 of 34 | 34 of 34 |
| io_clk | 168.86 MHz | 138.01 MHz | 142.05 MHz | 93.46 MHz (fail) |
| core_clk | 110.77 MHz | 111.84 MHz | 112.66 MHz | 99.47 MHz |

The pin registers close the SRAM half cycle with 2.5 ns to spare, and on
seed 1 every clock but core_clk is met. Seed 1 packs with ecppack, and
`placement_A.png` now shows it. io_clk on seed 2
fails for another reason, the lone flip-flop of f73b3a7 seed 2 again:
`tx_mac.raw_valid` of link 2, whose set/reset is a LUT of its own, was
placed at (19,38) and its logic at (109,13), 9.66 ns of routing there and
back. The 453 crossing arcs are within their bounds.

### Commit 8aeed2b, anchored, seeds 1 to 4 (seeds 1 and 2 routed)

The RTL of 8aeed2b (the due orders, the path fixes of 66138f3 and the
shorter ChaCha20-Poly1305 `job_next`) was placed with the anchors and the
pin registers on seeds 1 to 4, and without the pin registers
(`PIN_REGS=0`) on seeds 1 and 2, all six side by side with the
netlist runs and CI. Placement took about 15 minutes each. When this
record was written all six were still in router1, with 35,000 to 59,000
arcs left after 3,600 to 4,300 s, so they have no routed figure. Their
placement estimates, which the routed figures have always exceeded by
30 to 50 MHz on core_clk:

| Run | core_clk | io_clk | sram_cap_clk |
|---|---|---|---|
| seed 1 | 66.88 MHz | 104.19 MHz | 335.12 MHz |
| seed 2 | 66.60 MHz | 103.47 MHz | 335.12 MHz |
| seed 3 | 66.05 MHz | 105.55 MHz | 335.12 MHz |
| seed 4 | 71.95 MHz | 105.55 MHz | 335.12 MHz |
| seed 1, no pin registers | 61.99 MHz | 102.81 MHz | 90.55 MHz |
| seed 2, no pin registers | 62.96 MHz | 97.23 MHz | 85.73 MHz |

Seed 2 finished routing after 6,344 s of router1, shortly after the rest
of this record: core_clk 103.40 MHz (fail); io_clk 159.95 MHz,
sram_cap_clk 330.91 MHz, RGMII_RXC[0..2] 167.25 to 175.04 MHz and
QSPI_SCLK 154.01 MHz, all met. Seed 1 finished after 6,589 s of router1
with core_clk at 103.76 MHz and every other clock met (io_clk 156.99,
sram_cap_clk 330.91, RGMII_RXC[0..2] 183.86 to 202.84, QSPI_SCLK 163.00
MHz). Both pass `make io-check` (34 of 34) and the crossing check (453
arcs, none outside its bound). The other four runs were stopped with the
session before they finished routing.

| | seed 1 | seed 2 |
|---|---|---|
| core_clk | 103.76 MHz | 103.40 MHz |
| failing core_clk endpoints at 6.4 ns | 1,457 | 1,481 |
| total negative slack | −908.2 ns | −832.0 ns |
| router1 | 6,589 s | 6,344 s |

`scripts/path_stats.py` on both SDFs puts the same path first on both
seeds, inside the link parser: `left_one` or `left_none` into the
`fetch` LUTs and on to the clock enables of the 32-bit `offset` counter
and `offset_next`, −3.24 ns on seed 1 and −3.27 ns on seed 2 (128 and 141
endpoints on link 2, 121 and 88 on link 1). It is 0.75 ns of logic and
8.88 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source g_link[2].u_link.u_parser.left_none_TRELLIS_FF_Q.Q
Info:    routing  3.05  3.45 Net g_link[2].u_link.u_parser.left_none (117,27) -> (72,42)
Info:    routing  1.44  5.07 Net g_link[2].u_link.u_parser.fetch_LUT4_Z_D[3] (72,42) -> (43,42)
Info:    routing  4.39  9.64 Net g_link[2].u_link.u_parser.fetch (43,42) -> (119,21)
```

The next groups are an AES-GCM slot's `out_bytes` into the set/reset of
`held_first` (−3.03 ns, seed 1 only), the key unit and a link's reset
into the key request slice (−1.94 and −1.87 ns), the flow context's reset
copy into the key unit's `key` enables (163 endpoints, −1.71 ns, seed 2),
the flow context's reset into the parsers' `await_grant` (−2.01 ns), the
slots' `job_in` into their issue registers (−1.30 to −1.70 ns) and the
scheduler's `due_busy` into `due_flow` (−1.48 ns).

### Path fixes after 8aeed2b

The groups above were taken at their cause on the RTL, outside the flow
context (whose own groups are in the record of SKU B's area).

The worst group is the link parser's byte fetch on links 1 and 2
(−3.24 and −3.27 ns on the two seeds, −1.48 ns on link 0). On seed 1
`left_none` sits at (117,27), the two LUTs of `fetch` at (72,42) and
(43,42), and the `offset` flip-flops that `fetch` enables at (119,21),
0.75 ns of logic and 8.88 ns of routing. In the SDF the LUTs lie 0.7 to
1.5 ns from the queue count `pending` and 2.5 to 2.8 ns from `left_none`
and `left_one`. `fetch` compared the count itself, and the queue with its
count is pulled toward the flow context by the parser's events, while
`offset` stays with the stream buffer and the framing. The count is now
compared before it is registered, as a `room` flag, so `fetch` is one LUT
of four flip-flops and the adder and compare sit on the queue's side of
a register. The decision is the same in every cycle.

Slot 2's beat holding registers (147 endpoints, −3.03 ns) had two causes.
Yosys made the pick of 8 in `held_first` a set/reset from a LUT of
`out_bytes`, and the 128-bit `held_data` was enabled by the core's
`out_valid`. The registers now load whenever they are empty, and
`held_first` and `held_long` are written as gates, which leaves them no
set/reset at all.

The key request slice's 96 enables (−1.94 ns from `word_sent`, −1.87 ns
from `u_txq_core_rst.rst_in`) were not fed by a link's reset. That
flip-flop is the last stage of `xrst_core`'s synchronizer, named after
one of its loads, and the SDF shows it driving the SRAM unit's `take`, its
FIFOs and the pool's reset copies. `xrst_core` holds every ready of the
SRAM unit low, as the SRAM unit's description requires, through the
request FIFO's `wr_ready` and the arbiter's `take`, and `key_ready` then
enabled the slice's output register. The slice is now a
two-entry queue whose entries load on the write side only, so
`key_ready` moves a pointer and no data enable. The same ready into the
parsers' `wr_valid` (−1.08 ns) is a single flip-flop per link and was left
alone. The parser's `await_grant` took the flow context's `ev_ready`, with
that unit's reset copy in it, into its enable (−2.01 ns on seed 2). The
take of a SPAN now sets it through a register, `span_taken`, which the
flush also reads, so the restart waits in exactly the same cycles. The
first netlist with that register showed Yosys turning the grant's clear
into a set/reset LUT of `await_grant`'s own, so the flag is written as
gates as well.

The transmitter's `raw_valid` and `next_valid` and the receiver's
`end_pending` are written as gates with the domain reset as their only
set/reset. Each had a set/reset LUT of its own, which stranded
`raw_valid` far from its logic on f73b3a7 and 4c4123a, seed 2.

Out-of-context figures in MHz, before on the RTL of 8aeed2b and after.
The link's before figures are run 62 of its record, whose link RTL is
that of 8aeed2b. The slot's were made on a clean copy of 8aeed2b's files
with the same `scripts/ooc.sh` command as `make ooc-slot`.

| Target, seed | Before | After | Worst path after |
|---|---|---|---|
| `ooc-link` core_clk, seed 1 | 208.86 | 215.61 | a reset copy, `u_core_rst`, into the framing's `plen` enables |
| `ooc-link` core_clk, seed 2 | 221.58 | 223.51 | the same |
| `ooc-link` io_clk, seeds 1 and 2 | 206.27, 219.68 | 188.89, 210.93 | |
| `ooc-link` rx_clk, seeds 1 and 2 | 205.76, 222.07 | 236.07, 217.86 | |
| `ooc-slot`, seed 1 | 206.40 | 222.57 | `eg_has_credit` into the `held_valid` enable |
| `ooc-slot`, seed 2 | 218.87 | 222.52 | `unit_popped` into `has_credit` |
| link unit, LUTs and flip-flops | 3,295 and 2,781 (run 59) | 3,310 and 2,788 | |
| slot, LUTs and flip-flops | 6,453 and 6,136 | 6,458 and 6,136 | |

The parser's fetch paths are no longer among the longest out of context.
Its longest paths after the change are the commit compare into
`left_none` (3.84 and 4.10 ns on seeds 1 and 2) and the queue count into
`room` (3.25 and 3.26 ns). Two earlier netlists were placed on the same
seeds: the parser's `room` and `span_taken` alone reached 207.60 and
205.85 MHz on core_clk, limited by the receive skid buffer and the egress
window clamp, and with the MAC flags added 219.68 and 219.35 MHz. No
change here touched those paths, so we read the differences as the spread
between netlists and seeds that the link's own record describes. The
`make ooc-link` target on the final sources reported seed 1's figures
and wrote its pass stamp.

Checks on the final sources, all with `BUILD=build-own`:

| Check | Result |
|---|---|
| `make lint` | both SKUs clean |
| `make tb-top` | 64 of 64, longest idle stretch of the work-conservation check 89 cycles, as on 8aeed2b |
| `make slot-test` | 42 of 42, and every scenario's summary line, cycle count included, equal to that of a clean copy of 8aeed2b |
| `make sram-test` | 11 of 11 |
| `make engine-test` | 13 of 13 (AES-GCM), 10 of 10 (ChaCha20-Poly1305) |
| `make tb-fourstate` | both SKUs pass |
| `make slot-boundary` | 0 of 100 slot ports unregistered |

No change moves a transfer by a cycle, and the slot's cycle counts bear
that out. `make tb-rate` on the merged tree (commit 693c9f6) passes 31 of
31 runs on seed 1, and every figure of its table (stream shares, late
bytes, worst waits, records) equals that of 8aeed2b in the testbench
document's "Last run". The netlist runs were not made.

Some groups were left alone:

- The AES-GCM slots' `job_in` into the core's issue registers and the
  fetch and align queue entries (35 to 95 endpoints a slot, −1.30 to
  −1.70 ns). The job port register must feed flip-flops only, and an
  extra stage would make every job a cycle later.
- `fetching` into the fetch enables of slot 4, whose logic is one LUT.
- The pool reset copies into the edge registers' clears, and a link's
  reset copy through the ring ready into the edge's write queue.
- The scheduler's due pick from `due_busy` to `due_flow` (−1.48 ns). A
  registered ready would move the pick by a cycle and needs the rate runs.

The device was not placed again, so none of these fixes has a routed
whole-device figure yet.

### Path fixes (693c9f6) and flow context area (3da0c7e), anchored, seeds 1 and 2

The path fixes above (commit 693c9f6) and then the flow context's area
changes with them (3da0c7e, the record of SKU B's area, "Flow context")
were placed and routed as before: SKU A, `FENCES=0 ANCHOR=1`, pin
registers, seeds 1 and 2, `--timing-allow-fail`, four runs side by side
with tests and other runs on the machine.

| | 8aeed2b seed 1 | 8aeed2b seed 2 | 693c9f6 seed 1 | 693c9f6 seed 2 | 3da0c7e seed 1 | 3da0c7e seed 2 |
|---|---|---|---|---|---|---|
| core_clk | 103.76 | 103.40 | 122.06 | 109.31 | 119.79 | 80.04 |
| io_clk | 156.99 | 159.95 | 143.31 | 147.10 | 154.82 | 156.01 |
| sram_cap_clk | 330.91 | 330.91 | 330.91 | 330.91 | 330.91 | 330.25 |
| RGMII_RXC[0..2] | 183.86 to 202.84 | 167.25 to 175.04 | 196.31 to 222.57 | 187.37 to 200.88 | 169.58 to 188.08 | 156.42 to 202.14 |
| QSPI_SCLK | 163.00 | 154.01 | 161.94 | 169.64 | 158.98 | 155.28 |
| logic cells / flip-flops | 64,875 / 61,639 | same | 64,953 / 61,450 | same | 64,478 / 58,600 | same |
| router1 | 6,589 s | 6,344 s | 6,982 s | 6,306 s | 5,695 s | 4,314 s |

All in MHz. Every clock but core_clk is met on all six runs, `make
io-check` passes 34 of 34 on each, and the crossing check finds 457 arcs
(453 on 8aeed2b), none outside its bound. The link parser's fetch is
not the critical path of any of the four new runs. These runs wrote no
SDF, so only nextpnr's critical path of each was read and the failing
endpoints were not counted. The path fixes gained 18 and 6 MHz
on the two seeds; seed 1 of 693c9f6 is the second-best core_clk of the
project after 125.39 MHz on the working tree of 66138f3.

What now limits each run is a register placed far from the logic it
feeds, not a logic depth:

```
693c9f6 seed 1: g_slot[0].u_slot.job_in[44] (73,21) -> issue_inner carry chain (9,86), 6.10 ns of routing
693c9f6 seed 2: g_link[2].u_link.u_core_rst copy (33,52) -> (79,27) -> parser state set/reset (20,62), 8.11 ns of routing
3da0c7e seed 1: g_slot[2].u_slot.job_in[56] (59,23) -> (59,47) -> issue_last (113,72), 7.23 ns of routing
3da0c7e seed 2: g_slot[2].u_slot.u_unit_q pop (107,74) -> distributed RAM (41,21) -> pack_out (108,84), 11.74 ns of routing
```

The slots' `job_in` is the slot's own port register, and without fences
nothing keeps it near its slot: its one input net comes from the key unit
in the flow context, so the placer leaves it there, 60 to 70 rows from the
issue logic. Seed 2 of 3da0c7e left one distributed RAM tile of slot 2's
unit queue 66 columns and 53 rows from the rest of the slot, where the
legaliser found a free tile. Both are placement faults of the unfenced
flow at this fill; the fences are meant to prevent them (the fenced flow
is blocked by the shell's area, DR-42). A rule that would take the
`job_in` path off the critical list without fences, two cycles from
`job_in` to the issue registers because a job waits there at least that
long, needs a proof or an assertion of that wait and was not tried.

### SKU B on 8aeed2b, 3da0c7e and b2fdb11, anchored, no time limit

The static placer's strict legaliser gives up by itself after eight
iterations per cell (nextpnr `placer_static.cc`, "Unable to find legal
placement"), so SKU B was left to run without a limit this time:

| Netlist | Flip-flop tiles (`scripts/tile_demand.py`) | Seeds | Strict legalisation |
|---|---|---|---|
| 8aeed2b | 9,106 (87.1 %) | 1, 2 | 82,219 cells, not ended after 94 minutes, stopped to free the machine |
| 3da0c7e | 8,719 (83.4 %) | 1, 2 | 78,971 cells; seed 2 stopped after 95 minutes for the machine's load; seed 1 not ended after 3 h 30 min, still running at the landing |
| b2fdb11 | 8,643 (82.7 %) | 1 | 78,405 cells, not ended after 2 h 45 min, still running at the landing |

Neither the placer's own limit nor a placement was reached, so SKU B still
has no placement on any of these netlists.

### Commit b2fdb11, anchored, seeds 1 to 4

The tree of this round (the path fixes, the flow context's area and the
shell's job register) on four seeds, SKU A, as above:

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 114.26 | 121.42 | 112.46 | 114.55 |
| io_clk | 169.09 | 168.49 | 163.45 | 171.76 |
| sram_cap_clk | 330.91 | 330.91 | 330.91 | 330.91 |
| RGMII_RXC[0..2] | 170.85 to 196.46 | 177.24 to 202.43 | 174.58 to 202.76 | 166.83 to 184.33 |
| QSPI_SCLK | 175.75 | 170.33 | 168.46 | 179.05 |
| router1 | 4,474 s | 5,225 s | 5,579 s | 5,502 s |

All in MHz; 64,524 logic cells, 57,988 flip-flops and 128 EBR. Every
clock but core_clk is met on all four seeds, `make io-check` passes 34 of
34 on each and the crossing check finds 453 arcs, none outside its bound.
The spread of core_clk over four seeds is 9 MHz, against up to 31 MHz
before. Seeds 1 and 2 end in the scheduler's due pick (`due_busy` and
`head_due` into `due_link` and `due_valid`, six LUTs with 1.65 and 1.84 ns
of logic), the group that the path fixes left alone because a registered
ready would move the pick by a cycle. Seed 3 ends in slot 2's unit queue
again, a distributed RAM tile away from its slot (8.14 ns of routing), and
seed 4 in link 2's reset copy into its parser (7.69 ns of routing).
`runs/placement_A.png` now shows seed 1.

### Commit aaea482, both SKUs, anchored, seeds 1 to 4

The synthesis of this round (small adders in LUTs, set/resets from logic
folded into the data, unread carry ends let go for nextpnr), the
ChaCha20-Poly1305 ring copies in registers, the scheduler's full bits and
the SRAM unit's reset fix, run as before (`make pnr FENCES=0 ANCHOR=1`,
static placer, `--timing-allow-fail`, `--sdf` added) on four seeds of each
SKU side by side. Why SKU B now places is in the SKU B area record, "Logic
cells, carry ends and control sets".

SKU A:

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 117.61 | 125.75 | 124.84 | 116.70 |
| io_clk | 160.57 | 152.11 | 163.83 | 157.85 |
| sram_cap_clk | 325.10 | 330.25 | 330.91 | 330.25 |
| RGMII_RXC[0..2] | 196.89 to 214.87 | 196.70 to 206.36 | 193.05 to 220.02 | 197.28 to 213.72 |
| QSPI_SCLK | 178.99 | 190.11 | 180.64 | 172.27 |
| failing core_clk endpoints at 6.4 ns, worst slack | 396, −2.103 ns | 504, −1.552 ns | 378, −1.610 ns | 364, −2.169 ns |
| placement, router1 | 846 s, 4,769 s | 999 s, 4,549 s | 832 s, 4,070 s | 819 s, 4,289 s |

All in MHz; 64,513 logic cells, 58,031 flip-flops and 128 EBR. Every
clock but core_clk is met on all four, `make io-check` passes 34 of 34 on
each and the crossing check finds 457 arcs, none outside its bound. Seed 2
gives the best core_clk of any run so far (125.75 MHz), and the four seeds
average 121.2 MHz against 115.7 MHz on b2fdb11. The failing endpoints
(`scripts/path_stats.py`) fall to 364 to 504. All four seeds end in the
same group: link 1's `restart_parse` into the parser's `left_one`,
`acc_be` and `gathered` (−1.55 to −2.17 ns). The parser's clear is
`rst || restart`, a set/reset from logic, which the folding now puts in
front of the compare of `left_one` as data. A single registered clear for
the parser would keep it on the set/reset input. Next come the scheduler's
`parked_flow` into `park_hit` and `due_busy` into `due_flow` (−1.36 to
−1.84 ns) and slot 0's `job_in` into `fetch_in` (−1.41 ns on seed 3).
`runs/placement_A.png` now shows seed 1.

SKU B, the same commands:

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| placement | 1,798 s | 1,719 s | 1,235 s | 1,525 s |
| placer's core_clk estimate | 81.84 | 68.61 | 69.77 | 66.60 |
| router1 | 5,184 arcs left after 12,159 s | finished in 11,199 s | 35,175 left after 11,670 s | 9,375 left after 10,745 s |

Of about 338,200 arcs. Seed 2 routed with core_clk at 101.19 MHz, io_clk
156.69, sram_cap_clk 321.54, RGMII_RXC[0..2] 195.62 to 210.26 and
QSPI_SCLK 173.73 MHz, so every clock but core_clk is met; `make io-check`
passes 34 of 34 and the crossing check finds 457 arcs, none outside its
bound. 68,581 logic cells, 67,489 flip-flops, 132 EBR and 32 MULT18X18D.
Its worst path is slot 2's unit queue again: a distributed RAM tile
placed at (87,26) between the valid register at (123,77) and its load at
(115,86), 9.13 of 9.88 ns in routing. `scripts/path_stats.py` counts
1,626 failing core_clk endpoints (worst −3.482 ns), 389 and 204 of them
inside the ChaCha20-Poly1305 slots 3 and 4, 139 in slot 2 and 138 in the
scheduler. The other three seeds were still in
router1 when this was written, slower than SKU A's hour and a quarter
because the device is fuller (the router's queue fell by about 7,000 arcs
in each quarter hour near the end). `runs/placement_B.png` shows seed 1,
drawn from a placement-only run of the same netlist and seed
(`--no-route --write`, `scripts/placed_tsv.py`), whose placement log is
the same as the routed run's line for line.

### Commit 08585bb, SKU A, anchored, seeds 1 to 4

The link unit's restart clears now come from one register each, whose
input is the reset or the restart entry (link unit, "Status and
resets"), and the ring ready has its own reset copy. Everything else is
as on aaea482 with the slot boundary of 89e1ea2. The same commands as
before (`make pnr FENCES=0 ANCHOR=1`, static placer,
`--timing-allow-fail`, `--sdf`), four seeds side by side on a machine that
also ran four SKU B seeds, one 560-flow run and two out-of-context runs.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 130.98 | 118.08 | 129.82 | 130.62 |
| io_clk | 153.82 | 151.52 | 158.53 | 154.51 |
| sram_cap_clk | 330.91 | 330.91 | 330.25 | 330.91 |
| RGMII_RXC[0..2] | 183.45 to 201.13 | 198.26 to 218.87 | 205.13 to 215.94 | 189.79 to 214.09 |
| QSPI_SCLK | 168.41 | 172.56 | 188.08 | 192.53 |
| failing core_clk endpoints at 6.4 ns, worst slack | 152, −1.235 ns | 245, −2.069 ns | 217, −1.303 ns | 155, −1.256 ns |
| placement, router1 | 866 s, 4,531 s | 1,078 s, 4,538 s | 846 s, 3,882 s | 1,066 s, 4,352 s |

All in MHz; 63,970 logic cells, 58,043 flip-flops and 128 EBR. Every
clock but core_clk is met on all four, `make io-check` passes 34 of 34 on
each and the crossing check finds 457 arcs, none outside its bound.
Three seeds reach 129.82 to 130.98 MHz, the best figures so far, and the
four average 127.4 MHz against 121.2 MHz on aaea482. The failing endpoints
fall from 364 to 504 to 152 to 245. The parser's clear is gone from the
lists; what leads now:

- seed 1: the scheduler's due pick (`head_due` into `due_flow`, −1.235 ns),
  which commit 3c14318 changes;
- seed 2: stage request 507 into the key unit's queue, a distributed RAM
  placed away from it (−2.069 ns);
- seed 3: link 1's `message_seen` into the block overhead count's enable
  (−1.303 ns), given a register of its own in 126610a;
- seed 4: link 2's `restart_parse` into the parser's byte enables through
  `move` (−1.256 ns), taken out in 9849a03.

Seed 1 packed with ecppack (not committed).

### 560 flows, SKU A, commit 08585bb, seed 1

The first place and route of the 560-flow build (`FLOWS=560`, the same
commands, seed 1). `flow/anchor.py` found sites for 129 of its 151 block
RAMs and left 22 of the flow context's to the placer.

| | seed 1 |
|---|---|
| core_clk | 132.22 MHz |
| io_clk, sram_cap_clk | 161.19, 330.91 MHz |
| RGMII_RXC[0..2], QSPI_SCLK | 207.17 to 216.26, 170.01 MHz |
| failing core_clk endpoints at 6.4 ns, worst slack | 110, −1.163 ns |
| placement, router1 | 956 s, 4,454 s |

64,406 logic cells, 58,780 flip-flops and 151 EBR (128 at 512 flows).
Every clock but core_clk is met, `make io-check` passes 34 of 34 and the
crossing check finds 457 arcs, none outside its bound. The worst path is
stage 4's egress room into stage 5's `egress_ok` (−1.163 ns), and 49 of
the 110 failing endpoints are the scheduler's due pick, which 3c14318
changes. SKU B at 560 flows was not run.

### Commit 126610a, SKU A, anchored, seeds 1 to 4

On top of 08585bb: the scheduler's registered picks (3c14318 and
05dd275, flow context run 33), the retried key preparations (93d8eef) and
the framing's second message register (126610a). The same commands, four
seeds side by side.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 124.29 | 131.73 | 131.34 | 130.43 |
| io_clk | 153.23 | 163.08 | 154.82 | 164.74 |
| sram_cap_clk | 330.91 | 330.91 | 326.16 | 330.91 |
| RGMII_RXC[0..2] | 198.45 to 212.90 | 171.82 to 207.38 | 192.42 to 206.91 | 210.13 to 218.39 |
| QSPI_SCLK | 161.11 | 162.00 | 160.49 | 167.17 |
| failing core_clk endpoints at 6.4 ns, worst slack | 163, −1.646 ns | 123, −1.191 ns | 166, −1.214 ns | 142, −1.267 ns |
| placement, router1 | 513 s, 2,593 s | 597 s, 2,733 s | 761 s, 3,378 s | 553 s, 2,815 s |

All in MHz; 64,042 logic cells, 58,119 flip-flops and 128 EBR. Every
clock but core_clk is met on all four, `make io-check` passes 34 of 34 on
each and the crossing check finds 457 arcs, none outside its bound. Seed
2 gives 131.73 MHz, the best figure so far; the four average 129.4 MHz
against 127.4 MHz on 08585bb, with 123 to 166 failing endpoints. The
due pick and the parked compare have left the lists. What leads:

- seeds 1 and 3: link 2's parser `fetched` into `room` (−1.646 and
  −1.214 ns). `fetched` is still the same flip-flop as `in_flight[0]`
  (synthesis merges the two), and its loads on the fetch side pull it
  away from the queue's room count;
- seeds 2 and 4: result queue 0's read pointer into `res_offer`
  (−1.191 and −1.267 ns), and on seed 4 the key unit's `job_engine` into
  the job register's valid and `prep_taken` (−1.098 ns);
- on seed 1 the scheduler's new turn count (`turn_chacha` into the
  enables of `turn_rest`, −1.600 ns), which commit 04c9a46 changes again.

Router1 took 2,593 to 3,378 s against 3,882 to 4,538 s on 08585bb, with
fewer runs beside it.

### Commit 04c9a46, SKU A, anchored, seeds 1 to 4

On top of 126610a: the parser's gather register vacated without the
restart term (9849a03) and the flow context's changes of its run 34 (lane
history from a registered outcome, the register file read, the key
table's address and data, the span and switch room compares, the turn
outcome and the source grant's room). The same commands, four seeds side
by side.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 131.73 | 137.08 | 133.14 | 136.24 |
| io_clk | 151.47 | 159.18 | 167.06 | 156.35 |
| sram_cap_clk | 330.91 | 326.37 | 330.91 | 330.91 |
| RGMII_RXC[0..2] | 189.07 to 218.15 | 187.02 to 218.77 | 186.92 to 208.33 | 202.27 to 210.35 |
| QSPI_SCLK | 186.60 | 179.15 | 167.14 | 172.24 |
| failing core_clk endpoints at 6.4 ns, worst slack | 216, −1.191 ns | 87, −0.895 ns | 203, −1.111 ns | 146, −0.940 ns |
| placement, router1 | 443 s, 2,435 s | 351 s, 2,135 s | 407 s, 2,198 s | 480 s, 2,417 s |

All in MHz; 63,752 logic cells, 58,135 flip-flops and 128 EBR. Every
clock but core_clk is met on all four, `make io-check` passes 34 of 34 on
each and the crossing check finds 457 arcs, none outside its bound. All
four seeds are above every earlier run: they average 134.5 MHz against
129.4 MHz on 126610a and 121.2 MHz on aaea482, and seed 2 reaches
137.08 MHz with 87 failing endpoints. The flow context has mostly left
the lists. What leads now are the link units:

- the parser's `length_bad` and `flow_bad` into the enables of the event
  register `ev` and of `span_flow` (seeds 1, 3 and 4, −0.74 to −1.11 ns);
- the framing's walk, `sum` into `fitting` (seed 4, −0.940 ns);
- slot 2's `unit_popped` into `has_credit` (seed 2, −0.895 ns) and link
  2's `free_hold` into the scheduler's `link_ok` (−0.798 ns);
- stage request 507 into `early6` in the flow context (seed 1,
  −1.191 ns).

Seed 2 packed with ecppack (not committed). `runs/placement_A.png` now
shows seed 2.

### SKU B on commit 08585bb, anchored, seeds 1 to 4

The same commands as for SKU A, started beside the SKU A runs of 08585bb.
All four seeds placed (placer's core_clk estimates 70.69 to 76.41 MHz).

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 111.61 | see below | 101.38 | 112.31 |
| io_clk | 155.09 | | 155.67 | 152.09 |
| sram_cap_clk | 321.96 | | 321.75 | 321.96 |
| RGMII_RXC[0..2] | 186.81 to 190.62 | | 185.12 to 196.39 | 183.05 to 211.77 |
| QSPI_SCLK | 153.42 | | 164.91 | 146.93 |
| failing core_clk endpoints at 6.4 ns, worst slack | 1,499, −2.560 ns | | 928, −3.464 ns | 1,296, −2.504 ns |
| placement, router1 | 964 s, 11,420 s | 1,375 s, more than 11,400 s | 1,248 s, 10,362 s | 1,255 s, 10,822 s |

All in MHz; 68,038 logic cells, 67,501 flip-flops, 132 EBR and 32
MULT18X18D. Every clock but core_clk is met on seeds 1, 3 and 4,
`make io-check` passes 34 of 34 on each and the crossing check finds 457
arcs, none outside its bound. Seeds 1 and 4 give 111.61 and 112.31 MHz,
the best SKU B figures so far (101.19 MHz on aaea482 seed 2). Seed 2 still
had about 5,000 arcs to route after 11,400 s of router1 when this was
written. Router1 again takes about three hours, two and a half times
SKU A's, and most of the failing endpoints are inside the engine slots:

- seeds 1 and 4: slot 4's reset copy `u_rst` into the enables of the
  ChaCha20-Poly1305 slot's `job_next` (−2.560 and −2.504 ns), with 365
  and 336 failing endpoints in slot 4 and 226 and 393 in slot 3;
- seed 3: slot 2's unit queue again, a distributed RAM whose read reaches
  `half` through 3.46 ns of negative slack, as on aaea482.

Seed 4 packed with ecppack (not committed). `runs/placement_B.png` now
shows seed 4.

### Commit a53d964, SKU A, anchored, seeds 1 to 4

On top of 04c9a46: the parser's event and span registers load in the
decode step without the field checks, and its first fetch stage is a
cell of its own instead of the merged `fetched`. The same commands.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 136.07 | 115.66 | 131.11 | 121.17 |
| io_clk | 151.72 | 149.30 | 150.47 | 155.30 |
| sram_cap_clk | 330.91 | 330.91 | 327.23 | 330.91 |
| RGMII_RXC[0..2] | 203.96 to 218.87 | 213.58 to 216.59 | 194.21 to 217.96 | 178.76 to 207.56 |
| QSPI_SCLK | 161.32 | 173.01 | 159.03 | 170.04 |
| failing core_clk endpoints at 6.4 ns, worst slack | 81, −0.949 ns | 242, −2.246 ns | 81, −1.227 ns | 108, −1.853 ns |
| placement, router1 | 453 s, 2,934 s | 408 s, 1,938 s | 339 s, 2,045 s | 535 s, 2,199 s |

All in MHz; 63,780 logic cells and 58,138 flip-flops. Every clock but
core_clk is met on all four, `make io-check` passes 34 of 34 on each and
the crossing check finds 457 arcs, none outside its bound. The parser's
field checks have left the lists, and seeds 1 and 3 have the fewest
failing endpoints of any run (81). But the four seeds average 126.0 MHz
against 134.5 MHz on 04c9a46: seeds 2 and 4 end in stage request 114
into the flow context's `early6` (−2.246 and −1.853 ns), a path that
04c9a46 had at −1.191 ns on one seed. Splitting `in_flight[0]` from
`fetched` did not help: its new cell still leads seeds 1 and 3 into
`room` (−0.949 and −1.227 ns), so the room count needs another form. The
change is kept, because it is the same cycle for cycle and removes a
group, but the best figure stays 04c9a46's 137.08 MHz.

### SKU B on commit 126610a, anchored, seeds 1 and 2

Started beside the SKU A runs of 126610a. Seed 1 routed in 9,642 s of
router1 (placement 687 s): core_clk 118.96 MHz, the best SKU B figure so
far, io_clk 149.32, sram_cap_clk 321.54, RGMII_RXC[0..2] 185.80 to
203.29 and QSPI_SCLK 137.63 MHz, so every other clock is met; `make
io-check` passes 34 of 34 and the crossing check finds 457 arcs, none
outside its bound. 68,110 logic cells, 67,577 flip-flops. 773 failing
endpoints, 231 of them in slot 4, which again leads: its reset copy
`u_rst` into the enables of `job_next` and into `push_record` (−2.006
ns). Seed 2 had about 8,000 arcs left after 9,800 s when this was
written; seed 2 of 08585bb had about 3,600 left after 12,900 s and was
stopped at the end of the session.

### Commit d2e12d1, SKU A, anchored, seeds 1 to 4

On top of a53d964: the flow context decodes a dispatch's link in stage 4
and keeps two copies of the link field (one for the key unit's job, one
for the per-link answers), each slot input of the crossbar and its grant
take their own copy of the ring's ready, the ChaCha20-Poly1305 core's
ports their own reset copy, the clock monitors a reset copy, and the
parser's room count leaves out the first fetch stage (the last change was
replaced by 448d181, work conservation run 12). The same commands.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 134.17 | 134.03 | 130.96 | 139.41 |
| io_clk | 150.40 | 146.07 | 151.70 | 147.32 |
| sram_cap_clk | 330.91 | 330.91 | 330.91 | 330.91 |
| RGMII_RXC[0..2] | 196.16 to 213.31 | 174.22 to 217.77 | 198.73 to 210.35 | 192.49 to 206.19 |
| QSPI_SCLK | 179.73 | 166.81 | 181.55 | 174.61 |
| failing core_clk endpoints at 6.4 ns, worst slack, total | 118, −1.053, −31.1 ns | 122, −1.061, −49.0 ns | 73, −1.236, −22.2 ns | 79, −0.773, −20.2 ns |
| placement, router1 | 361 s, 2,452 s | 598 s, 2,260 s | 494 s, 2,399 s | 445 s, 2,589 s |

All in MHz; 63,769 logic cells and 58,169 flip-flops. Seed 4 gives
139.41 MHz, the best core_clk of the project (137.08 MHz on 04c9a46), and
the four seeds average 134.6 MHz (126.0 on a53d964, 134.5 on 04c9a46).
Every other clock is met on all four, `make io-check` passes 34 of 34 on
each, the crossing check finds 457 arcs, none outside its bound, and
`make hold-check` finds no hold failure on any clock (worst 0.317 ns on
core_clk, an AES-GCM state register into its S-box block RAM's address).
Stage request 114 into `early6` has left the lists. What leads now, by
`path_stats.py --trace`:

- the AES-GCM slots' `job_in` into `fetch_in` (−0.54 to −0.70 ns): `job_in`
  sits by the shell's port register, 48 rows from the slot, and the job
  count's carry chain follows the route;
- link 2's egress `ack_ok` and `issue_go` into `snd_nxt` (−0.98 ns),
  through a `goback_act` LUT placed 30 columns away beside the go-back
  counter;
- the framing's `restart_parse` into parser state (−0.85 ns), with link 1's
  parser placed at (23,66), 74 columns and 58 rows from its framing;
- the key unit's `word_sent` into the key slice's entry RAM (−0.79 ns)
  through a carry chain that the byte select's index arithmetic became;
- result queue 0's read pointer into `res_offer` (−1.02 ns), a chain of
  five queue outputs.

377b2cb takes on the first, second and fourth.

### Commit 377b2cb, SKU A, anchored, seeds 1 to 4, and 560 flows

On top of d2e12d1 and 448d181 (the parser's room flag picked by a copy of
its first fetch stage, cycle for cycle the same as before d2e12d1): the
AES-GCM slot forms both job counts from `job_in` and lets the first tail
select, the egress counts a go-back a cycle late, and the key unit picks
its entry word and address without arithmetic on `word_sent`.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 124.60 | 130.92 | 128.63 | 136.44 |
| io_clk | 150.42 | 144.26 | 148.72 | 144.76 |
| sram_cap_clk | 328.95 | 330.25 | 327.01 | 330.91 |
| RGMII_RXC[0..2] | 185.60 to 217.06 | 192.23 to 200.60 | 202.18 to 226.55 | 193.35 to 204.46 |
| QSPI_SCLK | 185.32 | 183.28 | 168.55 | 188.64 |
| failing core_clk endpoints at 6.4 ns, worst slack, total | 185, −1.626, −115.9 ns | 203, −1.238, −65.4 ns | 156, −1.374, −46.3 ns | 131, −0.929, −37.1 ns |
| placement, router1 | 572 s, 2,781 s | 543 s, 3,007 s | 487 s, 2,618 s | 487 s, 2,582 s |

All in MHz. Every other clock is met on all four, `make io-check` passes
34 of 34 on each, 457 crossing arcs are within their bounds, and `make
hold-check` passes on every clock of each run. The average falls to
130.1 MHz (134.6 on d2e12d1). The job count, `snd_nxt` and key slice
paths have left the lists. The parser's room is back in them in a new
form: the flag is now picked by `in_flight_echo` in front of `fetch`, and
with link 2's queue at (22,51) and its buffer at (122,23) the route alone
is 5.5 ns (`room_idle` into `offset`, −1.63 ns on seed 1). Slot 4's
`fetching` into `fetch_dw` follows (−0.91 to −1.37 ns), through an
`issue` LUT placed 50 columns from the fetch registers. The parser's
halves are a placement problem more than a logic one: its queue follows
the event and write ports toward the flow context's holding registers
and the SRAM unit, and its buffer stays with the link.

560 flows, seed 1 of the same commit: core_clk 133.82 MHz, io_clk 157.58,
sram_cap_clk 321.96, RGMII_RXC[0..2] 203.46 to 222.12 and QSPI_SCLK 169.09
MHz, so every other clock is met; io-check 34 of 34, 457 crossing arcs
within their bounds, hold met on every clock. 151 EBR (129 bound by the
anchors, 22 left to the placer), 64,218 logic cells and 58,916
flip-flops; placement 501 s, router1 2,353 s.

### SKU B on commit d2e12d1, anchored, seeds 1 to 4

Started with the SKU A runs of d2e12d1. The first SKU B runs with the flow
context cones of 04c9a46, the parser changes of a53d964 and d2e12d1's
reset copies (the ChaCha20-Poly1305 ports and the ring's ready).

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 130.68 | 133.60 | 119.85 | unfinished |
| io_clk | 146.71 | 154.87 | 159.13 |  |
| sram_cap_clk | 321.54 | 321.75 | 321.96 |  |
| RGMII_RXC[0..2] | 204.79 to 214.27 | 188.29 to 226.91 | 194.21 to 209.34 |  |
| QSPI_SCLK | 156.59 | 149.97 | 172.83 |  |
| failing core_clk endpoints at 6.4 ns, worst slack, total | 235, −1.252, −58.3 ns | 308, −1.085, −99.6 ns | 362, −1.944, −106.8 ns |  |
| placement, router1 | 643 s, 11,010 s | 625 s, 7,972 s | 723 s, 10,598 s | 526 s, over 13,200 s |

All in MHz; 67,841 logic cells and 67,629 flip-flops. On every finished
seed every other clock is met, `make io-check` passes 34 of 34, 457
crossing arcs are within their bounds and `make hold-check` finds no hold
failure (worst 0.263 ns on core_clk, seed 2). Seed 2's 133.60 MHz is the
best SKU B figure (118.96 MHz on 126610a, 101.38 to 112.31 on 08585bb),
and the failing endpoints fall from 773 to 235 to 362. Slot 4's reset copy
into `job_next` has left the lists. What leads now:

- the AES-GCM slots' `job_in` into `fetch_in` (−1.09 ns on seed 2), which
  377b2cb takes on;
- the ChaCha20-Poly1305 slot's `next_valid` into the 370 enables of
  `job_next` (−0.89 ns, slot 3), and the core's `inject` loop (−1.13 to
  −1.18 ns on seeds 1 and 3);
- the scheduler's full pick (`low_mask0` into `after1`, −1.00 ns) and
  `link_ok` into the open flags;
- result queue 0's read pointer into `res_offer` (−1.25 ns, seed 1) and
  `eg_room4` into `egress_ok5` (−1.94 ns, seed 3).

Router1 still takes two to three hours.

### Event and span write slices (9d35439), SKU A, seeds 1 to 4: tried, not kept

9d35439 put a two-entry slice on each link's events to the flow context
and on its span writes to the SRAM unit, so that the parser's ports to
them could stretch and the parser sit by its buffer. The four seeds gave
134.57, 130.92, 122.88 and 133.10 MHz (130.4 on average, 130.1 on 377b2cb
and 134.6 on d2e12d1), every other clock met. The parsers did not move:
on seed 1 their cells sit at (32,49), (39,53) and (43,49), 30 to 70
columns and 40 rows from their framings, and link 2's room flag into the
fetch enables still leads three seeds (−1.03 to −1.74 ns). What pulls the
parsers there was not found. The slices also cost SKU B's rate runs:
with them `make tb-rate` had `rate_chacha_64` seal 272 bytes late with a
wait of 159.1 µs and `rate_chacha_full` fall to 97.7 % on link 0, so
b424d8b reverted them.

### Parsers in boxes beside their framings (PARSER_REGIONS=1), SKU A, commit 482298e

The same netlist as 377b2cb (the RTL has not changed since), with
`flow/parser_regions.py` constraining each link's parser (945 to 1,148
cells) to a box of rows 2 to 30 beside its framing and block RAMs (link 0
columns 40 to 66, link 1 68 to 96, link 2 97 to 124). The static placer
legalised with the boxes in the usual time.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 148.52 | 146.69 | 137.14 | 139.53 |
| io_clk | 137.31 | 127.65 | 148.17 | 131.29 |
| sram_cap_clk | 330.91 | 330.91 | 325.95 | 330.91 |
| RGMII_RXC[0..2] | 193.27 to 210.75 | 217.34 to 223.46 | 207.77 to 219.20 | 185.67 to 203.71 |
| QSPI_SCLK | 167.59 | 176.77 | 181.65 | 193.57 |
| failing core_clk endpoints at 6.4 ns, worst slack, total | 27, −0.333, −5.5 ns | 38, −0.417, −5.2 ns | 46, −0.892, −8.5 ns | 16, −0.767, −3.7 ns |
| placement, router1 | 536 s, 2,561 s | 785 s, 2,540 s | 625 s, 2,526 s | 859 s, 2,572 s |

All in MHz. Seed 1's 148.52 MHz is the best core_clk of the project by
9 MHz, the four seeds average 143.0 MHz (134.6 on d2e12d1), and they have
16 to 46 failing endpoints (73 to 122 on d2e12d1). Every other clock is
met on all four (io_clk has the least margin, 127.65 MHz on seed 2), `make io-check` passes 34 of
34, 457 crossing arcs are within their bounds and `make hold-check` finds
no hold failure. The parser's room flag and the framing's restart have
left the lists; what is left is inside the flow context: the scheduler's
`link_ok` into the open flags (−0.33 ns), the key unit's `job_q_valid`
loop (−0.33 and −0.89 ns) and the result queues into `res_offer` (−0.32
and −0.65 ns). The boxes
are a floorplan change, so they stay off by default until the review rows
for their sizes are written, and SKU B has not been run with them.

### Flow context and slot port paths, SKU A, commits 6308032 and b1676b7

The failing endpoints of 482298e were cut at their cause, each change
cycle for cycle the same as before (`make tb-top` 66 of 66, `make tb-rate`
31 of 31, `make tb-long` 176 of 176 and `make slot-test` 44 of 44 with
logs identical to 51e975b's, four-state both SKUs on 6308032). The egress
loads `eg_free` as a register; the key unit keeps a one-hot job valid
beside its job register and takes a job by an AND-OR with the boundaries'
ready bits; the result pick is registered one-hot; a late result's link is
flagged in stage 4; the ChaCha20-Poly1305 slot's `job_next` loads in
quarters from copies of `next_valid`. The parser boxes end at row 29 from
here on, inside the shell region. Every run is anchored with the boxes,
`--timing-allow-fail`.

6308032 also gave `link_ok` eight copies, one for each four groups of the
full pick. That moved the long wire in front of the copies: the compare of
`need` with `eg_free` now fed registers all over the scheduler, and every
seed failed on it (−0.92 to −1.94 ns). b1676b7 (with 2d1512f) keeps one
`link_ok` beside its compare and works out the lane gate eight times, each
from its own copy of the phase, beside the groups it opens. It also gives
the full pick's low mask a copy per block and sums the slots' result
bytes a cycle ahead.

| | 6308032 s1 | s2 | s3 | s4 | b1676b7 s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|---|---|---|
| core_clk | 136.69 | 119.90 | 132.45 | 122.87 | 146.76 | 141.84 | 148.68 | 143.29 |
| io_clk | 130.84 | 133.78 | 136.99 | 132.07 | 137.27 | 131.22 | 132.94 | 138.48 |
| RGMII_RXC lowest | 207.81 | 177.94 | 204.46 | 167.87 | 192.09 | 197.55 | 207.51 | 196.23 |
| QSPI_SCLK | 171.14 | 189.18 | 183.86 | 170.18 | 185.12 | 184.88 | 176.24 | 173.34 |
| failing endpoints, worst slack | 31, −0.916 | 78, −1.940 | 22, −1.150 | 37, −1.739 | 60, −0.414 | 30, −0.650 | 15, −0.326 | 15, −0.579 |
| placement, router1 (s) | 677, 2,678 | 561, 2,482 | 527, 2,437 | 542, 2,053 | 666, 3,410 | 711, 3,699 | 826, 3,507 | 823, 3,201 |

In MHz. sram_cap_clk is 330.25 to 330.91 MHz, `make io-check` passes 34 of
34, 457 crossing arcs are within their bounds and `make hold-check` finds
no hold failure (worst 0.317 ns) on all eight. On b1676b7 the key unit's
take, the result offer and the late flags are gone from the lists, and 15
to 60 endpoints fail, spread over a dozen places: the slots' chunk queue
read into the byte sum (−0.36 ns), `eg_room4` into `egress_ok5` (−0.41),
`eg_free` into `link_ok` (−0.65), a port queue's valid into the enables of
its 90-bit head (−0.34), the result pick's reload (−0.58), the framing's
walk sum into `fitting` (−0.27), the scheduler's head class into
`in_pipe` (−0.30), stage 8 into stage 9 of the flow context (−0.50) and
the SRAM request queue's ready into the port queues (−0.26). Router1 took
a third longer than on 482298e while the machine also ran SKU B.

`make slot-boundary` was not run before these runs. Run after them on a
tree with the same slot boundary, it failed 5 of 100 ports: the single
`job_ready` register of 6308032, kept through b1676b7, put a LUT between
`slot_job_credit` and its flip-flop. The runs above carry those LUTs; 1d9da54 goes back to the
credit flip-flops of 51e975b.

### Next cuts, SKU A, commit 1d9da54

1d9da54 takes the next paths of b1676b7, again cycle for cycle the same
(`make tb-top` 66 of 66 and `make slot-test` 44 of 44 with logs identical
to 51e975b's, `make slot-boundary` 0 of 100): the slot boundary's
`job_ready` is back on its credit flip-flops, a port queue loads its
90-bit head in four parts from copies of its valid, the result pick
chooses between its two next values by the offer's reload, the
in-pipeline check compares both classes before the head's class picks
one, the slots register the chunk head's length and add behind it, and
the framing keeps its walk sum only as the gap to its limit, so a block
fits by a sign bit.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 141.08 | 147.28 | 135.54 | 146.56 |
| io_clk | 140.17 | 138.60 | 139.96 | 132.29 |
| sram_cap_clk | 326.37 | 328.30 | 328.73 | 346.74 |
| RGMII_RXC[0..2] | 204.58 to 229.62 | 200.64 to 205.34 | 195.69 to 222.77 | 180.60 to 196.00 |
| QSPI_SCLK | 176.83 | 178.51 | 169.00 | 169.15 |
| failing core_clk endpoints, worst slack, total | 8, −0.688, −1.2 ns | 4, −0.390, −0.9 ns | 13, −0.978, −3.4 ns | 16, −0.423, −1.8 ns |
| placement, router1 (s) | 575, 3,124 | 619, 3,562 | 504, 3,233 | 533, 3,296 |

In MHz. `make io-check` 34 of 34, 457 crossing arcs in bound and no hold
failure (worst 0.317 ns) on all four. These are the fewest failing
endpoints of any run (4 to 16), but one new path leads three seeds:
stage 4's `to_bound <= wbytes` into `full5` (−0.42 to −0.98 ns), a 15-bit
compare whose top bits went through five LUTs behind the carry chain.
The rest are `eg_free` into `link_ok` (−0.39), stage 3's cut into the
egress copy (−0.49), the head's flow into `in_pipe` (−0.33), the SRAM
arbiter's `prefer_write` (−0.28) and the key unit's claim loop (−0.27).
Seed 2 was packed with ecppack (not committed), and `placement_A.png`
shows it.

0a57404 makes the three stage 4 compares 13 bits wide, which is exact
because each holds only below `rec_max` (asserted in the flow context).
Its four SKU A seeds were placed and still routing at the landing (about
140,000 to 210,000 arcs left after 750 to 1,240 s of router1). They were made again
in the next round ("Commit 0a57404, SKU A, anchored, parser boxes, seeds 1 to 4").

### SKU B with the parser boxes, commits 6308032 and b1676b7

SKU B was placed with the parser boxes for the first time, on 6308032
(seeds 1 and 4; seeds 2 and 3 were stopped to make room for b1676b7) and
b1676b7 (seeds 1 and 2). The netlist of 6308032 needs 82.8 % of the tiles
for its flip-flops (195 clock and set/reset groups); all four runs
legalised, in 924 to 1,430 s.

Seed 4 of 6308032 routed in 14,680 s of router1: core_clk 106.96 MHz with
589 failing endpoints (worst −2.949 ns), io_clk 146.82 MHz, sram_cap_clk
321.96 MHz, receive clocks 168.41 to 207.73 MHz, QSPI_SCLK 171.26 MHz,
`make io-check` 34 of 34, 457 crossing arcs in bound, no hold failure. No
parser endpoint fails. The worst paths are slot 2's unit queue, one of
whose distributed RAMs the legaliser put at (96,19), 58 rows above its
slot, so its read crosses the device twice (−2.95 ns, 148 endpoints), the
`link_ok` copies of 6308032 (−2.15 ns, undone in 2d1512f), the full
pick's low mask (−1.56 ns, copied per block in 2d1512f), the SRAM
arbiter's `prefer_write` (−1.46 ns) and the framing's walk sum into
`fitting` (−1.00 ns, a sign bit since 1d9da54). A stranded slot queue RAM
was seen on SKU B before (08585bb seed 2, −3.46 ns); nothing binds those
RAMs to their slot in the unfenced flow.

Seeds 1 and 2 of b1676b7, which has neither the `link_ok` copies nor the
low mask problem but still the boundary LUTs and the unboxed slot RAMs,
legalised in 1,430 and 1,289 s and had about 35,000 and 36,000 arcs left
after 10,700 and 10,900 s of router1 at the landing.


### Commit 0a57404, SKU A, anchored, parser boxes, seeds 1 to 4

The four runs that were still routing at the end of the last round were
made again from the same netlist (`make pnr SKU=A SEED=n FENCES=0 ANCHOR=1
PARSER_REGIONS=1 PNR_ARGS="--timing-allow-fail --sdf ..."`), with up to
twelve other nextpnr runs on the machine.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 150.49 | 148.99 | 151.08 | 139.24 |
| io_clk | 126.37 | 136.28 | 125.66 | 130.26 |
| sram_cap_clk | 346.74 | 330.03 | 346.74 | 346.74 |
| RGMII_RXC[0..2] | 208.90 to 226.45 | 197.16 to 209.91 | 189.50 to 208.38 | 200.24 to 220.85 |
| QSPI_SCLK | 175.72 | 187.62 | 176.99 | 178.09 |
| failing core_clk endpoints, worst slack, total | 7, −0.245, −0.6 ns | 13, −0.312, −2.3 ns | 12, −0.219, −1.5 ns | 8, −0.782, −1.8 ns |
| router1 (s) | 4,760 | 4,604 | 4,345 | 4,314 |

In MHz. `make io-check` 34 of 34, 457 crossing arcs in bound and `make
hold-check` with no failure (worst 0.317 ns on core_clk) on all four.
Seeds 1 and 3 are the best core_clk figures of the project, and stage 4's
compare into `full5` no longer appears. What is left, by seed:

- the head's flow into `in_pipe` (−0.11, −0.27, −0.11, −0.78 ns; cut in
  7411973);
- the SRAM arbiter's `used_grant` into `prefer_write` and `run_full`
  (seeds 3 and 4, −0.18 and −0.29 ns; cut in bc3b4a1);
- `link_ok` into the lane gates of groups 24 to 29 of the full pick (seeds
  2 to 4, −0.13 to −0.31 ns): the gate of group 29 sits at (7,85), and the
  wire from `link_ok` at (46,25) takes 4.78 ns before two LUTs;
- `eg_free` into `link_ok` (seed 3, −0.22 ns), a `<=` compare;
- slot 4's `job_hold` into the key unit's take and the other edges' job
  valid (seed 2, −0.22 ns), 3.59 ns of wire from the edge at (110,27);
- slot 3's job valid into the enables of its 620 job flip-flops (seed 1,
  −0.25 ns);
- `frd_pending` into `hold_flow` (seed 3, −0.16 ns).

io_clk came within 0.04 ns of its 8 ns period on seed 3: the io_clk reset
flip-flop beside link 0 at (24,4) reaches the SRAM controller's
`credit_ok` at (118,32) through 5.34 ns of wire, because the controller
folds its reset into the data. It has not been changed (see the README's
known issues).


### Commits 7411973 to 2dc0f6b, SKU A, anchored, parser boxes

Same flow as above (`FENCES=0 ANCHOR=1 PARSER_REGIONS=1`,
`--timing-allow-fail --sdf`), on the machine that was replaced before the
next round. The figures were read from each run's report.json and
path_stats.py at the time; the logs, SDFs and reports went with the
machine, so io-check and hold-check were not run on these.

| Commit | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 5a59f8b, core_clk | 146.11 | 149.86 | 139.00 | 151.98 |
| 5a59f8b, failing endpoints, worst slack | 4, −0.44 | 4, −0.27 | 9, −0.79 | 6, −0.18 |
| 2dc0f6b, core_clk | not finished | 142.59 | 152.25 | 152.16 |

In MHz and ns. 7411973 seed 6 with the slot ports boxed (`SLOT_BOX=ports`)
gave core_clk 143.00 MHz with 19 failing endpoints (stage 5's request
kind into `claim6`, −0.59 ns, and slot 4's `job_hold` into the key unit,
−0.46 ns) and io_clk 150.20 MHz. Boxing the slots' distributed RAMs as well
(`SLOT_BOX=rams` and `both`) kept the static legaliser in its strict pass
for more than 50 minutes on both SKUs; those runs were stopped.

On 5a59f8b the worst paths were the eg_q valid into link 0's egress ring
write enable (−0.79 ns), `load_select` into the result queues' count flags
(three seeds, −0.13 to −0.23 ns, taken out in b3cd39c), link 2's egress
credit into `eg_free`, the result offer into `flow_select`, slot 0's
`job_in` into `fetch_in`, edge 4's `credit_seen` into the key unit's job
valid (copied in 2dc0f6b), the framing walk into `walk_overhead` and the
key unit's `word_sent` into its slice RAM's write data. 2dc0f6b seed 3 is
the best core_clk figure of the project so far; its paths were not read
before the machine was replaced.


### Commits b3cd39c and decd586, both SKUs, with the link and flow mends

SKU A of b3cd39c (the result-queue count flags) ran on seeds 1 and 2, SKU B
of b3cd39c on seed 1 with the slot ports boxed (`SLOT_BOX=ports`) and on
seed 2 without, and SKU A of decd586 (the link and flow mends, the reset
and parity mends and the QSPI box) on seeds 1 to 4. All are unfenced,
anchored, with the parser boxes, `--timing-allow-fail` and the SDF written.

| Run | core_clk | failing, worst, total | io_clk | RXC 0..2 | QSPI_SCLK | router1 (s) |
|---|---|---|---|---|---|---|
| A b3cd39c seed 1 | 149.95 | 5, −0.269 | 131.46 | 186.15 to 209.38 | 163.03 | 5,395 |
| A b3cd39c seed 2 | 147.36 | 6, −0.386 | 127.80 | 187.76 to 208.12 | 173.37 | 5,186 |
| B b3cd39c seed 1, ports boxed | 113.74 | 501, −2.392, −283.9 | 127.50 | 189.07 to 193.72 | 169.69 | 20,808 |
| A decd586 seed 1 | 143.93 | 61, −0.548, −13.6 | 139.57 | 193.42 to 202.35 | 184.23 | 4,185 |
| A decd586 seed 2 | 142.45 | 87, −0.620, −19.0 | 139.31 | 204.46 to 210.70 | 187.72 | 3,662 |
| A decd586 seed 3 | 140.11 | 72, −0.737, −21.9 | 134.63 | 182.45 to 203.21 | 183.89 | 3,849 |
| A decd586 seed 4 | 139.31 | 83, −0.778, −24.3 | 140.23 | 180.93 to 198.45 | 192.27 | 3,950 |

In MHz and ns, from `scripts/report_runs.py` and `scripts/path_stats.py
--clock core_clk --period 6.4`. sram_cap_clk met on all (321.54 to 346.26
MHz). Crossing arcs: 457 on b3cd39c and 481 on decd586, none outside its
bound. `make hold-check`: no failure on any of them (worst 0.359 ns). `make
io-check`: 38 of 38 on the decd586 runs and on SKU B seed 1; 37 of 38 on
SKU A b3cd39c, where the QSPI input set-up missed (`runs/io_timing.md`). SKU
B seed 2 without the box had about 24,000 arcs left after 11,600 s of
router1 and was stopped with the session.

On b3cd39c the failing SKU A paths were the framing's frame and drop
counters of link 2 (−0.27, cut in f180ac3), the key unit's `word_sent` into
its slice RAM's write data, slot 0's `eg_has_credit`, stage 3's cut into
the egress copy and a row field into `pre9`. On decd586 a new group leads
on all four seeds: the flow context's reset copy 2 into the data inputs of
the scheduler's write registers (`u_flow_ctrl.u_rst.g_copy[2]` to
`u_sched.g_write[16..23].u_data`, 39 to 49 endpoints, −0.55 to −0.78 ns).
The scheduler is the same in both commits, so the placement moved, and
why was not traced. Then come stage 3's cut
into the egress copy (−0.33 to −0.74 ns) and, on seed 2, link 0's egress
crossbar into edge 4 (38 endpoints, −0.49 ns). SKU B seed 1 is led by
slot 3's ChaCha20-Poly1305 `inject` loop (−2.39 ns), edge 4's `job_hold`
into the other edges' read queues and the SRAM request queue (−1.3 to
−1.7 ns) and the key unit's slice RAM (−1.54 ns), 501 endpoints in all.


### Final RTL, SKU A, commit ddadd92, seeds 1 to 4

ddadd92 adds the FLOW_STATUS answer of DR-56 to decd586. Same flow
(`make pnr SKU=A SEED=n FENCES=0 ANCHOR=1 PARSER_REGIONS=1 SDF=1`, with
`--timing-allow-fail`), beside three SKU B runs and the testbench runs.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 143.45 | **159.97** | 142.21 | 141.48 |
| failing core_clk endpoints at 6.4 ns, worst, total | 34, −0.571, −5.2 | 0 | 63, −0.632, −17.0 | 55, −0.668, −16.5 |
| io_clk | 134.57 | 138.43 | 128.11 | 137.74 |
| sram_cap_clk | 330.25 | 330.91 | 330.91 | 329.38 |
| RGMII_RXC[0..2] | 194.86 to 210.61 | 194.44 to 208.99 | 186.57 to 199.96 | 190.73 to 204.00 |
| QSPI_SCLK | 186.19 | 186.60 | 194.21 | 188.50 |
| QSPI input set-up margin | 2.253 | 2.256 | 2.255 | 2.069 |
| router1 (s) | 3,483 | 3,536 | 3,207 | 3,351 |

In MHz and ns. On all four: `make io-check` 38 of 38, `make hold-check`
no failure on any clock (worst 0.317 ns, core_clk), 481 crossing arcs in
their bounds, 64,766 LUT4 and 59,339 flip-flops of 83,640, 128 DP16KD.

Seed 2 meets every clock, the first SKU A run of the project to do so. Its
slowest core_clk path is link 2's framing walk into `walk_overhead` (6.251
ns, 0.149 ns to spare), and the bitstream packs (`ecppack --compress`, no
error). On the other seeds the flow context's reset copy into the
scheduler's write data leads again (18 to 43 endpoints, −0.30 to −0.67
ns), then the key unit's `word_sent` into its slice RAM's write data
(−0.11 to −0.57 ns) and a few result-queue and crossbar paths. With one
seed of four the release's rule (the committed seed and one of three
others) is not met, and the committed seed 1 misses by 0.571 ns.

### SKU B on commit ddadd92, and router2 tried once

SKU B of ddadd92 was started on seeds 1 and 2 with the slot ports boxed
(`SLOT_BOX=ports`, router1) beside the SKU A runs. Because router1 took
20,808 s on b3cd39c, longer than a working session leaves after
placement, seed 3 ran the same netlist with `--router router2 --threads
4` to see whether nextpnr's other router finishes sooner. It placed with
an estimate of 84.41 MHz on core_clk, and over its first 13 iterations
(about 70 minutes) the overused wires rose from 43,077 to 64,478 instead
of falling. It was stopped at iteration 13 so that its four threads went
back to the other runs; router2 was not tried further.

Seed 2 was then placed and routed again from the same netlist (the same
`tlsr_pnr.json`, checked by its hash) with `PNR_ARGS=` (no
`--timing-allow-fail`). nextpnr gave the same figures, core_clk 159.97 MHz,
and exited 0, the project's first run without the option. `make pack`,
`make hold-check` (worst 0.317 ns) and `make io-check` (38 of 38) passed on
it through their stage records, and `scripts/report_runs.py --release
--flows 512 --seeds 1 2` over it and seed 1 failed only for what is
missing: seed 1's allow-fail option and its unrecorded pack and I/O check,
and on both seeds a SKU B run and the shell comparison.

### Final RTL, SKU B, commit ddadd92, seeds 1 to 7

The first two SKU B runs of ddadd92 (seeds 1 and 2, above) were stopped
unfinished with 940 and 2,252 arcs left after about 16,300 s of router1.
The same netlist was then placed and routed on seeds 1 to 7 side by side,
with no other work on the machine but the Murphi runs (`make pnr SKU=B
SEED=n FENCES=0 ANCHOR=1 PARSER_REGIONS=1 SLOT_BOX=ports SDF=1`, with
`--timing-allow-fail`). Placement took about 25 minutes. Seeds 6 and 7
routed first:

| | seed 6 | seed 7 |
|---|---|---|
| core_clk | 126.58 | 127.88 |
| failing core_clk endpoints at 6.4 ns, worst, total | 405, −1.500, −147.6 | 289, −1.420, −68.4 |
| io_clk | 144.28 | 150.15 |
| sram_cap_clk | 321.54 | 321.96 |
| RGMII_RXC[0..2] | 182.55 to 194.17 | 181.09 to 197.55 |
| QSPI_SCLK | 181.82 | 191.94 |
| QSPI input set-up margin | 2.113 | 2.111 |
| router1 (s) | 10,241 | 10,789 |

In MHz and ns. On both: `make io-check` 38 of 38, `make hold-check` no
failure on any clock (worst 0.317 ns, core_clk), 481 crossing arcs in
their bounds, 68,886 logic cells and 68,807 flip-flops of 83,640, 132
DP16KD, 32 MULT18X18D. Both bitstreams pack (`make pack`, ecppack
exit status 0).

Router1 took about half as long as on b3cd39c (20,808 s) and as the
stopped runs, which shared the machine with SKU A runs and the testbench
runs. Both seeds are led by the SRAM unit's request queue: its registered
`wr_ready_q` drives the write enables of the queue's distributed RAM and
the edges' request valid (70 and 32 endpoints inside the queue, 150 and
128 into the five edges, −1.500 and −0.853 ns on seed 6). Seed 7's worst
path is slot 2's unit queue `valid` into the slot's `half` register
(−1.420 ns), seed 6's the key unit's job queue into slot 4's `job_in`
(−1.133 ns) and its `flow` into `rows_safe` (−0.965 ns). The
ChaCha20-Poly1305 `inject` loop that led b3cd39c is not among the worst
twelve paths of either seed. core_clk is 126.58 and 127.88 MHz against
113.74 MHz on b3cd39c seed 1 and the best SKU B figure of 133.60 MHz on
d2e12d1 seed 2.

Seeds 1 to 5 finished later, with the same checks run on each:

| | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 |
|---|---|---|---|---|---|
| core_clk | 132.82 | 121.55 | 119.40 | 130.34 | 130.16 |
| failing endpoints at 6.4 ns, worst, total | 291, −1.129, −75.1 | 339, −1.827, −130.0 | 396, −1.975, −167.9 | 418, −1.272, −183.4 | 361, −1.283, −94.9 |
| router1 (s) | 13,710 | 16,517 | 15,864 | 13,124 | 12,553 |

Every other clock met on all five, `make io-check` 38 of 38, `make
hold-check` no failure (worst 0.317 ns, core_clk), 481 crossing arcs in
their bounds. `make pack` was run on seeds 6 and 7 only.

### SKU A on commit 0691f86 (due order by segment, arrival stamps), seeds 1 to 4

0691f86 gives the due order an entry per segment and stamps each span at
the commit of its last frame (DR-57). Same flow as ddadd92 (`make pnr
SKU=A SEED=n FENCES=0 ANCHOR=1 PARSER_REGIONS=1 SDF=1`, with
`--timing-allow-fail`), beside four SKU B runs and, for the first hour,
the testbench runs of this commit.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 142.53 | 128.67 | 142.33 | 141.98 |
| ddadd92, same seed | 143.45 | 159.97 | 142.21 | 141.48 |
| failing core_clk endpoints at 6.4 ns, worst, total | 44, −0.616, −9.5 | 36, −1.372, −17.8 | 93, −0.626, −23.4 | 101, −0.643, −19.0 |
| io_clk | 136.24 | 131.35 | 137.67 | 139.45 |
| sram_cap_clk | 330.91 | 330.25 | 328.73 | 330.91 |
| RGMII_RXC[0..2] | 192.46 to 220.41 | 185.22 to 196.70 | 179.12 to 219.01 | 196.12 to 205.00 |
| QSPI_SCLK | 203.96 | 186.43 | 196.12 | 181.65 |
| router1 (s) | 2,421 | 2,665 | 2,363 | 2,382 |

In MHz and ns. On all four: `make io-check` 38 of 38, `make hold-check`
no failure on any clock (worst 0.317 ns, core_clk), 481 crossing arcs in
their bounds, 65,578 logic cells and 59,843 flip-flops of 83,640, 128
DP16KD. The bitstream of seed 1 packs (`make pack`).

The new leading path is the parser's stamp queue: the framing's `commit`
compared with the parser's copy of it (`commit != commit_seen`) sets the
tail's clock enable and the distributed RAM's write enable in the same
cycle, five LUT levels through cells spread over 20 columns. It leads
seeds 1, 2 and 4 and is second on seed 3 (−0.616, −1.372, −0.643 and
−0.626 ns), and it costs seed 2 the all-clocks pass of ddadd92. The rest
are the paths of ddadd92 (the flow context's reset copy into the
scheduler, the egress cut, the result queues). Registering the compare,
so that an entry lands a cycle after its commit, is the obvious cut; it
was placed and routed as a trial on SKU A seed 2 only (below), and it is
not in the RTL of this issue, whose layout is this one.

#### Trial: the parser's commit compare registered (not kept)

Branch `trial-stamp-reg` (a commit on 645ee5d's parent, not merged)
registers `commit != commit_seen`, so a new stamp lands a cycle after its
commit. SKU A seed 2, same flow, beside the SKU B runs:

| SKU A seed 2 | 0691f86 | trial |
|---|---|---|
| core_clk | 128.67 MHz, 36 failing, −1.372 ns | 138.41 MHz, 26 failing, −0.825 ns |
| io_clk | 131.35 MHz | 124.92 MHz (misses 125 by 0.005 ns a cycle) |
| crossings | 481 in bound | 481 in bound |

The compare's path is gone. The worst core_clk paths are then the flow
context's `held_open` and stage 9's cut (−0.825, −0.700 ns) and the stamp
queue's pop, the byte count against the head entry's end into the head
pointer (−0.524 ns on link 2). io_clk missed by a hair on this one seed,
so the trial is a lead, not a result; one seed was run and the testbench
was not run on it.

### SKU B on commit 0691f86, seeds 1 to 4

`make pnr SKU=B SEED=n FENCES=0 ANCHOR=1 PARSER_REGIONS=1 SLOT_BOX=ports
SDF=1` (with `--timing-allow-fail`), four seeds side by side. The netlist
has a tile demand of 84.7 % (84.1 % on ddadd92) and legalised on all
four. Seeds 3 and 4 finished:

| | seed 3 | seed 4 |
|---|---|---|
| core_clk | 128.12 | 120.66 |
| failing core_clk endpoints at 6.4 ns, worst, total | 476, −1.405, −181.6 | 455, −1.888, −251.3 |
| io_clk | 147.62 | 138.26 |
| sram_cap_clk | 321.54 | 321.96 |
| RGMII_RXC[0..2] | 186.29 to 191.61 | 182.18 to 210.93 |
| QSPI_SCLK | 199.72 | 185.19 |
| router1 (s) | 13,577 | 17,802 |

In MHz and ns. On both: `make io-check` 38 of 38, `make hold-check` no
failure on any clock, 481 crossing arcs in their bounds. Seeds 1 and 2
still had about 3,000 arcs to route after 20,000 s when the session ended,
and were lost with it. No bitstream was packed, and the paths of these two
runs were not traced.
