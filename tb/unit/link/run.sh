#!/bin/sh
# Builds and runs the link unit testbench at +100 and -100 ppm
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/link/tb"
mkdir -p "$out"
cd "$root"

rtl="rtl/chip/tc_pkg.sv rtl/lib/common/tc_sync.sv rtl/lib/common/tc_reset_sync.sv
     rtl/lib/generic/tc_sram_dc.sv rtl/chip/tc_link_8b10b.sv rtl/chip/tc_link_align.sv
     rtl/chip/tc_link_deskew.sv rtl/chip/tc_link_decode.sv rtl/chip/tc_link_crc.sv rtl/chip/tc_link_framer.sv
     rtl/chip/tc_link_bridge.sv rtl/chip/tc_link_monitor.sv rtl/chip/tc_link_counters.sv
     rtl/chip/tc_cdc_handshake.sv rtl/chip/tc_link_train.sv rtl/chip/tc_link.sv"
models="sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v
        rtl/fpga/tc_link_io.sv"

verilator --lint-only -Wall tb/unit/link/lint.vlt $rtl --top-module tc_link
verilator --lint-only -Wall --timing tb/unit/link/lint.vlt $models --top-module tc_link_io

verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -j 2 \
  -Mdir "$out" -o tb_link --top-module tb_link \
  tb/unit/link/tb_link_pkg.sv $rtl $models tb/unit/link/tb_link.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; exit 1; }

# A run without its summary line counts as one failure
passed=0
failed=0
for ppm in 100 -100; do
  "$out/tb_link" +ppm=$ppm > "$out/run_$ppm.log" 2>&1 || true
  grep -E '^FAIL' "$out/run_$ppm.log" | sed "s/^/$ppm ppm: /" || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run_$ppm.log" | tail -n 1 || true)
  if [ -z "$summary" ]; then
    tail -20 "$out/run_$ppm.log"
    failed=$((failed + 1))
    continue
  fi
  echo "$ppm ppm: $summary"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
