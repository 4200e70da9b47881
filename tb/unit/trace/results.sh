# Totals of the benches' result lines, sourced by the trace run scripts
passed=0
failed=0

# A log without a result line counts as one failure
add_results() {
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $1: no summary line"
    failed=$((failed + 1))
  else
    passed=$((passed + ${summary%% *}))
    count=${summary#*, }
    failed=$((failed + ${count%% *}))
  fi
}

# A check of the run script itself
verdict() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}
