# Release 1.5 run

`make release` from a clean clone of 0fd8262 with an empty HOME, one command, 73 min 46 s
wall time (4,426 s, set by the device step). All eight steps passed. The CI run of the same
commit in a clean clone, beside the release run, gave 1989 passed, 0 failed in 628 s.

```
PASS  device            4426 s  11 passed, 0 failed
PASS  coverage          1390 s  3 passed, 0 failed
PASS  netlist            880 s  8 passed, 0 failed
PASS  trace-full         475 s  25 passed, 0 failed
PASS  four-state          44 s  2 passed, 0 failed
PASS  top-release       1659 s  61 passed, 0 failed
PASS  flag-quality        51 s
PASS  protocol-model     643 s
release: 8 passed, 0 failed
```

## Clocks, four seeds

Routed MHz; the bar is 1.10 times the specification's target (core 60.5, Ethernet 137.5,
SDRAM 110, links 132). The seeds placed and routed exactly as in the exclusive-region run
(`runs/2026-12-22-exclusive-regions.md`), with the same figures.

| Seed | core | eth | sdram | link 0 | link 1 | link 2 | link 3 | hold | region check | placement, router1 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 84.27 | 170.62 | 125.19 | 195.27 | 189.79 | 189.04 | 191.42 | 0 | pass | 486 s, 1,134 s |
| 2 | 84.33 | 187.20 | 120.76 | 186.88 | 186.64 | 188.93 | 178.57 | 0 | pass | 482 s, 3,196 s |
| 3 | 82.25 | 192.12 | 137.72 | 196.00 | 191.09 | 192.86 | 181.46 | 0 | pass | 488 s, 1,913 s |
| 4 | 85.14 | 178.57 | 125.66 | 199.40 | 187.86 | 184.33 | 188.54 | 0 | pass | 497 s, 439 s |

| | Release 1.4 (70371b2) | Release 1.5 (0fd8262) |
|---|---|---|
| lowest core / eth / sdram (MHz) | 81.63 / 172.89 / 129.90 | 82.25 / 170.62 / 120.76 |
| lowest link clock (MHz) | 180.12 (link 3, seed 1) | 178.57 (link 3, seed 2) |
| routed region check | 2 of 4 seeds | 4 of 4 seeds |
| largest bounded crossing | not measured | 2.17 ns, 26.1 % of 8.33 ns (link 2 status, seed 3) |
| largest core to link clock pair | 7.69 ns (seed 2) | 6.33 ns (seed 1), the core reset's assertion |
| router1, slowest seed | 1,267 s | 3,196 s |
| TRELLIS_COMB (seed 1) | 40,030 | 40,030 |
| bitstream | 1,340,366 B | 1,338,330 B |

The closest clock to its bar is the SDRAM clock at 120.76 MHz on seed 2 (9.8 % over the
bar, 20.8 % over the target). The LPF's LOCATE and IOBUF lines hash to 4115fb4f47a75d68,
and the LPF, pin table, clock table, PLL settings and RTL are unchanged from 70371b2.

## Regions

The pre-place script gave every seed the same membership:

```
Info: region link0 holds 3141 cells (clock 13, cluster 128, crossing 30, loads 31, row bridge write side 160, row counters 472, row link control 337, row receiver 1361, row trainer 609)
```

`flow/region_check.py routed`, the same on every seed:

```
region   cells by name  clock outside unplaced     LUT fill      FF fill
link0     3141    2939   1427       0        0   1578  43.3%  1560  42.8%
link1     3133    2931   1427       0        0   1570  43.0%  1560  42.8%
link2     3131    2929   1427       0        0   1568  43.0%  1560  42.8%
link3     3135    2933   1427       0        0   1572  43.1%  1560  42.8%
rest     61061       0      0       0        0
routed: 20 passed, 0 failed
```

The independent routed check (`tests/flow/regions/check_routed.py`) passed 4 of 4 seeds
and its self-test on seed 1 passed 11 of 11. The pack step's region self-test passed 14 of
14.

## Crossings

`flow/crossing_check.py routed`: 98 rows on every seed, 77 of them with a bound, no failure
and no unlisted path, and each clock pair's figure equal to nextpnr's. Largest bounded
crossing of each seed: 2.11 ns, 25.3 % (link 2 result word, seed 1); 1.94 ns, 23.3 % (link
2 write pointer, seed 2); 2.17 ns, 26.1 % (link 2 status, seed 3); 2.09 ns, 25.1 % (link 0
status, seed 4). The training settings reach 2.33 to 2.73 ns on seed 1 against 16.67 ns.

## Other steps

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| line coverage | 95.3 % (2,460 of 2,581) | 95.3 % |
| netlist step | smoke | smoke and `train_skew_jitter_short`: 16 of 16 eye words and 56 of 56 other reads equal to the RTL run; the copy with link 1 pair 3's MOVE tied low fails at that pair |
| top-level release list | 57 passed | 61 passed |
| one-event cases | not run | `late_first_frame_lag16` 16, `late_first_frame_lag15_75` 16, `late_first_frame_beyond_lag` 17 (bound 17 of the case), `frame_timeout_lag16` 16 |
| two timeouts in turn | lag 19 | lag 19 (bound 21) |
| full trace | every word read back, 96.67 % while busy | every word read back, 97.46 % with a source that never runs dry, 96.67 % while busy |
| protocol model | `link_skew` fails at 17 | every run as expected; `link_skew_blocks` holds 16 with one event (38,970,299 states, 167 s), `link_skew_two_events` 15.3 M states, 126 s |

![release 1.5, seed 1](2026-12-23-release-1.5-seed1.png)

## Not checked

Routing time is the longest part of the release (3,196 s on seed 2, against at most
1,267 s in release 1.4), and its cause is not confirmed. Only one training case runs on the
netlist. Later commits change documents and run records only.
