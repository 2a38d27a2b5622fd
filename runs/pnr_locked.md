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

## Not run and open

- SKU B's second run to the end, SKU A's second run, and the shell
  comparison on that pair.
- The cause of the poor estimate. Likely parts are the slot reset, one
  flip-flop with 1,793 loads across all five slots, and the slot ports,
  which are not registered (DR-28), since a locked engine cannot move
  toward the shell logic it talks to. The engines' own runs spread each
  engine over its whole fence, which leaves the shell only the bands above
  and below the slots and small gaps inside slots 0 to 2.
- Timing of the engines inside the whole device: each engine meets 190 MHz
  or better alone, but no routed whole-device run with the locks exists.
- Seeds other than 1 for the engines' own runs.
