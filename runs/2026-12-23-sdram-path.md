# SDRAM clock worst path: the trace FIFO's read enable

In the release 1.5 device run `mem_clk` reached 120.76 MHz on seed 2 and 125.19 to
137.72 MHz on the others, against a target of 100 MHz and a bar of 110 MHz. On every seed
the worst path was the same logic. It starts at a state flip-flop of the SDRAM controller
(cells `sdram_a_TRELLIS_FF_Q_2...`) and runs through the controller's `write_ready` and the
port's `fifo_pop` (`write_ready && high_half`) into the FIFO's `fetch`
(`!read_clear && (!read_valid || read_pop) && read_pointer != write_pointer_sync`). The
fetch drives the clock enable of the read pointer and the read enable (CEB) of the four
DP16KD of `u_ram`.

## Traced paths of release 1.5

Seed 2, 8.28 ns (120.76 MHz). Six LUTs of the controller and port decide the pop by 3.86
ns, and the fetch LUT then reaches the one block RAM that the placer put 35 rows away from
the other three (X55/Y22, with the others at X91/Y46, X102/Y70 and X80/Y82):

```
clk-to-q  0.40  0.40  sdram_a_TRELLIS_FF_Q_2_..._TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q  (97,61)
logic     0.18  3.86  ..._CCU2C_S0_B0_LUT4_Z_C_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z.F  (94,60)
routing   1.06  4.92  u_chip.u_trace.u_fifo.fetch_LUT4_Z.D                      (85,57)
logic     0.18  5.10  u_chip.u_trace.u_fifo.fetch_LUT4_Z.F
routing   2.93  8.03  u_chip.u_trace.u_fifo.u_ram.mem.0.1.CEB                   (55,22)
setup     0.26  8.28
```

Seed 3, 7.26 ns (137.72 MHz). The same six LUTs finish at 3.85 ns, and three more LUTs
of the fetch lead to the read pointer's clock enable:

```
clk-to-q  0.40  0.40  sdram_a_TRELLIS_FF_Q_2_..._LUT4_C_Z_TRELLIS_FF_CE_1.Q      (95,72)
logic     0.18  3.85  ..._CCU2C_S0_B0_LUT4_Z_C_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z.F  (94,73)
logic     0.18  4.76  u_chip.u_trace.u_fifo.fetch_LUT4_Z.F                      (93,71)
logic     0.18  5.92  u_chip.u_trace.u_fifo.fetch_LUT4_D.F                      (96,68)
logic     0.18  6.90  u_chip.u_trace.u_fifo.fetch_TRELLIS_FF_DI_CE_LUT4_Z.F     (94,71)
routing   0.37  7.26  u_chip.u_trace.u_fifo.fetch_TRELLIS_FF_DI.CE              (93,71)
```

The cause is the same on both seeds. The read enable was computed from the controller's
decision late in the cycle, and it fanned out to the pointer counter and to four block
RAMs whose placement is free. Seed 2 only differs in where one RAM landed.

## Change

The read side of `tc_trace_fifo` now prefetches. A word leaves the RAM whenever its output
register and the two flip-flop slots that it feeds hold fewer than three words, counted
from registers. A word in the RAM's register moves at the next edge into the slot behind
the shown one, or into the shown slot when both are empty. `read_data` is the slot picked
by a one-bit index, and `read_valid` is a flip-flop. A pop only flips the index and
updates the valid flags, so the RAM read enable, the read pointer and the 64 slot
flip-flops depend on registers alone. The ports and their meaning are the same, and
`tc_trace_port` is unchanged.

Two things change for a user of the module. A word is shown one sdram cycle later than
before, because the fetch and the move into a slot take an edge each, and the FIFO holds
2,051 words (2,048 in the RAM and 3 on the read side), where it held 2,049. `read_level`
counts all of them. Out of context the change costs 39 LUT4 and 68 flip-flops (1,085 to
1,124 LUT4 and 875 to 943 flip-flops in `stat.txt`).

A first version kept a shift queue with `read_data` as a register. The pop then drove the
enables of all 64 data flip-flops, and out of context the sdram clock fell to 136.91 MHz
on seed 1 and 143.68 MHz on seed 2, with the worst path ending at those enables. It was
replaced by the slots above before it was committed.

## Results

`SEED=N bash tb/unit/trace/ooc.sh`, routed sdram clock at a 133 MHz target:

| Seed | Release 1.5 RTL | Worst path ends at | Prefetch | Worst path ends at |
|---|---|---|---|---|
| 1 | 152.88 MHz (6.54 ns) | read pointer clock enable | 161.94 MHz (6.18 ns) | port word counter |
| 2 | 145.07 MHz (6.89 ns) | read pointer clock enable | 159.72 MHz (6.26 ns) | port word counter |
| 3 | 148.65 MHz (6.73 ns) | read pointer clock enable | 153.19 MHz (6.53 ns) | port word counter |
| 4 | 149.03 MHz (6.71 ns) | read pointer clock enable | 164.61 MHz (6.08 ns) | port word counter |

The new worst path holds no FIFO cell. It runs from the controller's state flip-flops
through `write_ready` (8 LUT levels in all) to a bit of `words_written` in
`tc_trace_port`, which counts on `write_ready && high_half`. The synthesized names do not
keep `words_written`, so the bit was identified from the netlist. On all four seeds the
end flip-flop has the port's `core_up` synchronizer in its input cone, so it is a port
register that the clear resets, and it feeds carry chains. The only such register whose
input depends on `write_ready` is the word counter.

| Check | Release 1.5 RTL | Prefetch |
|---|---|---|
| `make test-unit-trace` | 63 passed, 0 failed | 86 passed, 0 failed |
| `tb/unit/trace/run_full.sh` | 25 passed, 0 failed | 25 passed, 0 failed |
| Payload efficiency, source never dry | 97.46 % (1.559 Gb/s) | 97.46 % (1.559 Gb/s) |
| Payload efficiency, one-link capture | 51.76 % | 51.76 % |
| Words read back and compared | 8,388,546, 0 differ | 8,388,546, 0 differ |
| `tb/top/run.py trace_capture_gap sdram_reset_mid_traffic` | 2 passed, 0 failed | 2 passed, 0 failed |

Both full-size runs give the same burst count (55,239, of which 22,471 resumed after a
refresh) and the same 16,769,024 beats in 17,205,269 cycles, so the extra cycle of read
latency costs no throughput at the port's rate of one pop in two cycles.

The new `tb_trace_fifo` checks the FIFO alone (16 words) against a queue of the words
written, with random pops and writes at both clock ratios, pops in every cycle, pops on
the cycle a word is first shown, a full FIFO drained at one word a cycle with no gap, and
202 clears in mid-stream. It adds about 9 s to `make test-unit-trace`. It was seen
failing on edited copies of the FIFO:

| Edit | Result |
|---|---|
| The RAM's word dropped when it cannot move (`ram_valid <= fetch`) | 12 of 23 checks fail, 21,947 words wrong |
| Fetch without the room check | 12 of 23 fail, 22,272 words wrong |
| Every move into the slot after the head | 13 of 23 fail, 1,676 words read that were not written |
| `read_valid` after a pop ignores the second slot | 11 of 23 fail, 24,469 words wrong |
| Level without the RAM's word | full: level 18 of 19 |
| Clear leaves the slot flags | 5 of 23 fail, the FIFO stops with 17 words held |
| The release 1.5 FIFO | only the two capacity checks fail (17 words held of 19) |

## On the device

The device run of the changed design (`runs/2026-12-23-device-1.6.md`, narrower link
regions too) gave the SDRAM clock 146.46, 145.94, 140.85 and 152.32 MHz on seeds 1 to 4,
against 125.19, 120.76, 137.72 and 125.66 MHz in release 1.5. No trace FIFO cell is on
the worst SDRAM path of any seed any more. On seed 1 it runs from a trace FIFO RAM output
into the controller's write data (6.83 ns, 2.57 ns of it routing), and on seeds 2 and 3
from the SDRAM reset synchronizer to the reset input of a DQ I/O cell (6.85 and 7.10 ns,
over 6 ns of it routing), which is the reset's spread across the pins.

## Not checked

Out of context the block RAMs sit together, so the table above shows the shorter logic
but not the placement effect that cost seed 2 its 2.93 ns; the device figures above
include it. `make faults` was run only for the two rows that `make test-unit-trace` catches (2 and 5),
and both were caught.
