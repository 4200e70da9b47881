#!/bin/sh
# Out-of-context synthesis and place-and-route of the trace unit with its SDRAM controller
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/trace/ooc
mkdir -p "$out"
cd "$out"

core_freq=${CORE_FREQ:-73}
sdram_freq=${SDRAM_FREQ:-133}
seed=${SEED:-1}

yosys -q -l synth.log \
  -p "read_slang $root/rtl/lib/common/tc_sync.sv $root/rtl/lib/common/tc_reset_sync.sv \
      $root/rtl/lib/ecp5/tc_sram_dc.sv $root/rtl/chip/tc_sdram.sv $root/rtl/chip/tc_trace_fifo.sv \
      $root/rtl/chip/tc_trace_port.sv $root/rtl/chip/tc_trace_capture.sv $root/rtl/chip/tc_trace.sv \
      --top tc_trace" \
  -p "synth_ecp5 -nowidelut -top tc_trace -json trace.json" \
  -p "tee -q -o stat.txt stat"

cat > clocks.py <<PY
ctx.addClock("clk", $core_freq)
ctx.addClock("sdram_clk", $sdram_freq)
PY

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" \
  --threads 1 --pre-pack clocks.py --json trace.json --report report.json --log pnr.log

grep -E "Max frequency|Max delay" pnr.log | tail -8
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" pnr.log | tail -4
