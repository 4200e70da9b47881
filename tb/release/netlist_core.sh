#!/bin/sh
# Corner turn unit testbench on the synthesized netlist of tc_corner_turn
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/verif/netlist_core
while [ $# -gt 0 ]; do
  case "$1" in
    --build-dir) out=$(mkdir -p "$2" && cd "$2" && pwd); shift ;;
    *) echo "usage: $0 [--build-dir folder]"; exit 2 ;;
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

# Synthesis of the corner turn alone, top renamed so the wrapper can take its ports
rm -f "$out/netlist.v"
yosys -q -l "$out/synth.log" -p "read_slang -v $datdir/cells_bb.v --top tc_corner_turn \
    $root/rtl/lib/common/tc_sync.sv $root/rtl/lib/common/tc_reset_sync.sv \
    $root/rtl/lib/ecp5/tc_sram_1r1w.sv $root/rtl/chip/tc_pkg.sv \
    $root/rtl/chip/tc_corner_turn_link.sv $root/rtl/chip/tc_corner_turn.sv; \
    hierarchy -check -top tc_corner_turn; synth_ecp5 -nowidelut -top tc_corner_turn; \
    rename tc_corner_turn tc_corner_turn_gate; write_verilog -noattr $out/netlist.v" \
  > "$out/synth.out" 2>&1
verdict $? "synthesis of tc_corner_turn"
if [ ! -s "$out/netlist.v" ]; then
  verdict 1 "no netlist in $out"
  finish
fi

python3 tb/unit/core/gen_cases.py "$out/cases" > "$out/cases.log" 2>&1
verdict $? "case generation"

# Lane array stays RTL. DP16KD.v goes ahead of the installed blackbox of the same name.
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  -O2 --top-module tb_core -Mdir "$out/obj" -I"$datdir" \
  rtl/chip/tc_pkg.sv rtl/lib/generic/tc_sram_1r1w.sv rtl/chip/tc_bcast_stage.sv \
  rtl/chip/tc_lane.sv rtl/chip/tc_lane_array.sv \
  "$out/netlist.v" tb/release/tc_corner_turn_gate.sv tb/release/DP16KD.v \
  "$datdir/cells_sim.v" tb/unit/core/tb_core.sv > "$out/build.log" 2>&1
status=$?
verdict $status "testbench build with the netlist"
[ $status -ne 0 ] && finish
grep -q "MODDUP: .*cells_sim.v:.*'DP16KD'" "$out/build.log"
verdict $? "installed DP16KD blackbox replaced by tb/release/DP16KD.v"

for folder in "$out"/cases/*/; do
  name=$(basename "$folder")
  "$out/obj/Vtb_core" "+case=$folder" > "$out/$name.log" 2>&1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
  grep -E '^FAIL' "$out/$name.log" | head -5 | sed "s/^/  $name: /"
  verdict "$(echo "${summary:-0 passed, 1 failed}" | awk '{print ($3 == 0 && $1 > 0) ? 0 : 1}')" \
    "$name on the netlist: ${summary:-no summary line}"
done

finish
