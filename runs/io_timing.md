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
