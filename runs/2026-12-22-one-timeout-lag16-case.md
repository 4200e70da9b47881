# One frame timeout with two senders 16 spectra behind, at top level

The link skew model breaks the 16-spectrum bound with a single event. Sender A runs at lag 0
and senders B and C 16 spectra behind it. A's pair goes silent, and while A's frame timeout
runs, B's and C's FIFOs reach their pause level of 20 frames, so both are held for one
spectrum and keep it. A returns after its minimum hold at the current spectrum, and B and C
publish 17 spectra below it. The model rounds FRAME_TIMEOUT up to 51.2 us and its corner
turn takes exactly one spectrum a step, so it could not say whether the chip does the same.
`frame_timeout_lag16` runs the trace on the RTL. In every setting with the senders within
the specification's lag the chip reached 16 spectra and no more, so the committed case passes.

## The case

Links 1 and 2 play B and C, 16.85 spectra (43.136 us) behind links 0 and 3. Link 0 is A,
and link 3 is a second leading link, because the chip has four links where the model has
three. The testbench's skew limiter is off (`"sender_limiter": false`), FRAME_TIMEOUT is
2750 (50 us, the register's clamp) and training is disabled after the first one, so link 0
returns as soon as its minimum hold ends. Link 0's sender stops sending frames 307.68 us
after the links come up, with its clock running. The script releases it as soon as its
pause rises, so it is held past the hold-off by pause and resumes at the current spectrum.
The sender clocks keep their default offsets (+35, -60, +100 and -100 ppm).

| Requirement | Case field | Value |
|---|---|---|
| largest link skew, at most | (every case) | 16 spectra, the specification's bound |
| largest link skew, at least | `link_skew_min` | 16 spectra, so a start offset that is too small cannot pass |
| link 3 held over link 0's timeout | `holds` | one hold, under the 100 us hold-off |
| link 0 down once by its frame timeout, the others never | `training`, `no_down` | cause 4 |
| only link 0 drops spectra after a long hold-off | `training.holdoff` | link 0 |
| FRAME_TIMEOUT read back | `counters` | 2750 |
| packets | `packets_min` | 32, every one equal to the model |

## Figures

| Figure | Model trace (`link_skew_lag_16`) | `frame_timeout_lag16` |
|---|---|---|
| A's last frame | its first, at start-up | 4134, in steady traffic |
| frame timeout of A | 20 spectra (51.2 us) | 51.3 us from its last frame taken (642.5 us) to its pause rising (693.8 us) |
| frames in B's and C's FIFOs as the timeout fires | 20, the pause level | 16 and 16 |
| B and C held | one spectrum each, kept | never paused |
| leading sender held | | link 3, 36.3 us from 659.1 us, kept its spectra |
| A's return | current spectrum 119 | 4219 at 824.7 us, after dropping 83 spectra |
| largest skew after A's return | 17 | 16 (link 2 published 4203 at 826.4 us against 4219 of link 0) |
| largest skew of the run | 17 | 16, the start offset (link 1 published 4010 at 332.4 us against 4026 of link 0) |

```
PASS frame_timeout_lag16
  largest link skew 16 spectra (link 1 published 4010 at 332.4 us against 4026 of link 0)
1 passed, 0 failed
```

The case took 44 s and 55 s of wall time in two runs (45 to 58 s for the settings below),
for 2450.9 us of simulated time and 32 packets against the model's 32.

## Why the chip stays at 16

The corner turn fills blocks of eight spectra and takes each link's frames as they arrive
within the block it fills. When link 0's FIFO runs empty, the block still lacks the newest
frames of links 1 and 2, and they keep being taken while the corner turn waits on link 0.
Their FIFOs therefore start filling later than in the model, whose corner turn takes every
link's frame of a spectrum together. In this run 4 frames of link 1 were taken during the
wait, and its FIFO held 16 frames when the timeout fired, 4 below the pause level. Over all
eight positions of link 0's last frame within a block, 4 to 12 frames were taken and the
lagging FIFOs held 12 to 16. The leading link 3 is the sender that fills up, and in steady
traffic it is held for 25 to 36 us before the timeout. It keeps its spectra, so it falls
behind its own time base, but it starts from a lead of 16.85 spectra over links 1 and 2.
When link 0 returns 131 us after its timeout, link 3 has published 4212, 7 below link 0's
4219, and by 1000 us it has caught up.

At start-up the margin is wider. With link 0 silent 2 us after the senders start, its frames
before the first sub-integration boundary are dropped, the corner turn starts waiting on it
before links 1 and 2 reach the boundary, and the timeout fires while they hold 4 frames
each.

## Settings tried

Each setting ran once through the runner on an edited copy of the case, two at a time, with
the testbench built once. The lag is that of links 1 and 2 behind links 0 and 3 (link 2 is
1.3 ns later than link 1), and the silence is the wait before link 0's sender stops.

| Lag (spectra) | Silence (us) | Link 0's last frame | Links 1 / 2 FIFO at timeout | Link 3 held | Largest skew before the silence | Largest skew from A's return | Skew check at 16 |
|---|---|---|---|---|---|---|---|
| 16.5 | 300 | 4131 | 14 / 14 | 31.4 us | 16 | 16 | pass |
| 16.5 | 300.64 | 4131 | 14 / 14 | 31.4 us | 16 | 16 | pass |
| 16.5 | 301.28 | 4131 | 14 / 14 | 31.4 us | 16 | 16 | pass |
| 16.5 | 301.92 | 4131 | 14 / 14 | 31.4 us | 16 | 16 | pass |
| 16.5 | 305.12 | 4133 | 15 / 15 | 34.1 us | 16 | 16 | pass |
| 16.5 | 310.24 | 4135 | 12 / 12 | 25.0 us | 16 | 16 | pass |
| 16.5 | 315.36 | 4137 | 13 / 13 | 27.5 us | 16 | 16 | pass |
| 16.5 | 2 (start-up) | 4005 | 4 / 4 | 4.9 us | none yet | 16 | pass |
| 16.5, link 3 also at 16.5 | 300 | 4131 | 14 / 14 | no | 16 | 16 | pass |
| 15.5 | 300 | 4131 | 14 / 14 | 28.9 us | 15 | 15 | pass |
| 16.05 | 300 | 4131 | 14 / 14 | 30.3 us | 16 | 16 | pass |
| 16.05 and 16.95 | 300 | 4131 | 15 / 14 | 32.6 us | 16 | 16 | pass |
| 16.85 | 300 | 4131 | 14 / 14 | 32.4 us | 16 | 16 | pass |
| 16.85 | 302.56 | 4132 | 15 / 15 | 33.7 us | 16 | 16 | pass |
| 16.85 | 305.12 | 4133 | 15 / 15 | 35.0 us | 16 | 16 | pass |
| 16.85 | 307.68 (the case) | 4134 | 16 / 16 | 36.3 us | 16 | 16 | pass |
| 16.85 | 308.53 | 4134 | 16 / 16 | 36.3 us | 16 | 16 | pass |
| 16.85 | 309.38 | 4134 | 16 / 16 | 36.3 us | 16 | 16 | pass |
| 16.85 | 312.8 | 4136 | 12 / 12 | 27.1 us | 16 | 16 | pass |
| 16.85 | 317.92 | 4138 | 13 / 13 | 29.7 us | 16 | 16 | pass |
| 16.9 | 300 | 4131 | 14 / 14 | 32.5 us | 16 | 16 | pass |
| 16.95 | 300 | 4131 | 14 / 14 | 32.6 us | 16 | 17, at 1572.0 us | fails |
| 17.05 | 300 | 4131 | 14 / 14 | 32.9 us | 17 | 17 | fails |

The settings at lags 16.5, 15.5, 16.05, 16.95 and 17.05 ran before the least skew and link
3's hold were added to the case, so the last column gives the skew check alone. With those
two requirements the setting at 15.5 and the one with link 3 lagging fail, as shown below.

No setting held link 1 or 2 over the timeout, and in none did link 0's return add a spectrum
to the start offset. The two settings that reached 17 did so without the event. At 17.05 the
lagging links are 17 behind from their first frames. At 16.95 the skew reaches 17 at
1572.0 us, 750 us after link 0's return, because link 1's sender clock runs 95 ppm slower
than link 0's and has fallen back a further 0.06 spectra by then. Both have senders beyond the
specification's lag of 16 spectra. The case is kept at 16.85, which leaves about 0.06
spectra for that drift at the end of the run (0.09 spectra over 2450 us), so a lagging sender
that ended up a fraction of a spectrum further behind at link 0's return would show as 17.

## Failures on purpose

The case's own requirements were each seen to fail on a changed copy of it:

| Change | Result |
|---|---|
| links 1 and 2 at 17.05 spectra | fails: `link skew: link 1 published 4011 at 336.0 us, 17 below 4028 of link 0 (1298 publishes over 16)` |
| links 1 and 2 at 15.5 spectra | fails: `link skew: largest 15 spectra, the case needs at least 16` |
| link 3 also 16.85 behind | fails: `link 3 was not held when link 0 went down at 689.9 us` |

## Not checked

The release list was not run with the new case in it, and the case does not run on the
netlist, which has no publish probes. Each setting ran once, with one seed and the default
sender clocks. Lags between 16.9 and 17 with other clock offsets, silences placed with
steps finer than a quarter of a spectrum, and a FIFO left partly full by an
earlier event (a second event, which the one-event trace does not have) were not tried. The
chip came within 4 frames of holding links 1 and 2, so a change to the corner turn's block
filling or to the pause level can bring the model's 17 back, and this case would then fail
on the specification's bound.
