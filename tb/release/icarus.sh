#!/bin/sh
# Four-state Icarus run of tc_fpga_top with the ecp5 library bodies (extra plusargs go to vvp)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/verif/icarus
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

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  verdict 1 "iverilog or vvp not on PATH"
  finish
fi

sources="rtl/chip/tc_pkg.sv rtl/lib/common/*.sv rtl/lib/ecp5/*.sv sim/ecp5/*.sv sim/ecp5/*.v
  $(ls rtl/chip/*.sv | grep -v -e tc_pkg.sv)
  rtl/fpga/*.sv tb/release/tb_icarus.sv"

# shellcheck disable=SC2086
iverilog -g2012 -o "$out/tb_icarus.vvp" -s tb_icarus $sources > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects\|sorry: Case unique" "$out/compile.log"
verdict $status "compile in Icarus ($(grep -c sorry "$out/compile.log") sorry notes in compile.log)"
[ $status -ne 0 ] && finish

start=$(date +%s)
vvp -n "$out/tb_icarus.vvp" "$@" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  verdict 1 "simulation did not finish"
else
  verdict "$(echo "$summary" | awk '{print ($3 == 0 && $1 > 0) ? 0 : 1}')" \
    "four-state run ($(( $(date +%s) - start )) s): $summary"
fi
finish
