# Engine slot ports registered on both sides

Each engine is placed and locked in its fence from its own run, so logic
that crosses a slot's fence cannot be helped by the placer. Before this
change the slot's ports were wired straight into logic on both sides:
`job_ready` was a LUT of the core's ready and the slot's room, the job
fields ran through the slot's queue arithmetic before their first register,
and `rd_ready`, `eg_ready` and the slot reset fed enables inside the slot.
The review counted 1,186 flip-flop endpoints of SKU A behind such paths,
the deepest eight LUT levels from `u_key.job_q` into each slot's
`fetch_in`.

## Fix

Every port of `engine_slot` is now a flip-flop on the engine side, and
`slot_boundary` (one per slot in `tlsr_top`, named `g_edge[n].u_edge` so
that the floorplan and the shell comparison count it as shell) registers
each port again on the shell side. A wire between two flip-flops cannot
carry a same-cycle handshake, so the slot ports run on credits:

| Transfer | Credits | Shell side |
|---|---|---|
| job | 1, given by the slot | `job_ready` to the flow context is the credit |
| read request | 12 | queue of 16 entries and a head register in front of the SRAM read port |
| ring write | 12 | queue of 16 entries and a head register in front of the egress crossbar |

A read request and a ring write each take one credit, which comes back
when the SRAM unit or the crossbar takes the entry from the queue, about
eight cycles later, so twelve keep one transfer a cycle going. The result
of a chunk waits in the slot until the credits of all its writes are back,
which keeps a result from reaching the link before its last ring write.
An AES-GCM slot gives its job credit only while its core could take the
job at once, so `job_ready` still means that the engine is free. A
ChaCha20-Poly1305 slot moves each job on to a second register, `job_next`,
where it waits for the core, and gives the credit whenever `job_in` is
free. A first version gave the ChaCha20-Poly1305 credit when the core took
the job in `job_in`, as the holding register of commit 632a819 did; the
hand-over of about six cycles then left the core waiting after each take
(see "Tests").

The job register adds 612 flip-flops to each slot and to each slot's port
registers in the shell, and `job_next` 612 more to a ChaCha20-Poly1305
slot. A skid buffer on each side would have held two jobs per side, about
12,000 flip-flops over five slots, and the slot takes a job at most every
other cycle in any case.

## Check

`scripts/slot_boundary.py` (`make slot-boundary`) reads the shell netlist,
where `engine_slot` is a black box, and each engine netlist of `make synth`.
A port fails when a bit's driver on either side is not a `TRELLIS_FF`, or
one of its loads is not a `TRELLIS_FF` input other than the clock. Constant
bits and slot outputs that every engine class ties off (`slot_class`) have
no path and pass.

| Netlists | Ports checked | Not registered | Shell side | Engine side |
|---|---|---|---|---|
| commit 590db67 | 100 | 64 | 50 | 14 |
| this change | 100 | 0 | 0 | 0 |

Some lines of the run on 590db67:

```
shell  g_slot[0].u_slot         job_ready         1 of    1 bits, first: loads u_flow_ctrl.engines_free_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1 (LUT4.C) and 2 more
shell  g_slot[0].u_slot         rd_ready          1 of    1 bits, first: driven by u_sram.taken_LUT4_Z_3 (LUT4.Z)
engine engine_slot_aes          job             147 of  612 bits, first: loads job_count_CCU2C_S1_4_A1_LUT4_Z_D_LUT4_Z (LUT4.D) and 1 more
engine engine_slot_aes          rst               1 of    1 bits, first: loads fetch_keep_TRELLIS_FF_Q_CE_LUT4_Z (LUT4.C) and 16 more
slot_boundary: 64 of 100 slot ports not registered (50 on the shell side, 14 on the engine side)
```

The shell netlist grew from 24,679 to 27,558 flip-flops and from 362 to
507 distributed RAMs, and its LUT4 went from 17,804 to 17,879.

## Out of context

`make ooc-slot` places the slot with its AES-GCM core alone at 208 MHz,
one folder per seed, two seeds side by side. The earlier figures are run
D12 of the SRAM unit's record.

| Netlist | Seeds | MHz | TRELLIS_FF | TRELLIS_COMB | Worst path |
|---|---|---|---|---|---|
| D12 (before) | 1, 2, 3, 4 | 208.07, 213.86, 206.57, 217.53 | 5,490 | 6,164 | writer's lane plus byte count into the `word_at` enables (seeds 2 and 3) |
| first credit version | 1 | 200.04 | 6,212 | 6,189 | `held_first`, lane plus byte count, pick into the `word_after` enables |
| `word_at` moved a cycle later from a carry flop | 1, 2, 3 | 209.03, 203.50, 207.81 | 6,225 | 6,200 | seed 1: `acc_be`, fire, credit count into `close_left`; seeds 2 and 3: inside the core, `rec_head` to `pick_next_rec` |
| close count loaded a cycle later | 1, 2 | 227.95, 184.98 | 6,226 | 6,213 | seed 1: inside the core, `sel_valid` into the `sel_hash` clear; seed 2: inside the core, `ready` to `pick_next_rec` with 2.65 ns on two wires |
| same netlist | 3, 4 | 221.58, 210.93 | 6,226 | 6,213 | seed 3: inside the core, S-box EBR to S-box EBR; seed 4: `fetching`, issue, credit adder into `has_credit` |
| reset copies set at configuration | 1, 2 | 210.00, 225.43 | 6,226 | 6,201 | seed 1: inside the core, key S-box EBR to S-box EBR; seed 2: inside the core, `head_prep` into `out_data` |
| same netlist | 3, 4 | 198.45, 201.94 | 6,226 | 6,201 | seed 3: inside the core, `ready` to `pick_next_rec`; seed 4: inside the core, key S-box EBR through the key schedule to the next S-box address (3.19 ns on two wires) |
| twelve credits a port (final) | 3, 4 | 218.34, 216.87 | 6,226 | 6,215 | seed 3: `fetching`, issue, credit adder into `has_credit`; seed 4: inside the core, S-box EBR to S-box EBR |
| same netlist, one seed at a time | 1, 2 | 212.81, 195.20 | 6,226 | 6,215 | inside the core both times: `issue_valid`, `issue_fire` into `rob_space` (seed 1) and into the `issue_left` enables with 3.81 ns on two wires (seed 2) |

The final netlist meets 208 MHz on seeds 3 and 4, placed side by side,
and on seed 1, and misses on seed 2 by 0.32 ns inside the AES-GCM core,
in its issuer. Over the last three netlists, which differ only in a few
cells of the slot, eight of twelve seeds pass, and every miss ends inside
the core (record pick, key schedule, issuer) with long wires. The slot's
own logic tops a report only on passing seeds, and no run has a reset
net on its worst path.

The writer's pick, the worst slot path of D12, now only moves `lane` and
a carry flop. `word_at` follows the carry a cycle later, and a unit picked
in that cycle takes `word_after` in the rotate stage.

## Tests

`make slot-test` (engine slots, their port registers and the crossbar in
one testbench, both SKUs): 42 of 42 pass, the ten scenarios and eleven
planted faults per SKU. The same bench on commit 590db67 gives the
cycles before. Jobs are offered to every slot at once here, so the longer
hand-over shows more than it can in the device, where the key unit sends
one job every six cycles.

| Scenario, seed 1 | 590db67 | one ChaCha20-Poly1305 job waiting | final |
|---|---|---|---|
| `ready`, SKU A, 500 jobs | 50,757 | 52,738 | 53,278 |
| `ready`, SKU B, 500 jobs | 40,515 | 43,712 | 38,006 |
| `stalls`, SKU A, 300 jobs | 40,118 | 35,855 | 37,724 |
| `stalls`, SKU B, 300 jobs | 34,876 | 31,061 | 27,640 |

`make tb-top`: 56 of 56 suites. `make tb-rate` (outside CI) gives the
same results on both trees: `rate_aes256_1` (both SKUs) and
`rate_chacha_1` fail on late bytes, as listed in the README, and the
other runs pass. The 1-byte runs on SKU B, new stream and late bytes per
link:

| Suite | 590db67 | one ChaCha20-Poly1305 job waiting | `job_next`, eight credits | final |
|---|---|---|---|---|
| `rate_chacha_1` | 99.3, 98.1, 99.5 %; 3,558, 3,697, 1,565; worst 418.0 µs | 99.3, 94.1, 100.9 %; 3,479, 4,803, 3,095; worst 452.1 µs | 97.8, 98.7, 97.5 %; 3,564, 3,040, 3,616; worst 414.1 µs | 99.6, 99.8, 96.8 %; 1,513, 1,834, 4,110; worst 433.5 µs |
| `rate_aes256_1` | 99.0, 100.1, 99.8 %; 833, 1,188, 554; worst 330.8 µs | 99.9, 99.8, 99.9 %; 497, 787, 1,063; worst 308.5 µs | the same | 99.4, 99.8, 98.8 %; 373, 477, 1,266; worst 329.1 µs |

The late bytes of the final netlist add up to 7,457 and 2,116 against
8,820 and 2,575 on 590db67, but single links move by several points from
one netlist to the next, so these runs, one seed each and bound by the
egress rings (testbench record), show no loss of rate and no gain either.
SKU A's `rate_aes256_1` has no late byte on either tree (worst wait 220.8
µs before, 215.6 µs now).

## Not checked

- The 1,186 endpoints of the review were counted on a flattened netlist by
  a different method, which was not repeated; with every crossing net
  going from one flip-flop to another no endpoint is reached through
  logic across a fence.
- The ChaCha20-Poly1305 slot out of context, and the locked whole-device
  flow with the new slots.
- `make tb-rate` on more than one seed, which would separate the hand-over
  from the spread between runs.

## The folded set/resets

The synthesis of db4da06 folds every set/reset that no flip-flop drives
into the data logic. The boundary cleared its port registers on `quiet =
rst || rst_last`, a LUT, so that clear went in front of the registers as
data, and `make slot-boundary` on the netlists of aaea482 found 20 of 100
ports unregistered, the `eg_valid`, `job_credit`, `rd_valid` and
`res_valid` inputs of every boundary, each into a LUT:

```
shell  g_slot[0].u_slot         res_valid         1 of    1 bits, first: loads g_edge[0].u_edge.slot_res_valid_LUT4_C (LUT4.C)
slot_boundary: 20 of 100 slot ports not registered (20 on the shell side, 0 on the engine side)
```

The check was not run between the synthesis change and the device runs of
aaea482, which therefore have those LUTs. `quiet` now comes from a
`reset_copy` of `domain_rst || rst` (rst follows `domain_rst`, which is
`xrst_core`, by a cycle, so the flip-flop holds the same value a cycle
early), and the clear stays on the set/reset input:

```
slot_boundary: 0 of 100 slot ports not registered (0 on the shell side, 0 on the engine side)
```

`make slot-test` passes 44 of 44 and `make lint` is clean on that RTL. The
check now runs in the CI's pack stage, after the synthesis it reads.
