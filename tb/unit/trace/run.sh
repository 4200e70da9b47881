#!/bin/sh
# Lint, then the trace and SDRAM controller testbench, the FIFO testbench, the write
# efficiency run and the read capture sweep of the board round trip
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/trace/tb
mkdir -p "$out"
cd "$root"

common="rtl/lib/common/tc_sync.sv rtl/lib/common/tc_reset_sync.sv"
trace="rtl/chip/tc_sdram.sv rtl/chip/tc_trace_fifo.sv rtl/chip/tc_trace_port.sv
       rtl/chip/tc_trace_capture.sv rtl/chip/tc_trace.sv"
status=0

for body in generic ecp5; do
  if verilator --lint-only -Wall --top-module tc_trace $common rtl/lib/$body/tc_sram_dc.sv $trace \
       > "$out/lint_$body.log" 2>&1; then
    echo "lint tc_trace ($body): clean"
  else
    echo "FAIL lint tc_trace ($body)"
    cat "$out/lint_$body.log"
    status=1
  fi
done

if ! verilator --lint-only -Wall --timing --top-module sdram_model sim/sdram_model.sv \
     > "$out/lint_model.log" 2>&1; then
  echo "FAIL lint sdram_model"
  cat "$out/lint_model.log"
  status=1
fi

if ! verilator --binary --timing --timescale 1ps/1fs -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_trace \
     -Mdir "$out/obj" -o tb_trace $common rtl/lib/generic/tc_sram_dc.sv $trace \
     sim/sdram_model.sv tb/unit/trace/tb_trace.sv > "$out/build.log" 2>&1; then
  echo "FAIL tb_trace: build failed"
  tail -30 "$out/build.log"
  exit 1
fi

. tb/unit/trace/results.sh

timeout 170 "$out/obj/tb_trace" > "$out/run.log" 2>&1
cat "$out/run.log"
add_results "$out/run.log"

# Optimized build of one bench, then its run. A bench that does not build counts as one
# failure.
bench() {
  name=$1
  shift
  if verilator --binary --timing --timescale 1ps/1fs -O2 -CFLAGS -O2 --build-jobs 2 -Wno-fatal \
       -Wno-lint -Wno-style --top-module "$name" -Mdir "$out/$name" -o "$name" "$@" \
       > "$out/$name.build.log" 2>&1; then
    timeout 170 "$out/$name/$name" > "$out/$name.log" 2>&1
    cat "$out/$name.log"
    add_results "$out/$name.log"
  else
    echo "FAIL $name: build failed"
    tail -30 "$out/$name.build.log"
    failed=$((failed + 1))
  fi
}

# FIFO alone under every pattern of pops and clears
bench tb_trace_fifo $common rtl/lib/generic/tc_sram_dc.sv rtl/chip/tc_trace_fifo.sv \
  tb/unit/trace/tb_results_pkg.sv tb/unit/trace/tb_trace_fifo.sv

# Write efficiency with a source that never runs dry, over the first bank crossing
bench tb_sdram_rate $common rtl/lib/ecp5/tc_sram_dc.sv rtl/chip/tc_sdram.sv \
  rtl/chip/tc_trace_fifo.sv rtl/chip/tc_trace_port.sv tb/unit/trace/tb_results_pkg.sv \
  tb/unit/trace/tb_trace_stream_pkg.sv sim/sdram_model.sv tb/unit/trace/tb_sdram_board.sv \
  tb/unit/trace/tb_sdram_rate.sv

# Read capture across the board round trip, four-state
sh tb/unit/trace/sweep.sh > "$out/sweep.log" 2>&1
cat "$out/sweep.log"
add_results "$out/sweep.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || status=1
exit $status
