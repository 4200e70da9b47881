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

# variant NAME MODEL CONSTANT=VALUE...: a copy of a skew model with its constants set
variant() {
  local copy=$build/$1.m
  cp "$2" "$copy"
  shift 2
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    sed -i "s/^  $constant: .*;\$/  $constant: $value;/" "$copy"
    if [ "$(grep -c "^  $constant: $value;\$" "$copy")" -ne 1 ]; then
      return 1
    fi
  done
  echo "$copy"
}

# run MODEL NAME THREADS EXPECTED CONSTANT=VALUE...: check a copy of a skew model
run() {
  local model=$1 name=$2 threads=$3 expected=$4 copy
  shift 4
  if copy=$(variant "$name" "$model" "$@"); then
    check "$name" "$copy" "$threads" "$expected"
  else
    echo "FAIL: $name could not set its constants" > "$build/$name.result"
  fi
}

coarse=$here/link_skew.m
blocks=$here/link_skew_blocks.m
skew="frame published more than the link skew below the newest"
admission="first frame due for a sub-integration already decided"
lag="frame published more than the lag limit below the newest"

# The largest lags that one and two events reach in the coarse model. The runs with
# these limits must pass and the runs with one less must fail.
one_event_lag=17
two_event_lag=21

# The one-event block run is split by its configuration, as senders at lag 16 and the
# latest arrival quarter of the three senders, each part given as FROM-TO:FROM-TO.
block_parts="0-0:0-3 1-1:0-1 1-1:2-2 1-1:3-3 2-2:0-3"

# Every configuration must fall in exactly one part. One sender is always at lag 0, so
# 0 to 2 senders lag.
for lagging in 0 1 2; do
  for quarter in 0 1 2 3; do
    parts=0
    for part in $block_parts; do
      IFS=:- read -r lagging_from lagging_to latest_from latest_to <<< "$part"
      if [ "$lagging_from" -le "$lagging" ] && [ "$lagging" -le "$lagging_to" ] &&
         [ "$latest_from" -le "$quarter" ] && [ "$quarter" -le "$latest_to" ]; then
        parts=$((parts + 1))
      fi
    done
    if [ "$parts" -ne 1 ]; then
      echo "FAIL: $lagging senders at lag 16 with latest quarter $quarter lie in $parts parts"
      exit 1
    fi
  done
done

# part_name FROM-TO:FROM-TO
part_name() {
  local lagging_from lagging_to latest_from latest_to name
  IFS=:- read -r lagging_from lagging_to latest_from latest_to <<< "$1"
  name=link_skew_blocks_${lagging_from}
  if [ "$lagging_to" -ne "$lagging_from" ]; then
    name=${name}_${lagging_to}
  fi
  name=${name}_lagging
  if [ "$latest_from" -ne 0 ] || [ "$latest_to" -ne 3 ]; then
    name=${name}_q${latest_from}
    if [ "$latest_to" -ne "$latest_from" ]; then
      name=${name}_${latest_to}
    fi
  fi
  echo "$name"
}

rm -f "$build"/*.result

# The runs on four threads go first, one at a time.
runs="link_skew_two_events"
run "$coarse" link_skew_two_events 4 "" \
  TWO_EVENTS=true CHECK_SKEW=false LAG_LIMIT=$two_event_lag PARK=true
for part in $block_parts; do
  name=$(part_name "$part")
  runs="$runs $name"
  IFS=:- read -r lagging_from lagging_to latest_from latest_to <<< "$part"
  run "$blocks" "$name" 4 "" LAGGING_FROM="$lagging_from" LAGGING_TO="$lagging_to" \
    LATEST_FROM="$latest_from" LATEST_TO="$latest_to"
done
runs="$runs link_messages"
check link_messages "$here/link_messages.m" 4 ""

# Then three lanes share the four threads. Failing variants run on one thread, so the
# search is breadth-first and the trace is the shortest.
runs="$runs admission_pipeline link_skew_lag_$one_event_lag"
(
  check admission_pipeline "$here/admission_pipeline.m" 2 ""
  run "$coarse" "link_skew_lag_$one_event_lag" 2 "" CHECK_SKEW=false LAG_LIMIT=$one_event_lag
) &

# A lagging sender that arrives later in its spectrum than a leading one reaches 17, in
# a part whose shortest trace takes 1.2 million states.
runs="$runs link_skew_two_events_lag_$((two_event_lag - 1)) link_skew_blocks_beyond_lag"
(
  run "$coarse" "link_skew_two_events_lag_$((two_event_lag - 1))" 1 "$lag" \
    TWO_EVENTS=true CHECK_SKEW=false LAG_LIMIT=$((two_event_lag - 1))
  run "$blocks" link_skew_blocks_beyond_lag 1 "$skew" BEYOND_LAG=true \
    LAGGING_FROM=1 LAGGING_TO=1 LATEST_FROM=1 LATEST_TO=1
) &

# The coarse one-event run takes one spectrum from every link in a step, a corner turn
# that the chip does not have.
runs="$runs link_skew_one_spectrum_a_step link_skew_no_hold link_skew_no_hold_admission"
runs="$runs link_skew_timeout_130us link_skew_lag_$((one_event_lag - 1))"
runs="$runs link_skew_two_events_no_hold link_skew_blocks_no_rate"
(
  run "$coarse" link_skew_one_spectrum_a_step 1 "$skew"
  run "$coarse" link_skew_no_hold 1 "$skew" VARIANT=1
  run "$coarse" link_skew_no_hold_admission 1 "$admission" VARIANT=1 CHECK_SKEW=false
  run "$coarse" link_skew_timeout_130us 1 "$skew" VARIANT=2
  run "$coarse" "link_skew_lag_$((one_event_lag - 1))" 1 "$lag" \
    CHECK_SKEW=false LAG_LIMIT=$((one_event_lag - 1))
  run "$coarse" link_skew_two_events_no_hold 1 "$admission" \
    VARIANT=1 TWO_EVENTS=true CHECK_SKEW=false
  run "$blocks" link_skew_blocks_no_rate 1 "$skew" VARIANT=1 EARLY_DOWN=false \
    LAGGING_FROM=2 LAGGING_TO=2 LATEST_FROM=0 LATEST_TO=0
) &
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

# a run started in a lane but missing from the list above
for result in "$build"/*.result; do
  name=$(basename "$result" .result)
  if [ -e "$result" ] && ! [[ " $runs " == *" $name "* ]]; then
    echo "FAIL: $name is not listed"
    status=1
  fi
done
exit $status
