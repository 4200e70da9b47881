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
scratch=$out/no_hold
mkdir -p "$scratch"
sed 's/ && !src_hold;$/;/' "$handshake" > "$scratch/tc_cdc_handshake.sv"
if cmp -s "$handshake" "$scratch/tc_cdc_handshake.sv"; then
  echo "FAIL no-hold self-test: no src_hold term found in tc_cdc_handshake.sv"
  failed=$((failed + 1))
elif ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module tb_eth -Mdir "$scratch/obj" $lib "$scratch/tc_cdc_handshake.sv" $eth_rest \
       "$keep" "$here/tb_eth.sv" > "$scratch/build.log" 2>&1; then
  echo "FAIL no-hold self-test: build failed"
  tail -20 "$scratch/build.log"
  failed=$((failed + 1))
else
  timeout 170 "$scratch/obj/Vtb_eth" > "$scratch/run.log" 2>&1
  for name in "header crossing" "packet FIFO write crossing" "packets sent crossing"; do
    seen=$(grep -c "ERROR $name changed at the edge before its reset asserted" "$scratch/run.log")
    if [ "$seen" -gt 0 ]; then
      echo "no-hold self-test, $name: fired $seen times"
      passed=$((passed + 1))
    else
      echo "FAIL no-hold self-test, $name: never fired"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
