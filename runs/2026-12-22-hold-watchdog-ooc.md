# Out-of-context timing of the link receiver with the minimum hold and the watchdog

Before the minimum hold, the link watchdog and the FRAME_TIMEOUT clamp went into the whole
design we placed and routed one `tc_link` and the register file on their own, with the
targets a third above their clocks (160 MHz on the link clock, 73 MHz on the core clock).
The netlist is 15299af.

```
tb/unit/link/ooc.sh heap
nextpnr-ecp5 ... --placer heap --seed 2   (same netlist and constraints, by hand)
tb/unit/io/ooc.sh
```

`tb/unit/link/ooc.sh static` was tried first and stopped at the script's 900 s limit, still
spreading with one EBR stacked on another (overlap RAM=33.3 % at iteration 8167), as in
the earlier runs of this unit (known issue 4).

## Results

Figures after routing.

| Netlist | Seed | link_clk (MHz) | clk (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 81e4768 (release 1.2 link) | 1 | 166.64 | 122.00 | 2,137 | 2,060 |
| 81e4768 (release 1.2 link) | 2 | 162.71 | 116.12 | | |
| 15299af, hold and watchdog | 1 | 156.59 | 119.39 | 2,230 | 2,105 |
| 15299af, hold and watchdog | 2 | 163.67 | 113.70 | 2,230 | 2,105 |

| Unit | Clock | Target (MHz) | Reached (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| `tc_regs` with `tc_spi_slave`, 15299af | clk | 73 | 123.02 | 2,154 | 696 |

```
ERROR: Max frequency for clock 'link_clk': 156.59 MHz (FAIL at 160.00 MHz)     seed 1
Info: Max frequency for clock 'link_clk': 163.67 MHz (PASS at 160.00 MHz)      seed 2
Info: Max frequency for clock 'clk': 123.02 MHz (PASS at 73.00 MHz)            tc_regs
```

The two 14-bit counts and their compares add 93 TRELLIS_COMB and 45 flip-flops to a link.
Neither is on a worst path. On seed 1 the worst link path is the trainer's own, from a
register of the widest-run search through nine LUTs into the clock enable of the sweep
direction, which this change does not touch, and it misses the 160 MHz target by 2 %
(30 % above the link clock). On seed 2 the link passes at 163.67 MHz. A place and route of
the whole design on seed 1 with the SDRAM capture change (`runs/2026-12-22-sdram-io-capture.md`)
put link 0 at 125.80 MHz through the same trainer path, 4.8 % above its clock.

The path starts at the return to the chosen taps, where each pair compares the tap with
its chosen tap, all four must agree, and the result enables the moves, the tap count and
the state. We registered the four compares. The tap and the ring of results are still for
at least one clock before each use (a return move is followed by a gap clock, and the
choice ends with a clock without rotation), so the trainer behaves as before, and its
unit bench passes all 8 cases.

| Netlist | Seed | link_clk (MHz) | clk (MHz) |
|---|---|---|---|
| compare with the chosen tap registered | 1 | 170.94 | 124.58 |
| compare with the chosen tap registered | 2 | 168.86 | 117.90 |

The worst link path on seed 1 is now in an 8b/10b decoder.

## Not checked

No placement picture was made, because the out-of-context runs write no routed netlist.

The two later changes to the link for the whole-design margin, the registered window pass
flag of the trainer (8f45f28) and the error window end set one count ahead (77e6ddd), were
not placed out of context. They were timed in the whole design only
(`runs/2026-12-22-release-1.3.md`).
