# Model runs split to finish within half their limit

In the release 1.5 record the one-event block run (`link_skew_blocks`, 38,970,299 states)
took 167 s of its 300 s limit on four threads. A second clean-clone release run of the
same commit, beside the device step, took 265 s for it, so a busier machine can cut it off
and fail `make model`. Three more runs also took over 75 s: `link_skew_two_events` (126 s),
`link_skew_blocks_no_rate` (136 s on one thread) and `link_messages` (82 s on two
threads). The aim was every run decided within about
75 s here beside four placement and routing jobs, so within 150 s on a machine twice as
slow.

## Fix

The block run is split by the configuration that its start rule chooses: the number of
senders at lag 16 (`LAGGING_FROM` to `LAGGING_TO`) and the latest arrival quarter of the
three senders (`LATEST_FROM` to `LATEST_TO`). Lags and quarters never change within a run,
so the five parts share only the 45 start states, and their counts add up to the whole
run (38,970,479 with the repeated start states). `protocol/run.sh` checks before any run
that each of the twelve pairs of 0 to 2 lagging senders and quarter 0 to 3 lies in exactly
one part. A cover statement in the block model fails a part that selects no configuration,
which a run with an empty selection showed (45 states, `cover "the silence comes in this
part" not hit`, exit 1). The coverage check failed on a list with a gap and on one with an
overlap:

```
FAIL: 1 senders at lag 16 with latest quarter 2 lie in 0 parts
FAIL: 1 senders at lag 16 with latest quarter 2 lie in 2 parts
```

The two-event run is cut instead. A pair still silent after its realignment stays silent
for good (`PARK`), and its link is left out from then on. That link's watchdog loop made up
most of the run (15,329,882 states with it, 1,900,752 without), and the link protocol model
check gives the reason why its later return adds no failure. `link_skew_two_events_lag_20`
still runs without the cut and fails on its lag limit of 20, and with the cut it failed as
well (1,122,871 states, one thread, outside `make model`).

The block model's two failing variants each run in one part on one thread:
`link_skew_blocks_beyond_lag` with only the configurations beyond the lag, one sender at
lag 16 and latest quarter 1, and `link_skew_blocks_no_rate` with two senders at lag 16 and
every sender in quarter 0. The messages model runs on four threads. The four-thread runs
go first, one at a time, and the rest share the four threads in three lanes (2, 1 and 1
threads). A run that a lane starts but the list of runs leaves out now fails the script,
which a copy with `link_skew_blocks_no_rate` taken out of the list showed (every other
run passed, then `FAIL: link_skew_blocks_no_rate is not listed`, exit 1).

## Splits that did not work

Each of these ran outside `make model`, mostly on one thread beside other runs.

| Split | Part tried | States |
|---|---|---|
| block run by the event's step in the sub-integration | 4 of 32 steps | 7,368,276 to 12,214,057 |
| two-event run by the first event's step | 8 of 32 steps | 15,131,602 |
| two-event run by the second event's step | 8 of 32 steps | 12,881,329 |
| two-event run by the kinds of the two events | both silent pairs | over 300 s on one thread |
| two-event run, second event while a link is out | one of two | 15,109,077 |
| two-event run by whether each silent pair is still silent at its first realignment | two of four | 9,453,152 and over 300 s on one thread |
| two-event run with each link's training fixed (a cut), by the long ones | one or two long | over 300 s on one thread |

Choices of time do not split the state space, because the paths merge again once a link
is down. Only the configuration, which stays in the state, splits the block run cleanly.

## Release-like run

`make model` at 95211ce in this worktree, build folder outside it. `pgrep -c nextpnr-ecp5`
gave 5 right before and 5 right after the run, with a load average of 18 to 20 on the 15
cores. It passed in 321 s:

```
PASS: link_skew_two_events, 1900752 states, 14 s
PASS: link_skew_blocks_0_lagging, 4142946 states, 19 s
PASS: link_skew_blocks_1_lagging_q0_1, 6382904 states, 29 s
PASS: link_skew_blocks_1_lagging_q2, 7493423 states, 32 s
PASS: link_skew_blocks_1_lagging_q3, 10262271 states, 44 s
PASS: link_skew_blocks_2_lagging, 10688935 states, 44 s
PASS: link_messages, 9190806 states, 42 s
PASS: admission_pipeline, 1366879 states, 44 s
PASS: link_skew_lag_17, 850341 states, 17 s
PASS: link_skew_two_events_lag_20 fails as expected (frame published more than the lag limit below the newest), 1675394 states, 45 s
PASS: link_skew_blocks_beyond_lag fails as expected (frame published more than the link skew below the newest), 1228432 states, 20 s
PASS: link_skew_one_spectrum_a_step fails as expected (frame published more than the link skew below the newest), 193210 states, 7 s
PASS: link_skew_no_hold fails as expected (frame published more than the link skew below the newest), 3590 states, 0 s
PASS: link_skew_no_hold_admission fails as expected (first frame due for a sub-integration already decided), 83895 states, 4 s
PASS: link_skew_timeout_130us fails as expected (frame published more than the link skew below the newest), 40482 states, 2 s
PASS: link_skew_lag_16 fails as expected (frame published more than the lag limit below the newest), 193210 states, 8 s
PASS: link_skew_two_events_no_hold fails as expected (first frame due for a sub-integration already decided), 783097 states, 25 s
PASS: link_skew_blocks_no_rate fails as expected (frame published more than the link skew below the newest), 155442 states, 3 s
```

For comparison the script and models of 9c4d3fd ran on the same machine just after, in
605 s. Six placement and routing jobs ran at its start and one at its end, so its later
runs had a lighter machine than the new run had.

| Run | Threads before, after | States before | States after | Release 1.5 | Old script here | After |
|---|---|---|---|---|---|---|
| `link_skew_blocks`, one event | 4, 4 | 38,970,299 | five parts, 4,142,946 to 10,688,935 | 167 s | 173 s | 19 to 44 s a part |
| `link_skew_two_events` | 4, 4 | 15,329,882 | 1,900,752 (cut) | 126 s | 109 s | 14 s |
| `link_messages` | 2, 4 | 9,190,806 | same | 82 s | 81 s | 42 s |
| `admission_pipeline` | 2, 2 | 1,366,879 | same | | 41 s | 44 s |
| `link_skew_blocks_beyond_lag` (must fail) | 4, 1 | 1,163,180 (varies) | 1,228,432 | | 5 s | 20 s |
| `link_skew_blocks_no_rate` (must fail) | 1, 1 | 8,132,085 | 155,442 | 136 s | 133 s | 3 s |
| `link_skew_two_events_lag_20` (must fail) | 1, 1 | 1,675,394 | same | | 43 s | 45 s |
| longest run | | | | 167 s | 173 s | 45 s |
| `make model` | | | | 643 s | 605 s | 321 s |

The other coarse runs kept their counts and times within a second or two.

## Not checked

A machine twice as slow was not tried, so the 150 s figure is the measured 45 s scaled.
The two-event run no longer checks a pair that works again after staying silent through a
realignment, which rests on the argument in the link protocol model check. The block
run's split does not cover configurations the model never had (a fourth link, lags
between 0 and 16). The failing block variants no longer search every configuration. A
change to the model that moved their failure into another part would make them pass,
which fails `make model`, and their part would have to be chosen again.
