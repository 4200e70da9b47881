#!/bin/sh
# SDRAM read capture across the board round trip in Icarus, with one delay on every DQ bit,
# then a delay per bit, and three planted faults
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/trace/sweep
mkdir -p "$out"
cd "$root"

. tb/unit/trace/results.sh
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  verdict 1 "sweep: iverilog or vvp not on PATH"
  finish
fi

# build NAME CONTROLLER [IVERILOG OPTION ...]
build() {
  name=$1
  controller=$2
  shift 2
  if ! iverilog -g2012 -o "$out/$name.vvp" -s tb_sdram_sweep "$@" "$controller" \
       sim/sdram_model.sv tb/unit/trace/tb_sdram_sweep.sv > "$out/$name.build.log" 2>&1; then
    grep -v "sorry: Case unique" "$out/$name.build.log"
    return 1
  fi
}

# run NAME LOG [PLUSARG ...], and print the bench's own verdict line
run() {
  name=$1
  log=$2
  shift 2
  timeout 120 vvp -n "$out/$name.vvp" "$@" > "$out/$log.log" 2>&1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$log.log" | tail -1)
  [ -n "$summary" ] || summary="no summary line"
}

# Sweep at 0.5 ns with its table, then at 0.1 ns for the ends of the passing range
if ! build sweep rtl/chip/tc_sdram.sv; then
  verdict 1 "sweep: build failed"
  finish
fi
start=$(date +%s)
run sweep sweep_500
grep -v '^\$finish\|: \$finish' "$out/sweep_500.log"
case $summary in
  *" 0 failed") verdict 0 "sweep by 0.5 ns: $summary" ;;
  *) verdict 1 "sweep by 0.5 ns: $summary" ;;
esac
run sweep sweep_100 +step_ps=100
grep -E '^FAIL|^passing range|^no point' "$out/sweep_100.log"
case $summary in
  *" 0 failed") verdict 0 "sweep by 0.1 ns ($(( $(date +%s) - start )) s for both): $summary" ;;
  *) verdict 1 "sweep by 0.1 ns: $summary" ;;
esac

# Each DQ bit on its own delay across the trace mismatch: odd bits late, then a ramp from
# bit 0 to bit 15
for spread in alternate ramp; do
  start=$(date +%s)
  run sweep "spread_$spread" +step_ps=100 +spread=$spread
  grep -E '^FAIL|^DQ spread|^window|^passing range|^no point' "$out/spread_$spread.log"
  case $summary in
    *" 0 failed") verdict 0 "$spread spread by 0.1 ns ($(( $(date +%s) - start )) s): $summary" ;;
    *) verdict 1 "$spread spread by 0.1 ns: $summary" ;;
  esac
done

# Planted faults, each of which must fail a point inside the budget: a device with no
# output hold, and a controller that captures one cycle early
expect_inside_failure() {
  inside=$(grep -c '^FAIL r .* inside the budget' "$out/$1.log")
  if [ "$inside" -gt 0 ]; then
    verdict 0 "$2 caught: $inside points inside the budget fail"
  else
    verdict 1 "$2 not caught: $summary"
  fi
}

if build no_hold rtl/chip/tc_sdram.sv -P tb_sdram_sweep.T_OH=0; then
  run no_hold no_hold
  expect_inside_failure no_hold "tOH of 0"
else
  verdict 1 "tOH of 0: build failed"
fi

sed 's/READ_CAPTURE   = CAS_LATENCY + 1$/READ_CAPTURE   = CAS_LATENCY/' rtl/chip/tc_sdram.sv \
  > "$out/tc_sdram_early.sv"
if cmp -s rtl/chip/tc_sdram.sv "$out/tc_sdram_early.sv"; then
  verdict 1 "early capture: no READ_CAPTURE default found in tc_sdram.sv"
elif build early "$out/tc_sdram_early.sv"; then
  run early early
  expect_inside_failure early "capture one cycle early"
else
  verdict 1 "early capture: build failed"
fi

# A bench whose bits all keep the common delay must miss the window that the spread gives
sed 's/#(return_delay + bit_offset\[bit_index\])/#(return_delay)/' tb/unit/trace/tb_sdram_sweep.sv \
  > "$out/tb_sdram_sweep_unspread.sv"
if cmp -s tb/unit/trace/tb_sdram_sweep.sv "$out/tb_sdram_sweep_unspread.sv"; then
  verdict 1 "spread not applied: no per-bit delay found in tb_sdram_sweep.sv"
elif iverilog -g2012 -o "$out/unspread.vvp" -s tb_sdram_sweep rtl/chip/tc_sdram.sv \
       sim/sdram_model.sv "$out/tb_sdram_sweep_unspread.sv" > "$out/unspread.build.log" 2>&1; then
  run unspread unspread +step_ps=100 +spread=alternate
  if grep -q '^FAIL passing range .* is not the window' "$out/unspread.log"; then
    verdict 0 "spread not applied caught: $(grep -m1 '^passing range' "$out/unspread.log")"
  else
    verdict 1 "spread not applied not caught: $summary"
  fi
else
  verdict 1 "spread not applied: build failed"
fi

finish
