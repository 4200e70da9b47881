# One event on the chip's corner turn, in the block model of the link skew

The coarse link skew model reached 17 spectra with one frame timeout because its corner
turn takes exactly one spectrum from every link in a step and never catches up. The block
model (`protocol/link_skew_blocks.m`) has the chip's corner turn instead: quarter-spectrum
steps, two buffers of eight spectra filled as frames arrive, and the RTL's take, broadcast
and drain times rounded up, which give a guaranteed rate of 1.032 spectra per spectrum
period against the chip's 1.035. Its frame timeout is 79 steps (50.56 us) and its minimum
hold exactly 128 us.

Its first version still reached 17 with one event, through a returning sender's late
first frame (`runs/2026-12-22-late-first-frame.md`). That sender was 16.25 spectra behind
the leading ones, because each sender's arrival quarter was free, and the specification
lets a sender lag the time base by 0 to 16 spectra only. The model now requires a sender
at lag 16 to arrive no later in its spectrum than any sender at lag 0, so lags between
senders from 15.25 to 16 spectra remain. With that, one event holds 16 however the silent
link goes down (38,970,299 states in 172 s on four threads), and `make model` exits 0.
The old freedom is kept as `link_skew_blocks_beyond_lag`, which must fail. The
frame-timeout-only run is folded into the one-event run, which contains every one of its
paths because the early down is a choice that a path may leave out.

## make model

`bash protocol/run.sh` at be89004, 10 min 21 s wall, exit 0:

```
PASS: link_skew_two_events, 15329882 states, 114 s
PASS: link_skew_blocks, 38970299 states, 172 s
PASS: link_skew_blocks_beyond_lag fails as expected (frame published more than the link skew below the newest), 1163988 states, 5 s
PASS: link_messages, 9190806 states, 86 s
PASS: admission_pipeline, 1366879 states, 43 s
PASS: link_skew_lag_17, 850341 states, 17 s
PASS: link_skew_one_spectrum_a_step fails as expected (frame published more than the link skew below the newest), 193210 states, 7 s
PASS: link_skew_no_hold fails as expected (frame published more than the link skew below the newest), 3590 states, 0 s
PASS: link_skew_no_hold_admission fails as expected (first frame due for a sub-integration already decided), 83895 states, 2 s
PASS: link_skew_timeout_130us fails as expected (frame published more than the link skew below the newest), 40482 states, 1 s
PASS: link_skew_lag_16 fails as expected (frame published more than the lag limit below the newest), 193210 states, 7 s
PASS: link_skew_two_events_lag_20 fails as expected (frame published more than the lag limit below the newest), 1675394 states, 44 s
PASS: link_skew_two_events_no_hold fails as expected (first frame due for a sub-integration already decided), 783097 states, 25 s
PASS: link_skew_blocks_no_rate fails as expected (frame published more than the link skew below the newest), 8132085 states, 137 s
```

An earlier full run at f09e458, with the same model and script, took 10 min 34 s and gave
the same counts except for `link_skew_blocks_beyond_lag` (317,639 states, 1 s). A failing
run on four threads stops at the first failure that any thread finds, and a third run of
that variant alone stopped at 10,748,687 states after 47 s.

| Run | Before | After |
|---|---|---|
| One event, any down of the silent link, senders within the lag | 17, `link_skew_blocks` (2,811,224 states, 12 s), from a sender 16.25 spectra behind | 16, `link_skew_blocks`, 38,970,299 states in 172 s of 300 s on four threads |
| One event, silence ended by a frame timeout at the clamp | 16, `link_skew_blocks_timeout_only`, 11,569,009 states in 52 s, arrival quarter free | folded into `link_skew_blocks` |
| Sender up to 16.75 spectra behind | the one-event run | `link_skew_blocks_beyond_lag`, must fail, fails at 17 |
| Coarse one-event run | `link_skew_one_spectrum_a_step`, must fail | same |
| Corner turn at the senders' own rate | `link_skew_blocks_no_rate` fails (9,017,949 states, 156 s) | fails within the lag too (8,132,085 states, 137 s) |
| `make model` | 9 min 1 s, exit 1 on `link_skew_blocks` | 10 min 21 s, exit 0 |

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
| Senders within the specified lag, `EARLY_DOWN` false | 5,335,769 | 23 s | no error |
| Senders within the specified lag, `EARLY_DOWN` true | 38,970,299 | 173 s | no error |

The cuts (three links, lags of 0 and 16 with arrival quarters, steady traffic from the
start, the minimum hold as the only realignment, no admission check) were made before the
first run, and none had to be added.

## Changes to the model on the way

Four early versions were wrong, each found by reading a trace or the RTL's pause path,
and the fifth change brings the senders within the specified lag.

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
5. That 17 came from a sender at lag 16 whose arrival quarter was later than the leading
   senders', 16.25 spectra behind them, which the specification's lag of 0 to 16 spectra
   does not allow. A sender at lag 16 now arrives no later in its spectrum than any sender
   at lag 0. `BEYOND_LAG` true restores the free quarter for the variant that must fail.

## Frame timeout

Within the lag, `link_skew_blocks` with `EARLY_DOWN` false and other values of
FRAME_TIMEOUT, four threads, outside `make model`:

| FRAME_TIMEOUT (steps) | Time | Result |
|---|---|---|
| 16, 24, 32, 40, 48, 54, 55 | 10.2 to 35.2 us | no error (1,059,385 to 4,185,119 states, 5 to 19 s) |
| 79 | 50.56 us | no error (5,335,769 states, 23 s) |
| 86, 88, 89, 90, 91, 92 | 55.0 to 58.9 us | no error (6,477,014 to 8,220,463 states, 30 to 39 s) |
| 93, 94, 96, 98, 100, 120 | 59.5 to 76.8 us | 17 |

In the trace at 93 steps (four threads, so not the shortest) links at lag 16 and
arrival quarter 0 reach their pause level during the wait and still owe a spectrum when
the silent link returns at its current spectrum, and one of them publishes 84 against
101. No value the register accepts (at most 79 steps) reaches 17 within the lag, and the
clamp has 13 steps (8.3 us) to spare in the model. The values from 80 to 85 steps and
those between the listed ones were not run.

Before the constraint, `link_skew_blocks_timeout_only` (arrival quarter free) gave:

| FRAME_TIMEOUT (steps) | Time | Result |
|---|---|---|
| 32, 40, 48, 50, 52, 54 | 20.5 to 34.6 us | 17, late first frame (traced at 54) |
| 55, 56, 63 | 35.2 to 40.3 us | no error (9,168,286 to 9,893,216 states) |
| 79 | 50.56 us | no error (11,569,009 states) |
| 81, 84, 86, 87, 88, 89 | 51.8 to 57.0 us | no error (up to 15,086,779 states) |
| 90, 91 | 57.6 and 58.2 us | 17, a sender at lag 16 a quarter behind when the silent link returns (traced at 90) |

## Bounds from state assertions

Copies of `link_skew_blocks_timeout_only`, before the constraint, with one more assertion
each. The upper bounds that hold there also hold within the lag, whose states are a part
of those:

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
| `link_skew_blocks_beyond_lag` (`BEYOND_LAG` true, `EARLY_DOWN` true) | skew bound |

## Not checked

- The block model's roundings are all meant to slow the corner turn or delay the sender,
  but a worse result on a slower model is argued, not proven. No top-level case was run
  for the frame-timeout result, and `frame_timeout_lag16` silenced link 0 only inside a
  block, never at a sub-integration boundary, which the model finds worst.
- FRAME_TIMEOUT values between those in the tables, and clock drift.
- The one-event run used 172 s of its 300 s limit on four threads of a shared machine.
  A machine half as fast, or a model with a few more choices, would cut it off and
  `make model` would fail.
- The constraint is checked only as arrival quarters with lags of 0 and 16. Lags in
  between, which the cuts argue away, are not run.
- The runs outside `make model` used edited copies in the build folder, which were not
  kept.
