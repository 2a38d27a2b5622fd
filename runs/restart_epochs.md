# Events, dispatches and register reads across restarts and resets

Three faults of the flow context showed on b3cd39c in the suites
`restart_events`, `io_reset_repeat` and `core_reset_rows`.

A link event that the parser had offered, or that the flow context had
taken, before a restart entry reached the pipeline after the release walk
and acted on the new epoch. A RESUME 50 bytes into the processor's last
frame left flow 6 running after the handshake (FLOW_STATUS `00000002` on
SKU A, `00002002` on SKU B). After an `io_clk` reset the walks of the
three links run one after another, and link 2 could leave restart while
its walk was still behind. A dispatch of one of its rows then reserved
room in the new egress ring with a job of the old epoch, which the egress
dropped, and link 2 never sent again (reset 6 on A, reset 2 on B). A
per-flow register read during the clear after a `core_clk` reset read the
row from before the reset (`00000001` from 0.55 to 3.25 µs).

## Fix

The parser stamps every event with the epoch of its decode, and stage 3
compares it with `link_epoch`, as it does for results. An event of an
ended epoch changes nothing. The row's epoch moved to the head table, so
stage 3 also forms `running_now4` (running, and the row's epoch is its
link's). A dispatch commits only with it, and an install treats a running
row without it as idle. The events of a link wait while its release is
pending or under way, so a RESUME of the new epoch cannot slip in between
two walks. A register read is judged against the count of rows the clear
has written and answers zero for the others. Every compare is registered a
stage ahead and folded into an existing stage 4 flag, so stage 5 gained no
term. The flow context's "Restarts and epochs" has the rules.

## Results

| Check | b3cd39c | fix-flow |
|---|---|---|
| `restart_events`, A and B | fail (RESUME 50 bytes in) | pass |
| `core_reset_rows`, A and B | fail | pass (20 reads from 0.55 to 10.81 µs, all 0) |
| `io_reset_repeat`, A and B | fail at reset 6 (A), 2 (B), link 2 | fail at reset 15, every link |
| `io_reset_repeat` with the link unit's mends added | not run | pass, A and B |
| `make ooc-ctrl`, seed 1 | 168.41 MHz | 162.39 MHz |
| `make ooc-ctrl`, seed 2 | 157.95 MHz | 168.55 MHz |
| LUT4, FF, DP16KD (seed 1) | 18,043, 16,029, 39 | 18,095, 16,078, 39 |
| `make model`, `pipeline` | 54,947,145 states | 77,167,573 states, no error, 1,125 s |
| `pipeline_drain` | 6,735,694 states | 9,341,136 states, no error, 1,077 s |
| `slot_reset`, `slot_reset_hold` | 4,980,740 and 414,552 | 5,109,028 (266 s) and 425,750 (21 s) |

`make tb-top` on both SKUs passes 70 of 74 suites. The four that fail
are `io_reset_repeat` and `sram_parity` (an SRAM unit fault) on each SKU,
both listed in `tests/known_failures.txt`. Of the 66 suites that b3cd39c
had, 64 logs are the same as b3cd39c's but for the line of the `$finish`
call. SKU B's `release_walk` and `limit_resend`, which restart links
during traffic, moved by a few frames and records and still pass.

`io_reset_repeat` still fails on this branch alone at the 15th reset,
where the processor's restart epoch reaches 16 and our link does not echo
it. With the link unit's byte-wide epoch (its files taken into a scratch
tree, not committed here) all three new suites pass on both SKUs. The
seed moves `ooc-ctrl` by more than the change does. The worst path of
seed 1 is the cut of stage 3 (`pre3` into `cut4`, 6.16 ns), as on
b3cd39c, and none of the new compares is among the worst.

The rule switch `DROP_STALE_EVENTS` of the pipeline model, set false, is
caught by the new invariant "a flow runs after its release only in the new
epoch".

## Not checked

The model runs took longer than the five minutes that `make model` allows
(`MODEL_LIMIT` was raised to 1,500 and 1,800 s). The machine ran at a load
average of about 20, and the `pipeline` run also has 40 % more states, so
it may need cutting down. `make model-mutants` was not run as a whole.
`tb-long`, `tb-rate`, the 560-flow `ooc-ctrl` and place and route of the
device were not run.
