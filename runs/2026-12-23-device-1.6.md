# Device run of the glitch-free crossings

`make device` from a clean clone of feb72b0, with the crossing table of de54b36: the
Ethernet stop synchronizer fed by the core-clock flip-flop `eth_write_stop` alone, the
trace FIFO's prefetch, and the link regions narrowed to their planned fill. It ran beside
the routing-time runs and CI, so its times are longer than an idle machine's. Every part of
the device report passed on all four seeds.

```
report: 5 passed, 0 failed
routed: 20 passed, 0 failed          (region check)
crossings: 4 passed, 0 failed
4 passed, 0 failed                   (independent routed region check)
11 passed, 0 failed                  (its self-test)
```

## Clocks and checks

Routed MHz; the bar is 1.10 times the target (core 60.5, Ethernet 137.5, SDRAM 110, links
132).

| Seed | core | eth | sdram | link 0 | link 1 | link 2 | link 3 | hold | placement, router1 | largest crossing |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 88.10 | 179.47 | 146.46 | 195.89 | 181.65 | 186.78 | 182.58 | 0 | 551 s, 444 s | 2.09 ns, 25.1 % (link 3 counter snapshot) |
| 2 | 87.28 | 179.08 | 145.94 | 183.55 | 176.90 | 187.76 | 180.44 | 0 | 640 s, 1,183 s | 2.14 ns, 25.7 % (link 1 counter snapshot) |
| 3 | 84.47 | 184.77 | 140.85 | 188.01 | 187.69 | 188.61 | 189.72 | 0 | 580 s, 956 s | 2.10 ns, 25.2 % (link 1 counter acknowledge) |
| 4 | 83.65 | 183.72 | 152.32 | 190.15 | 185.32 | 181.88 | 182.32 | 0 | 613 s, 3,047 s | 2.48 ns, 31.0 % (packets-sent word) |

The lowest clock against its bar is link 1 on seed 2 (176.90 MHz, 34 % above 132). The
SDRAM clock rose from 120.76 to at least 140.85 MHz (`runs/2026-12-23-sdram-path.md`).

## The glitch rule

All 98 rows of the crossing table passed the glitch rule and their bounds on every seed
(77 bounded, largest 31.0 % of its bound). The Ethernet stop row has one launch flip-flop
(`u_chip.eth_write_stop_TRELLIS_FF_Q`) and one capture (`u_stop_sync`'s first flip-flop),
1.15, 0.92, 0.78 and 1.12 ns on seeds 1 to 4 against its 8.00 ns bound, driven through
routing alone. The four reset gates passed as ANDs of the terms their rows name.

The first check of seed 1 failed 11 rows and five groups of unlisted paths, all on names:
the registered stop and the prefetch renamed the hold flip-flops of `tc_reset_board`
(for example the Ethernet hold, now `u_pll_eth.locked_LUT4_D_B_TRELLIS_FF_Q`), link 2's
reset source and the capture flip-flops of the held words. The terms were named again by
hand from the LSR cones of each reset synchronizer, and the captures written with
`crossing_check.py captures`, which is the table committed in de54b36. No rule was changed.

## Same pins

The LPF's LOCATE and IOBUF lines hash to 4115fb4f47a75d68, as in releases 1.0 to 1.5, and
the LPF, clock table and PLL settings are unchanged from 0fd8262.

```
$ grep -E '^(LOCATE|IOBUF)' constraints/tc_fpga_top.lpf | sha256sum
4115fb4f47a75d687534f17c3d9a763622562a8b9e4f01c17673ae4e3dec8fa6  -
```

The bitstream of seed 1 packs to 1,329,507 bytes. `runs/2026-12-23-device-1.6-seed1.png`
is the placement of seed 1.

## Not checked

Router1 still took 3,047 s on seed 4, where 33 of the merge unit's 36 block RAMs sit on
RAM row 70 across the register file (`runs/2026-12-23-routing-time.md`).
