# Release 1.4 run

`make release` from a clean clone of 70371b2 with an empty HOME, one command, 44 min 10 s
wall time. Six of eight steps passed. The device step failed on its region check (three
and one link 1 cells placed one row outside their region on seeds 3 and 4), with every
clock at least 29.9 % above its target on all four seeds and no hold violation; the
protocol model step failed on the one-event skew run (`link_skew`, 17 spectra). Both stay
in as misses (known issues 13 and 19 of the README).

```
FAIL  device            2083 s  routed: 14 passed, 2 failed
PASS  coverage          1426 s  3 passed, 0 failed
PASS  netlist           1177 s  5 passed, 0 failed
PASS  trace-full         422 s  25 passed, 0 failed
PASS  four-state          47 s  2 passed, 0 failed
PASS  top-release       1559 s  57 passed, 0 failed
PASS  flag-quality        53 s
FAIL  protocol-model     287 s  Assertion failed: link_skew.m:217.7-218.66: frame published more than the link skew below the newest
release: 6 passed, 2 failed
```

## Clocks, four seeds

Routed MHz; the bar is 1.10 times the specification's target (core 60.5, Ethernet 137.5,
SDRAM 110, links 132), and the report now fails any clock under it.

| Seed | core | eth | sdram | link 0 | link 1 | link 2 | link 3 | hold | region check |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 81.63 | 181.29 | 134.17 | 187.79 | 193.09 | 188.54 | 180.12 | 0 | pass |
| 2 | 86.71 | 172.89 | 129.90 | 183.15 | 195.08 | 180.28 | 190.29 | 0 | pass |
| 3 | 82.53 | 192.42 | 140.85 | 194.89 | 183.39 | 185.60 | 182.78 | 0 | fail, 3 cells |
| 4 | 88.38 | 197.01 | 133.51 | 188.50 | 183.35 | 187.86 | 192.68 | 0 | fail, 1 cell |

Closest to its bar on any seed: SDRAM 129.90 MHz on seed 2 (18.1 % over the bar, 29.9 %
over the target); the lowest link clock is 180.12 MHz (link 3, seed 1). Release 1.3 had
121.77 MHz on link 1 of seed 2. Every worst link path now stays within nine columns
(`flow/worst_paths.py`: 5.13 to 5.55 ns, five or six LUT levels, one carry path of
seed 2 at 5.26 ns).

| | Release 1.3 (85c80d5) | Release 1.4 (70371b2) |
|---|---|---|
| lowest link clock of four seeds | 121.77 (link 1, seed 2) | 180.12 (link 3, seed 1) |
| lowest core / eth / sdram | 77.60 / 169.12 / 140.39 | 81.63 / 172.89 / 129.90 |
| largest core to link crossing | 6.52 ns | 7.69 ns (seed 2, link 1) |
| TRELLIS_COMB (seed 1) | 39,803 | 40,030 |
| bitstream | 1,328,246 B | 1,340,366 B |

The LPF's LOCATE and IOBUF lines hash to 4115fb4f47a75d68 as in releases 1.0 to 1.3, and
the LPF, pin table, clock table, PLL settings and RTL are unchanged from 85c80d5.

## Regions

`flow/region_check.py routed` on the four seeds:

```
== build/shell/seed3
region  caught  carries outside unplaced     LUT fill      FF fill
link1     3251      116      3        0  1798  49.3%  1643  45.0%
  outside: u_chip.g_link[1].u_link.u_framer.frame_room_..._LUT4_Z_1 at X14/Y66
FAIL link1 outside: 3 caught cells outside the region
== build/shell/seed4
link1     3251      116      1        0  1742  47.8%  1609  44.1%
FAIL link1 outside: 1 caught cells outside the region
routed: 14 passed, 2 failed
```

The cells outside are link 1 framer LUTs on row 66, one row above link 1's region and
inside link 0's. On seed 4 the stray LUT shares its slice with a free LUT of link 3's
core-clock side; why the static placer left it there was not found. Seeds 1 and 2 have no cell outside. The static region check on the
netlist passed (4 of 4), its self-test passed (7 of 7), and the routed fill of the regions
is 44 to 73 % with free logic included.

## Other steps

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| line coverage | 95.3 % (2,460 of 2,581) | 95.3 % (2,460 of 2,581) |
| netlist smoke, four-state | pass, pass | pass, pass |
| top-level release list | 56 passed | 57 passed (with `frame_timeout_two_in_turn`) |
| longest realignment | 653.8 us (`frame_timeout_largest`) | 653.8 us (`frame_timeout_largest`) |
| two timeouts in turn | not run | largest lag 19 (bound 21), link 0 held 24.1 and 47.3 us, 32 packets equal |
| full trace | every word read back | 131,071 records, every word read back, write efficiency while busy 96.67 % |
| protocol model | 3 models, 3 expected failures | `link_skew_two_events` passes (15.3 M states, 112 s); `link_skew` fails at 17 spectra; 7 more runs as expected |
| link units, LUT4 (`make units`) | 8,549 | 8,549 |

![release 1.4, seed 1](2026-12-22-release-1.4-seed1.png)

## Not checked

The release ran on 70371b2; later commits change documents, run records and the link's
out-of-context script only. The netlist smoke run covers one case, and the training and
two-timeout cases do not run on the netlist.
