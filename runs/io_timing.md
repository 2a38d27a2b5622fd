# External interfaces against the routed I/O delays

We checked each external interface's budget (specification, "I/O timing",
and the SRAM unit's "SRAM I/O timing budget") against the routed delays of
SKU A on commit 590db67:

```
make pnr SKU=A FENCES=0 BUILD=build \
  PNR_ARGS="--timing-allow-fail --detailed-timing-report --write build/flow/A-512/seed1-nofence/routed.json"
python3 scripts/check_io_timing.py build/flow/A-512/seed1-nofence
```

Synthesis took a few minutes and nextpnr about 42 minutes on one core
(placement 645 s, router1 1,503 s). The run reproduced the unfenced SKU A
run of commit 15bfcc8 exactly: `placement.tsv`, `crossings.tsv` and
`tlsr.config` are byte for byte the same, and so are the clocks (core_clk
99.96 MHz and io_clk 121.30 MHz, both failing, the receive clocks 182.92 to
209.51 MHz, QSPI_SCLK 169.49 MHz). 590db67 changes no RTL after 15bfcc8.

## What the routed run gives

The post-route script now writes `io.tsv`: for every pin, the cell that
launches or captures it, the routed delay between that cell and the pad,
the LUTs on the way, and the clock of that cell with the routed delay into
its DCCA and from the DCCA to the cell. This run has 436 such arcs. Only
comments of the script changed after the run, and the final script, run on
the routed JSON (`nextpnr-ecp5 ... --json routed.json --run
flow/post_route.py`, one minute), writes the same `io.tsv`. So did the
stage that CI runs, `make pack SKU=A FENCES=0` with the final script, which
also gave the same `tlsr.config` and packed it (about 40 minutes). The
check takes the I/O buffers, IOLOGIC registers and flip-flops from the
Trellis speed grade 8 database, since nextpnr-ecp5 does not model them, and
the assumed figures from the specification.

Three things in nextpnr's model shape the result:

- The primary clock network has no delay. Every DCCA reaches every load in
  0.000 ns, so the insertion of RXC and SCLK cannot be measured and stays
  the assumed 3.0 ns.
- `TRELLIS_IO` has no delay at all and an ODDRX1F none to its pad. The
  IOLOGIC input registers get a flat 0.5 ns clock to output and every
  IOLOGIC data input 0.1 ns of setup, in place of the database figures.
  This is why the check reads the database itself.
- Every RGMII and SRAM pin has its register in the IOLOGIC, with 0.050 ns
  from the pad to an input register or IDDRX1F, 0.100 ns from an ODDRX1F
  to the pad and 0.050 ns from the tristate register. RXC runs 0.250 ns from
  its pin to its DCCA, SCLK 1.043 ns, and each PLL output 0.150 ns.

The QSPI falling-edge paths are not in nextpnr's summary, which names the
worst path per clock pair only (the enable, 5.004 ns). The detailed timing
report has the arrival at every pad cell input, and it matches `io.tsv`:

```
qspi_io_o[1]                      -> QSPI_IO[1]$tr_io I  4.135 to 4.201 ns
QSPI_IO[1]$tr_io$invert_T$conn$Z  -> QSPI_IO[1]$tr_io T  4.911 to 5.004 ns
```

`io.tsv` has 3.806 ns of routing for the data and 4.429 ns plus one LUT for
the enable, each behind 0.395 ns of clock to output. The four data pins
are far apart on the top edge: QSPI_IO[0] and [1] (A17, B18) at column 116,
QSPI_IO[2] and [3] (D9, E9) at column 20. The placer put the output and
enable flip-flops between them, at columns 45 and 51, so no fabric
placement can be close to all four pads.

## Result

`check_io_timing.py` on this run: 32 checks, 5 over budget, no figure
missing. In ns:

| Interface | Check | Available | Needed | Margin |
|---|---|---|---|---|
| RGMII link 0, 1, 2 | receive setup at IDDRX1F | 1.250 | 0.305 | 0.945 |
| RGMII link 0, 1, 2 | receive hold at IDDRX1F | −1.024 | 0.197 | **−1.221** |
| RGMII link 0, 1, 2 | transmit setup at the processor | 1.666 | 1.000 | 0.666 |
| RGMII link 0, 1, 2 | transmit hold at the processor | 1.666 | 1.000 | 0.666 |
| SRAM0, SRAM1 | address and control setup | 3.522 | 1.200 | 2.322 |
| SRAM0, SRAM1 | address and control hold | 3.522 | 0.300 | 3.222 |
| SRAM0, SRAM1 | write data setup | 3.322 | 1.200 | 2.122 |
| SRAM0, SRAM1 | write data hold | 3.322 | 0.300 | 3.022 |
| SRAM0, SRAM1 | read capture setup | 4.044 | 0.317 | 3.727 |
| SRAM0, SRAM1 | read capture hold | 1.329 | 0.258 | 1.071 |
| SRAM0, SRAM1 | SRAM release to our drive after a read | 0.990 | 0 | 0.990 |
| SRAM0, SRAM1 | our release to SRAM drive, write, idle, read | 4.003 | 0 | 4.003 |
| SRAM, both | `io_clk` flop to DQ cell | 3.645 | 1.726 | 1.919 |
| SRAM, both | DQ input register to `io_clk` flop | 3.800 | 2.657 | 1.143 |
| QSPI | falling edge to pad, data | 7.500 | 8.967 | **−1.467** |
| QSPI | falling edge to pad, enable | 7.500 | 9.944 | **−2.444** |

The three links and the two SRAMs give the same figures, because the
routed parts of their paths are the same on every pin.

Against the figures the specification had before:

| Check | Before | Now |
|---|---|---|
| RGMII receive setup, hold margin | 0.6, 0.6 (data sheet figure, A) | 0.945, −1.221 |
| RGMII transmit setup and hold at the processor | at least 1.6 | 1.666 |
| QSPI falling edge to pad, with 2.5 for the master and board | 7.0 of 7.5 | 8.967 data, 9.944 enable |
| SRAM read capture hold, after the register's own | 0.92 | 1.071 |
| SRAM release to our drive after a read | 1.04 | 0.990 |

## The misses on SKU A

RGMII receive hold. RXC is late at the IDDRX1F by its insertion, and the
data only by the input buffer and 0.050 ns. With the 3.0 ns (A) that the
specification assumes for a clock pin, hold misses by 1.221 ns, and it
closes only below 1.78 ns. The old figure came from the data sheet's
centred DDR input, which the technical note ECP5 and ECP5-5G High-Speed I/O
Interface builds with a DELAYG (`DEL_MODE` SCLK_CENTERED) in front of each
IDDRX1F, and `ddr_in` has none. The fix is in the RTL (a DELAYG on each
RXD and RX_CTL input, or the clock through a PLL phase), which this work
did not touch.

QSPI output. The falling-edge registers are fabric flip-flops up to 3.8
(data) and 4.4 ns (enable) of routing from their pads, which lie 96 columns
apart. Even with the least insertion the run allows (1.869 ns) the data
reach the pad at 7.836 ns and the enable at 8.813 ns, against 7.5. The fix
is to place the output and enable registers in the pins' IOLOGIC or to
launch earlier, also RTL or constraint work.

## SKU B and the check on bad input

There is no routed netlist of SKU B, so its pins were not checked. Its
report (commit 1794759, seed 1, without regions) has the two SRAM fabric
transfers, and the check fails it on the missing `io.tsv` and on one of
them:

```
OVER SRAM, both     DQ input register to io_clk flop                  3.800    4.322   -0.522
check_io_timing: missing: .../B-512/seed1-nofence/io.tsv does not exist
check_io_timing: 2 checks, 1 over budget, 1 figures missing
```

The 4.322 ns path runs from the IOLOGIC of `SRAM1_DQ[22]` to
`rd_near_TRELLIS_FF_Q_61` with 3.822 ns of routing. That is a third miss,
on SKU B.

To see the check fail on bad input, we ran it with `--only SRAM`, which
passes on this run (18 checks, rc 0), on two copies of `io.tsv` with
`report.json`:

| Input | Result |
|---|---|
| the run's `io.tsv` | 18 checks, 0 over budget, 0 missing, exit 0 |
| the rows of `SRAM0_DQ[17]` deleted | `missing: SRAM0_DQ[17]: no out arc to a ODDRX1F` (and its enable and input), exit 1 |
| `SRAM1_A[7]` routed 3.000 ns instead of 0.100 | `over budget: SRAM1, address and control setup, margin -0.578 ns`, exit 1 |

## Not checked

- The QSPI input setup and hold, IRQ_N, RESET_N and the oscillator pin
  have no budget in the specification. The QSPI data inputs reach their
  flip-flops through 1.4 to 5.5 ns of routing, and some reach LUTs first.
- Every clock insertion, PLL output skew and the PLL's phase error stay
  assumed. The check uses the largest and smallest Trellis corner, not a
  derated timing analysis.
- The `check_io_timing.py` check is not in `make ci` or any other target.

## Receive delay and read transfer on SKU A

Two of the misses above were fixed in the RTL and checked on a new routed
run of SKU A without regions. The RTL is that of commit 835a80b (d92849f
with the link window of 0a53b9e) with the changes below, and two comments
were reworded after synthesis.

RGMII receive. The processor sends RXC already centred in the data eye
(RGMII version 2.0 with internal delay, 1.2 ns each side at its pins, A),
which is the technical note's centred interface, GDDRX1_RX.SCLK.Centered.
`ddr_in` now puts a DELAYG with `DEL_MODE` SCLK_CENTERED between each
RXD and RX_CTL pad and its IDDRX1F, and nextpnr-ecp5 packs it into the
pin's IOLOGIC with 39 delay steps (about 0.98 ns at 25 ps a step). The
Trellis timing database has no DELAYG entry, and no fixed delay can be
proved by our own sum while the clock insertion is only known to lie
between 1.076 and 3.0 ns (A). The check therefore takes the data sheet's
setup and hold at the pins for the centred interface, 0.52 ns each (A, to
be confirmed), and it accepts them only when every data pin reaches its
IDDRX1F through exactly 39 steps. The post-route script writes the step
count of every input IOLOGIC into a new `delay_taps` column of `io.tsv`.
Before the full run, a small design with two RXD pins and RXC on their
sites was synthesized, placed, routed and packed by `ecppack`, with
`IOLOGICB.DELAY.DEL_VALUE 0100111` (39) in the configuration. read_slang
needs a declaration of DELAYG (`rtl/common/ecp5_cells.sv`), and its
`DEL_VALUE` must default to a string, because nextpnr takes any numeric
`DEL_VALUE` in place of the mode's 39 steps.

SRAM read transfer. The 3.80 ns came from the capture phase. The DQ input
registers sample at φ = 4.0 ns, so the next `io_clk` edge is 8 − φ later,
less 0.2 ns of skew, and no phase inside the I/O window (2.96 to 4.92 ns)
leaves more than 4.84 ns. nextpnr does not time the path, so the placer
put `rd_near` wherever its other nets pulled it. The word now goes into
`rd_hold` on the falling edge of `sram_cap_clk`, half a cycle that nextpnr
times, and `rd_near` takes it one whole `io_clk` cycle later (7.80 ns of
setup, and a hold that needs every route to be at least 0.102 ns). Reads
take one `io_clk` cycle longer. The check now fails when a DQ input
register feeds an `io_clk` flip-flop directly.

```
make pack SKU=A FENCES=0 BUILD=build-own
make io-check SKU=A FENCES=0 BUILD=build-own
```

Synthesis and nextpnr took 72 minutes on one core (SA placement 568 s,
router1 3,373 s), and the bitstream packed. 62,149 logic cells, 60,425
flip-flops (59,996 on d92849f, 72 of the difference in `rd_hold`), 126
EBR. The clocks are core_clk 107.98 MHz (fails, 117.80
on d92849f, with an AES slot's issue enable across the die leading), io_clk
148.10, sram_cap_clk 130.65, RXC 176.87 to 191.98 and QSPI_SCLK 172.71 MHz.
The 453 crossing arcs are all within their bound (`report_runs.py`).

```
Info:   clk-to-q  0.50  0.50 Source u_sram.u_ctrl.u_dq0.g_bit[27].u_pad$IOL.INFF
Info:    routing  3.33  3.83 Net u_sram.u_ctrl.dq_in0[27] (0,89) -> (24,48)
Info:      setup  0.00  3.83 Source u_sram.u_ctrl.rd_hold_TRELLIS_FF_Q_27.M
Info:   clk-to-q  0.40  0.40 Source u_sram.u_ctrl.rd_hold_TRELLIS_FF_Q_18.Q
Info:    routing  3.76  4.15 Net u_sram.u_ctrl.rd_hold[18] (13,81) -> (41,32)
Info:      setup  0.00  4.15 Source u_sram.u_ctrl.rd_near_TRELLIS_FF_Q_27.M
```

`make io-check`: 34 checks, 0 over budget, 0 figures missing. In ns:

| Check | d92849f | This run |
|---|---|---|
| RGMII receive setup, each link | 0.945 (at IDDRX1F, no delay) | 0.580 (centred, A) |
| RGMII receive hold, each link | **−1.221** | 0.580 (centred, A) |
| RGMII transmit setup and hold | 0.666 | 0.666 |
| SRAM pin checks | as above | as above, unchanged |
| `io_clk` flop to DQ cell, of 3.645 | not recorded | 2.040, margin 1.605 |
| DQ input register to `io_clk` flop, of 3.800 | **3.894, −0.094** | no such path |
| DQ input register to `rd_hold`, of 4.000 | | 3.827, margin 0.173 |
| `rd_hold` to `io_clk` flop, of 7.800 | | 4.154, margin 3.646 |
| `rd_hold` to `io_clk` hold, 0.231 needed | | shortest route 0.380, margin 0.278 |
| QSPI data, enable | 1.616, 17.459 | 1.616, 16.726 |

The new checks fail on bad input. Each row is a copy of this run's
`io.tsv`, `report.json` and `crossings.tsv` with one figure spoiled:

| Input | Result |
|---|---|
| the run as it is | 34 checks, 0 over budget, 0 missing, exit 0 |
| link 0's five data pins with no delay | `receive hold at IDDRX1F, no delay, margin -1.221 ns`, exit 1 |
| one pin of link 1 with 50 steps (SCLK_ALIGNED) | `input delay of 39, 50 steps, not 39`, exit 1 |
| `rd_hold` to `io_clk` path at 8.0 ns | `rd_hold to io_clk flop, setup, margin -0.200 ns`, exit 1 |
| shortest `rd_hold` route 0.000 ns | `rd_hold to io_clk flop, hold, margin -0.102 ns`, exit 1 |
| a DQ register to `io_clk` path added | `a DQ input register reaches io_clk directly (4.154 ns)`, exit 1 |
| DQ register to `rd_hold` at 4.5 ns | `DQ input register to rd_hold, margin -0.500 ns`, exit 1 |

What this run shows, and what it does not. The placer put `rd_hold` 24
columns and 41 rows from its pin, so the half cycle that nextpnr times kept
only 0.173 ns. nextpnr weighs a path by its slack against the worst one,
and core_clk misses by 2.9 ns, so this 4 ns path counts for little in
placement. If it misses, nextpnr reports `sram_cap_clk` failing, where the
old transfer missed unseen. Out of context at 167 MHz (3.0 ns) the same
path misses on one of four seeds (`runs/ooc_sram.md` run 14). The RGMII
margin rests on the data sheet figure, which is assumed until it is
checked against the current data sheet. SKU B was not placed. The netlist
run (`make tb-gate`) and the four-state run were not repeated. The DELAYG
model of the netlist run was only compiled.

## QSPI inputs on SKU A, b3cd39c

Until now the check covered only our QSPI outputs. The inputs go into
fabric flip-flops on the rising edge of SCLK, some behind a LUT of the
decode, so `io.tsv` (first cell after each pad) cannot time them. The
check now follows every path from the QSPI_IO and QSPI_CS_N pads through
logic in the SDF that nextpnr writes with `--sdf`, and checks the IO set-up
and hold at the rising edge and CS_N's release before the first edge and
its hold after the last rising edge, against the master's limits in the
interface (clock to output 0 to 4.0 ns, CS_N 10 ns before the first and
after the last rising edge). The derivation is in the specification, "I/O
timing".

We first ran it on a place and route of the QSPI slave alone with the
project's pins (a small top of our own around `qspi_slave.sv`, 4 s of
nextpnr), which passed all six QSPI checks, and cut that run down to the
fixture `tests/cases/io_qspi`. Then on the two SKU A runs of b3cd39c made
with `--sdf` (unfenced, anchored, parser boxes, `--timing-allow-fail`):

```
python3 scripts/check_io_timing.py build-q/flow/A-512/seed1-nofence-anchor-parsers
OVER QSPI           input setup at the rising edge                    7.369    8.035   -0.666
ok   QSPI           input hold at the rising edge                     9.670    0.231    9.439
ok   QSPI           CS_N set-up to the first edge                    11.369    7.140    4.229
ok   QSPI           CS_N hold after the last rising edge             11.946    0.000   11.946
check_io_timing: 38 checks, 1 over budget, 0 figures missing
```

Reading the SDF (124 MB) takes about 11 s and 230 MB. Every other check
gives the figures of the earlier runs.

| Check | Seed 1 | Seed 2 |
|---|---|---|
| IO set-up, our path of 7.369 | 8.035, **−0.666** | 7.955, **−0.586** |
| slowest input | QSPI_IO[1] to `shift[26]`, 7.159 | QSPI_IO[0] to `shift[31]`, 7.079 |
| IO hold | 9.439 | 9.342 |
| CS_N set-up, margin | 4.229 (route 5.977) | 3.802 |
| CS_N hold, margin | 11.946 | 11.931 |
| clock to output a master could have | 3.334 | 3.414 |

The miss comes from the pin plan and the placement. QSPI_IO[0] and [1]
(A17, B18) enter at column 116, QSPI_IO[2] and [3] at column 20, and the
placer put the port's flip-flops at columns 22 to 31, rows 31 to 38, so
the first two inputs cross most of the device through a LUT. The inputs
from column 20 take 3.9 to 4.2 ns. Registering the inputs in their pins'
IOLOGIC, or a box for the port midway, would be the fix. Neither was done
here, so the check fails on these runs.

To see the new checks fail on bad input, we spoiled copies of seed 1's
files and of the fixture:

| Input | Result |
|---|---|
| seed 1 as it is | input set-up over budget, −0.666 ns, exit 1 |
| seed 1, CS_N to one `shift` flip-flop routed 12 ns | `CS_N set-up to the first edge, margin -1.794 ns`, exit 1 |
| fixture as it is | 6 checks, 0 over budget, exit 0 |
| fixture, QSPI_IO[2] routed 8 ns | `input setup at the rising edge, margin -1.771 ns`, exit 1 |
| fixture, an input flip-flop on core_clk | `reaches ... clocked by $glbnet$core_clk, not QSPI_SCLK`, exit 1 |
| fixture, an input flip-flop on the falling edge | `reaches ... on the falling edge`, exit 1 |
| fixture without its SDF | `tlsr.sdf does not exist`, exit 1 |

The fixture rows run in `make gate-test`. `make hold-check` with all
eight clocks in one pass over seed 2's SDF found no failure (worst 0.317
ns on core_clk, 42 s). Not checked: SKU B (its runs of b3cd39c were still
routing), the recovery time of the LSR, which the database lacks and for
which we take its set-up (assumed), and any corner other than the SDF's
largest and smallest figures.

## QSPI inputs with the port boxed, SKU A decd586, and SKU B b3cd39c

decd586 keeps the 149 flip-flops of the port's SCLK side in a box at
columns 60 to 76, rows 2 to 10 (`flow/qspi_region.py`), midway between
QSPI_IO[0..1] at column 116 and QSPI_IO[2..3] at column 20. The four SKU A
runs of decd586 (`make pnr SKU=A SEED=n FENCES=0 ANCHOR=1 PARSER_REGIONS=1
SDF=1`) pass all 38 checks:

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| IO set-up, our path, margin | 4.712, 2.657 | 4.896, 2.473 | 5.311, 2.183 | 5.212, 2.157 |
| IO hold, margin | 9.133 | 9.130 | 9.130 | 9.138 |
| CS_N set-up, our path, margin | 4.189, 7.180 | 4.321, 7.048 | 4.414, 7.080 | 4.799, 6.570 |
| CS_N hold, margin | 9.678 | 9.664 | 9.662 | 9.700 |

In ns. The slowest input path fell from 8.035 ns (b3cd39c seed 1) to 4.712
to 5.311 ns, so a master now needs to be valid within 6.157 to 6.657 ns of
its falling edge against the interface's 4.0 ns. SKU B seed 1 of b3cd39c
(slot ports boxed, without the QSPI box) also passes all 38, because its
placer happened to put the port near the middle. `make hold-check` on all
five runs found no hold failure (worst 0.359 ns on every clock but
sram_cap_clk, 0.563 ns there). Not checked: the LSR recovery time
(assumed as before) and corners other than the SDF's.
