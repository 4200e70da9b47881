# Release 1.7 run

`make release` from a clean clone of 0b301ef with an empty build folder, one command, 38 min
51 s wall time (2,331 s). All eight steps passed. CI (`.ci/run`) of 7884a7b, which adds only
documents and run records, in a clean clone with an empty HOME after the release run: 2150
passed, 0 failed in 651 s, the top-level suite 483 s of it.

```
PASS  device            1622 s  19 passed, 0 failed
PASS  coverage          1305 s  3 passed, 0 failed
PASS  netlist            976 s  9 passed, 0 failed
PASS  trace-full         430 s  25 passed, 0 failed
PASS  four-state          52 s  2 passed, 0 failed
PASS  top-release       1514 s  64 passed, 0 failed
PASS  flag-quality        51 s
PASS  protocol-model     316 s
release: 8 passed, 0 failed
```

Release 1.7 holds the SPI read-ahead's side effects until the host takes the word
(`runs/2026-12-24-spi-read-ahead.md`), clears the packet FIFO's write side from a
synchronized Ethernet reset and adds the reset-domain rule to the crossing check
(`runs/2026-12-24-reset-domain-rule.md`), and puts the SDRAM output and enable registers
into their I/O cells (`runs/2026-12-24-sdram-output-registers.md`).

The first attempt, from a clean clone of cd2e9f6, failed in two steps. The coverage build
stopped in the C++ compiler: with the line counters in, Verilator 5.046 splits the large
initial block of `tb_top` across two functions and leaves the sync variable of its fork
undeclared in one (`__Vfork_10__sync`). The coverage build now runs with
`--output-split-cfuncs 0`. Its device step was stopped by hand once the new attempt
started; the same netlist had passed `make device` in the work tree with the clocks below.
Its top-level release list passed 64 of 64 and its other five steps passed.

## Clocks, four seeds

Routed MHz; the bar is 1.10 times the specification's target (core 60.5, Ethernet 137.5,
SDRAM 110, links 132).

| Seed | core | eth | sdram | link 0 | link 1 | link 2 | link 3 | hold | region check | placement, router1 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 85.77 | 173.04 | 133.73 | 190.19 | 184.37 | 200.96 | 189.25 | 0 | pass | 451 s, 369 s |
| 2 | 89.88 | 177.09 | 122.22 | 188.32 | 179.63 | 181.52 | 175.32 | 0 | pass | 475 s, 401 s |
| 3 | 88.53 | 189.18 | 111.15 | 192.31 | 185.91 | 200.52 | 178.67 | 0 | pass | 392 s, 432 s |
| 4 | 85.56 | 151.49 | 132.22 | 188.75 | 180.05 | 198.06 | 183.99 | 0 | pass | 496 s, 366 s |

| | Release 1.6 (5619165) | Release 1.7 (0b301ef) |
|---|---|---|
| lowest core / eth / sdram (MHz) | 83.79 / 162.47 / 142.13 | 85.56 / 151.49 / 111.15 |
| lowest link clock (MHz) | 170.59 (link 3, seed 1) | 175.32 (link 3, seed 2) |
| largest bounded crossing | 2.32 ns, 27.8 % (link 3 counter snapshot, seed 2) | 2.22 ns, 26.7 % (link 3 stop, seed 3) |
| Ethernet clear into the FIFO | asynchronous reset, no bound | 0.78, 0.92, 0.92 and 0.91 ns, bound 8.00 ns |
| router1, slowest seed | 449 s | 432 s (seed 3) |
| TRELLIS_COMB / flip-flops (seed 1) | 40,096 / 33,362 | 40,152 / 33,361 |
| SIOLOGIC / IOLOGIC | 23 / 16 | 44 / 16 |
| bitstream | 1,320,123 B | 1,331,886 B |

Two clocks lost margin. The SDRAM clock's worst path on seeds 1 to 3 now ends at an
output register in the I/O cells on row 0, and on seed 3 it is 1.0 % over its bar
(`runs/2026-12-24-sdram-output-registers.md`). The Ethernet clock on seed 4 is 10.2 % over
its bar, against 18.2 % at worst in release 1.6. Its path was not traced. The LPF, pin
table, clock table and PLL settings are unchanged, so the LOCATE and IOBUF lines still
hash to 4115fb4f47a75d68.

## Checks of the device step

- Pack check: 16 DQ inputs and 38 SDRAM outputs in their I/O cells on `mem_clk`,
  `sdram_clk` from its ODDRX1F and `sdram_cs_n` tied low, with the pack self-test's six
  edited netlists each caught at its pin.
- Routed report: 5 passed, 0 failed, the same pin check on every seed, no hold violation,
  and no path from `mem_clk` to an unclocked end point.
- Region checks: routed 24 passed, 0 failed; the independent check and its self-test
  passed; the link regions' fills are those of release 1.6 (61.1, 58.4, 60.7 and 58.5 % of
  LUT4 sites).
- Crossing check: 4 of 4 seeds, 98 rows with 78 bounded, no unlisted path. Every reset
  row passes the reset-domain rule, with 28 link flip-flops a link argued behind the bridge
  reset and 231 behind the link reset, and `pll_lock_core` with 0 failing of 8,898 cleared.
  Largest bounded crossing a seed: 2.12 ns, 25.4 % (link 2 status); 2.13 ns, 25.6 % (link 1
  counter snapshot); 2.22 ns, 26.7 % (link 3 stop); 2.18 ns, 26.1 % (link 1 counter snapshot).

## Other steps

- Line coverage 95.8 % (2,564 of 2,677 lines).
- Netlist: `smoke` and `train_skew_jitter_short` equal to the RTL, 16 eye words and 56 other
  reads, 32 packets' counts rebuilt, and the copy with a MOVE tied low failing at pair 1.3.
  The netlist now uses our TRELLIS_IO model for the 16 DQ buffers that synthesis maps.
- Top-level release list 64 of 64, among them the three SPI cases and the seven Ethernet
  reset cases; Ethernet at N = 16 295.02 Mb/s on the wire, 281.47 Mb/s of UDP payload.
- Full trace run 25 of 25, four-state run 2 of 2, flag quality and the protocol model passed.

Utilization per unit (`make units`, hierarchy kept): link receivers 8,952 LUT4 (8,553 in
release 1.6), Ethernet 1,437 (1,135), trace and SDRAM 1,450 (1,415), host port 2,208
(2,124). Most of the growth of the links and the Ethernet is the synchronous clear of the
handshake crossing, which the per-unit synthesis keeps where it is tied low, because it
optimizes nothing across a unit boundary. Each link's training result crossing grew from 13
to 114 LUT4 there and the header crossing from 13 to 217. In the flat device synthesis the
design grew by 56 TRELLIS_COMB.
