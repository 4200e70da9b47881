# One frame timeout on the chip's corner turn, in the block model of the link skew

The coarse link skew model reached 17 spectra with one frame timeout because its corner
turn takes exactly one spectrum from every link in a step and never catches up. The block
model (`protocol/link_skew_blocks.m`) has the chip's corner turn instead: quarter-spectrum
steps, two buffers of eight spectra filled as frames arrive, and the RTL's take, broadcast
and drain times rounded up, which give a guaranteed rate of 1.032 spectra per spectrum
period against the chip's 1.035. Its frame timeout is 79 steps (50.56 us) and its minimum
hold exactly 128 us. With the silence ended by the frame timeout, no sender falls more
than 16 spectra below the newest frame, so the chip's corner turn does not reach 17 on one
frame timeout. The one-event run that also lets the silent link go down early still
reaches 17, through a returning lagging sender's late first frame
(`runs/2026-12-22-late-first-frame.md`), so `make model` still exits 1.

## make model

`bash protocol/run.sh` on this branch, 9 min 1 s wall in all (`link_skew_blocks` stopped
after 2,811,224 states and 12 s):

```
PASS: link_skew_two_events, 15329882 states, 122 s
FAIL: link_skew_blocks (exit 1), see .../link_skew_blocks.log
	Assertion failed: .../link_skew_blocks.m:343.7-344.66: frame published more than the link skew below the newest
PASS: link_skew_blocks_timeout_only, 11569009 states, 52 s
PASS: link_messages, 9190806 states, 86 s
PASS: admission_pipeline, 1366879 states, 42 s
PASS: link_skew_lag_17, 850341 states, 17 s
PASS: link_skew_one_spectrum_a_step fails as expected (frame published more than the link skew below the newest), 193210 states, 7 s
PASS: link_skew_no_hold fails as expected (frame published more than the link skew below the newest), 3590 states, 0 s
PASS: link_skew_no_hold_admission fails as expected (first frame due for a sub-integration already decided), 83895 states, 3 s
PASS: link_skew_timeout_130us fails as expected (frame published more than the link skew below the newest), 40482 states, 1 s
PASS: link_skew_lag_16 fails as expected (frame published more than the lag limit below the newest), 193210 states, 7 s
PASS: link_skew_two_events_lag_20 fails as expected (frame published more than the lag limit below the newest), 1675394 states, 44 s
PASS: link_skew_two_events_no_hold fails as expected (first frame due for a sub-integration already decided), 783097 states, 26 s
PASS: link_skew_blocks_no_rate fails as expected (frame published more than the link skew below the newest), 9017949 states, 156 s
```

| Run | Before | After |
|---|---|---|
| One event, silence ended by a frame timeout at the clamp | 17 (coarse corner turn, timeout of 51.2 us) | 16, `link_skew_blocks_timeout_only`, 11,569,009 states in 52 s of 300 s on four threads |
| One event, silence ended by the timeout or any earlier down | 17, not told apart | 17, `link_skew_blocks`, late first frame of a returning lagging sender |
| Coarse one-event run | `link_skew`, a failing run | `link_skew_one_spectrum_a_step`, a variant that must fail |
| Corner turn at the senders' own rate | not modelled | `link_skew_blocks_no_rate` reaches 17, as it must |
| `make model` | 4 min 40 s, exit 1 on `link_skew` | 9 min 1 s, exit 1 on `link_skew_blocks` |

## Size

At the coarse model's rate (850,341 states in 16 s on two threads) the 300 s limit holds
about 16 million states. The block model's state is small (no queue arrays), so it ran at
about 220,000 states a second on four threads. We measured each version on four threads
before the next change:

| Version | States | Time | Result |
|---|---|---|---|
| First complete version | 462,493 | 1 s | 17, from a link in reset that still published |
| Frames lost while the link is down | 6,215,383 | 21 s | no error |
| Sender's view of `pause` from takes 3 or 4 steps old | 10,676,306 | 46 s | no error |
| Returning sender's release free over 4 steps | 11,402,616 | 48 s | no error |
| Down items after the published frames, `EARLY_DOWN` false | 11,569,009 | 51 s | no error |
| The same with the symmetry reduction off | 66,825,326 | 268 s | no error |
| `EARLY_DOWN` true | 7,338,711 | 32 s | 17 |

The cuts (three links, lags of 0 and 16 with arrival quarters, steady traffic from the
start, the minimum hold as the only realignment, no admission check) were made before the
first run, and none had to be added.

## Changes to the model on the way

Four early versions were wrong, each found by reading a trace or the RTL's pause path.

1. A link in reset still published its sender's frames, because the first version let
   the sender start frames until it saw `pause`, and it reached 17 from that. The frames
   are lost while the link is down.
2. The sender first saw the whole `pause` signal 3 or 4 steps late, which let it miss its
   own frame in flight and start one frame too many. On the chip the bridge counts the
   open frame at once. Now only the frames the corner turn takes reach the sender late.
3. The returning sender's release came at a fixed step after the timeout, so it fell in
   one quarter of its spectrum only. A run with FRAME_TIMEOUT 32 steps found the late first
   frame in that fixed quarter, and the release is now free over four steps.
4. With the release free the frame-timeout run still held, because a 50 us wait holds
   the leading senders. A silent link that goes down before its frame timeout, as a lost
   link does, reaches 17 at once. This is `EARLY_DOWN`.

## Frame timeout

`link_skew_blocks_timeout_only` with other values of FRAME_TIMEOUT, four threads:

| FRAME_TIMEOUT (steps) | Time | Result |
|---|---|---|
| 32, 40, 48, 50, 52, 54 | 20.5 to 34.6 us | 17, late first frame (traced at 54) |
| 55, 56, 63 | 35.2 to 40.3 us | no error (9,168,286 to 9,893,216 states) |
| 79 | 50.56 us | no error (11,569,009 states) |
| 81, 84, 86, 87, 88, 89 | 51.8 to 57.0 us | no error (up to 15,086,779 states) |
| 90, 91 | 57.6 and 58.2 us | 17, a sender at lag 16 a quarter behind when the silent link returns (traced at 90) |

The values between those listed were not run.

## Bounds from state assertions

Copies of `link_skew_blocks_timeout_only` with one more assertion each:

| Assertion | Result |
|---|---|
| a sender at lag 16 owes at most 2 spectra | fails |
| a sender at lag 16 owes at most 3 spectra | holds (11,569,009 states) |
| a sender at lag 0 owes at most 18 spectra | fails |
| a sender at lag 0 owes at most 19 spectra | holds |
| once the returning sender sees its release, every sender is within 16 spectra | holds |
| the same within 15 spectra | fails |

## Assertions seen to fail

| Broken copy (`EARLY_DOWN` false) | Assertion that fails |
|---|---|
| `link_skew_blocks_no_rate` (block broadcast in 32 steps, drain in 128) | skew bound |
| pause level 24 | bridge overflow |
| hold-off at 12 spectra | back-pressure held a sender past the hold-off |
| a take advances the head by two frames | a link's next frame is not the one filled |
| watchdog at 90 steps | watchdog expired before the frame timeout |
| first blocks without the bank wait, drain of 160 steps, no skew check | two sub-integrations queued for the drain |
| FRAME_TIMEOUT 2 steps, no skew check | frame timeout took down a link that carries frames |

## Not checked

- The block model's roundings are all meant to slow the corner turn or delay the sender,
  but a worse result on a slower model is argued, not proven. No top-level case was run
  for the frame-timeout result, and `frame_timeout_lag16` silenced link 0 only inside a
  block, never at a sub-integration boundary, which the model finds worst.
- FRAME_TIMEOUT values between those in the table, and clock drift.
- The runs outside `make model` used edited copies in the build folder, which were not
  kept.
