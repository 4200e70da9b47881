#!/bin/sh
# Full-size trace capture and readback, and the SDRAM write efficiency, outside CI
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/trace/full
mkdir -p "$out"
cd "$root"

common="rtl/lib/common/tc_sync.sv rtl/lib/common/tc_reset_sync.sv rtl/lib/ecp5/tc_sram_dc.sv"
controller="rtl/chip/tc_sdram.sv rtl/chip/tc_trace_fifo.sv rtl/chip/tc_trace_port.sv"
capture="rtl/chip/tc_trace_capture.sv rtl/chip/tc_trace.sv"
bench="tb/unit/trace/tb_results_pkg.sv tb/unit/trace/tb_trace_stream_pkg.sv sim/sdram_model.sv
       tb/unit/trace/tb_sdram_board.sv"

build() {
  top=$1
  shift
  if ! verilator --binary --timing --timescale 1ps/1fs -O2 -CFLAGS -O2 --build-jobs 2 \
       -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$out/$top" -o "$top" \
       "$@" > "$out/$top.build.log" 2>&1; then
    echo "FAIL $top: build failed"
    tail -30 "$out/$top.build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
}

# Builds
start=$(date +%s)
build tb_trace_full $common $controller $capture $bench tb/unit/trace/tb_trace_full.sv
build tb_sdram_rate $common $controller $bench tb/unit/trace/tb_sdram_rate.sv
echo "builds done in $(( $(date +%s) - start )) s"

# Capture with readback, and the efficiency run over all but the top 16 rows, side by side.
# Arguments go to the capture bench, for example +corrupt_word=4500001.
start=$(date +%s)
timeout 7200 "$out/tb_trace_full/tb_trace_full" "$@" > "$out/run.log" 2>&1 &
capture_pid=$!
timeout 1800 "$out/tb_sdram_rate/tb_sdram_rate" +window_words=8384512 > "$out/rate.log" 2>&1
rate_code=$?
echo "efficiency run took $(( $(date +%s) - start )) s, exit $rate_code"
wait $capture_pid
capture_code=$?
echo "capture and readback took $(( $(date +%s) - start )) s, exit $capture_code"

# Results
. tb/unit/trace/results.sh
for log in "$out/run.log" "$out/rate.log"; do
  echo "--- $log"
  cat "$log"
  add_results "$log"
done
if [ "$capture_code" -ne 0 ] || [ "$rate_code" -ne 0 ]; then
  [ "$failed" -eq 0 ] && failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
