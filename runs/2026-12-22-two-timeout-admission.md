# Two frame timeouts in turn, admission decided in the link skew model

The admission check of the link skew model with two events had run out of memory after
249 million states (43 GB, 61 minutes), with the lags of 0, 8 and 16 spectra. The new run
`link_skew_two_events` sets every sender to lag 0 and replaces the 16-spectrum skew
assertion with a lag limit, and it lets both events come at any step, as the one-event
run does. The sub-integration of 32 spectra, the 16-spectrum skew constants and the pause
level of 20 frames are unchanged. The run decides admission in under two minutes on four
threads, and the lag runs at 21 (pass) and 20 (fail) give the bound.

## Cause found on the way

The skew assertion compared each frame with the newest frame of the links that had sent
earlier in the same step, so its result depended on the order of the links. The heuristic
symmetry reduction of rumur then explored only some orders, and `link_skew` passed. The
same model failed with the reduction off or exhaustive:

```
orig, heuristic    850341 states, no error
orig, exhaustive   Assertion failed: frame published more than the link skew below the newest, 193210 states
orig, off          Assertion failed: frame published more than the link skew below the newest, 896871 states
```

Every frame of a step is now compared with the newest frame of the whole step, which is
the worst order and keeps the links symmetric. After the change the one-event run fails
under all three reductions, and the one-event lag limit of 17 passes under all three
(850,341 states heuristic and exhaustive, 3,817,710 with the reduction off). A frame count
in place of the queue walk and floors on the newest and decided marks cut the run time by
about a third without changing any state count.

## Results

`make model` with the build folder outside the work tree, 4 min 40 s wall in all:

```
PASS: link_skew_two_events, 15329882 states, 109 s
PASS: link_messages, 9190806 states, 79 s
PASS: admission_pipeline, 1366879 states, 41 s
FAIL: link_skew (exit 1), see .../link_skew.log
	Assertion failed: .../protocol/link_skew.m:217.7-218.66: frame published more than the link skew below the newest
PASS: link_skew_lag_17, 850341 states, 16 s
PASS: link_skew_no_hold fails as expected (frame published more than the link skew below the newest), 3590 states, 1 s
PASS: link_skew_no_hold_admission fails as expected (first frame due for a sub-integration already decided), 83895 states, 2 s
PASS: link_skew_timeout_130us fails as expected (frame published more than the link skew below the newest), 40482 states, 2 s
PASS: link_skew_lag_16 fails as expected (frame published more than the lag limit below the newest), 193210 states, 7 s
PASS: link_skew_two_events_lag_20 fails as expected (frame published more than the lag limit below the newest), 1675394 states, 43 s
PASS: link_skew_two_events_no_hold fails as expected (first frame due for a sub-integration already decided), 783097 states, 25 s
```

| Run | Before | After |
|---|---|---|
| Two events, admission | undecided, over 249 million states, out of memory | holds, 15,329,882 states, 109 s on 4 threads |
| Largest lag with two events | 20 seen in one trace | 21, limit 21 passes and 20 fails |
| `link_skew`, one event, skew 16 | passed (order-dependent check) | fails at 17 spectra |
| Largest lag with one event | not measured | 17, limit 17 passes and 16 fails |
| `make model` wall time | 2 min 4 s | 4 min 40 s, exit 1 on `link_skew` |

## The bound

With two events the worst sender is held for 1 spectrum, released for 1 and held for 20
more while two links time out in turn. It keeps all 21 spectra, and the first returning
link publishes the current spectrum 21 above it. The returning link's first frame is
always current, so admission holds. The bound for two frame timeouts in turn is 21
spectra at lag 0, under the 32-spectrum margin.

With one event a sender at lag 16 is held for one spectrum by its FIFO's pause level and
never catches up, because the model's corner turn takes one spectrum a step. The chip's
corner turn takes 1.035, and the model rounds FRAME_TIMEOUT up to 51.2 us, so the model
does not decide whether the chip reaches 17.

## Not checked

- Two events with senders at lags other than 0. A sender at its own lag that is held in
  the same way may add its lag to the 21 spectra, and no run covers that.
- More than two events, a fourth link, and the chip's corner-turn rate.
- The two-event run took 109 s of its 300 s limit on a shared machine, so a slower or
  busier machine may push it past the limit, which fails the run.
- No top-level case runs two frame timeouts in turn yet.
