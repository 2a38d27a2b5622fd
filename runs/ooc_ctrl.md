# flow_ctrl out of context

Each run is `make ooc-ctrl` (SKU A at 512 flows was `CTRL_SKU=0 CTRL_FLOWS=512`,
SKU B at 560 flows `CTRL_SKU=1 CTRL_FLOWS=560`), seed 1 unless the table
says otherwise. Since commit b4b1748 the unit takes the engine classes as
inputs, so it is the same netlist for both SKUs and only `CTRL_FLOWS`
remains. Runs 1 to 24 were made with the SKU parameter. Every run
constrains `core_clk` to 208 MHz and `qspi_sclk` to 50 MHz (run 1 had every
clock at 208 MHz). Runs 2 to 5 set the clocks with
an LPF, later runs with a pre-pack script. The unit includes `reg_file` and
its QSPI slave. Figures are nextpnr's device utilisation and its final "Max
frequency" line. Out of context, only register-to-register paths are timed.

| Run | Build | LUT4 | FF | DP16KD | core_clk | qspi_sclk |
|---|---|---|---|---|---|---|
| 1 | A, 512 | 29,120 | 15,444 | 35 | 45.61 MHz | 161.29 MHz |
| 2 | A, 512 | 16,733 | 13,700 | 37 | 55.97 MHz | 177.78 MHz |
| 2 | B, 560 | 17,049 | 13,963 | 62 | 47.56 MHz | 160.72 MHz |
| 3 | A, 512 | 16,775 | 13,283 | 37 | 76.13 MHz | 154.11 MHz |
| 3 | B, 560 | 17,082 | 13,508 | 62 | 76.44 MHz | 160.08 MHz |
| 4 | A, 512 | 16,581 | 13,537 | 37 | 71.61 MHz | 143.37 MHz |
| 4 | B, 560 | 17,061 | 13,762 | 62 | 83.67 MHz | 163.99 MHz |
| 5 | A, 512 | 16,569 | 14,251 | 37 | 78.59 MHz | 165.04 MHz |
| 5 | B, 560 | 16,907 | 14,476 | 62 | 79.54 MHz | 163.19 MHz |
| 6 | A, 512 | 16,585 | 14,265 | 37 | 87.15 MHz | 147.78 MHz |
| 6 | B, 560 | 17,007 | 14,490 | 62 | 78.88 MHz | 154.80 MHz |
| 7 | A, 512 | 16,734 | 14,349 | 37 | 87.78 MHz | 158.73 MHz |
| 7 | B, 560 | 16,897 | 14,574 | 62 | 86.68 MHz | 154.15 MHz |
| 8 | A, 512 | 16,337 | 14,709 | 37 | 80.92 MHz | 151.35 MHz |
| 8 | B, 560 | 16,338 | 14,934 | 62 | 90.62 MHz | 164.69 MHz |
| 9 | A, 512 | 16,324 | 14,760 | 37 | 88.61 MHz | 166.67 MHz |
| 9 | B, 560 | 16,499 | 14,997 | 62 | 89.76 MHz | 166.81 MHz |
| 10 | A, 512 | 16,370 | 14,774 | 37 | 93.87 MHz | 157.46 MHz |
| 10 | B, 560 | 16,517 | 15,011 | 62 | 86.83 MHz | 166.47 MHz |
| 11 | A, 512 | 16,653 | 15,513 | 37 | 80.50 MHz | 155.62 MHz |
| 11 | B, 560 | 16,763 | 15,750 | 62 | 72.39 MHz | 160.90 MHz |
| 12 | A, 512 | 16,506 | 17,990 | 37 | 119.62 MHz | 181.55 MHz |
| 12, seed 2 | A, 512 | 16,506 | 17,990 | 37 | 123.23 MHz | 172.68 MHz |
| 12 | B, 560 | 16,772 | 18,235 | 62 | 121.73 MHz | 195.01 MHz |
| 12, seed 2 | B, 560 | 16,772 | 18,235 | 62 | 123.40 MHz | 175.10 MHz |
| 13 | A, 512 | 15,928 | 13,927 | 37 | 121.92 MHz | 164.72 MHz |
| 13 | B, 560 | 16,229 | 14,167 | 62 | 134.01 MHz | 175.53 MHz |
| 14 | A, 512 | 15,938 | 14,817 | 37 | 122.71 MHz | 188.36 MHz |
| 14 | B, 560 | 16,213 | 15,057 | 62 | 137.72 MHz | 195.89 MHz |
| 15 | A, 512 | 15,917 | 15,106 | 37 | 139.10 MHz | 179.15 MHz |
| 15 | B, 560 | 16,216 | 15,367 | 62 | 144.53 MHz | 184.20 MHz |
| 16 | A, 512 | 15,381 | 15,452 | 37 | 134.72 MHz | 162.36 MHz |
| 16 | B, 560 | 15,468 | 15,774 | 62 | 122.35 MHz | 158.76 MHz |
| 17 | A, 512 | 15,405 | 15,423 | 37 | 150.81 MHz | 168.98 MHz |
| 17 | B, 560 | 15,545 | 15,742 | 62 | 147.36 MHz | 168.78 MHz |
| 18 | A, 512 | 15,415 | 15,460 | 37 | 158.60 MHz | 180.21 MHz |
| 18 | B, 560 | 15,524 | 15,779 | 62 | 156.84 MHz | 173.82 MHz |
| 19 | A, 512 | 15,329 | 15,459 | 37 | 143.60 MHz | 159.85 MHz |
| 19 | B, 560 | 15,505 | 15,778 | 62 | 146.48 MHz | 175.56 MHz |
| 20 | A, 512 | 15,356 | 15,459 | 37 | 147.80 MHz | 169.03 MHz |
| 20, seed 2 | A, 512 | 15,356 | 15,459 | 37 | 149.25 MHz | 177.40 MHz |
| 20 | B, 560 | 15,501 | 15,778 | 62 | 148.10 MHz | 168.18 MHz |
| 20, seed 2 | B, 560 | 15,501 | 15,778 | 62 | 154.75 MHz | 177.75 MHz |
| 21 | A, 512 | 15,381 | 15,427 | 37 | 165.26 MHz | 197.75 MHz |
| 21, seed 2 | A, 512 | 15,381 | 15,427 | 37 | 163.08 MHz | 177.30 MHz |
| 21 | B, 560 | 15,537 | 15,742 | 62 | 161.00 MHz | 188.50 MHz |
| 21, seed 2 | B, 560 | 15,537 | 15,742 | 62 | 162.89 MHz | 179.69 MHz |
| 22 | A, 512 | 15,393 | 15,427 | 37 | 160.69 MHz | 169.92 MHz |
| 22, seed 2 | A, 512 | 15,393 | 15,427 | 37 | 150.35 MHz | 159.72 MHz |
| 22 | B, 560 | 15,493 | 15,742 | 62 | 155.57 MHz | 188.18 MHz |
| 22, seed 2 | B, 560 | 15,493 | 15,742 | 62 | 146.65 MHz | 181.13 MHz |
| 23 | A, 512 | 15,402 | 15,432 | 37 | 161.34 MHz | 187.02 MHz |
| 23, seed 2 | A, 512 | 15,402 | 15,432 | 37 | 141.90 MHz | 177.09 MHz |
| 23 | B, 560 | 15,558 | 15,747 | 62 | 143.00 MHz | 182.75 MHz |
| 23, seed 2 | B, 560 | 15,558 | 15,747 | 62 | 155.59 MHz | 143.35 MHz |
| 24 | A, 512 | 15,381 | 15,427 | 37 | 165.26 MHz | 197.75 MHz |
| 24, seed 2 | A, 512 | 15,381 | 15,427 | 37 | 163.08 MHz | 177.30 MHz |
| 24 | B, 560 | 15,537 | 15,742 | 62 | 161.00 MHz | 188.50 MHz |
| 24, seed 2 | B, 560 | 15,537 | 15,742 | 62 | 162.89 MHz | 179.69 MHz |
| 25 | A, 512 | | | 37 | 125.57 MHz | 175.56 MHz |
| 25, seed 2 | A, 512 | | | 37 | 117.19 MHz | 194.10 MHz |
| 26 | A, 512 | 15,886 | 16,044 | 37 | 152.16 MHz | 159.72 MHz |
| 26, seed 2 | A, 512 | 15,886 | 16,044 | 37 | 148.88 MHz | 161.19 MHz |
| 27 | A, 512 | 15,873 | 16,045 | 37 | 164.72 MHz | 187.37 MHz |
| 27, seed 2 | A, 512 | 15,873 | 16,045 | 37 | 153.61 MHz | 152.81 MHz |
| 28 | A, 512 | 15,866 | 16,059 | 37 | 159.57 MHz | 179.15 MHz |
| 28, seed 2 | A, 512 | 15,866 | 16,059 | 37 | 158.10 MHz | 168.83 MHz |
| 28 | B, 560 | 15,982 | 16,377 | 62 | 161.00 MHz | 183.49 MHz |
| 28, seed 2 | B, 560 | 15,982 | 16,377 | 62 | 147.32 MHz | 177.46 MHz |
| 29 | A, 512 | 15,863 | 16,059 | 37 | 164.12 MHz | 179.82 MHz |
| 29, seed 2 | A, 512 | 15,863 | 16,059 | 37 | 150.22 MHz | 178.54 MHz |
| 29 | B, 560 | 15,980 | 16,377 | 62 | 141.04 MHz | 186.99 MHz |
| 30, main | A, 512 | 18,311 | 17,966 | 37 | 140.79 MHz | 180.60 MHz |
| 30, main, seed 2 | A, 512 | 18,311 | 17,966 | 37 | 152.95 MHz | 188.93 MHz |
| 30 | A, 512 | 18,301 | 18,015 | 37 | 164.04 MHz | 165.43 MHz |
| 30, seed 2 | A, 512 | 18,301 | 18,015 | 37 | 159.49 MHz | 181.26 MHz |
| 30, main | B, 560 | 18,436 | 18,340 | 62 | 149.86 MHz | 172.92 MHz |
| 30 | B, 560 | 18,324 | 18,389 | 62 | 143.60 MHz | 165.65 MHz |
| 31 | A, 512 | 18,126 | 18,052 | 37 | 147.08 MHz | 181.42 MHz |
| 31, seed 2 | A, 512 | 18,126 | 18,052 | 37 | 152.60 MHz | 168.95 MHz |
| 31 | B, 560 | 18,301 | 18,426 | 62 | 129.75 MHz | 172.62 MHz |
| 33, 1696410 | A, 512 | 18,106 | 15,506 | 39 | 151.54 MHz | 183.05 MHz |
| 33, 1696410, seed 2 | A, 512 | 18,106 | 15,506 | 39 | 145.35 MHz | 202.80 MHz |
| 33 | A, 512 | 18,070 | 15,569 | 39 | 166.89 MHz | 167.87 MHz |
| 33, seed 2 | A, 512 | 18,070 | 15,569 | 39 | 170.01 MHz | 152.65 MHz |
| 34, 93d8eef | A, 512 | 18,531 | 15,578 | 39 | 166.31 MHz | 181.13 MHz |
| 34, 93d8eef, seed 2 | A, 512 | 18,531 | 15,578 | 39 | 163.13 MHz | 178.99 MHz |
| 34, 93d8eef, seed 3 | A, 512 | 18,531 | 15,578 | 39 | 168.24 MHz | 178.89 MHz |
| 34, 93d8eef, seed 4 | A, 512 | 18,531 | 15,578 | 39 | 166.22 MHz | 174.28 MHz |
| 34 | A, 512 | 18,203 | 15,658 | 39 | 166.42 MHz | 174.89 MHz |
| 34, seed 2 | A, 512 | 18,203 | 15,658 | 39 | 169.89 MHz | 181.85 MHz |
| 34, seed 3 | A, 512 | 18,203 | 15,658 | 39 | 157.63 MHz | 185.25 MHz |
| 34, seed 4 | A, 512 | 18,203 | 15,658 | 39 | 171.56 MHz | 189.11 MHz |

The unit's budget is the sum of its rows in the unit table of the
requirements: 3,500 LUTs for the flow context, key install, register bus
and counters, 3 x 2,500 for the resegmenters and 3,500 for the scheduler,
14,500 LUTs in all, with 20 + 12 + 8 = 40 EBR. Run 10 is 1,870 LUTs over
at 512 flows and within the EBR. At 560 flows the EBR count is 62, because the
flow row doubles from 18 to 35 blocks (614 bits up to run 12; from run 13 it
is 601 bits in 17 and 34 blocks, beside a summary table of one block; see
"Flow context and scheduler" in the specification). From run 15 on, the
runs add `CTRL_DETAIL=1`, which only adds nextpnr's per-net timing to
`report.json`.

## Run 1

The first build kept every scheduler summary as a per-flow bitmap
(sendable, full, class, link, and one "queued" map per link) and looked
the due heads up in them. A synthesis of `ctrl_sched` alone gave 15,591
LUT4, mostly the write decoders of eight 512-bit maps and the 512-to-1
multiplexers behind the three due heads. The critical path ran from the
pipeline's flow numbers through the conflict compares and the fixed
priority chain into the result queue pointers, 29 logic levels.

Fix: the pipeline now decides when a due flow leaves its FIFO and keeps
that membership in the row, and the key switch queue became a FIFO, so the
scheduler keeps only the full bitmap and two link bits per flow. The
record length compares were split over two stages, and so were the row
summaries.

## Run 2

```
ERROR: Max frequency for clock  'core_clk': 55.97 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 47.56 MHz (FAIL at 208.03 MHz)
```

The worst path at 560 flows was the round-robin pick: a linear search for
the first of 35 request groups, then a compare with the pointer group and
the bit search, all in one cycle.

Fix: the pick has four stages (group flags, block flags, first group, first
bit), and the scheduler waits six cycles after a dispatch before it trusts
a full pick again.

## Run 3

```
ERROR: Max frequency for clock  'core_clk': 76.13 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 76.44 MHz (FAIL at 208.03 MHz)
```

At 512 flows the worst path went from the result queue counts through the
holding-stage conflict compares into the choice of the next request, whose
ring pointers it then moved. At 560 flows it went from the flow number
through the "flow below FLOWS" gate of the row into the ring room sum.

Fix: the holding stage has two places, so the choice depends only on
whether the second is free, and the conflict compares only decide whether
the first moves on. The row is no longer gated; stage 4 refuses spans of
unknown flows and ignores their other requests. The ring room check is a
sum in stage 2 and a compare in stage 3.

## Run 4

```
ERROR: Max frequency for clock  'core_clk': 71.61 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 83.67 MHz (FAIL at 208.03 MHz)
```

SKU A at 512 flows lost a little to placement. Its worst path still ran
from the result queue counts into the choice of the next request, now
through the chain of `if (!take && ...)` tests over 26 sources, which
synthesis kept as a chain. At 560 flows the worst path was the summary
stage, from the record-length compares through the backlog share to the
due-order decision.

Fix: the grants are computed in parallel (first valid result queue, lowest
event rank among the three links, then five categories), and an event's
rank is found when it is loaded into its holding register. The summaries
take three stages, so the write is stage 8.

## Run 5

```
ERROR: Max frequency for clock  'core_clk': 78.59 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 79.54 MHz (FAIL at 208.03 MHz)
```

At 560 flows the worst path still ran from the result queue counts through
the grant logic into the request register, 12.6 ns of which 10.4 ns was
routing. At 512 flows it was the first half of the record length, from the
row through the window subtraction and the scan of the boundary queue for a
key switch. nextpnr also warned for every port of the unit (for example
`Warning: IO 'job[N]' is unconstrained in LPF and will be automatically
placed`), so with an LPF it treated the ports as I/Os to be placed, which
run 1 (no LPF) did not do.

Fix: the clocks are set by a pre-pack script instead of an LPF. The RTL is
unchanged for run 6, so the two runs differ only in that.

## Run 6

```
ERROR: Max frequency for clock  'core_clk': 87.15 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 78.88 MHz (FAIL at 208.03 MHz)
```

Without the LPF the port warnings are gone and SKU A at 512 flows gained
8.6 MHz over run 5; SKU B at 560 flows moved by 0.7 MHz, less than the
4 MHz it moved between runs 4 and 5. In both builds the worst path now starts at the time
counter: the age of each due head (a 24-bit subtraction), its compare with
`T_FLUSH` and the choice of the oldest of three heads, all in one cycle.

Fix: the age and the compare are registered separately, and a new head is
judged only after its own age has gone through both registers.

## Run 7

```
ERROR: Max frequency for clock  'core_clk': 87.78 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 86.68 MHz (FAIL at 208.03 MHz)
```

At 512 flows the worst path ran from the round-robin pick through a second
look-up of the pick in the request bitmap (a 512-to-1 multiplexer) into the
issue of the dispatch. At 560 flows it was the ring room check of stage 3,
an addition of the boundary charges followed by a compare.

Fix: the issue trusts the pick, since the pipeline checks every dispatch
against the row anyway; a refused full pick moves the pointer past its
flow. The charges now only choose the limit that the level and span length
are compared with.

## Run 8

```
ERROR: Max frequency for clock  'core_clk': 80.92 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 90.62 MHz (FAIL at 208.03 MHz)
```

SKU A lost 6.9 MHz against run 7 although its old worst path was gone,
which is about the spread placement gives this unit between runs. Its worst
path was now the dispatch decision of stage 4: the record's chunk size
compared with `eg_free`, the engine search and the reservation. At 560
flows it was the key table's read address, `flow + row x FLOWS`, added in
the cycle of the read.

Fix: the egress test and the engine search move to stage 3. A record fits
when any of the three numbers whose minimum is its length fits, so the
egress test compares those with `eg_free - 26` in parallel. The key unit
works out the three row addresses when the job arrives.

## Run 9

```
ERROR: Max frequency for clock  'core_clk': 88.61 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 89.76 MHz (FAIL at 208.03 MHz)
```

Both builds now fail on the same path: from a result queue count through
the source grants to the scheduler's dispatch handshake (`disp_ready`
clears `disp_valid`), since the dispatch is the lowest source and its
ready waits for every grant above it. At 512 flows 8.9 ns of the 11.3 ns
is routing, and one net alone runs from column 84 to column 49, because
nothing keeps the result queues and the scheduler together in this
unconstrained placement.

Fix: the scheduler's request waits in a one-entry slot of the pipeline,
whose ready is a register.

## Run 10

```
ERROR: Max frequency for clock  'core_clk': 93.87 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 86.83 MHz (FAIL at 208.03 MHz)
```

The handshake is off the worst path, which is now the grant logic itself:
from the result queue counts (512 flows) or the event holding registers
(560 flows) through the grants and the 142-bit request multiplexer into the
holding stage or the dispatch slot, 11 and 13 logic levels with 8.3 and
8.8 ns of routing.

## Run 11

```
ERROR: Max frequency for clock  'core_clk': 80.50 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 72.39 MHz (FAIL at 208.03 MHz)
```

This run also changes what the unit does. Each link may now have one
dispatch in the pipeline, so up to three are in flight, and the key unit
queues jobs and reads their key rows one after another instead of taking
one job at a time. A dispatch claims its engine in the update stage until
the engine takes the job, so two dispatches never choose the same engine.
A prep job goes through the pipeline as a request of its own, so it claims
an engine the same way. A job's epoch now comes from the row, where RESUME
stores the link epoch (DR-23). In the front end, the grant is computed from
registered valid bits into a one-hot select register, and the holding
stage became a three-place queue whose head carries a hazard vector that
shifts with the pipeline, so the move into stage 0 is an OR of registers.

Timing got worse. The worst path in both builds was new: the full pick's
flow number through a 512-to-1 look-up of its link into the scheduler's
busy check and the dispatch register enables, 12.4 ns and 12.8 ns.

Fix: the link of the pick is looked up in two registered steps (the group
of sixteen, then the flow). To see every deep path of a netlist at once,
not one per place and route, the following rounds ranked the endpoints of
the synthesized netlist by LUT levels, with a small script outside the
repository (a carry chain counted as a tenth of a level per cell). The
run-12 place and route showed about 0.9 ns per level, so 156.25 MHz allows
about six levels. The changes were:

* results and events meet in two offer registers first, so the final grant
  chooses among five registered valid bits; results are registered as they
  arrive and their epoch is compared there;
* the read pipeline has two more stages, eleven in all: the cut is split
  into its carry chains (stage 2) and its selections (stage 3), and the
  summaries after the update take four stages instead of three;
* stage 4 registers one flag per condition of the update (span granted,
  span halts, release hits, commit hits and so on), the per-bound merge
  and insert positions, the ring limits, and every sum the update needs
  (sequence plus one, counters, window position plus 22, level and staged
  plus or minus the length), so stage 5 only selects;
* the window room is compared with constants beside a 15-bit subtraction
  instead of two chained 33-bit subtractions;
* the round-robin pick has seven stages: the pointer's masks, the group
  flags, the block flags, the first block, the first group, that group's
  bits and the first bit;
* the due heads are ordered by age pairwise a cycle ahead, and the ingress
  pacing compares the sign of `E_MAX - eg_unsent - backlog`, taken over two
  registers;
* the key unit registers its key-table writes, its row-safety test and its
  switch queue pushes, and the engine search works on registered ready bits
  with a one-hot result.

## Run 12

```
ERROR: Max frequency for clock  'core_clk': 119.62 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 123.23 MHz (FAIL at 208.03 MHz)   (A, seed 2)
ERROR: Max frequency for clock  'core_clk': 121.73 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 123.40 MHz (FAIL at 208.03 MHz)   (B, seed 2)
```

The deepest endpoints are now seven levels. In every build and seed the
worst path is the update of stage 5, from the registered request kind
through the condition flags into the 618-bit row register, 8.1 to 8.4 ns of
which 6.6 to 7.1 ns is routing:

```
Info:   clk-to-q  0.40  0.40 Source kind5_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  5.96 Source span_halt5_LUT4_B.F
Info:      setup  0.00  8.36 Source row6_TRELLIS_FF_Q_617.DI
Info: 1.29 ns logic, 7.07 ns routing
```

The kind and a handful of flags select every field of the row, so these
few nets reach several hundred cells across the placement. The flip-flop
count rose by about 3,200, because the row is now carried through two
more stages.

The dispatch rate was measured in the unit's development testbench, with
all five engines always ready, egress rings that never fill, and 479 flows
each holding one byte behind an open window, the engines held off until
all were staged. The committed RTL dispatched 288 records in 4,608 cycles
(0.062 per cycle), run 12's RTL in 2,112 cycles (0.136 per cycle, one every
7.3 cycles). Line rate with 1-byte records on three links needs one every
11.7 cycles (0.086 per cycle). `make tb-rate` was not run.

| Build | Before (run 10) | After (run 12, seeds 1 and 2) |
|---|---|---|
| A, 512 | 93.87 MHz | 119.62 MHz, 123.23 MHz |
| B, 560 | 86.83 MHz | 121.73 MHz, 123.40 MHz |
| dispatch, 1-byte records | 0.062 per cycle | 0.136 per cycle |

## Run 13

```
ERROR: Max frequency for clock  'core_clk': 121.92 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 134.01 MHz (FAIL at 208.03 MHz)
```

Four changes went into this run. Stage 5 now only decides, and a new stage
6 merges the row under selects that stage 5 registers per field group,
each group with its own copy (`ctrl_dup`, which instantiates the
flip-flops so that Yosys does not merge the copies back). The row is
written straight after the update, and `queued`, `switch_queued` and
`contrib` moved to a summary table of their own, read and written around
the summary stages, so the row is no longer carried through them.
`ctrl_ram` places the DP16KD cells itself with the output register on, and
the due order FIFOs and the key table use it too. The scheduler registers
the pick's link before it checks the link's busy bit.

The flip-flops fell by 4,063 at 512 flows and the LUTs by about 580, but
the worst path only moved. It is now the decision of stage 5 itself: the
dispatch condition, built from seven flags, then the boundary pop, then
the selects of the boundary queue, 8.2 ns with 6.6 ns of routing.

```
Info:   clk-to-q  0.40  0.40 Source cuts5_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.20 Source g_bound_select[5].u_select.g_bit[2].u_ff.DI
Info: 1.65 ns logic, 6.55 ns routing
```

Fix: stage 5 registers the events of the update (a span begin that is
granted and adds a boundary, a dispatch that commits and pops one, and so
on), and a new stage 6 turns them into the selects. The update is stage 7,
the row write stage 8, and the pipeline has thirteen stages. The job for
the key unit is loaded whatever the outcome, so only its valid bit waits
for the dispatch decision.

## Run 14

```
ERROR: Max frequency for clock  'core_clk': 122.71 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 137.72 MHz (FAIL at 208.03 MHz)
```

The update is off the worst path. At 512 flows the worst path runs from
the source select into the holding queue, whose three places each take the
whole 141-bit request under the select, the queue count and the pop. At
560 flows it is the scheduler's write of the full and link bitmaps: the
flow number is decoded into 560 enables in the cycle of the write.

```
Info:   clk-to-q  0.40  0.40 Source select_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.15 Source hold_TRELLIS_FF_Q_191.DI
Info: 1.29 ns logic, 6.85 ns routing
Info:   clk-to-q  0.40  0.40 Source u_sched.turn_done_flow_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.26 Source u_sched.link_bit1_TRELLIS_FF_Q_316.CE
Info: 1.29 ns logic, 5.97 ns routing
```

Fix: the holding queue became a ring of four slots (the head and three
behind it). The slot a grant fills is registered as a one-hot write enable
a cycle ahead, the head is read through a registered one-hot pointer, and
only the flow numbers shift, in a queue of their own. The scheduler decodes
the write a cycle ahead into a group of sixteen flows and a place in it,
gives each group its own copy of the written bits and of the free-link
bits, and its full pick lags the bitmap by one more cycle.

## Run 15

```
ERROR: Max frequency for clock  'core_clk': 139.10 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 144.53 MHz (FAIL at 208.03 MHz)
```

From this run on, `make ooc-ctrl CTRL_DETAIL=1` adds nextpnr's per-net
timing to `report.json`, and the endpoints were ranked by their arrival
with a small script outside the repository, so that one run shows every
path over the period and not only the worst. The worst endpoints were now
spread over the unit, all of them 5.5 to 7.2 ns: the round-robin pointer's
masks in `ctrl_pick` (a 5-bit compare per group, which synthesis built as
a chain), the event offer behind the three-way rank compare, the key
unit's job load (enabled through an 8-to-1 look-up of the queue), the pick's
group of link bits and of request bits (a 35-to-1 multiplexer of 16-bit
groups, whose select reaches several hundred cells), the egress test, the
scheduler's byte count and the summaries.

```
Info:   clk-to-q  0.40  0.40 Source u_sched.pointer_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  7.19 Source u_sched.u_full_pick.group_after0_TRELLIS_FF_Q_16.DI
Info: 2.21 ns logic, 4.97 ns routing
Info:   clk-to-q  0.40  0.40 Source u_sched.u_full_pick.pick_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  6.92 Source u_sched.group_bit1_TRELLIS_FF_Q_6.DI
Info: 1.48 ns logic, 5.44 ns routing
```

Fix: the event offer's link is chosen a cycle ahead among the events that
are not being taken; the key unit loads its next job whenever it is idle
and places the bytes of a pending entry by word rather than by a computed
index;
the 16-bit groups are fetched in two steps, the place in every block of
eight groups and then the block, with a copy of the place per block, both
in `ctrl_pick` and in the scheduler's link look-up; the pointer masks come
from a one-hot group; the hazard vector takes its write bits from a shift
register rather than from each stage's kind; the egress room of the
request's link is chosen in stage 3; the ring limits are worked out beside
the compare that chooses one; the summary word is registered once more;
the byte count adds beside the flow compare.

## Run 16

```
ERROR: Max frequency for clock  'core_clk': 134.72 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 122.35 MHz (FAIL at 208.03 MHz)
```

The one-hot pointer group made the masks worse: each mask bit became an OR
over all earlier groups, up to 34 of them, 8.2 ns at 560 flows. At 512
flows the worst path was the source grant into the holding queue's write
enables, which synthesis had routed through the offer registers' reload
term, a LUT shared with the grant logic and placed beside the 141-bit offer
register 16 columns away.

```
Info:   clk-to-q  0.40  0.40 Source u_sched.u_full_pick.pointer_at_TRELLIS_FF_Q_18.Q
Info:      setup  0.00  8.17 Source u_sched.u_full_pick.group_after0_TRELLIS_FF_Q_30.M
Info: 2.38 ns logic, 5.80 ns routing
Info:   clk-to-q  0.40  0.40 Source select_TRELLIS_FF_Q_1.Q
Info:      setup  0.29  7.42 Source take_at_TRELLIS_FF_Q_3.LSR
Info: 2.12 ns logic, 5.30 ns routing
```

Fix: a group is after the pointer when its block is, or when it is later
in the pointer's block, two small compares with constants. The offer
registers reload from a copy of their two select bits, and the grant is
written as five parallel terms. The key switch scan of the cut tests each
boundary on its own against the switches before it, and the serial
compare of the window edge tests the inequality beside the subtraction.

## Run 17

```
ERROR: Max frequency for clock  'core_clk': 150.81 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 147.36 MHz (FAIL at 208.03 MHz)
```

Every endpoint over 6 ns was now one of: the first half of the cut for the
new row in the summaries (from the row register, which also drives the
block RAM inputs), the egress and full-record tests of stage 4, the grant
into the holding queue's write enables (now through a LUT reset that
synthesis built from the grant), the engine search and the key unit's
sequencer.

```
Info:   clk-to-q  0.40  0.40 Source row8_TRELLIS_FF_Q_256.Q
Info:      setup  0.00  6.63 Source pre9_TRELLIS_FF_Q_44.DI
Info: 1.65 ns logic, 4.98 ns routing
Info:   clk-to-q  0.40  0.40 Source res_offer_valid_TRELLIS_FF_Q.Q
Info:      setup  0.29  6.79 Source take_at_TRELLIS_FF_Q.LSR
Info: 1.94 ns logic, 4.84 ns routing
```

Fix: whether a grant is taken is registered in a copy per slot, apart from
the write position. The flow queue takes its flow number through its own
copy of the select. The chosen engine is registered one-hot and numbered
in stage 5. The egress test has its own copy of the three numbers it
compares. The compares of the cut that need only its first half (the
record limit against the bytes before the boundary, the split against
them, whether the boundary closes the segment, and so on) are made in the
second half, so stage 4 and the summaries keep only the compares with the
window's bytes. The summaries take whether anything can be cut from those
flags rather than from the record length. The result queues' valid bits
no longer wait for the count's sum, and `ctrl_pick` chooses its block
one-hot.

## Run 18

```
ERROR: Max frequency for clock  'core_clk': 158.60 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 156.84 MHz (FAIL at 208.03 MHz)
```

Both builds pass the 156.25 MHz of the full device out of context for the
first time, without the third that the full device takes back. The
endpoints over 6 ns are the record length of stage 4 (the compares with
the window's bytes choose it), the engine search, the second half of the
cut in the summaries and the key unit's sequencer, whose answer decodes
(`ack_valid` and a 4-bit kind compare) synthesis merged into a chain of
six LUTs.

```
Info:   clk-to-q  0.40  0.40 Source cut4_TRELLIS_FF_Q_74.Q
Info:      setup  0.00  6.30 Source len5_TRELLIS_FF_Q_1.DI
Info: 1.65 ns logic, 4.65 ns routing
Info:   clk-to-q  0.40  0.40 Source pre9_TRELLIS_FF_Q_39.Q
Info:      setup  0.00  6.38 Source cut10_TRELLIS_FF_Q_45.DI
Info: 1.82 ns logic, 4.56 ns routing
```

Fix: the key unit gets one registered answer strobe per request kind, and
the engines' ready bits are registered in stage 3 with the flow's class
applied.

## Run 19

```
ERROR: Max frequency for clock  'core_clk': 143.60 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 146.48 MHz (FAIL at 208.03 MHz)
```

Both builds lost about 10 MHz against run 18 although no path of run 18
got longer by design. The worst path is now the head's hazard update:
synthesis built the OR of the thirteen hazard bits as a chain of four LUTs
and put the flow compares behind the move, eight LUTs from hazard to
hazard.

```
Info:   clk-to-q  0.40  0.40 Source hazard_TRELLIS_FF_Q_9.Q
Info:      logic  0.18  3.79 Source pre_move_LUT4_Z.F
Info:      setup  0.00  6.96 Source hazard_TRELLIS_FF_Q_11.DI
Info: 2.02 ns logic, 4.95 ns routing
```

That is how the LUT mapping works. `synth_ecp5` maps with `abc9`, which
finds the smallest depth the netlist allows and then recovers area on
every path that is not the deepest, so any cone may grow to the depth of
the deepest one. A mapping of this netlist for depth alone (ABC's `if`
with no area recovery, outside the flow) puts the deepest cones at six
LUT levels: the source grant, the last two stages of `ctrl_pick`, the
ring room and full-record tests of stage 4, the two halves of the cut
(in stage 3 and in the summaries), the flow queue of the holding stage,
and the QSPI slave, whose depth counts though it runs on `qspi_sclk`.
Marking the hazard compares `keep` made it worse, because a kept net
starts a new cone whose depth is counted from zero. The keep marks were
dropped again, and the hazard compares were written as a vector of their
own, which the move only selects.

## Run 20

```
ERROR: Max frequency for clock  'core_clk': 147.80 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 149.25 MHz (FAIL at 208.03 MHz)   (A, seed 2)
ERROR: Max frequency for clock  'core_clk': 148.10 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 154.75 MHz (FAIL at 208.03 MHz)   (B, seed 2)
```

Seeds 1 and 2 of both builds, to see how far placement alone moves the
unit now: 1.5 MHz at 512 flows and 6.7 MHz at 560. The hazard update is
still the worst path at 512 flows (6.8 ns), and the second half of the cut
in the summaries at 560 (6.5 ns). Next came the source grant into the
copies of its select, the ring limits, the full-record test, the first
block of `ctrl_pick` and the key unit.

Fix: the key unit's request is registered before it competes for the
pipeline and is masked for two cycles after its select, so the grant no
longer waits for the key unit's state decode. The first bit of a group is
found from the first nibble with a bit and the first bit in each nibble,
side by side. `ctrl_pick` decides in stage 2 whether any group is at or
after the pointer and chooses each block's flags there.

## Run 21

```
ERROR: Max frequency for clock  'core_clk': 165.26 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 163.08 MHz (FAIL at 208.03 MHz)   (A, seed 2)
ERROR: Max frequency for clock  'core_clk': 161.00 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 162.89 MHz (FAIL at 208.03 MHz)   (B, seed 2)
```

All four builds gain 8 to 17 MHz. The worst paths are the hazard update
(6.1 ns), the source grant into the copies of whether it is taken (6.2 ns)
and the cut's compares in stage 3 and in the summaries (5.9 to 6.1 ns).

```
Info:   clk-to-q  0.40  0.40 Source hazard_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  6.05 Source hazard_TRELLIS_FF_Q_12.DI
Info: 1.65 ns logic, 4.40 ns routing
Info:   clk-to-q  0.40  0.40 Source select_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.21 Source u_take.g_bit[0].u_ff.M
Info: 1.65 ns logic, 4.56 ns routing
```

Fix: whether the next hazard vector is all zero is registered beside it,
so the head's move is one gate on registers. The last stage's hazard bit
is then needed only in that register.

## Run 22

```
ERROR: Max frequency for clock  'core_clk': 160.69 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 150.35 MHz (FAIL at 208.03 MHz)   (A, seed 2)
ERROR: Max frequency for clock  'core_clk': 155.57 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 146.65 MHz (FAIL at 208.03 MHz)   (B, seed 2)
```

All four builds lost 5 to 16 MHz. The register for an all-zero hazard
vector only moved the wide OR into its own input, behind the compares and
the move (6.7 ns at 512 flows, seed 2), and the key unit's job load and
the source grant were as long.

Fix: the change was taken back. Instead, the grant logic got its own copy
of the select, apart from the one that drives the 141-bit request
multiplexer, and whether a grant is taken was written as one term.

## Run 23

```
ERROR: Max frequency for clock  'core_clk': 161.34 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 141.90 MHz (FAIL at 208.03 MHz)   (A, seed 2)
ERROR: Max frequency for clock  'core_clk': 143.00 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 155.59 MHz (FAIL at 208.03 MHz)   (B, seed 2)
```

Worse again. With a copy of the select of its own, the grant logic was
placed beside neither the offers nor the holding queue, and the grant into
the copies became the worst path at 512 flows (7.1 ns, seed 2); at 560
flows the hazard update was back at 7.0 ns.

```
Info:   clk-to-q  0.40  0.40 Source u_grant_select.g_bit[3].u_ff.Q
Info:      setup  0.00  7.05 Source u_flow_select.g_bit[2].u_ff.M
Info: 1.65 ns logic, 5.39 ns routing
```

The change was taken back, so the RTL that stands is that of run 21, and
run 24 repeats run 21 on it.

## Run 24

```
ERROR: Max frequency for clock  'core_clk': 165.26 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 163.08 MHz (FAIL at 208.03 MHz)   (A, seed 2)
ERROR: Max frequency for clock  'core_clk': 161.00 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 162.89 MHz (FAIL at 208.03 MHz)   (B, seed 2)
```

Run 21 again on the RTL that stands, with the same figures to the last
digit, which also shows that the runs repeat exactly. The endpoints over 5.8 ns:

| Endpoint | Arrival | Cause |
|---|---|---|
| `hazard` | 5.9 to 6.2 ns | the head's move (an OR of thirteen hazard bits) selecting the new head's compares |
| `u_take`, `u_flow_select` | 5.9 to 6.2 ns | the source grant, from the select that also drives the request multiplexer |
| `cut4`, `u_egress_cut` | 5.9 to 6.0 ns | the compares of stage 3 on the first half of the cut |
| `cut10`, `pre9` | 5.8 to 6.1 ns | the same cut for the new row in the summaries |
| `full5`, `len5` | 6.0 to 6.1 ns | the compares with the window's bytes in stage 4 |
| `hold_flow` | 5.9 ns | the flow queue of the holding stage, under the move |
| `u_sched.due_flow`, `u_sched.turn_sum` | 5.8 to 6.0 ns | the oldest due head from the pairwise age order; the turn's byte count |
| `res_offer` | 5.9 ns | the result queues' distributed RAM read into the offer register |

Every one of them is four to six LUTs with 4.4 to 4.6 ns of routing.

The pipeline is two stages longer and the holding stage, the event offer
and the key unit's requests changed, so `make tb-rate` was run on this RTL
and, for comparison, on the parent commit's RTL from a clean export, both
at seed 1 (new stream in % of 120.6 MB/s and late bytes per link; worst
wait to sealing):

| Suite | SKU | Parent commit | This RTL |
|---|---|---|---|
| `rate_aes256_1` | A | 99.8, 99.8, 99.8; 4, 13, 0; 235.2 µs; fail | 99.8, 99.8, 99.8; 0, 0, 0; 220.8 µs; fail |
| `rate_aes256_1` | B | 99.5, 99.5, 99.7; 1,162, 1,855, 1,440; 355.3 µs; fail | 99.0, 100.1, 99.8; 833, 1,188, 554; 330.8 µs; fail |
| `rate_chacha_1` | B | 98.7, 99.9, 98.9; 3,068, 3,042, 3,604; 405.5 µs; fail | 99.8, 96.4, 101.1; 1,020, 4,274, 1,591; 399.9 µs; fail |
| `rate_aes256_64` | A, B | 99.8 on every link; 38.1 µs, 41.7 µs; pass | 99.8 on every link; 38.2 µs, 39.1 µs; pass |
| `rate_chacha_64` | B | 101.2, 101.2, 99.6; 48.9 µs; pass | 99.7, 99.7, 101.1; 44.7 µs; pass |
| `rate_mixed_full` | A, B | 98.3 to 99.9; 25.7 µs, 20.8 µs; pass | 98.1 to 100.1; 23.6 µs, 24.5 µs; pass |
| `rate_light` | A, B | 98.9 to 100.2; 70.7 µs, 78.5 µs; pass | 98.4 to 100.2; 78.5 µs, 76.6 µs; pass |

The 1-byte suites fail on both, as they did before (the known issue on
1-byte records). The late bytes fall from 9,714 to 6,885 with
ChaCha20-Poly1305 and from 4,457 to 2,575 with AES-256 on SKU B, and to
none on SKU A, but no worst wait comes under 100 µs, and one link of
`rate_chacha_1` carries 96.4 % of the stream instead of 99.9 %. The other
suites pass on both within a few tenths of a percent.

| Build | Before (run 12, seeds 1 and 2) | After (run 24, seeds 1 and 2) |
|---|---|---|
| A, 512 | 119.62 MHz, 123.23 MHz | 165.26 MHz, 163.08 MHz |
| B, 560 | 121.73 MHz, 123.40 MHz | 161.00 MHz, 162.89 MHz |
| A, 512, LUT4 and FF | 16,506 and 17,990 | 15,381 and 15,427 |
| B, 560, LUT4 and FF | 16,772 and 18,235 | 15,537 and 15,742 |
| pipeline stages, dispatch loop of one link | 11, about 22 cycles | 13, about 24 cycles |

The loop of one link grows by the two stages, so the three links can
dispatch a record every 8 cycles instead of 7.3, against the 11.7 that
1-byte records need.

## Run 25

The working changes on 590db67 for the 1-byte rate runs, DR-15, RESUME of
a running flow and the scheduler's parked picks (run record of the 1-byte
rate runs): the backlog share counts 26 bytes per record, in three more
summary stages; a `defer` bit in the row; and per link a parked full pick
and a due chunk's own egress need in the scheduler. Runs 25 to 27 were made
without `CTRL_DETAIL`, at 512 flows only.

```
ERROR: Max frequency for clock  'core_clk': 125.57 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 117.19 MHz (FAIL at 208.03 MHz)   (seed 2)
```

Synthesis put the two products with 26 of the backlog share into
MULT18X18D cells (2 in `stat.txt`), and the worst path ran from the
boundary flags through a multiplier, 3.07 ns of it inside the cell:

```
Info:      logic  3.07  7.70 Source records26_12_TRELLIS_FF_Q_DI_MULT18X18D_P6.P1
```

Fix: the products are shifts and sums, one adder a stage, and the count of
records goes through a table of its nine values.

## Run 26

```
ERROR: Max frequency for clock  'core_clk': 152.16 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 148.88 MHz (FAIL at 208.03 MHz)   (seed 2)
```

No multiplier is left. Seed 1's worst path is the source grant (6.57 ns,
eight LUTs from `select` to `u_take`), as in run 24. Seed 2's is new: the
scheduler's choice of a parked pick, from `parked_ready` through the link
priority and `took_due` into `disp_due` (6.72 ns). Fix: the parked pick
that may go, its link and whether that link's last dispatch was due are
registered a cycle ahead, like the due choice and the full pick.

## Run 27

```
ERROR: Max frequency for clock  'core_clk': 164.72 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 153.61 MHz (FAIL at 208.03 MHz)   (seed 2)
```

Seed 1 is back at run 24's figure (165.26 MHz), with the key unit's
`job_q_valid` loop (through `job_taken`) worst at 6.07 ns. Seed 2 loses
9.5 MHz against run 24; its worst path is the head's move into `hazard`
(6.51 ns, eight LUTs), which did not change. The unit is 492 LUT4 and 618
flip-flops larger than in run 24, which we take to be the cause, but
without `CTRL_DETAIL` we have not ranked the endpoints to show it. Seed 2
is below the 156.25 MHz device clock.

## Run 28

```
ERROR: Max frequency for clock  'core_clk': 159.57 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 158.10 MHz (FAIL at 208.03 MHz)   (seed 2)
```

Run 27 plus the end of a full-record turn after one record while the other
engine class has a free engine (one more flag from stage 4 to the
scheduler). The worst paths are again ones that did not change: the
head's move into `hazard` (6.27 ns) on seed 1 and the event offer into
`ev_pick` (6.32 ns) on seed 2. Both seeds are above the device clock and
5.7 and 5.0 MHz below run 24, seed for seed.

At 560 flows seed 1 gives run 24's 161.00 MHz, its worst path the switch
queue's read pointer in the key unit (6.21 ns). Seed 2 gives 147.32 MHz,
15.6 MHz below run 24, again through the head's move into `hazard` (6.79
ns). That seed is below the device clock.

## Run 29

Run 28 with `hazard == 0` registered beside the vector (`hazard_none`, taken
from the vector the head is about to get), so that the head's move waits
for one flag instead of a 13-input OR. It is the same cycle by cycle, and
`make tb-top` passed 56 of 56 with it.

```
ERROR: Max frequency for clock  'core_clk': 164.12 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 150.22 MHz (FAIL at 208.03 MHz)   (seed 2)
ERROR: Max frequency for clock  'core_clk': 141.04 MHz (FAIL at 208.03 MHz)   (560 flows)
```

Seed 1 gains 4.6 MHz, its worst path now the key switch scan of the
summaries (`pre9`, 6.09 ns). Seed 2 loses 7.9 MHz to the new flag itself,
which now takes the stage compares and their OR in one cycle
(`hold_flow` to `hazard_none`, 6.66 ns), and at 560 flows seed 1 loses
20 MHz to the event offer (`ev_load` to `ev_pick`, 7.09 ns), which did not
change. The seeds vary by more than the change, so it was taken out again,
and the RTL stands as in run 28. The 560-flow build of seed 2 was not run.

## Run 30

The anchored SKU A run of 78bbf51 (full-device run record) limits
core_clk with paths inside this unit. We cut four of them at their cause,
on main at 30560d4 (the flow context of 7ae5fa8), without a change at the
unit's ports:

- Full pick. Stage 4 of `ctrl_pick` compared the first group it had just
  found with the pointer's group (`block3` to `same4`, the device run's
  worst path at −2.172 ns). No group before the pointer's own can have a
  flag in `after1`, so the group found is the pointer's exactly when that
  group has its flag. Stage 2 now takes that flag per block from `after1`
  and a registered copy of `group_at0`, and stages 3 and 4 only carry it.
- H capture. `hkey_q` took its enable and its data select from
  `res_in_valid` and the result's prep bit, so one register per engine
  drove the result queue and 256 pins of `hkey_q` through up to five LUTs
  (244 failing endpoints on the device). A capture strobe per engine
  (`res_in_prep`) is now registered beside `res_in` from the same inputs.
- Arrival queues. The write of a job's arrival time waited for
  `job_ready`, which comes from the slot's port registers and their reset
  copy. The enable and the time are now registered, so the write lands a
  cycle after the take. A result reaches `res_in` at least five cycles
  after its job was taken, so the read still finds it.
- Scheduler lanes. The lanes' flows (`due_flight`, `full_flight`,
  `parked_flow`, `recent_flow`) were written in the reset block, so
  `rst_sched` reached 357 of their enables, although only the lane bits
  that qualify them need a reset. They now have a block of their own. In
  the synthesized netlist, copy 2 of `u_rst` drives 547 flip-flop pins
  against 904 on main.

The old and new `ctrl_pick` ran side by side in Verilator on 200,000
cycles of random vectors and pointers at 512 and 560 flows, and the old
and new `ctrl_sched` on 400,000 random cycles with resets (90,000
dispatches at each flow count), with no difference at their outputs. Each
test caught a planted change of one line.

```
ERROR: Max frequency for clock  'core_clk': 164.04 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 159.49 MHz (FAIL at 208.03 MHz)   (seed 2)
ERROR: Max frequency for clock  'core_clk': 140.79 MHz (FAIL at 208.03 MHz)   (main)
ERROR: Max frequency for clock  'core_clk': 152.95 MHz (FAIL at 208.03 MHz)   (main, seed 2)
```

To count endpoints, seed 1 of both was run again by hand with `--sdf`
added to the same nextpnr command. The core_clk figures came out the same
to the digit, and `scripts/path_stats.py --period 4.8` (QSPI paths left
out) gives:

| Seed 1, at 4.8 ns | main | Run 30 |
|---|---|---|
| failing endpoints | 1,737 | 680 |
| worst slack | −2.303 ns | −1.296 ns |
| total negative slack | −904.2 ns | −211.1 ns |
| `res_in_valid` to `hkey_q` | 256 | 0 |
| the take (`job_valid`, `job_ready`) into the arrival queues' write enables | 212 | 0 |

The worst paths are now outside these changes: the engine choice of
stage 5 (`claim6` through a carry chain to `chosen5`, 6.10 ns) on seed 1
and the event offer into `ev_pick` (6.27 ns) on seed 2. The key unit's
own paths lead the count (288 of 680): its sequencer state into the
enables of `key`, `iv` and `kt_wdata_q`, and `asm_step` into the clear of
the job register. The unit takes 49 flip-flops more than main, and `make
tb-top` passed 64 of 64 with the longest idle stretch at 89 cycles.

## Run 31

The anchored runs of 7ae5fa8 and of run 30 (full-device run record) put
two more reset nets into datapath enables at the top of the list. The
flow context's copy `rst` gated the 400 enables of the event holding
registers through `ev_ready`, and the domain reset `core_rst` gated those
of the register file's KEY and IV words and of the install copy taken
from them, because both were written in a reset block. The event now
loads whenever `held_valid` is clear, and the reset holds back only
`ev_ready` and `held_valid`, as before. KEY and IV words are written a
cycle after their access from a registered strobe, address and word, and
the install copy has no reset. INSTALL is always a later access, so the
cycle is never seen. In the netlist, copy 0 of `u_rst` drives 517
flip-flop pins against 921.

```
ERROR: Max frequency for clock  'core_clk': 147.08 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 152.60 MHz (FAIL at 208.03 MHz)   (seed 2)
```

The event holding change alone gave 167.34 and 151.61 MHz. Run 31 loses
20 MHz of that on seed 1 to the event offer into `ev_pick` (6.80 ns),
which did not change, and its seed 2 path is the parked picks' compare
into `park_hit` (6.55 ns). The endpoint counts show the changes better
than the worst path does:

| At 4.8 ns, failing endpoints and total negative slack | Seed 1 | Seed 2 |
|---|---|---|
| main | 1,737, −904.2 ns | 894, −422.0 ns |
| run 30 | 680, −211.1 ns | not counted |
| run 30 and the event holding registers | 488, −157.6 ns | 862, −332.6 ns |
| run 31 | 954, −375.5 ns | 550, −216.5 ns |

On seed 1 of run 31 the key unit leads again: the register file's
`inst_valid` into the enables of `key` and `iv` (173 endpoints, −0.69 ns)
and `asm_step` into the job register (163, −1.04 ns). `make tb-top`
passed 64 of 64 on this RTL, the longest idle stretch again 89 cycles.

## Run 32

The unit was cut down for SKU B's area (SKU B area record, "Flow
context"): the flow row in a head and a tail table, RESUME's sequence
number in a queue of its own, H taken from the prep's engine alone, the
key table as one table per row, and the key unit's job head and assembly
without copies. The same changes cut five of the device runs' paths (the
key unit's fields out of the reset, `hkey_q` under one enable, the merge
compare from stage 3 registers, the engine choice without a carry chain,
the summaries' switch distance from `dist9`).

```
ERROR: Max frequency for clock  'core_clk': 142.98 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 147.02 MHz (FAIL at 208.03 MHz)   (seed 2)
ERROR: Max frequency for clock  'core_clk': 145.20 MHz (FAIL at 208.03 MHz)   (346b573)
ERROR: Max frequency for clock  'core_clk': 141.84 MHz (FAIL at 208.03 MHz)   (346b573, seed 2)
```

The 346b573 lines are the same commands on that commit's RTL, which did not
give run 31's 147.08 and 152.60 MHz. Both seeds of run 32 end in the
scheduler (`in_pipe` into `due_flow`, `parked_flow` into `park_hit`). With
`--sdf` added and `scripts/path_stats.py --period 4.8` (QSPI slave left
out):

| At 4.8 ns, failing endpoints and total negative slack | Seed 1 | Seed 2 |
|---|---|---|
| 346b573 | 909, −389.3 ns | 1,777, −928.7 ns |
| run 32 | 494, −215.1 ns | 888, −328.9 ns |

In nextpnr's count the unit takes 17,997 LUT4, 15,510 flip-flops and 39
EBR, against 18,291, 18,360 and 40 on 346b573. `make tb-top` passed 64 of 64 with the longest idle stretch
at 89 cycles.

## Run 33

With the link parser's clear set aside, the anchored SKU A runs of
aaea482 (four seeds) end in four cones of the scheduler, 1.2 to 1.8 ns
short of 6.4 ns: the parked picks' compare into `park_hit`, the due pick
from `cool_done`, `due_busy` and `in_pipe` into `due_flow`, the turn's
flow compare and 14-bit sum from `st_req` into `turn_sum`, and the reset
copy `u_rst` into `park_any`, where the folding had put the reset in
front of the data. In the synthesized netlist of 1696410 the first three
are seven, seven and six LUT levels deep and the last five. We cut them in
`ctrl_sched` alone:

- Due pick. Everything but the links' settling is judged a cycle ahead
  into `quiet`, from the values that the head's due bit, its lane and its
  cooling take next, with the stage 12 outcome looked at for that. The
  pick is then the pairwise age order over `quiet`, `older` and `settle`,
  registered one-hot (`due_one`), and the head's flow and class are read
  through it a cycle later. The head cannot move in between, because a
  quiet head was not popped in the cycle before. `in_pipe` is compared a
  cycle earlier against a cooling count one higher.
- Turn quantum. The turn keeps the bytes it has left, less one
  (`turn_rest`). The difference with the chunk's bytes is registered both
  for the flow in its turn and for a new one, and the end of the turn
  beside them, so the flow compare only selects.
- Parked picks. Each parked flow is compared with each flow of its lane
  into `park_match`, and the hits are gathered a cycle later into
  `park_stop`, together with the hold of a saturated class. A flow that
  starts to be tracked in between was dispatched on the same link, which
  still settles, and a pick that is being parked counts as cooling for
  both cycles. A parked pick whose own flow stops cooling goes a cycle
  later than before.
- Reset. `park_any` takes the reset on its set/reset input, and
  `park_link` and `park_chacha` take none, since they are read only with
  `park_any`. In the netlist the set/reset of `park_any` is now copy 2 of
  `u_rst` itself, which before reached it through its data LUTs.

The due pick and the turn are the same as before cycle for cycle. The old
and new `ctrl_sched`, the new one with the old parked picks, ran side by
side in Verilator on nine runs of 400,000 cycles (three seeds, three
`disp_ready` rates, resets every 40,000 cycles) with a stand-in for the
pipeline, 9,825 to 12,446 dispatches each, with no difference at the
dispatch port. A changed `in_pipe` count, cooling bound or new-flow
difference each failed it. With the new parked picks the stand-in takes
0.1 to 1.2 % fewer dispatches on the same runs, which are far busier with
parked picks than the testbench.

A first version registered the age order masked by the next `quiet` of
the other heads, which put the stage 12 decode five LUTs in front of that
register, and picked the flow through a priority chain of multiplexers. It
gave 150.67 and 159.41 MHz with 674 and 318 failing endpoints, so the
choice became one-hot and the mask went.

```
ERROR: Max frequency for clock  'core_clk': 166.89 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 170.01 MHz (FAIL at 208.03 MHz)   (seed 2)
ERROR: Max frequency for clock  'core_clk': 151.54 MHz (FAIL at 208.03 MHz)   (1696410)
ERROR: Max frequency for clock  'core_clk': 145.35 MHz (FAIL at 208.03 MHz)   (1696410, seed 2)
```

The 1696410 lines are the same commands on the unchanged RTL, whose worst
paths run from `head_due` into `due_chacha` (seed 1) and from `settle`
into `due_flow` (seed 2). The worst paths now lie outside the scheduler:
`frd_done` into the register file's `acc_rdata` (seed 1, 5.99 ns) and
`fill4` into `span_grant5` (seed 2, 5.88 ns). Both seeds were run with
`--sdf` added and counted with `scripts/path_stats.py --period 4.8`, the
QSPI slave left out. The scheduler columns count the endpoints of each
cone (seed 1, seed 2), and the levels are the deepest LUT path into each
cone's registers in the synthesized netlist:

| At 4.8 ns | 1696410 | Run 33 |
|---|---|---|
| failing endpoints, seed 1 | 535, −177.4 ns | 566, −184.3 ns |
| failing endpoints, seed 2 | 466, −173.6 ns | 232, −66.1 ns |
| in `ctrl_sched` | 177, 184 | 90, 64 |
| parked picks | 6, 6; 7 levels | 2, 1; 5 levels (`park_match`), 4 (`park_stop`) |
| due pick | 14, 14; 7 levels | 5, 0; 4 levels (`quiet`), 5 (`due_order`) |
| turn quantum | 14, 0; 6 levels | 0, 0; 4 levels |
| `park_any`, `park_link`, `park_chacha` | 0, 0; 5 levels | 0, 0; 4 levels |

`abc9` stretches every cone towards the unit's deepest, which is seven
levels on both (the result offer's `load_select` and the key unit's
`row_step`), so `park_match` and `due_order` stay one level over the four
they need, and `pointer` grew from four levels to five, without a failing
endpoint. The remaining scheduler endpoints are mostly stage 6's outcome
(`st_req`) into the enables of `recent_cool`, `recent_hot` and
`recent_flow`, and stage 12's pop into the due FIFOs' read pointers, which
were not changed. On seed 1 the key unit has 194 failing endpoints against
112, although it did not change.

The unit takes 36 LUTs fewer and 63 flip-flops more (logic, carry and RAM
LUTs in nextpnr's count). `make tb-top` passed 64 of 64, the longest idle
stretch again 89 cycles (`dispatch_epoch` on SKU B). The 31 rate runs
were made on seed 1, on this RTL and on 1696410 from a clean export, and
all pass on both with no late byte. Nine runs differ, in the new
stream per link (% of 120.6 MB/s), the worst wait to sealing and the
longest idle stretch of an engine class or a link's due heads:

| Run | SKU | 1696410 | Run 33 |
|---|---|---|---|
| `rate_aes128_64` | A | 99.8, 99.5, 99.8; 38.3 µs; 79 cycles | 99.8, 99.6, 99.8; 38.2 µs; 70 cycles |
| `rate_aes256_1` | A | 101.2, 99.8, 99.8; 48.9 µs; 23 cycles | 101.2, 99.8, 99.8; 51.1 µs; 23 cycles |
| `rate_mixed_64` | A | 99.8, 99.6, 99.8; 38.3 µs; 69 cycles | 99.8, 99.6, 99.8; 38.2 µs; 61 cycles |
| `rate_random` | A | 100.5, 100.0, 100.2; 43.8 µs; 41 cycles | 100.5, 100.0, 100.3; 42.6 µs; 47 cycles |
| `rate_aes128_64` | B | 101.2, 99.5, 99.7; 40.6 µs; 71 cycles | 101.2, 99.5, 99.7; 40.6 µs; 74 cycles |
| `rate_aes256_64` | B | 99.8, 99.8, 99.8; 41.2 µs; 101 cycles | 99.8, 99.8, 99.8; 39.2 µs; 69 cycles |
| `rate_chacha_64` | B | 99.8, 99.5, 99.8; 63.5 µs; 57 cycles | 99.8, 99.5, 99.8; 84.7 µs; 58 cycles |
| `rate_mixed_64` | B | 99.8, 99.8, 99.8; 39.9 µs; 65 cycles | 99.8, 99.8, 99.8; 41.1 µs; 77 cycles |
| `rate_random` | B | 98.7, 100.4, 99.8; 58.4 µs; 47 cycles | 98.7, 100.4, 99.8; 58.4 µs; 51 cycles |

The other 22, `rate_chacha_1` and both `rate_fairness` among them, gave
the same figures to the digit. No link loses more than the rounding, and
the longest idle stretch of the rate runs falls from 101 to 93 cycles. The
worst wait of `rate_chacha_64` on SKU B rises from 63.5 to 84.7 µs, under
the 100 µs bound. Only the parked picks changed, so that is where the
order of its records moved. Small changes of order have moved this wait
as far before (81.0 µs on seed 3 with the two due orders per link of
DR-40, 43.3 µs without).

Not run: the 560-flow build, the full device with these changes, `make
tb-long`, the rate runs on other seeds and `make model`. The pipeline
model leaves the scheduler's choice free within the lane rules, which the
change keeps, and does not model parked picks or the turn quantum.

## Run 34

Run 33 named what was left after the scheduler: the register file's
answer, stage 4's span grant, the key unit, stage 6's outcome into the
scheduler's lane history, stage 12's pop into the due FIFOs and the
source grant. We measured the tree of 93d8eef first (run 33 with the
lanes' flows gathered once and the key unit's prep retry), both seeds with `--sdf` and counted with
`scripts/path_stats.py --period 4.8`, the QSPI slave left out. It gave
166.31 and 163.13 MHz with 409 and 400 failing endpoints. Ranked by the
register they end in, the largest groups on the two seeds were the cut of
stages 3 and 9 (99 and 76), the lane history `recent_cool`,
`recent_flow`, `recent_hot` and `full_busy` from `st_req` (28 and 60),
the key table's write registers `kt_wdata_q` from `rows_safe` (21 and
44), the full pick's group flags (44 and 38), the result offer and queue
counts (28 and 37), the holding queue's flow numbers (36 and 34) and the
register file's `acc_rdata` from `frd_done` (10 and 27).

We changed the cones below, each the same as before cycle for cycle at
the unit's ports while a valid is asserted:

- Lane history. Stage 5 decodes a full dispatch's outcome into one bit
  per lane (`early6`), so the lane's `full_busy`, `recent_cool`,
  `recent_hot` and `recent_flow` are enabled by a register of their own
  rather than by `st_req[6]`'s link and class.
- Register file. A flow read copies `frd_data` into `acc_rdata` in every
  cycle of its wait, and `frd_done` drives only `acc_done` and
  `flow_wait`. The slave takes `acc_rdata` with `acc_done`, so it sees
  the same word. The global, link and key values are zero outside their
  group, and the answer is their OR.
- Key unit. The key table's address and data follow `hkey_we` and
  `row_step` alone, and only the write enable waits for the sequencer and
  `rows_safe`. An install's key and IV are loaded on `inst_ready`, a
  cycle after the take, and a switch's entry words a cycle after they
  arrive, from a registered word and a one-hot place. Both are first read
  several cycles later. The key and IV enables are now one level from
  registers, where `inst_valid` from the register file reached them
  through three (219 failing endpoints on one trial seed, see below).
- Span and switch room. The type compare that chooses the ring limit is
  registered in stage 2 (`type_change3`), the link and state compares of
  stage 4 in stage 3 (`here4`, `running_here4`, `away4`), and the ring
  room compares are the sign of a difference. Written as compares, synthesis
  had mapped them to a ripple of six LUTs after `fill4`.
- Turn quantum. The outcome is registered one-hot per class, committed or
  refused, so no class select sits in front of the pointers' enables.
- Source grant. The holding queue's room is registered for both outcomes
  of the last grant (`room_one`, `room_two`) beside a register of its own
  for `select_any`.

The old and new `ctrl_sched` ran side by side in Verilator, as in run 33
but with random inputs at every port (the outcome strobes decoded for the
new one as stage 5 does), on six seeds of 400,000 cycles at 512 flows and
three at 560, with resets every 40,000 cycles, 34,387 to 34,889
dispatches each and no difference at any output. A lane bit of the wrong
class, a turn outcome that also needed `!done_egress` and a cooling count
one short each failed it within 621 cycles. The register file, the key
unit and the stage 3 and 4 flags were checked by the testbench and the
rate runs below.

```
ERROR: Max frequency for clock  'core_clk': 166.42 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 169.89 MHz (FAIL at 208.03 MHz)   (seed 2)
ERROR: Max frequency for clock  'core_clk': 166.31 MHz (FAIL at 208.03 MHz)   (93d8eef)
ERROR: Max frequency for clock  'core_clk': 163.13 MHz (FAIL at 208.03 MHz)   (93d8eef, seed 2)
```

| At 4.8 ns | 93d8eef, seed 1 | Run 34, seed 1 | 93d8eef, seed 2 | Run 34, seed 2 |
|---|---|---|---|---|
| worst path | `cut4` to `split_passed5`, 6.01 ns | `pre3` to `cut4`, 6.01 ns | `frd_done` to `acc_rdata`, 6.13 ns | `row8` to `pre9`, 5.89 ns |
| failing endpoints, total negative slack | 409, −131.1 ns | 263, −94.3 ns | 400, −130.0 ns | 147, −34.9 ns |
| lane history | 28 | 1 | 60 | 0 |
| `acc_rdata` | 10 | 0 | 27 | 0 |
| key table write, key and IV | 21 | 0 | 46 | 0 |
| span and switch room | 8 | 0 | 7 | 0 |
| turn quantum | 2 | 0 | 8 | 0 |
| source grant | 8 | 3 | 10 | 4 |
| cut, stages 3, 4 and 9 to 11 (not changed) | 99 | 92 | 76 | 64 |
| holding queue (not changed) | 36 | 16 | 34 | 19 |
| result offer and queues (not changed) | 28 | 39 | 37 | 22 |
| full pick (not changed) | 44 | 30 | 38 | 5 |

Because the seed moves the figure this much, seeds 3 and 4 were run as
well, on both trees:

| At 4.8 ns | 93d8eef, seed 3 | Run 34, seed 3 | 93d8eef, seed 4 | Run 34, seed 4 |
|---|---|---|---|---|
| `core_clk` | 168.24 MHz | 157.63 MHz | 166.22 MHz | 171.56 MHz |
| worst path | `pre9` to `cut10`, 5.94 ns | `walk_last` to `load_select`, 6.34 ns | `hazard` to `hold_flow`, 6.02 ns | `res_offer_valid` to `load_select`, 5.83 ns |
| failing endpoints, total negative slack | 474, −129.8 ns | 303, −101.9 ns | 312, −103.2 ns | 198, −52.1 ns |
| in the changed cones | 199 (124 of them the key and IV) | 9 | 41 | 10 |

Over the four seeds the failing endpoints fall from 1,595 to 911 and the
total negative slack from −494.1 to −283.2 ns, while `core_clk` averages
165.98 MHz before and 166.38 MHz after. The changed cones keep 9 and 10
endpoints, all but three of them in the source grant.

The deepest LUT path into each changed cone in the synthesized netlist:

| Cone | 93d8eef | Run 34 |
|---|---|---|
| `recent_cool` (enable and data) | 5 | 2 |
| `acc_rdata` | 6 | 4 |
| `kt_wdata_q`, `kt_waddr_q` | 4, 3 | 2, 1 |
| `key`, `iv` enables | 3 (from `inst_valid`) | 1 |
| `span_grant5`, `switch_add5`, `span_limit4` | 6, 6, 7 | 2, 2, 3 (a carry chain counted as one) |
| `pointer`, `turn_rest` | 5, 4 | 3, 1 |
| `select`, `load_select`, `flow_select` | 7, 7, 7 | 6, 7, 7 |

The source grant stays at six and seven levels, as deep as the cut, the
unit's deepest cone, which fits what run 33 saw of `abc9` stretching
cones towards the deepest. `full_busy` stays at five, since the dispatch
choice sets it too. `type_change3` is five levels from the head table's
output register and does not fail. The worst paths of seeds 1 and 2 are
in the cut, which did not change, and those of seeds 3 and 4 in the
source grant. What is left is the cut (stages 3 and 9), the source grant,
the holding queue's flow numbers, the result queues' read into
`res_offer`, and the full pick.

Tried and not kept, each on both seeds:

- The pop decoded per due FIFO in stage 11 beside `leave12`: the decode
  was placed by the FIFOs and `rotate` from the scheduler crossed the
  device twice (`rotate` into `pop`, −1.91 ns, 148.94 MHz on seed 2).
- A registered "memory holds an entry" flag in `ctrl_fifo`, so that the
  pop only met one gate: with a second read pointer for its compare the
  pointers' enables doubled their load (about 100 failing endpoints from
  `done12_valid` on seed 1), and with the compare after an increment it
  became the worst path on both seeds (−1.64 and −1.56 ns).
- The full pick's choice between the flags after the pointer and all
  flags moved from stage 2 to stage 3: stage 3 grew to seven levels
  (`flags3`).

Between those trials one netlist moved by up to 20 MHz with the seed,
and groups of up to 219 endpoints came and went in cones that had not
been changed at the time (`inst_valid` into the key and IV enables, the
settings' write enables in the register file), which is why the table
counts endpoints by group.

The unit takes 328 LUTs fewer and 80 flip-flops more in nextpnr's count.

`make lint` and `make lint-ctrl` pass. `make tb-top` passed 66 of 66,
the longest idle stretch again 89 cycles (`dispatch_epoch` on SKU B), and
each suite's log (scoreboard, link counters and registers, worst waits,
lowest `eg_free`, engine busy shares and idle stretches) is the same line
for line as on 93d8eef from a clean export. All 31 rate runs pass on seed
1, and each of their figures (new stream and late bytes per link, worst
wait, lowest `eg_free`, busy share of each engine and longest idle
stretch) is the same to the digit as on 93d8eef.

Not run: the 560-flow build, the full device with these changes, `make
tb-long`, the rate runs on other seeds, `make model` and the netlist,
four-state and coverage runs.

## Run 35

`make ooc-ctrl` on b1676b7 (seed 1, 512 flows), after the flow context's
device paths of this round were cut cycle for cycle (registered one-hot
job valid and result pick, a late result's link flagged in stage 4, the
scheduler's lane gate beside its groups): 176.30 MHz on core_clk against
166.89 MHz for run 33, still short of 208 MHz. The critical path is stage
4's boundary compare, `to_bound` against `wbytes` into `closes5` and
`full5`: a 15-bit carry chain and then five LUTs for its top bits, 5.67
ns. The top bits are zero wherever the compare counts (`bound_closes`
holds only below `rec_max`), so 0a57404 compares the low 13 bits.

Run 36, the same on 0a57404 (seed 1): 168.89 MHz. The stage 4 compare has
left the critical path, which is now the source grant again, from
`walk_last` through `res_offer_valid`, `grant_next` and the holding
queue's room into `load_select`, seven LUT levels and 5.92 ns, as in run
34. The two runs differ by 7 MHz on one seed, within the seed spread this
unit has shown (run 34); other seeds were not run.

## Where it stands

`core_clk` reaches 161.00 to 165.26 MHz out of context on the RTL of run
24, two seeds of each build, and 147.32 to 161.00 MHz with the changes of
run 28, whose second seed falls below the 156.25 MHz device clock at 560
flows. Both are short of the 208 MHz that leaves room for the third that
the full device takes back. The worst endpoints, listed under run 24, are
spread over the holding stage, the source grant, the cut and the
scheduler, each four to six LUTs with about 4.5 ns of routing, so no single
change moves the unit much further. Because `abc9` lets every cone grow to
the depth of the deepest one (run 19), the next step has to bring the
deepest cones down to four levels together: the cut's compares split over
one more stage, both in the main pipeline and in the summaries; the source
grant worked out from registered offers; the new head's hazards found a
cycle ahead; and the QSPI slave, which counts in that depth although it
runs on `qspi_sclk`. `qspi_sclk` passes its 50 MHz in every run.

Runs 30 and 31 reach 147.08 to 167.34 MHz on seed 1 and 151.61 to
159.49 MHz on seed 2 at 512 flows, against 140.79 and 152.95 MHz for
main's RTL, and have fewer failing endpoints at 4.8 ns on both seeds. The
seed moves the figure more than any of these changes. What is left is
spread as before over the pipeline's stages 4 and 5, the event offer, the
scheduler's parked picks and the key unit. At 560 flows, seed 1 gave
149.86 MHz on main's RTL, 143.60 MHz on run 30 through the head's move
into `hazard` (6.96 ns) and 129.75 MHz on run 31 through the event offer
into `ev_pick` (7.71 ns). Neither path changed, and that seed falls below
the 156.25 MHz device clock on all three.

The scheduler's pick path that was worst on the full device (`group_pick`
to `pick_ok`) now looks the link up in registered steps and checks the busy
bit from a registered link. The full device has not been rebuilt with this
RTL.

Run 33 takes the scheduler's due pick, parked picks, turn quantum and
`park_any` out of the worst paths at 512 flows: 166.89 and 170.01 MHz on
seeds 1 and 2, against 151.54 and 145.35 MHz for 1696410, now led by the
register file's read (`frd_done` into `acc_rdata`) and stage 4's span
grant. Neither the full device nor the 560-flow build has been run with it.

Run 34 takes the lane history, the register file's answer, the key unit's
writes, the ring room of stage 4 and the turn quantum out of the failing
endpoints: 166.42, 169.89, 157.63 and 171.56 MHz on seeds 1 to 4 with
911 failing endpoints at 4.8 ns in all, against 166.31, 163.13, 168.24
and 166.22 MHz with 1,595 on 93d8eef. The worst paths are now the cut of
stages 3 and 9 (seeds 1 and 2), which did not change and is the largest
group left (56 to 92 endpoints a seed), and the source grant into
`load_select` (seeds 3 and 4), which is still seven levels deep in the
netlist, as deep as the cut. The holding queue's flow numbers, the result
queues' read into `res_offer` and the full pick follow. Splitting the cut's compares over one
more stage, as planned above, would change the pipeline's timing.

The unit takes 15,381 LUTs at 512 flows (run 24), still 881 over its
budget of 14,500, and 15,427 flip-flops, 2,563 fewer than run 12. Run 28
takes 15,866 LUTs and 16,059 flip-flops. It takes
37 EBR at 512 flows and 62 at 560 against 40 in the budget. The flow table
is 17 and 34 blocks of them, the summary table one, and "Flow context and
scheduler" in the specification gives the arithmetic for why a
three-words-per-flow layout does not suit a table that every request reads
and writes.
