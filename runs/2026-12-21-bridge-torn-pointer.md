# Torn bridge pointer when a link clock returns at its reset

## Cause

A link going down raises `link_stop`, and the link reset asserts once the link clock has
acknowledged it. When that clock has stopped, no acknowledge can come, so the monitor
clears `link_run` after `STOP_CYCLES` (8 core cycles, 145.455 ns in the testbench) and the
link reset asserts asynchronously. The failing sequence on the bridge of release 1.1:

1. Link 2 is up. At the link edge after a good frame's end set the framer raises
   `frame_publish`, and `kept_publish` is high because `stop_seen` is low.
2. The forwarded clock stops before the next edge, so the publish waits at the bridge's
   inputs.
3. The link is taken down, by the host or 10 us later by the heartbeat rule. `link_stop`
   rises but cannot pass `u_stop_sync` without link edges, and 8 core cycles later the
   link reset asserts and clears `frame_publish`.
4. The clock returns with its first edge less than about a nanosecond ahead of that
   assertion. `write_base`, `write_count` and `write_gray` each sample a falling enable
   and can take it bit by bit.
5. The link restarts and the next frames are written from a torn base or counted from a
   torn count. The read side walks frames at a fixed 66-slot stride from its own count,
   so it shows stale slots as frames, loses frames, or shows the stopped frame after its
   down item. Nothing flagged it.

Zero-delay simulation cannot show step 4, so the new bench `tb/unit/link/tb_bridge_stop.sv`
tears the kept write registers itself. Whenever the link reset lands less than 1 ns after a
link edge at which a framer output was high, every kept bridge register that changed at
that edge keeps its old value in a random half of the changed bits. The bench stops the
link clock at a publish (or one edge later) and returns it at 328 points: 128 over the two
link clocks either side of the reset after a host reset, 20 late returns from 50 ns to
1950 ns, and 16 over one link clock after a heartbeat loss, each for both stop points.
Every return must read on the core side as the stopped frame or nothing, then one down
item and the three frames sent afterwards, each whole, in order and with its own payload.

On the bridge of 78ca138 (with the tear list naming `write_base` and `write_count`, the
rest of the bench unchanged), all five returns inside the window went wrong:

```
  return at -0.911 ns: kept registers 1f83aedec to 1f83f0e24, torn to 1f83f0e6c
  FAIL host_reset_publish_0: items down 87f8 87f9 87fa 87fb after the stop, expected down 87f9 87fa 87fb
  FAIL host_reset_publish_0: slot 0 of frame fedcba987fc holds a9cbed0f, sent b3b70669
  FAIL host_reset_publish_0: frame e93b81262824 was never sent whole
  FAIL clock_loss_publish_0: frame e5e0808c6175 was never sent whole
  1222 frames and 329 down items read, 3 wrong
6 passed, 3 failed
```

## First fix, replaced

We first put the four framer outputs through one flop each that only the bridge reset
clears, so that the race decides a single bit. That closes the tear but lets a publish
that the flop has already caught wait through a second stop and land at the first edge
after the link reset, however late. With the stop one edge later, 19 of the 20 late returns
showed the stopped frame after its down item:

```
  FAIL late_return_publish_1: items down 8b9c 8b9d 8b9e 8b9f after the stop, expected down 8b9d 8b9e 8b9f
  20 return times from 50.000 to 1950.000 ns, 19 with items wrong
```

Such a frame opens the next epoch with a stale spectrum and breaks the skew bound that
admission relies on. Dropping every frame counted after the down marker until the link
is up again made the bench pass (commit 0e477df), but the top-level CI suite then failed
two cases, because the stage also moved `write_address` at the first edge after the reset:

```
FAIL all_links_lost: testbench at 696.01 us: link 3 bridge and counters changed at the first edge after its reset asserted; ...
FAIL clock_stop_realign: testbench at 686.01 us: link 2 bridge and counters changed at the first edge after its reset asserted
```

That run was ended from outside the runner after 20 of its 32 cases, so the other 12 were
not seen on that commit.

## Fix

The count is now kept as `write_gray` alone, and the base of the frame being written waits
in the spare entry of `base_pair`, which every slot write moves along and the count's
parity selects (d7ae626). A publish changes exactly one kept flop, so the race leaves the
old count and base or the new ones. A racing frame start or slot write can only move
`write_address` or the spare base within the frame that the reset drops. The stage, the
late-frame drop and the `link_up` connection in `tc_link` were removed, and `tc_link.sv`
is back to its text of 78ca138.

Decoding the Gray count in front of the occupancy subtract cost timing out of context
(`tb/unit/link/ooc.sh heap`):

```
ERROR: Max frequency for clock 'link_clk': 156.99 MHz (FAIL at 160.00 MHz)
```

A binary `write_count` register therefore sits beside the Gray count again. It is rebuilt
from `write_gray` on every clock without a publish, so a racing publish can leave it wrong
for one clock while the framer is in reset, and `fill_high` compares without an adder
(09e04a1). The tear model covers it as well.

## Results

The bench and the link unit run are from cd5c26e, which changes only how the bench counts
published frames. The other figures are from 09e04a1, the same RTL.

| | Before (78ca138) | After |
|---|---|---|
| Bridge stop bench (`tb_bridge_stop`, seed 1) | 6 passed, 3 failed | 9 passed, 0 failed |
| Returns with wrong or missing items | 5 of 328 | 0 of 328 (also seeds 2 and 3) |
| Returns inside the 1 ns window, tear model applied | 5, 5 | 5, 5 |
| Wrong frames reaching the core side | 3 | 0 of 1,224 frames and 329 down items |
| Link unit run (`tb/unit/link/run.sh`, clean build) | 28 passed, 0 failed, 36.6 s | 37 passed, 0 failed, 67.0 s |
| Top-level CI suite (`tb/top/run.py --suite ci --jobs 2`) | 32 passed in the release 1.1 run | 32 passed, 0 failed, 16 min 6 s |
| Kept-state checks of the link bridges in that suite | | 93, no error |
| Four-state run (`tb/release/icarus.sh`) | pass in the release 1.1 run | 2 passed, 0 failed |
| Link out of context, LUT4 / FF / CCU2C | 1,134 / 1,270 / 188 | 1,176 / 1,282 / 188 |
| Link out of context, link clock / core clock | 168.07 / 116.65 MHz | 172.29 / 121.62 MHz |
| Whole design, pack check (`make pack`) | passed in release 1.1 | `pack: 1 passed, 0 failed` |
| Seed 1 (`make pnr SEED=1`), core / eth / sdram | 78.44 / 151.61 / 139.04 MHz | 77.40 / 169.61 / 160.62 MHz |
| Seed 1, links 0 to 3 | 160.49 / 137.06 / 174.67 / 150.90 MHz | 153.66 / 147.65 / 162.21 / 163.91 MHz |
| Seed 1, hold violations, largest crossing | 0, 5.62 ns | 0, 4.78 ns |
| Seed 1, TRELLIS_COMB / TRELLIS_FF | 36,907 / 29,917 | 36,880 / 29,965 |

The stopped frame was read after 61 of the 128 host-reset returns at the first stop point
and after every return at the second, so both outcomes of the racing flop occur in the
sweep. The bench takes about 21 s to build and 2 s to run. The two clean link unit runs
above were taken one after the other on a loaded machine (load average 7.5). Runs that
reused an earlier build took 29 to 53 s.

## Not checked

The tear model is ours. The fix rests on two assumptions that no simulation shows: the one
racing flop settles within the rest of its 8.3 ns period, and the LUTs in front of the
other five bits of `write_gray` do not glitch while `frame_publish` falls. The link
counters take `frame_good`, `frames_bad` and `code_error` from logic in the link reset as
before, so the same race can still leave a wrong LINK_FRAMES_GOOD, LINK_FRAMES_BAD or
LINK_CODE_ERRORS value. No top-level case returns a link clock inside the window. The
Murphi models were not rerun, because the fix does not change the messages they model.
Line coverage, the netlist smoke case, the planted faults, the per-unit synthesis and
seeds 2 to 4 were not rerun, and no bitstream was packed from seed 1.
