#!/bin/sh
# Build and run the corner turn and lane array unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/core/unit
mkdir -p "$out"

python3 "$root/tb/unit/core/gen_cases.py" "$out/cases" "$@"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  -O2 --top-module tb_core -Mdir "$out/obj" \
  "$root/rtl/chip/tc_pkg.sv" \
  "$root/rtl/lib/generic/tc_sram_1r1w.sv" \
  "$root/rtl/chip/tc_bcast_stage.sv" \
  "$root/rtl/chip/tc_lane.sv" \
  "$root/rtl/chip/tc_lane_array.sv" \
  "$root/rtl/chip/tc_corner_turn_link.sv" \
  "$root/rtl/chip/tc_corner_turn.sv" \
  "$root/tb/unit/core/tb_core.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

passed=0
failed=0
for folder in "$out"/cases/*/; do
  name=$(basename "$folder")
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then continue; fi
  "$out/obj/Vtb_core" "+case=$folder" > "$out/$name.log" 2>&1 || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "$name: no summary line (see $out/$name.log)"
    failed=$((failed + 1))
    continue
  fi
  grep -E '^(FAIL|cycles per)' "$out/$name.log" | sed "s/^/$name: /" || true
  echo "$name: $summary"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
