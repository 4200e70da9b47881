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

# variant NAME CONSTANT=VALUE...: a copy of the skew model with its constants set
variant() {
  local copy=$build/$1.m
  shift
  cp "$here/link_skew.m" "$copy"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    sed -i "s/^  $constant: .*;\$/  $constant: $value;/" "$copy"
    if [ "$(grep -c "^  $constant: $value;\$" "$copy")" -ne 1 ]; then
      return 1
    fi
  done
  echo "$copy"
}

# run NAME THREADS EXPECTED CONSTANT=VALUE...: check a copy of the skew model
run() {
  local name=$1 threads=$2 expected=$3 copy
  shift 3
  runs="$runs $name"
  if copy=$(variant "$name" "$@"); then
    check "$name" "$copy" "$threads" "$expected"
  else
    echo "FAIL: $name could not set its constants" > "$build/$name.result"
  fi
}

skew="frame published more than the link skew below the newest"
admission="first frame due for a sub-integration already decided"
lag="frame published more than the lag limit below the newest"

# The largest lags that one and two events reach. The runs with these limits must
# pass and the runs with one less must fail.
one_event_lag=17
two_event_lag=21

rm -f "$build"/*.result
runs=""

# The two-event run takes all four threads alone.
run link_skew_two_events 4 "" TWO_EVENTS=true CHECK_SKEW=false LAG_LIMIT=$two_event_lag

# The messages model runs beside the others, so two runs of two threads share the
# machine at any time.
runs="$runs link_messages admission_pipeline link_skew"
check link_messages "$here/link_messages.m" 2 "" &
check admission_pipeline "$here/admission_pipeline.m" 2 ""
check link_skew "$here/link_skew.m" 2 ""
run "link_skew_lag_$one_event_lag" 2 "" CHECK_SKEW=false LAG_LIMIT=$one_event_lag

# Failing variants run on one thread, so the search is breadth-first and the
# trace is the shortest.
run link_skew_no_hold 1 "$skew" VARIANT=1
run link_skew_no_hold_admission 1 "$admission" VARIANT=1 CHECK_SKEW=false
run link_skew_timeout_130us 1 "$skew" VARIANT=2
run "link_skew_lag_$((one_event_lag - 1))" 1 "$lag" CHECK_SKEW=false LAG_LIMIT=$((one_event_lag - 1))
run "link_skew_two_events_lag_$((two_event_lag - 1))" 1 "$lag" \
  TWO_EVENTS=true CHECK_SKEW=false LAG_LIMIT=$((two_event_lag - 1))
run link_skew_two_events_no_hold 1 "$admission" VARIANT=1 TWO_EVENTS=true CHECK_SKEW=false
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
