# Full-size run on four seeds

This is the release run of the whole design: synthesis, place and route on the
committed seed 1 and on seeds 2, 3 and 4 side by side, and the bitstream. It was made
from a clean export of commit d78d2c0, placed without regions (`PNR_REGIONS=`), whose
RTL, constraints and nextpnr command are those of the later commits that record it.

```
make synth
make -j4 build/shell/seed1/report.json ... build/shell/seed4/report.json
python3 flow/report.py run build/shell/seed1 build/shell/seed2 build/shell/seed3 build/shell/seed4
ecppack --compress --input build/shell/seed1/tc_fpga_top.config --bit build/shell/tc_fpga_top.bit
```

yosys 0.69 (read_slang, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 with
`--placer static`, one core per seed. The seeds took 20 to 33 minutes each (routing
10 to 24 minutes of that), with up to eight nextpnr runs sharing the machine.

## Timing

Every clock meets its target on all four seeds, hold included. nextpnr counts hold
(min-delay) violations on every run and prints the count only when it is not zero, and
no log has it. `report.py` ends with `report: 4 passed, 0 failed`.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 55 | 64.78 | 68.82 | 79.08 | 82.97 |
| eth | 125 | 165.26 | 155.93 | 159.80 | 153.94 |
| sdram | 100 | 154.27 | 135.32 | 150.35 | 131.13 |
| link 0 | 120 | 146.39 | 156.37 | 151.19 | 144.20 |
| link 1 | 120 | 125.90 | 127.81 | 139.86 | 137.04 |
| link 2 | 120 | 152.37 | 161.45 | 157.18 | 171.53 |
| link 3 | 120 | 171.88 | 152.88 | 154.73 | 160.93 |

The tightest figures are the core clock on seed 1 (18 % margin) and link 1 on seeds 1
and 2 (5 % and 6 %). The core path on seed 1 runs from a MAD register of the statistics
unit into its update logic, 3.46 ns of logic and 11.98 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_chip.u_stats_merge.u_stats.d_value[15]_TRELLIS_FF_Q_19.Q
Info: 3.46 ns logic, 11.98 ns routing
```

Link 1's path starts in its deskew queue, 1.84 ns of logic and 6.11 ns of routing.

## Clock crossings

Every crossing is synchronized by design (see the clock and reset plan). The largest
routed delays of seed 1, each well below the period of its capturing clock:

```
crossing <async> -> posedge $glbnet$core_clk: 5.63 ns
crossing posedge $glbnet$core_clk -> posedge $glbnet$link_div_clk[1]: 4.99 ns
crossing posedge $glbnet$core_clk -> posedge $glbnet$eth_clk: 1.67 ns
crossing posedge $glbnet$eth_clk -> posedge $glbnet$core_clk: 2.94 ns
crossing posedge $glbnet$mem_clk -> posedge $glbnet$core_clk: 1.43 ns
```

## Utilization (seed 1)

```
TRELLIS_COMB  36278 /  83640
TRELLIS_FF    29589 /  83640
DP16KD          141 /    208
MULT18X18D      109 /    156
EHXPLLL           2 /      4
TRELLIS_IO       78 /    365
CLKDIVF           4 /      4
```

The bitstream packs: `ecppack --compress` wrote 1,260,304 bytes in 3 s.

![placement, seed 1](2026-12-21-release-seed1.png)

The lanes (green) take the left half, the link receivers (red) sit at the left and right
edges with links 0 and 1 near bank 6, and the corner turn (blue), statistics (purple) and
merge (magenta) sit between them.

## Not checked

nextpnr does not time the pins into the IDDRX2F cells or the SDRAM and RGMII pins against
the devices outside; those budgets are in the interface timing description, with their
assumed figures.
