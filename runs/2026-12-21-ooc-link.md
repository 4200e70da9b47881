# Out-of-context timing of the link receiver

One `tc_link` instance (link number 0) was synthesized on its own with the ECP5 memory
bodies and placed and routed out of context, with the link clock constrained to 160 MHz
and the core clock to 73 MHz, a third above their 120 MHz and 55 MHz. The I/O wrapper
`tc_link_io` is not part of the run, because its gearing cells need pins.

## Commands

```
tb/unit/link/ooc.sh static
tb/unit/link/ooc.sh heap
```

The script runs

```
yosys -p "read_slang <tc_pkg, tc_sync, tc_reset_sync, ecp5 tc_sram_dc, tc_link*> --top tc_link;
          synth_ecp5 -nowidelut -top tc_link -json tc_link.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer <static|heap> \
  --seed 1 --freq 160 --pre-pack clocks.py --json tc_link.json --report report.json
```

with `clocks.py` holding `ctx.addClock("link_clk", 160)` and `ctx.addClock("clk", 73)`.

## Result

The static placer never finished. On every attempt (seed 1 for 30 minutes on the first
netlist and 15 minutes on a late one, seeds 2 and 3 for 5 minutes each) it settled with
all logic spread but one of the three block RAMs stacked on another, and the penalty kept
growing:

```
Info: overlap: COMB=0.1%, FF=0.1%, RAM=33.3%, MUL=0.0%
Info: iter=15592 steplen=1.908728 a=7798.989746 penalty=[15214.01, ...]
```

The figures below are therefore from the heap placer, seed 1. Whether the static placer
also stalls on the full design, which has 145 block RAMs, is not known from this run.

```
Info: Max frequency for clock 'link_clk': 165.89 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock      'clk': 112.65 MHz (PASS at 73.00 MHz)
Info:               DP16KD:       3/    208     1%
Info:           MULT18X18D:       0/    156     0%
Info:           TRELLIS_FF:    1221/  83640     1%
Info:         TRELLIS_COMB:    1638/  83640     1%
```

| Resource | One link | Four links | Estimate for four |
|---|---|---|---|
| LUT4 (Yosys) | 1,132 | 4,528 | |
| CCU2C (Yosys) | 188 | 752 | |
| LUT4 cells, counting a CCU2C as two | 1,508 | 6,032 | 5,200 |
| TRELLIS_COMB (nextpnr) | 1,638 | 6,552 | 5,200 |
| TRELLIS_FF | 1,221 | 4,884 | |
| DP16KD | 3 | 12 | 12 |
| MULT18X18D | 0 | 0 | 0 |

The block RAMs match the estimate. The logic is 16% over it by LUT4 cells and 26% over
by placed combinational cells. Synthesized with its hierarchy kept (1,196 LUT4 and 188
CCU2C in all), one link splits as follows.

| Module | LUT4 | CCU2C | FF |
|---|---|---|---|
| Bridge, with header prefetch | 176 | 62 | 236 |
| Store output multiplexer (3 block RAMs deep) | 67 | 0 | 2 |
| Deskew queues | 253 | 0 | 239 |
| Monitor (timers, 32-bit down counter) | 88 | 58 | 82 |
| Counters and their snapshot | 24 | 58 | 310 |
| Framer | 126 | 7 | 82 |
| CRC, 16 bits per clock | 90 | 0 | 0 |
| Decode, two 8b/10b decoders | 31 + 2 x 86 | 0 | 77 + 2 x 23 |
| Gearboxes, four | 4 x 38 | 0 | 4 x 25 |

The link clock's critical path runs from the framer's CRC phase flag through the CRC
data multiplexer and the XOR network into the CRC register, 6.03 ns with 1.65 ns of
logic. The core clock's path runs from the write count synchronizer through the gray
decode, the unread count and the fetch decision into the block RAM read address, 8.88 ns.
Cross-domain paths are reported as plain maximum delays of 1.73 ns and 1.16 ns.

## What was changed

The first netlist reached only 109.5 MHz on the link clock. Its critical path ran from
the deskew queue storage through the read multiplexer, the K27.7 compare, the all-start
test and the pop decision into the queue pointers, ten LUTs deep. It was also 2,000 LUT4
cells, half as much again as the estimate, mostly in four 8b/10b decoders of about 150
LUT4 each and a 32-bit parallel CRC.

We moved the 8b/10b decode behind the deskew. Deskew now works on raw 10-bit symbols and
recognizes K27.7 by its two codes, and because a pair delivers at most one symbol every
two clocks, deskewed slots are never on adjacent clocks. That lets two decoders serve the
four pairs, and a 16-bit CRC take half a slot per clock. The decoder table gives the bits
of abcde to invert instead of the decoded value, which brought one decoder from 144 to
86 LUT4 on its own. The queues now shift towards a registered head with the start flag
computed on entry, the fill is a thermometer code, and the pop is decided a clock ahead
from registered state. The decoder was split over two clocks, table lookups first and
the running disparity second. Along the way the bridge's room test and the CRC input were
registered.

The bridge also gained a header prefetch during this work. The item interface promises
that the next item shows one clock after a drop, or one clock after the last slot of a
take, and the first bridge fetched the next header only after the head was consumed,
which took three clocks. The prefetch costs about 110 LUT4 cells and 90 flip-flops, and
the core clock path through it is the one quoted above.

| Step | LUT4 | CCU2C | FF | link_clk MHz | clk MHz | Next critical path |
|---|---|---|---|---|---|---|
| First netlist | 1,663 | 166 | 1,043 | 109.5 | 150.7 | deskew read mux, start compare, pop |
| Shared decoders, 16-bit CRC, shifting queues | 1,157 | 166 | 1,083 | 148.0 | 138.6 | room test into the framer |
| Room and fill registered | 1,162 | 166 | 1,090 | 149.9 | 149.7 | CRC update behind the slot checks |
| CRC from the registered word | 1,125 | 166 | 1,093 | 160.2 | 144.3 | queue enables from the fill count |
| Thermometer fill | 1,071 | 166 | 1,097 | 165.5 | 144.3 | decoder |
| Aligned flag registered | 1,060 | 166 | 1,098 | 162.3 | 141.7 | queue enables from the start flags |
| Header prefetch in the bridge | 1,198 | 188 | 1,236 | 145.2 | 118.6 | pop decision into the queue enables |
| Pop decided a clock ahead | 1,202 | 188 | 1,240 | 147.8 | 108.7 | decoder |
| Decoder over two clocks | 1,169 | 188 | 1,267 | 168.0 | 107.5 | deskew lock decision |
| Header queue with pointers | 1,132 | 188 | 1,221 | 165.9 | 112.6 | CRC step |

## Not checked

Only seed 1 of the heap placer was run, and the static placer gave no result at all. Hold
times were not examined. The cross-domain paths (gray counts, heartbeat, aligned and burst
flags, counter snapshots, link reset release) are not constrained here. The logic is over
the estimate and no further reduction was attempted.
