#!/usr/bin/env bash
# Crossing check tests on small routed designs whose crossings are known
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/crossing_tests
check=$root/flow/crossing_check.py
table=$here/crossings.csv
glitch_table=$here/glitch_crossings.csv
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

# Synthesis and routing
# Every design and fault is built once and routed into its own folder, and the cases
# below share these folders.
for tool in yosys nextpnr-ecp5; do
  command -v $tool > /dev/null || { fail build "$tool not on PATH"; finish; }
done
rm -rf "$out"
mkdir -p "$out/tables"

synthesize() {
  local name=$1 top=$2 fault=$3 script=$4
  yosys -q -l "$out/$name.log" \
    -p "read_slang $here/$top.sv --top $top -G FAULT=\"$fault\"; $script; write_json $out/$name.json" \
    > /dev/null 2>&1 || { fail build "synthesis of $name (see $name.log)"; finish; }
}

place_and_route() {
  local name=$1 lpf=$2 folder=$3 seed=$4
  mkdir -p "$folder"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$name.json" \
    --lpf "$here/$lpf" --threads 1 --seed $seed \
    --write "$folder/routed.json" --report "$folder/report.json" \
    -l "$folder/nextpnr.log" > /dev/null 2>&1 \
    || { fail build "nextpnr on $name seed $seed (see $folder/nextpnr.log)"; finish; }
}

synthesize crossing_test_top crossing_test_top none "script $here/synth.ys"
place_and_route crossing_test_top crossing_test_top.lpf "$out/seed1" 1
place_and_route crossing_test_top crossing_test_top.lpf "$out/seed2" 2
synthesize parity crossing_test_top parity "script $here/synth.ys"
place_and_route parity crossing_test_top.lpf "$out/parity" 1

glitch_faults="or xor gate reset_xor reset_or reset_data"
synthesize glitch glitch_test_top none "synth_ecp5 -top glitch_test_top"
place_and_route glitch glitch_test_top.lpf "$out/glitch" 1
for fault in $glitch_faults; do
  synthesize glitch_$fault glitch_test_top $fault "synth_ecp5 -top glitch_test_top"
  place_and_route glitch_$fault glitch_test_top.lpf "$out/glitch_$fault" 1
done

# Each run starts from the nextpnr files alone, so any other JSON in a seed folder is the
# check's own output from that run.
run_check() {
  local name=$1
  shift
  find "$out" -mindepth 2 -name '*.json' ! -name routed.json ! -name report.json -delete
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

# The first of the given cases that has not passed
missing_control() {
  local control
  for control in $1; do
    [[ $passing == *" $control "* ]] || { echo "$control"; return; }
  done
}

# A failure counts only when its controls, the same run without the defect and the
# netlist check of the fault, have passed. This prints why a run does not count.
failure_problem() {
  local name=$1 missing
  missing=$(missing_control "$2")
  if crashed "$name"; then
    echo "crashed with exit $code, $(last_line "$name")"
  elif [ "$code" -eq 0 ]; then
    echo "exit 0"
  elif [ -n "$missing" ]; then
    echo "exit $code, but its control $missing did not pass"
  fi
}

expect_fail() {
  local name=$1 controls=$2 problem
  shift 2
  run_check "$name" "$@"
  problem=$(failure_problem "$name" "$controls")
  if [ -n "$problem" ]; then
    fail "$name" "$problem"
  else
    pass "$name" "exit $code, $(last_line "$name")"
  fi
}

# A glitch-rule fault must fail its own row on its one seed, and nothing else
expect_row_fail() {
  local name=$1 controls=$2 crossing=$3 folder=$4 problem others named
  shift 4
  run_check "$name" "$@" "$folder"
  problem=$(failure_problem "$name" "$controls")
  others=$(grep '^FAIL ' "$out/$name.log" | grep -v "^FAIL $crossing: " | head -n 1)
  named=$(results failures "$folder" 2>&1)
  if [ -n "$problem" ]; then
    fail "$name" "$problem"
  elif ! grep -q "^FAIL $crossing: " "$out/$name.log"; then
    fail "$name" "exit $code, no FAIL line for $crossing, $(last_line "$name")"
  elif [ -n "$others" ]; then
    fail "$name" "exit $code, also $others"
  elif [ "$named" != "$crossing" ]; then
    fail "$name" "exit $code, crossings.json failures name: $named"
  elif ! tail -n 1 "$out/$name.log" | grep -q -x 'crossings: 0 passed, 1 failed'; then
    fail "$name" "exit $code, last line: $(tail -n 1 "$out/$name.log")"
  else
    pass "$name" "exit $code, $(grep -m 1 "^FAIL $crossing: " "$out/$name.log")"
  fi
}

# The logic ahead of a capture pin in a synthesized netlist
expect_shape() {
  local name=$1 netlist=$2 capture=$3 pin=$4 expected=$5 shown
  if shown=$(results shape "$out/$netlist.json" "$capture" "$pin" "$expected" 2>&1); then
    pass "$name" "$(echo "$shown" | head -n 1)"
    passing="$passing $name "
    echo "$shown" | tail -n +2 | sed 's/^/    /'
  else
    fail "$name" "$(echo "$shown" | grep -m 1 'unexpected' || echo "$shown" | head -n 1)"
    echo "$shown" | sed 's/^/    /'
  fi
}

# Command line with no clock table
# The check finds the design's clocks through --clocks. This case leaves it out, as the
# check's description does, and expects the correct table to pass all the same.
saved=("${options[@]}")
options=()
expect_pass command_without_clocks_passes --table "$table" "$out/seed1" "$out/seed2"
options=("${saved[@]}")

# Netlist of the clean design
# The status parity is registered before it crosses, and the reset assertion drives the
# synchronizer's preset straight from its flop.
expect_shape crossing_netlist_parity_registered crossing_test_top 'parity_meta_*' DI \
  'status_parity_TRELLIS_FF_Q'
expect_shape crossing_netlist_reset_direct crossing_test_top 'reset_stage_*' LSR \
  'clear_hold_TRELLIS_FF_Q'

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

# Status parity formed ahead of its synchronizer
expect_shape netlist_parity parity 'parity_meta_*' DI \
  'xor\(status_word_TRELLIS_FF_Q, status_word_TRELLIS_FF_Q_1\)'
expect_row_fail status_parity_logic_fails "correct_table_passes netlist_parity" status_parity \
  "$out/parity" --table "$table"

# Glitch rule, clean design
# Every synchronizer is fed through routing or an inverter, the held word through an XOR,
# and the reset synchronizer through an AND of two named active-low terms.
send_word='send_word_TRELLIS_FF_Q(_[0-9])?'
expect_shape netlist_glitch_stop glitch 'merged_meta_*' DI 'stop_merged_TRELLIS_FF_Q'
expect_shape netlist_glitch_toggle glitch 'event_meta_*' DI 'toggle_merged_TRELLIS_FF_Q'
expect_shape netlist_glitch_inverter glitch 'pending_meta_*' DI 'not\(done_flag_TRELLIS_FF_Q\)'
expect_shape netlist_glitch_held_word glitch 'receive_word_*' DI "xor\\($send_word, $send_word\\)"
expect_shape netlist_glitch_reset_and glitch 'reset_chain_*' LSR \
  'nand\(core_reset_n_TRELLIS_FF_Q, local_reset_n_TRELLIS_FF_Q\)'
expect_pass glitch_table_passes --table "$glitch_table" "$out/glitch"

# Each passing row on its own, from the run above
named=$(results failures "$out/glitch" 2>&1)
row_passes() {
  local name=$1 crossing=$2 shape=$3
  if [[ $passing != *" $shape "* ]]; then
    fail "$name" "the netlist check $shape did not pass"
  elif ! results rows "$out/glitch" <(grep -E "^(crossing|$crossing)," "$glitch_table") > /dev/null 2>&1; then
    fail "$name" "$crossing is not in the check's JSON ($named)"
  elif [[ " $named " == *" $crossing "* ]]; then
    fail "$name" "$(grep -m 1 "^FAIL $crossing: " "$out/glitch_table_passes.log" || echo "$crossing listed in failures")"
  else
    pass "$name" "no failure names $crossing"
  fi
}
row_passes stop_through_routing_passes merged_stop netlist_glitch_stop
row_passes level_through_inverter_passes pending_level netlist_glitch_inverter
row_passes held_word_through_logic_passes word_held netlist_glitch_held_word
row_passes reset_and_both_named_passes fifo_reset netlist_glitch_reset_and

# Glitch rule, one fault a design
expect_shape netlist_or glitch_or 'merged_meta_*' DI \
  'or\(stop_core_TRELLIS_FF_Q, stop_eth_TRELLIS_FF_Q\)'
expect_shape netlist_xor glitch_xor 'event_meta_*' DI \
  'xor\(toggle_left_TRELLIS_FF_Q, toggle_right_TRELLIS_FF_Q\)'
expect_shape netlist_gate glitch_gate 'pending_meta_*' DI \
  'lut0010\(done_flag_TRELLIS_FF_Q, pending_enable_TRELLIS_FF_Q\)'
expect_shape netlist_reset_xor glitch_reset_xor 'reset_chain_*' LSR \
  'xnor\(core_reset_n_TRELLIS_FF_Q, local_reset_n_TRELLIS_FF_Q\)'
expect_shape netlist_reset_or glitch_reset_or 'reset_chain_*' LSR \
  'nor\(core_reset_n_TRELLIS_FF_Q, local_reset_n_TRELLIS_FF_Q\)'
expect_shape netlist_reset_data glitch_reset_data 'reset_chain_*' LSR \
  'nand\(core_reset_n_TRELLIS_FF_Q, local_reset_n_TRELLIS_FF_Q, port data_bit\)'
expect_row_fail stop_or_fails "glitch_table_passes netlist_or" merged_stop \
  "$out/glitch_or" --table "$glitch_table"
expect_row_fail toggle_xor_fails "glitch_table_passes netlist_xor" event_toggle \
  "$out/glitch_xor" --table "$glitch_table"
expect_row_fail level_gated_fails "glitch_table_passes netlist_gate" pending_level \
  "$out/glitch_gate" --table "$glitch_table"
expect_row_fail reset_xor_fails "glitch_table_passes netlist_reset_xor" fifo_reset \
  "$out/glitch_reset_xor" --table "$glitch_table"
expect_row_fail reset_or_fails "glitch_table_passes netlist_reset_or" fifo_reset \
  "$out/glitch_reset_or" --table "$glitch_table"
expect_row_fail reset_data_term_fails "glitch_table_passes netlist_reset_data" fifo_reset \
  "$out/glitch_reset_data" --table "$glitch_table"

# Glitch rule, faults in the table
# The clk_c reset term is left out of the reset row, so only the rule sees it. The
# held word's capture pattern also takes the capture counter, which no held flop reaches.
sed 's/ +local_reset_n_TRELLIS_FF_Q,/,/' "$glitch_table" > "$out/tables/reset_term_unnamed.csv"
sed 's/receive_word_TRELLIS_FF_Q receive_word_TRELLIS_FF_Q_?/receive_*_TRELLIS_FF_Q receive_*_TRELLIS_FF_Q_?/' \
  "$glitch_table" > "$out/tables/held_capture_unconnected.csv"
for table_fault in reset_term_unnamed held_capture_unconnected; do
  cmp -s "$glitch_table" "$out/tables/$table_fault.csv" \
    && fail ${table_fault}_table "the edit left the table unchanged"
done
expect_shape netlist_counter_data glitch 'receive_count_*' DI '(?!.*send_word).*'
expect_shape netlist_counter_enable glitch 'receive_count_*' CE '(?!.*send_word).*'
expect_row_fail reset_term_unnamed_fails "glitch_table_passes netlist_glitch_reset_and" fifo_reset \
  "$out/glitch" --table "$out/tables/reset_term_unnamed.csv"
expect_row_fail held_capture_unconnected_fails \
  "glitch_table_passes netlist_counter_data netlist_counter_enable" \
  word_held "$out/glitch" --table "$out/tables/held_capture_unconnected.csv"

finish
