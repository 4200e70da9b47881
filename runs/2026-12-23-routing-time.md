# Routing time: where router1 spends it, and narrower link regions

Router1 took 439 to 3,196 s a seed in the release 1.5 run, against 544 to 1,267 s in
release 1.4. Router1 in nextpnr 0.11.1 prints only arc and rip-up counts every 1,000 arcs,
and no log of release 1.4 was kept, so we routed the placed designs again. For each release
we took the clean-clone release folder (sources, netlist and pre-place script of the
release commit) and ran its own nextpnr command on its slowest seed (release 1.4 seed 1,
release 1.5 seed 2), and on release 1.5's fastest seed (4) for contrast, with
`--debug-router`. The debug output gives, for every arc routed, its net, source and sink
tile and the number of nodes that its search visited. The runs reproduced the records
exactly: the same arc and rip-up counts on every 1,000-arc line and the same clocks, so
the figures below describe the routes of the release runs. The same placements were
routed with router2 and `--router2-heatmap` for congestion maps. Router2 is not the
router of the flow, so those maps are a proxy, and neither router2 run converged (overuse
still 11,449 and 20,025 wires after 28 and 36 iterations, when we stopped them).

## The two releases by the same figures

Visited nodes are summed over every arc routed; "late" is after the first 300,000 arcs,
where the 1,000-arc batches of the slow seeds grow from 1 to 3 s to 10 to 30 s.

| | Release 1.4 seed 1 | Release 1.5 seed 2 | Release 1.5 seed 4 |
|---|---|---|---|
| router1 time in the release run | 1,267 s | 3,196 s | 439 s |
| arcs routed, of which with rip-up | 445,694, 141,478 | 464,869, 162,241 | 325,139, 85,363 |
| nodes visited | 437.7 M | 835.5 M | 134.1 M |
| nodes visited for sinks inside a link box | 3.7 % | 1.0 % | 4.6 % |
| within 5 columns of a box's inner edge | 2.4 % | 1.9 % | 8.7 % |
| for arcs that cross a box edge | 3.8 % | 0.5 % | 2.0 % |
| for sinks at X48-71, Y64-79 (register file, RAM row 70) | 4.8 % (late 7.0 %) | 69.9 % (late 80.1 %) | 25.7 % (late 54.7 %) |
| for sinks at X48-95, Y16-23 (RAM row 22) | 38.4 % (late 43.6 %) | | |
| router2 overuse at iteration 20, share in the same block | 32.4 % at RAM row 22 | 41.9 % at X48-71, Y64-79 | |

The time follows the visited nodes (2.9 and 3.8 us a node), and the nodes follow one
block of the die on each slow seed. On release 1.5 seed 2 it is the register file in the
middle of the die: `bus_write_data` into about a thousand register flip-flops and the
`cfg` outputs (120 M nodes), with the merge unit's block RAM data inputs (139 M nodes for
DIA and DIB), the merge control and the corner turn beside them. In that seed 28 of the
merge unit's 36 block RAMs sit on RAM row 70, columns 22 to 91, straight through the
register file. On release 1.4 seed 1 it is RAM row 22, where the lane banks and 31 merge
block RAMs share the row (lane DIA 42.5 M, merge 126 M over its four data ports).

The link regions are not where the router works: arcs into the boxes, arcs near their
inner edges and nets that cross a box edge together take under 4 % of the nodes on the
slow seeds. The regions act on the rest of the die instead. Making them exclusive took
their 49 block RAM sites and about 1,000 spare PLC tiles from the free logic, so the rest
packed more densely (2,917 to 2,991 PLC tiles with seven or eight LUT4 used, against
2,611 to 2,706 in release 1.4), and the merge block RAMs, which used row 70 from column
4 or 8 on in release 1.4 seeds 2 to 4 (partly where link 1's box now is), moved into the
centre of row 70 on release 1.5 seeds 2 and 3. Whether a seed is slow depends on whether
its placement puts the merge RAMs against the register file or the lane banks, so the
time varies by a factor of seven between seeds of one release.

![release 1.5, seed 2](2026-12-23-routing-time.png)

The picture is the placement of release 1.5 seed 2, with most merge RAMs on row 70.

## Fix: the regions at their planned fill

The regions were 43 % full against the plan's 60 %. Narrowing them (links 0 and 2 to 17
logic columns, links 1 and 3 to 14, still holding their pins, EBR rows and every cell of
their clusters) gives about 500 PLC tiles and 14 block RAM sites back, and keeps the fill
at 58 to 61 %. On the release 1.5 netlist, seeds 2 and 3 alone:

| Release 1.5 netlist | router1, wide regions | router1, narrow regions | sdram, narrow |
|---|---|---|---|
| seed 2 | 3,196 s | 655 s | 115.78 MHz |
| seed 3 | 1,913 s | 3,242 s | 144.34 MHz |

The device run of the changed design (narrow regions, the registered Ethernet stop and
the trace FIFO's prefetch, commit feb72b0 with the crossing table of de54b36) routed seed 4
in 3,047 s, so the narrower regions did not remove the cause (`runs/2026-12-23-device-1.6.md`).

## Where the merge RAMs land decides it

Counting, on every seed of these runs, how many of the merge unit's 36 block RAMs
the placer put on one RAM row, and across how many columns:

| Seeds | Merge RAMs, most on one row | router1 |
|---|---|---|
| 1.5 s4, narrow s1 and s2, 1.5 netlist narrow s2 | 14 to 18, split over two or three rows | 310 to 832 s |
| 1.4 s2, s3, s4 | 22 to 27 on row 70, columns 4 to 64 | 544 to 773 s |
| 1.4 s1, 1.5 s1, narrow s3 | 28 to 31 on row 22 with the lane banks, across 72 to 107 columns | 579 to 1,267 s |
| 1.5 s2 and s3, narrow s4, 1.5 netlist narrow s3 | 25 to 33 on row 70, out to columns 73 to 96 | 1,913 to 3,242 s |

The four slowest seeds all string 25 or more merge RAMs along row 70 into and past the
register file's columns (about 50 to 75), and the seeds that split them over two or three
rows route in at most 832 s. (The narrow-region times here are those of the clean-clone
release run of de54b36 below; the device run above took longer beside other jobs.)

So the second fix gives the merge RAMs sites of their own: EBR rows 46, 70 and 82 between
columns 16 and 52 (47 sites for 36 RAMs), beside the merge logic and left of the
register file (`constraints/ram_sites.csv`, `doc/floorplan.rst`). The sites are
taken out of the rest of the die, so the regions still share no bel.

## The packet FIFO's RAMs

The merge sites took the columns where the Ethernet packet FIFO's four block RAMs had
been. In the release run of cd3a911 they landed right of the sites, at columns 53 to 60 of
rows 70 and 82, and the route from one of them back to the MAC's fetch capture or the
FIFO's read state (1.37 to 2.22 ns after 4.26 ns from the RAM's clock) set the Ethernet
clock on every seed, down to 154.18 MHz on seed 1. The packet FIFO's RAMs now share the
site group (40 RAMs on 47 sites), and the Ethernet clock's worst path on seed 1 is a LUT
path inside the MAC.

## Before and after, four seeds

Router1 time of clean-clone `make release` runs: release 1.5 (0fd8262), the narrow regions
alone (de54b36), the merge sites (cd3a911) and the shared merge and packet FIFO sites
(release 1.6, 5619165). Each ran beside other jobs (the de54b36 run beside a first run of
the merge sites, cd3a911 and 5619165 beside a CI run for their first 10 minutes), so the
times carry some load. A run of cbdf680, which places and routes exactly as cd3a911, took
294 to 405 s.

| Seed | Release 1.5 | Narrow regions | Merge sites | Merge and packet FIFO sites |
|---|---|---|---|---|
| 1 | 1,134 s | 310 s | 485 s | 383 s |
| 2 | 3,196 s | 832 s | 510 s | 279 s |
| 3 | 1,913 s | 579 s | 401 s | 372 s |
| 4 | 439 s | 2,432 s | 393 s | 449 s |

The lowest clock of each domain over the four seeds. The narrow-region figures are those
of the device run of feb72b0 (`runs/2026-12-23-device-1.6.md`), whose netlist and
placement are those of de54b36.

| Lowest of four seeds (MHz) | Release 1.5 | Narrow regions | Merge sites | Merge and packet FIFO sites |
|---|---|---|---|---|
| core | 82.25 | 83.65 | 78.72 | 83.79 |
| Ethernet | 170.62 | 179.08 | 154.18 | 162.47 |
| SDRAM | 120.76 | 140.85 | 143.91 | 142.13 |
| links | 178.57 | 176.90 | 176.87 | 170.59 |

With the shared group the Ethernet clock is 180.60 to 182.98 MHz on seeds 2 to 4 and
162.47 MHz on seed 1, and every clock is at least 18 % above its bar. On seed 3 of the
merge-sites run a lane RAM placed at X69/Y70, 41 columns and 58 rows from its lane logic,
had set the core clock with 4.72 ns of routing; with the shared group the lowest core
clock is 83.79 MHz. The lowest link clock, link 3 on seed 1 at 170.59 MHz, is 29 % above
its bar.

## Not checked

The debug runs were made beside other jobs, so their times are 1.4 to 1.7 times those of
the records, and only the counts are compared. The narrow-region seeds and the release 1.6
seeds were not routed with `--debug-router`, so the link between the merge RAMs' row and
the router time on them rests on the table above, not on visited nodes. Four seeds a
design is a small sample, and a placement that strings the lane RAMs across the register
file could still be slow. Router2 is a proxy and did not converge.
