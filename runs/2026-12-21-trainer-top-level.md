# Trained capture at top level

The top-level testbench now drives each data pair with a sub-bit delay of its own against
the forwarded clock and with seeded edge jitter, so a pair only captures cleanly where the
DELAYF taps put its data edges outside the IDDRX2F model's setup and hold window. A fixed
delay of 11 taps fails on such a board and training has to find the eye. The packets alone
cannot show a badly trained pair, because the model takes whatever frames arrived whole, so
every training case also checks the link counters and the PAIR_EYE results against what the
testbench itself expects.

## Sender

The delay may be anything from 0 up to the 3.2 ns range of the line, so beyond a whole unit
interval too. A pair with a delay or jitter changes from a small queue of timed edges that
the serializer works off in time order, and a pair with neither changes exactly as before.
Each data edge moves by the sum of four uniform draws scaled to the case's peak, so it stays
within the peak, and its tail thins out smoothly. That lets the drift case put a pair where
only the tail reaches the capture window. A pair can also be held static.

A sender held off by pause for more than 100 us drops the spectra it could not start and
resumes at the current spectrum when pause falls. For a paced sender the current spectrum is
the one its own time base says is due now. A backlogged sender has no time base and takes
the newest spectrum that another sender in the skew limiter has reached. A held sender
leaves the skew limiter after 20 us of pause, because the limiter stops a sender 12 spectra
ahead of it at once and that link's 40 us frame timeout would expire long before the 100 us.
At start-up the senders idle until every link has trained, and their time base moves on by
the same time, so the streams begin as they did when the links aligned within 30 us.

## Expected edges

The sender changes data half a bit before each clock edge, later by its delay d, and the
line adds n x 25 ps at tap n. A data edge then lies a phase after the clock edge before it:

```
phase(n) = (UI / 2 + d + 25 n) mod UI,    UI = 2083.3 ps / (1 + ppm)
```

Tap n is clean when 320 < phase(n) < UI - 320 (the model's hold and setup). The widest run
of clean taps gives the expected left and right edges and the chosen tap (left + right) / 2.
The trainer only visits multiples of STEP and jitter closes the eye by up to its peak on each
side, so every measured value must lie within STEP plus ceil(jitter / 25 ps) taps. The
figures are read from the models (`TAP`, `SETUP_PS`, `HOLD_PS`, `DEL_VALUE`), and the helper
is `tb/top/eye.py`. Delays whose two widest runs lie within twice the tolerance of each
other are refused, because either run is then right. At STEP 2 that is d mod UI from 1480
to 1595 ps without jitter and from 1430 to 1645 ps with 40 ps.

Every PAIR_EYE word must also show passed, edges on the STEP grid, the chosen tap exactly in
their middle, and the expected count of failed trainings.

## Checks of a training case

| Check | Source |
|---|---|
| No frame sent whole is missing from the corner turn's items, outside every pause longer than 10 us (from 2 us before it rises), the case's own windows and the frames queued in a bridge at a core reset | sender and item events |
| LINK_DOWNS exactly as the case expects, the cause of the last down in LINK_STATE, link up at the end | registers read at the end |
| LINK_CODE_ERRORS unchanged between the read after the last training and the end | registers |
| LINK_TRAININGS completed and failed counts | registers |
| PAIR_EYE of all 16 pairs against the computed edges | registers, `eye.py` |
| Realignment to the drain of the first valid sub-int within 1 ms | existing `realign` rule, or `valid_within` after a core reset |
| Register values read in the first core cycle after a reset, or kept across it | registers, reset release events |

## Results

All runs are at commit 73ae97d (the three other branches merged) on the shared machine with
three cases at a time. The training cases were run by name, and the CI suite printed
`34 passed, 0 failed` in 23 min 47 s.

| Case | Suite | Result | Wall (s) | Realignment (limit 1 ms) | Eyes, worst difference left, right, chosen (taps) |
|---|---|---|---|---|---|
| train_skew_jitter | release | pass | 240 | none | 2, 2, 1 (tolerance 4) |
| train_skew_jitter_short | ci, release | pass | 100 | none | 2, 2, 1 (tolerance 4) |
| train_one_link_while_running | release | pass | 117 | 495.7 us after link 3's clock returns | 2, 2, 1 |
| train_static_pair | release | pass | 111 | 615.1 us after pair 2.1's data returns | 1, 1, 1 |
| train_drift_retrain | release | pass | 110 | 539.0 us after the drift | 6, 6, 1 (tolerance 8) |
| train_retrain_command | release | pass | 110 | 457.9 us after the command | 2, 2, 1 |
| train_disabled | release | pass | 102 | 189.3 us after link 2's clock returns | 1, 1, 1 |
| train_link_reset_mid_training | release | pass | 96 | 436.7 us after the reset ends | 2, 2, 1 |
| train_core_reset_mid_training | release | pass | 157 | 430.3 us after the core reset, every link | 2, 2, 1 |

Some figures behind the table:

- At the reset values pause stays high for 237.0 to 238.7 us at start-up and after a
  retrain, restart included.
- In train_static_pair (MIN_EYE 50) the training that saw the static pair failed, the link
  went down with cause 5 and trained again at once. LINK_TRAININGS of link 2 ended at 3
  completed and 1 failed, and PAIR_EYE of pair 2.1 counts 1 failure.
- In train_drift_retrain the pair was moved from 1000 to 386.7 ps at chosen tap 44. It made
  8 code errors in two windows and link 1 went down with cause 3, not on the burst rule.
- In train_one_link_while_running links 0 to 2 never went down, and sender 3 alone dropped
  spectra after its hold-off (4287 to 4289, most of the gap having gone through the catch-up
  after the clock stop).
- train_link_reset_mid_training read every PAIR_EYE word equal to the start-up training in
  the first core cycle after the link reset, and LINK_TRAININGS still 1. A retrain command
  written while the link was held in reset was ignored (2 downs, cause 6).
- train_core_reset_mid_training read 0xF, 0, 2, 128 and 16 from TRAIN_ENABLE to
  TRAIN_MIN_EYE in the first core cycle after the reset, every PAIR_EYE word and
  LINK_TRAININGS 0, and beforehand STEP 31, WINDOW 8 and MIN_EYE 0 as 16, 16 and 1.
- In train_retrain_command a STEP of 4 written 50 us into the training did not reach it.
  Link 1's edges include 46 and 102, which are off the grid of 4.

The measured pair results of train_skew_jitter (40 ps jitter), as measured and as computed:

| Pair | Delay (ps) | Left, right, chosen | Computed |
|---|---|---|---|
| 0.0 | 0 | 56, 110, 83 | 55, 112, 83 |
| 0.1 | 350 | 42, 96, 69 | 41, 98, 69 |
| 0.2 | 700 | 28, 82, 55 | 27, 84, 55 |
| 0.3 | 1100 | 12, 66, 39 | 11, 68, 39 |
| 1.0 | 1250 | 6, 60, 33 | 5, 62, 33 |
| 1.1 | 1800 | 68, 122, 95 | 66, 123, 94 |
| 1.2 | 2000 | 60, 114, 87 | 58, 115, 86 |
| 1.3 | 250 | 46, 100, 73 | 45, 102, 73 |
| 2.0 | 900 | 20, 74, 47 | 19, 76, 47 |
| 2.1 | 2300 | 48, 102, 75 | 46, 103, 74 |
| 2.2 | 500 | 36, 90, 63 | 35, 92, 63 |
| 2.3 | 1950 | 62, 116, 89 | 60, 117, 88 |
| 3.0 | 3000 | 20, 74, 47 | 18, 75, 46 |
| 3.1 | 150 | 50, 104, 77 | 49, 106, 77 |
| 3.2 | 1300 | 4, 58, 31 | 3, 60, 31 |
| 3.3 | 1750 | 70, 124, 97 | 68, 125, 96 |

## Checks seen to fail

A scratch copy of the trainer set the chosen tap to the left edge of the run. Both cases run
with it failed on the edge check of every pair, although every packet still matched the model:

```
FAIL train_skew_jitter_short: link 2: 1 frames sent whole outside training never reached the corner turn, first 4545; link 3: 2 frames sent whole outside training never reached the corner turn, first 4196; link 2: LINK_DOWNS 1, expected 0; ... link 3: 3 code errors after training; pair 0.0 (delay 700 ps): chosen tap not the middle of its edges, chosen 28 against 55 +-4; ...
FAIL train_retrain_command: link 1: 2 frames sent whole outside training never reached the corner turn, first 4292; link 1: 1 code errors after training; pair 0.0 (delay 0 ps): chosen tap not the middle of its edges, chosen 56 against 83 +-2; ...
```

With training disabled and every link retrained at the fixed 11 taps, the delays of
train_skew_jitter_short cost links 0, 2 and 3 every later frame (363, 359 and 352 frames
lost, links 0 and 3 down 8 and 9 times on the error burst rule). Link 1, whose four delays all
pass at 11 taps by the formula above, lost none. The check that a STEP written during a
training does not reach it failed as it should when the case named 2 as the written value.

## Faults found in the testbench on the way

| Run | Passed | Failed | Cause |
|---|---|---|---|
| first training runs | 8 | 1 | the drift window ended at the first `trained1` mark, which was the start-up one |
| CI suite with the first sender rule | 33 | 1 | link_reset_with_pause: sub-int 134 with link 1 invalid, model valid |
| after the fixes | 34 (CI) and 8 (release) | 0 | |

The first sender left the skew limiter as soon as pause held it, and a backlogged sender
resumed 4 spectra below the slowest sender in the limiter. Under back-pressure every sender
was briefly out of the limiter, so sender 1 found no reference after its training, dropped
nothing and came back with the spectra it had been held on, far behind the others. Its admission then depended on
timing and the model disagreed. The sender now stays in the limiter for 20 us and takes the
newest spectrum of the others.

The start-up training held the senders for about 210 us while their time base ran on, so
every case started 80 spectra behind and ran backlogged for milliseconds, which added 150 to
195 us to every realignment figure (652.8 us instead of 457.9 us after the retrain command). The time base now moves on with the wait.

## Observations on the design

No difference between the RTL and the specification was found in what the cases check:
down causes 1, 3, 5, 6 and 7, the counts of LINK_DOWNS and LINK_TRAININGS, reset and clamped
register values, the kept and cleared PAIR_EYE words, the step grid and middle, and every
realignment below the specification's arithmetic (693 us with the low-rate rule, 745 us
from a returning pair).

The hold-off threshold does not cover every training the registers allow. A training of 41
to 100 us keeps the sender's spectra, which then lag the others by more than the 16 spectra
of link skew. With STEP 4 and WINDOW 64 in train_retrain_command (a scratch run) pause was
held for 79.7 us, and link 1's first frame after it was 4186 while another link had already
started 4216, 30 spectra ahead. That run still matched the model. The shortest training the
clamps allow (STEP 16, WINDOW 16) is about 17 us.

With training disabled, a link whose pairs align on idles but never deskew stays up with
pause released, takes no frame and counts no error, so nothing takes it down. Link 2 did so
in the fixed-delay run (LINK_STATE 0x703). This is the behaviour of release 1.1 as well.

## CI time

train_skew_jitter_short is the only training case in the CI suite, at 100 s of wall time
with three cases at a time. That adds about a third of it, 35 s, to the suite, which is an
estimate, since the suite was not run again without it. The whole CI top-level suite
took 23 min 47 s (3,901 s of case time). Most of the growth is not in these cases. The smoke
case took 35 s on the tree before the trained capture and 53 to 113 s after it, depending on
the load of the machine. In one pair of runs it took 113 s, and 60 s in a scratch build whose
DELAYF passed its input straight through.
Pairs with their own delays cost more again, because every pair then changes at its own
time: the short case took 163 s with its delays and 94 s with all delays at zero.

## Not checked

The IDDRX2F seed is the model's default in every case. The sender's jitter is uniform in
time and has no clock jitter. LINK_STATE [4] and the order of a PAIR_EYE read against a
completing training are not checked, and the netlist run does not include a training case.
