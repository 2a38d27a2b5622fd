# Pipeline model runs

Rumur 2025.02.02 from Debian, C compiled with `gcc -O2 -mcx16`, five-minute
limit. The passing figure is from `make model` (four threads), the mutant
figures from single runs on two threads with one switch of
`model/flow_pipeline.m` flipped.

## Passing run

```
	1055990 states, 2657425 rules fired in 12s.
```

## Faults found while building it

The first complete run failed with `row read while a newer value was in
flight`. A result entered the modify stage before a link loss and was
applied there after it, so its epoch compare gave a different answer in
the two copies of the row. Nothing is lost in the design, because the
flow's release follows and clears the row, but the outcome depended on
when the compare was made. We fixed the point: a result's epoch is judged
once, when it enters the modify stage.

## Rules broken on purpose

| Change | Result | Error | States |
|---|---|---|---|
| `STALL_ON_WRITE` false (a read may enter while its flow is in the write stage) | caught | `row read while a newer value was in flight` | 93 |
| `JOB_EPOCH_FROM_ROW` false (jobs take the link's current epoch) | caught | `invariant "no stale job lands in the egress ring of the restarted link" failed` | 10,805 |
| `RQ` 1 (one result register) | caught | `result lost, results have no ready` | 211,537 |

The first row confirms the specification's stall: a span end read the row
in the cycle its span begin wrote it and lost the grant. The second and
third are DR-23 and DR-22, and show that the specification needs a job
epoch taken from the flow's row and a result queue of one entry per slot.
Each finished in under a second.

`make model-mutants` (three threads) reported the same three as caught:

```
STALL_ON_WRITE=false: caught, row read while a newer value was in flight
JOB_EPOCH_FROM_ROW=false: caught, invariant "no stale job lands in the egress ring of the restarted link" failed
RQ=1: caught, result lost, results have no ready
```

## Not run

Only two flows, two engines and the budgets at the top of the model were
run. A model with five engines, egress reservations or key switches in the
pipeline was not built.

## Lanes, refusals, claims and the dispatch's patience

The model above put the scheduler's dispatch last among the sources and
let the scheduler ask only while it had reserved a free engine. Since
commit 78bbf51 the RTL does neither, so the model now follows it as far as
two flows of one link and two engines of one class allow
(`model/README.rst` has the rules and what they leave out):

- the dispatch waits in a slot, and after `PATIENCE` cycles there it goes
  ahead of the link events and the install, behind releases and results;
- a release walk lets a result in after each step, and a result is taken
  at most every second cycle;
- the lane has one due and one full dispatch in flight, of different
  flows, the full one freed when the modify stage has decided, and the
  link takes no new dispatch until the last one has left the read stage;
- the modify stage cuts a due or a full record and claims a free engine,
  or refuses the dispatch; ready bits are a cycle old, and a claim lasts
  until the take, or a cycle past it unless the job and the one before it
  on the engine are both short;
- jobs wait in the key unit's queue until their engine is empty, and each
  engine has its own result queue.

The model has three new checks: no two jobs on their way to one engine,
no job sent to an engine that has just taken a long record, and no link
event or install going ahead of a dispatch that has waited `PATIENCE`
cycles. It takes the RTL's patience of 8 cycles, a record limit of 2
bytes and short jobs of 1 byte.

### Getting it to finish

With the old budgets (two spans, two window updates, three dispatches) and
liveness, the new model explored 19.8 million states in 49 s on four
threads, and its liveness pass then proved about 440,000 of them in 90 s,
so it could not finish in five minutes. With one window update it had 4.1
million states, but only the flow that got the update could ever cut a
record. Rows that start with room for a 1-byte record in their window
gave both flows records again at 11.8 million states (one thread, without
liveness), and with liveness the run took 290 s on two threads, too close
to the limit. Two spans also never let one
flow cut a 2-byte record while the other had a byte to send, so the claim
check could not fail: with the claim ending at every take, that model
passed at 4.1 million states.

The committed file therefore has three spans, one window update and three
dispatches and is checked for safety alone (`pipeline`), and
`pipeline_drain` checks liveness with two spans and two dispatches. The
first version had a patience of 2 cycles and counted the events that pass
a waiting dispatch (41.0 million states). With the RTL's 8 cycles that
grew to 66.0 million states in 241 s on three threads. The model keeps
the 8 cycles and checks the rule itself, that no event goes ahead of a
dispatch that has waited 8 cycles, rather than the count, which gives
54.9 million.

### Found while building it

The first run with three spans failed with `result lost, results have no
ready` on the model's single result queue of two entries. A link loss
came while a due dispatch of flow 0 was in the read stage. The first
release step, for flow 0, then waited at the read stage for two cycles
behind that dispatch, and after a cycle without a grant the walk comes
first again, so the waiting result was not taken. Engine 0 finished its
record, took the job that the dispatch had just claimed and finished that
too, and engine 1 finished its own record, so three results met a queue
of two. In the RTL each slot has its own queue of 16 entries against ten
jobs in the slot and one on its way, so the design is not at fault. The
model now has a queue of two entries per engine, offered lowest engine
first as in the RTL. With one entry per engine a like sequence loses a
result, engine 0 finishing twice during the walk (the `RQ` row below). The rule
that a queue needs one entry more than its slot holds jobs is in the
specification ("Flow-state pipeline"), and the sequence is the case
`model_release_stalls_results`, which `result_full` and `release_walk`
cover.

No check of the RTL's order, lanes, refusals or claims failed.

### Results

`make model` on four threads, on commit 30560d4 with the model files of
this tree (Rumur 2025.02.02, five-minute limit each):

```
one_flow        8604566 states, 44621775 rules fired in 183s.
two_flows      27501821 states, 132015043 rules fired in 118s.
pipeline       54947145 states, 132147000 rules fired in 164s.
pipeline_drain  6735694 states, 14809005 rules fired in 138s.
```

| Check | Before (dispatch last, reserved engines) | Now |
|---|---|---|
| `pipeline` | 7,137,322 states, 19,290,760 rules, 123 s, with liveness | 54,947,145 states, 132,147,000 rules, 164 s, safety alone |
| `pipeline_drain` | none | 6,735,694 states, 14,809,005 rules, 138 s, with liveness |
| `one_flow` | 8,604,566 states, 157 s | 8,604,566 states, 183 s |
| `two_flows` | 27,501,821 states, 107 s | 27,501,821 states, 118 s |

The earlier `pipeline` figures are from `make model` on commit 30560d4 as
it stands, run on the same machine before the change. The message model
did not change, and its times differ only with the load of the machine.

`make model-mutants` (four threads) caught all 13 rule switches, the six
of the message model as before and these seven of the pipeline model:

| Switch flipped | Error | States |
|---|---|---|
| `STALL_ON_WRITE` false | `row read while a newer value was in flight` | 973 |
| `JOB_EPOCH_FROM_ROW` false | `no stale job lands in the egress ring of the restarted link` | 340,999 |
| `RESUME_DRAINED` false | `result releases ring bytes no job read` | 894,114 |
| `INSTALL_WAITS` false | `result releases ring bytes no job read` | 754,032 |
| `LATE_DISPATCH_FIRST` false (dispatch last, as before 78bbf51) | `link event went ahead of a dispatch past its patience` | 134,078 |
| `CLAIM_PAST_LONG_TAKE` false (every claim ends at the take) | `job sent to an engine that has just taken a long record` | 3,396,001 |
| `RQ` 1 (one result per engine) | `result lost, results have no ready` | 1,164,081 |

With the dispatch last, a due dispatch of flow 0 waited behind the window
and the span of its own flow, which stalled at the read stage, and a span
of flow 1 then went ahead of it in its ninth cycle. With every claim ending
at the take, a full dispatch of flow 0 cut a 2-byte record, and a due
dispatch of flow 1 that reached the modify stage in the cycle after the
take saw the engine's old ready bit and chose it. `RESUME_DRAINED` and
`INSTALL_WAITS` are now in `make model-mutants` too. The whole target ran
in 293 s.

Three further runs, each with one invariant added that the model should
break, showed that the new paths are reached in the committed model: a
dispatch that finds a record but no free engine is refused (17,440,166
states), a job waits in the key unit for an engine that has just taken a
short job (11,789,107), and a dispatch that has waited 8 cycles sits
beside a waiting event with the read stage about to free (152,606).

### Not run or not checked

The liveness of the full budgets is not checked, only that of
`pipeline_drain`. The model has one engine class and no holding queue,
egress room, key switches, preps or due order, and its scheduler is free
within the lane rules, so it says nothing about work conservation or the
128-cycle bound of the specification. The RTL was not changed, and no new
suite was written for `model_release_stalls_results`, whose sequence
`result_full` and `release_walk` cover with load rather than exactly.

## Slot reset and the retried key preparation

Started from commit d2e12d1. The model had no reset of the slots, so the
key unit's retry of a prep that an `io_clk` reset cuts in a slot (93d8eef)
was checked by `reset_io_prep` alone. The pipeline model now also has the
install of a new flow with its prep, an `io_clk` reset that empties the
engines and takes the link down, the key unit's taken and cut marks and
its retry, the tag that the retry bumps, the tag check on prep results,
H captured from the engine of the last prep sent, and an arrival queue per
engine that is emptied as the slots leave reset (`model/README.rst`,
"Slot reset and key preparations"). Two runs are derived from the
committed file, whose own budgets leave the new flow and the reset out, so
`pipeline` and `pipeline_drain` explore the same states as before.

### Getting the stale result to meet the retry

The first size had one span and one dispatch on flow 1 and flow 0 being
installed (370,870 states, 1 s). The retry, the held prep and the arrival
queues failed when flipped, but `RETRY_NEXT_TAG` and `CHECK_PREP_TAG`
passed. Larger sizes did not change that:

| Flow 1 | States | Time (3 threads) | `CHECK_PREP_TAG` false |
|---|---|---|---|
| 1 span, 1 dispatch, edge 2 | 370,870 | 1 s | passes |
| 2 spans, 2 dispatches, one window update | 34,798,943 | 129 s | passes |
| 2 spans, 2 dispatches, edge 4 | 4,980,740 | 15 s | passes |
| 3 spans, 3 dispatches, edge 6 | 27,221,309 | 128 s | passes |

Runs with one invariant added that the model should break showed what is
reached. The key unit asks again while the first result still waits in
its queue (10,854 states), the first result clears `key_wait` after the
key unit has decided to ask again (201,562), and three results wait at the
reset with the prep's last in grant order (4,467,710). The first result in
the modify stage after the retried prep's commit is never reached
(4,980,740 states, all of them). The reset is also a link loss, and the
key unit's request comes after the release walk and the results. After a
result the walk takes the next grant, and a result of flow 1 that follows
a walk step of flow 1 waits at the read stage, which gives the grant back
to the results. So the first result always reaches the pipeline ahead of
the retried prep. In the RTL the three walks of 512 flows keep the key
unit's request out for longer still, and only the testbench's forced hold
of the result queues (cut 5 of `reset_io_prep`) makes the other order.

`slot_reset_hold` therefore adds that hold as an event of the testbench:
while the slots are in reset and a prep result waits in a queue, the
queues may be held until a slot takes the key unit's next prep job. With
it both tag switches fail. `slot_reset` keeps the RTL's stalls alone.

### Results

`make model` on three threads, on d2e12d1 with the model files of this
change (Rumur 2025.02.02, five-minute limit each, 12 min 38 s in all):

```
one_flow         8604566 states, 44621775 rules fired in 136s.
two_flows       27501821 states, 132015043 rules fired in 120s.
pipeline        54947145 states, 132147000 rules fired in 205s.
pipeline_drain   6735694 states, 14809005 rules fired in 133s.
slot_reset       4980740 states, 9496898 rules fired in 100s.
slot_reset_hold   414552 states, 747706 rules fired in 7s.
```

| Check | Before (30560d4, four threads) | Now (three threads) |
|---|---|---|
| `one_flow` | 8,604,566 states, 183 s | 8,604,566 states, 136 s |
| `two_flows` | 27,501,821 states, 118 s | 27,501,821 states, 120 s |
| `pipeline` | 54,947,145 states, 164 s, safety | 54,947,145 states, 205 s, safety |
| `pipeline_drain` | 6,735,694 states, 138 s, liveness | 6,735,694 states, 133 s, liveness |
| `slot_reset` | none | 4,980,740 states, 100 s, liveness |
| `slot_reset_hold` | none | 414,552 states, 7 s, liveness |

The state counts of the four old runs did not move, which shows that the
new fields stay fixed when the new flow and the reset are off. `pipeline`
took 205 s on three threads against 164 s on four, and is the run closest
to the limit.

### Rules broken on purpose

`make model-mutants` on one thread (11 min 53 s in all) caught all 18
switches, the 13 of before and these five. The state counts are those of
the single-threaded runs.

| Switch flipped | Run | Error | States |
|---|---|---|---|
| `RETRY_CUT_PREP` false (no retry, the RTL before 93d8eef) | `slot_reset` | `INSTALL waits for a prep that is lost` | 38,541 |
| `CUT_AFTER_TAKE` false (a prep counts as cut once its job is sent) | `slot_reset` | `H captured with two preps out` | 180,230 |
| `EMPTY_ARRIVALS` false (arrival queues kept over the reset) | `slot_reset` | `result carries the arrival of another job` | 310,903 |
| `RETRY_NEXT_TAG` false (the retry keeps the old tag) | `slot_reset_hold` | `prep result applied for a prep no longer in force` | 176,885 |
| `CHECK_PREP_TAG` false (a prep result clears `key_wait` with any tag) | `slot_reset_hold` | `prep result applied for a prep no longer in force` | 176,885 |

Without the retry, a slot took the prep of flow 0, the reset emptied the
slot, and the key unit stayed in its wait with nothing out. With the
invariant taken out, the liveness property catches the same fault on its
own (4,491,899 states, 128 s on two threads). With a prep counted as cut
when its job is sent, the reset came while the job waited in the key
unit, a slot took it after the reset and the key unit asked again as well.
The second prep went to engine 1, so the first result's H was read from
the wrong engine. With the arrival queues kept, engine 0 took a record job
of flow 1 that had waited in the key unit over the reset, and its result
took the entry of the prep that the reset had cut. With
either tag switch off, the held first result reached the modify stage
after the retried prep, met the same tag with `key_wait` set and cleared
it for a prep no longer in force.

Each counterexample is a test input: `tests/cases/model_prep_lost.txt`,
`model_prep_held.txt`, `model_arrival_reset.txt` and
`model_stale_prep.txt`. The first, third and fourth are what cuts 0 to 5
of `reset_io_prep` and the arrival check of every suite already do. The
held prep was not in the suite, whose cuts all came after a take, so the
suite has a seventh cut now: a reset in the cycle after stage 5 sends the
prep job of an install, after the key unit's last wait has ended. The
testbench fails if a slot took the job before the reset, if the key unit
asks again, or if more than one prep job is taken for it. On SKU A (SKU B
the same):

```
56739200: reset_io_prep cut 6: prep of flow 0 held in the key unit, 0 taken before the reset
56771200: slot 0 takes prep 8 of flow 0
57155200: prep result of flow 0 with tag 8 writes H
57168000: held prep of flow 0 taken once, the key unit goes to K_DONE
reset_io_prep: 8 io_clk resets placed at a job, 4 prep jobs lost in a slot, restarts 5 5 5
suite reset_io_prep, SKU A: PASS, 0 errors
```

A first version waited only for the next prep job to be sent, and on seed
1 that was the retry of the sixth cut, held with the result queues still
forced. It passed too, but the cut now waits for the key unit to be idle.

| Check | d2e12d1 | this change |
|---|---|---|
| `make tb-top`, TB_JOBS=2 | 66 of 66 | 66 of 66 |
| `reset_io_prep` on seeds 2 to 9, both SKUs | in `tb-long` | 16 of 16, the held cut reached on each |

### Further runs

Two single runs that are not `make model` targets, on three threads:

- `slot_reset` with two resets, safety alone: 21,965,054 states in 71 s,
  no error.
- `slot_reset_hold` with two resets: `result lost, results have no
  ready`. The hold kept the first result in its queue of two entries, a
  record result joined it and the second retry's result came third. That
  is the hold of the testbench against the model's queues of two, not a
  stall the RTL has. With queues of three it passed, 2,587,875 states in
  52 s with liveness.

### Not run or not modelled

The RTL was not changed, and no fault was found in it. The retried prep
meets the first result in the modify stage only in `slot_reset_hold`,
whose hold the RTL does not make, so the tag rules are checked only
against a stall that the testbench forces. Each make target has one
install and one reset, and the tags wrap at 4. The install of a halted
flow still ends with its answer and sends no prep, a ChaCha20-Poly1305
key and its ready step are left out, and after a loss the processor does
not install its keys again before RESUME. The key rows and the done step,
the slot boundary's quiet cycles and the few cycles between the slots'
reset and the link loss are not modelled, and the reset may last a single
clock (`model/README.rst`, "What the models leave out"). `make tb-self`,
the netlist runs and coverage were not run with the new cut.

The testbench's held cut was then run on an RTL in which the key unit
marks every prep in flight as cut, taken or not (`prep_cut` set on
`slots_rst` alone in `ctrl_key`). `reset_io_prep` fails on both SKUs
with `the key unit asked again for a prep held over the reset`, and
passes on both with the RTL of 377b2cb.

## Five-minute limit again (ace33c9)

With the epochs of link events the pipeline model has 40 % more states
(run record of restart epochs), and on a machine at a load average of about
20 `pipeline` and `pipeline_drain` took about 19 minutes each, so
`MODEL_LIMIT` had been raised to 2,400 s. The requirements ask for a model
that runs past five minutes to be cut down instead. Run with its own four
threads while the machine's other cores ran seven place-and-route jobs
(load average about 7 on 15 cores), every check finishes within 300 s
without a cut, so ace33c9 sets the limit back to 300 s and the models stay
as they are. `make model` on ace33c9 (13 min 37 s in all):

```
one_flow         8604566 states, 44621775 rules fired in 146s.
two_flows       27501821 states, 132015043 rules fired in 99s.
pipeline        77167573 states, 173737435 rules fired in 231s.
pipeline_drain   9341136 states, 19228622 rules fired in 194s.
slot_reset       5109028 states, 9413034 rules fired in 100s.
slot_reset_hold   412707 states, 721926 rules fired in 8s.
```

| Check | a36a1eb, 2,400 s limit, load about 10 | ace33c9, 300 s limit, load about 7 |
|---|---|---|
| `pipeline` | 328 s | 231 s |
| `pipeline_drain` | 283 s | 194 s |

The same two checks run side by side (eight threads in all, beside five
place-and-route jobs) took 257 s and 246 s. `make model-mutants` with the
300 s limit caught all 19 switches in 5 min 36 s. `pipeline` keeps about
70 s of margin, and a loaded machine can still push it past the limit,
where the check fails.
