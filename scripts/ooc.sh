#!/bin/bash
# Out-of-context timing of one unit: ooc.sh TOP MHZ OUTDIR FILE...
# LPF=file adds per-clock FREQUENCY constraints for units with several clocks
set -euo pipefail
top=$1; mhz=$2; out=$3; shift 3
mkdir -p "$out"
yosys -q -l "$out/synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_slang -D SYNTHESIS $* --top $top; setattr -unset syn_useioff; proc; techmap -map flow/compares.v t:\$le t:\$gt; synth_ecp5 -top $top -nowidelut -run :map_gates; techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=6 %i; synth_ecp5 -top $top -nowidelut -run map_gates:map_ffs; script flow/fold_resets.ys; synth_ecp5 -top $top -nowidelut -run map_ffs:; write_json $out/$top.json; tee -o $out/stat.txt stat"
python3 "$(dirname "$0")/carry_ends.py" "$out/$top.json" "$out/$top.json" > /dev/null
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$top.json" \
  --out-of-context --freq "$mhz" --placer "${PLACER:-static}" --seed "${SEED:-1}" \
  --report "$out/report.json" --log "$out/pnr.log" ${LPF:+--lpf $LPF} ${NEXTPNR_ARGS:-} >/dev/null 2>&1 || {
  echo "nextpnr failed, see $out/pnr.log"; tail -20 "$out/pnr.log"; exit 1; }
grep -E "Max frequency for clock|Info: Device utilisation|LUT4|TRELLIS_FF|DP16KD|MULT18" "$out/pnr.log" | tail -12
