# Release 1.2 run (commit 17976fe)

`make release` was run once, as one command, from a clean clone of commit 17976fe with an
empty HOME. It took 85 min (5,108 s) and ended with `release: 8 passed, 0 failed`. The
machine was shared with other simulations during its first 40 minutes and with a CI run
in its last 35, so the wall times are longer than on an idle machine. The release adds trained capture on
every data pair (DELAYF cells, a trainer per link, the low-rate error rule, training
registers and per-pair results), a bridge count that a racing reset cannot tear, and the
checks found weak in release 1.1. Pins and constraints are those of release 1.1.

## Steps

| Step | Result | Wall time (s) | Figures |
|---|---|---|---|
| device | PASS | 3,002 | four seeds routed, every clock met, hold met, bitstream packed, per-unit table, `report: 5 passed, 0 failed` |
| coverage | PASS | 2,455 | 95.1 % of RTL lines (2,426 of 2,552), CI suite 34 passed |
| netlist | PASS | 2,497 | smoke case passes on the RTL (143 s) and on the synthesized netlist (2,126 s), with the flagged-cell counts of all 32 netlist packets rebuilt from the model's flags |
| four-state | PASS | 156 | no unknown control output from 30 to 260 us |
| trace-full | PASS | 990 | 25 passed: 131,071 records, every one of the 8,388,544 record words read back equal through the trace unit's window, SDRAM efficiency 97.46 % (1.559 Gb/s) with a source that never runs dry |
| top-release | PASS | 2,136 | 44 passed, 0 failed: nine training cases, `count_one_channel`, `count_largest_n255` (34,680), `ethernet_rate_n16` (295.02 Mb/s on the wire) |
| flag-quality | PASS | 89 | targets met, the same figures as release 1.1 |
| protocol-model | PASS | 185 | 9,190,806 and 1,366,879 states, no error |

## Timing

Every clock meets its target on all four seeds, hold included (`hold violations: 0` in every
report), and every clock keeps at least 10 % over its target on every seed. The closest is
link 1 on seed 3 at 135.54 MHz (13.0 %).

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 55 | 78.29 | 78.38 | 80.48 | 81.24 |
| eth | 125 | 168.78 | 160.03 | 181.65 | 162.73 |
| sdram | 100 | 137.14 | 135.45 | 132.82 | 149.99 |
| link 0 | 120 | 141.44 | 140.86 | 140.67 | 137.08 |
| link 1 | 120 | 147.47 | 152.02 | 135.54 | 154.82 |
| link 2 | 120 | 153.73 | 163.27 | 159.08 | 152.23 |
| link 3 | 120 | 159.87 | 141.06 | 144.34 | 155.86 |

Against release 1.1 on seed 1, link 1 moved from 137.06 to 147.47 MHz and link 0 from
160.49 to 141.44 MHz, so link 0 is now the closest clock on seed 1 (17.9 %). The trainer
sits in each link clock and is registered at its inputs, and the out-of-context link unit
reached 166.64 MHz with it (`runs/2026-12-21-trainer-ooc.md`).

Largest routed crossing delays on seed 1: 6.34 ns (core to link 3), 5.84 ns (core to link 0)
and 5.65 ns (core to link 1), each below the 8.33 ns period of the capturing clock. These are
the training settings, which the core changes only while the link is not running. The
largest on any seed is 6.48 ns (seed 2). The pack check found a DELAYF with 11 taps loaded
and LOADN, MOVE and DIRECTION routed from logic in the IOLOGIC of each of the 16 data pairs.
`ecppack --compress` wrote 1,324,366 bytes from seed 1.

![Placement of seed 1](2026-12-21-release-1.2-seed1.png)

## Same pins as release 1.1

```
$ git diff --stat 4af3490 17976fe -- constraints/
$ git show 17976fe:constraints/tc_fpga_top.lpf | grep -E 'LOCATE|IOBUF' | sha256sum
4115fb4f47a75d687534f17c3d9a763622562a8b9e4f01c17673ae4e3dec8fa6  -
```

The diff is empty and the hash is the one of releases 1.0 and 1.1 (156 LOCATE and IOBUF
lines).

## Utilization

| Unit (`make units`, hierarchy kept) | LUT4 | Release 1.1 | Estimate | EBR | MULT18X18D |
|---|---|---|---|---|---|
| LVDS link receiver and speed bridge (4) | 8,251 | 6,392 | 5,200 | 12 | 0 |
| Corner turn and sample broadcast | 3,201 | 3,222 | 3,000 | 8 | 0 |
| Correlation lanes (34) | 18,652 | 18,654 | 22,100 | 68 | 102 |
| Running statistics and flagging | 2,695 | 2,687 | 5,000 | 9 | 7 |
| Merge, integration buffer, readout | 3,193 | 3,184 | 2,500 | 36 | 0 |
| Ethernet MAC and packetizer | 1,135 | 1,136 | 2,500 | 4 | 0 |
| Trace capture and SDRAM controller | 1,360 | 1,360 | 3,500 | 4 | 0 |
| Host SPI port, registers, clock wrappers | 2,116 | 1,536 | 1,500 | 0 | 0 |
| Total | 40,603 | 38,171 | 45,300 | 141 | 109 |

The trainers, the low-rate rule and the training results add 1,859 LUT4 to the four links,
and the five training registers with 16 PAIR_EYE words and four LINK_TRAININGS words add
580 to the host port. The placed design uses 39,443 TRELLIS_COMB (36,907 in release 1.1) and
33,153 flip-flops on seed 1.

## Realignment

Every top-level case that realigns passed its under-1 ms check. The longest was 615.1 us
in `train_static_pair`, counted from the return of the static pair's data (the first
training failed with cause 5). Other figures: 555.9 us after a link reset with the sender
paused, 539.0 us after the drifting pair's low-rate down, 495.7 us after link 3's clock
stop while the other links ran, 457.9 us after a retrain command, 430.3 us for every link
after a core reset in mid-training, and 189.3 us with training disabled.

## Not run or not checked

The training cases run with the capture model's default seed, and none runs on the
synthesized netlist. The CI time was measured after this run, in a clean clone, and is
given in the README.
