# Whole design with the minimum hold, the watchdog and the DQ capture in the I/O cells

We ran `make device` from a clean clone of 5a8ffff, which holds the minimum hold, the link
watchdog, the register clamps, the DQ capture in the I/O cells, TXC at 1.75 ns and the
registered compare with the chosen tap, to see the clocks before the release run. Seed 2
was stopped while routing, once seed 1 had shown what needed fixing.

| Clock (target MHz) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|
| core (55) | 75.98 | 80.93 | 83.58 |
| eth (125) | 172.86 | 156.42 | 156.47 |
| sdram (100) | 143.04 | 137.04 | 139.78 |
| link 0 (120) | 126.44 | 132.19 | 129.89 |
| link 1 (120) | 159.39 | 150.06 | 149.79 |
| link 2 (120) | 157.46 | 160.26 | 154.11 |
| link 3 (120) | 145.73 | 166.81 | 165.67 |

Every clock met its target, but link 0 on the committed seed is only 5.4 % above 120 MHz,
short of the 10 % that a release needs. Its worst path ran from a pair's window result
through the selection of that pair's flag, the run update and the mux of the left edge
into the trainer's ring of results:

```
Info:    routing  2.55  5.89 Net u_chip.g_link[0].u_link.u_train.head_found_LUT4_Z_D_LUT4_Z_D[1] (35,61) -> (87,63)
Info: 1.29 ns logic, 6.61 ns routing
Info: Max frequency for clock '$glbnet$link_div_clk[0]': 126.44 MHz (PASS at 120.00 MHz)
```

The window flags sit by the aligners and the ring by the trainer, and the selection LUT was
placed 52 columns away from both ends. Each pair's update takes two clocks and uses its
result only in the second, so the selected flag is now registered in the first clock
(8f45f28), which takes the long wire out of the update path. The unit bench of the link
passes 51 of 51 with it. The release run of the following commit shows the effect.
