# Work conservation of the scheduler

The testbench's work conservation check (an engine class with a ready
engine takes no job for more than 128 cycles while a record of that class
is full or due) failed on commit bd6291f in `keyupdate_closed` on both SKUs
and in `dispatch_epoch`, `release_walk` and five rate runs on SKU B. All
runs here are on commit bd6291f. Run 1 is the commit as it stands, built
in a private folder with the flags of `make tb-top`. Run 2 and run 3 add
the working changes of `rtl/ctrl` described below, which are not committed.
Verilator 5.046, Yosys with read_slang, nextpnr-ecp5 0.11.

## Causes

We traced both causes with a private build of the testbench that prints
the dispatch path every cycle.

Key switches. In `keyupdate_closed` on SKU A, slot 1 takes the job of
flow 76 at 1,038.16 µs. In the next cycle stage 4 of the pipeline chooses
slot 1 for the dispatch of flow 8, because its ready bits are a cycle old
and the claim on slot 1 ended with the take. A slot drops `job_ready` in
the cycle after a take, and slot 1 then stayed full for more than 140
cycles. The job of flow 8 sat in the key unit's job register, and the
jobs behind it, for slots 0 and 4, waited in the job queue while both
slots were ready:

```
1038160 ns: rdy=00010 val=00010 jqv=1 jeng=1 jflow=76 ... claimed=00010
1038166 ns: rdy=00000 val=00000 jqv=0 jeng=1 jflow=76 ... claimed=00000
1038185 ns: rdy=00000 val=00000 ... qused=00000001 ... claimed=00010
1038627 ns: rdy=10001 val=00010 jqv=1 jeng=1 jflow=8 qused=00000100 asm=1 ... claimed=10011
```

Nothing else could go out meanwhile, since every free engine was claimed.
The fix keeps a claim for one cycle after its engine takes the job, so
stage 4 only chooses an engine whose ready bit was sampled after its last
take. A job then never waits in the key unit for its engine, and one job
register stays enough. With only this fix on bd6291f, `keyupdate_closed`
passes on SKU A (38 cycles) and `rate_light` and `rate_fairness` pass on
SKU B (34 and 35 cycles), which confirms the reading of the `rate_light`
stall in the testbench document. `keyupdate_closed` on SKU B still fails
(1,654 cycles for ChaCha20-Poly1305), from the second cause.

Class-blind link turns. In `dispatch_epoch` on SKU B, from 866.4 µs, all
three links had a due head, and due records go first. Link 1 sent the due
records of flows 28 and 1 (AES-GCM) one after the other while flow 7
(ChaCha20-Poly1305) had a full record on the same link and both
ChaCha20-Poly1305 engines were ready, 151 cycles in all. With one dispatch
in flight per link and one round robin for both classes, a class can wait
for as long as the other class keeps its links busy.

The fix gives each link a lane per engine class, and each lane one
dispatch in flight. Due records go first within a class. The two lanes of
a link share its egress ring, so a link takes a new dispatch only once the
last one has entered stage 1, which keeps a link's dispatches at least
eight cycles apart at stage 0 (the egress room of stage 3 needs five). An
assertion in `flow_ctrl` reports two dispatches of a link less than five
stages apart. With that spacing removed in a private copy, it fired in
`dispatch_epoch` at 275.1 µs (`dispatches of link 2 in stages 2 and 6`).

The first version gave each class its own round-robin pick. A synthesis
of `ctrl_sched` alone grew from 4,556 to 8,941 LUT4, the whole unit from
14,899 to 19,300 (nextpnr's total), and the unit reached 150.97 MHz (run
2). The pick now serves both classes in alternate cycles, and each class
keeps its own pointer. The lanes, the alternating request vector, the
class bit of every flow and the lane order cost about 730 LUT4 and 650
flip-flops in the scheduler.

## Results

Longest idle stretch of the work conservation check, the largest of the
two classes and three due heads, in cycles (bound 128):

| Suite | SKU | Run 1 | Run 3 |
|---|---|---|---|
| `keyupdate_closed` | A | 134, fail | 36 |
| `keyupdate_closed` | B | 1,177, fail | 38 |
| `dispatch_epoch` | B | 151, fail | 95 |
| `release_walk` | B | 160, fail | 80 |
| `rate_mixed_64` | B | 959, fail | 59 |
| `rate_mixed_1` | B | 199, fail | 63 (fails the flush bound) |
| `rate_random` | B | 148, fail | 38 |
| `rate_light` | B | 2,248, fail | 33 |
| `rate_fairness` | B | 872, fail | 34 |
| every other short suite | A, B | 21 to 100 | 22 to 103 |

The run 1 figures of the rate runs are those of the testbench document's
last run (590db67, whose RTL is that of bd6291f). Two of them were run
again on run 1's build and gave the same figures.

| Target | Run 1 | Run 3 |
|---|---|---|
| `make tb-top` | 54 of 64 pass | 58 of 64 pass, the 6 listed failures |
| `make tb-rate` | 20 of 31 pass | 24 of 31 pass, the 7 runs of 1-byte records fail |
| `make tb-long` | seed 5 of `dispatch_epoch` only: fails on SKU A, passes on SKU B (103) | 159 of 160 pass, `dispatch_epoch` on seed 5 fails on SKU B (132) |
| `make lint` | clean | clean |

## Out of context

`make ooc-ctrl CTRL_FLOWS=512` on seeds 1 and 2, with run 1 made by
`scripts/ooc.sh` on a copy of bd6291f's `rtl/ctrl` with the same clocks.
`ctrl_sched` alone was placed with `scripts/ooc.sh ctrl_sched 208` and a
208 MHz clock, to see the scheduler's own paths.

| Build | LUT4 (nextpnr) | FF | DP16KD | core_clk, seed 1 | seed 2 |
|---|---|---|---|---|---|
| `flow_ctrl`, run 1 | 14,899 | 15,427 | 37 | 161.19 MHz | 158.98 MHz |
| `flow_ctrl`, run 3 | 15,639 | 16,092 | 37 | 154.94 MHz | 158.55 MHz |
| `ctrl_sched` alone, run 1 | 4,556 (Yosys) | 3,449 | 3 | 214.82 MHz | 209.47 MHz |
| `ctrl_sched` alone, run 3 | 5,288 (Yosys) | 4,101 | 3 | 200.72 MHz | 198.81 MHz |

```
ERROR: Max frequency for clock  'core_clk': 154.94 MHz (FAIL at 208.03 MHz)
ERROR: Max frequency for clock  'core_clk': 158.55 MHz (FAIL at 208.03 MHz)
```

In run 3 the worst path of seed 1 is the cut of stage 10 (`pre9` into
`cut10`), as in run 1, and that of seed 2 is the holding queue's hazard
vector. Neither passes through the scheduler. Seed 1 is 6.3 MHz below
run 1 on an unchanged path and below the 156.25 MHz device clock. Earlier
versions of the same change gave 146.97, 155.98 and 163.37 MHz on seed 1,
so the spread comes from placement more than from the paths themselves.
Alone, the scheduler is 14 and 11 MHz slower than in run 1. Its worst
path on both seeds is now inside `ctrl_pick` (`pointer_q` into
`low_mask0`, 4.98 and 5.03 ns), which the change does not touch, where run
1's was the age compare of the due heads. So the pick itself is not
deeper, but it does place slower in the larger scheduler.

Two scheduler paths were shortened on the way, each found as the worst
path of a run: the class of a finished dispatch (a compare of flow numbers,
now the older lane of the link, kept in order) and the due choice (the
lane check is now registered a cycle ahead, with only the link's settle
bit applied late).

## Not met or not checked

The 1-byte rate runs fail as before, on the flush bound and on
LATE_BYTES. On SKU B two of them moved. In `rate_chacha_1` the three links
carry 97.8, 99.9 and 99.6 % of the stream (run 1: 99.3, 98.1 and 99.5 %),
so the run now also fails the 98 % bar on link 0, with 3,350 to 3,952 late
bytes per link (run 1: 1,565 to 3,697). The two engines are 100 % busy
(98.9 %). On an earlier version of this change, ending the claim at the
take as run 1 does raised the worst link from 95.1 to 97.5 %. We think the
longer claim costs up to a cycle per record at that load, because a
ChaCha20-Poly1305 slot is often ready again two cycles after a take. In
`rate_aes128_1` the worst wait is 227.1 µs (217.8 µs in run 1). A trial
that sent a due record whenever any engine was free, as run 1 does, let
the idle stretches of the short suites grow to 110 cycles, so we kept the
check of the record's class. `rate_aes256_1` improved (338 to 711 late
bytes per link against 554 to 1,188).

`make tb-long` fails `dispatch_epoch` on seed 5 on SKU B: the due head
of link 0 (flow 0) waited 132 cycles with an AES-GCM engine free. The
trace shows the pipeline busy with the events of 1- to 4-byte spans, which
go ahead of a dispatch. The dispatch of link 1 waited about 40 cycles in
the scheduler's dispatch register for its turn into the pipeline, every
link was settling behind a dispatch not yet in stage 1, and link 0's own
lane took 54 cycles from dispatch to write-back before the head could go,
behind two older heads. Run 1's build passes that seed on SKU B (103
cycles) and fails it on SKU A (an install answers PENDING where the
testbench expects ACTIVE, and flow 6 never drains), which run 3 passes.
The other seeds of `dispatch_epoch` on SKU B reach 105 to 120 cycles. This
is a miss of the bound, left open.

The bound of 128 cycles is now derived as 119 cycles of dispatch path
(specification, "Record policy and the flush bound"), which leaves 9 for
results and link events granted ahead of a dispatch. That is an estimate,
not a proof, as the seed 5 run shows. The 560-flow build, the netlist run,
`make tb-fourstate`, `make tb-cover` and `make ci` were not run.

## Run 4: the lanes on commit c26d2b8

Run 4 is commit c26d2b8 with the lanes of run 3 ported onto its flow
context, as working changes that are not committed. Commit c26d2b8 already
counts the record overhead in the backlog (three more summary stages,
written in stage 15), has the deferral of DR-15, and fixed work
conservation in another way: a parked full pick per link, a turn that ends
after one record while the other class has a free engine, and a due head
that waits only for the room of a refused due chunk. The lanes replace the
parked picks and the turn yield. The due head's own room check, the
`slack` port and the three summary stages stay, and a full pick still does
not wait after a due dispatch. The class of a flow now comes from the
stage-15 summary (`sum_chacha`), so `FULL_LAG` is 20: the 15 of the base,
3 summary stages, a cycle until the vector holds the class and a cycle for
the lane. Both columns below were built from the same testbench with the
flags of `make tb-top`, the base in a private folder.

| Suite | SKU | c26d2b8 | Run 4 |
|---|---|---|---|
| `keyupdate_closed` | A | 1,756, fail | 33 |
| `keyupdate_closed` | B | 1,146, fail | 47 |
| `dispatch_epoch` | B | 183, fail | 123 |
| `release_walk` | B | 228, fail | 77 (fails, see below) |
| `span_pairs` | A, B | 87 | 130, fail |
| `short` | A | 72 | 76 |
| every other short suite | A, B | 20 to 95 | 21 to 69 |
| `rate_mixed_64` | B | 513, fail | 62 |
| `rate_mixed_1` | B | 464, fail | 66 |
| `rate_mixed_1` | A | 76 | 66 |
| other rate runs of the seven | A, B | 21 to 87 | 22 to 65 |

| Target | c26d2b8 | Run 4 |
|---|---|---|
| `make tb-top` | 60 of 64, the 4 listed failures | 61 of 64 |
| `make tb-rate`, seven runs | 11 of 14 | 12 of 14, `rate_mixed_1` fails the flush bound on both SKUs |
| `make lint` | clean | clean |
| `make tb-fourstate` | not run | passes on both SKUs |
| `make ooc-ctrl CTRL_SKU=1 CTRL_FLOWS=512 SEED=1` | fails in packing | fails in packing |

The lanes cure the four listed failures and `rate_mixed_64` on SKU B, and
every suite but `short` on SKU A and `span_pairs` idles less than before.
The seven rate runs are `rate_mixed_64`, `rate_mixed_1`, `rate_random`,
`rate_light`, `rate_fairness`, `rate_aes256_64` and `rate_mixed_full`, and
on c26d2b8 they were run in a private folder with the runner of
`make tb-rate`. `rate_mixed_1` fails the flush bound on both (225.4 µs in
run 4), for a cause in the link window that these changes do not touch.
`span_pairs` now fails on both SKUs:

```
[    48.342 us] ERROR: link 0: due flow 0 waited 129 cycles while an engine of its class could take it
work conservation: link 0 due, longest idle stretch 130 cycles
```

The suite has three flows with 1-byte spans, so the pipeline is full of
span events and results of three flows, and each request waits at the head
of the holding queue until the last one of its flow has left stage 12. We
traced it with a private copy of the testbench. From 47.498 µs to
48.349 µs (134 cycles) the holding queue held three requests in 109
cycles, stage 0 took 16 requests, and the arbiter granted events 9 times,
results 5 times and dispatches twice. The due dispatch of flow 0 entered
the dispatch slot at 47.498 µs, left it for the holding queue only at
48.099 µs, reached stage 1 at 48.278 µs and wrote back at 48.349 µs. The
scheduler had issued it at once and could do nothing more. A dispatch, last in the
priority, waits in its slot for as long as events keep the holding queue
full, which the flush bound (16 cycles in the holding queue) does not
allow for. The base shows the same pattern (dispatches of 60 cycles and
more from slot to write-back) and stays at 87 only because its dispatches
fall at other moments. With the claim ending at the take again, in a
private copy, SKU A gives the same 130 cycles, so the longer claim is not
the cause. Run 4 does not fix it. A fix either lets a dispatch that has
waited go ahead of events, which changes the source priority of the
specification and of the flow-pipeline model, or derives a bound that
counts the events.

`release_walk` on SKU B passes work conservation (77 cycles) but no longer
reaches its case. At the second and third loss of link 1, no record job of
link 1 was in an engine (`record jobs in engines at each loss 3 0 0`,
against 4 4 2 on c26d2b8), so the testbench reports that the case was not
reached. The loss times are fixed by the suite. A private trace, sampled
every microsecond, shows link 1 in the ten microseconds before the second
loss (1,261 to 1,270 µs) with no full record and 3,306 to 4,744 unsent
bytes, above `CUT_LOW`, so its due heads waited for `T_FLUSH` and no job
of link 1 was in flight. The spans of this suite are 1 to 40 bytes with
frequent type changes, so link 1 sends only due records. We did not trace
c26d2b8 at the same time, so we only think that the lanes, by sealing
sooner, left more unsent bytes on the link at that moment. The suite
needs a loss that waits for a job of its link, which is a change of the
testbench.

## Not met or not checked in run 4

`span_pairs` on both SKUs and the case of `release_walk` on SKU B fail, as
above. `make ooc-ctrl` fails on c26d2b8 as it stands, before any of these
changes. nextpnr cannot pack the QSPI output register, which carries
`syn_useioff`, into an I/O cell out of context:

```
ERROR: Failed to pack flipflop 'qspi_io_o_TRELLIS_FF_Q_3' with 'syn_useioff' set into IOLOGIC.
```

Yosys counts 12,692 LUT4, 16,692 flip-flops and 37 DP16KD for `flow_ctrl`
in run 4, against 12,051, 16,079 and 37 on c26d2b8, so the merge adds 641
LUT4 and 613 flip-flops. There is no placed figure for either. `make tb-long`, `make tb-cover`, the netlist run, the 560-flow
build, the other 1-byte rate runs and `make ci` were not run.

## Run 5: the lanes against the whole rate list, and why they were taken out

The lanes of run 4 went in as commit 3815add, with the link window of
0a53b9e beneath them. `make tb-rate` on that commit passed 27 of 31 runs,
but the 1-byte runs of SKU B lost line rate, which they had before:

| Run, SKU B | 0a53b9e (no lanes) | 3815add (lanes) |
|---|---|---|
| `rate_chacha_1` | 98.3, 98.0, 99.6 %; 91, 18, 15 late; 145.3 µs | 89.3, 86.2, 84.9 %; 1,042, 1,180, 1,603 late; 235.1 µs |
| `rate_aes256_1` | 100.0, 99.8, 98.6 %; 304, 412, 599 late; 168.8 µs | 95.6, 95.8, 92.8 %; 1,016, 1,000, 1,266 late; 173.7 µs |
| `rate_chacha_full` | pass | link 2 at 98.0 %, under the bar by a rounding |

Each cell gives the new stream per link, LATE_BYTES per link and the worst
wait to sealing. With the claim ending at the take again (a private copy
of 3815add), `rate_chacha_1` was no better (78.6 to 90.8 %), so the loss
is not the claim. Our reading, not checked with a trace, is that one lane
per link and class cannot issue a 1-byte record every 35 cycles, which a
link needs at line rate: a full dispatch goes round the pipeline and then
waits out `FULL_LAG`, now 20 cycles, before the lane's next pick counts.
Line rate in every mix is a requirement of the product and the
work-conservation misses of the earlier scheduler are on directed suites,
so the lanes were taken out again (the commit after 3815add) and the four
suites are listed as before. The next attempt needs lanes that can have
more than one dispatch in flight, or a cooling that does not apply to a
lane whose last dispatch is already past the row write.

## Run 6: lanes that park their picks and cool per flow

Runs 6 to 11 are on the working tree after commit 835a80b, whose RTL is
that of 1e262e7, with the changes described here. Each was built with the
flags of `make tb-top` in the own build folder. The figures of single
runs (streams per link, idle stretches) come from the testbench's own
report. The counts of dispatches, engine starvation and loop lengths come
from counters in private copies of `ctrl_sched`, `flow_ctrl` and
`aes_gcm_engine`, which are not in the tree.

Reading 3815add again showed why run 5 lost line rate. A pick whose lane
was busy or cooling was dropped and the pointer stayed where it was, so
while the pointer sat on a flow in its turn, every pick named that flow and
the other links got no full picks until its lane had cooled. Run 6 takes
the lanes of 3815add and gives each lane a parked register, as the
scheduler of 1e262e7 has per link, with the pointer moving past a pick
that cannot go. The cooling is kept per flow. A lane remembers the flows of
its last dispatches and only those wait for `FULL_LAG`. Engines were still
asked for per class, as in 3815add.

That was worse than 3815add. SKU B's `rate_aes256_1` carried 96.1, 94.7
and 91.9 % of the stream and `rate_chacha_1` 83.9 % on link 2. An AES-GCM
slot raises `job_ready` only when its core can take a job at once, so a
scheduler that waits for that bit adds its own reaction to every record
the core waits for. In 1e262e7 the bit was asked for over both classes, and
on SKU B the idle ChaCha20-Poly1305 engines kept it high in an AES-GCM run,
so dispatches went out regardless and the pipeline found the engine.

## Run 7: no engine gate

Without the gate, `rate_chacha_1` gave 97.7, 98.9 and 99.4 % and
`rate_aes256_1` 98.0, 99.3 and 97.7 %, near 1e262e7 (98.3, 98.0 and 99.6;
100.0, 99.8 and 98.6). Ending the claim at the take again moved the two to
98.9, 100.0 and 99.6 % and 97.5, 98.1 and 97.2 %, so the claim stayed.

Freeing a full dispatch's lane at stage 6, where its outcome is known,
raised the dispatches of `rate_aes256_1` from 14,715 to 16,081 in 900 µs
without sealing more records (97.6, 99.0 and 98.3 %; 99.4, 99.6 and
98.5 % with ChaCha20-Poly1305). Counters over the same 900 µs showed that
the AES-GCM cores wait for work. A core could take a job and none was
offered in 56 % of the cycles on 1e262e7 and 58 % here. From `job_ready`
rising to the claim took 8.4 cycles on average, and from the claim to the
take 7.8, the key unit's share. Both designs sealed about 1,355 records per
100 µs once the run had settled, against the 1,340 that line rate needs.

## Run 8: a due and a full dispatch per lane

With a due and a full dispatch in flight per lane, the lane's full
dispatch freed at stage 6 and the last three full flows of a lane cooling
for 26 cycles from there, `rate_chacha_1` gave 99.7, 99.7 and 99.3 % and
`rate_aes256_1` 99.3, 99.2 and 98.6 %. A dispatch now reached stage 4
every 6.0 cycles (23,466 in 900 µs), 12,049 of them found no engine, and
`job_ready` to the claim fell to 6.0 cycles. The settled rate rose to
1,397 records per 100 µs. We also tried asking for a free engine before a
full pick only (due heads ungated): `rate_aes256_1` fell to 98.7, 97.1 and
98.6 %, so no gate went in.

`make tb-top` passed 60 of 64. `span_pairs` failed on both SKUs with the
130 cycles of run 4, and `release_walk` missed its case on both.

## Run 9: a dispatch that waited goes ahead of the events

A trace of `span_pairs` on SKU A shows why. With three flows of 1-byte
spans, every request in the holding queue waits for its own flow's last
request to leave stage 12, so the queue moves about once in 15 cycles and
is full of span events. The due dispatch of flow 0 sat in the dispatch slot
from 47.504 to 48.092 µs, because an event took every place that came free:

```
47504 slot=1 sel=00000 offer r0 e0 hc=3
47529 slot=1 sel=00100 offer r0 e1 hc=2
...
48092 slot=1 sel=10000 offer r0 e1 hc=2
48342 ERROR: link 0: due flow 0 waited 129 cycles while an engine of its class could take it
```

A dispatch that has waited 8 cycles in its slot now goes ahead of the link
events and the key unit, which both wait for their grant anyway. Results
and the release walk still come first. `span_pairs` then idles 64 cycles
at most on both SKUs, and `make tb-top` passed 62 of 64 (`release_walk` on
both SKUs missed its case again, with work conservation passing at 70 and
71 cycles). With 15 cycles of patience, or none, `rate_aes256_1` gave
98.5, 99.4 and 98.1 % and 98.8, 99.2 and 98.1 %, so the figure makes no
difference there.

## Run 10: timing, the due choice and `release_walk`

`scripts/ooc.sh ctrl_sched 208` on seed 1 places the scheduler alone. On
1e262e7 it reaches 205.72 MHz with 4,746 LUT4 and 3,605 flip-flops
(Yosys). The first version of run 9 reached 129.60 MHz. Four worst paths
were removed in turn: the parked choice with the cooling compares in the
same cycle (the compare is now registered a cycle ahead, a pick being
parked counting as cooling until it has been compared), the pick feeding
30 flow compares (a copy of the pick per link, compared in two halves over
two stages), the choice of source driving the enables of the lane
registers (each source now writes its lane on its own) and the history
shift with its count (the count moves down unchanged, so an older flow may
cool a cycle longer). The scheduler then reached 181.29, 191.35, 190.66
and finally 199.92 MHz with 6,626 LUT4 and 4,764 flip-flops.

`make ooc-ctrl CTRL_FLOWS=512` then gave 145.26 MHz. Its worst path ran
from the due order's block RAM through the compare of the due head with
the lane's full dispatch into the head's readiness, so the head's flow is
now registered beside its class, which the readiness needs a cycle later
anyway (`head_due` waits two cycles for a new head). The next run gave
144.78 MHz with the stage 10 cut (`cut10` to `cut11`) as worst path, which
this change does not touch.

`make tb-rate` on that RTL passed 28 of 31. Besides the flush bound of
SKU B's 1-byte runs, `rate_aes256_1` and `rate_chacha_full` carried 98.0 %
of the stream on link 2, below the bar. The chacha run cuts every record
as a due one. A due head's readiness had two registered stages since
3815add, one more than on 1e262e7, and with one stage again the two runs
gave 99.2, 99.4 and 99.4 % (the figures of 1e262e7) and 99.4, 99.8 and
99.4 %. The compare with the lane's flows stays registered a cycle ahead.

`release_walk` needs a record of link 1 in an engine at each loss. With
the default `T_FLUSH` of 25 µs, link 1 could hold only sealed bytes above
`CUT_LOW` at a loss, and its due records waited, as run 4 describes. The
suite now writes `T_FLUSH` = 600 cycles, so due records of every link keep
flowing. It then found 2 to 4 record jobs of link 1 in the engines at each
loss on both SKUs.

## Run 11: claims after short jobs, and the full runs

`make tb-top`, `tb-rate` and `tb-long` on the RTL of run 10 passed 64 of
64, 28 of 31 and 160 of 160. The rate runs that failed were SKU B's
`rate_aes256_1` and `rate_chacha_1` on the flush bound alone (99.4, 99.8
and 99.4 %; 98.9, 99.4 and 100.1 % of the stream), and SKU A's
`rate_light` with 98.0 % on link 0 against 98.9 % on 1e262e7. Ending the
claim at the take gave `rate_light` 98.9, 98.3 and 99.7 %, but
`keyupdate_closed` on SKU A then idled 1,699 cycles. The longer claim
matters only when the slot stays full, which follows a long record. The
claim now ends at the take after a job of up to 64 bytes and a cycle later
after a longer one: `rate_light` 98.9, 98.3 and 99.7 %, `keyupdate_closed`
51 cycles on SKU A and 67 on SKU B. Out of context the RTL of run 10
reached 144.82 MHz, its worst path the source grant into the holding
queue's load (`select` to `u_take`, 6.91 ns). The "some grant" term that
loads the queue is now written without the order of the sources, so the
patience of run 9 stays off that path.

The tables give the final RTL against 1e262e7. Streams are per link in
per cent of the full-frame stream, idle stretches the longest of the
work-conservation check in cycles (bound 128).

| Suite or run | SKU | 1e262e7 | This change |
|---|---|---|---|
| `keyupdate_closed` | A | 342, fail | 51 |
| `keyupdate_closed` | B | 1,184, fail | 67 |
| `release_walk` | A | case not reached | 76, case reached (2, 2, 3 jobs at the losses) |
| `release_walk` | B | 233, fail | 91, case reached (4, 4, 3) |
| `span_pairs` | A, B | 87 on c26d2b8 (run 4) | 64 |
| every other suite of `make tb-top` | A, B | 20 to 95 on c26d2b8 (run 4) | 20 to 89 |
| `rate_mixed_64` | B | 99.8, 99.8, 99.8; fails work conservation | 99.8, 99.8, 99.8; 91 |
| `rate_fairness` | B | 98.8, 100.1, 99.3; fails work conservation | 98.8, 100.1, 99.3; 35 |
| `rate_aes256_1` | B | 100.0, 99.8, 98.6; 168.8 µs, 1,315 late | 98.3, 99.4, 99.0; 180.0 µs, 801 late |
| `rate_chacha_1` | B | 98.3, 98.0, 99.6; 145.3 µs, 124 late | 99.8, 98.6, 99.8; 124.6 µs, 40 late |
| `rate_mixed_1` | B | 99.8, 99.8, 99.8 | 99.8, 99.8, 99.8 |
| `rate_light` | A | 98.9, 98.8, 99.3 | 98.9, 98.3, 99.7 |

| Target | 1e262e7 | This change |
|---|---|---|
| `make tb-top` | 60 of 64, the four listed | 64 of 64, none listed |
| `make tb-rate` | 27 of 31 | 29 of 31, SKU B's `rate_aes256_1` and `rate_chacha_1` on the flush bound alone |
| `make tb-long` | not run | 160 of 160, longest idle stretch 91 (`dispatch_epoch` seed 4, SKU B) |
| `make lint` | clean | clean |

The figures of 1e262e7 are those of the testbench document's last run on
that commit, except where a row names run 4. `make tb-top`
and `make tb-rate` were run twice on this change, the second time after the
length class of the claims moved below the declaration that it reads
(Yosys's `read_slang` refused it above), with the same figures.

Out of context, on seed 1 at 512 flows, with the flow context of
1e262e7 placed by the same command on the same day:

```
ERROR: Max frequency for clock  'core_clk': 157.43 MHz (FAIL at 208.03 MHz)   (this change)
ERROR: Max frequency for clock  'core_clk': 140.65 MHz (FAIL at 208.03 MHz)   (1e262e7)
```

| Build | LUT4 (Yosys) | TRELLIS_COMB | FF | DP16KD | core_clk, seed 1 |
|---|---|---|---|---|---|
| `flow_ctrl`, 1e262e7 | 12,051 | 16,677 | 16,079 | 37 | 140.65 MHz |
| `flow_ctrl`, this change | 13,962 | 18,784 | 17,288 | 37 | 157.43 MHz |
| `ctrl_sched` alone, 1e262e7 | 4,746 | 5,602 | 3,605 | 3 | 205.72 MHz |
| `ctrl_sched` alone, this change | 6,658 | 7,700 | 4,794 | 3 | 196.77 MHz |

The worst path of this change is the record length of stage 5 (`cut4` to
`len5`, 6.35 ns), that of 1e262e7 the head's move into `hazard` (7.11 ns).
Alone, the scheduler is 8.95 MHz slower than on 1e262e7, with its worst
path inside `ctrl_pick` (`flags3` to `same4`, 5.08 ns), which the change
does not touch.
Neither passes through the scheduler, and the ooc run record's run 28 gave
159.57 MHz on seed 1 for an earlier flow context, so the two differ by
placement more than by the change. The scheduler itself grows by about
1,900 LUT4 and 1,200 flip-flops: the class of every flow and the request
vector per class, the lanes, the parked registers and the tracked flows of
six lanes, and the compares of each pick with thirty tracked flows. That
is 1,200 LUT4 more than the lanes of 3815add, and it takes the flow
context further over its budget of 14,500 LUTs.

## Not met or not checked in runs 6 to 11

SKU B's `rate_aes256_1` and `rate_chacha_1` still miss the flush bound,
which this change does not address. Its worst wait with AES-256-GCM grew
from 168.8 to 180.0 µs while the late bytes fell from 1,315 to 801, and
on link 0 it carries 98.3 % of the stream against 100.0 %. With
ChaCha20-Poly1305 the wait fell to 124.6 µs. Only seed 1 was placed out of
context, and the 560-flow build, the netlist run, `make tb-fourstate`,
`make tb-cover` and `make ci` were not run. The pipeline model was not run
again after the dispatch's patience, and the bound of 128 cycles remains an
estimate (specification, "Record policy and the flush bound").

## Run 12: a shallower parser queue exceeds the bound

Commit d2e12d1 took the link parser's first fetch stage out of its room
count and lowered the room flag from seven entries to six to keep the
queue's eight entries safe. Every suite of `make tb-top` passed, but
`make tb-rate` failed SKU A `rate_fairness` on seed 1:

```
[  1854.806 us] ERROR: link 0: due flow 252 waited 129 cycles while an engine of its class could take it
[  1854.806 us] ERROR: link 1: due flow 232 waited 129 cycles while an engine of its class could take it
work conservation: link 0 due, longest idle stretch 134 cycles
```

The same suite passed with the parser of ee343c3 and everything else of
d2e12d1 (the clock monitors' reset copy was put back in a second probe,
which still failed), so the parser's queue depth alone moved the due
flows' timing by enough to cross 128 cycles. The parser of 448d181 keeps
the old count cycle for cycle (eight suites' logs identical to those of
the old parser), and `make tb-rate` passes 31 of 31 again with a longest
due stretch of 99 cycles.

| Build | `rate_fairness` SKU A | Longest due stretch |
|---|---|---|
| d2e12d1 (room flag at six) | fails, 2 errors | 134 cycles |
| d2e12d1 with the parser of ee343c3 | passes | under 128 |
| 448d181 | passes | 99 cycles over all rate runs |

The failure is not a fault of the parser. It shows that the bound of 128
cycles has less margin than the estimate of 104 cycles suggests when the
spans arrive a cycle later, and it is listed in the README's known issues.
Only seed 1 was run, and the cause inside the scheduler was not traced.
