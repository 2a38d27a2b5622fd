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
