# Link region check and the closure bar

The region table (constraints/regions.csv, commit 996c866) places each link's link-clock
logic in a box against its own edge. A placer that honours the boxes keeps every constrained
cell inside, so counting cells outside a box after routing says little about whether the
boxes are right. We therefore check the table itself against facts that do not come from it,
before any placement, and count the cells outside their box only as a second check.

## What each check tests

`flow/region_check.py static` (`make check-regions`) reads the table, the Trellis tile grid
and I/O database, the pin table, the synthesized netlist and the unit report. A region fails
unless all of these hold:

| Test | Rule |
|---|---|
| Edge | the box holds the grid's first column (left) or last column (right), 0 or 126 |
| Pin rows | the box rows hold the I/O row of every data pin and the pause pin of its link |
| EBR | the box holds an EBR row (22, 46, 70, 82) and at least as many EBR sites as the block RAMs it catches |
| Overlap | no other region's box meets it |
| Coverage | a row naming modules catches at least 90 % of the LUT4, flip-flops and block RAMs that the unit report gives for those modules' instances under its link, descendants included; any row catches at least one cell |
| Fill | the caught LUT4 fit in 8 LUT4 per PLC tile of the box |

Cell names are formed as nextpnr forms them, by walking the kept modules of the netlist, and
each cell goes to the first row whose pattern matches, as in the placer script. LUT4 counts
a carry cell as two, as the unit report does. The EBR sites are the MIB_EBR0, 2, 4 and 6
tiles of the EBR rows and the two right-hand EBR_CMUX tiles, 52 a row and 208 in all, and
every block RAM of the routed designs below sits on one of them.

`flow/region_check.py routed` runs inside `make report` on all four seeds. It counts every
caught cell placed outside its region's box and fails the region if there is one. Carry
cells that the packer adds (`$nextpnr_CCU2C...`) take the region of the chain they join
through FCI and FCO, as in the placer script, and are counted with it (116 a region). It
also prints the routed fill of each box (TRELLIS_COMB and TRELLIS_FF cells in the box over
8 per PLC tile) and, per link, the cells under `u_chip.g_link[N].` that no pattern catches,
with their bounding box and how many of them are flip-flops on the link clock. A seed whose
nextpnr exit code is not 0 fails without its routed design being read, because a routed
design left by an earlier run can still be in its folder.

The device report now fails any clock on any seed below 1.10 times its target from the
specification's clock table (`CLOSURE_FACTOR` in `flow/report.py`), and the clock table it
prints has the bar beside the target:

```
FAIL seed2: seed2, clock link1: 128.75 MHz is below the bar of 132.00 MHz (1.10 x 120.00 MHz)
```

That line came from a copy of a routed report with link 1 set to the stopped candidate's
128.75 MHz.

## Results on the committed table

Static check on the netlist and unit report of 996c866 (synthesized for this record, see
below), link 0 in full and the fill of the others:

```
region link0, left edge, columns 0 to 25, rows 46 to 66
  pin rows 53 to 65 of link_data[0] to link_pause[0]
  EBR rows 46, 10 EBR sites for 3 caught block RAMs
  unit                   LUT4 expected       %       FF expected       %  EBR  exp
  receiver                817      842   97.0%      544      544  100.0%    0    0
  trainer                 290      287  101.0%      319      319  100.0%    0    0
  counters                155      157   98.7%      317      317  100.0%    0    0
  bridge write side       281       67  419.4%      101        2 5050.0%    3    3
  link control             69        -              268        -            0    -
  fill estimate: 1612 LUT4 in 456 PLC tiles, 44.2 %
  PASS
regions: 4 passed, 0 failed
```

| Region | Box (columns, rows) | Pin rows | EBR sites | Caught LUT4 | Fill estimate |
|---|---|---|---|---|---|
| link0 | 0-25, 46-66 | 53-65 | 10 | 1,612 | 44.2 % |
| link1 | 0-20, 67-92 | 68-80 | 16 | 1,586 | 43.5 % |
| link2 | 101-126, 46-66 | 53-65 | 9 | 1,584 | 43.4 % |
| link3 | 106-126, 67-92 | 68-80 | 14 | 1,588 | 43.5 % |

The receiver rows reach 94.7 to 97.0 % of the unit report's LUT4. The caught logic is about
1,600 LUT4 a link, not the 2,140 of the whole link, because the core-clock side of the bridge
and most of the logic of `tc_link` itself are left free, so the boxes come out near 44 %
rather than the planned 60 %.

Routed check on seeds 2 to 4 of a place-and-route run of this table and netlist made outside
this branch (not rebuilt here). Seed 1 of that run stopped in the pre-place script, so it
has no routed design of this table.

| Seed | Outside (link0/1/2/3) | Routed LUT fill (link0/1/2/3) | Lowest link clock |
|---|---|---|---|
| 2 | 0 / 1 / 0 / 0 | 51.2 / 47.8 / 60.4 / 47.6 % | 175.19 MHz (link 2) |
| 3 | 0 / 1 / 0 / 0 | 51.9 / 51.0 / 63.4 / 47.7 % | 175.69 MHz (link 0) |
| 4 | 0 / 3 / 0 / 0 | 58.6 / 47.5 / 70.0 / 47.5 % | 173.82 MHz (link 1) |

```
  outside: u_chip.g_link[1].u_link.u_framer.frame_room_LUT4_B_Z_..._LUT4_Z_1 at X16/Y66
link 1 free cells: 1042, 11 of them flip-flops on link_div_clk[1], columns 3 to 103, rows 47 to 87
FAIL link1 outside: 1 caught cells outside the region
routed: 9 passed, 3 failed
```

So the placer did not keep every constrained cell in its box. On each seed one to three
LUTs of link 1's framer sit on row 66, one row into link 0's box, sharing a tile with free
link 1 logic and link 0's counters. We did not find why. Every clock of the three seeds
clears its bar (`report: 4 passed, 0 failed`, core 83.17 to 86.53 MHz, SDRAM 120.31 to
141.88 MHz). The routed fill counts every cell in the box, so it is above the estimate where
free logic is placed inside a box (link 2 on seed 4 holds 2,554 combinational cells for
about 1,600 caught LUT4). Only 11 flip-flops a link on the link clock are left free (the
link monitor's heartbeat count, the link's aligned-valid registers, a train-active register
and the bridge reset register).

The placement picture of seed 2 (`runs/2026-12-22-region-check-seed2.png`, 512 x 628,
8.7 kB) draws the four outlines and a legend in a built-in 5 x 7 font, with the caught link
cells in red and the rest of each link in yellow.

## Self-tests

`flow/region_check.py self-test` runs the static check on the committed table and on edited
copies, and the routed check on a small made-up routed design (one caught cell and one carry
cell inside each box, one free cell per link), and requires each named failure:

```
FAIL link0 edge: columns 100 to 125 miss the left edge column 0
FAIL link1 pin rows: rows 10 to 35 leave out link_data[4] (T1, row 68), link_data[5] (Y7, row 71), link_data[6] (Y4, row 74), link_data[7] (AB5, row 77), link_pause[1] (AD6, row 80)
FAIL link1 coverage: trainer: the pattern catches no cell
FAIL link3 coverage: receiver: LUT4 and FF under 90 % of the unit report
FAIL link2 outside: 1 caught cells outside the region
region self-test: 7 of 7 cases as expected
selftest: 7 passed, 0 failed
```

The wrong-edge copy also fails link 0 and link 2 on their overlap. The link 3 receiver
pattern without the decoder and framer catches 413 of 841 LUT4 (49.1 %) and 339 of 544
flip-flops.

`flow/report.py closure-self-test` feeds each of the seven timed clocks at 1.05 and at 1.12
times its target through the function that judges the seeds, the others at 1.2 times:
`selftest: 14 passed, 0 failed`, for example
`self-test, clock link0: 126.00 MHz is below the bar of 132.00 MHz (1.10 x 120.00 MHz)`.

Each test was seen to fail with its rule taken out of a copy of the script:

| Mutation | Result |
|---|---|
| edge test removed | 6 passed, 1 failed (the wrong-edge case) |
| pin rows test removed | 6 passed, 1 failed (the above-the-edge-clocks case) |
| 90 % share test removed | 6 passed, 1 failed (the narrowed receiver case) |
| empty-pattern and share tests removed | 5 passed, 2 failed |
| outside count removed | 6 passed, 1 failed (the moved cell case) |
| `CLOSURE_FACTOR` 1.00 | 7 passed, 7 failed (every 1.05 case) |

Missing inputs fail with a reason (a unit report that is not there gave `FAIL missing file`
and `regions: 0 passed, 1 failed`), and so does a table whose columns differ.

## CI

`make pack` now runs `make check-regions region-self-test` after the pack check, which
builds the unit report there (the static check needs it), so no other CI check builds the
netlist or the unit report. The closure bar self-test is a CI check of its own. Through
`run_checks.py --only synth-pack closure-self-test`, with the netlist and unit report
already built, the pair gave 21 passed, 0 failed in 27.3 s. The unit report took 1 min 57 s (beside a synthesis) and the two region commands 2 and 7 s, so the pack check grows by about 2 min 6 s. It runs
beside the top-level suite (914 s in the last clean-clone run), so the CI total should not
grow unless the pack check becomes the longest. A whole CI run was not made.

## Not checked

The synthesis script of 996c866 stops on its count of kept modules
(`select -assert-count 40 A:keep_hierarchy` matches every object inside those modules, 16,364),
and `make units` stops because `read_slang` gets `--keep-hierarchy` twice. The netlist and
unit report above come from the same commands with the count moved after `synth_ecp5` and
counting the kept instances, and with the second flag dropped, run by hand. Until both are
fixed in the flow, `make pack` and so the CI fail before the region check. The routed figures
come from one run made outside this branch, on seeds 2 to 4 only.
