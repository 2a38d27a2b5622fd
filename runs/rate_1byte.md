# 1-byte rate runs

`make tb-rate` with the 1-byte suites, every span a new content type, seed
1, Verilator 5.046. Each line gives, per link, the new stream in % of the
120.6 MB/s full-frame stream, LATE_BYTES and the lowest `eg_free`, and the
worst wait from a byte's arrival at our pins to the end of its seal. The
pass bar is no late byte, a worst wait under 100 µs and at least 98 % on
every link. Runs 1 and 2 are commit 590db67, runs 3 to 8 590db67 with the
changes of `rtl/ctrl` that this record describes, and runs 5 to 8 have
them as they stand.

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
