#!/bin/sh
# Out-of-context synthesis and place-and-route of the trace unit with its SDRAM controller
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
core_freq=${CORE_FREQ:-73}
sdram_freq=${SDRAM_FREQ:-133}
seed=${SEED:-1}

# One folder a seed, so that seeds can run side by side
out=$root/build/trace/ooc/seed$seed
mkdir -p "$out"
cd "$out"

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
  --threads 1 --quiet --pre-pack clocks.py --json trace.json --report report.json --log pnr.log

# Routed figures, and the end points of the worst sdram clock path
echo "seed $seed, after routing:"
grep -E "Max frequency|Max delay" pnr.log | tail -4
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" pnr.log | tail -4
python3 - report.json <<'PY'
import json
import sys

for entry in json.load(open(sys.argv[1]))["critical_paths"]:
    if entry["from"] == entry["to"] == "posedge sdram_clk":
        path = entry["path"]
        levels = sum(1 for step in path if step["type"] == "logic")
        total = sum(step["delay"] for step in path)
        print("worst sdram_clk path: %.2f ns, %d LUT levels" % (total, levels))
        print("  from %s" % path[0]["from"]["cell"])
        print("  to   %s.%s" % (path[-1]["to"]["cell"], path[-1]["to"]["port"]))
        break
else:
    sys.exit("no sdram_clk path in report.json")
PY
