# Exclusive link regions on four seeds

Release 1.4 left three and one link 1 LUTs outside their region on seeds 3 and 4, because
the annealing refinement after the static placer swaps a cell out of its region without
testing it (`runs/2026-12-22-region-strays-cause.md`). Every placed cell now has a region:
each link's clusters go to its box and every other cluster to the rest of the die, so no
swap can take a cell out. A cluster is claimed by a link through a table pattern, through
the link's clock (flip-flops), through a crossing that it launches into the link (core
flip-flops feeding a link flip-flop's data or enable), or through its loads (a lone LUT
that feeds one link alone), and goes whole to the one link that claims it. The store
pattern now matches only the bridge's block RAMs. The RTL, the LPF, the clock table and the
PLL settings are those of release 1.4, and the LOCATE and IOBUF lines still hash to
4115fb4f47a75d68.

## Runs

Both runs place the release 1.4 netlist with the static placer, one thread a seed, four
seeds side by side, nextpnr 0.11.1.

| Run | Commit | Time limit | Seeds |
|---|---|---|---|
| 1 | 4e5a3e3 | 3600 s on the whole nextpnr run | 1, 3 and 4 finished; seed 2 stopped |
| 2 | 814942d | 1800 s on placement alone | 1 to 4 |

Run 1 stopped seed 2 at the limit while it was still routing:

```
Info:     436000 |   151958     279218 |  377   623 |      9858|      12.87    2952.05|
FAIL build/run1/seed2: nextpnr exit code 124, see nextpnr.out
```

Routing took 438 to 2,044 s on the other three seeds, against 544 to 1,267 s in release
1.4, so a limit on the whole run either stops good routes or comes far too late for a
placer that hangs. Run 2 limits placement alone: the pre-place script starts a shell
that stops nextpnr after 1,800 s, and the pre-route script ends it. Placement itself is
unchanged, and seeds 1, 3 and 4 of run 2 have exactly the clocks of run 1.

The pre-place script gives each link the same cells on every seed:

```
Info: placement time limit 1800 s
Info: region link0 holds 3141 cells (clock 13, cluster 128, crossing 30, loads 31, row bridge write side 160, row counters 472, row link control 337, row receiver 1361, row trainer 609)
Info: region link1 holds 3133 cells (clock 13, cluster 128, crossing 30, loads 31, row bridge write side 160, row counters 472, row link control 337, row receiver 1353, row trainer 609)
Info: region rest holds 61061 cells (rest 61061)
Info: region rest has 147623 bels
Info: placement finished within its time limit
```

## Clocks, before and after

Routed MHz from the final timing summary; the bar is 1.10 times the target (core 60.5,
Ethernet 137.5, SDRAM 110, links 132). Release 1.4 is `runs/2026-12-22-release-1.4.md`.

| Seed | Run | core | eth | sdram | link 0 | link 1 | link 2 | link 3 | hold | region check |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | release 1.4 | 81.63 | 181.29 | 134.17 | 187.79 | 193.09 | 188.54 | 180.12 | 0 | pass |
| 1 | run 2 | 84.27 | 170.62 | 125.19 | 195.27 | 189.79 | 189.04 | 191.42 | 0 | pass |
| 2 | release 1.4 | 86.71 | 172.89 | 129.90 | 183.15 | 195.08 | 180.28 | 190.29 | 0 | pass |
| 2 | run 2 | 84.33 | 187.20 | 120.76 | 186.88 | 186.64 | 188.93 | 178.57 | 0 | pass |
| 3 | release 1.4 | 82.53 | 192.42 | 140.85 | 194.89 | 183.39 | 185.60 | 182.78 | 0 | 3 cells outside |
| 3 | run 2 | 82.25 | 192.12 | 137.72 | 196.00 | 191.09 | 192.86 | 181.46 | 0 | pass |
| 4 | release 1.4 | 88.38 | 197.01 | 133.51 | 188.50 | 183.35 | 187.86 | 192.68 | 0 | 1 cell outside |
| 4 | run 2 | 85.14 | 178.57 | 125.66 | 199.40 | 187.86 | 184.33 | 188.54 | 0 | pass |

Every clock of run 2 clears its bar on all four seeds, with no hold violation:

```
clock            target        bar constraint   achieved
core              55.00      60.50      55.00      84.33  PASS
sdram            100.00     110.00     100.00     120.76  PASS
link3            120.00     132.00     120.00     178.57  PASS
report: 5 passed, 0 failed
```

(seed 2, the closest clocks of the run; `make report`.)

## Region check

`flow/region_check.py routed` on run 2, every seed alike:

```
region   cells by name  clock outside unplaced     LUT fill      FF fill
link0     3141    2939   1427       0        0   1578  43.3%  1560  42.8%
link1     3133    2931   1427       0        0   1570  43.0%  1560  42.8%
link2     3131    2929   1427       0        0   1568  43.0%  1560  42.8%
link3     3135    2933   1427       0        0   1572  43.1%  1560  42.8%
rest     61061       0      0       0        0
routed: 20 passed, 0 failed
```

No cell is outside its region on any seed, every flip-flop on a link clock (1,427 a link)
is inside its link's box, and the routed fill of each box is exactly its link's cells,
since no other logic may use the spare tiles.

## What the regions cost

The core clock lost nothing that matters: 82.25 to 85.14 MHz against 81.63 to 88.38 MHz,
at least 36 % above its bar. The lowest link clock is 178.57 MHz (link 3, seed 2) against
180.12 MHz. The SDRAM clock is the closest to its bar, at 120.76 MHz on seed 2 (9.8 % above
the bar of 110 MHz, 20.8 % above its target), where release 1.4 had 129.90 MHz. It was
as low as 120.31 MHz on one seed of the first region runs (`runs/2026-12-22-link-regions.md`),
and its logic and pins are far from the links, so the drop is not traced to the regions. The crossing maxima from core to link are 4.49
to 6.83 ns, and on seed 1 each is the core reset's assertion into a bridge reset
synchronizer, not a pointer or handshake.

The logic that used the regions' spare tiles now packs against their inner edges. Of the
tiles in the six columns next to link 2's box (rows 46 to 66), 82 % hold eight LUT4 on
seed 3, against 56 % in release 1.4, and next to link 0's box 72 % on seed 1, against
41 %. That is the likely cause of the longer routing (router1 517 to 3,652 s in run 2,
against 544 to 1,267 s), which nothing in the reports confirms.

![placement, run 2 seed 1](2026-12-22-exclusive-regions-seed1.png)

## Checks of the flow itself

- The pre-place script stopped nextpnr (exit code 1, after 23 s) on a table whose link 0
  trainer pattern also matches link 1's trainer: `pre-place: 306 packed clusters span two
  regions`, with the first 20 listed, such as a 20-cell carry chain that link 0 claims by
  name and link 1 by clock. The region self-test runs the same script on a stand-in of
  nextpnr's context and requires that stop.
- A placement limit of 60 s stopped a seed with exit code 143 and `Error: placement ran
  past its limit of 60 s` in `nextpnr.out`; the routed region check and the device report
  both failed it.
- The region self-test passes 14 of 14 cases. Each new rule was seen to fail its case
  with the rule taken out of a copy of the scripts: the pins' column (the region mirrored
  to the other edge), the cluster check (both split cases), the link-clock count and the
  rest-of-die count of the routed check, and the link-side coverage. With the link side's
  flip-flops taken out, the committed table fails on the minimum from the unit report
  (`link side of 0 flip-flops, below the minimum of 54`).
- Planted fault 16 moves every row of link 3 to the mirror box on the left edge, and `make
  check-constraints` catches it on the pins and overlap tests (`FAIL link3 pins: the box
  leaves out link_data[12] (T32, column 126, row 68), ...`), not on the table's
  consistency. Fault 15, one row moved, is still caught by the consistency test.

## Not checked

The routing time is not explained. Router1 needed 3,652 s on seed 2 of run 2, and nextpnr
does not say where it is congested; the density beside the boxes is the only evidence. The crossing delays
are read from the clock-pair maxima, which on seed 1 are all the core reset into a bridge
reset synchronizer; each listed crossing is not measured on its own here. The release
steps other than place and route were not run.

## Open points

The pre-place script's cluster model (a flip-flop on DI, carry chains, wide-function and
distributed-RAM cells) is read from nextpnr 0.11.1's packer source. nextpnr's Python
interface does not expose clusters, so the model cannot be checked against nextpnr, and a
cluster formed in another way would hang the legaliser until the 1,800 s placement limit.
