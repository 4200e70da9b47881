# Release 1.6 run

`make release` from a clean clone of 5619165 with an empty HOME, one command, 34 min 45 s wall
time (2,085 s, set by the chain of line coverage, the netlist step and the four-state run). All eight steps passed. The CI run of the same
commit in a clean clone with an empty HOME, beside the release run, gave 2119 passed, 0
failed in 600 s (the top-level suite 469 s of it).

```
PASS  device            1456 s  19 passed, 0 failed
PASS  coverage          1286 s  3 passed, 0 failed
PASS  netlist            760 s  8 passed, 0 failed
PASS  trace-full         432 s  25 passed, 0 failed
PASS  four-state          38 s  2 passed, 0 failed
PASS  top-release       1534 s  61 passed, 0 failed
PASS  flag-quality        47 s
PASS  protocol-model     317 s
release: 8 passed, 0 failed
```

Release 1.6 registers the Ethernet stop ahead of its synchronizer and adds the glitch rule
to the crossing check (`runs/2026-12-23-glitch-rule.md`), narrows the link regions to
their planned fill, gives the merge buffers and the packet FIFO block RAM sites of their
own (`runs/2026-12-23-routing-time.md`), adds the trace FIFO's prefetch
(`runs/2026-12-23-sdram-path.md`) and splits the one-event model run
(`runs/2026-12-23-model-split.md`).

## Clocks, four seeds

Routed MHz; the bar is 1.10 times the specification's target (core 60.5, Ethernet 137.5,
SDRAM 110, links 132). The seeds placed and routed exactly as in the device run of the
shared site group (3a5f743), with the same clocks.

| Seed | core | eth | sdram | link 0 | link 1 | link 2 | link 3 | hold | region check | placement, router1 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 86.51 | 162.47 | 156.25 | 190.33 | 178.51 | 189.72 | 170.59 | 0 | pass | 386 s, 383 s |
| 2 | 85.90 | 180.60 | 156.08 | 185.29 | 182.48 | 191.24 | 177.81 | 0 | pass | 358 s, 279 s |
| 3 | 83.79 | 182.95 | 158.76 | 180.38 | 180.54 | 188.08 | 186.64 | 0 | pass | 340 s, 372 s |
| 4 | 84.42 | 182.98 | 142.13 | 174.03 | 187.06 | 183.49 | 178.86 | 0 | pass | 364 s, 449 s |

| | Release 1.5 (0fd8262) | Release 1.6 (5619165) |
|---|---|---|
| lowest core / eth / sdram (MHz) | 82.25 / 170.62 / 120.76 | 83.79 / 162.47 / 142.13 |
| lowest link clock (MHz) | 178.57 (link 3, seed 2) | 170.59 (link 3, seed 1) |
| routed region check | 4 of 4 seeds | 4 of 4 seeds, with the RAM site group |
| largest bounded crossing | 2.17 ns, 26.1 % (link 2 status, seed 3) | 2.32 ns, 27.8 % (link 3 counter snapshot, seed 2) |
| Ethernet stop crossing | through an OR in a LUT | 0.94, 0.97, 0.92 and 1.14 ns from `eth_write_stop` alone, bound 8.00 ns |
| router1, slowest seed | 3,196 s | 449 s (seed 4) |
| TRELLIS_COMB (seed 1) | 40,030 | 40,096 |
| bitstream | 1,338,330 B | 1,320,123 B |

The closest clock to its bar is the Ethernet clock at 162.47 MHz on seed 1 (18.2 % over
the bar). The LPF's LOCATE and IOBUF lines hash to 4115fb4f47a75d68, and the LPF, pin
table, clock table and PLL settings are unchanged from 0fd8262.

## Regions and RAM sites

`flow/region_check.py routed`, the same on every seed:

```
region   cells by name  clock outside unplaced     LUT fill      FF fill
link0     3141    2939   1427       0        0   1578  61.1%  1560  60.4%
link1     3133    2931   1427       0        0   1570  58.4%  1560  58.0%
link2     3131    2929   1427       0        0   1568  60.7%  1560  60.4%
link3     3135    2933   1427       0        0   1572  58.5%  1560  58.0%
ram_merge_packet: 40 block RAMs (merge buffers 36 of 36, packet FIFO 4 of 4), 0 off the sites, 0 other RAMs on them (rows 46 70 82, columns 16 to 52)
routed: 24 passed, 0 failed
```

The independent routed check passed 4 of 4 seeds with its own RAM site rule, and its
self-test on seed 1 passed 19 of 19. The region self-test of the pack step passed 28 of 28.

## Crossings

`flow/crossing_check.py routed`: 98 rows on every seed, 77 of them with a bound, every
first synchronizer flip-flop fed by its launch flip-flop alone and every reset gate an
AND of the terms its row names, no failure and no unlisted path. Largest bounded crossing
of each seed: 2.13 ns, 25.5 % (link 3 counter snapshot, seed 1); 2.32 ns, 27.8 % (the same,
seed 2); 2.12 ns, 25.4 % (the same, seed 3); 2.06 ns, 25.8 % of 8.00 ns (packets-sent word,
seed 4).

## Other steps

| Figure | Release 1.5 | Release 1.6 |
|---|---|---|
| line coverage | 95.3 % | 95.4 % (2,483 of 2,604) |
| netlist step | smoke and `train_skew_jitter_short` equal to the RTL run; the copy with one MOVE tied low fails | the same: 16 of 16 eye words and 56 of 56 other reads equal to the RTL run, and the copy with link 1 pair 3's MOVE tied low fails at that pair |
| top-level release list | 61 passed | 61 passed |
| one-event cases | `late_first_frame_lag16` 16, `late_first_frame_lag15_75` 16, `late_first_frame_beyond_lag` 17, `frame_timeout_lag16` 16 | the same figures, and two timeouts in turn 19 (bound 21) |
| full trace | every word read back, 97.46 % with a source that never runs dry | every word read back, 97.46 % with a source that never runs dry, 96.67 % while busy |
| protocol model | 643 s, `link_skew_blocks` 167 s in one run | 317 s; the five parts of `link_skew_blocks` 22 to 43 s, `link_skew_two_events` 22 s, every run within 43 s |

![release 1.6, seed 1](2026-12-23-release-1.6-seed1.png)

## Earlier runs of this release

Two clean-clone release runs came before this one.

- cbdf680 (the merge RAM sites alone): the device step failed on all four seeds, and only
  on the routed RAM site check, which counted link 0's bridge RAM at X17/Y46, inside link
  0's box and within the group's columns, as a foreign RAM on the merge sites. Every clock
  and every other check of the device step passed. cd3a911 counts a site inside a link box as the link's, as
  the pre-place script does, with a self-test case for it.
- cd3a911: all eight steps passed (device 1,684 s, router1 393 to 510 s beside CI, clocks
  as in the routing-time record's "merge sites" column). A review of the site group then
  found the Ethernet packet FIFO's RAMs pushed out of their columns (the Ethernet clock
  down to 154.18 MHz on seed 1), a partial pattern match passing every check and the site
  table unread by CI. 3a5f743 to 5619165 share the group with the packet FIFO, count each
  unit's RAMs and check the table in CI, the design review's last section lists the
  findings, and this run replaces that one.

## Not checked

Four seeds a design are a small sample of router time. Only one training case runs on the
netlist. Later commits change documents and run records only.
