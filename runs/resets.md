# Reset registers per region

The last two whole-device runs of SKU A (`runs/pnr_first.md`) ended on
reset nets of wide fanout. On commit 51ad1c7 the worst `core_clk` path ran
from the `xrst_core` synchronizer into a register of slot 2 (6.33 ns of
8.27 ns routing). Commit 15bfcc8 gave each slot a reset register, and the
worst paths moved to the core reset into link 2's parser and to link 0's
descriptor FIFO read reset into the transmitter's ring address enables:

```
Info:   clk-to-q  0.40  0.40 Source core_rst_TRELLIS_FF_Q.Q
Info:      setup  0.29  10.00 Source g_link[2].u_link.u_parser.state_TRELLIS_FF_Q_5.LSR
Info:   clk-to-q  0.40  0.40 Source g_link[0].u_link.u_tx_fifo.rd_rst_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.24 Source g_link[0].u_link.u_tx_mac.ring_addr_TRELLIS_FF_Q_4.CE
```

Each domain reset was one synchronizer flip-flop whose net crossed the
device, and a synchronous reset around data registers also put the reset
into their enables.

## Fix

The link units, the engine slots and the egress crossbar now take
registered copies of the domain resets, one for each region and each side
of a crossing (`reset_copy`, built from placed
`TRELLIS_FF` cells so that Yosys does not merge them, and set at
configuration like the synchronizers). The specification's "Resets" lists
them: three per link on `core_rst`, one per link for each side of the
descriptor FIFO and the snapshot handshake, one per link for the receive
FIFO's read side, one for the transmitter, six in `tlsr_top` for the five
slots with their port registers and the egress crossbar, and three inside
each slot. A copy is one cycle of its own clock behind its source, and
every crossing still has both sides in reset together because a reset
lasts 1 µs. The SRAM unit and the flow context keep the domain resets.

The transmitter's frame fields, ring address, byte stages and CRC, the
parser's byte queue outputs and the core side's receive-state snapshot no
longer have a reset. They sit behind valid flags, and the reset had put
itself into their enables.

Loads of each reset net in the synthesized shell of the final sources
(engines as black boxes), and of the slot's reset inside the AES-GCM
engine netlist:

| Net | 590db67 | This change |
|---|---|---|
| `core_rst` | 3,354 | 2,362 (flow context, SRAM unit, monitors, link copies) |
| `xrst_core` | 389 | 85 |
| `xrst_io` | 79 | 61 |
| largest copy in a link (`egress_rst`) | none | 155 |
| slot port registers and their slot (`slot_rst[n]`) | 1 in the shell, 235 in the slot | 33 in the shell, 3 in the slot |
| largest copy in a slot (`rst_core`) | none | 103 |

## Out of context

The link unit, with `make ooc-link`'s LPF and `scripts/ooc.sh`, two seeds
placed side by side (MHz). The final sources, with the copies set at
configuration, gave the same figures again on both seeds, seed 1 through
`make ooc-link` itself, which wrote its pass stamp.

| Netlist | Seed | core_clk (208) | io_clk (167) | rx_clk (167) |
|---|---|---|---|---|
| run 55 of the link record | 1 | 219.73 | 207.73 | 216.45 |
| run 55 of the link record | 2 | 224.01 | 193.16 | 221.19 |
| this change | 1 | 220.12 | 208.12 | 236.52 |
| this change | 2 | 216.83 | 202.76 | 223.86 |

No worst path is a reset net. On `core_clk` they are the framing's finish
state into the clear of its window register (seed 1) and the receive
FIFO's read pointer into the skid buffer's enable (seed 2), on `io_clk`
the ring's block RAM into the transmitter's byte stage, and on `rx_clk`
the receive MAC's byte count into its output register. The engine slot is in `runs/slot_boundary.md`; none of its runs
ends on a reset net either.

## Whole device, SKU A without regions

`make pack SKU=A FENCES=0` (static placer, router1, `--timing-allow-fail`,
as in `runs/pnr_first.md`). The first run took the working tree with the
slot ports registered and the reset copies in place, before the copies
were set at configuration and before the port queues got their head
register. The final sources (`BUILD=build/final`) then ran on seeds 1
and 2, partly at the same time. Each run placed, routed and packed in 54
to 72 minutes.

| | 51ad1c7 | 15bfcc8 | first run, seed 1 | final, seed 1 | final, seed 2 |
|---|---|---|---|---|---|
| core_clk (156.25 MHz) | 120.92, FAIL | 99.96, FAIL | 133.42, FAIL | 127.42, FAIL | 96.67, FAIL |
| io_clk (125 MHz) | 154.44 | 121.30, FAIL | 142.90 | 131.79 | 128.85 |
| RGMII_RXC[0..2] (125.0125 MHz) | 207.25, 193.61, 198.89 | 182.92 to 209.51 | 180.90, 206.23, 202.14 | 158.58, 196.58, 218.58 | 192.86, 196.27, 214.41 |
| QSPI_SCLK (50 MHz) | 177.18 | 169.49 | 187.93 | 173.97 | 167.00 |
| core_clk estimate after placement | 79.18 | 64.57 | 91.03 | 82.22 | 61.29 |
| TRELLIS_COMB, TRELLIS_FF | 57,344, 51,980 | | 58,826, 58,024 | 58,826, 58,544 | the same |
| crossings | 381 arcs, longest direct 1.269 ns | | 381 arcs, none outside its bound | 383 arcs, none outside its bound, 30 waived QSPI arcs through logic | the same |

No reset net is on a worst path of any of the three runs. In the first run the worst
`core_clk` path was one that the change itself brought in: the crossbar
decided on the head of a port queue read straight from distributed RAM
(5.84 ns of 7.49 ns routing). The port queues now show their head from a
register. In both final runs the worst `core_clk` path is a parser's
fetch enable, from `left_one` to the byte offset, whose registers were
placed far apart (link 2 on seed 1, 70 columns and 7.09 ns of routing;
link 1 on seed 2, 9.59 ns of routing). The worst `io_clk` path lies in the SRAM controller on the first
run and the final seed 1, and on seed 2 runs from link 1's ring into its
transmitter's byte stage (6.29 ns of routing):

```
Info:   clk-to-q  0.40  0.40 Source g_edge[2].u_edge.u_eg_q.pop_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
Info:    routing  1.76  3.48 Net g_edge[2].u_edge.u_eg_q.store.0.21_DO[1] (59,36) -> (75,32)
Info:      setup  0.00  7.49 Source u_egress_xbar.g_link[1].grant_TRELLIS_FF_Q_3.DI

Info:   clk-to-q  0.40  0.40 Source g_link[2].u_link.u_parser.left_one_TRELLIS_FF_Q.Q
Info:    routing  3.14  3.54 Net g_link[2].u_link.u_parser.left_one (124,8) -> (54,8)
Info:    routing  3.21  7.85 Net g_link[2].u_link.u_parser.fetch (54,12) -> (123,8)
Info:      setup  0.00  7.85 Source g_link[2].u_link.u_parser.offset_next_TRELLIS_FF_Q.CE
Info: 0.75 ns logic, 7.09 ns routing

Info:   clk-to-q  0.40  0.40 Source u_sram.u_ctrl.cmd_valid_TRELLIS_FF_Q.Q
Info:      setup  0.29  7.00 Source u_sram.u_ctrl.pins1_now_TRELLIS_FF_Q_15.LSR
```

Among the other clock pairs in `report.json` the only reset paths are
the asynchronous assertions into the receive-domain and oscillator-domain
reset synchronizers (at most 5.13 ns in the first run), which carry no
timing requirement of their own.

`io_clk` now meets 125 MHz in all three runs. `core_clk` reached 133.42
and 127.42 MHz on seed 1, above both runs before, but 96.67 MHz on seed 2
of the same netlist, so the seeds of an unfenced placement spread more
than the change can show (as `runs/pnr_first.md` found), and `core_clk`
misses 156.25 MHz by 15 to 38 %. What is left on the worst paths is wire
length in unfenced placement, not reset fanout.

## Tests

| Check | Result |
|---|---|
| `make lint` | both SKUs clean |
| `make tb-top BUILD=build TB_JOBS=2` | 56 of 56 suites pass, `reset_core`, `reset_io` and `reset_rx0` to `reset_rx2` on both SKUs among them |
| `make tb-fourstate` (Icarus) | PASS on SKU A and SKU B, no unknown control output after reset |
| `make slot-test` | 42 of 42 |

The first `tb-top` run failed every suite at 3.2 ns: in two-state
simulation a reset copy started at 0, so the parser saw no reset in the
first cycle and its one-hot state tripped the `unique case` check. The
copies now come out of configuration asserted, in simulation by an
initial value and in the netlist by `REGSET "SET"`.

## Not run

- The SRAM unit's and the flow context's own reset trees, which belong to
  those units.
- The parser's event, write and message fields, which still load inside
  its reset branch.
- The netlist smoke test (`make tb-gate`) on the new netlists, SKU B on the
  whole device, the locked flow with fences, and `core_clk` seeds beyond
  the two above.
- The parser's fetch enable, now the worst `core_clk` path of both final
  runs, was left as it is. Its logic is two LUT levels, and the time goes
  into wires between registers that the placer put far apart.

## SRAM ports in the first reset cycle

The SRAM unit's arbiter took its reset from a registered copy of
`xrst_core`. A reset rises between two clock edges, so for the rest of
that cycle the copy was still low and a port whose grant was up stayed
ready. What it took went into the stage register, which the copy cleared
a cycle later, in front of a request queue that was already in reset. The
slots and the link parsers forget such a request, because they are reset
too or their links are lost, but the key unit is reset only with
`core_clk`. A reset of `io_clk` alone also drops every key read already
in the request queue, the controller or the return queue, so the key
unit's six-word entry read could lose any of its answers, not only one
taken in the first cycle. The key unit then waits in its entry read for
good, and every later install stays busy behind it.

The arbiter, the core sides of both queues and the response routing now
reset on `core_side_rst`, a flip-flop that `xrst_core` sets at once and
that falls a cycle after it, so every ready is low from the moment the
reset rises. The unit also logs each key read it takes (address and
lanes, 16 entries in distributed RAM) until its answer goes out, and
after an `io_clk` reset it sends the unanswered ones again before any new
key request. The log follows a copy of `core_rst`, so a core reset clears
it together with the key unit. The pointers are updated from the stage
register a cycle after the take, which keeps them off the grant's path.
No cycle moves in normal operation: the key port's valid only changes
during a replay, and the saturated rate is the same on all three seeds.

`make sram-test` now ends with directed cases (`directed_reset` in
`tb/sram/sram_tb.sv`). With no other traffic, the bench raises the reset
1 ns into the first cycle in which a span, slot or key port shows ready,
for each domain, and cuts a six-word key entry read with an `io_clk`
reset 0, 1, 2, 4, 8, 16 and 30 cycles after its first take. Key reads are
no longer forgotten in an `io_clk` reset, and the replayed data is checked
in full. On the RTL of main the same bench fails:

```
ERROR 259241600 ps: no transfer in reset: key port took a request during reset
reset case key read, first cycle,   io_clk: 1 of 1 requests taken, 0 before the reset, 1 in it; 1 key read(s) unanswered
ERROR 266364800 ps: every read answered: key read, first cycle: key port: 1 read(s) taken before a reset of io_clk alone never answered
reset case key entry read, 8 cycles,   io_clk: 6 of 6 requests taken, 4 before the reset, 1 in it; 5 key read(s) unanswered
sram-test: 8 passed, 3 failed
```

and with the change:

```
reset case key read, first cycle,   io_clk: 1 of 1 requests taken, 0 before the reset, 0 in it; 0 key read(s) unanswered
reset case key entry read, 8 cycles,   io_clk: 6 of 6 requests taken, 4 before the reset, 0 in it; 0 key read(s) unanswered
sram-test: 11 passed, 0 failed
```

| Check | main | this change |
|---|---|---|
| `make sram-test` | 8 of 11, every seed fails | 11 of 11 |
| requests taken in a reset, seed 1 (directed cases) | 8 of 8 first-cycle cases, and 4 in the cut entry reads | 0 |
| key reads never answered, seed 1 | 1 to 6 in each `io_clk` key case, 17 errors | 0 |
| rate with every port busy, seeds 1 to 3 | 113.7, 113.3, 113.7 M/s | 113.7, 113.3, 113.7 M/s |
| `make tb-top`, TB_JOBS=3 | 64 of 64 (README, b2fdb11) | 64 of 64, longest idle stretch 89 cycles |
| `make tb-fourstate` | PASS, PASS | PASS, PASS |
| `make lint` | clean | clean |

`make ooc-sram-unit` stops at elaboration on main and on this change,
because read_slang does not know the `REGSET` parameter of the
`TRELLIS_FF` in `reset_copy`, which the target's file list does not
declare. Both trees were therefore placed with the target's recipe and
the `TRELLIS_FF` declaration of `rtl/common/ecp5_cells.sv` added
(MHz, 208 on `core_clk`, 167 on `io_clk` and `cap_clk`):

| Seed | main: core_clk, io_clk, cap_clk | this change: core_clk, io_clk, cap_clk |
|---|---|---|
| 1 | 209.21, 173.49, 223.91 | 213.40, 189.29, 204.50 |
| 2 | **200.92**, 190.51, 168.24 | 211.01, 178.99, 233.32 |
| 3 | 216.92, 196.39, 188.96 | 222.12, 172.24, 204.58 |
| 4 | 208.64, 186.22, 228.52 | **204.96**, 198.18, 187.55 |

Seed 4 of the change misses by 0.07 ns on the return queue's empty
compare into `rsp_port`, a path that the change leaves alone. A first
version that updated the log pointers straight from the grant reached
192.98 MHz on seed 1 with that path on top. A second set the replay flag
and entry from the pointers' next values and reached 209.03, 188.39,
209.51 and 201.53 MHz on seeds 1 to 4, led by those adders. The unit takes 1,030
logic cells, 1,281 flip-flops and 50 distributed RAM cells on seed 1,
against 927, 1,234 and 42 on main.

Not run: the top-level suites do not place an `io_clk` reset inside a key
switch's entry read, so the key unit's wait is shown at the SRAM port only.
The netlist runs, SKU B on the device and the whole-device place and route
were not run.

Since then `mk/sram.mk` declares `TRELLIS_FF` itself, so `make
ooc-sram-unit` runs again. With the synthesis of aaea482, which folds
set/resets from logic into the data, seed 1 gives 185.08 MHz on core_clk
(fail), 178.57 MHz on io_clk and 168.92 MHz on cap_clk. The worst path
runs from `used_grant` through `after_write`, `after_read` and the run
count to `run_full`, seven LUTs, where the arbiter's clears had been
set/reset inputs. Seeds 2 to 4 were not run with that synthesis.

## Link and slot ports in the first reset cycle

The link units, the slot boundaries and the egress crossbar reset from
registered copies of the domain resets, so each of their readies still
follows the state from before a reset for the cycle in which it rises, as
the SRAM arbiter's did. We read every port of `link_unit` (with its MAC,
framing, parser, egress bookkeeping and transmitter) and of
`slot_boundary` that has a ready or takes a valid, together with the far
side of each: the flow context's event registers and key unit, the SRAM
unit, the crossbar and `clock_reset`. The question for each port was
whether it can take a transfer in the first cycle of a reset of
`core_clk` alone, of `io_clk` alone or of one receive clock, and if so
whether what it takes outlives the reset.

Three facts of `clock_reset` decide most rows. `core_rst`, `xrst_core`
and `xrst_io` rise just after a `core_clk` edge, before the next one, and a reset of `io_clk` raises both
`xrst_core` and `xrst_io`. `link_down[i]` is a `core_clk` flip-flop, so a
receive-clock reset reaches the core side on an edge, and the link's two
copies of it (`rxq_rst`, `framing_down`) follow together a cycle later
while `rx_rst` is set at once. A reset of `io_clk` reaches the links
only as a loss. `link_down` rises some cycles after `xrst_core`, through
the oscillator domain, and falls after it, so every link is in restart
when the crossings come out of reset.

| Port | First cycle of a `core_clk` reset | `io_clk` reset | `rx_clk[i]` reset | Outcome |
|---|---|---|---|---|
| RGMII receive into the MAC, receive FIFO write side | no, `rx_rst` is set at once | no | no | nothing taken |
| receive FIFO read side into the skid buffer (`fifo_ready`) | yes, two cycles (`link_down` then its copy) | no (later, as a loss) | yes, one cycle | harmless, the bytes reach the framing of a link that restarts, and the peer sends them again |
| skid buffer into the framing (`in_ready`) | yes | no | yes, the framing takes `link_down` from a copy in the same cycle | harmless, as above |
| events, parser to flow context (`ev_ready`) | yes, both sides follow copies of `core_rst` | no reset here | no reset here | harmless, the flow context clears its table after the reset |
| span grants, flow context to parser (no ready) | yes, both sides on copies | no | no | harmless, both reset |
| span writes, parser to SRAM unit (`span_ready`) | no, `core_side_rst` | no | SRAM not reset | nothing taken in a reset |
| ring writes, crossbar to egress (`ring_ready`) | yes, both on copies | yes, egress not reset | no, the epoch filter applies | harmless, the ring is emptied by the reset or by the restart that the loss brings |
| reservations and results into the egress (no ready) | yes, both on copies | egress not reset, and the slot boundary passes only results finished before the reset | no | harmless |
| descriptor FIFO write side (`desc_ready`) | yes, egress on its own copy | yes, egress not reset | no | harmless, a descriptor taken then is lost like those already queued, `tx_waiting` holds issue and `restart_enter` clears the send state |
| descriptor FIFO read side into the transmitter | yes, first `io_clk` cycle, both on copies | yes, the same | no | harmless, the frame is cut and the link restarts |
| started count and snapshot handshake | yes, both sides on copies | yes | no | harmless, both sides reset |
| slot boundary job port (`job_ready`) | yes, key unit on a copy too | **yes, key unit not reset** | no | **lost**: a record job goes with its lost link, but a prep job leaves the key unit in `K_PREP_WAIT` for good |
| slot boundary reads to SRAM (`rd_ready`) | no, `core_side_rst` | no | no | nothing taken |
| slot boundary ring writes to crossbar (`eg_ready`) | yes, queue and crossbar on copies | yes | no | harmless, the write goes to a ring that is emptied |
| slot outputs into the boundary | yes, first cycle | yes | no | harmless, queued into registers that the next cycle clears |

Only the job port loses something that outlives a reset. A prep job
taken in the first cycle of an `io_clk` reset goes into the slot's reset,
and no prep result comes back. INSTALL then stays busy, and so does every
later install, including the reinstalls of every flow after the restart.

### Test and fix

`slot-test` now drives `domain_rst` as `xrst_core` and `rst` a cycle
later, as the shell's copy gives it, and checks `job_ready` from the first
cycle of `domain_rst`. A new scenario, `reset_take`, raises every reset in
a cycle where a ready slot is offered a job, half of them preps on AES
slots. On the RTL of main the bench fails on both SKUs:

```
ERROR cycle 1004: slot 2: job_ready high in the first cycle of a reset
scenario reset_take, SKU A: 34 jobs taken in the first cycle of a reset and lost, 16 of them preps
scenario reset_take, SKU A: FAIL (34 errors)
scenario reset_take, SKU B: 26 jobs taken in the first cycle of a reset and lost, 6 of them preps
scenario reset, SKU A: FAIL (1 errors)
scenario reset_steady, SKU A: FAIL (4 errors)
```

Each slot boundary now holds `job_ready` low from a flip-flop that
`xrst_core` sets at once and that falls a cycle after it (`job_hold`),
the pattern of the SRAM unit's `core_side_rst`. It has no other load, so
the reset net stays out of every enable. A job offered then waits in the
key unit's job register and is taken after the reset, like a job for a
busy slot. With the change:

```
scenario reset_take, SKU A: 0 jobs taken in the first cycle of a reset and lost, 0 of them preps
scenario reset_take, SKU A: PASS (0 errors)
scenario reset_take, SKU B: PASS (0 errors)
slot-test: 44 passed, 0 failed
```

| Check | main | this change |
|---|---|---|
| `slot-test` `reset_take`, seed 1 | FAIL on A and B | PASS on A and B |
| jobs taken in the first cycle of a reset, seed 1 (A, B) | 34 (16 preps), 26 (6 preps) | 0, 0 |
| `slot-test` `reset`, `reset_steady` | 1 and 4 errors on A, 4 on B `reset_steady` | PASS |
| `slot-test` | 42 of 42 with the old bench (README) | 44 of 44 |
| `make tb-top`, TB_JOBS=3 | 64 of 64 (README) | 64 of 64, with and without the bench's reset hook |
| `make lint` | clean | clean |

### Still open

A prep job already inside a slot is lost in an `io_clk` reset too, and
the key unit waits for its result just the same. This is not a first-cycle
case and the fix is not small. The key unit would have to ask for the
prep again after the reset, but a result of the first prep can still sit
in the result queues behind the release walks that the loss starts, and
`ack_result` does not tell two preps of one tag apart. The top-level bench
shows it with `+io_reset_at_prep=1 +io_reset_delay=10`, which raises a
1 µs `io_clk` reset request ten cycles after a slot takes the first prep.
`smoke` then fails the same way on both SKUs, SKU A here:

```
25302400: slot 0 takes prep 1 of flow 0
25366400: io_clk reset request rises
26384000: xrst_core low again
[  1105.640 us] ERROR: install of flow 0: INSTALL_STATUS still busy after 2001 reads
[  5000.100 us] ERROR: time limit of 5000 us reached in step 'flows running'
suite smoke, SKU A: FAIL, 11 errors
```

In a run where the forced request did not reach the clock unit, the same
prep returned at 25.61 µs and `smoke` passed. The run is not part of
`tb-top`.

`make tb-fourstate` passes on both SKUs with the change. Not run: the
netlist runs, `make slot-boundary` and synthesis of the changed shell, and
place and route. The async set of
`job_hold` is not timed by nextpnr, as for `core_side_rst`.

## The pool reset asserted in step with core_clk: tried, not kept

The SRAM unit's `core_side_rst` and each slot boundary's `job_hold` are
flip-flops with an asynchronous set from `xrst_core`, so the ready of
every port that they close falls part-way through the cycle in which the
reset arrives. Those readies reach the key unit and the flow context,
which an `io_clk` reset does not reset, and nextpnr times neither the set
nor the path from it. We tried to make both registers synchronous: the
pool reset came from a register of the request in the oscillator domain
and a synchronizer of three flip-flops in `core_clk`, whose second stage
gave `xrst_core_next`, and both registers took `xrst_core_next ||
xrst_core`. In cycles that gives the same register values as the
asynchronous set, counted from the edge at which `xrst_core` rises.

`make slot-test` passed 44 of 44 with it. `make sram-test` failed on all
three seeds, with 6, 6 and 8 errors of one kind:

```
reset case slot read, first cycle,   io_clk: 1 of 1 requests taken, 0 before the reset, 0 in it; 0 key read(s) unanswered
ERROR 245635200 ps: no unasked response: response on port 4, which has no read outstanding
reset case key entry read, 2 cycles,   io_clk: 6 of 6 requests taken, 1 before the reset, 0 in it; 0 key read(s) unanswered
ERROR 283593600 ps: no unasked response: response on port 3, which has no read outstanding
```

The crossing FIFOs of the SRAM unit need both sides to enter reset
together. `xrst_io` still asserts at once, and `xrst_core` now followed two
to three `core_clk` cycles and up to one oscillator cycle later, so the
core side read the write pointer's jump to zero as new entries. Moving
`xrst_io` to a synchronizer of its own would still leave the two sides a
cycle or two apart. The change was reverted.

What stays open: when an `io_clk` reset arrives while a job or a key read
is offered, the falling ready can reach the key unit's flip-flops and the
boundary's or SRAM unit's flip-flops on different sides of the next edge,
so the two sides may disagree on whether the transfer happened. The
window is the spread of the routed delays from the set to those
flip-flops, and nothing bounds it now.

## Key preparations cut in a slot

This closes what "Still open" above left. A reset of `io_clk` alone raises
`xrst_core`, which resets the engine slots but not the flow context. A prep
job that a slot had already taken was dropped with the slot's state, and
the key unit waited in `K_PREP_WAIT` for its result for good. INSTALL
stayed busy, and since the key unit runs one install or switch at a time,
so did every later install of every flow. Asking again alone would not
do. A result that left its slot in the reset's first cycle still reaches
its result queue, `ack_result` ended the wait on any prep result, and H is
taken from the engine of the last prep sent, so two preps of one install
in flight could end the wait early and write a wrong H.

The flow context now gets its own copy of `xrst_core` from `u_pool_rst`
(`slots_rst`). The key unit notes when its job register hands the prep to
a slot, and notes a cut when `slots_rst` is high after that. A prep that
`job_hold` kept in the job register is taken after the reset and is not
marked. In `K_PREP_WAIT` a cut prep is asked for again once `slots_rst`
has fallen, with the request's flag set. Stage 5 then bumps the flow's
tag and sets `key_wait`, as an install does, and the job carries the new
tag. The wait ends only on a result that clears `key_wait` (`ack_ok` now
comes with the result strobe), so a first result that is still queued
meets the old tag and is dropped. Every result from before the reset has
reached the flow context a few cycles after it rises, and the second prep
starts after it ends, so H is never captured with two preps in flight.

| First prep at the reset | Outcome |
|---|---|
| in the key unit's queue or job register | held by `job_hold`, taken after the reset, asked once |
| in the slot, or its result dropped at the boundary | lost, asked again under tag + 1 |
| result passed in the reset's first cycle, in stage 5 before `slots_rst` falls | ends the wait, nothing asked again |
| the same, in stage 5 after the second request | dropped for its old tag, the second prep ends the wait |

A record job cut the same way needs no answer. All three links are lost,
and the release walks zero each flow's `level` and staged bytes, so
nothing waits for its result, and its chunk goes with the egress ring that
the restart empties. One thing did slip. Every job taken leaves its
arrival time in its engine's arrival queue, and a cut job never pops it,
so each later result of that engine took the arrival of an older job, and
a lost prep's arrival of zero can make a record count as late. The arrival queues are now emptied
when `slots_rst` falls, when every result from before the reset has been
queued and no job has been taken yet.

The new suite `reset_io_prep` raises seven `io_clk` resets: at the first
prep 1, 10 and 40 cycles after its take, in the cycle the slot finishes
H, in the cycle the result leaves the slot, the same again with the result
queues held until the next prep is taken, and at a record job in traffic
(`tests/cases/reset_io_prep.txt`). Every suite now also checks that each
result carries its own job's arrival and that the key unit never ends its
wait while a prep is in a slot. On the RTL of 1696410 (SKU B the same):

```
26332800: reset_io_prep cut 0: prep of flow 0 in slot 0, result lost
[  1105.640 us] ERROR: install of flow 0: INSTALL_STATUS still busy after 2001 reads
[  5000.100 us] ERROR: time limit of 5000 us reached in step 'flows running'
suite reset_io_prep, SKU A: FAIL, 6 errors
```

With the change, SKU A (SKU B the same):

```
40169600: reset_io_prep cut 4: prep of flow 0 in slot 0, result passed the boundary
46908800: reset_io_prep cut 5: prep of flow 0 in slot 0, result passed the boundary
48970600: result queues released, the prep of flow 0 asked again
49091200: prep result of flow 0 with tag 6 is dropped
49347200: prep result of flow 0 with tag 7 writes H
103427200: reset_io_prep cut 6: 1 record job(s) in the slots
reset_io_prep: 7 io_clk resets placed at a job, 4 prep jobs lost in a slot, restarts 4 4 4
suite reset_io_prep, SKU A: PASS, 0 errors
```

With the prep retry but without emptying the arrival queues, the same
suite fails on SKU A with 84 errors, the first 40 printed all of this kind,
and LATE_BYTES of 0, 721 and 1,995 on links 0 to 2:

```
[   100.368 us] ERROR: slot 0: a result of flow 1 carries the arrival of another job
[   160.227 us] ERROR: slot 1: a result of flow 0 carries the arrival of another job
```

| Check | 1696410 | this change |
|---|---|---|
| `reset_io_prep`, A and B | FAIL, INSTALL busy after the first cut | PASS |
| `smoke +io_reset_at_prep=1 +io_reset_delay=10`, A and B | FAIL, INSTALL busy | PASS |
| `make tb-top`, TB_JOBS=3 | 64 of 64 (README, 89e1ea2) | 66 of 66, longest idle stretch 89 cycles |
| `make tb-long`, TB_JOBS=3 | 160 of 160 (8aeed2b) | 176 of 176 with `reset_io_prep` on seeds 2 to 9, longest idle stretch 107 cycles |
| `make tb-self` | not run | 29 of 29 |
| `make tb-fourstate` | PASS, PASS (89e1ea2) | PASS, PASS |
| `make lint`, `make lint-ctrl` | not run | clean |

The first `make tb-long` with the new suite passed 173 of 176. SKU A
seeds 3 and 9 and SKU B seed 8 failed the work-conservation check about
9 µs after the seventh reset:

```
[   110.390 us] ERROR: link 1: due flow 4 waited 129 cycles while an engine of its class could take it
```

The seventh reset comes while due flows wait. A core or io reset takes
all three links down, and their release walks ran one after the other
until 103.7, 107.1 and 110.4 µs (SKU A, seed 3), while the
bench paused its check for `2 x FLOWS` cycles after the reset alone and
ignored the rises of `flows_down` inside it. The pause after such a reset
is now `2 x FLOWS` cycles and as much again for each link it has taken
down. With that the three seeds pass and `make tb-long` passes 176 of 176.

The processor model gained one rule for this suite. An install of the key
in force that an earlier restart queued and that has not started yet gives
way to the one of the next restart, because two resets now come while the
installs are queued, and the second install then landed on a resumed flow
and answered PENDING.

Not run: synthesis, `make ooc-ctrl` and place and route of the changed
flow context (a 4-bit add of the tag in stage 4, one term more in `ack_ok`
and a select on the five arrival read pointers), the netlist runs, `make
tb-rate`, `make tb-cover` and `make model`. `make slot-test` was left out
too, because neither the slot nor its boundary changed. The flow-pipeline
Murphi model has no reset of the slots, so the retry is checked by the
bench alone.
