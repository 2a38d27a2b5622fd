# Fenced engines and a locked shell on the full device

These runs took both SKUs through nextpnr-ecp5 0.11 on the LFE5U-85F-8
CABGA381 with the engines in their slot fences, as the floorplan of the
specification asks, and the shell placed once for both SKUs. Every run is
seed 1 with `--timing-allow-fail`, which the first pass is allowed to use.

## Fences with the static placer alone

Tries 1 to 3 kept the monolithic netlist of commit 1794759 and gave every
engine cell its slot as a region; try 4 used the partitioned netlist of the
next section.

| Try | What was added | Result |
|---|---|---|
| 1 | slot regions (as in `runs/pnr_first.md`) | both SKUs still in "Strict legalising" when stopped, SKU A after 44 and SKU B after 60 minutes |
| 2 | each slot's block RAMs and multipliers bound inside its fence before placement | still in strict legalisation of 71,854 (A) and 77,677 (B) cells after 40 minutes; stopped |
| 3 | the simulated-annealing placer (`--placer sa`) with the regions | initial placement stalled at 89,000 of 113,753 (A) and 98,500 of 129,466 (B) cells for over 15 minutes; stopped |
| 4 | engines locked as in try 5 below, shell in a region that leaves out slots 3 and 4 | strict legalisation of 37,069 cells did not end in 40 minutes; stopped |

The cause is in the static placer's strict legaliser (nextpnr
`common/place/placer_static.cc`, `legalise_placement_strict`). The
electrostatic spreading ignores regions, and the legaliser then looks for a
free bel by random probes around the cell's spread position, widening the
radius by one tile every ten probes per tile of radius. A region only
rejects the probes that fall outside it. A cell spread 40 tiles from its
fence therefore needs thousands of probes, and with tens of thousands of
such cells and rip-ups in a full region the legaliser does not finish.
Without regions the same netlists legalise in minutes.

The unfenced placement shows why fences matter here. In a static
placement of SKU B's netlist of commit 1794759 without regions, slot 3's
logic spread over rows 5 to 89 and slot 4's over rows 24 to 86 (5th to
95th percentile), and the flow context over columns 40 to 122. The routed
run of that netlist (`runs/pnr_first.md`, `placement_B.png`) took 7,450
seconds in router1, and its failing paths are long wires between parts of
one unit.

## Engines placed alone, shell locked

The fix avoids regions for all but a few cells. The shell is synthesized
once, with the engine slot as a black box, and each engine class once, so
that the netlists are the same in both SKUs (see "Partitions and placement
locks" in the specification). Each engine netlist is placed and routed
alone in every fence it may take, with `--out-of-context` at 208 MHz:

| Engine | Fence | Fmax (`clk`) |
|---|---|---|
| AES-GCM | slot 0 | 190.44 MHz |
| AES-GCM | slot 1 | 197.90 MHz |
| AES-GCM | slot 2 | 193.76 MHz |
| AES-GCM | slot 3 | 208.20 MHz |
| AES-GCM | slot 4 | 205.13 MHz |
| ChaCha20-Poly1305 | slot 3 | 193.42 MHz |
| ChaCha20-Poly1305 | slot 4 | 194.33 MHz |

The whole-device runs then lock every engine cell at its own run's site
(11,897 cells per AES-GCM slot) and place the shell around them.

The first such run placed SKU A but failed at routing:

```
Warning: No wires found for port DI on destination cell u_flow_ctrl.ready_q_TRELLIS_FF_Q_3.
ERROR: No wire found for port Q on source cell u_flow_ctrl.ready_q_TRELLIS_FF_Q_1.
```

nextpnr places a flip-flop and the LUT that drives its DI input as one
cluster. Each slot's `job_ready` is a LUT in the engine netlist and fed a
flip-flop of the flow context, so the LUT was locked and its flip-flop, a
member of the same cluster, was never placed. A wider form of the same
fault was found by review (DR-26): the packer gives DI to one flip-flop per
LUT output and picks it from the whole netlist, so a pair taken from
another run can be locked in two slices, which cannot be routed (521 such
pairs in SKU B's second run). The lock now moves each DI flip-flop to its
LUT's own site, lets the tile's other flip-flops make way when their clock
or set/reset differ, and frees a pair that crosses a partition.

| SKU B second run | First form | Final form |
|---|---|---|
| flip-flops joined to their LUTs | 0 | 513 |
| cells freed for the placer | 0 | 822 |
| carry chains freed | 0 | 0 |
| result | every cell locked; router1 stopped after 267 s with `Failed to find a route for arc 3 of net u_flow_ctrl.len5_LUT4_D_Z[6]` (a flip-flop on DI in another slice than its carry LUT) | legalised and refined in about 4 minutes, then routing (below) |

An intermediate form, which freed a carry chain whenever its flip-flop
could not join it, freed 8 chains and 1,356 cells; its strict legalisation
of 1,009 cells did not end in 10 minutes and it was stopped.

The first form also could not keep the shell out of slots 3 and 4 by a
region (try 4), so SKU A's first run now takes every free site of those
slots with an empty blocking cell (34,807 of them). That run is placed
only. nextpnr flags the blockers in its validity check after placement
(`ERROR: post-placement validity check failed for Bel 'X2/Y28/SLICEA.K0'
(cell '$blocker_0')`) and exits with 0, so `make pack` now fails on any
`ERROR` line (DR-27), and the shell's legality is checked by SKU B's run,
which has no blockers. `scripts/check_locks.py` on SKU A's first run finds
one engine cell away from its own run's site, the flip-flop freed with its
shell partner (`g_slot[3].u_slot.fetch_start_TRELLIS_FF_Q`).

## Second run, SKU B (commit 51ad1c7)

SKU B's run locks the engines from their own runs and the shell from SKU
A's first run (all 51,487 shell cells found, none of them in slots 3 and
4), joins the DI pairs as above and places the 822 freed cells. It places
in about four minutes, on 62,680 logic cells, 62,174 flip-flops, 1,334
RAMW, 130 EBR and 32 MULT18. The placement-time estimate is poor, 50.03
MHz on core_clk and 72.04 MHz on io_clk (the receive clocks and QSPI_SCLK
pass), against 73.41 MHz and 88.76 MHz for the unfenced SKU B placement
of commit 1dc1254.

Its route had not finished when this record was written: router1 had
254,916 of 306,909 arcs left after 1,625 seconds and 181,925 after 6,327
seconds, about four times slower than the unfenced SKU B run at the same
point. So SKU
A's second run, the packed pair and `make compare-shell` on it were not
run in this session.

## Why the locked runs placed and routed badly

The runs below are on commit 590db67 with the flow changes of this
section; the analysis of the old runs used their logs and placements. All
are seed 1 with `--timing-allow-fail`.

SKU B's locked run keeps nearly every cell where SKU A's first run put it,
so that run decides the result. With the blocking cells in every free site
of slots 3 and 4, the static placer saw 90 % of the device's logic cells
taken against its target of 70 %. Spreading stopped with 10 % of the logic
still overlapping, and the strict legaliser then moved 33,270 cells and
raised the wirelength by half:

```
Info: ⌁   group COMB pre-spacer utilisation 90.32% (target 70.00%)
Info: overlap: COMB=9.9%, FF=4.1%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 33270 cells...
Info: HPWL after legalise: 858378.000000 (delta: 283145.375000)
```

The shell also ended up split between the band above the slots and the
band below them, 60 rows apart. The flow context's update pipeline sat at
rows 86 to 93 (median row 87) and its scheduler at rows 2 to 21, and each
link unit had about 1,800 of its cells in the bottom band.

To compare placements without routing them, we took each net of the
linked netlist and its half-perimeter over the tiles of its cells (nets of
2 to 200 pins):

| SKU A placement | Total | Nets over 30 tiles | Nets over 60 tiles |
|---|---|---|---|
| unfenced, 15bfcc8 (router1 1,690 s) | 496,683 | 2,564 | 770 |
| old first run, blocking cells (older netlist, 5,650 cells unmatched) | 795,424 | 6,140 | 2,881 |
| engines locked, shell free in slots 3 and 4 (run 9) | 589,702 | 4,212 | 1,503 |
| run 9 with 11,870 cells moved out of slots 3 and 4 (run 11) | 856,038 | 7,369 | 3,364 |
| locked from SKU B's placement (run 14) | 733,684 | 5,317 | 2,508 |

| SKU B placement | Total | Nets over 30 tiles | Nets over 60 tiles |
|---|---|---|---|
| locked from run 11 (run 12) | 961,753 | 7,593 | 3,307 |
| shell placed in SKU B, 1,494 cells moved (run 13) | 838,428 | 5,569 | 2,414 |

The fenced placements have three to four times as many nets longer than 60
tiles as the unfenced one, and router1 rips up two to three times as many
arcs: 27 % of the first 50,000 in the old SKU B run and 19 to 28 % in the
runs below, against 9.6 % of the first 100,000 in the unfenced SKU A run.
That matches a route four times slower. Of the candidates, the split shell
and the displacement by the legaliser are the cause. The engines do fill
their fences (slots 0 to 2 at 73 to 77 %), but they cannot be packed
tighter (run 3). The unregistered slot ports were not separated from the
rest, since the RTL was not changed here.

## Runs

Run 1 is `make -j4 slot-place-all`. Runs 9 to 16 placed with their own
nextpnr run, which wrote the placed netlist, and routed it in a second run
(below); the flow now does both in one run per SKU, as before (run 17):

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/flow/B-512/tlsr.json \
  --lpf flow/pins.lpf --lpf flow/clocks.lpf --run <pass script: pack, flow/floorplan.py, place, move> \
  --placer static --seed 1 --write placed.json --report place_report.json
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/flow/A-512/tlsr.json \
  --lpf flow/pins.lpf --lpf flow/clocks.lpf --pre-place flow/floorplan.py \
  --placer static --seed 1 --no-route --write placed.json --report place_report.json
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json placed.json \
  --lpf flow/pins.lpf --lpf flow/clocks.lpf --no-pack --no-place --seed 1 --timing-allow-fail \
  --pre-route <PLL clocks> --textcfg tlsr.config --post-route flow/post_route.py --report report.json
```

The engine locks came from `TLSR_LOCK_SLOTS`, and SKU A's shell lock from
`TLSR_LOCK_SHELL`.

| Run | What | Result |
|---|---|---|
| 1 | `make slot-place-all` (7 engine runs, 4 jobs, 6 min 18 s) | AES-GCM slots 0 to 2 190.44, 197.90, 193.76 MHz as before; slots 3 and 4 (rows 30 to 58) 198.57 and 202.02 MHz; ChaCha20-Poly1305 by HeAP 204.21 and 210.44 MHz |
| 2 | ChaCha20-Poly1305 in slot 3 (rows 30 to 58), static placer | 182.02 MHz, against 204.21 with HeAP (run 1) |
| 3 | AES-GCM in slot 0 cut to 22 rows (87 % of logic cells) and 23 rows (82 %) | static: spreading (22 rows) and strict legalisation of 7,132 cells (23 rows) unfinished after about five minutes, against under a minute at 25 rows; HeAP: first iteration unfinished after three minutes, against four seconds for the ChaCha20-Poly1305 netlist; SA: initial placement stalled at 10,000 of 11,889 cells; all stopped, and slots 0 to 2 keep 25 rows |
| 4 | SKU A first run, slots 3 and 4 blocked, static placer | 87.67 % of logic cells taken; strict legalisation of 33,757 cells unfinished after 30 minutes, stopped |
| 5 | run 4 with HeAP, with and without a home band (rows 0 to 29) for the link units | first iteration unfinished after 12 and 7 minutes, stopped |
| 6 | run 4 with the SA placer, with and without the home band | initial placement of 51,975 cells unfinished after 17 minutes, stopped |
| 7 | run 4, nothing blocked, then the cells in slots 3 and 4 placed again with the slots blocked | second strict legalisation of 9,011 cells unfinished after 15 minutes, stopped; with those cells confined to the bands, stalled at its first 376 cells, stopped |
| 8 | `flow/first_place.py` moving each slice, first form | 536 of 4,201 groups found no room; the search now moves lone cells and pairs to any slice |
| 9 | SKU A, engines locked, nothing blocked | legalised; estimate core_clk 51.73 MHz, io_clk 66.48 MHz |
| 10 | run 9 and the move, second form | written placement unchanged, because `--write` takes each cell's bel from its attributes, which the placer sets when it finishes; `scripts/compare_shell.py` on it found the shell cells still inside slots 3 and 4; the move now sets the attributes |
| 11 | run 10 fixed | 11,870 cells moved in 8,419 groups, 11 min 4 s; no shell cell in slots 3 and 4; no engine cell moved |
| 12 | SKU B locked from run 11, placed in 3 min 24 s, routed | estimate core_clk 46.10, io_clk 41.79, RGMII_RXC[1] 60.13 MHz (fails); router1 had 274,510 of 306,989 arcs left after 1,346 s, router2 on one thread 74,170 overused wires after its fourth iteration; both stopped. SKU A locked from it: router1 had 267,946 arcs left after 1,062 s, stopped |
| 13 | the shell placed in SKU B: engines locked, nothing blocked, then the move (12 min) | estimate before the move core_clk 50.88, io_clk 74.82 MHz, the receive clocks and QSPI_SCLK pass; 1,494 cells moved in 905 groups |
| 14 | SKU A locked from run 13, placed in 2 min 24 s | estimate core_clk 46.19, io_clk 74.82 MHz; 349 flip-flops joined, 553 cells freed; no engine cell moved (`check_locks`: 58,097 cells, 808 freed by the lock) |
| 15 | routing runs 12 to 14 from their placed netlists | the log had no derived clocks: the packer derives `core_clk`, `io_clk`, `io_clk_90` and `sram_cap_clk` from the PLL, the placed netlist does not keep them, and the routing run does not pack, so those clocks were routed and timed unconstrained. A pre-route script then derived them again from the PLL's dividers (`constraining clock net 'core_clk' to 156.25 MHz`), and the routes of runs 13 and 14 were restarted with it. The placed netlist also keeps the router and thread settings of the run that wrote it, and they win over the routing run's command line: the first router2 run of run 12 ran router1 |
| 16 | the placement stage of the two-run form through make, SKU B with one thread and then SKU A (15 min 55 s in all) | same estimates as runs 13 and 14; `check_locks` 72,496 engine cells of SKU B and 58,097 of SKU A, none moved; `make compare-shell` fails with 46 flip-flops placed differently, as for runs 13 and 14 |
| 17 | the unfenced SKU A (`make pack SKU=A FENCES=0`, the CI pack) in the two-run form | placement as before (estimate core_clk 64.57 MHz, same wirelength); the route from the placed netlist stalled between 20,000 and 40,000 arcs and stood at 254,259 arcs left after 1,363 s, where the single run of the same placement had 250,280 left after 115 s and finished in 1,690 s. Whether the second run routes worse every time was not settled; the flow went back to one run per SKU, with the move as a pre-route script (`flow/shell_move.py`), and the PLL clock step was dropped |
| 18 | `make pnr SKU=B` in the one-run form, after `make -j4 slot-place-all` (same engine figures as run 1) | placement and estimate as in run 13; `shell_move: 1494 shell cells in 905 groups taken out of slots 3 and 4`; router1 had 211,180 of 307,019 arcs left after 200,000 iterations (409 s), against 210,978 for run 13 from its placed netlist, and 208,443 after 211,000 (441 s) when it was stopped |

Run 12 shows the cost of moving 11,870 cells: each went to the nearest free
bel of the same kind, a median 29 tiles from where the placer had put it
(90th percentile 51). Link 1 had the most cells moved (3,203), and its
receive clock fails in the estimate. In SKU B the ChaCha20-Poly1305 engines
already fill slots 3 and 4, so the placer puts few shell cells there and
the move is eight times smaller (run 13).

`placement_locked_B.png` shows run 13 in the colours of `pnr_first.md`.
The ChaCha20-Poly1305 engines fill slots 3 and 4, and the flow context
(brown) and the link units (blue) still have cells in both bands.

## Routes

The routes of runs 12 to 14 were made from their placed netlists, in the
two-run form, while other jobs loaded the machine (load average 8 to 11 on
15 cores), so the arcs left after a given number of router1 iterations
compare better than the times. The first two rows are the single runs of
the old record and of `pnr_first.md`.

| Route | Arcs | Router | Progress | End |
|---|---|---|---|---|
| old SKU B, commit 51ad1c7 | 306,909 | router1 | 265,733 left after 100,000 iterations (1,466 s), 204,334 after 300,000 (3,532 s), 181,925 after 453,000 (6,327 s) | stopped |
| unfenced SKU A, 15bfcc8 | 289,970 | router1 | 212,806 after 100,000 (429 s), 79,857 after 300,000 (880 s) | routed in 1,690 s |
| run 12, SKU B, no PLL clocks | 306,989 | router1 | 274,510 after 84,000 (1,346 s) | stopped |
| run 12, SKU A, no PLL clocks | 289,480 | router1 | 267,946 after 53,000 (1,062 s) | stopped |
| run 13, SKU B, no PLL clocks | 307,019 | router2, one thread | overused wires 117,028, 75,214, 57,046, 48,590, 44,760, 43,936 and 44,578 after iterations 1 to 7 (15 minutes) | stopped |
| run 13, SKU B | 307,019 | router1 | 257,225 after 100,000 (195 s), 181,892 after 300,000 (958 s), 152,296 after 498,000 (2,222 s) | stopped |
| run 14, SKU A, no PLL clocks | 289,480 | router2, one thread | overused wires 108,079, 69,288, 51,619, 43,472, 39,503, 38,223, 37,604, 38,435 and 39,933 after iterations 1 to 9 | stopped |
| run 14, SKU A | 289,480 | router1 | 242,496 after 100,000 (143 s), 170,271 after 300,000 (781 s), 127,738 after 601,000 (2,702 s) | stopped |

Router1 on run 13 gains on the old SKU B run (181,892 arcs left after
300,000 iterations against 204,334), but it still falls behind the
unfenced SKU A from 100,000 iterations on, and none of these routes was
near its end when it was stopped. Router2 on one thread stopped gaining
after its fifth iteration on both SKUs.

## Changes to the flow

- The shell is placed in SKU B's run with slots 3 and 4 open, and the
  cells that land in them are moved out before routing by
  `flow/shell_move.py`, a pre-route script that uses the tables of
  `flow/floorplan.py`. SKU A locks its shell from SKU B. The blocking cells
  are gone, and with them the validity-check error of the old first run,
  so every run's log is checked for `ERROR` lines.
- Slots 3 and 4 start at row 30, and the ChaCha20-Poly1305 engine is placed
  by HeAP in its own runs.
- `make check-locks` runs after every fenced run and fails when an engine
  cell is away from its own run's site and not in the lock's list of the
  cells it moved or freed (`freed.txt`).
- `scripts/compare_shell.py` compares bels, not only tiles, and leaves out
  every cell whose name starts with `$`.
- `make fullsize` synthesizes both SKUs, places the engines once, then runs
  the seeds side by side (each seed: SKU B, then SKU A, then the shell
  comparison), without `--timing-allow-fail`. SKU A takes SKU B's
  placement as it is (`B_PLACED=1`), since a SKU B run that misses timing
  leaves no stamp and would otherwise be run again, and
  `scripts/report_runs.py --release` passes it only when both SKUs meet
  every clock on the first seed and on at least one other.
- The two-run form of runs 9 to 16 (placement written with `--write`, then
  routed with `--no-pack --no-place`) was dropped after run 17.

## Checks on bad input

| Check | Bad input | Result |
|---|---|---|
| `make check-locks` | SKU A's locked placement with one flip-flop of slot 2 moved to the other half of its slice | fails: `g_slot[2].u_slot.wstate_TRELLIS_FF_Q_6 at X84/Y64/SLICED.FF1, its own run has X84/Y64/SLICED.FF0` |
| `scripts/check_locks.py` | one engine flip-flop moved; one missing; the moved one listed as freed | fails, fails, passes |
| `scripts/compare_shell.py` | run 10's placement against itself | fails, shell cells inside slots 3 and 4 |
| `make compare-shell` | runs 14 and 13 | fails, 46 shell flip-flops placed differently (below) |

## Not run and open

- No locked run of either SKU finished routing in this session, so there
  is no routed figure per clock, no picture of a routed locked SKU and no
  shell comparison of a routed pair. The placements of runs 13 and 14 are
  the current pair; at the rates above a router1 run of either would need
  well over the 90 minutes aimed at.
- `make compare-shell` fails on runs 13 and 14 with 46 shell flip-flops
  placed differently. They are the flip-flops that the LUT and flip-flop
  step moves or frees in SKU A: the packer pairs a few shell flip-flops
  with a different LUT in each SKU, so one site cannot satisfy both. A fix
  would feed such a flip-flop through its M input instead of DI in SKU A,
  so that it keeps SKU B's site; it was not tried.
- The shell still straddles the slots, with the flow context and the link
  units in both bands, and that is what keeps the routes slow. Keeping each
  unit in one band needs regions that the placers can use: static
  legalisation does not finish with them and HeAP stalls (run 5).
- The one-run form with `flow/shell_move.py` as a pre-route script was run
  only up to the start of SKU B's route (run 18); SKU A in that form, and
  `make fullsize` and the CI command, were not run.
- Whether a route from a placed netlist is slower every time was not
  settled: the unfenced SKU A stalled in it (run 17), while SKU B's route
  matched the one-run form to 200,000 iterations (run 18).
- Seeds other than 1, for the engines and the whole device.

## Larger fences for slots 0 to 2, on the netlists of 8aeed2b (trial, not taken)

The AES-GCM engine netlist of 8aeed2b (6,453 logic cells, 6,136
flip-flops, 232 distributed RAMs, 10 EBR) no longer finishes the static
placer's strict legalisation in slot 0 (8,000 logic cell sites, 28 minutes
on run 31 of the AES-GCM record). As a trial, slots 0 to 2 were given rows
59 to 95 (still without EBR row 82) and columns 5 to 41, 42 to 83 and 84
to 120, so that the edge columns by the SRAM pads stay with the shell.
The fences then hold 9,768, 11,088 and 9,768 logic cell sites (a script
over nextpnr's bels, `--run`) and the seven engine runs of `make
slot-place-all SKU=B` gave:

| Engine | Fence | Fmax (`clk`, 208 MHz target) |
|---|---|---|
| AES-GCM | slot 0 | 217.39 MHz |
| AES-GCM | slot 1 | 227.07 MHz |
| AES-GCM | slot 2 | 219.44 MHz |
| AES-GCM | slot 3 (unchanged) | 216.36 MHz |
| AES-GCM | slot 4 (unchanged) | 229.25 MHz |
| ChaCha20-Poly1305 | slot 3 (unchanged) | 159.52 MHz |
| ChaCha20-Poly1305 | slot 4 (unchanged) | 190.01 MHz |

Every AES-GCM fence meets the engine's own target for the first time. The
ChaCha20-Poly1305 runs were made again only because their stamps include
the regions; their fences did not change, and the spread from 180.05 and
184.88 MHz of the last record is HeAP's on one netlist.

SKU B's whole-device run with these engines locked (`make pnr SKU=B
SEED=1`, static placer) locked 79,002 cells, bound the 288 SRAM pin
registers and spread the other 64,176 from 86.8 % of the logic cells and
82.5 % of the flip-flops (target 70 %) down to 9.9 % and 4.4 % overlap. Its
strict legalisation of 41,090 cells had not ended after 35 minutes and was
stopped.

A design review of the change (requirements, plan and the flow scripts
only) found why. Outside slots 3 and 4, which the shell may not enter, the
device has 58,056 logic cell sites for the shell (about 32,600 logic cells
in SKU B) and three AES-GCM engines (19,359), 89.5 % of them. With the
larger fences the shell keeps 27,432 sites of its own, and the engines
touch 1,199, 1,242 and 1,200 of the 1,221, 1,386 and 1,221 tiles of their
fences, so the gaps they leave take only flip-flops on core_clk with no
set/reset (a tile shares one clock and one set/reset net). Counting tiles
that way, the shell's flip-flops are short of about 2,194 slices, against
26 with the old fences. The change is therefore not taken: it moves the
shortage from the engines to the shell. The review's other points were
that EBR row 82 and slot 1 would be left with no shell band beside them,
and that `flow/pin_regs.py` binds registers by the row-35 pads inside
slots 3 and 4, where `flow/shell_move.py` then moves them away.
