# Full-size place and route while the link receiver was reworked

The first whole-design run (seed 1, recorded in `2026-12-21-full-seed1.md`) closed the
core and Ethernet clocks but missed all four 120 MHz link clocks. We ran the full flow
twice more while the link receiver was being reworked out of context, each from a copy
of the tree, with `make synth` and `make pnr SEED=n` (nextpnr-ecp5 0.11.1, `--placer
static`, one core per seed).

| Run | Link receiver | Seeds | Result |
|---|---|---|---|
| A | deskew head registered, 8b/10b decode not yet pipelined | 1, 2 | links 0 and 1 fail on both seeds |
| B | final version of commit 8df060c | 1, 3 | every clock met on both seeds |

## Run A

The failing paths ran through the 8b/10b decoder of links 0 and 1, nine LUT levels with
7.1 ns of routing out of 9.3 ns:

```
Info:   clk-to-q  0.40  0.40 Source u_chip.g_link[1].u_link.u_decode.data_..._TRELLIS_FF_CE_3.Q
Info:    routing  1.58  1.98 Net ... (40,68) -> (56,68)
...
Info:    routing  1.55  9.02 Net u_chip.g_link[1].u_link.u_decode.error[0] (61,59) -> (71,45)
Info: 2.19 ns logic, 7.13 ns routing
```

The receivers of links 0 and 1 were placed between X 40 and X 71, half way across the
die from their IDDRX2F cells at X 0, because the lanes take most of the left half.

## Run B

With the decoder registered and the bridge read port retimed, every clock closes on both
seeds. Hold: nextpnr prints a count of hold (min-delay) violations only when there is
one, and neither log has such a line.

| Clock | Target (MHz) | Seed 1 | Seed 3 |
|---|---|---|---|
| core | 55 | 81.79 | 83.82 |
| eth | 125 | 159.54 | 154.99 |
| sdram | 100 | 140.96 | 144.43 |
| link 0 | 120 | 135.43 | 126.58 |
| link 1 | 120 | 124.69 | 138.56 |
| link 2 | 120 | 164.77 | 150.51 |
| link 3 | 120 | 156.35 | 162.63 |

Link 1 on seed 1 keeps only 4 % of margin. Its worst path starts at the aligned flag at
(9,60) and carries 6.18 ns of routing out of 8.02 ns. The core's worst path runs from the
SPI address register through the register read multiplexer, 9.49 ns of routing out of
12.2 ns.

Utilization (seed 1): 36,266 of 83,640 TRELLIS_COMB, 29,589 flip-flops, 141 of 208
DP16KD, 109 of 156 MULT18X18D.

The largest routed delays of the clock crossings on seed 1 are 5.89 ns (asynchronous
inputs to core), 4.79 ns (core to link 1) and 2.69 ns (eth to core), each below the
period of its capturing clock.

![placement, seed 1 of run B](2026-12-21-full-8df060c-seed1.png)

## Placement regions, tried and dropped

Because links 0 and 1 still land far from bank 6 on some seeds, we tried a pre-place
script that constrained every cell of `u_chip.g_link[L].u_link` to a rectangle at its
bank's edge (X 1 to 30 or 98 to 125, Y 28 to 64) on commit 385b34f, four seeds. The
static placer reached its strict legalisation and stayed there:

```
Info: Strict legalising 39880 cells...
```

for more than 30 minutes on all four seeds, where the run without regions leaves that
step within a minute, so we stopped the runs and removed the script. The release run
places without regions; the margin of links 0 and 1 comes from the receiver's own
pipelining.

Not checked here: the timing of the pins into the IDDRX2F cells, which nextpnr does not
analyse (see the interface timing budgets).
