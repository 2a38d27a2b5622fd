# link_unit out of context

`make ooc-link` synthesizes `link_unit` alone and places and routes it out of
context with `scripts/ooc.sh`, with `core_clk` at 208 MHz and `io_clk` and
`rx_clk` at 167 MHz from an LPF that the target writes into the build
directory. `LINK_SEED` picks the placer seed (1 by default). The target
fails whenever a clock misses its figure. Out-of-context timing covers
register-to-register paths only, and the crossings between the three clocks
are not timed here.

On the tree of run 64 `core_clk` meets 208 MHz on seeds 1 and 3 and
misses on seed 2 (202.76 MHz), and run 63 (b3cd39c) missed on all three
seeds in the frame end of `link_framing`. All three clocks met their
figures on placer seeds 1 to 3 with the write register and `link_down`
copy of run 62, `core_clk` at 208.86 to
231.75 MHz, and with the window allowance of runs 59 and 60 at 215.33 to
223.21 MHz,
and on seeds 1 to 6 with the netlist of runs 55 and 56 before it,
`core_clk` at 209.64 to 224.01 MHz. The netlist of runs 34 and 35 reached
192.53 to 196.16 MHz on `core_clk`.

## Runs

Figures are the routed maximum frequencies that nextpnr reports, in MHz.
Each row lists the changes made since the row above it.

| Run | Seed | Change before the run | core_clk | io_clk | rx_clk |
|---|---|---|---|---|---|
| 2 | 1 | first version, block RAM inferred without its output register | 54.65 | 169.41 | 124.13 |
| 3 | 1 | serial compare by one subtraction, registered FIFO room flag, two-stage descriptor prefetch, pipelined frame decisions, frame end over three cycles | 85.55 | 181.29 | 161.84 |
| 4 | 1 | round-robin result grant made in one cycle and used in the next, without a modulo | 138.26 | 178.28 | 177.59 |
| 8 | 1 | DP16KD instantiated with the output register, parser decode a cycle after the last field byte | 154.04 | 172.38 | 167.50 |
| 13 | 1 | field bytes at fixed places, byte queue in flip-flops, room flag two registers behind the FIFO level | 167.22 | 188.18 | 199.68 |
| 19 | 4 | registered header-full flag, registered ack-news parts, result lap found on arrival, free count by one addition a cycle | 190.40 | 182.45 | 185.08 |
| 21 | 4 | stream buffer in 8K x 2 mode, so no bank multiplexer after the block RAM | 184.98 | 188.71 | 178.89 |
| 24 | 5 | offers gated in the restart cycle only, equality on 15 or 16 bits where offsets lie within one ring | 189.32 | 199.36 | 194.14 |
| 27 | 4 | end of the sent range summed at issue, registered queue-nonempty flags | 192.98 | 197.51 | 199.00 |
| 28 | 4 | sendable count over four cycles, go-back timer cleared a cycle late | 183.39 | 211.01 | 219.88 |
| 28 | 5 | same netlist | 168.92 | 199.64 | 197.36 |
| 29 | 1 | same netlist | 181.42 | 181.32 | 188.82 |
| 29 | 6 | same netlist | 195.05 | 201.21 | 188.57 |
| 30 | 4 | results registered on the way in, settle loaded by one condition | 199.76 | 200.72 | 221.43 |
| 30 | 5 | same netlist | 203.67 | 202.31 | 205.63 |
| 31 | 4 | queue-nonempty taken from the pointers, issue held by any waiting ack | 161.52 | 184.88 | 204.16 |
| 31 | 5 | same netlist | 168.83 | 190.08 | 207.13 |
| 32 | 4 | queue-nonempty registered again as in run 30, issue change of run 31 kept | 197.28 | 212.36 | 222.32 |
| 32 | 5 | same netlist | 202.35 | 186.36 | 206.70 |
| 33 | 1 | same netlist | 202.06 | 176.80 | 204.58 |
| 33 | 6 | same netlist | 193.65 | 169.84 | 210.53 |
| 34 | 4 | leave rule of the revised restart handshake (no wait for a new peer epoch, the leaving frame used for nothing else) | 195.43 | 204.71 | 195.96 |
| 34 | 5 | same netlist | 194.59 | 193.99 | 214.32 |
| 35 | 1 | same netlist | 196.16 | 197.20 | 202.88 |
| 35 | 6 | same netlist | 192.53 | 187.93 | 209.25 |

From run 36 a row covers several seeds of one netlist and gives one figure
per seed, in the order of the seeds. These runs used the synthesis and
nextpnr commands of the target and its LPF, from a script in the build
directory that synthesizes once for three seeds.

| Run | Seeds | Change before the run | core_clk | io_clk | rx_clk |
|---|---|---|---|---|---|
| 36 | 1, 4 | none (the netlist of runs 34 and 35, again, to get the reports) | 196.16, 195.43 | 197.20, 204.71 | 202.88, 195.96 |
| 37 | 1, 4 | egress offsets but `snd_una` kept as 15 low bits, decisions on distances from `snd_una` | 190.33, 208.29 | 210.17, 201.01 | 213.68, 216.17 |
| 38 | 1, 2, 4 | ack judged over three cycles, settle of five cycles as a registered flag, frame offset compared a byte at a time, 14-bit write pointer, window edge taken without a compare | 190.15, 207.25, 207.68 | 195.12, 190.99, 194.06 | 225.33, 227.53, 231.86 |
| 39 | 1, 2, 4 | result queues cleared from a local register, parser event loaded straight from the fields, SPAN_END sent while the next message is read, byte queue in distributed RAM | 209.47, 222.77, 196.58 | 192.60, 198.93, 217.82 | 220.12, 215.80, 221.53 |
| 40 | 1, 2, 4 | one lap compare at the stage instead of one per slot, skid buffer after the receive FIFO | 210.57, 203.58, 203.46 | 198.85, 197.82, 193.24 | 235.74, 220.60, 217.34 |
| 41 | 1, 2, 4 | link header read from the snapshot a byte at a time, compares as subtractions, lap registered with a one-cycle stage wait | 186.71, 182.42, 207.21 | 201.49, 215.80, 210.48 | 218.29, 213.27, 225.63 |
| 42 | 1, 2, 4 | no lap in the completion table, flow and length checks made as the bytes arrive, header register shifted without the FIFO's ready | 213.04, 214.00, 216.54 | 209.34, 208.51, 212.54 | 217.86, 219.35, 227.79 |
| 43 | 3, 5, 6 | same netlist | 203.29, 219.88, 219.30 | 199.00, 210.70, 205.55 | 235.52, 234.08, 250.38 |
| 44 | 1, 2, 3 | span writes through one output register, last four field bytes in a shift register, descriptor offset zeroed in the pipeline | 224.82, 210.13, 211.55 | 190.84, 210.30, 183.25 | 230.15, 220.60, 222.32 |
| 45 | 1, 2, 3 | queue-nonempty written from the count bits | 204.46, 204.12, 206.23 | 212.86, 186.25, 213.49 | 212.72, 225.33, 206.95 |
| 46 | 1, 2, 3 | span bytes gathered per lane and moved a cycle later, one-hot parser state, skid data registers loaded without the FIFO's valid | 201.73, 207.21, 199.96 | 203.58, 195.62, 213.40 | 230.52, 220.07, 219.25 |
| 47 | 1, 2, 3 | lane decode written as a loop, result grant kept one-hot as well | 210.22, 220.60, 216.73 | 209.60, 198.49, 216.78 | 224.16, 235.57, 219.25 |
| 48 | 4, 5, 6 | same netlist | 215.10, 217.25, 216.17 | 217.01, 194.21, 205.93 | 207.77, 201.41, 222.52 |
| 49 | 1, 2, 3 | frame end position without an adder, full flag from one subtraction | 208.81, 219.59, 216.87 | 198.89, 209.78, 213.63 | 223.31, 220.12, 226.76 |
| 50 | 4, 5, 6 | same netlist | 200.00, 217.01, 209.21 | 202.14, 212.81, 198.02 | 219.15, 218.20, 218.20 |
| 51 | 1, 2, 3 | full flag as in run 48 again | 211.37, 218.25, 209.38 | 202.55, 186.64, 211.55 | 225.68, 223.61, 208.51 |
| 52 | 4, 5, 6 | same netlist | 205.80, 214.32, 229.20 | 195.43, 190.19, 201.65 | 220.46, 213.08, 209.51 |
| 53 | 1, 2, 3 | span lane data enable without the byte-valid and span checks | 209.73, 227.32, 220.51 | 200.44, 215.15, 220.65 | 219.15, 224.47, 218.39 |
| 54 | 4, 5, 6 | one declaration moved in `link_egress`, which gave a different netlist | 221.04, 207.81, 217.34 | 191.75, 197.63, 214.68 | 228.94, 230.31, 205.25 |
| 55 | 1, 2, 3 | one-hot result grant found apart from the slot number | 219.73, 224.01, 209.64 | 207.73, 193.16, 202.92 | 216.45, 221.19, 225.43 |
| 56 | 4, 5, 6 | same netlist | 212.09, 221.98, 216.87 | 176.65, 201.29, 207.64 | 213.81, 239.81, 240.10 |
| 57 | 1 | window allowance from the span charge of recent blocks, charge multiplied by 20 or 40 in the walk | 168.44 | 209.25 | 224.82 |
| 58 | 1, 2 | charges stored already multiplied, doubled by a shift | 215.42, 222.92 | 208.33, 203.87 | 237.53, 215.61 |
| 59 | 1, 2, 3 | charge history in distributed RAM, budget of 12,288 with the limit taken off per block, at most 15 blocks | 215.33, 216.08, 223.21 | 203.46, 202.96, 188.57 | 207.56, 217.30, 210.35 |
| 60 | 1, 2, 3 | blocks not seen since a restart charged as 16-byte blocks instead of 1-byte ones | 215.33, 216.08, 223.21 | 203.46, 202.96, 188.57 | 207.56, 217.30, 210.35 |
| 61 | 1, 2, 3 | none, main at 30560d4 for comparison with run 62 | 214.04, 213.22, 213.49 | 216.08, 233.21, 197.75 | 228.36, 219.30, 219.39 |
| 62 | 1, 2, 3 | parser's write register loaded without the reset and the restart, framing's `link_down` from a copy | 208.86, 221.58, 231.75 | 206.27, 219.68, 219.97 | 205.76, 222.07, 236.41 |
| 63 | 1, 2, 3 | none, main at b3cd39c for comparison with run 64 | 204.33, 196.23, 204.37 | 210.70, 215.24, 206.87 | 198.18, 210.57, 213.77 |
| 64 | 1, 2, 3 | peer epoch and echo as bytes, allowance set by the restart, snapshot epoch checked at frame start, restart offset chosen at issue, ring freed below the guarded frames | 209.60, 202.76, 209.86 | 194.44, 214.32, 188.54 | 212.81, 197.08, 196.97 |

Run 63 is the tree before the link mends of run 64. Its `core_clk` misses
208 MHz on all three seeds, and the worst path of each ends at `wr_ptr`
in `link_framing`, behind the commit point's adder (4.89 ns on seed 1,
from `finish`). Run 64 misses on seed 2 only (4.93 ns), from `wr_ptr`
through the same adder back into it, logic that the mends do not touch. The new compares (the peer's
epoch and echo, the snapshot's epoch against the descriptor's, the ring
release) are each registered a cycle ahead and do not appear among the
worst paths. The `io_clk` paths of seeds 1 and 3 are the ring byte into
`stage_byte`, as before, and pass. Run 64 uses 2,951 flip-flops and 3,649
LUTs on seed 1 against 2,819 and 3,467 in run 63.

Runs 57 to 59 size the advertised window by the egress stream that recent
messages became (the link unit's "Window" section, and the run record of
the 1-byte rate runs for why). In run 57 Yosys mapped the multiply of a
7-bit message count by 20 or 40 to a MULT18X18D, whose 3.07 ns put the
walk at 5.94 ns:

```
clk-to-q 0.40 0.40 Source u_framing.tight_TRELLIS_FF_Q.Q
logic    3.07 4.78 Source u_framing.tight_LUT4_D_Z_MULT18X18D_B4.P9
setup    0.00 5.94 Source u_framing.walk_charge_TRELLIS_FF_Q_11.DI
```

Run 58 stores each block's charge already multiplied and doubles it with
a shift. It kept the 16 charges in flip-flops, which cost 350 LUTs over
run 55, mostly the 16-way read multiplexer and the restart value of each
bit. Run 59 keeps them in three TRELLIS_DPR16X4 cells that are never
cleared, reads blocks not filled since the restart as 1-byte blocks, and
adds the 512 bytes of each block by lowering the limit instead of adding
them to the sum. Its worst `core_clk` path on seed 1 is in the egress
result grant, not in the window (4.64 ns, `q_nonempty` to `grant_slot`).
Run 60 changes one constant of the walk and gave the same figures and
cell counts on all three seeds. `make ooc-link` wrote its pass stamp on
each of them.

The first version lost most of its time in the egress frame decision,
which chained two serial comparisons, a subtraction, a clamp and the update
of `snd_max` in one cycle (18.3 ns). It now runs as a pipeline of
registered steps, and each change of `snd_nxt` holds the next issue until
the pipeline has caught up. The result arbiter computed `(rr + i) % 5`,
which synthesized a divider.

A block RAM read without the output register takes about 4 ns before
routing, and the fabric register behind it missed 208 MHz on every read
path. Yosys does not infer the output register, so `link_ram` instantiates
DP16KD with `REGMODE_B = "OUTREG"` for synthesis and keeps a behavioral
model with the same two cycles of latency for simulation.

The receive clock was limited inside `async_fifo`, where the synchronized
read pointer goes through Gray decoding and the level compare into the
FIFO's write enable. The MAC no longer waits on the FIFO's ready. It uses a
room flag two registers behind the level instead. The path that remains
inside the common FIFO measured up to 6.6 ns in run 11 (seed 1,
151.19 MHz) and has passed in every run since.

Run 31 taking the queue-nonempty flags straight from the pointers put the
pointer compare in front of the round-robin grant and lost 30 MHz, so run
32 went back to registered flags.

The worst `core_clk` paths of runs 32 to 35 are 4.9 to 5.2 ns: the 32-bit
compare of a frame's offset with the commit point in `link_framing`, the
update of `snd_nxt` behind the ack decision and the round-robin result
grant in `link_egress`, and the push into the span write queue in
`link_parser`. The same netlist moved by up to 26 MHz between seeds (runs
28 and 29).

### Runs 36 to 56

The reports of run 36 put the worst `core_clk` paths where the earlier runs
had found them. Run 37 showed the next one behind them:

```
posedge core_clk -> posedge core_clk total 5.25
   from u_egress.settle_TRELLIS_FF_Q_1
   to   u_egress.snd_nxt_TRELLIS_FF_Q_3
```

The egress kept five 32-bit offsets and compared them in serial
arithmetic, so every decision sat behind a 32-bit carry chain and the
`snd_nxt` update behind the ack decision. All offsets but `snd_una` lie
within one ring ahead of it, so we now keep their low 15 bits and decide
on 15-bit distances. Only the peer's ack and window and the descriptor
offset still use 32-bit chains, each in a pipeline stage of its own. The
ack is judged over three registered steps and taken with the copy that was
judged, and the settle count that holds issue and ack grew from four to
five cycles to cover the longer pipeline. The frame-offset compare in the
framing became four byte compares joined in the next cycle, which the
header pause already allowed for.

After that the paths moved into the result grant and the parser. The queue
clear had the restart entry's fanout in front of the grant (run 38), the
decode of a bad field fed the event register's enable (run 41), the header
register's shift waited on the FIFO's ready, the queue-nonempty update sat
behind the pop decode, and the parser's lane enables waited on the byte's
valid flag. Each got a register or a simpler enable: a local clear
register, checks made as the bytes arrive, a header shift that needs no
ready, a one-hot copy of the grant found from the queue flags directly, and
a lane data enable that leaves out the checks that only the byte enables
need. Compares on the egress paths are written as subtractions whose sign
comes straight from the carry chain.

Several changes also cut logic. The lap in the completion table is not
needed, because a chunk of the next lap cannot start in the block of a
chunk that `done` has not passed (see the link unit's description), which
removed five 14-bit compares. The parser's two-entry write queue became
one output register fed by a per-lane gather register, its event register
lost its multiplexers and its byte queue moved into distributed RAM. The
transmitter reads the link header from the snapshot a byte at a time
instead of loading a 128-bit shift register. Altogether the unit went from
3,630 to 3,029 LUTs and from 2,790 to 2,666 flip-flops.

| | Runs 34 and 35 (seeds 1, 4, 5, 6) | Runs 55 and 56 (seeds 1 to 6) |
|---|---|---|
| `core_clk`, MHz (target 208) | 192.53 to 196.16 | 209.64 to 224.01 |
| `io_clk`, MHz (target 167) | 187.93 to 204.71 | 176.65 to 207.73 |
| `rx_clk`, MHz (target 167) | 195.96 to 214.32 | 213.81 to 240.10 |
| LUTs | 3,630 | 3,029 |
| stream taken with 16-byte spans, development testbench seeds 1 to 3, MB/s | 113.7 to 114.6 | 120.2 to 121.7 |

The last netlist's worst `core_clk` path on each of the six seeds lies
between 4.46 and 4.77 ns, and no two seeds share one: the ack-news
compare, the result grant, the receive skid buffer, the retransmit
timer's outstanding flag, the window clamp and the commit update. The
longest is on seed 3 of run 55:

```
posedge core_clk -> posedge core_clk total 4.77
   from u_rx_fifo.u_wr_to_rd.q_TRELLIS_FF_Q
   to   spare_valid_TRELLIS_FF_Q
```

The development testbench, cases A to L and E2 on seeds 1 to 8, passed
before each of runs 37 to 56. `make ooc-link LINK_SEED=1`, run through the
target itself on the final sources, reported the figures of run 55 on
seed 1 (219.73, 207.73 and 216.45 MHz) and wrote its pass stamp. The
crossings between the three clocks were not timed, as before.

Runs 61 and 62 come from the whole-device runs of 7ae5fa8, where the
parser's copy of the restart, through `move`, gated the enables of the
whole write register and link 2's framing waited for `link_down` from the
clock unit across the device (the full-device run record). Out of context
neither path fails, so the two runs only show that the changes cost
nothing here: every clock passes on all three seeds. Run 62's seed 1 was
made by `make ooc-link`, which wrote its pass stamp. The other five were
made by the same `scripts/ooc.sh` command with `--sdf` added, from a clean
export of 30560d4 for run 61.

## What failed

Run 1 stopped before placement because nextpnr requires every port to be
constrained once an LPF is given. The unit has no pins out of context, so
the target passes `--lpf-allow-unconstrained`.

With the DP16KD instances the static placer sometimes did not legalize the
block RAM. Its overlap stayed at `RAM=15.4%`, two of the 13 blocks, for
more than 6,000 iterations, and those runs were stopped after four to seven
minutes: run 7 (seed 1), runs 14 and 18 (seeds 2 and 3) and run 20
(seed 1). A run of the sources of run 9 with `--placer heap`, outside the
target, placed normally:

```
Info: Max frequency for clock   'io_clk': 172.71 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'rx_clk': 167.39 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'core_clk': 135.83 MHz (FAIL at 208.03 MHz)
```

Runs 41, 45, 46, 50, 52 and 54 each missed on some seeds. In run 41 the lap
compare moved behind a one-cycle stage wait, and that wait put the stage's
own flag in front of the queue pop (5.48 ns, seed 2), so run 42 removed the
lap altogether. Run 46 wrote the lane of a span byte as
`acc_data[8*ring_addr[2:0] +: 8]`, which Yosys built with an adder in the
lane enable, and run 47 wrote the lane decode as a loop. Run 49 replaced
the registered full threshold of the stream buffer with one subtraction and
a 13-bit compare after it, which saved 7 carry cells but failed seed 4 in
run 50 (5.00 ns from `wr_ptr` to `buf_full`), so run 51 went back. Run 52
then missed on seed 4 (205.80 MHz) in the parser's lane enable, and run 54
on seed 5 (207.81 MHz) in the decode of the grant's slot number into its
one-hot form, which runs 53 and 55 removed. Run 45 changed one line of the
egress and lost 5 to 20 MHz against run 44 on the same seeds, and run 54
differs from run 53 only by a moved declaration, which Yosys turned into a
netlist 8 LUTs smaller. We read both as the spread of synthesis and
placement, which on one netlist reached 23 MHz across seeds (runs 51 and
52).

## Utilization

Run 34, seed 4:

```
Info:          RAMW LUTs:    138/20910     0%
Info: 	              DP16KD:      13/    208     6%
Info: 	          TRELLIS_FF:    2790/  83640     3%
Info: 	        TRELLIS_COMB:    3630/  83640     4%
```

Run 55, seed 1:

```
Info:          RAMW LUTs:    100/20910     0%
Info: 	              DP16KD:      13/    208     6%
Info: 	          TRELLIS_FF:    2666/  83640     3%
Info: 	        TRELLIS_COMB:    3029/  83640     3%
```

Run 59, seed 1:

```
Info:          RAMW LUTs:    106/20910     0%
Info: 	              DP16KD:      13/    208     6%
Info: 	          TRELLIS_FF:    2781/  83640     3%
Info: 	        TRELLIS_COMB:    3295/  83640     3%
```

| | Run 34 | Run 55 | Run 59 | Budget |
|---|---|---|---|---|
| LUTs (TRELLIS_COMB) | 3,630 | 3,029 | 3,295 | 2,800 |
| flip-flops | 2,790 | 2,666 | 2,781 | |
| DP16KD | 13 | 13 | 13 | 12 (plan) |

The window allowance of run 59 adds 266 LUTs and 115 flip-flops: the
adders of the walk (charge, sum, limit), the unparsed-byte compare, the
210 µs timer and the 15-bit edge compare.

The unit table allows 2,000 LUTs and 4 block RAMs for the MAC and framing
and 800 LUTs and 2 block RAMs for the egress assembler. The plan gives the
assembler 8 block RAMs for its ring. We use 13: four for the 8 KiB stream
buffer, eight for the egress ring and one for the completion table. A
synthesis that keeps the hierarchy (LUT4 cells plus two for each carry and
distributed RAM cell) gives about 1,480 LUTs to the MAC, framing and parser
side and about 1,150 to the egress bookkeeping and ring, so the first is
within its line and the second is above. The remaining 402 LUTs of the
3,029 are nextpnr's count of the flattened unit beyond that sum. The 32-bit
serial offsets of the protocol, two 32-bit counters and the five result
queues take most of the egress side.
