# Link receiver out of context with its units' hierarchy kept

The device synthesis now keeps the hierarchy of the link units (aligner, deskew, decoder,
framer, trainer, counters, bridge), so that the region table can name their cells. The
RTL did not change, but the mapping across those boundaries did, so the link was timed
alone first, with `tb/unit/link/ooc.sh heap` (the same keep settings as `flow/synth.ys`,
HeAP placer, seed 1, targets a third above the clocks: 160 MHz link, 73 MHz core).

| Run | link_clk | core clk | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| flat, chosen-tap compare registered (`runs/2026-12-22-hold-watchdog-ooc.md`) | 170.94 | 124.58 | | | |
| hierarchy kept | 191.06 | 115.78 | 2,281 | 2,111 | 3 |

```
Info: Max frequency for clock 'link_clk': 191.06 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock      'clk': 115.78 MHz (PASS at 73.00 MHz)
```

Both clocks clear the out-of-context targets. Only seed 1 was run, and the static placer
was not tried, since it does not finish out of context on units with block RAM (known
issue 4).
