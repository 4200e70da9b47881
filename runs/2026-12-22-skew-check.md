# Link skew check and the bounded realignments at top level

Admission relies on the link skew: no link publishes a frame more than 16 spectra below the
newest frame already published on any link since the last core reset (specification, Sender
hold-off). The top-level testbench now checks it in every case. Each bridge's write side is
watched in the link clock domain, and every frame it publishes whole is logged with the
spectrum number taken from the first two header words that the framer writes. The runner
walks the publishes in time order, restarts the count at every core reset and fails the case
at the first publish more than 16 below the newest. A publish of a spectrum that the link's
sender never sent whole also fails, which keeps the header decoding honest. A case may name
an exception (`skew_exception` with its reason), as the specification allows for
FRAME_TIMEOUT 0, for senders that break the skew on purpose and for a sender held by two
frame timeouts in turn. No case needs one so far. The largest skew is printed under every
case either way.

Two more checks came with it. In every case, pause must stay up for at least 128 us after
each release of a link reset (0.05 us is allowed for a sender clock 100 ppm fast). A case
can also require a link to keep going down at a set period (`down_period`), measured between
the releases of its link reset.

## Cut minimum hold

`run.py --min-hold CYCLES` builds the testbench on a copy of `tc_pkg.sv` in the build folder
with LINK_MIN_HOLD_CYCLES replaced, and fails if the constant is not found exactly once.
`run.py --hold-self-test` builds with 64 link clocks and runs `train_step4_window64`, which
must fail on the link skew. CI runs it beside the trace check's self-test. With the hold cut,
the retrain holds pause for the 78 us of the training only, the sender keeps its spectra
and returns 30 behind:

```
build with LINK_MIN_HOLD_CYCLES = 64 done in 59 s
  largest link skew 30 spectra (link 2 published 4088 at 518.9 us against 4118 of link 0)
  3 reasons in 75 s: link skew: link 2 published 4088 at 518.9 us, 30 below 4118 of link 0 (14 publishes over 16); link 2: pause fell 77.9 us after the link reset released at 438.8 us, below the minimum hold of 128 us; links [] dropped spectra after a long hold-off, expected [2]
PASS skew check without the minimum hold: train_step4_window64 fails (link skew: link 2 published 4088 at 518.9 us, 30 below 4118 of link 0 (14 publishes over 16))
1 passed, 0 failed
```

Through the CI script (`run_checks.py --only top-self-test top-hold-self-test`) the pair
gave 15 passed, 0 failed, the hold self-test taking 92.7 s with its build folder already in
place and 2 min 15 s from an empty one.

The skew and hold checks also have made-up event lines in `run.py --self-test` (a skew of
16 passes and 17 fails, an exception passes, a core reset restarts the count, a publish never
sent fails, no publish of frames sent fails, pause held 127.5 us fails): 14 passed, 0 failed.

## Cases

The new cases were first run on the RTL without the minimum hold, the watchdog and the
clamps (6d265cc), then on the merged RTL (15299af). The first run used an earlier version of
the cases: 760 spectra, so the streams ended before the last register reads and every link
also went down on its frame timeout at the end, and the silent pair went static 233.2 us
after the link reset instead of 235.5 us. The table gives only what the missing RTL caused.

| Case | Suite | Without hold and watchdog | Merged RTL | Figures on the merged RTL | Time (s) |
|---|---|---|---|---|---|
| `realign_train_disabled` | ci | fails: pause fell 0.2 us after the link reset, sender kept its spectra | passes | valid 335.4 us after the damaged frame (limit 583), 1 down, cause 2, sender dropped, hold 128.02 us | 66.8 |
| `realign_train_short` (STEP 16, WINDOW 16) | release | fails: pause fell 14.1 us after the link reset, sender kept its spectra | passes | valid 335.4 us (limit 583), 1 down, cause 2, sender dropped | 87.7 |
| `train_step4_window64` | release | fails: skew 30, pause 77.9 us | passes | valid 368.4 us after the retrain (limit 1000), 1 down, cause 7, sender dropped, hold 128.00 us | 70.7 |
| `train_silent_pair_watchdog` | release | fails: link 2 never went down | passes | 2 downs, cause 8, 3 trainings, none failed; valid 560.7 us after the silent training (limit 658) and 413.6 us after the data's return (limit 1000) | 88.9 |
| `link_idle_watchdog` | ci | fails: link 3 never went down | passes | 8 downs, cause 8, 7 periods of 265.7 us (266 +- 5 required), other links never down | 68.9 |
| `frame_timeout_largest`, FRAME_TIMEOUT 2750 | release | passes, skew 16 | passes | skew 16, links 0 and 3 held 44.1 us, link 1 2.0 us, link 2 down on its timeout 93.4 us after it went silent, valid 653.8 us after (limit 1000) | 153.4 for both |
| `frame_timeout_largest`, 7150 written | release | fails: reads 7150, skew 19, links 0 and 3 dropped spectra after a long hold-off | passes | reads 2750, otherwise as above | |
| `train_static_pair` (bound now 745 us) | release | not run | passes | valid 603.2 us after the data's return (limit 745), 2 downs, cause 5 | 85.6 |

Times are wall seconds with four cases at a time on a shared machine. The two ci cases
took 60.5 and 66.3 s in the ci suite run, where `smoke` took 72.0 s against 53.4 s in the
CI time recorded for release 1.2, so they should take about 45 and 50 s in CI.

In `frame_timeout_largest` the senders are allowed 16 spectra apart (the testbench's limiter
keeps them within 12 otherwise) and link 1 starts 45 us late, so link 0 runs exactly 16
ahead of it. With the clamp both writes behave alike. Before it, a write of 7150 let links
0 and 3 stay paused past the 100 us hold-off, they dropped spectra while link 1 kept its
own, and link 2 published 19 below link 0. That is the design review's frame timeout
finding at top level, though smaller than its 47 spectra because the testbench's senders
stop at the skew limit.

## Suites

| Run | RTL | Result | Wall time (4 jobs) |
|---|---|---|---|
| ci suite, 36 cases | 6d265cc | 34 passed, 2 failed (`link_idle_watchdog`, `realign_train_disabled`) | 21 min 12 s |
| ci suite, 36 cases | 15299af merged | 36 passed, 0 failed | 15 min 37 s |
| release cases not in ci, 14 (9 existing, 5 new or changed) | 15299af merged | 14 passed, 0 failed | 14 min 50 s for the 9, 3 min 46 s for the 5 together with the 2 new ci cases |
| full list, 56 cases with the seeded training cases | merged again with e429dcd (registered trainer compare, sender clock jitter) | 56 passed, 0 failed | 34 min 31 s |

Every case of the full list has thus passed on the merged RTL, twice for the first 50,
and no existing case failed the skew check. The figures of the new cases were the same in
both runs. The largest skew was 0 in most of them, since the paced senders start within
4.1 ns of each other and publish the same spectrum together, 1 in `count_largest_n255`,
and 12 in `clock_lost_with_backlog`, `link_reset_with_pause` and
`rejoin_timing_independent`, where the testbench's own limiter sets it. Pause was held for
exactly the minimum hold (128.0 us) wherever training is off or short, in `train_disabled`
too, and for about 236.6 us after a training at the reset values.

Expectations changed where the specification changed: the cause of the last down is read
from LINK_STATE [11:8], the eye check clamps STEP to 2 to 16, and `train_static_pair` writes
its longest setting (STEP 2, WINDOW 128) and is bounded by the 745 us of the two-training
case instead of 1 ms.

## Not checked

The netlist smoke run has no internal probes, so it prints "link skew not checked". The
skew check sees the senders as the testbench paces them: most cases never come near 16, and
the limiter itself keeps senders within 12, so the check bites only after an outage or
long back-pressure. The silent pair goes static 235.5 us after the link reset, inside the
window from the end of the sweep (234.84 us) to the last lock's search (236.06 us) that a
probe of the trainer showed at the reset values. A change of the trainer's timing would move
that window, and only the expected cause 8 would show it. The realignment bounds of the
slip cases start at the end of the damaged frame, up to 0.8 us after its first error, and
the silent pair's bound starts when polling saw the training complete, which can be up to
about 11 us after it did (5.2 us in this run).
