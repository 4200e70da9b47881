# Minimum hold, link watchdog and register clamps in the unit benches

The minimum hold keeps `pause` high for 15,360 link clocks after every release of the link
reset, and the watchdog takes an up link down with cause 8 once it has published no frame
for 16,384 link clocks, counted from the later of the end of training and the end of the
hold and frozen while the bridge FIFO is above its pause level. Both are now checked
cycle by cycle in the trained capture bench, the register bench checks the new clamps,
and the training cases of the top level gain seeds of the capture model and jitter on the
forwarded clock.

## Link unit cases

The new cases are a second group of `tb/unit/link/tb_link_train.sv` (`+group=hold`),
which `run.sh` runs at -100 ppm on the same binary while the training cases run at
+100 ppm. The bench numbers the link clock edges and dates each event by the edge at which
the link's flops changed: the release of the link reset, the fall of the trainer's hold,
the fall of `pause`, each publish and the FIFO's pause level. It runs the watchdog as the
specification states it on those events and compares the RTL with it.

| Case | What it shows |
|---|---|
| hold_untrained | training disabled: `pause` falls exactly 15,361 clocks after the release (the hold plus the pause register), the pairs aligned long before; an idle sender goes down with cause 8 when the watchdog, started at the end of the hold, expires; the link comes back with the same hold and carries frames |
| hold_short_training | STEP 16 and WINDOW 16: the training ends 1,834 clocks after the release, `pause` still falls at 15,361 and the watchdog counts from the end of the hold |
| watchdog_after_training | reset values: the training ends after the hold (28,379 clocks), `pause` falls one clock later and the watchdog counts from the end of training |
| watchdog_restarted_by_frames | three bursts of frames 60 us apart keep the link up past one watchdog time, and the expiry comes 16,384 clocks after the last publish |
| watchdog_stalled_reader | the reader stops for three watchdog times with the FIFO above its pause level, the link stays up, all 30 frames arrive once the reader resumes, and the count then goes on from the last frame |
| pair_silent_after_sweep | pair 1 goes static at the first move back to the chosen tap, the training passes, the link stays paused and the watchdog takes it down 16,384 clocks after the training; with the pair back it trains and carries frames |

In every watchdog case the RTL's expiry flag must rise at exactly the edge that the
bench computes, `up` must fall within 12 link clocks after it (it fell 4 to 6 clocks
after), the cause must be 8 and LINK_DOWNS must rise by exactly one. Besides the ports,
the bench reads four signals inside `tc_link`: the trainer's hold, the publish strobe,
the FIFO's pause level (`fill_high`) and the expiry flag (`watchdog_expired`). The
crossing into the core clock leaves the fall of `up` uncertain by about two link clocks,
so only the flag can show a count that is one clock off.

The existing training cases wait longer for the link to open after a short or skipped
training (150 us in `train_and_check`, 200 us at the fixed delay), and the low-rate case
keeps the watchdog fed with a frame every 40 us, clear of the error slots.

From `bash tb/unit/link/run.sh` at 3570ac8, after the merge of the RTL:

```
100 ppm: 14 passed, 0 failed
-100 ppm: 14 passed, 0 failed
bridge stop: 9 passed, 0 failed
train: 8 passed, 0 failed
hold: 6 passed, 0 failed
51 passed, 0 failed
```

The whole run took 108.7 s of wall time. The new group simulates 3 ms in 11.1 s while
the training group simulates 9 ms in 33.1 s beside it, so it adds CPU time but no wall
time. The hold itself grew the training group from 8 to 9 ms of simulated time.

## Register clamps

`tb/unit/io/tb_regs.sv` writes each training register and FRAME_TIMEOUT below, at and
above both ends of its clamp, with bits set above the field, and reads back:

| Register | Written | Read |
|---|---|---|
| TRAIN_STEP [4:0] | 0, 1, 0xFFFFFFE1 | 2 |
| TRAIN_STEP | 2, 9, 16 | unchanged |
| TRAIN_STEP | 17, 31 | 16 |
| TRAIN_WINDOW [7:0] | 0, 15, 0x110 | 16 |
| TRAIN_WINDOW | 16, 77, 128 | unchanged |
| TRAIN_WINDOW | 129, 255 | 128 |
| TRAIN_MIN_EYE [6:0] | 0, 0x80 | 1 |
| TRAIN_MIN_EYE | 1, 50, 127, 0xFFFFFFFF | 1, 50, 127, 127 |
| FRAME_TIMEOUT [15:0] | 0, 1, 2200, 2750 | unchanged |
| FRAME_TIMEOUT | 2751, 7150, 65535, 0xFFFF0ABE | 2750 |
| FRAME_TIMEOUT | 0x10000 | 0 |
| TRAIN_ENABLE [3:0] | 0xFFFFFFF5, 0x130, 0xFA | 5, 0, 0xA |

The settings the links receive are checked for one write of each, and the training
registers join the reset map, so their reset values are read after power-up and after a
core reset.

## Training cases on more seeds

The sender (`tb/top/tb_link_sender.sv`) can now move every forwarded clock edge by up to
a peak of its own, drawn like the data edge jitter (a sum of four uniform draws) but from
a separate seeded generator, so the default cases see exactly the edges they saw before.
It refuses a setting whose data and clock peaks together reach a quarter bit. The data
edge and the capture edge move independently, so `eye.py` adds the two peaks to the
tolerance of the expected edges.

Six release cases repeat the main training cases on seeds 2 and 3 of the IDDRX2F model's
random bit (`capture_seed`, passed to the model as `+iddr_seed`), with the clock jitter on
every link (`links.clock_jitter`) and a stimulus seed of their own. The runner and the
stimulus writer must pass these two settings on, which takes a few lines in
`tb/top/run.py`, `tb/top/stimulus.py` and `tb/top/tb_top.sv`. Until that is in the tree
the six cases run on the default seed and without clock jitter and still pass, so they
check nothing new. The runs below used a copy of the tree with those lines added, three
cases at a time.

| Case | Clock jitter (ps) | Before the merge | After the merge | Wall (s) | Eyes, worst difference left, right, chosen (taps) |
|---|---|---|---|---|---|
| train_skew_jitter_seed2 | 30, with 40 on the data | pass | pass | 208 | 3, 3, 1 (tolerance 5) |
| train_skew_jitter_seed3 | 30, with 40 on the data | pass | pass | 200 | 3, 3, 1 (tolerance 5) |
| train_static_pair_seed2 | 25 | pass | pass | 99 | 2, 2, 1 (tolerance 3) |
| train_static_pair_seed3 | 25 | pass | pass | 86 | 2, 2, 1 (tolerance 3) |
| train_one_link_while_running_seed2 | 25, with 30 on link 3's data | pass | pass | 90 | 2, 2, 1 |
| train_one_link_while_running_seed3 | 25, with 30 on link 3's data | pass | pass | 93 | 2, 2, 1 |

The default cases keep their edges: train_skew_jitter and train_static_pair passed
after the merge at 1fd5589 with the runner as it is (255 and 94 s), and all 16 pair
results of train_skew_jitter equal those recorded for release 1.2 in the trained capture
top-level run. Before the merge the seeded cases took 86 to 243 s. Link 2 of the static-pair cases was
valid again 615.1 us after its pair returned and link 3 of the other pair of cases
495.7 us after its clock did, the same figures as on the default seed, and the PAIR_EYE
words of those four runs came out equal on seeds 2 and 3. Only the skew and jitter cases
ended on different edges.

## Checks seen to fail

Each new check was run on an input that must fail it, except the few listed under Not
checked.

Before the merge, the RTL had neither hold nor watchdog. The link group failed all six
cases (pause fell 28 link clocks after the release, and no link went down in 800 us), and
the register bench on the RTL of 6d265cc failed the seven checks on STEP and
FRAME_TIMEOUT:

```
FAIL TRAIN_STEP written 00000001: read 00000001, expected 00000002
FAIL FRAME_TIMEOUT written 00000abf: read 00000abf, expected 00000abe
FAIL clamped settings reach the links as step 1, window 128, MIN_EYE 1, timeout 7150, enable 6
248 passed, 7 failed
```

A scratch `tc_regs` without the WINDOW and MIN_EYE clamps and with TRAIN_ENABLE taken
from bits [4:1] failed the other rows (`TRAIN_WINDOW written 00000081: read 00000081,
expected 00000080`, `TRAIN_MIN_EYE written 00000000: read 00000000, expected 00000001`,
`TRAIN_ENABLE written fffffff5: read 0000000a, expected 00000005`; 244 passed, 11
failed). On the merged RTL `bash tb/unit/io/run.sh` gave `tb_regs: 255 passed, 0 failed`
and `432 passed, 0 failed` in all.

After the merge, a scratch copy of `tc_link` and `tc_link_monitor` took a fault number at
run time, and the link group was run once for each:

| Fault | Cases failed | First failing check |
|---|---|---|
| hold one clock short (compare with 15,358) | 4 of 6 | pause fell at link clock 15360 after the release, expected 15361 |
| hold one clock long | 4 of 6 | pause fell at link clock 15362 after the release, expected 15361 |
| watchdog one clock short | 6 of 6 | expiry flag at link clock 16383 after the watchdog start, expected 16384 |
| watchdog compare at 16,384, which the 14-bit count wraps to 0 | 6 of 6 | down 15366 link clocks after the release, before the watchdog expired |
| publish does not restart the count | 2 of 6 | the link went down between two bursts of frames (downs +1) |
| count runs while the FIFO is above its pause level | 1 of 6 | link went down while the reader was stalled |
| count ignores the training | 2 of 6 | down 31750 link clocks after the release, before the watchdog expired (started at 28379) |
| count ignores the hold (starts at the end of training) | 3 of 6 | down 16390 link clocks after the release, before the watchdog expired (started at 15360) |
| cause 7 given for the watchdog | 6 of 6 | down cause 7, expected 8 |

The last but one is the review's case of a watchdog that starts at alignment.

The four active rows of the planted-fault table on these lines were run with
`python3 scripts/faults.py run --only 9 10 11 13`, which printed `4 passed, 0 failed`:

| Row | Fault | make test-unit-link |
|---|---|---|
| 9 | hold compare `==` to `!=` | hold: 2 passed, 4 failed; every other bench passed |
| 10 | watchdog count `+` to `-` | 4 passed, 26 failed |
| 11 | watchdog enable `&&` to `||` | train: 4 passed, 4 failed; hold: 0 passed, 6 failed |
| 13 | hold flag reset to 1 | hold: 2 passed, 4 failed; every other bench passed |

Rows 9 and 13 are caught by the new group alone. The bench
built with `-GMIN_HOLD_CYCLES=15362 -GCROSSING_CYCLES=3` failed the lower bound of the
hold (`pause fell 15361 link clocks after the release, inside the hold of 15362`) and
the window for the fall of `up` (`up fell at link clock 16388 after the watchdog start,
expected 16384 to 16387`).

The sender stopped a run with `ERROR sender 2: jitter 0.0 ps and clock jitter 600.0 ps
reach a quarter bit`. A scratch case with 100 ps of clock jitter alone passed, and its
run judged again with the clock jitter left out of the tolerance failed every one of its
16 pairs (`pair 0.0 (delay 700 ps): left 30 against 27 +-2, right 80 against 84 +-2`):
the clock jitter closed each eye by 3 to 4 taps on both sides.

## Not checked

The six seeded cases check nothing new until the runner passes `capture_seed` and
`links.clock_jitter` on (see above). Nothing checks that a setting of a case reached the
simulation, so an unknown key in a case file is silently ignored.

Some sanity checks of the link group were not seen to fail: the trainer's hold falling
within 8 clocks of the release with training disabled, the short training ending in the
first quarter of the hold, the long one ending after it, and pause falling within 16
clocks of the end of a long training. The tolerance of 12 link clocks on the fall of `up`
would let a watchdog one clock off pass, and only the check on the RTL's own expiry flag
catches that. A watchdog that starts again instead of standing still while the FIFO
is full would pass every case, because the last frames before a stall are published with
the FIFO already above its pause level, which leaves the count at zero either way.

The top-level cases for the hold and the watchdog (training disabled, and STEP 16 with
WINDOW 16) are not part of this work, and no top-level case was run after the merge except
the six above.
