#!/usr/bin/env bash
# Check both protocol models, failing on any error or unfinished run
set -u

for tool in rumur cc timeout dirname; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found on PATH"
    exit 1
  fi
done

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../build/protocol}
mkdir -p "$build"

status=0
for model in link_messages admission_pipeline; do
  log=$build/$model.log
  if ! rumur --threads 2 --pack-state off --deadlock-detection stuttering \
       --output "$build/$model.c" "$here/$model.m"; then
    echo "FAIL: $model does not translate"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
    echo "FAIL: $model does not compile"
    status=1
    continue
  fi

  # A run cut off by the time limit has not decided anything, so it fails.
  timeout 300 "$build/$model" > "$log" 2>&1
  rc=$?
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)
  if [ "$rc" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "PASS: $model, ${states} states"
  elif [ "$rc" -eq 124 ]; then
    echo "FAIL: $model ran past 300 s"
    status=1
  else
    echo "FAIL: $model (exit $rc), see $log"
    grep -A2 "error trace for" "$log" | sed -n 3p
    status=1
  fi
done
exit $status
