# Out-of-context timing of the lanes and the corner turn

We timed one correlation lane behind its group broadcast stage (`tc_lane_ooc`, lane 17), and then the
corner turn with the whole lane array (`tc_core_ooc`). Both are in the 55 MHz core domain and were
aimed at 73 MHz. The wrappers and the script are in `tb/unit/core/ooc/` and `tb/unit/core/ooc.sh`.

## Commands

```
tb/unit/core/ooc.sh lane        # FREQ=73 by default
tb/unit/core/ooc.sh core
```

The script runs these two steps, with `$rtl` the unit's sources and the ecp5 memory body:

```
yosys -p "read_slang $rtl --top tc_core_ooc" -p "synth_ecp5 -nowidelut -top tc_core_ooc -json core.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --freq 73 --json core.json --report core.report.json
```

The corner turn alone was only synthesized (the Yosys step of `ooc.sh corner`) to split
the utilization between the two units.

## Results

```
lane:  Info: Max frequency for clock 'clk': 116.50 MHz (PASS at 73.00 MHz)
core:  Info: Max frequency for clock 'clk': 100.15 MHz (PASS at 73.00 MHz)
core:  Info:            TRELLIS_COMB:   20441/  83640    24%
core:  Info:              TRELLIS_FF:   16873/  83640    20%
```

| Run | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| Lane 17 with its group stage | 116.5 | 553 | 621 | 2 | 3 |
| Corner turn and 34 lanes | 100.2 | 20,441 | 16,873 | 76 | 102 |

Against the estimates of the specification:

| Unit | LUT4 estimate | LUT4 used | EBR estimate | EBR used | Multipliers estimate | used |
|---|---|---|---|---|---|---|
| Corner turn and broadcast | 3,000 | 3,070 (1,982 LUT4 and 544 CCU2C) | 8 | 8 | 0 | 0 |
| 34 lanes with stages and drain | 22,100 | 17,371 | 68 | 68 | 102 | 102 |

The corner turn figure is from Yosys alone (a CCU2C counts as two LUT4), and the lane figure is the
placed total of the core run less that figure. The corner turn is 2% over its estimate. Most of its
carry logic is the 43-bit comparisons of head, B and sub-int numbers (five per link) and the four
32-bit dropped-frame counters.

## Critical paths

In the lane the worst path starts at the cell RAM output (4.10 ns clock-to-out of the DP16KD
without its output register), goes through the bank select and the 22-bit adder of the accumulate
step and ends at `total_re`. That is 8.6 ns, of which 5.6 ns is logic.

In the full run the worst path is in the corner turn sequencer, not in the broadcast. It runs from
the head spectrum register of link 3 through the comparison with B, the link's `settled` term and
`caught_up` into the clock enables of the sequencer registers. That is 10.0 ns, of which 6.6 ns is
routing. The broadcast stages
and the drain collect tree are not among the worst paths, because every hop into and out of the lane
groups is registered.

## Changes

No change was needed for timing. Between the first and the final run the lane's input selection,
its tag assignment and its port assertion were rewritten so that Icarus can read them, and the
drain's link-pair lookup became a continuous assignment. The logic is the same.

| Run | Lane Fmax | Lane COMB | Core Fmax | Core COMB | Core FF |
|---|---|---|---|---|---|
| First | 113.8 MHz | 558 | 94.1 MHz | 20,570 | 16,873 |
| Final | 116.5 MHz | 553 | 100.2 MHz | 20,441 | 16,873 |

## Not checked

Only the committed seed of the static placer was run, and hold was not looked at separately. The
runs are out of context, so the lanes were free to spread over the whole device. With the links,
statistics and merge placed around them the broadcast and drain trees will be longer, and the full
design run must confirm the margin.
