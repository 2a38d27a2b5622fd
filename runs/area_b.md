# SKU B area: engine slots and slot boundary

SKU B on 30560d4 packs to 71,572 logic cells and 68,700 flip-flops, and
nextpnr's static placer does not legalise it (run record of the first
whole-device runs, "SKU B on commit 78bbf51"). The aim here was 64,000 or
fewer of each, with SKU A no larger and no rate lost, from the engine
slots, `slot_boundary` and `slot_fifo`. It was not reached. The one large
saving in those units trades logic cells for flip-flops, and the rest of
the job and queue state either cannot go or moves the count by less than
synthesis noise.

Only the shorter `job_next` of the ChaCha20-Poly1305 slot went into the
tree. The round ring's copies in registers were taken out again: they
cost the core its timing (223.31 MHz in the slot 3 fence before, 188.11
MHz with them) and the legaliser did not finish SKU B with them either,
so they are a trial until the flip-flops come down elsewhere. The figures
below, "This change" included, are those of the two changes together.

## How nextpnr counts

`TRELLIS_COMB` in the pack log is LUT4 plus two per CCU2C plus six per
`TRELLIS_DPR16X4`, plus the CCU2C feed cells that the packer adds to carry
chains. A distributed RAM is four RAM LUTs and two blocking cells that keep
its write-port slice free, all counted as logic cells. On 30560d4:

```
43,398 LUT4 + 2 x 6,409 CCU2C + 6 x 2,048 DPR16X4 = 68,504
Info:         TRELLIS_COMB:   71572/  83640    85%   (3,068 carry feed cells)
```

So the 2,048 distributed RAMs of SKU B are 12,288 logic cells, a sixth of
the device.

## What the netlist holds

Counted on the netlists of `make synth SKU=B` for 30560d4, flip-flops by
the register that drives them, RAMs by instance:

| Candidate | Count | Outcome |
|---|---|---|
| Job register of the shell, `slot_job` | 612 FF, one register for all five boundaries (Yosys merges the copies) | kept: the port rule needs it, see below |
| `job_in` | 612 FF in an AES-GCM slot, 482 in a ChaCha20-Poly1305 slot | kept: the boundary register on the slot side |
| `job_next` | 429 FF per ChaCha20-Poly1305 slot | now 365: key, nonce and length only |
| AES-GCM issuer copies (`issue_key`, `issue_nonce`, `issue_hkey`) | 480 FF per slot | kept, see trial 4 |
| ChaCha20-Poly1305 injector copies (`inject_key`, `inject_nonce`) | 352 FF per slot | kept: `job_next` already waits for the core, and a slot without it was slower (slot boundary record) |
| Slot queues (fetch, align, chunk, tag, unit) | 48 DPR16X4 per slot, 1,440 logic cells in SKU B | kept |
| Port queues (read, ring write) | 29 DPR16X4 per boundary, 870 logic cells | kept |
| Round ring copies of rows b and d (runs 42 to 45 of the ChaCha20-Poly1305 record) | 224 DPR16X4 per core, 1,344 logic cells | flip-flops in the trial; LUT RAM in the tree |
| Exit waits of rows 2 and 3 (run 43) | 56 DPR16X4 per core | kept |

Every queue is 16 entries deep and a `TRELLIS_DPR16X4` is 16 words, so no
depth can be cut for less area. The fetch, align and chunk queues hold at
most 16 jobs, the unit and tag queues at most the 16 read credits, and
the port queues the 12 credits of their port. Their widths are the fields
that the reader uses: 36, 24, 60, 6 and 64 bits in the slot (the read
queue of 21 bits leaves three bits of its six RAMs unused, the ring write
queue of 89 bits three of its 23).

## Changes tried

The seven 128-bit copies of rows b and d in the round ring are registers
again. Each took 32 DPR16X4 and 8 address flip-flops, 192 logic cells, to
save 120 flip-flops. On SKU B they cost 2,688 logic cells to save 1,680
flip-flops, while logic cells were the larger count. With them in
registers SKU B has more flip-flops than logic cells.

A ChaCha20-Poly1305 slot forms the nonce as the job moves to `job_next`,
which then holds only the key, the nonce and the length. The core sees a
zero sequence number. That saves 64 flip-flops a slot with no change of
timing or behaviour: `make slot-test` gives the same cycle counts as
30560d4 in every scenario (for example `ready`, SKU B, 40,678 cycles on
both).

## Trials taken out again

| Trial | Saving per slot | Why it was taken out |
|---|---|---|
| 1: fetch, align and chunk entries written straight from `job_in` | 110 FF | `make ooc-slot` seed 1 at 199.04 MHz, on `job_in` through the fetch count adder into the fetch queue's write port; align and chunk alone saved 74 FF for 23 more logic cells |
| 2: tag queue head in a register, the byte-swap register of the response dropped | 57 FF | 14 more logic cells per AES-GCM slot (the queue's level logic is no longer optimised away), so SKU A grew |
| 3: beat built in `pt_data` without the `half` register | 65 FF | a beat every three cycles: `slot-test` `stalls` on SKU B took 37,329 cycles against 24,458 |
| 4: H written into the record table at the take, no `issue_hkey` | 128 FF | SKU A 63,886 logic cells against 63,856 (synthesis spread of the core); writing a cycle later needs the job port held after the take, which the cipher core's contract does not give |
| 5: `slot_fifo` valid from pointer compares instead of a level | none | 6 to 11 more logic cells per queue |

## Before and after

`make unit-stats SKU=B` and `make pack-only` (Yosys cells; the last three
rows are nextpnr's pack log):

| Unit | 30560d4 | This change |
|---|---|---|
| ChaCha20-Poly1305 slot, LUT4 / CCU2C / FF / DPR16X4 | 4,577 / 1,386 / 9,865 / 418 | 4,522 / 1,386 / 10,641 / 194 |
| ChaCha20-Poly1305 slot alone, `TRELLIS_COMB` / `TRELLIS_FF` | 10,311 / 9,865 | 8,912 / 10,641 |
| AES-GCM slot, shell, slot boundaries | unchanged | unchanged (same netlists) |
| SKU B `TRELLIS_COMB` / `TRELLIS_FF` | 71,572 / 68,700 | 68,774 / 70,252 |
| SKU B `TRELLIS_RAMW` | 2,048 | 1,600 |
| SKU A `TRELLIS_COMB` / `TRELLIS_FF` | 63,856 / 61,242 | 63,856 / 61,242 |

## Where the rest lies

SKU B still needs 4,774 logic cells and 6,252 flip-flops off. Outside the
units of this change, counted on the same netlist:

- The flow context holds 17,953 flip-flops and 16,746 LUT equivalents
  against its 14,500. Its flow-state pipeline rows 3 to 9 hold about 4,100
  flip-flops, and `st_req` 1,045.
- `res_in` in the flow context (790 flip-flops) registers the boundary's
  result registers again, 905 flip-flops that the port rule keeps.
- The shell's `slot_job` (612) copies the key unit's job register. It
  could go if the key unit held its job for a cycle after the take, since
  that register would then be the shell side of the port.

Inside them, the exit waits (56 DPR16X4 per core) are the last LUT RAM of
runs 36 to 45. Built as registers in a scratch copy they take the
ChaCha20-Poly1305 engine netlist to 8,571 logic cells and 10,865
flip-flops, 341 fewer and 224 more, which would only widen the lead of the
flip-flops, so they stay. The AES-GCM cipher's three-stage block delay
(315 flip-flops per slot) and the writer's hold register beside the core's
`out_data` (128 per slot) are the largest remaining flip-flop groups, both
on paths that the out-of-context runs show near their limit.

## Checks

All with `BUILD=build-own` on the final RTL:

| Check | Result |
|---|---|
| `make lint` | both SKUs clean |
| `make slot-boundary` | 0 of 100 slot ports unregistered |
| `make engine-test`, `make engine-rate` | 13 of 13 (AES-GCM), 10 of 10 (ChaCha20-Poly1305); 30.00 and 15.12 cycles (AES-256), 20.80 and 13.08 cycles (ChaCha20-Poly1305), as on 30560d4 |
| `make slot-test` | 42 of 42, cycle counts equal to 30560d4 in every scenario |
| `make tb-top` | 64 of 64 |
| `make ooc-chacha`, core alone (seed 2 and the fenced run with `scripts/ooc.sh` as the target calls it) | seed 1 208.99 MHz, seed 2 213.31 MHz, seed 1 in the slot 3 fence 188.11 MHz (run 45: 225.53, 205.09 and 223.31 MHz) |
| `make ooc-slot-chacha` (slot and core, seed 1, outside CI) | 186.99 MHz against 153.68 MHz for 30560d4 on the same seed, both short of 208 MHz |
| `make tb-rate` runs of SKU B | `rate_aes256_1` passes, 100.0, 99.4 and 99.6 %, 71.7 µs; `rate_chacha_full` passes, 99.3, 98.2 and 98.7 %, 53.3 µs; `rate_chacha_1` fails as on 30560d4, 99.3, 100.6 and 99.5 %, 21, 8 and 1 late bytes, 124.5 µs |

The rate figures are those of 30560d4 to the last digit, as the slot
cycle counts suggest: neither change moves a transfer by a cycle.

The core's out-of-context timing is worse on two of three runs. Seed 1 now
ends on the stage-0 adder into the entry multiplexer with a 1.17 ns route,
seed 2 on the Poly1305 column window as in run 45, and the fenced run on
the tag table's read into the counter adder of the exit, which was also
the fenced worst path of run 34, the last one with the copies in
registers (192.94 MHz):

```
seed 1:  Info:    routing  1.17  4.49 Net inject_row_d_..._COUT_S1[2] (80,72) -> (85,71)
         Info:      setup  0.00  4.78 Source u_rounds.row_a[0]_TRELLIS_FF_Q_65.DI
seed 2:  Info:      setup  0.00  4.69 Source u_poly.column_pair_TRELLIS_FF_Q_112.DI
slot 3:  Info:    routing  1.92  2.31 Net u_rounds.position[1] (31,56) -> (33,39)
         Info:    routing  1.44  3.93 Net u_rounds.tag_table.1.2_DO (33,39) -> (33,55)
         Info:      setup  0.00  5.32 Source exit_word_12_TRELLIS_FF_Q_30.DI
```

The engine netlist now fills 78 % of the flip-flop sites of slot 3 against
72 % before, and 65 % of its logic cell sites against 75 %.

## Placement

`make pnr SKU=B FENCES=0 ANCHOR=1 PNR_ARGS="--timing-allow-fail"` on the
final netlist, seed 1, static placer. The spreading ends as it did on
78bbf51, with about 10 % of the logic cells still overlapping, now from
82.2 % logic cells and 84.0 % flip-flops where 78bbf51 had 86.1 % and
82.1 %:

```
Info: ⌁   group COMB pre-spacer utilisation 82.23% (target 70.00%)
Info: ⌁   group FF pre-spacer utilisation 83.99% (target 70.00%)
Info: overlap: COMB=9.7%, FF=6.2%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 83131 cells...
```

The first attempt spread in 9 minutes and was stopped from outside after
26 minutes of strict legalising. The second spread in 7 minutes (22:07 to
22:14) and had not finished strict legalising after 65 minutes, when this
record was written; it was left running. So the netlist has no placement
yet, and whether 82 % of each is few enough for the legaliser is open.

## Not run

`make ooc-slot` on the final RTL (the AES-GCM slot netlist is that of
30560d4), the netlist runs (`make tb-gate`, `make engine-gate`), `make
tb-long`, `make tb-cover`, `make tb-fourstate`, the other `make tb-rate`
runs, seeds other than 1 for the rate runs, and SKU A's place and route.

## Why the flip-flops decide: tiles

nextpnr's ECP5 validity check (`Arch::slices_compatible` in nextpnr's
`ecp5/arch_place.cc`, read in the public source, not pinned to 0.11.1)
lets a tile's eight flip-flops share one clock and one set/reset net, and
a slice's two flip-flops one clock enable. The routed SKU A run of 8aeed2b
(seed 1) bears that out: no slice holds two clock enables, and the 236
tiles with two set/reset entries mix a constant `0` with an unconnected
one, which are the same. So every set/reset net, and every clock enable
within it, rounds up to whole tiles and slices.

`scripts/tile_demand.py` counts the flip-flops of a linked netlist by
clock and set/reset net, and within that by clock enable, and gives the
tiles that they need at least, against the 10,455 logic tiles of the
device:

| Netlist (8aeed2b) | Flip-flops | Clock and set/reset groups | Slices needed | Tiles needed | Share of the device |
|---|---|---|---|---|---|
| SKU A | 61,787 | 442 | 31,816 | 8,177 | 78 % |
| SKU B | 69,117 | 464 | 35,484 | 9,106 | 87 % |

The grouping costs about 5 % over a perfect pack (7,724 and 8,640 tiles).
The largest single loss is the scheduler's `full` bits: each has its own
clock enable and the four resets of `full_rst` take 128 of them each, so
they take a slice apiece, 64 tiles more than a pack of two. SKU A places
in about 15 minutes at 78 %, and SKU B does not legalise at 87 %. To reach
SKU A's share SKU B needs about 930 tiles less, some 7,400 flip-flops, or
fewer set/reset groups with the flip-flops, which agrees with the 6,252
flip-flops counted above from the legaliser's side.

The changes of the next section and the shell's job register (commit
b2fdb11, where `slot_boundary` passes the key unit's job register to the
slot) bring the count down:

| Netlist | SKU A tiles | SKU B tiles |
|---|---|---|
| 8aeed2b | 8,177 (78.2 %) | 9,106 (87.1 %) |
| 3da0c7e, flow context | 7,790 (74.5 %) | 8,719 (83.4 %) |
| b2fdb11, shell job register | not counted | 8,643 (82.7 %) |

## Flow context

The flow context (`flow_ctrl` with the key unit, register file and
scheduler) held 18,346 flip-flops and 17,624 LUT equivalents in SKU B on
346b573. Most of its registers carried data through stages that never read
it. We took out the row fields that stages 3 and 4 do not read, the
sequence number that only RESUME uses but every request carried, the
second copy of the result registers, and the key unit's copies of data
that can wait where it already is. Every port keeps its behaviour cycle
for cycle, except that a read of FLOW_STATUS, FLOW_RECORDS, FLOW_BYTES or
FLOW_LATE now answers 8 cycles after `frd_valid` instead of 5, which is the
specification's limit for it. No block RAM is added, and one comes free.

### What came out

Flip-flops by the register that drives them, on the netlists of `make
synth SKU=B`:

| Change | Flip-flops out | Groups, 346b573 to now | Cost |
|---|---|---|---|
| Row kept as a head table (318 bits, read in stage 0) and a tail table (284 bits: `epoch`, `ctype`, `seq`, the boundaries' types, `t_old`, `t_new`, the counters), read in stage 3 and written with the head | 852 | `row3`, `row4` 587 to 303, `row5` 601 to 317 | no logic cells; 9 + 8 blocks against 17 (34 at 560 flows either way); the register read answers from stage 5 |
| RESUME's sequence number in a 16-entry queue from the holding queue to stage 7 | 756 | `st_req` 1,180 to 668, `slot` 564 to 308, `ev_offer` 135 to 71 + 64, pointers 12 | 16 DPR16X4 (96 logic cells), about what the narrower head multiplexer gives back |
| H of a prep result taken only from the engine that holds the prep (`hkey_in`), not from a copy of all five result registers | 492 | `res_in` 790 to 150, `hkey_in` 128, `u_prep_engine` 20 | a 5:1 AND-OR between the slot boundary's result registers and `hkey_in`, which out of context is not timed |
| Key table as three tables of 512 x 176, one per row, each holding the job's row on its output register | 356 | `u_key.row0`, `u_key.row1` 176 each, bank registers 4 | none: the bank multiplexer (352 LUT4) goes too, and row 2's unread low 48 bits free a block (14 instead of 15); at 560 flows the one table stays, because three would take 30 blocks against 20 |
| Job head written into the key unit's queue in stage 5, made valid a cycle later | 135 | `jh6` 158 to 23 | the queue entry after the last job is written every cycle |
| Job assembled from its queue entry rather than from a copy | 144 | `u_key.asm_head` 149 to 5 | the job register's data now comes from the queue's LUT RAM |
| Summaries take the bytes before a waiting key switch from `dist9` | 126 | `row9` 137 to 11 | none, and a 14-bit subtractor fewer |
| Engine choice without a carry chain | 13 more | `start_mask` 7, `ahead` 20 | |

The logic cells are known only for the three steps in which the changes
were built and measured (`make pack-only SKU=B`):

| Step | `TRELLIS_COMB` | `TRELLIS_FF` |
|---|---|---|
| 346b573 | 72,591 | 68,969 |
| row split, H capture, key unit fields out of the reset, merge compare | 72,477 | 67,624 |
| sequence queue, job head, assembly, engine choice, switch distance | 72,489 | 66,476 |
| key row tables, rows' guard from the job's address | 72,132 | 66,119 |

### Before and after

`make unit-stats` and `make pack-only` of both SKUs. SKU A's first column
is the pack log of 8aeed2b's netlist, whose RTL is that of 346b573:

| | 346b573 | This change |
|---|---|---|
| Flow context LUT4 / CCU2C / FF / DPR16X4 / EBR | 13,438 / 1,753 / 18,346 / 170 / 40 | 12,950 / 1,744 / 15,497 / 186 / 39 |
| Flow context, LUT equivalents | 17,624 | 17,182 |
| SKU B `TRELLIS_COMB` / `TRELLIS_FF` / DP16KD | 72,591 / 68,969 / 133 | 72,132 / 66,119 / 132 |
| SKU A `TRELLIS_COMB` / `TRELLIS_FF` | 64,875 / 61,639 | 64,416 / 58,789 |

Both SKUs shed 459 logic cells and 2,850 flip-flops. For SKU B that is
about a tenth of the logic cells and nearly half of the flip-flops that the
legaliser was judged to need (4,774 and 6,252 above). Logic cells remain
the larger count, at 86 % of the device, and the flow context is still
2,682 LUT equivalents over its estimate.

### Paths of the device runs

Five of the flow context's paths on the routed runs of 8aeed2b are cut:

- `u_rst.g_copy[1]` into the enables of `u_key.key` and `iv` (−1.71 ns).
  The sequencer's fields are loaded in a block without the reset, and only
  its state and the install strobes keep it. Every field is loaded on the
  way into the states that use it.
- `res_in_prep` into `hkey_q` (−1.18 ns). `hkey_q` now loads `hkey_in`
  whole under one enable, with no data select.
- The flow table's output into `at_wr3` (−1.32 ns). Each boundary is
  compared with `wr_off` from the stage 3 registers into `merge_at4`, and
  stage 4 only ORs the result.
- `claim6` into `chosen5` (−1.21 ns). The rotation's start is registered
  as the set of engines ahead of each engine, so the choice is two gates
  and no carry chain.
- `pre9` into `cut10` (−1.07 ns), through the subtraction for the bytes
  before a waiting key switch, now taken from `dist9`.

The result queues' read into `res_offer` (−1.77 ns) stays, because a
registered head per queue would add 270 flip-flops. `u_pool_rst` into
`job_q_valid` (−1.53 ns) runs through `job_ready` of the slot boundary,
which gates it with the pool reset.

Out of context (run 32 of the flow context's run record) the unit reaches
142.98 and 147.02 MHz on seeds 1 and 2. The same commands on 346b573 gave
145.20 and 141.84 MHz, and run 31 reported 147.08 and 152.60 MHz. Both
seeds now end in the scheduler (`in_pipe` and `parked_flow` into
`due_flow` and `park_hit`). The failing endpoints at 4.8 ns, counted by
`scripts/path_stats.py` on the SDF of the same nextpnr commands with
`--sdf` added (QSPI slave left out), fall by about half on both seeds:

| At 4.8 ns | 346b573 | This change |
|---|---|---|
| Seed 1: failing endpoints, worst slack, total negative slack | 909, −2.087 ns, −389.3 ns | 494, −2.194 ns, −215.1 ns |
| Seed 2 | 1,777, −2.250 ns, −928.7 ns | 888, −2.002 ns, −328.9 ns |
| Seed 2, `u_rst` into the enables of `u_key.key` and `iv` | 289 | 0 |
| Seed 1, `claim6` into `chosen5` | 5, −1.779 ns | 0 |

The 5:1 select in front of `hkey_in` starts at the slot boundary, outside
the unit, so only a device run can time it.

### Checks

All with `BUILD=build-own` on the final RTL:

| Check | Result |
|---|---|
| `make lint`, `make lint-ctrl` | both SKUs clean; 512 and 560 flows clean |
| `make tb-top` | 64 of 64; longest idle stretch 89 cycles (`release_walk`, `dispatch_epoch`, SKU B), as on 8aeed2b |
| `make tb-rate`, SKU A `rate_random` and `rate_fairness`, SKU B `rate_chacha_1` | pass, with every figure of the testbench document's "Last run" table to the digit (`rate_chacha_1`: 99.1, 100.5 and 99.3 %, 77.5 µs, 15,621 records, idle stretch 35 cycles) |
| `make tb-fourstate` | no unknown control output, either SKU |
| `make ooc-ctrl`, seeds 1 and 2 | 142.98 and 147.02 MHz (run 32) |
| `make slot-boundary` | 0 of 100 slot ports unregistered |

### Not run

The place and route of either SKU, so the legaliser has not seen these
netlists; `make tb-long`, `make tb-cover`, `make tb-gate`, the other 28
rate runs and other seeds; `make model`; the 560-flow build beyond a
synthesis of the unit alone (with `scripts/ooc.sh`'s Yosys command), which
takes 62 EBR as before, 13,766 LUT4 and 16,247 flip-flops. The shell's
`slot_job` (612 flip-flops in `slot_boundary`) is unchanged.

## Logic cells, carry ends and control sets

The legaliser stall of SKU B was probed on the netlist of b2fdb11 before
any change, by editing the linked netlist and running only nextpnr's
placement (`--no-route`, the anchored flow's pre-place scripts, static
placer, seed 1). Each variant was stopped once it had spent several
minutes in strict legalisation, where SKU A finishes within seconds. The
edits do not keep the function. They only ask which count decides.

| Variant of the b2fdb11 netlist | Logic cells | Flip-flops | Tile demand | Strict legalisation |
|---|---|---|---|---|
| SKU A as synthesized | 64,524 (77.1 %) | 57,988 (69.3 %) | 73.8 % | within seconds |
| SKU B as synthesized | 72,240 (86.4 %) | 65,318 (78.1 %) | 82.7 % | not finished, stopped after 7 min |
| SKU B, the 3,462 flip-flops with a set/reset from logic freed of it | 72,240 | 65,318 | 80.9 % | not finished in 7 min |
| SKU B, ring copies and exit waits deleted (560 DPR16X4) | 68,880 (82.4 %) | 65,318 | 82.7 % | within seconds |
| the same as 2,240 flip-flops | 68,880 | 67,558 (80.8 %) | 85.3 % | not finished in 14 min |
| SKU B, unread carry ends let go | 70,926 (84.8 %) | 65,318 | 82.7 % | not finished in 10 min |
| carry ends and deleted copies | 67,566 (80.8 %) | 65,318 | 82.7 % | 2.5 min |
| carry ends, copies as flip-flops | 67,566 | 67,558 | 85.3 % | not finished in 10 min |
| the same, full bits without set/reset | 67,566 | 67,558 | 84.1 % | not finished in 7 min |
| the same, set/resets from logic freed | 67,566 | 67,558 | 82.3 % | 30 s |
| carry ends, exit waits as flip-flops, full bits | 70,254 (84.0 %) | 65,766 | 82.0 % | not finished in 7 min |

So both counts decide. The legaliser finished wherever the logic cells and
the tile demand of the flip-flops were both at or below about 82.5 % of the
device, and stalled wherever either was at 84 % or more.

### Where the logic cells went

nextpnr's ECP5 packer gives every carry chain a feed-in CCU2C when its
carry input is a net, constant or not, and a feed-out CCU2C when its last
carry output is connected, read or not (`split_carry_chain` in the public
packer source, read, not pinned to 0.11). Yosys ties the first carry input
of each `$alu` to a constant and connects its last carry output to a wire.
SKU B had 788 chains, so 3,164 of its 72,240 logic cells were feed cells,
and 657 of the chain ends fed nothing. Three changes take cells out:

- `scripts/carry_ends.py` writes nextpnr's copy of each netlist
  (`tlsr_pnr.json`) with those unread carry outputs unconnected. Yosys
  refuses an output bit of `x` when it reads a netlist back, so the
  netlist simulations keep `tlsr.json`.
- Adders and compares of six bits or fewer are built from LUTs
  (`techmap` of `$alu` with `Y_WIDTH<=6` before the carry mapping). The
  queue levels and small counters were chains of two or three CCU2C and
  two feed cells. Four bits changed nothing, eight no more than six.
- The round ring's seven row copies and the exit's two waiting rows in
  each ChaCha20-Poly1305 core are flip-flops again. In LUT RAM they were
  1,680 logic cells a core for 1,120 flip-flops.

An area-oriented ABC script (`&if -a`) and a second `&mfs` took fewer
than 100 LUT4 out of the shell, so they were left.

### Control sets

`flow/fold_resets.ys` runs between Yosys's FF mapping steps and folds
every synchronous set/reset that no flip-flop drives into the data logic.
Those set/resets came from clears written as `if (condition) q <= 0`. In
SKU B they made 324 control sets, 277 of them of eight flip-flops or
fewer, and each of those takes a tile to itself. The reset copies keep
the set/reset input. The selection was checked on a small module first
(a clear from a register kept, two from logic folded). The scheduler's
full bits now take a reset by writing zeros through the enables that
their class and link bits already use, so a flow's four bits share one
enable and no set/reset, and 128 tiles of single-flip-flop slices go.

| Synthesized, `make synth` | b2fdb11 | Carry ends and small adders | And folded set/resets (this change) |
|---|---|---|---|
| SKU B logic cells (nextpnr's count) | 72,240 (86.4 %) | 66,873 (80.0 %) | 68,581 (82.0 %) |
| SKU B flip-flops | 65,318 | 67,489 | 67,489 |
| SKU B clock and set/reset groups, tile demand | 454, 82.7 % | 451, 84.0 % | 178, 82.4 % |
| SKU A logic cells (Yosys count with feed cells) | 64,524 (77.1 %) | 62,961 (75.3 %) | 64,501 (77.1 %) |
| SKU A tile demand | 73.8 % | 72.6 % | 71.0 % |

Both columns of this round were placed (SKU B, seed 1). With the folded
set/resets the strict legalisation finished within 2.5 minutes. SKU B had
not placed since the smaller netlist of 1794759 (below). Without them it had not finished after
10 minutes, when it was stopped, as the probe predicted for a tile demand
of 84 %.
