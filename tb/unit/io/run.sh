#!/bin/sh
# Lint and unit testbenches of the SPI port, registers, packet FIFO, Ethernet and MDIO
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/io/unit
mkdir -p "$out"

common="$root/rtl/chip/tc_pkg.sv $root/rtl/lib/common/tc_sync.sv $root/rtl/lib/common/tc_reset_sync.sv"
lib="$common $root/rtl/lib/generic/tc_sram_dc.sv $root/rtl/lib/generic/tc_clock_div.sv"
fpga="$common $root/rtl/lib/ecp5/tc_sram_dc.sv $root/rtl/lib/ecp5/tc_clock_div.sv"
regs="$root/rtl/chip/tc_spi_slave.sv $root/rtl/chip/tc_regs.sv"
handshake=$root/rtl/chip/tc_cdc_handshake.sv
eth_rest="$root/rtl/chip/tc_pkt_fifo.sv $root/rtl/chip/tc_eth_fcs.sv
  $root/rtl/chip/tc_eth_ip_checksum.sv $root/rtl/chip/tc_eth_tx.sv $root/rtl/chip/tc_eth.sv"
eth="$handshake $eth_rest"
keep=$root/tb/top/tb_reset_keep.sv
mdio="$root/rtl/chip/tc_mdio.sv"

passed=0
failed=0
eth_built=0

# A self-test passes when its check reported at least once in the log
fired() {
  seen=$(grep -c "$2" "$3")
  if [ "$seen" -gt 0 ]; then
    echo "$1: fired $seen times"
    passed=$((passed + 1))
  else
    echo "FAIL $1: never fired"
    failed=$((failed + 1))
  fi
}

# The Ethernet bench built in a folder of its own with one source replaced by a copy that a
# sed expression edits, then run. It reports and returns 1 when the edit or the build fails.
edited_run() {
  name=$1 source=$2 folder=$out/$4
  copy=$folder/$(basename "$source")
  mkdir -p "$folder"
  sed "$3" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "FAIL $name: the edit matches nothing in $(basename "$source")"
    failed=$((failed + 1))
    return 1
  fi
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
         --top-module tb_eth -Mdir "$folder/obj" $(echo $lib $eth | sed "s|$source|$copy|") \
         "$keep" "$here/tb_eth.sv" > "$folder/build.log" 2>&1; then
    echo "FAIL $name: build failed"
    tail -20 "$folder/build.log"
    failed=$((failed + 1))
    return 1
  fi
  timeout 170 "$folder/obj/Vtb_eth" > "$folder/run.log" 2>&1
  return 0
}

# Lint with both library bodies
for top in tc_regs tc_eth tc_mdio; do
  for body in generic ecp5; do
    if [ $body = generic ]; then bodies=$lib; else bodies=$fpga; fi
    if verilator --lint-only -Wall "$here/lint.vlt" --top-module $top $bodies $regs $eth $mdio \
         > "$out/lint_${top}_$body.log" 2>&1; then
      echo "lint $top ($body): clean"
      passed=$((passed + 1))
    else
      echo "FAIL lint $top ($body)"
      cat "$out/lint_${top}_$body.log"
      failed=$((failed + 1))
    fi
  done
done

# The Ethernet and MDIO benches also run on the FPGA bodies of the divider and RAM
for bench in tb_regs tb_eth tb_eth_fpga tb_mdio tb_mdio_fpga; do
  case $bench in
    tb_regs)      top=tb_regs; rtl="$lib $regs" ;;
    tb_eth)       top=tb_eth;  rtl="$lib $eth $keep" ;;
    tb_eth_fpga)  top=tb_eth;  rtl="$fpga $eth $keep" ;;
    tb_mdio)      top=tb_mdio; rtl="$lib $mdio" ;;
    tb_mdio_fpga) top=tb_mdio; rtl="$fpga $mdio" ;;
  esac
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
         --top-module $top -Mdir "$out/$bench" $rtl "$here/$top.sv" \
         > "$out/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build failed"
    tail -20 "$out/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi
  [ $bench = tb_eth ] && eth_built=1
  timeout 170 "$out/$bench/V$top" > "$out/$bench.log" 2>&1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$bench.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $bench: no summary line"
    tail -20 "$out/$bench.log"
    failed=$((failed + 1))
    continue
  fi
  grep -E '^FAIL' "$out/$bench.log" | sed "s/^/$bench: /"
  echo "$bench: $summary"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

# Self-test: with the hold taken out of the crossings, the Ethernet bench must see each
# holding register change at the edge before a reset
if edited_run "no-hold self-test" "$handshake" 's/ && !src_hold;$/;/' no_hold; then
  for name in "header crossing" "packet FIFO write crossing" "packets sent crossing"; do
    fired "no-hold self-test, $name" "ERROR $name changed at the edge before its reset asserted" \
      "$out/no_hold/run.log"
  done
fi

# Self-test: a stop copy that falls for one core cycle inside every Ethernet stop must trip
# the check that the Ethernet clock sees the stop until its reset
if [ $eth_built -eq 0 ]; then
  echo "FAIL stop-drop self-test: no tb_eth build"
  failed=$((failed + 1))
else
  timeout 170 "$out/tb_eth/Vtb_eth" +stop_drop > "$out/stop_drop.log" 2>&1
  fired "stop-drop self-test" "ERROR Ethernet stop dropped while a stop was up" "$out/stop_drop.log"
fi

# Self-test: with the synchronizer fed by the OR of the two stops, as before the stop was
# registered, the case with a core stop falling as an Ethernet stop rises must trip it
if edited_run "stop-OR self-test" "$root/rtl/chip/tc_eth.sv" 's/\.d(eth_write_stop)/.d(write_stop)/' \
     stop_or; then
  fired "stop-OR self-test" "ERROR Ethernet stop dropped while a stop was up" "$out/stop_or/run.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
