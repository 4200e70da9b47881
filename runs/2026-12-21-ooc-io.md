# Out-of-context timing of the host port, registers, packet FIFO and Ethernet

We placed and routed three units on their own: the Ethernet transmit path `tc_eth` (packet FIFO, crossings and MAC, with the core and eth clocks), the register file `tc_regs` with its SPI port, and the MDIO master `tc_mdio`. The targets are a third above the unit clocks, 73 MHz for the core clock and 166 MHz for the eth clock. The first run of `tc_eth` missed the eth target, one change fixed it, and every clock now passes.

## Commands

Each unit was synthesized with the ECP5 library bodies and placed with per-clock constraints from a pre-pack script (`ctx.addClock("core_clk", 73)` and `ctx.addClock("eth_clk", 166)` for `tc_eth`, `ctx.addClock("clk", 73)` for the other two).

```
yosys -p "read_slang rtl/chip/tc_pkg.sv rtl/lib/common/tc_sync.sv rtl/lib/common/tc_reset_sync.sv \
    rtl/lib/ecp5/tc_sram_dc.sv rtl/lib/ecp5/tc_clock_div.sv rtl/chip/tc_cdc_handshake.sv \
    rtl/chip/tc_pkt_fifo.sv rtl/chip/tc_eth_fcs.sv rtl/chip/tc_eth_ip_checksum.sv rtl/chip/tc_eth_tx.sv \
    rtl/chip/tc_eth.sv rtl/chip/tc_spi_slave.sv rtl/chip/tc_regs.sv rtl/chip/tc_mdio.sv --top tc_eth; \
    synth_ecp5 -nowidelut -top tc_eth -json eth.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
    --pre-pack eth_clocks.py --json eth.json --report eth_report.json
```

The same two commands were run with `--top tc_regs` and `--top tc_mdio`.

## First run

```
Info: Max frequency for clock  'eth_clk': 158.58 MHz (FAIL at 166.00 MHz)
Info: Max frequency for clock 'core_clk': 165.23 MHz (PASS at 73.00 MHz)
```

The critical eth path started at the packet RAM output and went through four LUTs into the MAC's byte register (4.80 ns logic, 1.50 ns routing). The DP16KD output without its output register alone takes 4.26 ns clock to Q:

```
Info:   clk-to-q  4.26  4.26 Source u_fifo.u_ram.mem.0.3.DOB4
Info:    routing  0.75  5.02 Net rd_data[31] (62,46) -> (60,48)
```

The MAC used the RAM output directly as the first byte of each payload word. We now read each word one clock earlier and register it before the byte selection, which costs 33 flip-flops and one LUT, and the RAM output drives a single register.

## After the change

| Unit | Clock | Target (MHz) | Before (MHz) | After (MHz) |
|---|---|---|---|---|
| tc_eth | eth_clk | 166 | 158.6 | 198.1 |
| tc_eth | core_clk | 73 | 165.2 | 154.8 |
| tc_regs (SPI and registers) | clk | 73 | 136.0 | 136.0 |
| tc_mdio | clk | 73 | 341.2 | 341.2 |

The eth path is now the frame byte counter and the phase decision behind it (seven LUTs, 1.65 ns logic and 3.39 ns routing). The register file is limited by the read multiplexer from `bus_address` to `bus_read_data` (1.84 ns logic, 5.52 ns routing), which has 44 core clocks to settle by protocol but is timed as a single-cycle path.

The two crossing paths reported in `tc_eth` are the handshake holding registers into their destination registers, 1.41 ns routed in both directions. The handshake keeps a holding register stable for at least two destination clocks before it is captured, so these paths have 16 ns (eth) or 36 ns (core) to settle.

## Utilization

LUT4 counts are nextpnr's TRELLIS_COMB, which include the carry cells.

| Unit | LUT4 | FF | EBR | MULT18X18D | Estimate |
|---|---|---|---|---|---|
| tc_eth (FIFO, crossings, MAC) | 1,000 | 1,177 | 4 | 0 | 2,500 LUTs, 4 EBRs |
| tc_regs (SPI and registers) | 1,403 | 668 | 0 | 0 | |
| tc_mdio | 160 | 102 | 0 | 0 | |
| SPI, registers and MDIO together | 1,563 | 770 | 0 | 0 | 1,500 LUTs |

The Ethernet unit is well inside its estimate. The host side is 4% over its estimate of 1,500 LUTs, and most of it is the read multiplexer over about 2,000 status and configuration bits (the SPI slave alone is 98 LUT4). Out of context every configuration output is kept. In the chip, fields that nothing reads (the trace settings while there is no trace unit) will be trimmed, so the figure there should be lower. A version that decoded only the low address byte after a single upper-byte check came out larger (1,460 LUT4 from yosys against 1,361) and was dropped.

## Not checked

Hold time was not reported by nextpnr in these runs, and only seed 1 was placed. The crossing paths were read from the report, not constrained. The wrapper libraries (reset synchronizers, clock divider) are included in the units above and were not timed separately.
