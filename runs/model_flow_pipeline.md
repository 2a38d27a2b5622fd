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
