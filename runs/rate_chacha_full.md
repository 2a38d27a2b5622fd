# SKU B `rate_chacha_full` below 98 % on some seeds

`rate_chacha_full` on SKU B keeps 98 % of the 120.6 MB/s full-frame stream
on every link on seed 1, but not on every seed. We ran it on seeds 1 to 8
of commit b3cd39c, traced where the failing links lose their time, and
tried three mends. None of them passes on every seed, so no RTL change was
kept and the miss stays in the README's known issues.

## Baseline

`make tb-rate TB_SKUS=B` with `TB_RATES` set to the suite and seed, two
runs at a time on the shared machine. Seeds 5 to 8, and every run of the
attempts below, went through `tb/top/run_suites.sh` on a binary that
`make tb-build` had built from the tree in question.

| Seed | New stream, links 0, 1, 2 (%) | Wire busy (%) | Busy share, engines 3 and 4 (%) | Result |
|---|---|---|---|---|
| 1 | 99.3, 98.2, 98.7 | 99.9, 99.9, 99.9 | 94.2, 99.7 | pass |
| 2 | 97.4, 98.5, 97.6 | 99.9, 99.7, 99.4 | 97.5, 97.1 | fail |
| 3 | 100.0, 99.0, 99.4 | 99.9, 99.9, 99.9 | 97.5, 97.3 | pass |
| 4 | 98.6, 97.8, 98.4 | 99.4, 99.6, 99.9 | 99.1, 95.5 | fail |
| 5 | 99.1, 98.5, 98.5 | 99.9, 99.2, 99.3 | 94.4, 99.3 | pass |
| 6 | 99.4, 99.4, 98.9 | 99.9, 99.9, 99.9 | 97.3, 97.9 | pass |
| 7 | 99.0, 98.7, 98.7 | 99.4, 99.6, 99.9 | 96.7, 98.4 | pass |
| 8 | 98.0, 98.3, 98.8 | 99.6, 99.9, 99.9 | 95.9, 98.7 | fail (link 0 below 98 before rounding) |

The worst figure is seed 2, link 0, 97.4 %. No late byte on any seed, and
the worst wait is 57.5 µs (seed 5).

## Where the time goes

The failing links keep the wire busy but send too little new stream:

    rate: link 0 wire busy 99.9 %, new stream 97.4 % of 120.6 MB/s, LATE_BYTES 0, worst wait 45.4 us to sealing
    engine 3: busy 97.5 % of 140625 cycles
    engine 4: busy 97.1 % of 140625 cycles

To see why, we added a trace to `tb_top` and the processor model for these
runs (not committed). It prints every job taken and result returned, every
frame descriptor with `eg_unsent`, every frame the processor sends and
receives, and every 32 cycles the scheduler's backlog, `withhold` and due
heads. The traced runs give the same figures as the plain ones. What it
shows on seeds 1 to 4 and 8:

- The processor's direction is full. All 73 frames it sends per link in
  the measured 900 µs carry 1,484 stream bytes, and none waits for our
  window. Spans are 1 to 1,500 bytes, so our ingress brings at most 99.2 %
  of the link as plaintext.
- The ring of each link is close to empty, so `eg_unsent` stays below
  `CUT_LOW` and every staged byte is due at once. All but three records
  of these runs are 1,024 bytes or shorter, and on seed 2 they average
  554 to 601 bytes per link. The 26 chunk bytes of each record make the
  stream about 4.5 % larger than the plaintext, which leaves the egress
  about 3.5 % more stream than its own line rate carries.
- Each ChaCha20-Poly1305 engine is idle for 0.3 to 5.8 % of the window,
  in gaps of up to 1,300 cycles. In the gaps of seed 2 the scheduler's
  backlog is zero on every link, so the engines wait for ingress and the
  class is not the limit here.
- With so little in the ring, the transmitter sends what is there. On
  seed 2, link 0 sent 50 full frames, 36 short ones and 9 without stream
  in the window. The empty frames take 0.67 % of the wire and the short
  ones 0.71 % more than their bytes would in full frames.
- Most of the loss is at the start. A failing run begins the window with
  `eg_unsent` at zero on all three links, and by its end 1.6 to 4.7 KB
  are unsent. Seed 3, the best run, begins with 240, 846 and 1,500 bytes
  unsent. Link 0 of seed 2 is the exception and falls short in both
  halves.

| Seed, link | Whole window (%) | First 450 µs (%) | Last 450 µs (%) |
|---|---|---|---|
| 2, link 0 | 97.4 | 97.7 | 97.1 |
| 2, link 2 | 97.6 | 94.8 | 100.4 |
| 4, link 1 | 97.8 | 95.7 | 100.0 |
| 8, link 0 | 98.0 | 95.2 | 100.8 |
| 3, link 0 | 100.0 | 100.3 | 99.8 |

The figure also moves with where the window's edges cut the frames,
because one frame is 1.4 % of the window. Moving the window of seed 2 by
5 to 40 µs either way gives 97.6 to 99.7 % on link 0 and 97.0 to 99.2 %
on link 1.

So the cause is the start-up of the egress ring with a small surplus. In
this suite our ingress is full and every span is cut as soon as it is
staged, so the egress has only about 3.5 % more stream than its line rate
with which to build a frame's worth of sealed bytes ahead of the
transmitter. Until it has, many frames go out short or empty, and each
costs its 54 bytes of framing. The 100 µs of warm-up are not enough for
that on every seed, and the frames cut by the window's edges add about a
point either way. Nothing in the traces points at the ChaCha20-Poly1305
slot rate, the SRAM arbiter, the scheduler's turns or our window. The
short cut below `CUT_LOW` (DR-41) splits about a quarter of the records
at 1,024 bytes, which costs the engines a record's overhead each. When
it came in, seed 2 fell from 98.2 to 97.3 % (run 27 of the 1-byte rate
runs' record), so it adds to the miss. We did not run without it on this
commit.

## Attempts

Each attempt ran `rate_chacha_full` on seeds 1 to 4 and `rate_chacha_64`,
`rate_chacha_1`, `rate_mixed_full` and `rate_fairness` on seeds 1 and 2,
all on SKU B. The baseline of those four suites passes on both seeds.

1. **Frame decided at the end of the frame before.** A descriptor is
   issued as soon as the frame before it starts, so its length is fixed
   about one frame time (12.3 µs) before it goes out, when the ring holds
   less. `link_unit` held the issue until 48 cycles before the frame on
   the wire ends, from the last descriptor's length (1.25 `core_clk`
   cycles a byte). Seeds 1 and 2 passed, seeds 3 and 4 failed with fewer
   full frames than before, and the wire idled more (99.0 to 99.3 % busy
   on seed 3), because a late decision that finds the ring empty sends
   nothing. `make ooc-link` fell from 204.33 to 161.47 MHz on `core_clk`,
   from the length arithmetic in one cycle.
2. **No empty frame for a new ack while a chunk of the link is sealed.**
   The empty frames cost up to 0.67 % of the wire, and the data frame
   that follows carries the ack. `link_egress` left out the new-ack
   trigger while `alloc` differs from `done` (ACK_INTERVAL and an opened
   window still send at once). Three of four seeds failed, down to 97.1 %,
   and the wire idled instead (98.9 to 99.1 % busy on seed 1). `make
   ooc-link` gave 216.17 MHz.
3. **`CUT_LOW` of 1,536 bytes instead of 3,072.** A link with a frame's
   worth unsent would stop cutting at once, so the engines would go to
   the links that are short. Three of four seeds failed, and
   `rate_chacha_64` seed 1 sealed 29 bytes late on link 2 with a worst
   wait of 109.6 µs.

| Run | Baseline | Attempt 1 | Attempt 2 | Attempt 3 |
|---|---|---|---|---|
| `rate_chacha_full` seed 1 | 99.3, 98.2, 98.7 | 98.6, 99.1, 98.1 | 97.1, 98.6, 98.7 | 97.9, 98.3, 98.1 |
| `rate_chacha_full` seed 2 | 97.4, 98.5, 97.6 | 98.9, 98.2, 99.2 | 98.1, 97.1, 97.7 | 98.0, 97.5, 97.8 |
| `rate_chacha_full` seed 3 | 100.0, 99.0, 99.4 | 97.2, 97.3, 97.8 | 98.0, 98.6, 97.3 | 99.5, 98.2, 99.3 |
| `rate_chacha_full` seed 4 | 98.6, 97.8, 98.4 | 98.2, 98.3, 97.8 | 98.3, 98.3, 98.7 | 99.0, 97.8, 98.0 |
| `rate_chacha_full`, seeds passed | 2 of 4 | 2 of 4 | 1 of 4 | 1 of 4 |
| other four suites, seeds 1 and 2 | 8 of 8 | 8 of 8 | 8 of 8 | 7 of 8 |
| longest idle stretch of the work-conservation check (cycles) | 67 | 102 | 100 | 112 |
| `make ooc-link`, seed 1, `core_clk` (MHz) | 204.33 | 161.47 | 216.17 | not run |

Figures are the new stream on links 0, 1 and 2 in %. The idle stretch is
the longest of the rate runs above, all in `rate_fairness`, against the
bound of 128.

None of the attempts moves the figures by more than the spread between
seeds, which fits the cause above. What would help is a larger surplus or
a ring that starts the window fuller. The levers we found in the RTL, the
frame decisions and the cut size, trade one seed or suite for another.

## Not checked

- No run had every receive clock at 0 ppm, because the testbench has no
  setting for the clock offsets (they are 60, −45 and 25 ppm), and we did
  not add one.
- Attempt 3 changes a reset value in the flow context, and `make
  ooc-ctrl` was not run for it. The baseline `make ooc-ctrl` was started
  and stopped once the attempt failed its runs.
- `make tb-top` was not run, since no RTL change was kept.
- Seeds 5 to 8 were run on the baseline only.

## Commit decd586, with the link and flow mends

The same suite on seeds 1 to 8 of decd586 (seed 1 in `make tb-rate`, the
others with `run_suites.sh`), whose egress credits acknowledged bytes only
below the frames that may still read them:

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| Links 0, 1, 2 (%) | 99.1, 99.1, 98.4 | 98.5, 97.3, 97.4 | 98.7, 98.9, 98.5 | 99.2, 97.8, 98.3 | 99.1, 98.7, 99.4 | 99.1, 99.5, 99.8 | 98.2, 98.5, 98.1 | 97.8, 99.2, 99.0 |

Seeds 2, 4 and 8 still fail, as on b3cd39c, and the worst figure is now
97.3 % (seed 2, link 1). No late byte on any seed.
