#!/bin/sh
# Lint, then the trace and SDRAM controller testbench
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

timeout 170 "$out/obj/tb_trace" > "$out/run.log" 2>&1
cat "$out/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "FAIL tb_trace: no summary line"
  exit 1
fi
echo "$summary" | grep -q ' 0 failed$' || status=1
exit $status
