# A returning sender's first frame, 17 spectra below the newest only beyond the lag

The block model of the link skew (`protocol/link_skew_blocks.m`) first reached 17 spectra
with one event, and the corner turn played no part in it. A sender that runs 16 spectra
and a quarter behind the leading senders is lost, returns after its minimum hold, and
resumes at its current spectrum, as the specification's hold-off rule says. When its
release falls between the leading senders' start of a spectrum and its own, that current
spectrum started up to three quarters earlier, so its first frame arrives with the leading
senders' next frame and lies 17 spectra below it.

Such a sender is outside the specification's lag of 0 to 16 spectra behind the time base,
which the skew bound assumes. The model's arrival quarter is now constrained so that a
sender at lag 16 arrives no later in its spectrum than any sender at lag 0, and the
one-event run holds 16 (`runs/2026-12-22-block-model.md`). The old freedom is kept as
`link_skew_blocks_beyond_lag`, which must fail. On the RTL the case with link 1 16.5
spectra behind became `late_first_frame_beyond_lag`, an exception that must reach exactly
17, and two cases within the lag (`late_first_frame_lag16` and `late_first_frame_lag15_75`)
stay within 16 at every reset moment tried. All three are in the release list.

## Trace

Shortest trace, from `link_skew_blocks` as it was before the constraint (the model that
`link_skew_blocks_beyond_lag` now checks) on one thread outside `make model` (23,957,619
states, 419 s), printed with `protocol/skew_trace.py` and cut to links 0 and 1. Link 2
does the same as link 1 throughout. Time counts from the start of the run in steady
traffic. The columns are the corner turn's state, block, full buffers, broadcast and drain
steps left, the newest frame, and per link its state, frames held, spectra owed, block
progress, frame timeout and the frame it starts.

```
fails: frame published more than the link skew below the newest
L0: lag 16, arrival quarter 1
L1: lag 0, arrival quarter 0
   1    0.64 us   0.1 BOUNDARY   -16 f0 b 0 d  0  new    0 | UP     n 1  -16..-16 owed  0 done 0  to  2 >-16  | UP     n17    -16..0 owed  0 done 0  to  0
    pair loses its data while the link stays up l: link_t_0
    silent link taken down by another rule l: link_t_0
   2    1.28 us   0.2 FILLING    -16 f0 b 0 d  0  new    0 | HELD   n 1  -16..-16 owed  0 done 0t to  0       | UP     n17    -16..0 owed  0 done 0t to  0
 200  128.00 us  50.0 FILLING     32 f1 b 8 d 72  new   50 | HELD   n 0         - owed 39 done 0  to  0       | UP     n12    39..50 owed  0 done 7t to  0 >50
 201  128.64 us  50.1 FILLING     32 f1 b 7 d 71  new   50 | HELD   n 0         - owed 39 done 0  to  0       | UP     n12    39..50 owed  0 done 7t to  0
 202  129.28 us  50.2 FILL_WAIT   40 f2 b 6 d 70  new   50 | BACK   n 0         - owed 39 done 0  to  0       | UP     n11    40..50 owed  0 done 0  to  0
    returning sender sees the release late l: link_t_0, k: 2
 207  132.48 us  51.3 FILL_WAIT   40 f2 b 1 d 65  new   51 | BACK   n 0         - owed 39 done 0  to  0       | UP     n12    40..51 owed  0 done 0  to  0
 208  133.12 us  52.0 FILLING     40 f1 b30 d 64  new   52 | BACK   n 0         - owed  0 done 0  to  0 >35   | UP     n13    40..52 owed  0 done 0t to  0 >52
```

| Time | Event |
|---|---|
| 0.64 us | Link 0 (lag 16, a quarter behind links 1 and 2) publishes -16, is lost and goes down at once |
| 0.64 to 129 us | Links 1 and 2 are never held, their FIFOs stay at 11 to 18 frames |
| 129.28 us | Link 0's minimum hold ends |
| 133.12 us | Link 0's sender sees the release in quarter 0 of spectrum 52, before its own spectrum 36 starts in quarter 1, and starts 35. Links 1 and 2 publish 52 in the same quarter |

## Cause

A sender at lag L keeps a skew of at most L rounded down in steady traffic. After a
hold-off it starts the spectrum that it would be starting had it not been held, which
began up to one spectrum earlier, so its first frame comes late by up to one spectrum.
If the leading senders are not held at the time, that frame lies L rounded up below their
newest frame. That is 16 for any L from 15.25 to 16, and 17 for L above 16. With the lag
kept within 16 the late first frame therefore stays at the bound, and the 17 needs a
sender beyond it.

## On the RTL

The three cases take link 1 down with its host reset bit for 5 us, 300 us after the links
come up, with the testbench's skew limiter off and training disabled, so link 1 returns
after its minimum hold and its sender resumes at its current spectrum. They differ in link
1's lag and clock.

| Case | Link 1 | Expectation |
|---|---|---|
| `late_first_frame_beyond_lag` | starts 42.24 us (16.5 spectra) after link 0, default clock (-60 ppm) | bound raised to 17, largest skew at least 17 |
| `late_first_frame_lag16` | starts 16 of its spectra (40.956 us) after link 0, +100 ppm like link 2, four reset moments | bound 16, largest skew at least 16 |
| `late_first_frame_lag15_75` | starts 15.75 of its spectra (40.316 us) after link 0, +100 ppm, four reset moments | bound 16, largest skew at least 15 |

With the default sender clocks, link 1 at -60 ppm falls about 70 ns further behind link 2
by the time of the return, so a start exactly 16 spectra after link 0 would put it
slightly beyond the lag. The two cases within the lag therefore give link 1 the fastest
sender's clock, and it never falls further behind any link.

`tb/top/run.py late_first_frame_beyond_lag late_first_frame_lag16 late_first_frame_lag15_75
--jobs 4` (build 32 s, 1 min 29 s wall with one reset moment each, then 2 min 57 s for the
two four-moment cases and 2 min 47 s for the last run of `late_first_frame_lag15_75` with
two broken copies):

```
PASS late_first_frame_beyond_lag
  largest link skew 17 spectra (link 1 published 4171 at 738.6 us against 4188 of link 2), bound 17 of the case
PASS late_first_frame_lag16
  largest link skew 16 spectra (link 1 published 4012 at 327.2 us against 4028 of link 0)
  (the same for all four reset moments)
PASS late_first_frame_lag15_75
  largest link skew 16 spectra (link 1 published 4172 at 736.7 us against 4188 of link 2)
  largest link skew 16 spectra (link 1 published 4172 at 737.4 us against 4188 of link 2)
  largest link skew 16 spectra (link 1 published 4172 at 737.9 us against 4188 of link 2)
  largest link skew 15 spectra (link 1 published 4011 at 323.4 us against 4026 of link 0)
```

Link 1's first frame after the return, from each run's event log:

| Reset of link 1 after | 16.5 spectra (before) | 16 spectra | 15.75 spectra |
|---|---|---|---|
| 300.00 us | 4171, 17 below 4188 | 4172, 16 below | 4172, 16 below |
| 300.64 us | 17 (2 publishes over 16) | 4172, 16 below | 4172, 16 below |
| 301.28 us | 16 | 4172, 16 below | 4172, 16 below |
| 301.92 us | 17 (1 publish over 16) | 4172, 16 below | 4173, 15 below |

The 16.5-spectrum column other than at 300.00 us is from the earlier runs of the same
case, whose copies were not kept. The committed beyond-lag case keeps the 300.00 us
moment, where it reaches 17. At 16 spectra the largest skew of each run is also reached
at 327.2 us, before the event, because link 1 is 16 spectra behind in steady traffic.

| Case | Before | After |
|---|---|---|
| link 1 16.5 spectra behind | `late_first_frame_lag16`, in no suite, fails at 17 against the bound of 16 | `late_first_frame_beyond_lag`, release list, passes at exactly 17 with the bound at 17 |
| link 1 16 spectra behind | not run | `late_first_frame_lag16`, release list, 16 at four reset moments |
| link 1 15.75 spectra behind | not run | `late_first_frame_lag15_75`, release list, 16 at three reset moments and 15 at one |

## Checks seen to fail

| Broken copy (not kept) | Result |
|---|---|
| `late_first_frame_beyond_lag` with the reset at 301.28 us | fails: "link skew: largest 16 spectra, the case needs at least 17" |
| `late_first_frame_lag16` with link 1 at the beyond-lag case's 16.5 spectra and default clocks, reset at 300 us | fails: "link 1 published 4171 at 738.6 us, 17 below 4188 of link 2 (1 publishes over 16)" |
| `late_first_frame_lag15_75` with a least skew of 16, as first written | fails at the 301.92 us moment: "largest 15 spectra, the case needs at least 16" |

The last one was a guess of ours that the run did not bear out, so the case now asks for
at least 15, the skew of link 1's lag in steady traffic.

## Not checked

- The cases ran on the RTL only, not on the synthesized netlist, with one seed.
- The beyond-lag case relies on one reset moment. A change of the sender model or of the
  link's return timing can move link 1's release out of the window that gives 17, and the
  case then fails on its least skew and has to be moved to another moment.
- The senders' clock drift is not in the model. On the RTL the default offsets move one
  sender against another by up to 0.2 ns a microsecond, which the two cases within the
  lag avoid by the choice of link 1's clock.
