#!/bin/sh
# Smoke and skewed-pair training cases on the synthesized netlist of tc_fpga_top (--no-synth reuses the netlist)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/verif/netlist
training=train_skew_jitter_short
synth=1
while [ $# -gt 0 ]; do
  case "$1" in
    --no-synth)  synth=0 ;;
    --build-dir) out=$(mkdir -p "$2" && cd "$2" && pwd); shift ;;
    *) echo "usage: $0 [--no-synth] [--build-dir folder]"; exit 2 ;;
  esac
  shift
done
mkdir -p "$out"
cd "$root"

passed=0
failed=0
verdict() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"; passed=$((passed + 1))
  else
    echo "FAIL $2"; failed=$((failed + 1))
  fi
}
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

if ! command -v yosys-config > /dev/null || ! command -v verilator > /dev/null; then
  verdict 1 "yosys-config or verilator not on PATH"
  finish
fi
datdir=$(yosys-config --datdir)/ecp5

# Reference: both cases on the RTL, beside the synthesis
rm -rf "$out/rtl"
rtl_start=$(date +%s)
python3 tb/top/run.py smoke "$training" --jobs 2 --build-dir "$out/rtl" > "$out/rtl.out" 2>&1 &
rtl_pid=$!

# Synthesis, the same script as the device flow
sources=$(echo rtl/lib/common/*.sv rtl/lib/ecp5/*.sv rtl/chip/tc_pkg.sv \
  $(ls rtl/chip/*.sv | grep -v tc_pkg.sv) rtl/fpga/*.sv)
if [ $synth -eq 1 ]; then
  rm -f "$out/netlist.v"
  start=$(date +%s)
  (cd "$out" && yosys -q -l synth.log -p "read_slang --keep-hierarchy -v $datdir/cells_bb.v --top tc_fpga_top \
      $(for f in $sources; do printf '%s ' "$root/$f"; done); \
      script $root/flow/synth.ys; write_verilog -noattr netlist.v") > "$out/synth.out" 2>&1
  status=$?
  echo "synthesis took $(( $(date +%s) - start )) s"
  verdict $status "synthesis"
fi

wait $rtl_pid
verdict $? "smoke and $training on the RTL ($(( $(date +%s) - rtl_start )) s)"
cat "$out/rtl.out"
if [ ! -s "$out/netlist.v" ]; then
  verdict 1 "no netlist in $out"
  finish
fi

# Copy of the netlist with the MOVE input of link 1 pair 3 tied low, so that its delay
# stays at the 11 taps of DEL_VALUE through the training
edited=$out/move_low
rm -rf "$edited"
mkdir -p "$edited"
python3 - "$out/netlist.v" "$edited/netlist.v" <<'EOF'
import sys

text = open(sys.argv[1]).read()
port = ".MOVE(\\g_link_io[1].u_link_io.delay_move [3])"
if text.count(port) != 1:
    sys.exit(f"{port} found {text.count(port)} times")
open(sys.argv[2], "w").write(text.replace(port, ".MOVE(1'h0)"))
EOF
verdict $? "netlist copy with the DELAYF MOVE of link 1 pair 3 tied low"

# Netlist with the installed cell models, plus ours for the primitives they lack. The
# installed DP16KD is an empty blackbox, so our model is listed first and Verilator keeps
# the first definition of a module. Every EBR would read zero otherwise. The same goes for
# the DQ buffers, whose installed model Verilator does not build.
for folder in "$out" "$edited"; do
  {
    echo "$folder/netlist.v"
    echo tb/release/DP16KD.v
    echo tb/release/TRELLIS_IO.v
    echo "$datdir/cells_sim.v"
    echo "$datdir/../simcells.v"
    ls sim/ecp5/*.sv sim/ecp5/*.v
    echo tb/release/MULT18X18D.v
    echo sim/sdram_model.sv
  } > "$folder/sources.txt"
done

# Both netlists at once. The C++ of a netlist takes over ten minutes to compile at -O2,
# so the netlist is built at -O1 and the edited copy at -Og, which compiles in about half
# the time of -O1. At -O0 its case would run six times slower.
rm -rf "$out/gate" "$edited/gate"
start=$(date +%s)
python3 tb/top/run.py smoke "$training" --jobs 2 --opt-level 1 --build-dir "$out/gate" \
  --sources "$out/sources.txt" --define TB_NETLIST --include "$datdir" --reference "$out/rtl" \
  --timeout 3000 > "$out/gate.out" 2>&1 &
gate_pid=$!
python3 tb/top/run.py "$training" --jobs 1 --opt-level g --build-dir "$edited/gate" \
  --sources "$edited/sources.txt" --define TB_NETLIST --include "$datdir" \
  --reference "$out/rtl" --timeout 3000 > "$edited/gate.out" 2>&1 &
edited_pid=$!

wait $gate_pid
verdict $? "smoke and $training on the netlist ($(( $(date +%s) - start )) s)"
cat "$out/gate.out"

python3 tb/release/compare_reads.py "$out/rtl/$training" "$out/gate/$training" \
  > "$out/reads.out" 2>&1
verdict $? "$training: eye edges, chosen taps and every other register read equal to the RTL"
cat "$out/reads.out"

# Counts of the netlist packets rebuilt from the flags of the model run on the RTL log
summary=$out/gate/summary.json
checked=$(python3 -c 'import json, sys
runs = [c for c in json.load(open(sys.argv[1])) if c["case"] == "smoke"]
print(runs[0]["figures"][0]["counts_checked"])' "$summary" 2>/dev/null)
[ "${checked:-0}" -ge 32 ]
verdict $? "flagged-cell counts of ${checked:-no} netlist packets rebuilt from the model's flags"

grep -q "MODDUP: .*cells_sim.v:.*'DP16KD'" "$out/gate/build.log"
verdict $? "installed DP16KD blackbox replaced by tb/release/DP16KD.v"
grep -q "MODDUP: .*'TRELLIS_IO'" "$out/gate/build.log"
verdict $? "installed TRELLIS_IO replaced by tb/release/TRELLIS_IO.v"

# Self-test: the edited netlist must fail the eye comparison at the pair it changed
wait $edited_pid
echo "$training on the netlist with MOVE tied low, $(( $(date +%s) - start )) s:"
cat "$edited/gate.out"
python3 tb/release/compare_reads.py "$out/rtl/$training" "$edited/gate/$training" \
  > "$edited/reads.out" 2>&1
status=$?
cat "$edited/reads.out"
[ $status -ne 0 ] && grep -Eq "^FAIL eye words.* pair 1\.3 (left|right|chosen) " "$edited/reads.out"
verdict $? "eye comparison fails at pair 1.3 on the netlist with its MOVE tied low"
finish
