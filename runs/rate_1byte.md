# 1-byte rate runs

`make tb-rate` with the 1-byte suites, every span a new content type, seed
1, Verilator 5.046. Each line gives, per link, the new stream in % of the
120.6 MB/s full-frame stream, LATE_BYTES and the lowest `eg_free`, and the
worst wait from a byte's arrival at our pins to the end of its seal. The
pass bar is no late byte, a worst wait under 100 µs and at least 98 % on
every link. Runs 1 and 2 are commit 590db67, runs 3 to 8 590db67 with the
changes of `rtl/ctrl` that this record describes, and runs 5 to 8 have
them as they stand. Runs 9 to 14 are commit 4762326 with the changes of
`rtl/link` that they describe.

## Run 1: before

590db67 as committed.

```
rate: worst byte wait 220.8 us to sealing, 351.6 us to its return     (A, rate_aes256_1)
rate: worst byte wait 418.0 us to sealing, 480.2 us to its return     (B, rate_chacha_1)
```

| Suite | SKU | New stream % | LATE_BYTES | Worst wait | Lowest `eg_free` |
|---|---|---|---|---|---|
| `rate_aes128_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 232.3 µs | 9, 7, 10 |
| `rate_aes128_1` | B | 99.8, 99.8, 99.8 | 0, 0, 0 | 217.8 µs | 17, 17, 16 |
| `rate_aes256_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 220.8 µs | 11, 10, 9 |
| `rate_aes256_1` | B | 99.0, 100.1, 99.8 | 833, 1,188, 554 | 330.8 µs | 2,138, 1,143, 2,499 |
| `rate_chacha_1` | B | 99.3, 98.1, 99.5 | 3,558, 3,697, 1,565 | 418.0 µs | 477, 753, 2,818 |

SKU A has no late byte by LATE_BYTES but waits of 220 µs at the pins, so
most of the wait lies before the flow context stamps a byte (at its
SPAN_END).

## Run 2: the counted backlog against the stream

590db67 with a probe in `flow_ctrl` (simulation only, removed after) that
counts, beside the backlog, the stream that each flow's staged bytes will
become: 26 bytes per record, one record per segment between boundaries.
SKU B, `rate_aes256_1`, every 50 µs, per link (counted backlog plus
`eg_unsent`, then stream plus `eg_unsent`):

```
PROBE t=320333 cyc: counted+unsent 6119 4988 6300 | stream+unsent 8032 6758 6255 | max records/flow 2
PROBE t=328146 cyc: counted+unsent 6152 7357 7132 | stream+unsent 9684 9867 9256 | max records/flow 4
PROBE t=367211 cyc: counted+unsent 12603 12490 12258 | stream+unsent 22421 22253 20616
```

The suspected cause holds in part. Once flows hold several records, the
counted backlog trails the stream by up to 45 % (12.6 KB counted for
22.4 KB of stream), and `withhold` comes late. But the counted backlog
itself rises to 13.4 KB, well over `E_MAX`, so the window keeps letting
bytes in after `withhold` is asserted.

## Run 3: records counted

The backlog share became the sealable bytes plus 26 for each record that
the boundaries and `record_max` will cut (specification, "Record policy
and the flush bound"). Same suites as run 1:

| Suite | SKU | New stream % | LATE_BYTES | Worst wait | Lowest `eg_free` |
|---|---|---|---|---|---|
| `rate_aes128_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 254.0 µs | 17, 16, 15 |
| `rate_aes128_1` | B | 99.8, 99.8, 99.8 | 0, 0, 0 | 247.2 µs | 17, 11, 10 |
| `rate_aes256_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 232.4 µs | 16, 17, 17 |
| `rate_aes256_1` | B | 100.6, 100.3, 99.3 | 361, 701, 780 | 314.9 µs | 3,331, 3,113, 3,680 |
| `rate_chacha_1` | B | 99.3, 99.6, 98.3 | 1,645, 1,664, 1,259 | 328.9 µs | 4,533, 5,016, 4,624 |

The late bytes fall by half on SKU B, the worst waits hardly move.

## Run 4: where the bytes wait

Run 3's RTL with a second probe that also reads each link unit's committed
and parsed offsets and its advertised edge. SKU A, `rate_aes256_1`, per
link (backlog plus `eg_unsent`, bytes received and not parsed, window
still open to the processor):

```
PROBE t=296856 back+unsent 6271 6270 7593 inbuf 6752 6747 6754 open 1436 1443 1436 wh 0 0 0
PROBE t=332010 back+unsent 16954 16818 16306 inbuf 529 567 702 open 0 0 0 wh 29572 29527 29105
PROBE t=343728 back+unsent 10291 10290 10291 inbuf 0 0 0 max back 18466 18249 17926 max inbuf 7391 7402 7391
```

This is the cause. Up to 7.4 KB of received stream waits unparsed in each
link's buffer, about 1,050 spans of 7 bytes, and the parser takes about 40
cycles a span, so those bytes wait some 270 µs before they reach the flow
context. When they are parsed the backlog rises to 18.5 KB. The link
advertises its edge 8,190 bytes past its parse offset, and `withhold` only
stops that edge from moving, so the processor always has up to 8,190
bytes of window. With 1-byte spans that is 1,170 spans and 31.6 KB of
stream, more than the flush bound can drain, and the processor's ring
room (nine records a flow, about 1,530 on a link) rather than our window
decides how much it sends. No count in `flow_ctrl` can change that. The
window has to shrink with the stream budget, and the window is the link
unit's.

## Run 5: after

Run 3's RTL with the other changes: the deferral of DR-15, RESUME of a
running flow, and in the scheduler the parked picks, a due chunk's own
egress need and the end of a turn while the other engine class has a free
engine. `make tb-rate BUILD=build TB_JOBS=2` with the 1-byte suites and
the four others of `TB_RATES`.

The 1-byte suites still fail on both SKUs. SKU A waits about as long as in
run 1, and SKU B has about half of run 1's late bytes. The other suites
pass and match their figures on 5fe83b4 (run 24 of the flow context's run
record) within a few tenths of a percent, except `rate_light`, whose worst
wait rose from 78.5 to 87.0 µs on SKU A and from 76.6 to 79.3 µs on SKU B.

```
rate: worst byte wait 251.0 us to sealing, 376.3 us to its return     (A, rate_aes256_1)
rate: worst byte wait 390.1 us to sealing, 450.2 us to its return     (B, rate_chacha_1)
```

| Suite | SKU | New stream % | LATE_BYTES | Worst wait | Lowest `eg_free` |
|---|---|---|---|---|---|
| `rate_aes128_1` | A | 99.8, 99.8, 101.2 | 0, 0, 0 | 225.2 µs | 15, 15, 11 |
| `rate_aes128_1` | B | 99.8, 99.8, 99.8 | 0, 0, 0 | 265.3 µs | 12, 12, 12 |
| `rate_aes256_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 251.0 µs | 11, 12, 11 |
| `rate_aes256_1` | B | 98.9, 99.0, 99.7 | 445, 523, 499 | 352.0 µs | 3,551, 2,955, 1,976 |
| `rate_chacha_1` | B | 99.9, 98.8, 97.6 | 1,342, 1,645, 1,106 | 390.1 µs | 4,560, 4,710, 3,514 |
| `rate_aes256_64` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 38.2 µs | 3, 3, 13 |
| `rate_aes256_64` | B | 99.8, 99.8, 99.8 | 0, 0, 0 | 40.0 µs | 4, 0, 5 |
| `rate_chacha_64` | B | 101.2, 99.5, 99.7 | 0, 0, 0 | 46.6 µs | 16, 3, 2 |
| `rate_mixed_full` | A | 99.7, 98.1, 98.2 | 0, 0, 0 | 23.0 µs | 6,742, 6,163, 5,997 |
| `rate_mixed_full` | B | 98.8, 99.8, 100.4 | 0, 0, 0 | 22.9 µs | 6,439, 6,092, 6,071 |
| `rate_light` | A | 99.1, 99.4, 100.5 | 0, 0, 0 | 87.0 µs | 20, 128, 2 |
| `rate_light` | B | 99.7, 100.2, 98.9 | 0, 0, 0 | 79.3 µs | 428, 24, 438 |

`make tb-top BUILD=build TB_JOBS=2` on the same RTL: 56 of 56 suites pass.

## Run 6: directed suites of the test plan

The directed suites `dr15`, `resume_running`, `release_walk` and
`result_full` are in a newer version of the top-level testbench than this
tree's. We ran them from a copy of its files in the build folder with run
5's RTL, and with the RTL of 590db67 for comparison. This tree's `tb/` is
unchanged. The copy also adds a work-conservation
check to every suite: an engine class that can take a job must take one
within 128 cycles while a record of its class is eligible.

| Suite | SKU | 590db67 | Run 5's RTL |
|---|---|---|---|
| `dr15` | A | fail: the 1-byte span waited 443.7 µs | pass: 1.1 µs |
| `dr15` | B | fail: 443.8 µs | pass: 22.8 µs |
| `resume_running` | A, B | not run | pass, one halt on link 0 |
| `release_walk` | A | pass | pass |
| `release_walk` | B | fail: ChaCha20-Poly1305 idle 160 cycles | pass: 112 cycles |
| `result_full` | A, B | fail: no result met a full queue | the same |
| `keyupdate_closed` | A | fail: AES-GCM idle 134 cycles | fail: 203 cycles |
| `keyupdate_closed` | B | fail: 30 errors, ChaCha20-Poly1305 idle 1,177 cycles | fail: 10 errors, 1,239 cycles |

```
dr15: the byte of flow 12 waited 1.1 us to sealing, 137.1 us after the windows opened
dr15: LATE_BYTES 65536 on link 0, 65536 bytes seen late, 57344 released beyond E_MAX
release_walk: record jobs in engines at each loss 2 3 3, 53 results during the walks, 45 of them for other links
result_full: deepest result queue per engine 1 1 1 1 1 of 8, 0 results met a full queue
```

In `dr15` every staged byte of the four released flows counts late, 65,536
against 57,344 beyond `E_MAX`, because the counters count from arrival
and those bytes had waited behind their closed windows. The other 28
suites of the copy pass on both SKUs, so 60 of 64 pass.

A first version of the deferral let a deferred flow's full records go
only while the link's egress ring held less than `E_MAX`. It passed `dr15`
with 1.1 µs, but the work-conservation check failed it on both SKUs
(`AES-GCM engines took no job for 129 cycles while able to and flow 9 had
a full record`, longest stretch 5,783 cycles), so the gate was dropped.

`release_walk` on SKU B failed on work conservation before and after the
parked picks of the scheduler (ChaCha20-Poly1305 idle 201, then 152
cycles). A probe showed why: a ChaCha20-Poly1305 flow waited behind an
AES-GCM flow's byte turn of 4,096 bytes in 40-byte records on the same
link. Ending a turn after one record while the other class has a free
engine brought it to 112 cycles. `keyupdate_closed`, and in the rate
suites of the copy `rate_mixed_64` (SKU B) and `rate_light` (SKU B), fail
the same check on 590db67 as well. We probed only `rate_mixed_64`: there
the scheduler issued due heads and full picks of the class whose engines
were busy, which the pipeline refused, while the other class idled,
because the scheduler knows only that some engine is free.

## Run 7: a fixed window of 2,048 bytes (trial)

A copy of the tree in the build folder with `WINDOW_BYTES` in
`link_framing` set to 2,048 instead of 8,190, and run 5's RTL otherwise.
Not a design change, only a check of run 4's finding.

| Suite | SKU | New stream % | LATE_BYTES | Worst wait | Lowest `eg_free` |
|---|---|---|---|---|---|
| `rate_aes128_1` | A | 99.8, 99.8, 101.2 | 0, 0, 0 | 91.7 µs | 4,568, 4,570, 4,549 |
| `rate_aes128_1` | B | 99.8, 99.8, 99.8 | 0, 0, 0 | 95.7 µs | 6,055, 4,556, 4,526 |
| `rate_aes256_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 79.8 µs | 4,544, 4,676, 4,552 |
| `rate_aes256_1` | B | 98.9, 99.0, 99.7 | 0, 0, 0 | 86.1 µs | 6,562, 7,073, 6,446 |
| `rate_chacha_1` | B | 99.9, 98.5, 98.1 | 111, 127, 120 | 182.2 µs | 7,464, 7,452, 7,467 |
| `rate_aes256_64` | A | 97.1, 98.4, 97.6 | 0, 0, 0 | 16.5 µs | 11,175, 11,070, 11,121 |
| `rate_aes256_64` | B | 97.8, 97.0, 97.7 | 0, 0, 0 | 25.6 µs | 10,613, 9,834, 9,707 |
| `rate_mixed_full` | A | 83.7, 81.6, 84.0 | 0, 0, 0 | 19.3 µs | 11,967, 11,904, 12,008 |
| `rate_mixed_full` | B | 84.9, 84.6, 84.0 | 0, 0, 0 | 19.6 µs | 11,865, 12,102, 11,935 |
| `rate_light` | A | 67.1, 69.3, 71.4 | 0, 0, 0 | 31.2 µs | 8,669, 8,590, 7,816 |
| `rate_light` | B | 67.4, 69.2, 69.5 | 0, 0, 0 | 33.5 µs | 8,007, 8,422, 8,456 |

With the smaller window the AES 1-byte suites meet the bound on both SKUs
at full rate, which confirms run 4. `rate_chacha_1` still waits 182.2 µs,
so SKU B's ChaCha20-Poly1305 case has a further cause that we did not
find. A fixed window is no fix, though: full-size records fall to 82 to
85 % and `rate_light` to 67 to 71 %, because 2,048 bytes no longer cover
the acknowledgement loop.

## Run 8: a window from the stream budget (trial)

A copy of the tree in the build folder in which the flow context gives
each link an allowance, the link's slack under `E_MAX` divided by 4 while
spans shorter than 16 bytes have been seen recently, by 2 below 128 bytes
and by 1 otherwise, and `link_framing` advertises the parse offset plus
the smaller of that and 8,190 (never moving the edge back). The RTL is
run 5's otherwise.

| Suite | SKU | New stream % | LATE_BYTES | Worst wait | Lowest `eg_free` |
|---|---|---|---|---|---|
| `rate_aes128_1` | A | 99.8, 99.8, 101.2 | 0, 0, 0 | 43.2 µs | 9,616, 9,589, 9,616 |
| `rate_aes128_1` | B | 99.8, 99.8, 99.8 | 0, 0, 0 | 44.2 µs | 9,589, 9,575, 9,605 |
| `rate_aes256_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 44.9 µs | 9,589, 9,589, 9,590 |
| `rate_aes256_1` | B | 99.4, 99.1, 99.7 | 0, 0, 0 | 72.0 µs | 9,620, 9,671, 9,589 |
| `rate_chacha_1` | B | 99.6, 99.2, 97.8 | 0, 0, 0 | 122.5 µs | 9,510, 9,510, 9,520 |
| `rate_aes256_64` | A | 96.9, 96.3, 96.7 | 0, 0, 0 | 15.9 µs | 11,557, 11,293, 11,560 |
| `rate_aes256_64` | B | 97.4, 96.4, 97.2 | 0, 0, 0 | 27.3 µs | 11,012, 11,478, 11,213 |
| `rate_mixed_full` | A | 80.7, 83.3, 82.0 | 0, 0, 0 | 19.3 µs | 11,886, 11,815, 12,079 |
| `rate_mixed_full` | B | 82.5, 81.4, 81.2 | 0, 0, 0 | 18.4 µs | 12,051, 11,993, 12,072 |
| `rate_light` | A | 70.5, 70.8, 71.2 | 0, 0, 0 | 30.4 µs | 7,812, 8,366, 7,846 |
| `rate_light` | B | 67.0, 68.8, 68.3 | 0, 0, 0 | 33.1 µs | 8,442, 8,405, 8,574 |

The 1-byte AES suites now wait 43 to 72 µs, and `rate_chacha_1` has no
late byte by the engine's count but still waits 122.5 µs at the pins, so
about 20 µs of it is spent before the flow context sees the byte. Large
records lose rate as in run 7. The slack under `E_MAX` is also all that
the processor may have in flight, and 8 KiB of backlog, window and unsent
bytes together does not cover the pacing loop of "Record policy and the
flush bound" in the specification, which assumed the 8,190-byte window on
top of `E_MAX`. A window for the stream budget therefore needs its own
sizing (a floor for the acknowledgement loop, or a larger `E_MAX` for
large spans), which is not built.

## What failed and what was not run

* The 1-byte suites (`rate_aes128_1`, `rate_aes256_1` on both SKUs,
  `rate_chacha_1` on SKU B) still fail: no worst wait comes under 100 µs
  (run 5). The cause is in the link window (run 4), which is outside the
  flow context, and no change of the window was built.
* `rate_chacha_1` on SKU B misses the bound even with the smaller window
  (run 7), by a cause not found.
* In the testbench copy, `keyupdate_closed` (both SKUs), `rate_mixed_64`
  and `rate_light` (SKU B) fail the work-conservation check, as they do on
  590db67, and `result_full` does not reach a full result queue on either
  RTL, so no result met a full queue in any of our runs.
* `rate_light` on SKU A rose from 78.5 to 87.0 µs worst wait (run 5),
  still inside the bound.
* Not run: `make tb-long`, `tb-gate`, `tb-fourstate`, `tb-cover`, the CI
  command, seeds other than 1 for any suite, and the whole device.

## Run 9: where a span's cycles go

4762326 with a probe in `link_parser` (simulation only, removed after)
that counts, every 20 µs, the cycles the parser spends in each state per
span and the bytes received and not yet parsed. SKU A `rate_aes256_1`
link 0 and SKU B `rate_chacha_1` link 1, in intervals in which the parser
always had bytes:

```
A t=296874 cyc/span 23.50 type 1.01 fields 5.04 decode 1.01 event 1.26 grant 14.17 data 1.01 | end_wr_wait 3.09 unparsed 7127
A t=434374 cyc/span 32.22 type 1.00 fields 5.00 decode 1.00 event 1.00 grant 23.21 data 1.00 | end_wr_wait 3.00 unparsed 5445
B t=249999 cyc/span 29.21 type 1.00 fields 5.00 decode 1.00 event 1.58 grant 19.62 data 1.00 | end_wr_wait 3.04 unparsed 7545
```

A busy parser takes 23 to 33 cycles per 7-byte span. Nine are its own
(type byte, five field bytes, decode, event, data byte), and they are what
the link unit section means by a byte a cycle. The other 14 to 24 are the
wait for the grant, which passes the flow context's event register, offer,
arbitration, holding queue and stages 0 to 6 and grows with the load of
that pipeline. The SPAN_END write overlaps the next header. So the grant,
not the parser, sets the rate: 4.7 to 6.8 M spans/s, above the 4.47 M
1-byte records/s one link sends and far below the 17.9 M spans/s a full
ingress link carries. Run 4's 40 cycles a span include the intervals in
which the parser had nothing to read. Once, on SKU A, span writes waited
237 cycles a span for 12 spans on the SRAM port, which we did not follow
up.

Since the parser outruns the egress link, the queue of run 4 is not a
parser limit. The processor fills whatever window it has, at the ingress
line rate, and with 1-byte spans 8,190 bytes of window are 31.6 KB of
stream. A parser at the ingress line rate would only move that queue into
the flow context. It would need several SPAN_BEGIN events in flight, which
the event rule between the link and the flow context does not allow, so we
sized the window instead.

## Run 10: window by stream charge (trial)

The link advertises its parse offset plus an allowance. The framing
charges each 256-byte block of the parse offset its bytes plus 20 for each
SPAN that began in it, and the allowance is the newest blocks whose charge
stays below 4,096: 1,024 bytes of 1-byte spans and about 3,840 bytes of
large ones. The edge moves only forward and stops while `withhold` is
high, as before.

| Suite | SKU | New stream % | LATE_BYTES | Worst wait |
|---|---|---|---|---|
| `rate_aes128_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 76.0 µs |
| `rate_aes256_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 77.0 µs |
| `rate_aes128_1` | B | 99.8, 99.8, 99.8 | 0, 0, 0 | 88.5 µs |
| `rate_aes256_1` | B | 99.2, 100.2, 99.7 | 0, 6, 0 | 113.8 µs |
| `rate_chacha_1` | B | 99.8, 99.4, 99.2 | 47, 91, 16 | 155.2 µs |
| `rate_light` | A | 94.9, 95.5, 95.3 | 0, 0, 0 | 40.9 µs |
| `rate_light` | B | 94.2, 95.2, 93.8 | 0, 0, 0 | 35.8 µs |
| `rate_aes256_full` | A | 97.8, 97.5, 98.3 | 0, 0, 0 | 19.4 µs |
| `rate_aes256_full` | B | 97.7, 98.4, 97.3 | 0, 0, 0 | 20.1 µs |

A testbench copy that prints every byte sealed more than 90 µs after
arrival showed where SKU B lost. In `rate_chacha_1` 315 of the first 400
such bytes came in one frame at 1,511.7 µs, 13 µs after the traffic
started, and in `rate_aes256_1` 226 of 314 came in one frame at
1,787.4 µs. Both frames followed
a run of messages that are not spans (RESUME and LIMIT of 170 flows at the
start, WINDOW updates of many flows at once later). Their blocks looked
cheap, the window opened to about 3,840 bytes, and the next frame brought
over 200 1-byte spans.

## Run 11: every message charged, budget halved after a withhold (trial)

Every event but SPAN_END now adds 20, because a WINDOW or RESUME can
release a record as much as a SPAN cuts one. Blocks are 512 bytes, the
budget 8,192, halved for 2^15 cycles after `withhold`, and the history
starts as 1-byte blocks after a restart.

| Suite | SKU | New stream % | LATE_BYTES | Worst wait |
|---|---|---|---|---|
| `rate_aes128_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 56.3 µs |
| `rate_aes256_1` | A | 99.8, 99.8, 99.8 | 0, 0, 0 | 57.4 µs |
| `rate_aes128_1` | B | 99.8, 99.8, 99.8 | 0, 0, 0 | 110.3 µs |
| `rate_aes256_1` | B | 99.2, 100.2, 99.7 | 3, 9, 17 | 149.3 µs |
| `rate_chacha_1` | B | 99.5, 98.7, 99.7 | 20, 17, 71 | 170.2 µs |
| `rate_light` | A | 96.3, 97.9, 98.7 | 0, 0, 0 | 57.0 µs |
| `rate_light` | B | 97.9, 99.2, 99.6 | 0, 0, 0 | 69.3 µs |

`rate_aes256_full` and `rate_aes256_64` passed on both SKUs. A probe of
the framing on SKU B `rate_aes256_1` showed that `withhold` did not rise
in the first 75,000 cycles of traffic. The parser, at 23 to 33 cycles a
span with grant waits of 14 to 24, was only just faster than the egress,
and 1.3 to 1.9 KB of 1-byte spans waited in the stream buffer, unseen by
the flow context's backlog. The budget was never halved, because the
queue was ours.

## Run 12: tight charge on a withhold or a lagging parser (trial)

Each message is charged 40 instead of 20 for 2^15 cycles after `withhold`
or after the unparsed bytes exceed half the allowance. That gives 1-byte
spans 1,024 bytes and leaves large spans almost unchanged. The whole list
of `make tb-rate` ran: 24 of 31 passed. All 1-byte suites of SKU A passed
(42.0 to 44.2 µs), `rate_aes128_1` and `rate_mixed_1` of SKU B passed
(53.5 and 43.3 µs), `rate_aes256_1` of SKU B waited 111.6 µs with 2 late
bytes and `rate_chacha_1` 155.2 µs with 154. `rate_fairness` lost rate,
97.9 % on one link of SKU A and 97.5 % on SKU B. A probe of the framing
showed its mix of large and 1- to 16-byte spans held to 3.6 to 7.2 KB of
window by the 8,192-byte budget, against 8,190 bytes before. The others
that failed did so on the work-conservation check (`rate_light`,
`rate_mixed_64` and `rate_random` of SKU B).

## Run 13: after

The RTL of this change. The budget is 12,288, each message is charged 40
and 60 in the tight state, and the allowance is at most 15 blocks (7,680
bytes), inside the 8 KiB buffer. The charges of the last 16 blocks sit in
distributed RAM, and blocks not filled since a restart read as blocks of
16-byte spans. 1-byte spans get 1,536 bytes and 1,024 in the tight state,
and a mix with a quarter of its bytes in 1- to 16-byte spans and the rest
in large ones, as in `rate_fairness`, gets 7,168 and 5,632. `make tb-rate
BUILD=build` on both SKUs, before on 4762326 as committed:

```
rate: worst byte wait 42.8 us to sealing, 107.7 us to its return    (A, rate_aes256_1)
rate: worst byte wait 137.2 us to sealing, 180.9 us to its return   (B, rate_aes256_1)
rate: worst byte wait 155.2 us to sealing, 188.8 us to its return   (B, rate_chacha_1)
```

| Suite | SKU | Before: new stream % | Before: worst wait | Before | After: new stream % | After: LATE_BYTES | After: worst wait | After |
|---|---|---|---|---|---|---|---|---|
| `rate_aes128_1` | A | 99.8, 99.8, 99.8 | 239.6 µs | fail (wait) | 99.8, 99.8, 99.8 | 0, 0, 0 | 44.2 µs | pass |
| `rate_aes128_1` | B | 99.8, 99.8, 99.8 | 310.2 µs | fail (wait, late bytes) | 99.8, 99.8, 99.8 | 0, 0, 0 | 53.5 µs | pass |
| `rate_aes256_1` | A | 99.8, 99.8, 99.8 | 231.9 µs | fail (wait) | 99.8, 99.8, 99.8 | 0, 0, 0 | 42.8 µs | pass |
| `rate_aes256_1` | B | 99.1, 100.0, 99.7 | 444.8 µs | fail (wait, late bytes) | 99.2, 100.2, 99.7 | 18, 0, 3 | 137.2 µs | fail (wait, late bytes) |
| `rate_chacha_1` | B | 99.3, 99.6, 99.2 | 390.9 µs | fail (wait, late bytes) | 99.8, 99.4, 99.2 | 47, 91, 16 | 155.2 µs | fail (wait, late bytes) |
| `rate_mixed_1` | A | 99.8, 99.8, 99.8 | 248.2 µs | fail (wait) | 99.8, 99.8, 99.8 | 0, 0, 0 | 42.0 µs | pass |
| `rate_mixed_1` | B | 99.8, 99.8, 99.8 | 251.7 µs | fail (wait, work conservation) | 99.8, 99.8, 99.8 | 0, 0, 0 | 71.9 µs | pass |
| `rate_aes128_64` | A | 99.8, 99.8, 99.8 | 38.3 µs | pass | 99.8, 100.9, 99.7 | 0, 0, 0 | 38.2 µs | pass |
| `rate_aes128_64` | B | 99.8, 99.8, 99.8 | 39.2 µs | pass | 99.8, 99.7, 99.5 | 0, 0, 0 | 38.2 µs | pass |
| `rate_aes256_64` | A | 99.8, 99.8, 99.8 | 38.2 µs | pass | 99.8, 99.7, 99.7 | 0, 0, 0 | 38.3 µs | pass |
| `rate_aes256_64` | B | 99.8, 99.8, 99.8 | 39.5 µs | pass | 99.8, 100.7, 99.8 | 0, 0, 0 | 38.1 µs | pass |
| `rate_chacha_64` | B | 99.8, 99.4, 99.8 | 42.5 µs | pass | 99.7, 99.6, 99.8 | 0, 0, 0 | 44.2 µs | pass |
| `rate_mixed_64` | A | 99.8, 99.8, 99.8 | 38.5 µs | pass | 99.8, 100.9, 99.8 | 0, 0, 0 | 38.3 µs | pass |
| `rate_mixed_64` | B | 99.8, 99.8, 99.8 | 39.1 µs | fail (work conservation) | 99.8, 99.8, 99.8 | 0, 0, 0 | 38.5 µs | fail (work conservation) |
| `rate_aes128_full` | A | 99.7, 98.1, 98.2 | 23.0 µs | pass | 99.8, 98.5, 99.2 | 0, 0, 0 | 22.2 µs | pass |
| `rate_aes128_full` | B | 100.2, 99.6, 99.3 | 24.0 µs | pass | 99.8, 98.6, 99.0 | 0, 0, 0 | 21.8 µs | fail (work conservation) |
| `rate_aes256_full` | A | 99.7, 98.1, 98.2 | 23.2 µs | pass | 99.8, 98.8, 99.5 | 0, 0, 0 | 22.2 µs | pass |
| `rate_aes256_full` | B | 99.9, 99.3, 98.2 | 23.0 µs | pass | 99.8, 99.8, 100.0 | 0, 0, 0 | 23.4 µs | fail (work conservation) |
| `rate_chacha_full` | B | 99.1, 99.1, 98.9 | 33.1 µs | pass | 98.8, 99.1, 98.7 | 0, 0, 0 | 28.6 µs | pass |
| `rate_mixed_full` | A | 99.7, 98.1, 98.2 | 23.1 µs | pass | 99.8, 98.5, 99.2 | 0, 0, 0 | 19.4 µs | pass |
| `rate_mixed_full` | B | 99.6, 98.7, 99.6 | 20.9 µs | pass | 99.9, 98.5, 98.9 | 0, 0, 0 | 25.1 µs | pass |
| `rate_random` | A | 99.8, 98.6, 99.2 | 47.0 µs | pass | 99.7, 98.6, 99.1 | 0, 0, 0 | 48.0 µs | pass |
| `rate_random` | B | 99.7, 100.6, 99.6 | 45.3 µs | pass | 100.4, 98.9, 98.8 | 0, 0, 0 | 44.8 µs | pass |
| `rate_rxc_stop` | A | 88.2, 98.1, 98.2 | 23.1 µs | pass | 89.8, 98.5, 99.2 | 0, 0, 0 | 21.0 µs | pass |
| `rate_rxc_stop` | B | 88.8, 98.7, 99.6 | 21.7 µs | pass | 87.5, 98.5, 98.9 | 0, 0, 0 | 19.6 µs | pass |
| `rate_light` | A | 98.6, 99.4, 99.5 | 69.1 µs | pass | 98.5, 99.9, 99.8 | 0, 0, 0 | 72.0 µs | pass |
| `rate_light` | B | 99.6, 100.2, 98.7 | 79.5 µs | pass | 98.4, 99.6, 98.6 | 0, 0, 0 | 72.9 µs | pass |
| `rate_fairness` | A | 99.4, 99.1, 99.6 | 80.6 µs | pass | 98.6, 98.2, 99.7 | 0, 0, 0 | 71.1 µs | pass |
| `rate_fairness` | B | 98.6, 100.0, 99.6 | 92.0 µs | fail (work conservation) | 98.8, 100.1, 99.5 | 0, 0, 0 | 67.5 µs | pass |
| `rate_keyupdate` | A | 99.7, 98.1, 98.2 | 43.2 µs | pass | 99.8, 98.5, 99.2 | 0, 0, 0 | 42.7 µs | pass |
| `rate_keyupdate` | B | 99.6, 98.7, 99.6 | 44.9 µs | pass | 99.9, 99.3, 98.9 | 0, 0, 0 | 38.8 µs | pass |

Before, 22 of 31 passed, after 26. A first version of this RTL charged
blocks not seen since a restart as 1-byte blocks. It gave the same figures
except in `rate_rxc_stop` of SKU B (87.2 % on link 0, 26.1 µs), the only
suite with a restart in the measured time, but `make tb-top` failed
`resume_running` on both SKUs:

```
ERROR: flow 0 does not read halted 200 us after a RESUME with a record in an engine
```

The suite sends RESUME when a record of flow 0 enters an engine. A link
that starts at 1,024 bytes of window held that RESUME back until the
record had left, so the flow context rightly started the flow afresh
instead of halting it. Starting from 16-byte blocks (3,072 bytes) passes
it.

Link 0 of `rate_rxc_stop` loses its receive clock for 50 µs, and the
suite allows for it. The large-span suites keep their rate, the lowest
link at 98.5 % against 98.1 % before. `rate_fairness` has one link at
98.2 % on SKU A, the smallest margin of the list.

The work-conservation failures are the scheduler's, with one stretch of
129 cycles each in `rate_aes128_full` and `rate_aes256_full` of SKU B:

```
[  2467.069 us] ERROR: link 2: due flow 323 waited 129 cycles while an engine of its class could take it   (rate_aes128_full)
[  2114.934 us] ERROR: link 1: due flow 166 waited 129 cycles while an engine of its class could take it   (rate_aes256_full)
```

Those two suites passed on the RTL of run 12, whose window differs only
for short spans, and the check fails or passes on small changes of
timing. `rate_mixed_64` of SKU B fails it before and after.

On SKU B the engines are busy for the whole of `rate_aes256_1` and
`rate_chacha_1` (engine busy 100.0 % on the three AES-GCM and on the two
ChaCha20-Poly1305 engines, against 88.9 to 89.0 % in `rate_aes128_1`,
which passes, and 82.0 to 82.3 % on SKU A). The link then has 1,024 bytes
of window, and the rest of the wait is the flow context's backlog, which
is all unsealed.

`make tb-top BUILD=build TB_JOBS=2` on this RTL passes 60 of 64 suites.
`keyupdate_closed` on both SKUs and `release_walk` on SKU B fail as the
known failures list them. `dispatch_epoch` on SKU B fails the
work-conservation check on seed 1:

```
[  1572.061 us] ERROR: ChaCha20-Poly1305 engines took no job for 129 cycles while able to and flow 24 had a full record
```

4762326 passes that suite on seed 1 but fails the same check on seeds 2,
4, 6 and 7, where this RTL passes seeds 2 to 7, so we count it with the
scheduler's failures. `release_walk` on SKU A, listed because a loss found
no record of its link in an engine, now reaches its case (record jobs in
engines at each loss 3 3 1) and passes. With the first version of this
RTL, `reset_rx0` on SKU B failed the same check once instead, and passes
on seeds 1 to 3 of the final one.

## Run 14: E_MAX on SKU B (trial)

Run 13's RTL with a copy of the testbench that writes `E_MAX` through the
QSPI port before the traffic starts. Not a design change, only a check of
where the remaining wait of SKU B lies.

| `E_MAX` | Suite | New stream % | LATE_BYTES | Worst wait |
|---|---|---|---|---|
| 8,192 (run 13) | `rate_aes256_1` | 99.2, 100.2, 99.7 | 18, 0, 3 | 137.2 µs |
| 6,144 | `rate_aes256_1` | 99.2, 100.2, 99.7 | 0, 0, 0 | 92.8 µs |
| 4,096 | `rate_aes256_1` | 99.0, 99.2, 99.8 | 0, 0, 0 | 68.6 µs |
| 8,192 (run 13) | `rate_chacha_1` | 99.8, 99.4, 99.2 | 47, 91, 16 | 155.2 µs |
| 6,144 | `rate_chacha_1` | 99.7, 98.8, 99.1 | 0, 0, 0 | 109.0 µs |
| 4,096 | `rate_chacha_1` | 99.4, 99.0, 97.8 | 0, 0, 0 | 76.2 µs |

With the link window at its 1,024 bytes, the wait on SKU B follows
`E_MAX`. `rate_aes256_1` meets the bound at 6,144 and below.
`rate_chacha_1` meets the wait at 4,096 but one link falls to 97.8 % of
the stream, and at 6,144 it keeps the rate but waits 109.0 µs. The link
unit cannot close that gap, because the bytes wait in the flow context's
backlog behind engines that are full, and its own part is already down
to 1,024 bytes of window. The remedy lies in the flow context or the
engines: an `E_MAX` for SKU B of about 6 KiB covers AES-256-GCM,
and ChaCha20-Poly1305 needs a backlog that counts sealing time or more
sealing rate.

## Runs 9 to 14: what failed and what was not run

* `rate_aes256_1` (137.2 µs, 21 late bytes) and `rate_chacha_1` (155.2 µs,
  154 late bytes) of SKU B still miss the flush bound (run 13), for the
  reason of run 14.
* `rate_aes128_full`, `rate_aes256_full` and `rate_mixed_64` of SKU B, and
  `dispatch_epoch` of SKU B in `make tb-top`, fail the scheduler's
  work-conservation check (run 13). The known failures still list
  `release_walk` of SKU A, which now passes.
* The window was tried only in the rate suites and `make tb-top`. A switch
  of one flow from large spans to 1-byte spans lets in up to 7,680 bytes
  of 1-byte spans once, about 29.6 KB of stream, before the charges of the
  new blocks shrink the window, and no suite makes that switch.
* Not run: the development testbench of the link unit, `make tb-long`,
  `tb-gate`, `tb-fourstate`, `tb-cover`, the CI command, seeds other than
  1 for any suite, and the whole device.

## Runs 15 to 18: the engines inside the system

Runs 15 to 18 are on the working tree of this change, which is commit
835a80b (the RTL of 1e262e7) with the changes to `rtl/engine/engine_slot.sv`
that they describe. The probes and trials were made in a private copy of
the testbench (and, for the trials, of `rtl/ctrl`) in the build folder,
and the tree's `tb/` and `rtl/ctrl` are unchanged. Verilator 5.046, seed 1
unless a line names another.

## Run 15: what a record costs an engine in the system

A probe in a copy of `tb_top` counts, per engine and over the 900 µs
window, the cycles in which the core is busy (its `job_ready` low), the
cycles in which it is ready and the slot has no job for it, the cycles from
the slot's job credit to the take in the shell, plaintext wanted and not
there, output beats held by the chunk writer, ring writes waiting for a
credit, and the time from the core's take to its last output beat and from
there to the result. Figures are per record taken by the core, 1e262e7 as
committed:

| Per record, in cycles | AES-GCM, engines 0 to 2, `rate_aes256_1` | ChaCha20-Poly1305, engines 3 and 4, `rate_chacha_1` |
|---|---|---|
| records taken by each core in the window | 4,065 to 4,075 | 6,333 and 6,335 |
| cycles per record | 34.51 to 34.59 | 22.20 and 22.21 |
| core busy | 14.17 to 14.30 | 17.57 and 17.62 |
| core ready, no job in the slot | 19.21 to 19.38 | 3.59 and 3.63 |
| job credit to the take in the shell | 16.20 to 16.38 | 17.97 and 18.01 |
| plaintext wanted and not there (SRAM read wait) | 0.00 | 0.00 |
| output beat held by the chunk writer | 1.88 | 6.00 |
| ring write waiting for a credit | 0.00 | 0.00 |
| core's take to its last output beat | 94.5 | 162.4 |
| last output beat to the result | 15.8 | 15.8 |

The SRAM read, the egress writes and the result cost the engine nothing:
they overlap the next records, because each core holds several records.
The key and context read is part of the credit-to-take time, which is the
dispatch path of the flow context (the scheduler's pick, the flow-state
pipeline and the key unit's six cycles). What costs the AES-GCM engines is
the gap. The slot gave its job credit only when its core could take a job
at once, so every record paid the whole loop from credit to job, about 20
cycles with the two boundary registers, while the core had nothing to
issue: 14.2 busy + 19.3 waiting + 1 for the take, 34.5 to 34.6 cycles
against the core's 30.0 (`make engine-rate`) and the 35.0 that three engines have at
line rate. At 13.57 M records/s against the 13.4 M the links carry, the
engines were 98.8 % occupied, so every burst left a backlog behind them
and the wait followed `E_MAX` (run 14). The testbench's busy share (a job
taken and its result not back) reads 100 % because a record is in an
engine for over 100 cycles, so it says nothing about the rate.

A ChaCha20-Poly1305 slot already moves each job on to a second register
and gives its credit as soon as its job register is free. Its loop (credit
to take 18 cycles, then the shell's and the slot's registers) is about 22
cycles, a little longer than the core's 20.8, and that would make 22.2
cycles a record. But the run is not limited there, as run 18 shows.

## Run 16: the AES-GCM credit given ahead (first version)

The AES-GCM slot gave its credit whenever its job register was free, so
the next job waited in the slot while the core issued the record before,
and the ChaCha20-Poly1305 slot got a second credit (a credit count in
`slot_boundary`). `rate_aes256_1` on SKU B then passed with a worst wait of
73.3 µs and no late byte, and its cores were ready with no job for 12.5
cycles of every 33.5 (they now follow the links' load). `rate_chacha_1`
did not move: 22.21 cycles a record with two credits against 22.20 with
one, 143.9 µs.

The whole `make tb-rate` passed 27 of 31. `rate_fairness` on SKU B now
passed, and there were two new failures on SKU B:
`rate_random` (97.9 % on link 1) and `rate_light` (97.4 % on link 0, and
the work-conservation check on all three links). A trace of `rate_light`
showed the cause. Engine 0 took its last credit at cycle 305,462, stage 4
chose engine 0 again in the next cycle from its registered ready bit, and
that job then sat in the key unit's job register until engine 0 had a
credit again, which came only after the long record of the heavy flow
in front of it. Every other engine's jobs queued behind it for over 300
cycles:

```
TR 305462 jr11001 keyq 1->e0 TAKEN0
TR 305464 jr11000 keyq 0->e0 S5 l1 f208    OK eng00001 rdy4 00000 clm 00000 c6 00000
TR 305472 jr11010 keyq 1->e0
TR 305780 jr11010 keyq 1->e0
```

This is the stale claim of the work-conservation run record (a claim ends
with the take, while the ready bits are a cycle old), which the class-lane
scheduler fixed by keeping a claim a cycle past the take and which left
with it. A credit that waits for the core makes the same job wait for the
record just taken, so the hazard is there on 1e262e7 too, and the early
credit only made it bite where a long record was in front.

## Run 17: the credit given ahead only behind short records (final)

The AES-GCM slot now gives its credit while its core could take a job, or
while its job register is free and the record the core is issuing is
shorter than 256 bytes. A job claimed in the stale cycle then waits for at
most a short record (17 blocks, 255 cycles on AES-256) before the credit
comes back, unless the record just taken is long, which is the case of
1e262e7. The ChaCha20-Poly1305 slot and `slot_boundary` are as committed,
since the second credit gained nothing (run 16).

`make tb-rate BUILD=build-own`: 26 of 31 pass. Before is 1e262e7 in the
testbench document's last run.

| Run | SKU | Before | After: new stream % | After: worst wait | After |
|---|---|---|---|---|---|
| `rate_aes256_1` | B | fail, 168.8 µs, 304 to 599 late bytes | 100.5, 99.4, 99.6 | 57.7 µs | pass |
| `rate_chacha_1` | B | fail, 145.3 µs | 98.3, 98.0, 99.6 | 145.3 µs, 15 to 91 late bytes | fail (flush bound, 98.0 % on link 1), unchanged |
| `rate_aes256_full` | B | pass | 98.6, 99.1, 99.6 | 21.7 µs | fail (work conservation, two stretches of 129 cycles) |
| `rate_light` | B | pass | 99.7, 100.5, 98.2 | 76.2 µs | fail (work conservation) |
| `rate_fairness` | B | fail (work conservation) | 98.5, 100.1, 99.5 | 63.5 µs | fail (work conservation) |
| `rate_mixed_64` | B | fail (work conservation) | 99.8, 99.8, 99.8 | 39.1 µs | fail (work conservation) |
| the 25 others | A, B | pass | 98.3 to 100.5 (link 0 of `rate_rxc_stop` aside) | 20.2 to 76.3 µs | pass |

The two new failures are the stale claim of run 16, with the record just
taken long. Both suites fail it on 1e262e7 as well on other seeds:

| Suite, SKU B | Seeds failed on 1e262e7 | Seeds failed, run 17 |
|---|---|---|
| `rate_light` | 2, 3, 5 (work conservation) | 1 to 5 (work conservation), with 97.9 and 97.7 % on links 0 and 2 at seed 3 and 97.7 % on link 0 at seed 5 |
| `rate_aes256_full` | 2 (98.0 % on link 0), 3 (work conservation) | 1, 3, 5 (work conservation), 2 (98.0 % on link 0) |

A trial, not a design change, masks stage 3's registered ready bits with
the take of the same cycle (`ready_class4` and `ready_other4` in
`flow_ctrl`, the same effect as a claim kept a cycle past the take). With
run 17's slot, seed 1, it passes `rate_aes256_1` (72.6 µs),
`rate_aes256_full`, `rate_light`, `rate_fairness` and `rate_random` on
SKU B, and `rate_mixed_64` still fails (25 stretches, the class-blind
turns). `rate_light` passes the check on seeds 1 to 5, with link 0 at
97.9 and 97.8 % on seeds 3 and 5. Those two lines are the scheduler's
dispatch logic and stay out of this change.

`make ooc-slot BUILD=build-own SLOT_OOC_SEEDS=1` (the slot with its
AES-GCM core alone at 208 MHz): 224.22 MHz on seed 1, 222.52 MHz with run
16's slot, against 212.81 MHz on the same seed in the slot boundary's run
record. The worst path is the chunk writer's ring-write credit into its
pick, not the job port.

On the same tree `make tb-top BUILD=build-own TB_JOBS=2` passes 60 of 64
suites, and the four that fail are those of `tests/known_failures.txt`
(longest idle stretches 174 cycles for `keyupdate_closed` on SKU A, 674 on
SKU B and 249 for `release_walk` on SKU B). `make slot-test` passes 42 of
42, with at most 7 jobs in an AES-GCM slot against 6 before, well inside
the result queue's 16. `make engine-rate` gives the figures of the cores,
which are unchanged (30.00 and 20.80 cycles a 1-byte record), and `make
lint` is clean on both SKUs.

## Run 18: ChaCha20-Poly1305 is limited by the dispatch path

A trace of `rate_chacha_1` (1e262e7's RTL and run 16's) per 10 µs shows
that the late bytes all arrive between 1,560 and 1,770 µs, while the
backlog climbs from 0 to 8.3 KB per link with less than 1 KB of it sealed.
From 1,570 to 1,600 µs the two ChaCha20-Poly1305 cores took 48 jobs each
per 10 µs (one every 32.5 cycles) against the 134 per 10 µs that three
links need, while later, with jobs waiting, they took 75 each (one every
20.8 cycles, the core's own rate). A cycle trace of that interval:

```
TR 246878 PICK l1 f124 due1
TR 246881 PICK l0 f219 due1
TR 246884 PICK l2 f188 due1
TR 246898 S5 l1 f124    OK eng10000 rdy4 11000 clm 00000 c6 00000
TR 246899 S5 l0 f219    OK eng01000 rdy4 11000 clm 00000 c6 10000
TR 246900 S5 l2 f188 NOENG eng00000 rdy4 11000 clm 10000 c6 01000
TR 246906 TAKEN4
TR 246912 PICK l1 f127 due1 TAKEN3
```

All three links pick a due head within six cycles, and the dispatches
reach stage 5 in three consecutive cycles. The first two claim the two
engines until the key unit hands their jobs over (8 and 13 cycles), and
the third finds no engine and is refused. Each link's next pick comes 14
cycles after its stage 5, so the loop is 34 cycles and the three links stay
in step. Over the whole window 4,322 of 17,268 dispatches (25 %) were
refused for want of an engine. The class then seals two records per 34
cycles for three links, one per 51 cycles a link, against the 35.0 cycles
that a 1-byte chunk takes on the wire: 69 % of the stream, and the runs
show 72 %.

We worked the fallback through the arithmetic of "Record
policy and the flush bound". At 51 cycles a record, the 303 records of
`E_MAX` and the 146 spans of the tight link window take (303 + 146) x 51
cycles = 146.6 µs, which matches the 143.9 and 145.3 µs of the runs. A
smaller `E_MAX` for SKU B would have to satisfy (`E_MAX` / 27 + 146) x 51
cycles within 99 µs, so at most 4,239 bytes, which lasts 35.1 µs at the
stream rate against the pacing loop's 45.3 µs plus r. Counting each
ChaCha20-Poly1305 record 51 / 35.0 = 1.46 times in the backlog keeps
`E_MAX` at 67.9 µs of work, but the window's spans drain at the same slow
rate (47.7 µs), 115.6 µs in all. A weight of 1.93 would keep the bound
(157 records and the window's 146 spans in 99 µs), but it holds back the
ingress at 4,239 bytes of real stream, 35.1 µs, whenever the engines do
keep up, as the smaller `E_MAX` does. Neither closes the bound while the
pacing loop is kept, and run 14 found the same by trial (97.8 % on one
link at 4,096). So we built neither. The dispatch path has to take the
third of three simultaneous dispatches of a class with fewer engines than
links, for example by letting it wait for a claim to end instead of
refusing it, or by letting a slot with two credits be claimed twice. Once
it does, the ChaCha20-Poly1305 slot's own loop (about 22 cycles against
20.8) needs the second credit of run 16.

## Runs 15 to 18: what failed and what was not run

* `rate_chacha_1` on SKU B misses the flush bound (145.3 µs, 15 to 91 late
  bytes) and is at 98.0 % on link 1, for the dispatch cause of run 18.
* `rate_aes256_full` and `rate_light` on SKU B fail the work-conservation
  check on seed 1 after run 17 (the stale claim of run 16), and
  `rate_fairness` and `rate_mixed_64` fail it as on 1e262e7. With the
  trial of run 17 only `rate_mixed_64` fails it.
* `rate_light` on SKU B falls below 98 % on link 0 on seeds 3 and 5
  (97.7 to 97.9 %), with or without the trial, where 1e262e7 keeps 98.0
  and 98.5 %.
* Not run: `make tb-long`, `tb-gate`, `tb-fourstate`, `tb-cover`, the CI
  command, `make ooc-aes` and `make ooc-chacha` (the cores are unchanged),
  `make ooc-slot` on seeds other than 1, the fenced slot runs, and the
  whole device.

## Runs 19 to 23: the last two misses of SKU B

Runs 19 to 23 are on commit 78bbf51. The counters and traces come from
private copies of `flow_ctrl`, `ctrl_sched`, `engine_slot`, `link_parser`,
`link_framing` and the testbench in the build folder, which are not in the
tree, and so are the trials of runs 20 to 22. Run 23 is the change that
the tree now has. Verilator 5.046, seed 1 unless a line names another.

## Run 19: where a 1-byte ChaCha20-Poly1305 byte waits

On 78bbf51 `rate_chacha_1` carries 99.3, 100.6 and 99.5 % of the stream
with 21, 8 and 1 late bytes and waits up to 124.5 µs. Counters per 10 µs
show that the engines are not short of jobs. From 1,560 µs on, each core
took a record every 20.8 cycles (75 per 10 µs), which is its own rate,
and it was ready with no job in fewer than 0.1 % of the cycles (3 % in
the 50 µs before). The class sealed 15.0 M records/s against the 13.4 M
that three links carry, and still the backlog rose from nothing at
1,490 µs to 7.5 KB on a link at 1,690 µs, with `eg_unsent` below 3 KB.

Every span changes the content type, so every record but a flow's last
one is full. Between 1,590 and 1,770 µs the class took 1,465 due and
1,238 full records, and for each record taken 1.1 dispatches of the same
kind were refused for want of an engine. A link's due order dispatches
one record per loop of about 34 cycles (run 18), barely the link's one
record per 35.0 cycles, so with half of those loops refused it fell
behind, and the head of each order grew up to 17,850 cycles (114 µs) old.
The full records go by round robin, which does not follow age. The parser
is not the cause. It took 24.5 cycles a span, and at most 555 bytes (79
spans, about 12 µs) waited unparsed.

```
PRB t=1660528000 backlog 6993 6156 5724 unsent 678 1027 1708 withhold 000 due_n 158 144 148 age 10029 11328 11376 nfull 181
PRW link 1 flow 223 arrived 1627.4 sealed 1745.9 wait 118.6
```

Flow 223 of link 1 shows the path of a late byte. Its span was granted
8.1 µs after it arrived, and the flow joined the tail of its link's due
order behind about 150 flows. Its round-robin turns at 1,684.0 and
1,693.8 µs were refused for want of an engine, so the pointer moved on,
and the byte went at the flow's next turn (1,744.6 µs) and was sealed at
1,745.9 µs. The backlog of the three links at its peak, about 700
records, takes 47 µs at the class's rate, so the wait beyond that comes
from the order in which the class is shared, not from its rate.

## Run 20: a second job credit (trial)

The ChaCha20-Poly1305 slot took a second job into a spare register and
gave a credit while it held fewer than two jobs with those owed, and
`slot_boundary` counted the credits. The refusals fell by a fifth (711
against 871 by 1,600 µs), but the cores were at their rate already.

| Slot | New stream % | LATE_BYTES | Worst wait per link |
|---|---|---|---|
| 78bbf51 | 99.3, 100.6, 99.5 | 21, 8, 1 | 124.5, 118.6, 113.5 µs |
| two credits | 100.0, 99.6, 98.9 | 9, 0, 1 | 121.0, 108.2, 106.9 µs |

## Run 21: due records ahead of full ones (trials)

Three versions of `ctrl_sched` held back the full picks of a class:
(a) all of them while the due head of any link of the class was older
than `T_FLUSH`, (b) those of links whose head was not that old, and (c)
those of every link but the one with the oldest head. (a) and (b) had run
20's slot, (c) the slot of 78bbf51 and the cut of run 23.

| Trial | New stream % | LATE_BYTES | Worst wait per link | `rate_aes256_1` |
|---|---|---|---|---|
| (a) | 99.8, 100.2, 98.9 | 0, 16, 0 | 45.2, 121.3, 99.1 µs | pass, 73.4 µs |
| (b) | 99.7, 99.6, 99.4 | 5, 0, 9 | 114.9, 100.0, 116.6 µs | pass, 71.6 µs |
| (c) | 98.6, 99.5, 99.6 | 2, 7, 6 | 119.5, 120.5, 116.7 µs | pass, 71.7 µs |

With (a) nearly every record went through the due orders and link 0 met
the bound, but about one due dispatch in five was still refused, and the
head of link 1's order reached 14,107 cycles (90 µs). A due order cannot
carry a link's 1-byte records alone. (b) and (c) leave the round robin
free when every link is late, which in the first 200 µs they all are.

## Run 22: a refused full record keeps its turn (trial)

A flag carried with the outcome from stage 5 told the scheduler that a
full dispatch was refused for want of an engine, and the pointer then
stayed on that flow. `rate_chacha_1` got worse: 100.2, 99.2 and 99.3 %,
3, 18 and 10 late bytes and 134.7 µs on link 1.

None of runs 20 to 22 is in the tree. What would close the bound is an
age-ordered path that carries a link's 1-byte records on its own, for
example a due lane that may send its head flow again before the first
dispatch has reached stage 12. That needs the due order to tell a stale
leave from a real one, because a second leave would pop the next flow,
and we did not build it.

## Run 23: `rate_fairness` and the cut below `CUT_LOW`

On 78bbf51 `rate_fairness` on SKU B carries 97.7, 100.1 and 99.3 % of
the stream. With the `sram_ctrl` of the commit before f73b3a7 (seven
capture stages, no `rd_hold`) link 0 carries 98.7 %. Its transmitter is
busy 98.8 % of the window in both runs, against 99.9 % on links 1 and 2,
so the read cycle costs no wire time and only changes which frames leave
short. Seeds 2 to 4 pass on 78bbf51 with 98.8 to 100.4 % on every link.

The 1.2 % that link 0 loses are gaps like this one:

```
PRU t=1833763200 unsent0 1131 backlog0 3660 withhold0 0 low0 0 due0 0 eg_free0 9317 need 0
PRU t=1834768000 unsent0 1131 backlog0 168 withhold0 0 low0 0 due0 4 eg_free0 5657 need 0
PRU t=1845820800 unsent0 0 backlog0 0 withhold0 0 low0 148 due0 0 eg_free0 6692 need 0
PRU t=1854864000 unsent0 0 backlog0 138 withhold0 0 low0 1561 due0 3 eg_free0 6032 need 0
```

A 3,660-byte span of the heavy flow arrives while 1,131 bytes are
unsent. Below `CUT_LOW` the flow is due at once and is cut whole into one
AES-GCM record, which is sealed about 20 µs later, while the unsent bytes
last 9.4 µs, so the transmitter idles for about 9 µs. The processor holds
the heavy flow to its 16 KiB ring, so no second record of it is ready
behind the first.

A due cut made while its link has fewer than `CUT_LOW` unsent bytes is
now at most 1,024 bytes (`SHORT_CUT` in `flow_ctrl`). Such a record seals
in 5.7 µs on AES-256 and 5.4 µs on ChaCha20-Poly1305 and takes 8.7 µs on
the wire. The flow stays due, and its next records seal beside the first
on the other engines of the class.

| `rate_fairness`, SKU B | New stream % | Wire busy % | Worst wait |
|---|---|---|---|
| 78bbf51 | 97.7, 100.1, 99.3 | 98.8, 99.9, 99.9 | 61.5 µs |
| 78bbf51, `sram_ctrl` of f73b3a7^ | 98.7, 100.1, 99.2 | 98.8, 99.9, 99.9 | 68.6 µs |
| cut below `CUT_LOW` limited | 99.8, 100.3, 98.8 | 99.9, 99.9, 99.9 | 66.8 µs |

A first version limited the cut only while some bytes were unsent, and
link 0 then carried 98.1 % with its wire busy 98.6 %, because the same
gap opens on a link that has just run dry.

The suites `partials` and `stale_job` need 4,095- and 4,096-byte due
records on an idle link, which the cut now splits (`partials` failed with
"no engine was given two of the 4,095-byte partials", `stale_job` never
saw its job). Both now write `CUT_LOW` = 0 before their traffic, so their
records become due by `T_FLUSH` and stay whole. `partials` then waits at
most 75.9 µs (SKU A) and 70.0 µs (SKU B) from the window update, against
50.8 and 45.0 µs before, because its partials now wait for `T_FLUSH`.

The shorter cut moves other runs too. `rate_chacha_full` on SKU B, whose
two engines carry three links of full records at 95 % of their rate,
went from 99.2, 99.4 and 99.4 % with waits of 28.2 to 29.7 µs to 99.3,
98.2 and 98.7 % with 47.9 to 53.3 µs. We tried two narrower rules.
Leaving ChaCha20-Poly1305 records whole restored `rate_chacha_full` but
dropped `rate_random` on SKU B to 97.8 % on link 2 (99.5, 99.4 and
98.3 % on 78bbf51, 100.6, 98.1 and 99.8 % with the rule as built).
Limiting the cut only while the link's backlog held at most one chunk
left `rate_chacha_full` where the rule as built has it and still split
the partials. Neither went in.

Seeds 2 and 3 of three SKU B runs, lowest stream per run (% of the
full-frame stream, the failing link named):

| Run, SKU B | 78bbf51 | rule as built | ChaCha20-Poly1305 left whole |
|---|---|---|---|
| `rate_fairness`, seed 2 | pass, 98.9 | pass, 99.1 | pass, 99.1 |
| `rate_fairness`, seed 3 | pass, 98.8 | pass, 99.1 | pass, 99.1 |
| `rate_chacha_full`, seed 2 | pass, 98.2 | fail, 97.3 (link 0) and 97.6 (link 2) | as 78bbf51 |
| `rate_chacha_full`, seed 3 | pass, 98.4 | pass, 99.0 | as 78bbf51 |
| `rate_random`, seed 2 | fail, 98.0 (link 0) | pass, 98.0 | fail, 95.9 (link 0) |
| `rate_random`, seed 3 | fail, 97.4 (link 1) | fail, 97.3 (link 1) | fail, 97.2 (link 0) |

The column "as 78bbf51" was not run, because those records are cut as
before. `rate_random` misses on other seeds before and after the change,
while `rate_chacha_full` on seed 2 is a miss that the change makes.

## Runs 19 to 23: what failed and what was not run

The tree has run 23's cut and the two suites' `CUT_LOW` writes.

| Target | 78bbf51 | This change |
|---|---|---|
| `make tb-rate` | 29 of 31 | 30 of 31, `rate_chacha_1` on SKU B fails as in run 19 |
| `make tb-top` | 64 of 64 | 64 of 64, longest idle stretch 89 cycles |
| `make tb-long` | not run | 160 of 160 |
| `make lint` | clean | clean |

* `rate_chacha_1` on SKU B still misses the flush bound (124.5 µs, 21, 8
  and 1 late bytes), for the cause of run 19. None of the trials of runs
  20 to 22 is in the tree.
* The lowest streams of the other rate runs are now 98.1 % (`rate_random`,
  SKU B, link 1) and 98.2 % (`rate_chacha_full`, SKU B, link 1). Single
  runs of seed 1 move by about a point with small changes of timing, as
  `rate_fairness` did with the read cycle.
* On seed 2 `rate_chacha_full` on SKU B now fails with 97.3 and 97.6 %,
  and `rate_random` on SKU B fails on seed 3 before and after the change
  (table above).
* Not run: seeds other than 1 to 3 for the rate runs after the change,
  and seeds 2 and 3 of any run but the three above,
  `make slot-test` and `make engine-rate` (the slot and the cores are
  unchanged), `make ooc-ctrl` for the new compare in stage 2, `tb-gate`,
  `tb-fourstate`, `tb-cover`, the CI command and the whole device.

## Runs 24 to 28: SKU B's `rate_chacha_1` meets the flush bound

Runs 24 to 28 are on the working tree of this change after commit
30560d4. The counters and traces come from probe modules bound into
`ctrl_sched` and `flow_ctrl` and from a copy of the testbench's scoreboard
that prints every byte sealed more than 95 µs after it arrived. All of
them lived in the build folder and none is in the tree, and neither are
the trials of runs 25, 27 and 28. Verilator 5.046, seed 1 unless a line names
another.

## Run 24: the cause on 30560d4

30560d4 fails `rate_chacha_1` as run 19 found on 78bbf51: 99.3, 100.6 and
99.5 % of the stream, 21, 8 and 1 late bytes, 124.5 µs. The probe counted
every ChaCha20-Poly1305 dispatch at stage 5 between 1,590 and 1,770 µs:

| Dispatches, 1,590 to 1,770 µs | Record taken | No free engine | No full record |
|---|---|---|---|
| due | 1,464 | 1,612 | 0 |
| full | 1,238 | 1,357 | 411 |

The class took 150 records per 10 µs, the two cores' rate, and more than
half of the dispatches found both engines claimed. The due heads reached
18,276 cycles (117 µs), while the backlog of a link never passed 7.6 KB
and the three links together held at most about 14.3 KB, some 530 records
or 35 µs at the class's rate. The byte that waited longest shows where
the time went:

```
PRW link 0 flow 6 arrived 1639.4 sealed 1764.0 wait 124.5
PRT 1645.155 l0 f6 due     ok
PRT 1647.491 l0 f6 span_end
PRT 1689.200 l0 f6 full  NOENG
PRT 1757.091 l0 f6 full  NOENG
PRT 1762.608 l0 f6 due     ok
```

Flow 6 had just been emptied and left its due order when its span ended,
8.1 µs after the byte reached our pins, so it joined the back of link 0's
order. Its turns of the round robin at 1,689.2 and 1,757.1 µs found no
free engine, and the pointer moved on each time. It reached the head of
the due order 115 µs after it joined and then sealed four records in a
row, of spans that ended at 1,647, 1,680, 1,716 and 1,755 µs. That is
the cause: a flow at the head of a due order stays there until it is
empty, so the spans that arrive at the flows ahead of a new one are all
sealed before it, and at the class's full rate that order never catches
up. The round robin helps little, because a turn that finds no engine is
lost.

## Run 25: the parts of the fix alone (trials)

Three changes of `ctrl_sched` and `flow_ctrl`, in the combinations below.
Two due orders per link, split by the lowest bit of the flow number, each
with its own due dispatch in flight. A hold on the full picks of a class
while it is saturated (a dispatch of the class found no free engine in the
last 63 cycles) and one of its due heads is due. A rotation, in which a
due dispatch of a saturated class takes its flow out of the order after
one record, and the flow joins it again at the back.

| Trial | New stream % | LATE_BYTES | Worst wait |
|---|---|---|---|
| two orders | 99.4, 100.5, 99.2 | 15, 19, 6 | 138.3 µs |
| two orders and hold | 99.4, 100.6, 99.2 | 0, 0, 0 | 107.1 µs |
| two orders and rotation | 99.0, 100.0, 99.8 | 11, 12, 22 | 120.3 µs |
| one order, hold and rotation | 99.3, 98.7, 95.1 | 0, 0, 298 | 116.2 µs |
| all three (run 26) | 99.1, 100.5, 99.3 | 0, 0, 0 | 77.5 µs |

With two orders and the hold every record went through the due orders,
150 per 10 µs, and the heads still reached 14,906 cycles, because each flow was
emptied before the next one was served. The trace of run 24's kind showed
a byte that arrived at 1,678.1 µs, joined its order at 1,688.3 µs and
waited there 92.5 µs behind flows that sealed spans younger than it. With
the rotation but one order per link, a link has one due dispatch in
flight, and with more than half of them refused that carries less than
its link's record every 35.0 cycles. Without the hold, the round robin
takes engines from the oldest heads as in run 24.

## Run 26: after

The tree has all three parts. In `rate_chacha_1` the class takes every
record through the due orders while it is saturated:

| Dispatches, 1,590 to 1,770 µs | Record taken | No free engine |
|---|---|---|
| due | 2,704 | 3,634 |
| full | 0 | 0 |

Once the traffic runs, the due heads are never older than 7,011 cycles
(44.9 µs), and no byte waits more than 95 µs. Seeds 2 and 3 give the
same figures as seed 1 for this suite.

```
rate: link 1 wire busy 99.9 %, new stream 100.5 % of 120.6 MB/s, LATE_BYTES 0, worst wait 77.5 us to sealing
rate: worst byte wait 77.5 us to sealing, 119.8 us to its return
work conservation: ChaCha20-Poly1305 full, longest idle stretch 35 cycles
```

`make tb-rate BUILD=build-own`, before on 30560d4 as committed. The
columns give the lowest stream of the three links, late bytes where there
are any, the worst wait and the longest idle stretch of the
work-conservation check in cycles.

| Run | SKU | Before | After | Before: wait, idle | After: wait, idle |
|---|---|---|---|---|---|
| `rate_aes128_1` | A | pass, 99.8 % | pass, 99.8 % | 54.1 µs, 24 | 52.2 µs, 29 |
| `rate_aes128_64` | A | pass, 99.5 % | pass, 99.5 % | 38.5 µs, 77 | 38.3 µs, 79 |
| `rate_aes128_full` | A | pass, 99.0 % | pass, 99.0 % | 27.3 µs, 25 | 23.9 µs, 22 |
| `rate_aes256_1` | A | pass, 99.8 % | pass, 99.8 % | 58.8 µs, 25 | 48.9 µs, 23 |
| `rate_aes256_64` | A | pass, 99.8 % | pass, 99.8 % | 38.1 µs, 97 | 38.1 µs, 87 |
| `rate_aes256_full` | A | pass, 99.2 % | pass, 99.2 % | 29.7 µs, 27 | 28.5 µs, 33 |
| `rate_mixed_1` | A | pass, 99.8 % | pass, 99.8 % | 53.5 µs, 27 | 45.7 µs, 25 |
| `rate_mixed_64` | A | pass, 99.6 % | pass, 99.6 % | 38.3 µs, 75 | 38.3 µs, 69 |
| `rate_mixed_full` | A | pass, 98.7 % | pass, 98.7 % | 30.3 µs, 33 | 30.7 µs, 33 |
| `rate_random` | A | pass, 99.2 % | pass, 100.0 % | 42.3 µs, 47 | 43.8 µs, 41 |
| `rate_rxc_stop` | A | pass, 98.7 % | pass, 98.7 % | 27.3 µs, 28 | 27.6 µs, 33 |
| `rate_light` | A | pass, 99.4 % | pass, 99.2 % | 73.2 µs, 34 | 65.0 µs, 53 |
| `rate_fairness` | A | pass, 98.9 % | pass, 98.9 % | 67.0 µs, 56 | 76.4 µs, 93 |
| `rate_keyupdate` | A | pass, 98.7 % | pass, 98.7 % | 41.6 µs, 33 | 42.8 µs, 33 |
| `rate_aes128_1` | B | pass, 99.8 % | pass, 99.7 % | 53.8 µs, 30 | 51.3 µs, 27 |
| `rate_aes128_64` | B | pass, 99.3 % | pass, 99.5 % | 38.9 µs, 66 | 40.6 µs, 71 |
| `rate_aes128_full` | B | pass, 99.1 % | pass, 99.0 % | 28.8 µs, 33 | 27.0 µs, 33 |
| `rate_aes256_1` | B | pass, 99.4 % | pass, 99.3 % | 71.7 µs, 27 | 56.6 µs, 29 |
| `rate_aes256_64` | B | pass, 99.3 % | pass, 99.8 % | 38.4 µs, 82 | 41.2 µs, 101 |
| `rate_aes256_full` | B | pass, 99.0 % | pass, 98.8 % | 29.5 µs, 33 | 27.4 µs, 33 |
| `rate_chacha_1` | B | fail, 99.3 %, 30 late bytes | pass, 99.1 % | 124.5 µs, 32 | 77.5 µs, 35 |
| `rate_chacha_64` | B | pass, 99.6 % | pass, 99.5 % | 50.9 µs, 55 | 63.5 µs, 57 |
| `rate_chacha_full` | B | pass, 98.2 % | pass, 98.2 % | 53.3 µs, 22 | 53.3 µs, 29 |
| `rate_mixed_1` | B | pass, 99.8 % | pass, 99.8 % | 51.0 µs, 51 | 41.2 µs, 45 |
| `rate_mixed_64` | B | pass, 99.8 % | pass, 99.8 % | 38.7 µs, 69 | 39.9 µs, 65 |
| `rate_mixed_full` | B | pass, 98.9 % | pass, 99.5 % | 30.6 µs, 33 | 31.7 µs, 33 |
| `rate_random` | B | pass, 98.1 % | pass, 98.7 % | 54.5 µs, 50 | 58.4 µs, 47 |
| `rate_rxc_stop` | B | pass, 98.9 % | pass, 99.5 % | 29.1 µs, 33 | 30.9 µs, 33 |
| `rate_light` | B | pass, 98.3 % | pass, 98.3 % | 61.0 µs, 47 | 68.7 µs, 34 |
| `rate_fairness` | B | pass, 98.8 % | pass, 98.6 % | 66.8 µs, 33 | 77.9 µs, 67 |
| `rate_keyupdate` | B | pass, 98.9 % | pass, 99.5 % | 45.2 µs, 33 | 40.1 µs, 33 |

In `rate_rxc_stop` the stopped link 0 is left out of the lowest stream.
Before, 30 of 31 pass, after, 31 of 31. The 1-byte runs wait less on both
SKUs. `rate_fairness` waits about 10 µs more on both SKUs and its longest
idle stretch rises to 93 cycles on SKU A, and SKU B's `rate_aes256_64`
has one of 101 cycles, both inside the check's 128. SKU B's
`rate_chacha_64` and `rate_light` wait 12.6 and 7.7 µs more. The hold
keeps full records back for up to 63 cycles after the last refusal, which
may explain the longer stretches, but we did not trace them. In
`rate_fairness` the light flows' share of the links moved from 24.6, 24.2
and 24.1 % to 20.9, 24.5 and 22.9 % on SKU B (the heavy flow's from 74.3,
73.1 and 75.1 % to 75.1, 74.8 and 75.6 %), and their worst wait fell from
63.4 to 54.3 µs.

Yosys on the flow context alone (`synth_ecp5 -nowidelut`, 512 flows, as
`scripts/ooc.sh` runs it) gives 13,929 LUT4, 18,274 flip-flops, 1,756
CCU2C and 40 DP16KD, against 13,489, 17,966, 1,504 and 37 on 30560d4. The
three blocks are the second due FIFO of each link. The extra carry cells
should be mostly the ages and the pairwise order of six due heads instead
of three, which we did not check cell by cell. Placed and
routed out of context by `scripts/ooc.sh` as `make ooc-ctrl` runs it (seed
1, 208 MHz asked), the unit reaches 140.75 MHz on core_clk against 140.79
MHz on 30560d4, and the worst path of both is the same one into the key
unit (`res_in_valid` to the enable of `u_key.hkey_q`), not the scheduler.

On the same tree `make tb-top BUILD=build-own TB_JOBS=3` passes 64 of 64
suites with the longest idle stretch at 89 cycles (`release_walk` and
`dispatch_epoch` on SKU B, as before), `make tb-long BUILD=build-own
TB_JOBS=3` passes 160 of 160, `make slot-test BUILD=build-own` 42 of 42,
`make tb-fourstate BUILD=build-own` passes on both SKUs, and `make lint`
and `make lint-ctrl` are clean. The testbench's work-conservation check
now watches the six due heads, and `smoke` with `+break_dispatch_us=70`
still fails it on SKU A (due flows 5, 0 and 3 waited 129 cycles, heads of
both orders of a link).

## Run 27: seeds 2 and 3 of DR-41

| Run, SKU B | 30560d4 | This change |
|---|---|---|
| `rate_chacha_full`, seed 2 | fail, 97.3 (link 0) and 97.6 (link 2) | fail, 97.4 (link 0) and 97.6 (link 2) |
| `rate_chacha_full`, seed 3 | pass, 99.0 | pass, 99.0 |
| `rate_random`, seed 2 | pass, 98.0 | pass, 98.2 |
| `rate_random`, seed 3 | fail, 97.3 (link 1) | pass, 99.6 |

`rate_chacha_full` hardly moves. The first trial below, which gates the
short cut on the saturation of run 25, changed none of its figures, so
its class never counted as saturated. We tried three narrower cuts for
ChaCha20-Poly1305 on this tree, seeds 1 to 3 of each run (lowest stream):

| Trial | `rate_chacha_full` | `rate_random` |
|---|---|---|
| no short cut while the class is saturated | 98.2, 97.4, 99.0 | 98.7, 97.5, 99.0 |
| ChaCha20-Poly1305 records left whole | 99.2, 98.2, 98.4 | 97.3, 94.3, 97.1 |
| ChaCha20-Poly1305 cut at 2,048 bytes | 99.2, 98.2, 98.4 | 98.7, 97.8, 98.1 |

None passes both runs on all three seeds, so the cut stays as it was.

## Run 28: seeds 2 and 3 of every rate run

The 31 runs of `make tb-rate` on seeds 2 and 3, before on 30560d4:

| | Pass | Fail |
|---|---|---|
| 30560d4 | 57 of 62 | SKU A `rate_light` seed 2 (98.0 %), SKU B `rate_chacha_1` seeds 2 and 3 (124.5 µs), `rate_chacha_full` seed 2 (97.3 %), `rate_random` seed 3 (97.3 %) |
| this change | 60 of 62 | SKU A `rate_random` seed 2 (98.0 % on link 1, 98.1 % before), SKU B `rate_chacha_full` seed 2 (97.4 %) |

The lowest stream of a run moves by 0.05 points on average, better in 11
runs and worse in 11. SKU A's `rate_random` on seed 2 is a new miss, by
less than 0.05 points, while `rate_light` on the same seed now passes
with 98.1 %. The largest rises of the worst wait are SKU B's
`rate_chacha_64`, from 47.3 and 43.3 µs to 63.2 and 81.0 µs on seeds 2
and 3, and its `rate_aes256_full` on seed 3, from 31.8 to 45.6 µs.

A flow that goes round its due order again waits `T_FLUSH` for its next
turn unless its link is below `CUT_LOW`, which is where we looked for
the longer waits of `rate_chacha_64`. A trial pushed such a flow with a
time `T_FLUSH` back, so that it was due at once. On SKU B
`rate_chacha_64` then waited 72.3, 96.9 and 71.4 µs on seeds 1 to 3 and
`rate_chacha_1` failed with 98 late bytes on link 1 (90.5 µs at the
pins), so the flow keeps its new push time.

## Runs 24 to 28: what failed and what was not run

* SKU B's `rate_chacha_full` fails on seed 2 (97.4 and 97.6 %), as on
  30560d4 (DR-41), and SKU A's `rate_random` fails on seed 2 with 98.0 %
  on link 1 (run 28). `make tb-rate` runs seed 1 only.
* SKU B's `rate_chacha_64` waits up to 81.0 µs on seed 3, against 43.3
  µs before, which leaves less margin to the bound.
* The flow context grows by 440 LUT4, 308 flip-flops and three EBR, on a
  unit that is already over its LUT budget.
* The out-of-context run is seed 1 only, and core_clk stays at about
  141 MHz against the 208 MHz that every unit must reach, a known issue.
* Not run: `make synth` of either SKU, `tb-gate`, `tb-cover`, `make
  model` (the flow-pipeline model has no due order), the CI command,
  seeds other than 1 to 3 of any rate run, and the whole device.
