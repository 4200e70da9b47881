# Clock crossings against their own bounds

The device report prints one maximum delay per clock pair, and release 1.4's worst, core
to link 1 at 7.69 ns on seed 2, was within 0.64 ns of the 8.33 ns link period. nextpnr
times a flop's reset pin like a data input, so that figure is a reset assertion: the core
reset flop reaching link 1's bridge reset synchronizer, which has no delay bound. The
crossings that have a bound were never compared with it.

We now list every crossing of the clock plan in `constraints/crossings.csv` (98 rows: 17
for each link, 15 Ethernet, 9 SDRAM, 3 PLL lock and 3 pin rows) with its bound, and
`flow/crossing_check.py routed` measures each one on its own in the routed design, from
its launch flop to its first synchronizer flop. nextpnr loads the routed JSON and runs the
check as its script for the routed net delays, and writes an SDF of the same design for
the cell delays. The figure is clock-to-out, routing, logic and setup, as nextpnr adds it
up for a clock pair. The check also fails any path between two clocks that no row lists,
and compares its largest figure of each clock pair with nextpnr's own worst path of that
pair. `make report` runs it on every seed.

## Runs

All runs are on copies of the four routed seeds of the release 1.4 run (release commit
70371b2), with the check and table of commit 71dd0bc.

- `python3 flow/crossing_check.py routed` on seeds 1 to 4, about 80 s a seed (70 s of it
  nextpnr reading the routed JSON and writing the SDF).
- `make report` with the build folder pointed at the copies: 6 min 39 s. The device report
  passed all four seeds (`report: 5 passed, 0 failed`), the region check failed seeds 3
  and 4 as in the release run (known issue 19), and the crossing check passed all four
  (`crossings: 4 passed, 0 failed`), so the target exited with an error.
- `python3 flow/crossing_check.py self-test`: 8 of 8 cases as expected, 3.6 s, and through
  `scripts/run_checks.py --only crossing-self-test`.
- The same routed check on seed 1 with link 1's counter snapshot bound cut to 2.20 ns, to
  see a failure on the full design.

From seed 2:

```
link1_result_seen              core   link1       1       1  1.55 ns  8.33 ns   18.6 %  pass
link1_bridge_reset             core   link1       1       3  7.69 ns     none        -  no bound
clock pair core -> link1: measured 7.694 ns, nextpnr 7.694 ns
```

and from the cut bound on seed 1:

```
link1_counter_snapshot         link1  core       96      96  2.16 ns  2.20 ns   98.4 %  FAIL
  link1_counter_snapshot: u_chip.g_link[1].u_link.u_counters.error_snapshot_TRELLIS_FF_Q_4 at [7, 83] -> u_chip.g_link[1].u_link.u_counters.code_errors_TRELLIS_FF_Q_25.M at [17, 68] (clock-to-out 0.395, routing 1.769, logic 0.000, setup 0.000 ns)
FAIL link1_counter_snapshot: 2.16 ns is above 90 % of its bound of 2.20 ns
crossings: 0 passed, 1 failed
```

On every seed the check's largest figure of each of the 12 clock pairs equals nextpnr's to
within 2 ps, no path between two clocks is unlisted, and the 77 bounded crossings stay
under 35 % of their bounds.

## Largest crossing of each group

Bounded crossings, the largest share of its bound in each group and seed (links and
Ethernet against 8.33 and 8.00 ns, SDRAM against 10.00 ns, training settings against
16.67 ns):

| Group | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| link 0 | 1.65 ns, 19.8 % (counter snapshot) | 1.95 ns, 23.4 % (stop) | 1.68 ns, 20.1 % (stop) | 1.55 ns, 18.6 % (result word) |
| link 1 | 2.16 ns, 26.0 % (counter snapshot) | 1.89 ns, 22.7 % (counter acknowledge) | 1.67 ns, 20.0 % (counter snapshot) | 2.04 ns, 24.4 % (result word) |
| link 2 | 1.85 ns, 22.2 % (read pointer) | 1.89 ns, 22.7 % (stop) | 1.68 ns, 20.2 % (stop) | 1.91 ns, 22.9 % (counter snapshot) |
| link 3 | 1.59 ns, 19.1 % (counter snapshot) | 2.05 ns, 24.6 % (counter snapshot) | 1.86 ns, 22.3 % (counter snapshot) | 1.88 ns, 22.5 % (counter snapshot) |
| Ethernet | 1.72 ns, 21.5 % (stop) | 1.63 ns, 20.4 % (packets sent request) | 1.95 ns, 24.3 % (packets sent word) | 2.75 ns, 34.4 % (packets sent word) |
| SDRAM | 1.50 ns, 15.0 % (window data) | 1.54 ns, 15.4 % (window data) | 1.44 ns, 14.4 % (window data) | 1.50 ns, 15.0 % (window data) |

Rows without a bound, largest of each seed: the core reset into each link's bridge reset
synchronizer (5.14 to 7.69 ns), the PLL locks (up to 8.33 ns, Ethernet reset synchronizer
on seed 3) and the pins (up to 5.64 ns).

No crossing is above 90 % of its bound, so none needs to move. The largest share is the
packets-sent word on seed 4, launched at X62/Y74 and captured at X63/Y76, with 2.36 ns of
routing between tiles one column and two rows apart. The largest link crossing is link 1's counter snapshot
on seed 1, from X7/Y83 to X17/Y68, both ends inside link 1's region.

## Before and after

The device report's clock-pair figure against the check's largest crossing of the same
direction that the link period bounds, over the four seeds:

| Direction | Clock-pair figure (device report) | Largest crossing bounded by the link period (check) |
|---|---|---|
| core to link 0 | 5.71 ns, seed 2 | 1.95 ns, 23.4 % (stop, seed 2) |
| core to link 1 | 7.69 ns, seed 2 | 1.64 ns, 19.7 % (result seen, seed 4) |
| core to link 2 | 6.19 ns, seed 2 | 1.89 ns, 22.7 % (stop, seed 2) |
| core to link 3 | 7.44 ns, seed 2 | 1.68 ns, 20.1 % (result seen, seed 2) |
| link 0 to core | 1.65 ns, seed 1 | 1.65 ns, 19.8 % (counter snapshot, seed 1) |
| link 1 to core | 2.16 ns, seed 1 | 2.16 ns, 26.0 % (counter snapshot, seed 1) |
| link 2 to core | 1.91 ns, seed 4 | 1.91 ns, 22.9 % (counter snapshot, seed 4) |
| link 3 to core | 2.05 ns, seed 2 | 2.05 ns, 24.6 % (counter snapshot, seed 2) |

The core to link column drops from 5.71 to 7.69 ns to 1.64 to 1.95 ns once the bridge
reset is set apart. The training settings, bounded by two link periods, reach 3.33 ns
(20.0 %, link 1, seed 4).

## What failed or was not checked

The region check still fails seeds 3 and 4 inside `make report`. The stop ahead of an
Ethernet reset reaches its synchronizer through a LUT (the OR of the core and Ethernet
stops), the only synchronized crossing with logic in front of its first flop, and the
check measures it (1.72 ns on seed 1) but does not flag the logic. Delays come from
nextpnr's single timing corner and leave out clock skew. Paths from pins, PLLs and CFLAG
are measured but left out of the search for unlisted paths, and the STOP, RST and IDDRX2F
reset pins, which nextpnr does not check, are measured without a setup time. Many capture
globs rest on names that synthesis made up from nearby nets (the packets-sent word lands
in `u_pll_eth.locked_*` and `u_chip.u_mdio.mdio_out_*`), so a synthesis change can leave a
row matching nothing, which fails the check, and the handshake words use `*` for their
capture for that reason. The self-test design is routed with the default placer, not the
static placer of the device flow. No new place and route was run for this record.

## Open points

The figures take a setup time of 0 on a flip-flop's M input. A handshake word whose
capture pattern is `*` also matches flip-flops that its launch does not drive, and the row
still passes.
