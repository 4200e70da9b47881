# Watchdog freeze from a high count, and the SDRAM read sweep with a delay per DQ bit

Two gaps of the unit benches are closed here. The link watchdog must stand still while the
bridge FIFO holds the sender at its pause level, and the cases so far began every stall
with the count at zero, so a count that restarted passed them. The SDRAM round-trip sweep
gave all 16 DQ bits one delay, so the 0.2 ns trace mismatch of the budget was never
simulated.

## Watchdog frozen from three quarters of its time

Every stall in the old cases begins at a publish. The bridge raises `fill_high` two clocks
after the publish that takes it to 20 frames, and that publish has just cleared the count.
The only other way in is the lower level that applies while a frame is open: with 19
frames held, a frame that opens takes the FIFO to its pause level until it closes. Two
cases are added to the `hold` group of `tb/unit/link/tb_link_train.sv`. Both start with
training disabled and an idle sender, and begin the stall at a count of 12,288 (three
quarters of 16,384) by the bench's own watchdog.

| Case | Stall | Stall length (link clocks) |
|---|---|---|
| watchdog_frozen_midway | `fill_high` forced high for two watchdog times, which raises `pause` as a full FIFO would | 32,854 |
| watchdog_frozen_by_open_frame | a reader that takes nothing, 19 frames in the FIFO, then one frame with a bad CRC, which opens and closes without a publish | 170 |

In both, the RTL's expiry flag must rise at exactly the edge where the counts before and
after the stall add up to 16,384, `up` must fall within 12 link clocks of it with cause 8,
and no frame may be published after the stall begins. The open-frame case also requires
one bad frame and all 19 frames delivered once the reader resumes. From `make
test-unit-link` on the final bench:

```
watchdog_frozen_midway
  stall of 32854 link clocks from count 12288 (102.4 us after the watchdog start)
  after the stall: down 49243 link clocks after the watchdog start (expiry at 49239, 32855 frozen), cause 8
  expiry 4097 link clocks after the stall, counts 12288 before and 4096 after it
watchdog_frozen_by_open_frame
  open frame froze the count at 12288 for 170 link clocks
  after the open frame: down 20022 link clocks after the watchdog start (expiry at 20018, 170 frozen), cause 8
  counts 12288 before and 4096 after the open frame
```

The forced flag stays high for one more edge after its release (a released variable keeps
its value until the bridge next writes it), so 32,855 edges are frozen and expiry falls 4,097
edges after the release. The bench reads the same signal, so the count still adds up.

| Run of `make test-unit-link` | Result | Wall time |
|---|---|---|
| before (ac0f3dc) | 51 passed, 0 failed | 93.7 s |
| after (final bench) | 53 passed, 0 failed (hold: 8 passed) | 116.7 s |

The second run was made at a load average of about 12 on the 15 cores, against about 2
for the first. The hold group now simulates 4 ms (3 ms before) and still finishes well
ahead of the training group beside it (17.6 s against 34.2 s in that run), so the new cases
should add no wall time on a quiet machine. A run with only the first new case, at a lower
load, took 97.5 s.

## Planted fault 14

None of the fixed operators can turn the watchdog's hold into a restart. The lines of the
watchdog offer `==`, `&&`, `+`, `-` and the one-bit constants, and each of them gives a count
that expires early, late or never (rows 10 and 11 are two of them). One operator was added
to the fixed list. `hold-to-clear` matches an `end else if (...) begin` line whose next line
assigns a register, and clears that register whenever the condition is false, where the
chain would otherwise hold it. The condition is repeated as a further branch, so the chain
still builds, and any later branch becomes unreachable. It matches 66 lines of the RTL that
the planted faults draw from. The 13 existing rows mutate exactly as before, and the pools of the
other operators are unchanged. The row was drawn with `faults.py draw --seed 14 --rtl 0
--constraints 0 --on "!fill_high && !stop_seen"` and committed before any run:

```
drew fault 14: rtl/chip/tc_link.sv hold-to-clear on: end else if (hold_done && !train_hold && !fill_high && !stop_seen && !watchdog_expired) begin
```

| Bench | `python3 scripts/faults.py run --only 14` | Wall time |
|---|---|---|
| before the new cases (a744c1c) | `FAIL fault 14 not caught`, every bench passed (51 passed, 0 failed) | 126 s |
| with the new cases (final bench) | `PASS fault 14 caught by make test-unit-link`, hold: 6 passed, 2 failed | 140 s |

With the fault, both new cases failed on the expiry flag and on the fall of `up`, and every
other case and bench passed:

```
hold: FAIL watchdog_frozen_midway: after the stall: expiry flag at link clock 61527 after the watchdog start, expected 49239
hold: FAIL watchdog_frozen_by_open_frame: after the open frame: expiry flag at link clock 32325 after the watchdog start, expected 20019
51 passed, 2 failed
```

Each expiry comes 12,288 clocks late, exactly the count that the restart threw away.

## SDRAM read with a delay per DQ bit

`tb_sdram_sweep.sv` now gives each DQ bit its own return delay above r, so r is the
earliest bit's round trip. `+spread=alternate` puts the odd bits the whole 0.2 ns behind
the even ones, and `+spread=ramp` spreads 0.2 ns from bit 0 to bit 15 in steps rounded to
10 ps (0, 10, 30, 40, ..., 190, 200 ps). A point counts as inside the budget when any bit is
inside it, so the required points run from r = 3.5 ns (bits from 3.5 to 3.7) to r = 7.6 ns
(bits from 7.6 to 7.8), and the spread reaches past both ends of the budget. Every sweep
must now also find its passing range where the budget figures put it: the last failing
point below at or under 2.26 ns, the first passing point above it, and the latest bit of
the last passing point under 9.28 ns. `sweep.sh` runs both patterns by 0.1 ns after the two
sweeps with one delay.

| Sweep by 0.1 ns | Window of r from the figures | Passes | Fails at | Points inside | Wrong reads inside |
|---|---|---|---|---|---|
| one delay | 2.26 to 9.28 | 2.3 to 9.2 | 2.2, 9.3 | 40 | 0 |
| alternate, 0.2 ns | 2.26 to 9.08 | 2.3 to 9.0 | 2.2, 9.1 | 42 | 0 |
| ramp, 0.2 ns | 2.26 to 9.08 | 2.3 to 9.0 | 2.2, 9.1 | 42 | 0 |

With the spread, the latest bit of the last passing point is at 9.2 ns, so the window
loses exactly the spread at its upper end and nothing at the lower one. The points inside
keep 1.2 ns of round trip below them (from 3.5 down to 2.3 ns) and 1.4 ns above them (the
latest bit from 7.8 up to 9.2 ns). Every failing point had all 24 reads wrong, as before.

A copy of the bench with the per-bit delay taken out of the return path was run with the
alternating pattern, as a third planted fault in `sweep.sh`. It failed the range check:

```
FAIL passing range r 2.30 to 9.20 ns is not the window of 2.26 to 9.08 ns to within the step
72 passed, 1 failed
```

`make test-unit-trace` gave `63 passed, 0 failed` (60 before) in 50.3 s of wall time, of which
the sweep script takes about 9 s (about 4 s before) and each spread sweep 1 to 2 s.

## Not checked

Nothing in the RTL raises `fill_high` for long without a publish, so the long stall from a
high count is forced in the bench and only the 170-clock stall of an open frame comes from
the bridge itself. The forced case does not show that a real FIFO could hold the sender
there. Neither new case runs at top level.

The spread sweep moves the DQ bits only. The command and clock path is still ideal, the
model still drives data valid exactly at tAC, and the spread patterns are two of many. The
read check compares whole words, so it does not say which bits failed at a failing point.
The single-corner figures of the I/O cell stay assumed, as in the budget.
