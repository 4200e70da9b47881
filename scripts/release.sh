#!/usr/bin/env bash
# Release run: every full-size result from committed files, outside CI
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=build/release
rm -rf "$out"
mkdir -p "$out"

run_step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo PASS > "$out/$name.result"
  else
    echo FAIL > "$out/$name.result"
  fi
  echo $(( $(date +%s) - start )) > "$out/$name.seconds"
}

# Device flow on four cores, simulations beside it on about four more
run_step device make device &

(
  run_step coverage bash tb/release/coverage.sh
  run_step netlist bash tb/release/netlist.sh
  run_step four-state bash tb/release/icarus.sh
) &

(
  run_step top-release python3 tb/top/run.py --suite release --jobs 3
  run_step flag-quality python3 model/flag_quality.py
) &

# The full trace readback is the longest simulation, so it has a chain of its own
(
  run_step trace-full bash tb/unit/trace/run_full.sh
  run_step protocol-model bash protocol/run.sh
) &

wait

# Summary
passed=0
failed=0
for name in device coverage netlist trace-full four-state top-release flag-quality protocol-model; do
  result=$(cat "$out/$name.result" 2>/dev/null || echo FAIL)
  seconds=$(cat "$out/$name.seconds" 2>/dev/null || echo "?")
  last=$(grep -E '[0-9]+ passed, [0-9]+ failed|passed|failed' "$out/$name.log" 2>/dev/null | tail -1)
  printf '%-5s %-15s %6s s  %s\n' "$result" "$name" "$seconds" "$last"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "release: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
