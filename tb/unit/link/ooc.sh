#!/bin/sh
# Out-of-context synthesis and timing of one link receiver; usage: ooc.sh [static|heap]
set -eu

placer=${1:-static}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/link/ooc"
mkdir -p "$out"
cd "$root"

sources="rtl/chip/tc_pkg.sv rtl/lib/common/tc_sync.sv rtl/lib/common/tc_reset_sync.sv
  rtl/lib/ecp5/tc_sram_dc.sv rtl/chip/tc_link_8b10b.sv rtl/chip/tc_link_align.sv
  rtl/chip/tc_link_deskew.sv rtl/chip/tc_link_decode.sv rtl/chip/tc_link_crc.sv
  rtl/chip/tc_link_framer.sv rtl/chip/tc_link_bridge.sv rtl/chip/tc_link_monitor.sv
  rtl/chip/tc_link_counters.sv rtl/chip/tc_cdc_handshake.sv rtl/chip/tc_link_train.sv
  rtl/chip/tc_link.sv"

# The link units keep their hierarchy, as in the device synthesis
yosys -q -l "$out/synth.log" -p "read_slang --keep-hierarchy $(echo $sources) --top tc_link;
  setattr -mod -set keep_hierarchy 1 tc_link_align* tc_link_deskew* tc_link_decode* tc_link_framer*;
  setattr -mod -set keep_hierarchy 1 tc_link_train* tc_link_counters* tc_link_bridge*;
  synth_ecp5 -nowidelut -top tc_link -json $out/tc_link.json;
  tee -o $out/stat.txt stat"

# Targets a third above the 120 MHz link and 55 MHz core clocks
cat > "$out/clocks.py" <<'PY'
ctx.addClock("link_clk", 160)
ctx.addClock("clk", 73)
PY

timeout 900 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --placer "$placer" --seed 1 --freq 160 --pre-pack "$out/clocks.py" \
  --json "$out/tc_link.json" --report "$out/report_$placer.json" \
  > "$out/pnr_$placer.log" 2>&1

grep -E 'Max frequency|(TRELLIS_COMB|TRELLIS_FF|DP16KD): ' "$out/pnr_$placer.log"
