#!/bin/sh
# Smoke case on the synthesized netlist of tc_fpga_top (--no-synth reuses the netlist)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/verif/netlist
case_name=smoke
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
if [ ! -s "$out/netlist.v" ]; then
  verdict 1 "no netlist in $out"
  finish
fi

# Reference: the same case on the RTL, whose log gives the expected packets
start=$(date +%s)
python3 tb/top/run.py "$case_name" --jobs 2 --build-dir "$out/rtl" > "$out/rtl.out" 2>&1
verdict $? "$case_name on the RTL ($(( $(date +%s) - start )) s)"

# Netlist with the installed cell models, plus ours for the primitives they lack. The
# installed DP16KD is an empty blackbox, so our model is listed first and Verilator keeps
# the first definition of a module. Every EBR would read zero otherwise.
{
  echo "$out/netlist.v"
  echo tb/release/DP16KD.v
  echo "$datdir/cells_sim.v"
  echo "$datdir/../simcells.v"
  ls sim/ecp5/*.sv sim/ecp5/*.v
  echo tb/release/MULT18X18D.v
  echo sim/sdram_model.sv
} > "$out/sources.txt"

start=$(date +%s)
python3 tb/top/run.py "$case_name" --jobs 2 --build-dir "$out/gate" --sources "$out/sources.txt" \
  --define TB_NETLIST --include "$datdir" --reference "$out/rtl" --timeout 3000 \
  > "$out/gate.out" 2>&1
verdict $? "$case_name on the netlist ($(( $(date +%s) - start )) s)"
cat "$out/gate.out"

# Counts of the netlist packets rebuilt from the flags of the model run on the RTL log
summary=$out/gate/summary.json
checked=$(python3 -c 'import json, sys
print(json.load(open(sys.argv[1]))[0]["figures"][0]["counts_checked"])' "$summary" 2>/dev/null)
[ "${checked:-0}" -ge 32 ]
verdict $? "flagged-cell counts of ${checked:-no} netlist packets rebuilt from the model's flags"

grep -q "MODDUP: .*cells_sim.v:.*'DP16KD'" "$out/gate/build.log"
verdict $? "installed DP16KD blackbox replaced by tb/release/DP16KD.v"
finish
