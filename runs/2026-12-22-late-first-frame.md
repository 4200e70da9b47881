# A returning lagging sender's first frame, 17 spectra below the newest

The block model of the link skew (`protocol/link_skew_blocks.m`) reaches 17 spectra with
one event, and the corner turn plays no part in it. A sender that runs 16 spectra and a
quarter behind the leading senders is lost, returns after its minimum hold, and resumes at
its current spectrum, as the specification's hold-off rule says. When its release falls
between the leading senders' start of a spectrum and its own, that current spectrum started
up to three quarters earlier, so its first frame arrives with the leading senders' next
frame and lies 17 spectra below it. The top-level case `late_first_frame_lag16` shows the
same 17 on the RTL. The design and the specification's bound are left as they are,
`link_skew_blocks` stays in `make model` as a failing run and the case stays as a failing
case.

## Trace

Shortest trace, from `link_skew_blocks` on one thread outside `make model` (23,957,619
states, 419 s), printed with `protocol/skew_trace.py` and cut to links 0 and 1. Link 2
does the same as link 1 throughout. Time counts from the start of the run in steady traffic. The columns
are the corner turn's state, block, full buffers, broadcast and drain steps left, the
newest frame, and per link its state, frames held, spectra owed, block progress, frame
timeout and the frame it starts.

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

## On the RTL

The top-level case `late_first_frame_lag16` (no suite, run by name) puts link 1 16.5
spectra behind links 0, 2 and 3, with the testbench's skew limiter off and training
disabled, and takes link 1 down with its host reset bit for 5 us, 300 us after the links
come up. Its sender resumes at its current spectrum as the specification says. The case
keeps the skew bound of 16 and fails:

```
FAIL late_first_frame_lag16: link skew: link 1 published 4171 at 738.6 us, 17 below 4188 of link 2 (1 publishes over 16)
  largest link skew 17 spectra (link 1 published 4171 at 738.6 us against 4188 of link 2)
```

From the case's event log:

| Time | Event |
|---|---|
| 608.58 us | link 1's reset released after its down |
| 736.53 us | links 0, 2 and 3 start 4188 |
| 736.60 us | link 1's `pause` falls at the end of its minimum hold |
| 737.09 us | link 1's sender drops 53 spectra and starts its current spectrum 4171 |
| 738.09 us | links 2 and 0 publish 4188 |
| 738.64 us | link 1 publishes 4171, 17 below. The corner turn reads it as the first frame of the epoch (B = 4224) and drops it |

The same case with the reset moved through one spectrum in quarter steps, once each (the
copies were not kept):

| Reset of link 1 after | Largest skew |
|---|---|
| 300.00 us | 17 (1 publish over 16) |
| 300.64 us | 17 (2 publishes over 16) |
| 301.28 us | 16 |
| 301.92 us | 17 (1 publish over 16) |

The build took 48 s and each run about a minute.

## Cause

A sender at lag 16 plus a fraction f of a spectrum keeps a skew of 16 in steady traffic,
because its frame s always comes before the leading senders' frame s + 17. After a hold-off
it starts the spectrum that it would be starting had it not been held, which began up to
one spectrum earlier, so its first frame comes late by up to one spectrum. A release in
the last fraction f of its spectrum period (here the quarter between spectrum 52's start on
links 1 and 2 and spectrum 36's on link 0) puts that frame after the leading senders' next
one. The leading senders must not be held at the time. With a frame timeout at the clamp,
the leading senders are held for most of the wait and are still behind when the link
returns, so the frame-timeout run holds. A loss found by another rule, or a frame timeout
of 34.6 us or less, leaves them on time.

The returning sender's first frame is the frame that admission depends on, and a skew of
17 is still well inside the 32-spectrum margin, so admission is not at risk. The bound
that the specification states and the every-case testbench check assert is 16.

## Design changes that would prevent it

| Change | Run | States | Time | Result |
|---|---|---|---|---|
| none | `link_skew_blocks` (one thread) | 23,957,619 | 419 s | 17 |
| the sender resumes at the start of its next spectrum | `link_skew_blocks`, edited copy (four threads) | 82,681,390 | 375 s | no error |
| every sender in the same arrival quarter (lags of exactly 0 and 16) | `link_skew_blocks`, edited copy (four threads) | 2,705,824 | 11 s | no error |

The first change is the one we would make: a sender released by `pause` waits for the
start of its next spectrum and starts that one, so its first frame is never late against
its own schedule. It costs the returning link at most one more spectrum. The second one
would limit every sender's lag to 16 spectra exactly, with no fraction, which a real
channelizer cannot hold to. The third way out is to give one event a bound of 17, since
admission has the margin for it, and to rework the figures built on the skew as the plan
describes. The edited copy with the next-spectrum rule took 375 s, past the runner's
300 s limit, so it cannot join `make model` as it is.

## Not checked

- `late_first_frame_lag16` is in no suite, so neither CI nor the release runs it. In the
  release list it would fail until the design or the bound is changed.
- The case was run on the RTL only, not on the synthesized netlist, with one seed and the
  default sender clocks.
- The rule was not changed in the specification or the testbench sender.
- The shortest trace has the loss at the first spectrum of the run. Other positions were
  not listed.
