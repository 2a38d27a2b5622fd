# ChaCha20-Poly1305 core, out-of-context closure at 208 MHz

Every run from run 2 on is `make ooc-chacha SEED=n` (run 1 called the script
directly), which calls `scripts/ooc.sh chacha_engine 208`
(Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA381
--speed 8 --out-of-context --placer static`). The figures are nextpnr's routed
"Max frequency for clock 'clk'" lines. Out-of-context timing covers
register-to-register paths only.

## Runs

| Run | Change before the run | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|
| 1 | first complete RTL | 68.75 MHz | not run | injector decision, 512-bit ring entry multiplexer, stage-0 adder |
| 2 | decision registered a cycle ahead, block injected after its first step, fabric registers behind every block RAM read | 79.41 MHz | not run | Poly1305 phase decode, which Yosys built as a 32-bit modulo by 12 |
| 3 | one phase counter per Poly1305 stage, loop carry cleared by reset, a few queue and finisher registers | 124.35 MHz | 128.42 MHz | phase, window decision, lane LUT RAM write enable |
| 4 | decision inputs sampled a cycle early, finisher made chunk-serial | 106.11 MHz | 114.90 MHz | v, 127-input AND for v >= p, tag adder |
| 5 | finisher operands registered, keystream queue room registered | 131.73 MHz | 126.87 MHz | limb pair, MULT18X18D (3.07 ns), product register |
| 6 | MULT18X18D instantiated with input and output registers | failed | failed | `Failed to find a route for arc 736 of net $PACKER_GND_NET` |
| 7 | DSP cascade inputs left open | 136.93 MHz | 125.72 MHz | remaining-byte count, byte mask compare, ciphertext block (seed 1); injector beat count (seed 2) |
| 8 | byte mask and block beats from registers, queue pushes and pops registered | 136.39 MHz | 142.96 MHz | Poly1305 S2 phase, message pair multiplexer, 56-bit add |
| 9 | column pair, message pair and r staged a cycle earlier | 147.78 MHz | 150.78 MHz | slot count, `job_ready`, `job_take` (700 loads) (seed 1); slot length LUT RAM, tail mask (seed 2) |
| 10 | `job_ready` from a register, record length and header pipelined | 158.73 MHz | 162.26 MHz | finisher carry, 3-input tag adder, tag chunk multiplexer (seed 1); block RAM clock to output 4.26 ns (seed 2) |
| 11 | DP16KD instantiated with the output register of port B, g = v + 5 folded beside v, tag as a shift register | 144.36 MHz | 143.25 MHz | block RAM port A output (clock to output 4.10 ns), exit row add |
| 12 | output register of port A on as well | 160.41 MHz | 168.21 MHz | loop carry, limb adder, 3.24 ns of routing to the DSP A input (seed 1); ring exit flag, exit row reset (seed 2) |
| 13 | Poly1305 period 13 cycles, limb pair registered in the fabric before the DSPs, ring exit flag registered | 184.74 MHz | 182.45 MHz | ring stage 0: adder, XOR, entry multiplexer (seed 1); DSP output, 3.32 ns of routing, column pre-add (seed 2) |
| 14 | products registered as they leave the DSPs, row d of the injected state registered | 160.67 MHz | 172.21 MHz | injector, `job_ready` logic, injector enable (seed 1); record length, tail byte mask (seed 2) |
| 15 | `job_ready` from the state of the cycle before, last-block flag and tail mask from registers | 197.55 MHz | 181.85 MHz | Poly1305 plan flags, lane register enables (seed 1); ciphertext queue count, space compare (seed 2) |
| 16 | admission condition sampled whole, queue space from the stored count | 162.87 MHz | 178.64 MHz | loop phase, lane finish select, capture enables of h (seed 1); decision, admission, lane slot enable (seed 2) |
| 17 | one decision flag per lane, capture enables decoded a cycle ahead | 201.69 MHz | 179.60 MHz | ring stage 0: 2.09 ns of routing, adder, entry multiplexer (seed 1); keystream queue valid, `pt_ready`, `pt_take`, reader enables (seed 2) |
| 18 | one-hot reader state (RTL handed on after run 18) | 194.70 MHz | 169.64 MHz | loop phase, lane r mode select, r staging reset (seed 1); `job_ready`, `job_take` (2.02 ns route), header age (seed 2) |

Most of the time went into control paths that fan out widely, and into the
two hard blocks. Yosys maps block RAM without its output register, which
leaves a clock to output of 4.26 ns (run 10, seed 2: clock to output 4.26,
routing 1.60, one LUT 0.18, routing 0.12). The fix in runs 11 and 12 places
the DP16KD cells directly, and in the 36-bit mode both ports' output
registers must be on, because half of the read word leaves on port A. The
MULT18X18D takes 3.07 ns on its own (run 5), so its input and output
registers are used. Run 6 then showed that the fabric cannot drive a
constant onto the DSP cascade inputs, which are left unconnected, and Yosys
lists them as unconnected ports. In runs 12 and 13 the routing between the
fabric and the DSP row took 3.2 to 3.3 ns each way, which cost the
Poly1305 window one more cycle (12 to 13), still inside the 13.8 cycles per
block that the large-record rate allows.

Fmax moves by up to 15% between seeds of the same netlist (run 4: 106 and
115 MHz, run 18: 195 and 170 MHz), so a single seed says little about a
change.

Seed 3 of the run 18 RTL reached 193.95 MHz, worst path Poly1305 phase, plan
lane select, finish condition, lane free flag. Seed 1 of run 18 ran before an
unused function and extra blank lines were removed from `chacha_engine.sv`,
seeds 2 and 3 on the files as they stand.

The worst path of run 18, seed 1:

```
Info:   clk-to-q  0.40  0.40 Source u_poly.ph_loop_TRELLIS_FF_Q_3.Q
Info:    routing  1.65  2.04 Net u_poly.ph_loop[3] (28,48) -> (32,59)
Info:      logic  0.18  2.22 Source u_poly.lane_r.0.8_RAD_LUT4_Z.F
Info:    routing  0.17  2.40 Net u_poly.lane_r.0.8_RAD[2] (32,59) -> (32,59)
Info:      logic  0.18  2.58 Source u_poly.lane_r_mode[0]_LUT4_C.F
Info:    routing  0.91  3.49 Net u_poly.lane_r_mode[0]_LUT4_C_Z[1] (32,59) -> (38,61)
Info:      logic  0.18  3.67 Source u_poly.r_next_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:    routing  1.18  4.85 Net u_poly.r_next_TRELLIS_FF_Q_LSR (38,61) -> (47,66)
Info:      setup  0.29  5.14 Source u_poly.r_next_TRELLIS_FF_Q_4.LSR
```

## Utilization

Run 18, seed 1, Yosys `stat` and nextpnr "Device utilisation":

| Resource | Run 1 | Run 18 |
|---|---|---|
| LUT4 | 3,769 | 4,087 |
| CCU2C | 1,431 | 1,208 |
| TRELLIS_DPR16X4 | 74 | 67 |
| TRELLIS_COMB (nextpnr) | not recorded | 7,251 |
| TRELLIS_FF | 10,718 | 10,215 |
| DP16KD | 12 | 12 |
| MULT18X18D | 16 | 16 |

## Fenced run

`make ooc-chacha SEED=1 CHACHA_FENCE=1` confines every cell to slot 3
(columns 12 to 56, rows 34 to 58). The static placer had not legalized after
3,946 iterations and five minutes, with the overlap still at `COMB=38.6%,
FF=63.1%`, and the run was stopped. The unfenced run of the same netlist
legalized after 473 iterations. The fence holds 990 logic tiles, 7,920
flip-flops, and the core has 10,215.

## Not met and not run after run 18

- 208 MHz is not met. The best run is 201.69 MHz (run 17, seed 1), and the
  run 18 RTL reaches 194.70 MHz on seed 1. The remaining paths are Poly1305
  and plaintext-path control with three or four LUT levels and long routes.
- The core does not fit the slot 3 fence, and it is 51% over the 4,800-LUT
  budget (7,251 logic cells).
- No run with the fence and a timing result exists.
- The DP16KD and MULT18X18D instances with registers are checked in
  simulation against their behavioral models only. One netlist simulation
  (the run 6 netlist, before the DP16KD instances, with the Yosys ECP5 cell
  library and a behavioral MULT18X18D) gave wrong ciphertext and byte counts.
  Its cause was not found, and no netlist of the run 18 RTL was simulated.
- What is left for 208 MHz is control decoded from the Poly1305 phase
  counters and the queue handshakes, each three or four LUT levels with
  1 to 2 ns routes. One-hot phase registers per stage, and per-lane copies of
  the decision flags, would remove a level from each, but were not tried.

# Area and timing, runs 19 to 29

Runs 19 to 29 start from the run 18 RTL. Run 19 called `scripts/ooc.sh`
directly. From run 20 on every run is `make ooc-chacha SEED=n` with
`CHACHA_BUILD` pointing at a directory of its own, and with
`CHACHA_FENCE=1` for the fenced runs. The fence is now the slot 3 rectangle
of `flow/floorplan.py` (columns 0 to 62, rows 28 to 58), which replaced the
45-column rectangle of the earlier fenced run. Flip-flops are the Yosys
`TRELLIS_FF` count and logic cells nextpnr's `TRELLIS_COMB`.

## Runs

| Run | Change before the run | Seed 1 | Seed 2 | Seed 1, fenced | Flip-flops | Worst path |
|---|---|---|---|---|---|---|
| 19 | r and s in per-slot LUT RAM tables, g dropped from the finisher, Poly1305 low-pair delay in LUT RAM, ciphertext push register doubles as the Poly1305 block, exit as a shift register with the context rows read ahead | 170.85 MHz | 173.40 MHz | not run | 8,900 | `job_ready_reg`, `job_take`, header age (seed 1); ciphertext queue count, read, count adder (seed 2) |
| 20 | queue read decided a cycle ahead, record header from a slot table, `job_take` on one LUT | 200.24 MHz | 176.30 MHz | 181.09 MHz | 8,874 | Poly1305 loop phase, finish lane, capture enables (seed 1); reader state, `pt_ready`, `pt_take`, `ks_pop` (seed 2); exit flag, context address, 2.10 ns to the DP16KD (fenced) |
| 21 | ring tags in LUT RAM by position, Poly1305 old and new sums share one adder, step strobes registered, context address registered from stage 5, `pt_ready` registered | 190.48 MHz | 185.01 MHz | 183.22 MHz | 8,640 | fold step, fold enables (seed 1); `context_step`, 4:1 row multiplexer, 2.4 to 3.1 ns to the DP16KD (seed 2, fenced) |
| 22 | injected row d as a XOR of registers, context row registered, finisher passes on one-hot phases | 199.40 MHz | 198.18 MHz | 200.60 MHz | 8,650 | message pair, fresh-window multiplexer, 56-bit adder (seed 1); phase, plan lane, finish condition (seed 2); stage 7, adder, two LUT levels, stage 0 (fenced) |
| 23 | row d registered again, plan lane and decision registered, one flag for blocks left, message pair masked a stage earlier | 183.62 MHz | 204.62 MHz | 197.08 MHz | 8,816 | `tag_valid`, output control, ciphertext queue valid (seed 1); stage 7, adder, entry multiplexer (seed 2); `tag_s`, two carry chains of the tag adder (fenced) |
| 24 | tag pass adds the low 32 bits of g when v >= p (one carry chain), one-hot output state | 200.56 MHz | 189.68 MHz | 179.69 MHz | 8,846 | `in_flight`, header condition, output state and data enables (all three) |
| 25 | `in_flight != 0` registered, output data selected by the state alone with one enable | 190.11 MHz | 195.81 MHz | 196.89 MHz | 8,847 | `out_valid`, `out_load`, output enable (seed 1); plan flags, priority multiplexer of the window message (seed 2); beat count, subtract (fenced) |
| 26 | `case (1'b1)` without `unique`, beat count as a decrement by four, window message as an AND-OR of exclusive terms, length plus one kept at admission | 198.73 MHz | 201.65 MHz | 168.61 MHz | 8,847 | output state, release, output enable, `out_data` reset (seed 1); column window adder (seed 2); keystream queue valid, `key_write_s` 2.32 and 2.17 ns to the key tables and back (fenced) |
| 27 | key table writes registered, header beat takes its low bytes from the queue word | 201.45 MHz | 173.10 MHz | 209.86 MHz | 8,852 | column window adder (seed 1, fenced); S1 step, message chunk multiplexer, 1.82 ns (seed 2) |
| 28 | window message as a shift register, fresh flag kept with it (final RTL) | 200.00 MHz | 212.22 MHz | 208.55 MHz | 8,851 | column window adder (seed 1); `job_take`, `in_flight`, `any_in_flight` (seed 2); output state, output enable, `out_data` reset (fenced) |
| 29 | availability of the output source registered, so the output enable is one LUT (taken out again) | 218.05 MHz | 205.13 MHz | 207.68 MHz | 8,852 | column window adder (all runs) |

Runs 28 and 29 were also placed with seed 3 and with seeds 2 and 3 in the
fence:

| Run | Seed 2, fenced | Seed 3 | Seed 3, fenced |
|---|---|---|---|
| 28 | 199.88 MHz | 216.03 MHz | 207.34 MHz |
| 29 | 199.48 MHz | 207.81 MHz | 203.50 MHz |

Run 29 took the output handshake off the list of worst paths, but it met
208 MHz on one of six runs against three of six for run 28, because the
column window adder is worse placed on most of its seeds. Its change was
taken out again. The final RTL synthesizes to a netlist that is byte for
byte the run 28 netlist (`cmp` of the two Yosys JSON files), so the run 28
figures are those of the final RTL.

Run 25 was synthesized with `unique case (1'b1)` on the one-hot states. The
committed testbench starts from random register values, and the `unique`
check fired before the first reset, so run 26 uses a plain `case (1'b1)`.

## Area

Run 18 held 10,215 flip-flops, of which the round ring has 4,096 for eight
512-bit states, which it cannot do without at one block per 10 cycles. The
rest was largely state that waits rather than computes: r and s of each
record were copied from the reader into an admission register, a lane
register, a finisher register and a tag register (about 490 flip-flops),
the exit held a 512-bit block plus two 128-bit row stages while the context
RAM caught up, the Poly1305 low columns went through a four-stage delay line
(296), the finisher kept g beside v (136), and the ciphertext block was
registered twice. Per-slot values now sit in LUT RAM where they are used and
are written once. The exit reads the context RAM a few cycles ahead. The
ring tags sit in an 8-entry LUT RAM by ring position.

Flip-flops by part, counted from the synthesized netlists of run 18 and
run 28 by register name, with a scratch script that groups them by prefix:

| Part | Run 18 | Run 28 |
|---|---|---|
| Round ring | 4,256 | 4,142 |
| Poly1305 | 3,419 | 2,699 |
| Injector and context write | 663 | 802 |
| Exit | 940 | 648 |
| Plaintext path | 579 | 228 |
| Output | 297 | 274 |
| Queues and slots | 61 | 58 |
| Total | 10,215 | 8,851 |

The injector grew by the 128-bit register in front of the context RAM.
Logic cells did not go down. LUT4 fell from 4,087 to 4,049 and CCU2C from
1,208 to 1,191, while the LUT RAM grew from 67 to 90 `TRELLIS_DPR16X4`, so
nextpnr counts 7,309 logic cells against 7,251. Run 22 showed that the
injected row d cannot be left as a XOR of registers: ABC then put the entry
multiplexer two LUT levels behind the stage-0 adder, which was the worst
path of the fenced run, so run 23 registers it again (128 flip-flops).

## Timing

Every worst path from run 19 on was control logic of three or four LUT
levels with routes of 1 to 2 ns, or a wide adder reached over a long route.
The fixes decode each strobe a cycle ahead into a register, make the small
state machines one-hot, move table writes and far block RAM inputs behind a
register, and turn priority multiplexers whose terms are exclusive into
AND-OR. By run 29 every worst path is the Poly1305 column window, where a
full-adder LUT and a 37-bit carry chain sit in a one-cycle loop between
`low_hold`, `high_hold` or `window` and `window`. It is left as it is:
another stage there would lengthen the 13-cycle Poly1305 period past the
13.8 cycles per block that 4,096-byte records allow, and a carry-save window
would add about 600 flip-flops.

The rates did not move. The 4,096-byte records went from 12.90 to 12.92
cycles per Poly1305 block in the development testbench, because `pt_ready`
now rises a cycle later after Poly1305 takes a block.

Worst path of run 28, seed 2 with the fence, 199.88 MHz (the carry chain
of 17 CCU2C is left out):

```
Info:   clk-to-q  0.40  0.40 Source u_poly.low_hold_TRELLIS_FF_Q_140.Q
Info:    routing  1.11  1.51 Net u_poly.low_hold[137] (8,54) -> (5,55)
Info:      logic  0.18  1.69 Source u_poly.window_next_CCU2C_S1_20_A1_LUT4_Z.F
Info:    routing  1.02  2.71 Net u_poly.window_next_CCU2C_S1_20_A1 (5,55) -> (3,54)
Info:      logic  0.35  3.06 Source u_poly.window_next_CCU2C_S1_20$CCU2_COMB1.FCO
Info:      logic  0.29  4.31 Source u_poly.window_next_CCU2C_S1_33$CCU2_COMB1.F
Info:    routing  0.69  5.00 Net u_poly.window_next[183] (7,54) -> (7,53)
Info: 2.17 ns logic, 2.83 ns routing
```

Worst path of run 28, seed 1 with the fence, 208.55 MHz, which passes:

```
Info:   clk-to-q  0.40  0.40 Source out_state_TRELLIS_FF_Q.Q
Info:    routing  0.95  1.34 Net out_state[2] (11,49) -> (21,49)
Info:      logic  0.18  1.52 Source slot_release_LUT4_Z.F
Info:    routing  0.49  2.01 Net out_ready_LUT4_C_Z[3] (21,49) -> (21,49)
Info:      logic  0.18  2.19 Source out_take_LUT4_Z_D_LUT4_Z.F
Info:    routing  0.39  2.59 Net out_state_LUT4_D_Z[1] (21,49) -> (22,47)
Info:      logic  0.18  2.77 Source out_take_LUT4_Z.F
Info:    routing  0.91  3.68 Net out_take (22,47) -> (12,45)
Info:      logic  0.18  3.86 Source out_data_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:    routing  0.65  4.51 Net out_data_TRELLIS_FF_Q_LSR (12,45) -> (12,45)
Info:      setup  0.29  4.80 Source out_data_TRELLIS_FF_Q_2.LSR
```

## Before and after

| Figure | Run 18 | Run 28 (final) |
|---|---|---|
| Flip-flops | 10,215 | 8,851 |
| Logic cells (`TRELLIS_COMB`) | 7,251 | 7,309 |
| LUT4 / CCU2C / `TRELLIS_DPR16X4` | 4,087 / 1,208 / 67 | 4,049 / 1,191 / 90 |
| DP16KD / MULT18X18D | 12 / 16 | 12 / 16 |
| Seeds 1 / 2 / 3, no fence | 194.70 / 169.64 / 193.95 MHz | 200.00 / 212.22 / 216.03 MHz |
| Seeds 1 / 2 / 3, slot 3 fence | no legal placement (45-column fence, seed 1) | 208.55 / 199.88 / 207.34 MHz |
| `make engine-rate`, 1 byte / 4,096 bytes | 20.80 / 13.05 cycles | 20.80 / 13.08 cycles |

The run 18 rates in the last row were measured on the committed run 18
files, built into a scratch directory, with the same `make engine-rate`.

## Not met and not run

- 208 MHz is met on three of the six runs of the final RTL (seeds 2 and 3
  without the fence, seed 1 in the slot 3 fence) and missed on the other
  three (200.00, 199.88 and 207.34 MHz), each on the Poly1305 column window
  adder.
- Logic cells stay about 52% over the 4,800 LUTs of the requirements table.
  The round ring alone needs 28 adds of 32 bits a cycle.
- No netlist simulation of the final RTL was run, and hold time is not
  reported by the out-of-context runs.
- The v >= p branch of the finisher cannot be reached through the core,
  since r comes from the keystream. It was checked on `poly1305_mac` alone
  with a scratch testbench (not committed) that drives r = 1 and chooses the
  ciphertext so that the sum lands on 2^130 - 5 to 2^130 - 1, against
  OpenSSL. It passed 52 records, and failed 5 of them with v >= p ignored
  and again with the low 32 bits of g off by one.

# Fences and Poly1305 column pairs, runs 30 to 34

Runs 30 to 34 start from the run 28 RTL. The core runs are
`make ooc-chacha SEED=n` on seeds 1 and 2 side by side. The fenced runs
are the engine netlist (slot shell and core, `engine_slot` with
`CLASS_CHACHA`) placed and routed alone in each fence it may take, by
`make slot-place SKU=B` (`flow/slot_fence.py`, seed 1), which is the
placement that the whole-device runs lock.

## Runs

| Run | Change before the run | Seed 1 | Seed 2 | Slot 3 fence | Slot 4 fence | Worst path |
|---|---|---|---|---|---|---|
| 28 | (starting point, fences placed again) | 200.00 MHz | 212.22 MHz | 193.42 MHz | 194.33 MHz | column window: `high_hold`, full-adder LUT, 37-bit carry chain into `window` (both fences) |
| 30 | the two products of a column added as they leave the DSP row, in place of the product hold registers | 214.45 MHz | 217.20 MHz | 200.56 MHz | 208.86 MHz | slot's `held_valid`, `out_take`, `slot_release`, `in_flight_next` into `any_in_flight` (slot 3) |
| 31 | a slot counted free a cycle after its tag beat, and no header beat in that cycle | not run | not run | 201.86 MHz | 208.55 MHz | `tag_slot`, s table LUT RAM, 4-to-1 chunk select into `tag_s` (slot 3) |
| 32 | s read whole at the tag pass's first step and shifted down | not run | not run | 212.40 MHz | 206.48 MHz | slot shell: `held_first`, `pick_sum`, `pick` into the `word_at` enables (slot 4) |
| 33 | row 0 of a finished block added as it leaves stage 7, rows 1 to 3 held (384 bits in place of 512) | 208.33 MHz | 218.01 MHz | not run | not run | `done_valid`, 1.83 ns of routing, row select into the exit adders (seed 1) |
| 34 | a flag of its own for the exit's row select (final RTL) | 210.75 MHz | 208.99 MHz | 213.95 MHz | 208.16 MHz | DSP product, 2.58 ns of routing, column pair adder (seed 1); `pt_open`, `pt_ready`, `pt_take` into the set/reset of `ct_push_data` (seed 2); ring tag read into the exit's counter add (slot 3); slot shell, `room`, `job_ready`, `accept` into `push_record` (slot 4) |
| 35 | bytes past the record's end zeroed on the way into Poly1305 instead of in the push register (taken out again) | 204.25 MHz | 201.09 MHz | 199.76 MHz | stopped | exit row select, 2.02 ns of routing (seed 1); `tag_valid`, `out_take` into the set/reset of `out_data` (seed 2); slot shell, writer's pick (slot 3) |

Run 28's fenced runs both ended in the Poly1305 column window, the path
that the run 28 notes left alone. Each window column added its running sum,
a low product and a high product, so a full-adder LUT sat in front of each
37-bit carry chain in a one-cycle loop. Another stage inside the loop was
out of the question, because the chain from one window step to the same
step of the lane's next window is exactly the 13-cycle period. The product
hold registers are outside that chain, though, and a 35-bit adder fits
between the DSP output registers and a register in the fabric:

```
Run 30, seed 1, worst path (4.66 ns)
Info:   clk-to-q  0.58  0.58 Source u_poly.g_mul[4].u_high.u_mult.P11
Info:    routing  2.67  3.25 Net u_poly.product_high[147] (58,58) -> (22,59)
Info:      logic  0.33  4.55 Source u_poly.column_pair_TRELLIS_FF_Q_9_DI_CCU2C_S0$CCU2_COMB0.F
Info:      setup  0.00  4.66 Source u_poly.column_pair_TRELLIS_FF_Q_130.DI
```

So each column's two products are now added there, and the window adds
two numbers. That took 544 hold flip-flops out for 313 column-pair
flip-flops, and the full-adder LUTs with them (about 410 LUT4).

The fences then showed three paths in the core, each fixed by taking a
decision off the path. The slot count included the release of a slot in
the same cycle, so the slot shell's `out_ready` ran through `out_take` and
the count adder into `any_in_flight`; a slot is now counted free a cycle
later, and `out_take` holds back a header in that cycle, since the count
still includes the finished record. The tag pass selected one 32-bit chunk
of s from a LUT RAM read each cycle; it now loads the whole 128 bits once
and shifts them (96 flip-flops more). Run 33 took 128 flip-flops out of the
exit by adding row 0 as the block leaves the ring, with the context
address set up a cycle earlier (from stage 4). That made `done_valid` the
select of the row multiplexer as well as the load enable of the 384-bit
register, and run 34 gives the select a flop of its own.

Run 32 on slot 4 ended in the slot shell, on the writer's pick that the
`engine_slot` run record already names as its marginal path (D12, seed 3).
`engine_slot.sv` was not changed here.

Run 35 went after the last core path of run 34, seed 2: `pt_take` reaches
the set/reset of the ciphertext push register, because the tail mask zeroes
its bytes and Yosys maps that to the flops' reset. The push register kept
the bytes as they are, and a 16-bit keep mask zeroed them on the way into
Poly1305. All three runs got worse, none of them on that path (the exit's
row select, the output register's set/reset for the constant header bytes,
and the slot shell's writer pick), and slot 4 was stopped. The change was
taken out again, so the final RTL is run 34's. `make slot-place SKU=B`
was run again on it, and `make ooc-chacha` finds its run 34 results up to
date.

## Resources

Core alone, Yosys `stat` and nextpnr utilisation of `make ooc-chacha`
(the same on both seeds):

| Resource | Run 28 | Run 34 | Specification, per ChaCha20-Poly1305 engine |
|---|---|---|---|
| LUT4 | 4,049 | 3,639 | |
| CCU2C | 1,191 | 1,298 | |
| Logic cells (nextpnr `TRELLIS_COMB`) | 7,309 | 7,137 | 4,800 LUTs |
| Flip-flops | 8,851 | 8,582 | |
| Distributed RAM (`TRELLIS_DPR16X4`) | 90 | 90 | |
| EBR (DP16KD) | 12 | 12 | 12 |
| MULT18X18D | 16 | 16 | 40 |

Engine netlist (slot shell and core), `make synth SKU=B` and the slot 3
fence run:

| Resource | Run 28 | Run 34 |
|---|---|---|
| LUT4 / CCU2C | 5,019 / 1,279 | 4,607 / 1,386 |
| Logic cells (`TRELLIS_COMB`) | 8,835 | 8,661 |
| Flip-flops | 10,587 | 10,318 |
| `TRELLIS_DPR16X4` / DP16KD / MULT18X18D | 138 / 12 / 16 | 138 / 12 / 16 |

The multipliers still do only the 16 products. The work that takes the
logic cells is additions: the 32 adders of the round ring, and in
Poly1305 the pair, fold, carry and column adders. A MULT18X18D has no
adder, and the ECP5 DSP slice's ALU54B, which adds the two products of its
pair of multipliers, is what would take the column pairs. It was not
tried, because `flow/slot_fence.py` binds every MULT18X18D to a site
before placement, and nextpnr then requires the ALU54B of each pair to be
bound as well.

## Rates

`make engine-rate` on the run 34 RTL: 20.80 cycles per 1-byte record
(limit 23.3) and 13.08 per 16-byte block of 4,096-byte records (limit
13.8), the same as run 28. `make engine-test-chacha` passes its 10 tests
on every run from 30 on. The first version of run 31 freed the slot a
cycle late without holding back the header, and the testbench failed 8 of
10 tests with "output beat with no job outstanding".

## Not met and not run

- Every run 34 figure meets 208 MHz, but with little to spare: slot 4 by
  0.01 ns on a path of the slot shell, and seed 2 by 0.02 ns on
  `pt_take` into the set/reset of the ciphertext register (run 35 above).
  `out_data` has the same kind of set/reset for the constant bytes of the
  record header.
- Seeds other than 1 in the fences; `make slot-place` has seed 1 fixed.
- The netlist simulation (`make engine-gate`) of the run 34 RTL.
- The 4,800-LUT figure is not met (7,137 logic cells).

# Flip-flops out of the ring and the exit, runs 36 to 45

SKU B's static placer did not finish legalising the whole device with
69,557 flip-flops, and the ChaCha20-Poly1305 engine netlist had 10,924
flip-flops against 4,646 LUT4. Runs 36 to 45 move flip-flops of the core
into LUT RAM (`TRELLIS_DPR16X4`). They start from the run 34 RTL. Every
run is `make ooc-chacha SEED=n` with `CHACHA_BUILD` set to a directory of
its own, on seeds 1 and 2 side by side, and with `CHACHA_FENCE=1` for the
fenced runs (the slot 3 rectangle, core alone, static placer). The run 34
RTL was placed again the same way for comparison. Flip-flops are nextpnr's
`TRELLIS_FF` of the core.

## Runs

| Run | Change before the run | Seed 1 | Seed 2 | Seed 1, fenced | Flip-flops | Worst path |
|---|---|---|---|---|---|---|
| 34 | (placed again) | 210.75 MHz | 208.99 MHz | 192.94 MHz | 8,582 | tag table LUT RAM, counter adder into the exit register (fenced) |
| 36 | row a after the even stages and row c after the odd stages wait two cycles in a two-word LUT RAM, seven waits, one address register per word | 183.96 MHz | 189.25 MHz | not run | 6,818 | address register, LUT RAM read, stage-0 adder, entry multiplexer, 0.60 ns into the next wait's write port |
| 37 | one address register per 4-bit RAM | 178.51 MHz | 183.96 MHz | not run | 8,806 | Yosys built the two-word memories from flip-flops |
| 38 | as run 37, with `ram_style = "distributed"` | 184.43 MHz | 186.12 MHz | not run | 7,014 | LUT RAM read, 2.14 ns of routing, stage-0 adder |
| 39 | row a round stage 0 back in registers (six waits) | 190.51 MHz | 206.44 MHz | not run | 7,238 | stage-0 adder, entry multiplexer, 0.78 ns into a write port |
| 40 | row a of stages 0 and 1 in registers too (five waits) | 199.80 MHz | 201.45 MHz | 200.36 MHz | 7,462 | address register, LUT RAM read, stage-4 adder (seed 2) |
| 41 | rows a and c in registers again; the second copy of rows b and d waits in LUT RAM, written from the stage output | 192.31 MHz | 189.86 MHz | 191.94 MHz | 7,839 | odd stage: adder, XOR, 0.8 to 1.0 ns into the copy's write port |
| 42 | that copy written from the row register, a cycle later (seven copies) | 199.84 MHz | 216.97 MHz | 214.59 MHz | 7,743 | `exit_first`, 2.02 ns, exit row select into the exit adders (seed 1) |
| 43 | rows 2 and 3 of a finished block wait in LUT RAM, row selects once per word | 206.61 MHz | 215.29 MHz | 203.46 MHz | 7,498 | counter register, 1.99 ns, counter adder and two LUTs into the exit register (seed 1) |
| 44 | counter word added on the way in, into a register | 210.57 MHz | 196.54 MHz | 218.25 MHz | 7,521 | `exit_first`, 2.25 ns, exit row select (seed 2) |
| 45 | row 0 taken into the exit register from stage 6, so the exit adders read that register alone (final RTL) | 225.53 MHz | 205.09 MHz | 223.31 MHz | 7,523 | output state, `out_take`, `out_slot` (seed 2, 0.07 ns short) |

Runs 39 and 40 were also placed with one address register per byte: 197.04
and 189.11 MHz, and 196.00 and 204.62 MHz with 196.85 MHz in the fence. A
run 46 that counted `out_slot` from `slot_release` reached 213.40 and
194.44 MHz, on the output and plaintext handshakes, and was taken out
again.

## Cause and fix

The ring holds eight 512-bit states, 4,096 of the core's 8,582
flip-flops. Each stage writes two rows. Row a, written by the even stages,
and row c, written by the odd ones, are not read by the next stage, so each
sits in two registers before its next reader. A two-word LUT RAM, written
and read at one toggling address, holds the same two cycles in a quarter of
a `TRELLIS_DPR16X4` per bit. Runs 36 to 40 did that, and none closed: the
reader of rows a and c is an adder, and the LUT RAM puts an address route
and a LUT in front of it where a register had only its clock to output.
With the entry multiplexer behind stage 0's adders, the write side added a
route as well, because a register sits in the slice of its LUT and a write
port does not.

```
Run 40, seed 2, 201.45 MHz
Info:   clk-to-q  0.40  0.40 Source u_rounds.g_wait_a[1].u_wait.g_nibble[25].address_TRELLIS_FF_Q.Q
Info:    routing  1.11  1.51 Net u_rounds.g_wait_a[1].u_wait.g_nibble[25].address (87,50) -> (75,50)
Info:      logic  0.18  1.69 Source u_rounds.g_wait_a[1].u_wait.g_nibble[25].nibble.0.0$DPRAM_COMB2.F
Info:    routing  0.80  2.48 Net u_rounds.g_wait_a[1].u_wait.g_nibble[25].nibble.0.0_DO_2 (75,50) -> (77,50)
Info:      logic  0.33  3.73 Source u_rounds.g_wait_a[2].u_wait.in_CCU2C_S1_11$CCU2_COMB0.F
Info:    routing  0.94  4.67 Net u_rounds.a_in[124] (79,50) -> (84,49)
Info:      logic  0.18  4.85 Source u_rounds.stage_out_LUT4_Z_460.F
Info:      setup  0.00  4.96 Source u_rounds.row_d[1]_TRELLIS_FF_Q_19.DI
```

Rows b and d differ. Row b is written by an odd stage, read by the next
stage at its adder and by the stage after that only at the XOR behind its
adder. Row d is the same a stage later. So that second copy is read about
1.5 ns into the cycle, which has room for the LUT RAM read. Run 41 wrote
the copy from the stage output and failed on the write port, as above. From
run 42 the copy is written from the row register and read a cycle later,
so both sides run from registers. Row d of stage 7 stays in registers,
because the exit adds the counter to it.

The exit held rows 1 to 3 of a finished block in a 384-bit register. Rows
2 and 3 now wait in LUT RAM and move through one 128-bit register, which
the exit adders read. Runs 42 to 44 showed the row select of the old
register (`exit_first`, or its copies per word) 1.7 to 2.3 ns away from the
adders. Run 45 loads row 0 into the same register a cycle earlier, from
row a of stage 6, which is final one stage before the block leaves, so no
multiplexer is left in front of the adders.

Seed 2 of run 45 misses by 0.07 ns on the output handshake, which was
already run 28's fenced worst path and is not changed here. Run 46 shows how
far such control paths move with the placement.

## Before and after

| Figure | Run 34 | Run 45 |
|---|---|---|
| Core flip-flops | 8,582 | 7,523 |
| Round ring / Poly1305 / injector / exit / rest | 4,138 / 2,688 / 801 / 521 / 434 | 3,300 / 2,688 / 801 / 301 / 433 |
| Core LUT4 / CCU2C / `TRELLIS_DPR16X4` (Yosys) | 3,639 / 1,298 / 90 | 3,562 / 1,298 / 370 |
| Core logic cells (nextpnr `TRELLIS_COMB`) | 7,137 | 8,740 |
| Seeds 1 / 2, no fence | 210.75 / 208.99 MHz | 225.53 / 205.09 MHz |
| Seed 1, slot 3 fence | 192.94 MHz | 223.31 MHz |
| `make engine-rate`, 1 byte / 4,096 bytes | 20.80 / 13.08 cycles | 20.80 / 13.08 cycles |

The parts are counted by register name from the synthesized core, the
rest being plaintext path, output, queues and slot counts. Each 128-bit copy
trades 128 flip-flops, less its 8 address registers, for 32 LUT RAMs, and
nextpnr counts about six logic cells for each of those, four for the RAM
and two for the slice of its write port. So the core gives back 1,059
flip-flops for 1,603 logic cells.

## Engine netlist in its fences

`make synth SKU=B` and `make unit-stats SKU=B` give the engine netlist
(slot shell and core) 4,577 LUT4, 1,386 CCU2C, 9,865 flip-flops and 418
`TRELLIS_DPR16X4`, against 4,646, 1,386, 10,924 and 138 on the RTL before
run 36 (the shell of that RTL has grown by 606 flip-flops since run 34).
SKU B as a whole has 66,677 flip-flops, 2,880 fewer, with the AES-GCM
changes of that core's run record.

The netlist was placed in both of its fences by
`make build-own/flow/slot/chacha-slot3/placement.tsv` and the slot 4
target (`flow/slot_fence.py`, HeAP, seed 1). The netlist of the RTL before
run 36 was placed the same way from a scratch copy for comparison.

| Figure | Before run 36 | Run 45 |
|---|---|---|
| Slot 3 | 168.41 MHz | 180.05 MHz |
| Slot 4 | 194.44 MHz | 184.88 MHz |
| Logic cells / flip-flops (nextpnr) | 8,700 / 10,924 | 10,311 / 9,865 |

Neither netlist closes in its fences. The worst paths of run 45 are the
slot shell's job hand-over (`next_valid`, the core's `job_take`, `accept`,
1.99 ns into the enables of `job_next`, slot 3) and the core's output
handshake into the set/reset of `out_data` (slot 4). Before run 36 they
were a reset copy into the Poly1305 lane state (slot 3) and the stage-0
path of the ring (slot 4).

## Not met and not run

- The target of the task, at least 3,000 flip-flops out of the engine
  netlist and no more flip-flops than LUT4, is not met: 1,059 came out, and
  9,865 flip-flops stand against 4,577 LUT4. The ring keeps 3,300, because
  rows a and c are read by adders, and the slot shell (not changed here)
  has 2,478. What is left in LUT RAM trades four flip-flops for about six
  logic cells, and the netlist now has more logic cells than flip-flops.
- Seed 2 of run 45 misses 208 MHz by 0.07 ns, and neither fence of the
  engine netlist closes, before or after the change.
- Seeds other than 1 in the fences. The netlist simulation
  (`make engine-gate`) passes its 10 tests on the run 45 core, with Yosys's
  model of `TRELLIS_DPR16X4`.

# Key copies and the output register out of the engine slot, runs 47 to 58

The engine netlist (slot shell and core, `engine_slot` with `CLASS_CHACHA`)
had 10,866 flip-flops against 4,685 LUT4 on d2e12d1 (`make unit-stats
SKU=B`), and SKU B needed 82.7 % of the device's logic tiles for its
flip-flops (`scripts/tile_demand.py`). Runs 48 to 57 take flip-flops out
of the engine slot with the rates and the 208 MHz target held, and run 58
was taken out again. Every run is
`make ooc-chacha SEED=n` with `CHACHA_BUILD` set to a directory of its own,
on seeds 1 to 4, each without and with `CHACHA_FENCE=1`, two runs side by
side. Run 47 is d2e12d1 placed again for comparison.

## Where the flip-flops were

Counted by register name in the netlist of `make synth SKU=B`
(`build/flow/slot/chacha.json`). The round ring keeps its 4,096 bits of
state, and the slot's port register `job_in` stays, because the slot
boundary rule needs it.

| Part | d2e12d1 | Final |
|---|---|---|
| Round ring | 4,144 | 4,144 |
| Poly1305 | 2,689 | 2,567 |
| Injector and context write | 796 | 743 |
| Exit | 530 | 543 |
| Plaintext path | 214 | 219 |
| Output | 144 | 8 |
| Queues and record counts | 69 | 69 |
| Slot, `job_in` | 482 | 482 |
| Slot, `job_next` | 365 | none |
| Slot, fetch, aligner, writer and result | 1,433 | 1,358 |
| Total | 10,866 | 10,133 |

By submodule, from the hierarchical cell names of the same netlists:

| Submodule | Flip-flops | LUT4 | CCU2C | `TRELLIS_DPR16X4` |
|---|---|---|---|---|
| `chacha_rounds` | 4,144 / 4,145 | 1,037 / 1,041 | 464 / 448 | 4 / 4 |
| `poly1305_mac` | 2,689 / 2,567 | 1,045 / 1,085 | 559 / 559 | 78 / 78 |
| `chacha_fifo` (both) | 62 / 62 | 16 / 16 | 10 / 10 | 0 / 0 |
| `chacha_engine`, the rest | 1,692 / 1,520 | 1,430 / 1,291 | 262 / 284 | 8 / 11 |
| `engine_slot` | 2,279 / 1,839 | 1,157 / 1,250 | 48 / 48 | 48 / 48 |

The key and nonce of a job sat in three registers at once: `job_in`, the
slot's `job_next` and the core's `inject_key` and `inject_nonce`, with a
fourth copy in the context block RAM. Each output beat was registered in
the core's `out_data` and again in the slot's `held_data`. The tag pass kept
s in a register of its own beside the tag, and the slot registered its
align and chunk queue entries (`align_in`, `chunk_in`) from `job_in`, which
does not change in the cycle after a take anyway.

## Changes

**Output beat (run 48).** The core drives its beat from the ciphertext
queue's output register, the tag register and the header table, selected by
the one-hot output state, and the slot's holding register is the only
register on the way. The takes of the three states are decoded apart, so
`out_slot` does not wait for the header's condition. The first version had
one take for all three, and run 50 ended on it. 138 flip-flops fewer, LUT4
4,679 against 4,685.

**Jobs straight into the context RAM (runs 49 to 56).** The core takes a
job whenever fewer than nine records are inside and the context of the last
one is written. It writes the key and nonce rows from its job port in the
three cycles after the take, so the slot passes `job_in` to the core and
`job_next` goes. The injector reads the key halves and the nonce back from
the context RAM in the cycles that the exit leaves free, and XORs the nonce
into row a as it lands, so `inject_nonce` goes as well. The engine testbench
holds the job fields for three cycles after the take, and the slot fails
its simulation with `$error` when a job arrives in those cycles, which its
two registers each way rule out.

The first version had eight records and left the 1-byte rate at 21.13
cycles (20.80 before). A trace of the rate run showed eight records in the
core all the time and about 11 cycles from a take to the job's first
block, against about 5 before, so eight records no longer covered a
record's time in the core. Sixteen records gave 20.00 but let a slot hold
18 jobs (`make slot-test`, "jobs most in a slot") against the 16 entries
of its result queue. Nine records give 20.00 with the nonce taken straight
into row d, 21.99 without it, and eight give 21.27. Slot numbers go to 16
so that they still wrap on a power of two, and the tables are 16 words deep
anyway.

The runs in between cut paths that the change made or lengthened. Run 49
decided each read from the ring's exit flag and the capture decode in the
same cycle and failed on all eight placements. From run 50 the exit flag
is registered from stage 3 and each read is decided a cycle ahead.
Runs 51 to 56 took the counters' adders off their control flags
(`ks_reserved`, `loadable`), registered the loaded job's length, read the
block counter and beats with the slot three cycles ahead, so the exit's
counter add no longer starts at the tag table, and formed `any_in_flight`
without the count's adder. `make slot-test` then failed `reset_steady@2`
and `reset_take` on SKU B with wrong ciphertext after a one-cycle reset,
because the capture flags were not reset and a read in flight before the
reset started the injector on a stale key. They are reset now, and both
scenarios pass.

**Tag and s in one register (run 57).** The tag pass loads s into the tag
register and shifts each 32-bit sum in at the top as its word of s leaves
at the bottom. 128 flip-flops fewer for 33 LUT4 more, since the top word
now has a multiplexer.

**Slot queue entries from `job_in` (no core run).** `align_in` and
`chunk_in` are formed from `job_in` as the queues are written, which saves
74 flip-flops in every engine slot, AES-GCM ones included, for 9 LUT4 in
the ChaCha20-Poly1305 slot and 12 in the AES-GCM slot. A first version
formed `fetch_in` the same way, 110 flip-flops in all, but its double-word
count then ran from `job_in` through the adder into the fetch queue's write
port, 5.40 ns and 185.25 MHz in the slot 4 fence, so `fetch_in` stays a
register. The core's netlist does not change, apart from source line
attributes of comments, so run 57 stands for it.

## Runs

| Run | Change before the run | Seeds 1 / 2 / 3 / 4 | Seeds 1 / 2 / 3 / 4, slot 3 fence | Worst path of the failing runs |
|---|---|---|---|---|
| 47 | d2e12d1 placed again | 209.12 / 201.13 / 210.79 / 214.92 | 223.91 / 217.01 / 215.94 / 227.12 | `inject`, block beats into `ks_reserved` (seed 2) |
| 48 | output beat from the queue register, the tag register and the header table | 216.50 / 224.11 / 194.82 / 213.72 | 217.86 / 171.17 / 221.34 / 213.90 | `inject` into `ks_reserved` (seed 3); `job_take` into `context_step` (seed 2, fence) |
| 49 | jobs into the context RAM, injector reloads the key, 16 records | 206.91 / 184.54 / 204.75 / 200.52 | 198.53 / 193.84 / 206.70 / 198.93 | capture decode into `loadable`; `done_early`, read decision, context address enables |
| 50 | reads decided a cycle ahead, exit flag registered from stage 3 | 199.84 / 179.99 / 212.72 / 204.16 | 211.33 / 215.89 / 205.63 / 219.06 | `any_in_flight`, output take, `out_slot`; tag table into the counter add; `job_take` into `any_in_flight` |
| 51 | output takes per state, counter and beats from the early tag, `any_in_flight` without the adder | 220.70 / 220.36 / 222.32 / 216.83 | 205.51 / 203.17 / 218.63 / 175.47 | `ks_popped` and `inject` into `ks_reserved` |
| 52 | `ks_reserved` steps from a register | 220.07 / 222.67 / 217.44 / 222.97 | 196.27 / 216.40 / 217.11 / 222.12 | `load_slot`, length table, length adders into `data_beats` |
| 53 | loaded length registered | 226.30 / 218.58 / 225.43 / 224.77 | 203.79 / 217.25 / 226.50 / 220.17 | keystream queue valid, `ks_pop` into the step |
| 54 | step from `ks_popped` | 218.63 / 224.72 / 207.73 / 220.65 | 227.74 / 222.12 / 216.73 / 204.79 | context RAM output, 2.49 ns, exit adder; `slot_released` into `in_flight` |
| 55 | nonce straight into row d, nine records, capture flags reset | 220.60 / 214.68 / 201.78 / stopped | 223.41 / 216.64 / stopped / stopped | capture decode into `loadable` (seed 3) |
| 56 | `loadable` counts from flops of its own | 204.33 / 225.58 / 209.21 / 206.27 | 205.51 / 214.00 / 229.94 / 226.91 | DSP product, 2.67 ns, column pair adder; column window; ring stage 7 into stage 0 |
| 57 | tag and s in one register (final core) | 212.59 / 226.55 / 212.22 / 216.92 | 225.07 / 218.44 / 209.07 / 221.68 | none |
| 58 | `in_flight` counts each take a cycle late (taken out again) | 224.32 / 225.23 / 204.62 / 222.82 | 229.46 / 194.55 / 223.46 / 222.27 | `pt_open`, `pt_ready`, `pt_take` into `ks_popped` and the enables of `ct_slot` |

All figures are MHz. Run 55 was stopped when `loadable` showed up on seed
3. Run 58 went after the engine netlist's worst path in the slot 4 fence
(below), the take into the record count. Two of its eight runs missed on
the plaintext handshake, which it does not touch, against none for run 57,
so it was taken out again (patch kept apart). The worst paths of run 56
are the Poly1305 and ring paths that earlier runs of this record name as
their limits, and run 57 changes only the tag pass, so the difference
between the two is the placement.

```
Run 57, seed 3, slot 3 fence, 209.07 MHz
Info:   clk-to-q  0.40  0.40 Source pt_open_TRELLIS_FF_Q.Q
Info:    routing  1.26  1.66 Net pt_open (61,51) -> (46,47)
Info:      logic  0.18  1.84 Source pt_take_LUT4_Z.F
Info:    routing  0.78  2.62 Net ct_space_LUT4_C_Z[3] (46,47) -> (50,47)
Info:      logic  0.18  2.80 Source ct_push_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:    routing  0.98  3.78 Net ct_push_TRELLIS_FF_Q_DI[1] (50,47) -> (61,47)
Info:      logic  0.18  3.96 Source ct_push_TRELLIS_FF_Q_DI_LUT4_D.F
Info:    routing  0.82  4.78 Net ct_push_TRELLIS_FF_Q_DI_LUT4_D_Z[1] (61,47) -> (61,41)
Info:      setup  0.00  4.78 Source ct_slot_TRELLIS_FF_Q_3.CE
```

That is the plaintext handshake into the enables of the ciphertext block's
slot, which run 34 named on seed 2 and which this change did not touch.

## Engine netlist in its fences

`make build/flow/slot/chacha-slot3/placement.tsv` and the slot 4 target
(`flow/slot_fence.py`, HeAP, seed 1) place the whole engine netlist. As
the targets stand they place the AES-GCM netlist there: make takes
`build/flow/slot/chacha_pnr.json` for the engine netlist rule
`$(SLOT_DIR)/%.json` with the stem `chacha_pnr`, which is shorter than the
stem of `%_pnr.json`, and so synthesizes an AES-GCM slot under that name
(6,136 flip-flops, 10 EBR, no MULT18X18D). For the runs below the file was
made with `scripts/carry_ends.py` from `chacha.json`, as the `%_pnr.json`
rule would. `mk/flow.mk` is not changed here.

| Netlist | Logic cells / flip-flops (nextpnr) | Slot 3 | Slot 4 | Worst paths |
|---|---|---|---|---|
| d2e12d1 | 8,403 / 10,866 | 204.21 MHz | 184.84 MHz | `job_in`, double-word count into `fetch_in` (slot 3); `next_valid`, `job_take`, `accept`, 2.92 ns into the enables of `job_next` (slot 4) |
| first version of the slot queue change | 8,432 / 10,097 | 203.79 MHz | 185.25 MHz | Poly1305 sum stage (slot 3); double-word count into the fetch queue's write port (slot 4) |
| final | 8,435 / 10,133 | 197.63 MHz | 196.46 MHz | context RAM output, 2.72 ns, exit adder (slot 3); `accept`, the core's take into `in_flight` (slot 4) |
| run 58 core | 8,433 / 10,134 | 198.14 MHz | 199.52 MHz | context RAM output, 2.76 and 3.42 ns, exit adder |

Neither netlist closes in its fences. The block RAMs are bound to their
sites by the fence script, and in the final netlist the exit adders end up
2.7 to 3.4 ns of routing from the context RAM. Its output now also feeds
the injector's key registers, which may pull the two apart, but that was
not looked into.

## Before and after

| Figure | d2e12d1 | Final |
|---|---|---|
| Engine netlist flip-flops / LUT4 / CCU2C / `TRELLIS_DPR16X4` | 10,866 / 4,685 / 1,343 / 138 | 10,133 / 4,683 / 1,349 / 141 |
| Engine netlist LUT equivalents (`make unit-stats`) | 7,923 | 7,945 |
| AES-GCM engine netlist flip-flops / LUT equivalents | 6,136 / 5,869 | 6,062 / 5,881 |
| SKU B flip-flops, clock and set/reset groups | 67,777, 195 | 66,089, 190 |
| SKU B tiles for the flip-flops (`tile_demand.py`) | 8,645, 82.7 % | 8,430, 80.6 % |
| Core alone, flip-flops / `TRELLIS_COMB` (nextpnr) | 8,581 / 7,057 | 8,290 / 7,084 |
| `make engine-rate`, 1 byte / 4,096 bytes | 20.80 / 13.08 cycles | 20.00 / 13.08 cycles |
| `make engine-test` | 13 of 13, 10 of 10 | 13 of 13, 10 of 10 |
| `make engine-gate` (ChaCha20-Poly1305, AES-GCM) | not run here, 10 of 10 and 13 of 13 on aaea482 | 10 of 10, 13 of 13 |
| `make slot-test` | 44 of 44 | 44 of 44 |
| Runs at or above 208 MHz | 7 of 8 | 8 of 8 |

`make slot-test` on SKU B, seed 1, cycles to the last result and the most
jobs held by one slot:

| Scenario | d2e12d1 | Final |
|---|---|---|
| `ready` | 46,559, 11 | 39,739, 11 |
| `mixed` | 47,877, 12 | 44,012, 11 |
| `edges` | 247,325, 12 | 252,169, 11 |
| `wrap` | 36,107, 11 | 30,609, 12 |
| `onelink` | 27,937, 12 | 26,848, 12 |
| `stalls` | 31,513, 12 | 29,643, 12 |

`edges`, which runs every edge length (1 to 17, 4,095 and 4,096 bytes) at
every alignment, takes 2 % longer, and its cause was not looked into. The
others finish sooner, since the core takes each job as it arrives.

## Not met and not run

- Logic cells did not come down. The engine netlist has 22 LUT equivalents
  more than before (the tag register's multiplexer, the counters of the
  load, a second read port on the length table). nextpnr packs it to 32
  logic cells more (8,435), and the core alone to 27 more. The flip-flops
  fell by 733 per ChaCha20-Poly1305 slot and 74 per AES-GCM slot.
- The port rule of the core (job fields held for three cycles after the
  take) rests on the registers between the slot and the key unit. It is
  checked in simulation only, by the slot's `$error` in every slot-test
  and top-level run.
- The engine netlist misses 208 MHz in both fences (197.63 and 196.46
  MHz), as it did before (204.21 and 184.84 MHz), and those placements
  needed a `chacha_pnr.json` made by hand (see above).
- Not run: `make tb-top`, `tb-rate`, `tb-long`, `tb-gate`, `tb-cover`,
  `tb-fourstate`, `make ci` and any whole-device placement. SKU B's rate
  runs were last made with the core of d2e12d1.

## Not kept

The four steps were applied to 8483c69 and run through the top-level
testbench. `make tb-top` passed 66 of 66, but `make tb-rate` failed SKU B
`rate_chacha_full`: link 0 kept 97.9 % of the stream against the bar of
98 %, with both ChaCha20-Poly1305 engines busy 97.6 and 97.8 % and no late
byte (links 1 and 2 at 98.8 and 99.3 %). The run passes on 8483c69 itself.
It is the case of DR-41, two engines carrying three links of full records
near their rate, which already fails on seed 2. The change was left out
of the tree, so the figures of this record are of an RTL that is not in
it, and the slot keeps `job_next` and both key copies.
