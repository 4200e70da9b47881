# Link regions: does the static placer keep them, and what they give

The worst paths of release 1.3 (`runs/2026-12-22-link-worst-paths-1.3.md`) showed the
left links spread across the die. Each link's receiver, trainer, counters, the link-clock
side of its bridge with the bridge's three block RAMs, and its own link-clock control now
sit in a region against its own edge (`constraints/regions.csv`, turned into the placer's
pre-place script by `flow/regions.py`). The regions are those of the plan: link 0 columns
0 to 25, rows 46 to 66; link 1 columns 0 to 20, rows 67 to 92; links 2 and 3 mirrored at
columns 101 to 126 and 106 to 126. Every run below uses the static placer, one thread,
the same LPF as release 1.3, and reports from nextpnr 0.11.1.

## Runs

| Run | Netlist | Pre-place script | Seeds |
|---|---|---|---|
| A | flat, as release 1.3 | patterns, carry cells follow their chain | 1, 2 |
| B | link units keep their hierarchy | as A | 2, 3, 4 |
| C | link units keep their hierarchy | as A, and a flip-flop fed by a single-use LUT shares its region | 1, 2 |

Run B's seed 1 was lost: the script was changed while `make device` still had seed 1's
bitstream step to do, so make placed seed 1 again with a script that stopped on an
exception. The script was fixed (it now skips the empty user slots of a net) before run C.

| Seed / run | core | eth | sdram | link 0 | link 1 | link 2 | link 3 | caught cells outside |
|---|---|---|---|---|---|---|---|---|
| 1 / 1.3 | 79.28 | 169.12 | 140.39 | 141.16 | 143.80 | 158.48 | 148.48 | no regions |
| 2 / 1.3 | 77.60 | 171.53 | 148.74 | 134.83 | 121.77 | 158.05 | 132.87 | no regions |
| 1 / A | 80.62 | 186.43 | 135.23 | 172.06 | 165.62 | 163.00 | 165.54 | 5 |
| 2 / A | 80.82 | 179.63 | 141.22 | 175.56 | 177.40 | 164.07 | 152.86 | 13 |
| 2 / B | 86.53 | 185.74 | 124.07 | 179.92 | 181.98 | 175.19 | 188.89 | 1 |
| 3 / B | 84.15 | 181.62 | 141.88 | 175.69 | 184.47 | 187.55 | 183.08 | 1 |
| 4 / B | 83.17 | 182.05 | 120.31 | 194.25 | 173.82 | 187.97 | 182.32 | 3 |
| 1 / C | 81.63 | 181.29 | 134.17 | 187.79 | 193.09 | 188.54 | 180.12 | 0 |
| 2 / C | 86.71 | 172.89 | 129.90 | 183.15 | 195.08 | 180.28 | 190.29 | 0 |

Clock figures are routed MHz from the final timing summary. No run has a hold violation.
The outside counts are from `flow/region_check.py routed` (runs A, C) and the same count
by hand on run B's designs.

## What decided it

The static placer honours the regions. Every cell it left outside sat one or two columns
or rows past the box edge, and each was the partner of a cell without a region in one
packed slice (a reset synchronizer's LUT and flip-flop, or a framer LUT of link 1 on row
66 in link 0's box). Run C gives such a partner the region of the cell it is packed with,
and no caught cell lies outside on either seed. So the analytic placer was not tried.

The flat netlist gave names to about a tenth of each link unit's cells after neighbouring
nets, so the patterns caught 58 to 83 % of the trainer's and counters' LUT4 from the unit
report. With the link units' hierarchy kept in synthesis the same patterns catch 95 to
102 %, and the design grows by 215 LUT4 in all. The deskew slip path of nine and ten
levels on the right links in release 1.3 is six levels or fewer in runs B and C, because
the kept boundaries change how the receiver's logic is mapped.

With the regions every link clock is at least 173.8 MHz on the five seeds of runs B and C
(44.8 % over 120 MHz), where release 1.3 went down to 121.77 MHz. The worst link paths now
stay within eight columns (for example seed 2, link 1, 5.49 ns from the pair 1 aligner at
(7,72) to the deskew slot register at (14,69)). The SDRAM clock moves between 120.3 and
141.9 MHz from seed to seed, its bar is 110 MHz. No routed report shows a cause for a
region of any other unit, so the Ethernet packet RAM and the rest stay free.

![placement, run C seed 1](2026-12-22-link-regions-seed1.png)

## Not checked

Run C covers two seeds; the release run places all four. The free core-clock side of each
link (866 to 1,742 cells) spreads over most of the die's lower half, which is allowed by
the plan but means a core-clock path from a link can still be long (largest core to link
crossing 6.46 ns on run C seed 1).

## The analytic placer with the same regions

The release 1.4 run (`runs/2026-12-22-release-1.4.md`) then found 3 and 1 link 1 cells
outside their region on seeds 3 and 4 of the static placer. The same netlist and
pre-place script were placed with `--placer heap` (the analytic placer with its annealing
refinement) on seeds 2 to 4; seed 1 had not finished routing when this was written.

| Seed | placer | core | eth | sdram | link 0 | link 1 | link 2 | link 3 | caught cells outside |
|---|---|---|---|---|---|---|---|---|---|
| 2 | static | 86.71 | 172.89 | 129.90 | 183.15 | 195.08 | 180.28 | 190.29 | 0 |
| 2 | heap | 70.49 | 166.58 | 145.45 | 182.58 | 176.46 | 181.23 | 182.75 | 26 |
| 3 | static | 82.53 | 192.42 | 140.85 | 194.89 | 183.39 | 185.60 | 182.78 | 3 |
| 3 | heap | 71.26 | 161.16 | 146.76 | 190.44 | 186.36 | 183.82 | 174.98 | 4 |
| 4 | static | 88.38 | 197.01 | 133.51 | 188.50 | 183.35 | 187.86 | 192.68 | 1 |
| 4 | heap | 71.21 | 159.69 | 121.40 | 184.67 | 185.67 | 185.77 | 176.68 | 3 |

The analytic placer leaves more constrained cells outside (26, 4 and 3, on links 0, 1 and
3) and costs the core clock 11 to 17 MHz, so the static placer with regions stays the
choice. Neither placer keeps every caught cell inside on every seed; this is the third
attempt at that, after the carry-chain and slice-partner propagation, and it stays a known
issue.
