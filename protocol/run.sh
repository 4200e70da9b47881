#!/usr/bin/env bash
# Check the protocol models, failing on any error, unfinished run or variant that passes
set -u

for tool in rumur cc timeout dirname sed grep; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found on PATH"
    exit 1
  fi
done

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../build/protocol}
mkdir -p "$build"

# check NAME SOURCE THREADS EXPECTED, where EXPECTED is empty for a run that must
# find no error, or the assertion text that the run must stop on. The outcome
# goes to NAME.result, because runs may go on in the background.
check() {
  local name=$1 source=$2 threads=$3 expected=$4
  local log=$build/$name.log
  local result=$build/$name.result
  if ! rumur --threads "$threads" --pack-state off --deadlock-detection stuttering \
       --output "$build/$name.c" "$source"; then
    echo "FAIL: $name does not translate" > "$result"
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL: $name does not compile" > "$result"
    return
  fi

  # A run cut off by the time limit has not decided anything, so it fails.
  local start=$SECONDS
  timeout 300 "$build/$name" > "$log" 2>&1
  local rc=$?
  local took=$((SECONDS - start))
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)
  if [ "$rc" -eq 124 ]; then
    echo "FAIL: $name ran past 300 s" > "$result"
  elif [ -z "$expected" ] && [ "$rc" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "PASS: $name, ${states} states, ${took} s" > "$result"
  elif [ -n "$expected" ] && [ "$rc" -ne 0 ] &&
       grep -q "Assertion failed: .*: $expected\$" "$log"; then
    echo "PASS: $name fails as expected ($expected), ${states} states, ${took} s" > "$result"
  elif [ -n "$expected" ] && [ "$rc" -eq 0 ]; then
    echo "FAIL: $name should fail with \"$expected\" but passes" > "$result"
  else
    echo "FAIL: $name (exit $rc), see $log" > "$result"
    grep -A2 "error trace for" "$log" | sed -n 3p >> "$result"
  fi
}

# variant NAME VARIANT CHECK_SKEW: a copy of the skew model with its constants set
variant() {
  local copy=$build/$1.m
  sed -e "s/^  VARIANT: 0;/  VARIANT: $2;/" -e "s/^  CHECK_SKEW: true;/  CHECK_SKEW: $3;/" \
    "$here/link_skew.m" > "$copy"
  if ! grep -q "^  VARIANT: $2;" "$copy" || ! grep -q "^  CHECK_SKEW: $3;" "$copy"; then
    return 1
  fi
  echo "$copy"
}

# The largest model runs beside the others, so two runs of two threads share the
# machine at any time.
rm -f "$build"/*.result
check link_messages "$here/link_messages.m" 2 "" &

check admission_pipeline "$here/admission_pipeline.m" 2 ""
check link_skew "$here/link_skew.m" 2 ""

# Failing variants run on one thread, so the search is breadth-first and the
# trace is the shortest.
skew="frame published more than the link skew below the newest"
admission="first frame due for a sub-integration already decided"
runs="link_messages admission_pipeline link_skew"
for run in "link_skew_no_hold 1 true $skew" \
           "link_skew_no_hold_admission 1 false $admission" \
           "link_skew_timeout_130us 2 true $skew"; do
  read -r name number check_skew expected <<< "$run"
  runs="$runs $name"
  if copy=$(variant "$name" "$number" "$check_skew"); then
    check "$name" "$copy" 1 "$expected"
  else
    echo "FAIL: $name could not set its constants" > "$build/$name.result"
  fi
done
wait

status=0
for name in $runs; do
  if [ -s "$build/$name.result" ]; then
    cat "$build/$name.result"
    if grep -q "^FAIL" "$build/$name.result"; then
      status=1
    fi
  else
    echo "FAIL: $name left no result"
    status=1
  fi
done
exit $status
