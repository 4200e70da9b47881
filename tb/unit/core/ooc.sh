#!/bin/sh
# Out-of-context synthesis and place-and-route of one lane, and of the corner turn with all lanes
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/core/ooc
mkdir -p "$out"
cd "$out"

unit=${1:-lane}
freq=${FREQ:-73}

rtl="$root/rtl/chip/tc_pkg.sv $root/rtl/lib/ecp5/tc_sram_1r1w.sv $root/rtl/chip/tc_bcast_stage.sv $root/rtl/chip/tc_lane.sv"
case $unit in
  lane) top=tc_lane_ooc ;;
  corner)
    top=tc_corner_turn
    rtl="$root/rtl/chip/tc_pkg.sv $root/rtl/lib/ecp5/tc_sram_1r1w.sv $root/rtl/chip/tc_corner_turn_link.sv $root/rtl/chip/tc_corner_turn.sv"
    ;;
  core)
    top=tc_core_ooc
    rtl="$rtl $root/rtl/chip/tc_lane_array.sv $root/rtl/chip/tc_corner_turn_link.sv $root/rtl/chip/tc_corner_turn.sv"
    ;;
  *) echo "unit is lane, corner or core"; exit 1 ;;
esac

wrapper=
[ -f "$root/tb/unit/core/ooc/$top.sv" ] && wrapper=$root/tb/unit/core/ooc/$top.sv

yosys -q -l "$unit.synth.log" \
  -p "read_slang $rtl $wrapper --top $top" \
  -p "synth_ecp5 -nowidelut -top $top -json $unit.json" \
  -p "tee -q -o $unit.stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --freq "$freq" --json "$unit.json" --report "$unit.report.json" \
  --log "$unit.pnr.log"

grep -E "Max frequency|Device utilisation" -A 12 "$unit.pnr.log" | grep -E "MHz|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" | tail -8
