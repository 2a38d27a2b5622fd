# SRAM model errors in the four-state run

`make tb-fourstate` passed on both SKUs while the two SRAM models logged
456 errors per SKU in the run that plays the processor on link 0, from
29.996 µs on. The target looked only for the testbench's PASS line, so
nothing counted them. The models now count their errors, the testbench
fails on a count that is not zero, and the target fails on any `ERROR`
line in the log.

## Cause

We dumped the SRAM pins, the controller's pin registers and both models
from 29.9 to 30.1 µs. At the first error, the rising SRAM_CLK at
29.996 µs, the pins carried a known write and the model had sampled
exactly that:

```
29976000 tb_fourstate.sram0_a[20:0] 0
29992000 tb_fourstate.sram0_ce_n 0
29992000 tb_fourstate.sram0_we_n 0
29992000 tb_fourstate.sram0_bw_n[3:0] 0
29996000 tb_fourstate.u_sram0.stage1[26:0] 110000000000000000000000000
```

The write data that the model flagged at 30.012 µs was known on all 36 DQ
pins as well. The fault was in the model's check. Icarus 13 can return 1
from `$isunknown` of a bit-select, part-select or concatenation whose bits
are all known. In a short Icarus test with `we_n` and `a` both zero,
`$isunknown({we_n, a})` gave 1, `$isunknown(a)` gave 0 and
`^{we_n, a} === 1'bx` gave 0, and the same call gave 0 once and 1 the next
time. The 156 control errors are every access of the run (39 reads and 39
writes on each SRAM), and the 300 write data errors are most of the 312
lanes written.

No RTL signal carries an unknown to the SRAM pins while CE_N is low, and
the device cannot show these errors. The one unknown on the SRAM pins is
A in deselected cycles. `sram_ctrl` takes `cmd_addr` from the head of the
request queue at every io_clk edge, and while the queue is empty the head
is the next entry of the `async_fifo` store, which the simulation has not
written yet. On the device that RAM holds zeros after configuration, and
the SRAM ignores A while CE_N is high. The testbench allows an unknown A
only then. WE_N and BW_N are gated with `cmd_valid`, so they stay known
although `cmd_write` is unknown in the same cycles.

## Fix

The model tests unknown pins with the XOR of their bits (`^bits ===
1'bx`), which is X exactly when a bit is X or Z, and is never true in
Verilator, where the model also runs. `tb/fourstate/tb_sram_model.sv`
drives one model alone before the two runs: known accesses must give no
error and each planted unknown exactly one.

| Commit | Model check | SKU A | SKU B |
|---|---|---|---|
| ce7e6c4, PASS line only | none | pass, 456 `ERROR` lines not counted | pass, 456 not counted |
| 73acb47, errors counted | fail, 6 of 9 cases (known accesses give 1 to 5 errors) | fail, 456 (sram0 230, sram1 226) | fail, 456 (sram0 230, sram1 226) |
| bb75984, XOR check | pass, 9 of 9 | pass, 0 `ERROR` lines | pass, 0 `ERROR` lines |

On bb75984 both SKUs read ID 544c5352 at 5.64 µs, bring link 0 up at
22.79 µs and get 378 stream bytes back at 36.49 µs. Each model reports 39
reads, 39 writes, no read of an unwritten word and no contention.

The model also runs in the two-state Verilator testbenches, where the new
checks can never fire. `make tb-top TB_SKUS=A` on bb75984 passes 41 of 41
suites and `make sram-test` 11 of 11 (three seeds and eight planted
faults, the DQ contention among them). The logs were not compared with
those of ce7e6c4.

## Not checked

The testbench's own pin checks were not planted with a fault on this
branch. They last failed, as they should, on b3cd39c. The run covers one
flow on link 0, so most of the SRAM traffic patterns of the top-level
suites are not seen in four states. The unknown A of deselected cycles is
left as it is, because the part ignores it.
