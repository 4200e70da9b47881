# Trained capture unit bench on the first trainer

`tb/unit/link/tb_link_train.sv` drives one link receiver (`tc_link_io` with the DELAYF
and IDDRX2F models, and `tc_link` with its trainer) from a sender that gives every data
pair its own sub-bit delay behind the forwarded clock and random edge jitter. The bench
works out each pair's eye from that delay alone, so it never takes an expected value from
the trainer. All eight cases pass on the trainer as merged at 63d0039, and the one-off
fault that puts the chosen tap on the left edge fails two of them.

## Expected eyes

A pair with sub-bit delay s on tap t changes its data x = s + 0.025 t - UI/2 (modulo one
UI) after a capture edge. The IDDRX2F model returns a random bit for a change within
0.32 ns before or after an edge, so a tap is clean for 0.32 <= x <= UI - 0.32 ns. At
+100 ppm (UI = 2.0831 ns) every eye is 57.7 taps wide and repeats every 83.3 taps. For
example a pair with no skew is clean from tap 54.5 to 112.2 (and 0 to 28.9), and the
trainer reported 56 to 112 with tap 84 chosen, against a middle of 83.3.

With j the peak jitter in taps plus 0.2 tap for the model's rounding at the window edge,
a nominal run [a, b] with middle m accepts

| Result | Accepted range |
|---|---|
| left edge | a - j to a + j + STEP |
| right edge | b - j - STEP to b + j |
| chosen tap | m - j - STEP/2 - 1 to m + j + STEP/2 (the tap is rounded down) |

The measured run has to match a nominal run that is within 2 (j + STEP) taps of the
widest, which allows for two eyes of nearly equal width. The jitter is 25 ps peak either
side, as in the link input budget, except in the two-eye case (none) and on the closed
pair (620 ps).

## Command

```
bash tb/unit/link/run.sh
```

on the tree of fdbc9ae (`+ppm=100 +seed=1`, built with `--assert`). The same binary also
passed at -100 ppm with seeds 2, 3 and 4 (`+seed=N +iddr_seed=N`), and with `+full` (24
skew sets in sixteenths of a bit, 136 pair trainings judged, 85 s to run). CI runs
neither.

```
train: 8 passed, 0 failed
36 passed, 0 failed
```

## Results

| Case | Checks | Result |
|---|---|---|
| `startup_training` | first training after a core reset, clean idles on every pair, 12 frames whole | pass, 207.1 us |
| `skew_sweep` | six skew sets from 0.246 to 2.850 ns in quarter bits, rotated so that every pair meets every skew; each trained, then at the fixed delay | pass, 24 pair trainings; fixed delay clean on the 16 pairs inside its window and broken on the 8 outside |
| `two_eyes` | pair 0 wider run low, pair 1 wider run high, pairs 2 and 3 an exact tie | pass, 26-54-82, 54-82-110, 0-25-50, 0-25-50 |
| `sweep_time` | worst-case training time, STEP 1 training with its edges | pass, see below |
| `closed_eye` | pair 2 jittered to an eye of about 8 taps | pass, 3 failed trainings in 800 us, cause 5, pause never released, no frame; open 230.5 us after the jitter went |
| `low_rate_errors` | errors 10,240 slots apart, then two 4096 slots apart | pass, no down on the first pair, down 80.8 us after the adjacent error, cause 3 |
| `train_settings` | settings written in a training, reset in mid-training, retrain command, enable cleared, STEP 16 and WINDOW 16, MIN_EYE boundary, core reset | pass |
| `eye_edges` | edges and chosen tap of every passing training against the ranges above | pass, 64 pair trainings |

In `train_settings`, a run exactly MIN_EYE wide (48 taps at STEP 16) passes, and at
MIN_EYE 49 the two pairs with that run fail while the others pass. With the enable
cleared, LOADN stays low from the link reset until the link opens, no delay moves, the
link opens 1.0 us after the reset and carries 8 frames whole, and the results and count
stay as they were.

## Training time

The worst case needs every position to wait out the whole lock limit and still check the
window. Pair 3 is therefore held static (it never locks) while pairs 0 to 2 sit a third
of a bit apart, so one of them locks at every position. Those trainings fail on pair 3.

| Setting | Specification | Measured |
|---|---|---|
| STEP 2, WINDOW 128, worst case | 237 us | 233.6 us |
| STEP 1, WINDOW 128, worst case | 468 us | 464.3 us |
| STEP 2, WINDOW 128, the 14 passing trainings in the log | at most 237 us | 207.1 to 233.7 us |
| STEP 1, WINDOW 128, passing | | 458.4 us |
| STEP 4, WINDOW 64 | 74.7 us plus descent and return | 73.6 us |
| STEP 16, WINDOW 16 | 12.3 us plus descent and return | 13.2 us |

The results (LINK_TRAININGS and PAIR_EYE) changed 0.05 to 0.13 us after the training bit
fell, so the bench reads them once the count has moved.

## Planted fault: chosen tap on the left edge

In a scratch copy of `tc_link_train.sv` (not committed) the line
`head_chosen = 7'((8'(left[0]) + 8'(right[0])) >> 1);` became `head_chosen = left[0];`,
and `run.sh` was run with it in place of the committed file.

```
train: FAIL two_eyes: pair 0 chose 26 in run 26-82 (t=3040.5 us)
train: FAIL eye_edges: startup pair 0: left 56 right 112 chosen 56, expected within 2.2 taps of [54.5, 112.2] middle 83.3 (t=7814.9 us)
train: 6 passed, 2 failed
34 passed, 2 failed
```

| | Committed trainer | Chosen tap on the left edge |
|---|---|---|
| `eye_edges` | pass, 64 pair trainings | FAIL on 64 of 64 |
| `two_eyes` | pass | FAIL on all four pairs |
| other six cases | pass | pass |
| `run.sh` exit status | 0 | 1 |

With 25 ps of jitter the left edge still carries every frame whole, so the frame and
error checks alone miss this fault, as the design review expected.

## Differences from the specification

1. The training time depends on where the eyes sit. The specification gives a position
   2 STEP + 32 + 2.5 x 32 + 2.5 WINDOW link clocks, with "at most the lock limit", and a
   training of 237 us. Passing trainings took 207.1 us when all four pairs had nearly the
   same skew and 223.9 to 233.7 us when they were spread, so positions at which no pair
   locks end early in the trainer. Every measured training stays under the figure that the
   realignment budget uses, and the worst case is within 1.5 % of it.
2. The specification's "4.8 us together with the last lock" leaves out the last lock.
   2 x 127 moves of 2 link clocks and two settling times are 572 link clocks (4.77 us),
   and the lock adds 80 (0.67 us), so the longest training is 238.0 us, and 468.4 us at
   STEP 1.
3. The low-rate windows were specified as 4096 deskewed slots. The trainer uses the burst
   rule's windows, which run from the release of the link reset, and the specification
   was changed to say so (63d0039). The bench spaces its errors so that the outcome does
   not depend on where the windows start, so it holds for either reading.
4. The results become visible 0.05 to 0.13 us after LINK_STATE [4] falls. Nothing in the
   interface description orders the two, so a host that polls bit 4 and then reads
   PAIR_EYE at once could read the previous training. Over SPI the gap is far shorter
   than one transfer.

## Not checked here

* The clamps of TRAIN_STEP, TRAIN_WINDOW and TRAIN_MIN_EYE live in `tc_regs`, which this
  bench does not contain. They need a case in the register unit bench or at top level.
* The register map of LINK_STATE [4] and [10:8], LINK_TRAININGS and PAIR_EYE, and two
  down causes in one core cycle.
* The realignment time up to the first valid drain, the sender's long hold-off, a pair
  that is static for the first 100 us of a training and a pair moved towards its eye edge
  in mid-traffic. These are top-level cases.
* CI runs one seed at +100 ppm and the quarter-bit skew grid.

## CI cost

The bench adds about 85 s to the link unit check (38.5 s to build, 44 to 47 s to run
8.3 ms of simulation at about 178 us/s). The whole link unit check took 150 s on the
shared machine.
