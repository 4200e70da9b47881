#!/bin/sh
# Out-of-context synthesis and place-and-route of the register file with its SPI port
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/io/ooc"
mkdir -p "$out"
cd "$root"

sources="rtl/chip/tc_pkg.sv rtl/lib/common/tc_sync.sv rtl/chip/tc_spi_slave.sv rtl/chip/tc_regs.sv"

yosys -q -l "$out/synth.log" -p "read_slang $sources --top tc_regs;
  synth_ecp5 -nowidelut -top tc_regs -json $out/tc_regs.json;
  tee -q -o $out/stat.txt stat"

# A third above the 55 MHz core clock
timeout 900 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --seed 1 --freq 73 --json "$out/tc_regs.json" --report "$out/report.json" \
  > "$out/pnr.log" 2>&1

grep -E 'Max frequency|(TRELLIS_COMB|TRELLIS_FF): ' "$out/pnr.log"
