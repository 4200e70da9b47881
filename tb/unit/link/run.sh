#!/bin/sh
# Builds and runs the link unit testbench at +100 and -100 ppm, the bridge stop testbench, and
# the trained capture testbench with its minimum hold and watchdog cases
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

# Adds one log's summary line to the totals. A run without it counts as one failure.
passed=0
failed=0
tally() {
  grep -E '^ *FAIL' "$2" | sed "s/^ */$1: /" || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$2" | tail -n 1 || true)
  if [ -z "$summary" ]; then
    tail -20 "$2"
    failed=$((failed + 1))
    return
  fi
  echo "$1: $summary"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

for ppm in 100 -100; do
  "$out/tb_link" +ppm=$ppm > "$out/run_$ppm.log" 2>&1 || true
  tally "$ppm ppm" "$out/run_$ppm.log"
done

# Link clock stopped across its link reset
verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -j 2 \
  -Mdir "$out/stop" -o tb_bridge_stop --top-module tb_bridge_stop \
  tb/unit/link/tb_link_pkg.sv $rtl tb/unit/link/tb_bridge_stop.sv > "$out/stop_build.log" 2>&1 \
  || { cat "$out/stop_build.log"; exit 1; }
"$out/stop/tb_bridge_stop" > "$out/run_stop.log" 2>&1 || true
tally "bridge stop" "$out/run_stop.log"

# Trained capture bench at +100 ppm. TRAIN_FULL=1 sweeps the skews in sixteenths of a bit
# instead of quarters, which takes several minutes and is left out of CI.
mkdir -p "$out/train"
verilator --binary --timing --timescale 1ns/1fs --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  -Mdir "$out/train" -o tb_link_train --top-module tb_link_train \
  tb/unit/link/tb_link_pkg.sv $rtl $models tb/unit/link/tb_link_train.sv > "$out/train/build.log" 2>&1 \
  || { cat "$out/train/build.log"; exit 1; }

# The minimum hold and watchdog cases run at -100 ppm beside the training cases, on the
# same binary
train_log="$out/train/run.log"
hold_log="$out/train/hold.log"
"$out/train/tb_link_train" +ppm=-100 +seed=2 +group=hold > "$hold_log" 2>&1 &
hold_pid=$!
"$out/train/tb_link_train" +ppm=100 +seed=1 ${TRAIN_FULL:+"+full"} > "$train_log" 2>&1 || true
wait "$hold_pid" || true

tally train "$train_log"
tally hold "$hold_log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
