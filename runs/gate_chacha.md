# ChaCha20-Poly1305 core as a netlist

`make engine-gate` synthesizes the core inside `engine_tb_top` with the
flow's `synth_ecp5 -nowidelut`, writes it out with `write_verilog -noattr`
and runs the core testbench (`tb/engine/engine_tb.cpp`, seed 1) on it under
Verilator with `+verilator+rand+reset+2`, so every value that nothing sets
starts random. The cells come from Yosys's `common_sim.vh` and
`ccu2c_sim.vh` and from our models in `tb/gate/ecp5_prims.sv`. Every run
below is on commit 590db67 with this worktree's `mk/gate.mk`.

## The early mismatch

The core's out-of-context run record ("Not met and not run after run 18")
notes one netlist simulation, of the run 6 netlist, with Yosys's ECP5 cell
library and a behavioural MULT18X18D, that gave wrong ciphertext and byte
counts and was never explained. That netlist predates the DP16KD instances
of run 11, and runs 2 and 10 of the same record already name block RAM, so
Yosys had inferred DP16KD there. Neither the netlist nor that multiplier
model was kept.

In Yosys 0.69, `cells_sim.v` declares DP16KD with `(* blackbox *)` and
nothing but its ports and parameters, and MULT18X18D exists only in
`cells_bb.v`, just as empty. Verilator builds such a module without
complaint and never drives its outputs, so they keep the value its X
initialization gives them. Every word read from an empty DP16KD is then
one constant, whatever was written. The byte count of each ciphertext beat
is stored in the ciphertext queue (`u_ct_fifo`, 134 bits in four DP16KD)
and comes back as `ctq_data[132:128]`, which drives `out_bytes`. The
constant shows up there first:

| Initial values | First failure with Yosys's `cells_sim.v` and `cells_bb.v` |
|---|---|
| `+verilator+rand+reset+0` | `out_bytes 0 outside 1 to 16` |
| `+verilator+rand+reset+1` | `out_bytes 31 outside 1 to 16` |
| `+verilator+rand+reset+2`, seeds 1, 2, 3 | `out_bytes` 19, 18, 28 |

An empty MULT18X18D breaks only the Poly1305 products. Lengths and
ciphertext then come out right and each record differs from its first tag
byte on (byte 7 of a 23-byte record, byte 4,102 of a 4,118-byte one), in all
ten failing checks.

## Runs

We swapped one cell model at a time for Yosys's declaration
(`GATE_BLACKBOX`, new in `mk/gate.mk`, with `GATE_DIR` moved). The last two
rows use a netlist shaped like run 6's: the same RTL read without
`SYNTHESIS`, so that Yosys infers the block RAM and the multipliers (12
DP16KD, 16 MULT18X18D). It was built by hand with the Verilator command of
`mk/gate.mk`, once with our models and once with Yosys's `cells_sim.v` and
our MULT18X18D, which is the setup the run 6 simulation describes. The
netlist was written by:

```
yosys -p "read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
  read_slang -D TB_CHACHA rtl/common/tlsr_pkg.sv rtl/common/async_fifo.sv \
    rtl/common/cdc_sync.sv rtl/common/ecp5_cells.sv rtl/engine/chacha_*.sv \
    rtl/engine/poly1305_mac.sv tb/engine/engine_tb_top.sv --top engine_tb_top; \
  synth_ecp5 -top engine_tb_top -nowidelut; write_verilog -noattr netlist.v"
```

| Netlist | DP16KD | MULT18X18D | Checks passed | First failure |
|---|---|---|---|---|
| cells instantiated | ours | ours | 10 of 10 | |
| cells instantiated | Yosys, empty | ours | 0 of 10 | `lengths-chacha20: cycle 104: out_bytes 19 outside 1 to 16` |
| cells instantiated | ours | Yosys, empty | 0 of 10 | `lengths-chacha20: cycle 157: record of 1 content bytes ... first difference at byte 7` |
| cells instantiated | Yosys, empty | Yosys, empty | 0 of 10 | `out_bytes 19` at cycle 104 |
| inferred | Yosys `cells_sim.v`, empty | ours | 0 of 10 | `out_bytes 19` at cycle 104 |
| inferred | ours | ours | 10 of 10 | |

The first four rows are `make engine-gate GATE_CORES=chacha` with
`GATE_BLACKBOX` unset, `DP16KD`, `MULT18X18D` and both. With it unset the
AES-GCM core passed 13 of 13 as well, and the four blocks of `u_context`
saw 4 same-edge accesses each, as before.

## Cause

The early mismatch came from Yosys's empty DP16KD, not from the RTL and
not from the multiplier. The run 6 simulation used a behavioural
MULT18X18D, and the symptom it recorded, wrong byte counts as well as
wrong ciphertext, is what an empty DP16KD gives and an empty multiplier
does not. The fifth row repeats that setup on an inferred netlist and fails
in the same way, and the same netlist passes with our DP16KD model. The
earlier note in the testbench document named both cells, which holds for
the check today but not for that run.

The difference is gone with the models of `tb/gate/ecp5_prims.sv`, because
they give DP16KD and MULT18X18D a behaviour. They follow our own reading of
the two cells, the same one as the RTL's behavioural branch, so a
misreading shared by both would not show in this check.

## Seen on the way

Yosys 0.69 put the output register into all 12 inferred DP16KD
(`REGMODE_A` and `REGMODE_B` are `OUTREG`). The comment in `chacha_ram`
says that Yosys maps block RAM without it, which is why the cells are
instantiated there. That may have held for the Yosys of run 10. We did not
check it further.

## The SKU B netlist

The whole SKU B netlist of 590db67, with both ChaCha20-Poly1305 slots, also
passes `smoke` (`make tb-gate GATE_SKUS=B`, about 20 minutes for synthesis
and a build with two jobs): 51 records with the suite's own flows, which use AES-GCM, and 60
records with `GATE_ARGS="+limit_us=1000 +suites=4"`, where every flow uses
ChaCha20-Poly1305, 36,000 content bytes each and none refused.

## Not run

SKU A's netlist was not rerun, since its engines are AES-GCM only. The run 6
netlist itself no longer exists, so the early run is matched by its
recorded symptom and setup, not repeated.
