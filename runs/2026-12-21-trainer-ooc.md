# Out-of-context timing of the link receiver with the trainer

Before the trainer went into the whole design we placed and routed one `tc_link` on its own,
with the same script, constraints and seed as the first out-of-context run of the link
(160 MHz on the link clock and 73 MHz on the core clock, a third above 120 and 55 MHz).
The base is 706ba3b, the specification commit just ahead of the trainer.

```
tb/unit/link/ooc.sh heap
tb/unit/link/ooc.sh static
```

The script now also reads `tc_cdc_handshake` and `tc_link_train`. The per-module figures come
from a second synthesis with `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten`.

## Results

All figures are from the heap placer on seed 1, after routing. nextpnr prints a first
estimate after placement as well, which is not used here.

| Netlist | link_clk (MHz) | clk (MHz) | TRELLIS_COMB | TRELLIS_FF | LUT4 + 2 CCU2C (Yosys) |
|---|---|---|---|---|---|
| 706ba3b, no trainer | 168.07 | 116.65 | 1,640 | 1,270 | 1,510 |
| trainer, deskew gate in the symbol path | 141.02 | 115.00 | 2,118 | 2,050 | 1,922 |
| trainer, registered deskew gate | 168.49 | 113.06 | 2,136 | 2,057 | 1,940 |
| full lock time, training bit after the results | 157.90 | 125.16 | 2,149 | 2,059 | 1,953 |
| registered end of count (5c7c785) | 161.68 | 112.33 | 2,125 | 2,060 | 1,929 |
| counts cleared in one place (81e4768) | 166.64 | 122.00 | 2,137 | 2,060 | 1,941 |

On seed 2 the base gives 161.58 MHz on the link clock and 113.69 MHz on the core clock,
and 81e4768 gives 162.71 MHz and 116.12 MHz.

The link grows by 431 LUT4 (29 %) and 790 flip-flops, and four links by about 1,720 LUT4.
With the hierarchy kept (81e4768) the new logic splits as follows (base in brackets).

| Module | LUT4 | CCU2C | FF |
|---|---|---|---|
| `tc_link_train` | 231 | 30 | 306 |
| result handshake (`tc_cdc_handshake`, 89 bits) | 13 | 6 | 191 |
| `tc_link` itself: settings copy, kept result, PAIR_EYE words and counts | 60 (19) | 35 (3) | 317 (49) |
| `tc_link_monitor`: causes and the retrain command | 109 (101) | 58 (58) | 88 (85) |
| `tc_link_counters`: low-rate rule | 28 (24) | 58 (58) | 312 (310) |

The trainer is 291 LUT4 when a CCU2C counts as two, above the 150 to 250 that the plan
allows for it. About 40 of them check the idles of four pairs, about 18 compare each pair's
tap with its chosen one on the way back, about 70 are the one shared subtractor, comparator
and adder of the result ring with the multiplexers of its tail slot, and the rest is the
sequence, its counters and the settings. A first version that kept each pair's runs in its
own arithmetic came to 353.

## Cause and fix

The first netlist closed the link clock at 141 MHz. Its worst path ran from a gearbox's
`symbol_valid` through the new training gate into the deskew queues' pop decision, seven
LUTs deep, because the gate was an extra term in the AND that feeds the deskew:

```
Info:   clk-to-q  0.40  0.40 Source g_pair[0].u_align.symbol_valid_TRELLIS_FF_Q.Q
Info:                          Sink g_pair[0].u_align.aligned_LUT4_D.C
...
Info:      setup  0.00  7.09 Source u_deskew.pop_next_TRELLIS_FF_DI.DI
Info: 2.02 ns logic, 5.08 ns routing
```

The gate is now a register per pair (`deskew_aligned`, the pair's lock and not the trainer's
hold), so the deskew sees the same two-input AND as before, and the link clock came back to
168 MHz. A later change that gave every position the full lock time put the trainer's own
sequence on top at 157.9 MHz: its count went through the variable compare with STEP or
WINDOW, the state decode and the count multiplexer, again seven LUTs. The end of each count
is now registered one clock ahead (`count_end`), which costs one clock per position (a
training takes 237.7 us at the reset settings instead of 236.3 us). The worst link path is
again the deskew's own, as in the base:

```
Info:   clk-to-q  0.40  0.40 Source g_pair[0].u_align.symbol_valid_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  6.18 Source u_deskew.slot_TRELLIS_FF_Q_19.CE
Info: 1.65 ns logic, 4.53 ns routing
```

On the last netlist, seed 1, the worst link path is the trainer's update of its result ring
at 6.00 ns, with 1.84 ns of logic.

## Not met or not checked

The trainer is 291 LUT4 against the target of 150 to 250. The static placer timed out at
the script's 15 minutes on the base and on three of the trainer netlists, stalled with one
block RAM stacked on another (`RAM=33.3%`) as in the first run of the link, and the other
static runs were stopped early, so there is no static figure. Only seeds 1 and 2 of the heap
placer were run. Nothing here says how link 1, the closest clock of the full design, fares
with four trainers in place, which needs the full-size run.
