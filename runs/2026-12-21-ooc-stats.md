# Out-of-context timing of the statistics, merge and readout

We placed and routed the statistics unit (`tc_stats`), the merge with its integration buffer and readout (`tc_merge`, which contains `tc_readout`), the integration control (`tc_subint_ctrl`) and the whole block (`tc_stats_merge`) on their own, at the core clock target of 73 MHz. Every unit meets it. The static placer did not finish on the two units that hold block RAMs, so their figures come from the HeAP placer.

## Commands

Synthesis and placement follow `tb/unit/stats/ooc.sh`, with nextpnr-0.11.1 and Yosys 0.69:

```
yosys -p "read_slang rtl/chip/tc_pkg.sv rtl/lib/ecp5/tc_sram_1r1w.sv rtl/chip/tc_stats.sv ... --top tc_stats
          synth_ecp5 -nowidelut -top tc_stats -json tc_stats.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --threads 1 --freq 73 --json tc_stats.json --report report-static.json
```

The same was run for `tc_merge`, `tc_subint_ctrl` and `tc_stats_merge`, and again with `--placer heap` where the static placer did not finish.

## Static placer

On `tc_stats` and `tc_merge` the static placer never got its block RAM overlap below 22.2% (2 of the 9 EBRs of `tc_stats`, 8 of the 36 of `tc_merge`), while logic and flip-flop overlap fell below 1%:

```
Info: iter=4649 steplen=1.844118 a=2327.468750 penalty=[4225.33, 4225.33, 4225.33, 4225.33]
Info: overlap: COMB=0.4%, FF=0.1%, RAM=22.2%, MUL=0.0%
```

We stopped `tc_stats` after 4,600 iterations (seed 1) and 2,400 iterations (seed 2), and `tc_merge` after 1,600. The 4352 x 36 state memory on its own, without the logic around it, places with the static placer in 367 iterations, so the memory mapping alone is not the cause. `tc_subint_ctrl` has no block RAM and places normally with the static placer. We did not find the cause, and the full-size flow will meet the same problem if it uses the static placer.

| Unit | Static placer | HeAP placer |
|---|---|---|
| `tc_stats` | stopped, RAM overlap 22.2% | 111.2 MHz |
| `tc_merge` | stopped, RAM overlap 22.2% | 88.8 MHz |
| `tc_subint_ctrl` | 96.3 MHz | not run |
| `tc_stats_merge` | not run | 92.2 MHz |

## Utilization and Fmax

LUT4 counts are taken before packing and include the carry LUTs (two per CCU2C). The block-level run was made before two small later changes (a port connection through a named signal for Icarus, and the accounting of a last word taken while the packet FIFO is not accepting), which moved the unit figures by under 0.5%.

| Unit | LUT4 (logic + carry) | FF | EBR | MULT18X18D | Fmax at 73 MHz target |
|---|---|---|---|---|---|
| `tc_stats` | 2,501 (1,755 + 746) | 3,230 | 9 | 7 | 111.2 MHz |
| `tc_merge` with `tc_readout` | 2,482 (2,250 + 232) | 1,413 | 36 | 0 | 88.8 MHz |
| `tc_subint_ctrl` | 329 (157 + 172) | 365 | 0 | 0 | 96.3 MHz |
| `tc_stats_merge` | 5,273 (4,123 + 1,150) | 5,005 | 45 | 7 | 92.2 MHz |

The specification estimates 5,000 LUTs, 10 EBRs and 8 multipliers for the statistics, and we use half the LUTs, 9 EBRs (4352 x 36 in 512 x 36 blocks) and 7 multipliers. Four of them form the squares of the 22-bit sums (an 18 x 18 and a 4 x 18 product each, the 4 x 4 square of the top bits is built from LUTs), and three form K x D on the 46-bit MAD value.

The merge and readout estimate is 2,500 LUTs and 34 EBRs. We use 2,482 LUT4s and the 36 EBRs of the plan, 18 for each 4352 x 72 bank. More than half of the LUTs come with the memories themselves: a 4352 x 72 wrapper instance on its own synthesizes to 677 LUT4s and 163 flip-flops, mostly the read multiplexer across its nine EBR rows. The flip-flop count is high for the block size because the statistics pipeline is 23 registers deep and carries the sums along for the merge.

## Critical paths

All three worst paths start at a block RAM output and go through the multiplexer that Yosys builds across the nine EBR rows of a 4352-deep memory.

```
tc_stats:  clk-to-q 4.26  u_state_ram.mem.0.1.DOB10 ... 5 LUT levels ... state register  8.99 ns (5.16 logic, 3.83 routing)
tc_merge:  clk-to-q 4.10  g_bank[1].u_buffer.mem.0.3.DOA1 ... 6 LUT levels ... merge_rdata  11.26 ns (5.18 logic, 6.08 routing)
```

In `tc_merge` the bank select is added after the row multiplexer, and the nine rows of a bank are spread over the device, so routing is more than half of the path. At 88.8 MHz it leaves 22% margin over the target, so we kept the two-cycle read. If the full design needs more, we can register each bank's row output before the bank select, which costs one cycle of merge latency and 144 flip-flops.

The statistics read-update-write loop itself is not critical, because a cell comes back only after 4,352 cycles and the loop is a feed-forward pipeline with no forwarding. Its widest steps (46-bit subtracts, the K x D sum and the two-stage normalizers of the float encoder) all have more than 4 ns of slack.

## Changes

The readout's four-entry cell queue was first inferred as distributed RAM (36 TRELLIS_DPR16X4). Every memory of the chip must be a wrapper instance, so we marked the queue to be kept in flip-flops.

| `tc_merge` synthesis | LUT4 | DPR16X4 | FF |
|---|---|---|---|
| queue inferred as memory | 2,101 | 36 | 1,125 |
| queue in flip-flops | 2,482 | 0 | 1,413 |

No change was needed for timing.

## Not checked

Hold time is not reported by nextpnr-ecp5 in these runs. The static placer results for `tc_stats`, `tc_merge` and the whole block are missing.
