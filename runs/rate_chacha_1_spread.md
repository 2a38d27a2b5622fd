# 1-byte spans spread over 64 ChaCha20-Poly1305 flows a link

`rate_chacha_1_spread` on SKU B, the RTL of ddadd92, Verilator 5.046. The
suite sends 1-byte spans to random flows of each link, 64 flows a link,
with a random content type of four (`tests/cases/rate_chacha_1_spread.txt`).
Seeds 1 to 144 ran at 560 flows (`make tb-build TB_SKUS=B FLOWS=560`,
then the binary with `+suite=rate_chacha_1_spread +seed=N`, six at a
time), and seeds 1 to 48 at 512 flows gave the same figures. Each run took
14 to 25 s.

## Result

Two seeds of 144 miss the flush bound, each by one byte, and the engine
counts neither byte:

    late: receive clocks at -82, +93 and +36 ppm
    late: flow 105 FLOW_LATE 0, 1 bytes sealed over 100 us after arrival, 1 over 102 us, worst wait 102.6 us
    late: link 1 LATE_BYTES 0, FLOW_LATE sum 0, 1 bytes sealed over 100 us after arrival, 1 over 102 us, worst wait 102.6 us (flow 105, sealed at 694.5 us)
    ERROR: flow 105: FLOW_LATE 0 misses some of the 1 bytes sealed more than 100 us after their frame ended at our pins
    ERROR: link 1: LATE_BYTES 0 misses some of the 1 bytes sealed more than 100 us after their frame ended at our pins
    ERROR: a byte waited 102.6 us to be sealed, over 100 us

| Seeds | Receive clocks | Failing seeds | Worst wait of a failing seed | Worst wait of the others | Lowest new stream |
|---|---|---|---|---|---|
| 1 to 144 | drawn from the seed | 20, 63 | 102.6 µs (20), 102.2 µs (63) | 70.7 to 98.7 µs, median 81.2 | 98.5 % |
| 1 to 72 | 60, −45, 25 ppm (`+ppm=60,-45,25`) | 63, 66 | 100.2 µs (63), 101.6 µs (66) | up to 99.2 µs | 98.6 % |

`make tb-rate` runs seed 20. LATE_BYTES reads 0 on every link of every
seed, so the existing rule of the rate runs (no late byte) never fails
here. A first version that charged a boundary at the first span after
RESUME, as the other runs do, left each flow one boundary less at the
start, and its worst wait over seeds 1 to 24 was 94.6 µs.

## Cause

The worst wait of every seed is sealed between 663 and 695 µs, in the
first 130 µs of traffic, which started at 568.1 µs on every seed we
looked at (20, 23 and 63). A probe in the processor
model (not committed) printed our send offset and the engine's window on
seed 20. At the start the windows of links 0 to 2 stood 2,560, 2,883 and
2,910 bytes past our acknowledged stream, an allowance that the link unit
set while our stream held only RESUME, LIMIT and WINDOW messages. The
model filled them at once, about 410 spans on link 1 in two frames, and
the window stayed shut until 631 µs:

    580.41 una 1728 nxt 3212 win 4611 ahead 2883
    592.03 una 3212 nxt 4611 win 4611 ahead 1399
    631.13 una 4611 nxt 4728 win 4728 ahead 117

From about 588 µs on the two ChaCha20-Poly1305 engines took 150 record
jobs in every 10 µs, the most they can take, so the records of the three links'
first bursts queued for the engines. The byte of flow 105 came in the
second frame on link 1, which ended at 591.9 µs, and was sealed at
694.5 µs.

The counters miss it because the engine stamps a span when the flow
context stages it. The framing commits a frame's stream after its FCS and
the parser reads one byte per `core_clk` cycle, so the last span of a full
frame is stamped at least 9.5 µs after the frame ended at our pins. The
suite's check therefore counts from the pins with no margin, as the
interface does, and prints the count past 102 µs beside it.

## Open

No fix was tried. The window a link offers before it has seen spans would
have to allow for 1-byte spans, and the counters need a stamp taken when
the frame is committed. The stamp's delay behind the pins was derived
from the RTL, not measured, and the over-count of LATE_BYTES against the
bytes we saw late, which the engine can show because it judges a record
by its oldest byte when the result comes back, did not occur in these
runs.

## After: due order by segment, stamps at the commit (0691f86)

0691f86 gives every segment of a flow's staged bytes its own entry in
the link's due order, so a saturated class seals the segments of all
links in arrival order instead of one record per flow per turn, and it
stamps each span when the frame holding its last byte is committed. The
same sweep on f6ec658 (RTL of 0691f86), 560 flows, three at a time beside
eight place-and-route runs:

| Seeds 1 to 144, 560 flows | ddadd92 | 0691f86 |
|---|---|---|
| failing seeds | 20, 63 | none |
| worst wait to sealing | 102.6 µs (seed 20) | 80.2 µs (seed 63) |
| median of the seeds' worst waits | 81.2 µs | 69.6 µs |
| lowest new stream on a link | 98.5 % | 98.6 % |
| links with LATE_BYTES above 0 | 0 | 0 |

Seed 20 at 512 flows, the run of `make tb-rate`, passes with a worst wait
of 71.6 µs on e78ef45. With the fixed clocks of the other runs
(`+ppm=60,-45,25`) the seeds that failed on ddadd92 were not run again.

The stamp's lag behind the pins was measured, not derived from the
parse time: a monitor (not committed) beside `rate_chacha_1` on SKU B
compared each link's commit with the end of the frame at the RXC pins,
and the worst lag over the run was 83.2 ns on every link. A record now
counts late 99 µs after its stamp.
