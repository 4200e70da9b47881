# Full-size run on four seeds

This is the release run of the whole design: synthesis, place and route on the
committed seed 1 and on seeds 2, 3 and 4 side by side, and the bitstream, from a clean
export of commit b399b6f.

```
make synth
make -j4 build/shell/seed1/report.json ... build/shell/seed4/report.json
python3 flow/report.py run build/shell/seed1 build/shell/seed2 build/shell/seed3 build/shell/seed4
ecppack --compress --input build/shell/seed1/tc_fpga_top.config --bit build/shell/tc_fpga_top.bit
```

yosys 0.69 (read_slang, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 with
`--placer static`, one core per seed. Synthesis took about 5 minutes and the seeds 25 to
33 minutes each (routing 12 to 20 minutes of that), with CI running beside them.

## Timing

Every clock meets its target on all four seeds, hold included. nextpnr counts hold
(min-delay) violations on every run and prints the count only when it is not zero, and
no log has it. `report.py` ends with `report: 4 passed, 0 failed`.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 55 | 78.90 | 82.05 | 79.03 | 75.14 |
| eth | 125 | 127.11 | 161.47 | 175.07 | 168.95 |
| sdram | 100 | 152.35 | 154.87 | 146.82 | 158.48 |
| link 0 | 120 | 143.47 | 151.81 | 155.40 | 146.31 |
| link 1 | 120 | 158.65 | 150.47 | 154.44 | 150.01 |
| link 2 | 120 | 157.48 | 166.25 | 158.96 | 157.06 |
| link 3 | 120 | 157.70 | 155.04 | 153.59 | 160.46 |

The tightest figure is the Ethernet clock on seed 1, 127.11 MHz against 125 (1.7 %
margin). Its path runs from the MAC's read enable through four LUTs, with 1.29 ns of
logic and 6.57 ns of routing, because this seed spread the Ethernet unit away from its
packet FIFO. The other seeds give it 29 % or more, and the unit alone reached 198 MHz.

```
Info:   clk-to-q  0.40  0.40 Source u_chip.u_eth.u_tx.rd_enable_TRELLIS_FF_Q_DI_..._TRELLIS_FF_Q_2.Q
Info: 1.29 ns logic, 6.57 ns routing
```

The previous release candidate (commit d78d2c0, the same RTL but for the gated MDC and a
simulation assertion) gave core 64.78 to 82.97 MHz and link 1 125.90 to 139.86 MHz on
the same four seeds, also with every clock met. The seed-to-seed spread of each clock is
of the same size as these changes, so the run gives no reason to move anything.

| Clock, worst of four seeds | d78d2c0 | b399b6f |
|---|---|---|
| core | 64.78 | 75.14 |
| eth | 153.94 | 127.11 |
| link 1 | 125.90 | 150.01 |

## Clock crossings

Every crossing is synchronized by design (see the clock and reset plan). The largest
routed delays of seed 1, each well below the period of its capturing clock:

```
crossing posedge $glbnet$eth_clk -> posedge $glbnet$core_clk: 5.60 ns
crossing posedge $glbnet$core_clk -> posedge $glbnet$link_div_clk[1]: 5.50 ns
crossing <async> -> posedge $glbnet$core_clk: 5.28 ns
crossing posedge $glbnet$link_div_clk[1] -> <async>: 5.18 ns
```

## Utilization (seed 1)

```
TRELLIS_COMB  36309 /  83640
TRELLIS_FF    29590 /  83640
DP16KD          141 /    208
MULT18X18D      109 /    156
EHXPLLL           2 /      4
TRELLIS_IO       78 /    365
CLKDIVF           4 /      4
```

The bitstream packs: `ecppack --compress` wrote 1,251,805 bytes.

![placement, seed 1](2026-12-21-release-seed1.png)

The lanes (green) take the left half and the link receivers (red) sit towards the left
and right edges. The corner turn (blue) and statistics (purple) sit between them with the
merge (magenta) below. On this seed part of the Ethernet unit (cyan) landed at the left
edge, far from the rest of it at the top, which is the long route of its worst path.

## Not checked

nextpnr does not time the pins into the IDDRX2F cells or the SDRAM and RGMII pins against
the devices outside; those budgets are in the interface timing description, with their
assumed figures.
