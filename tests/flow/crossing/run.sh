#!/usr/bin/env bash
# Crossing check tests on a small routed design whose crossings are known
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/crossing_tests
check=$root/flow/crossing_check.py
table=$here/crossings.csv
options=(--clocks "$here/clock_table.csv")

passed=0
failed=0
passing=" "
pass() {
  echo "PASS $1: $2"
  passed=$((passed + 1))
}
fail() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}
results() {
  python3 "$here/results.py" "$@"
}

if [ ! -f "$check" ]; then
  fail check_present "flow/crossing_check.py not found"
  finish
fi

# Synthesis
for tool in yosys nextpnr-ecp5; do
  command -v $tool > /dev/null || { fail build "$tool not on PATH"; finish; }
done
rm -rf "$out"
mkdir -p "$out/tables"
if ! yosys -q -l "$out/synth.log" \
     -p "read_slang $here/crossing_test_top.sv --top crossing_test_top; \
         script $here/synth.ys; write_json $out/crossing_test_top.json" > /dev/null 2>&1; then
  fail build "synthesis (see synth.log)"
  finish
fi

# Place and route, two seeds
for seed in 1 2; do
  mkdir -p "$out/seed$seed"
  if ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/crossing_test_top.json" \
       --lpf "$here/crossing_test_top.lpf" --threads 1 --seed $seed \
       --write "$out/seed$seed/routed.json" --report "$out/seed$seed/report.json" \
       -l "$out/seed$seed/nextpnr.log" > /dev/null 2>&1; then
    fail build "nextpnr seed $seed (see seed$seed/nextpnr.log)"
    finish
  fi
done

# Each run starts from the nextpnr files alone, so any other JSON in a seed folder is the
# check's own output from that run.
run_check() {
  local name=$1
  shift
  find "$out" -mindepth 2 -path "$out/seed*" -name '*.json' \
    ! -name routed.json ! -name report.json -delete
  (cd "$root" && timeout 120 python3 "$check" routed "${options[@]}" "$@") > "$out/$name.log" 2>&1
  code=$?
}

# The line that gives the check's reason, not its own count of rows
last_line() {
  local lines
  lines=$(grep -v -E '^\s*$|[0-9]+ passed, [0-9]+ failed' "$out/$1.log")
  echo "$lines" | grep -i -E 'fail|error' | tail -n 1 | grep . || echo "$lines" | tail -n 1
}

# An exit from a signal, a time-out or a Python traceback is a crash, never a failure
crashed() {
  [ "$code" -ge 124 ] || grep -q '^Traceback' "$out/$1.log"
}

expect_pass() {
  local name=$1
  shift
  run_check "$name" "$@"
  if [ "$code" -eq 0 ]; then
    pass "$name" "exit 0"
    passing="$passing $name "
  else
    fail "$name" "exit $code, $(last_line "$name")"
  fi
}

# A failure counts only when its control, the same run without the defect, has passed
expect_fail() {
  local name=$1 control=$2
  shift 2
  run_check "$name" "$@"
  if crashed "$name"; then
    fail "$name" "crashed with exit $code, $(last_line "$name")"
  elif [ "$code" -eq 0 ]; then
    fail "$name" "exit 0"
  elif [[ $passing != *" $control "* ]]; then
    fail "$name" "exit $code, but its control $control did not pass"
  else
    pass "$name" "exit $code, $(last_line "$name")"
  fi
}

# Command line with no clock table
# The check finds the design's clocks through --clocks. This case leaves it out, as the
# check's description does, and expects the correct table to pass all the same.
saved=("${options[@]}")
options=()
expect_pass command_without_clocks_passes --table "$table" "$out/seed1" "$out/seed2"
options=("${saved[@]}")

# Correct table, both seeds
expect_pass correct_table_passes --table "$table" "$out/seed1" "$out/seed2"
for seed in 1 2; do
  if listed=$(results rows "$out/seed$seed" "$table" 2>&1); then
    pass json_lists_every_row_seed$seed "$listed"
  else
    fail json_lists_every_row_seed$seed "$listed"
  fi
done

# Single-path pair against nextpnr
for seed in 1 2; do
  name=single_path_pair_seed$seed
  if ! measured=$(results delay "$out/seed$seed" handshake_request 2>&1); then
    fail $name "$measured"
  elif ! reference=$(results pair "$out/seed$seed" clk_b clk_c 2>&1); then
    fail $name "$reference"
  elif awk -v a="$measured" -v b="$reference" 'BEGIN { d = a - b; exit !(d <= 0.01 && d >= -0.01) }'; then
    pass $name "check $measured ns, nextpnr clk_b -> clk_c $reference ns"
  else
    fail $name "check $measured ns, nextpnr clk_b -> clk_c $reference ns"
  fi
done
for seed in 1 2; do
  if compared=$(results pairs "$out/seed$seed" "$table" 2>&1); then
    pass every_row_matches_its_pair_seed$seed "every row within 0.01 ns"
  else
    fail every_row_matches_its_pair_seed$seed "$(echo "$compared" | tail -n 1)"
  fi
  echo "$compared" | sed 's/^/    /'
done

# Bounds 0.01 ns either side of the 90 % level, on seed 1
bound_tests() {
  local crossing=$1 from=$2 to=$3 label=$4 delay above below
  if ! delay=$(results pair "$out/seed1" "$from" "$to" 2>&1); then
    fail ${label}_just_above_fails "$delay"
    fail ${label}_just_below_passes "$delay"
    return
  fi
  above=$(awk -v d="$delay" 'BEGIN { printf "%.4f", (d - 0.01) / 0.9 }')
  below=$(awk -v d="$delay" 'BEGIN { printf "%.4f", (d + 0.01) / 0.9 }')
  echo "    $crossing: nextpnr $delay ns, bounds $above ns and $below ns"
  results table "$table" "$crossing" "$above" "$out/tables/${label}_above.csv"
  results table "$table" "$crossing" "$below" "$out/tables/${label}_below.csv"
  expect_pass ${label}_just_below_passes --table "$out/tables/${label}_below.csv" "$out/seed1"
  expect_fail ${label}_just_above_fails ${label}_just_below_passes \
    --table "$out/tables/${label}_above.csv" "$out/seed1"
}
bound_tests handshake_request clk_b clk_c bound
bound_tests clear_reset clk_a clk_c long_bound

# Rows that name the wrong cells
{ cat "$table"; echo "stale_pointer,clk_a,clk_b,read_gray_*,gray_meta_*,4.0,no such launch"; } \
  > "$out/tables/launch_unmatched.csv"
{ cat "$table"; echo "crossed_capture,clk_a,clk_b,write_gray_*,acknowledge_meta_*,4.0,capture fed from clk_c"; } \
  > "$out/tables/capture_undriven.csv"
{ cat "$table"; echo "second_stage,clk_a,clk_b,write_gray_*,gray_sync_*,4.0,capture one flop too late"; } \
  > "$out/tables/capture_second_stage.csv"
expect_fail launch_unmatched_fails correct_table_passes \
  --table "$out/tables/launch_unmatched.csv" "$out/seed1"
expect_fail capture_undriven_fails correct_table_passes \
  --table "$out/tables/capture_undriven.csv" "$out/seed1"
expect_fail capture_second_stage_fails correct_table_passes \
  --table "$out/tables/capture_second_stage.csv" "$out/seed1"

# Reset assertion without a bound
# The correct table passes with this row far above the 4.0 ns that every other row must
# meet. Given that bound, the same row must fail.
if reset=$(results pair "$out/seed1" clk_a clk_c 2>&1) \
   && awk -v d="$reset" 'BEGIN { exit !(d > 4.0) }'; then
  expect_pass none_row_long_delay_passes --table "$table" "$out/seed1"
else
  fail none_row_long_delay_passes "reset assertion not above 4.0 ns on seed 1: $reset"
fi
results table "$table" clear_reset 4.0 "$out/tables/reset_bounded.csv"
expect_fail none_row_given_bound_fails correct_table_passes \
  --table "$out/tables/reset_bounded.csv" "$out/seed1"

# Inputs that cannot be read
mkdir -p "$out/seed_missing" "$out/seed_truncated"
cp "$out/seed1/report.json" "$out/seed1/nextpnr.log" "$out/seed_missing/"
cp "$out/seed1/report.json" "$out/seed1/nextpnr.log" "$out/seed_truncated/"
head -c 100000 "$out/seed1/routed.json" > "$out/seed_truncated/routed.json"
results table "$table" handshake_request "4 ns" "$out/tables/bad_bound.csv"
expect_fail missing_table_fails correct_table_passes \
  --table "$out/tables/absent.csv" "$out/seed1"
expect_fail bad_bound_fails correct_table_passes \
  --table "$out/tables/bad_bound.csv" "$out/seed1"
expect_fail missing_routed_json_fails correct_table_passes \
  --table "$table" "$out/seed1" "$out/seed_missing"
expect_fail truncated_routed_json_fails correct_table_passes \
  --table "$table" "$out/seed1" "$out/seed_truncated"

finish
