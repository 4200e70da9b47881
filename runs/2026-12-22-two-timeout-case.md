# Two frame timeouts in turn at top level

The link skew model found that two frame timeouts in turn can leave a sender 20 spectra
behind: held 20 spectra for the first, released for one, held 19 for the second, 99.8 us in
all, so it never reaches its 100 us hold-off and keeps its spectra. The testbench's senders
could not show this, because their own limiter keeps them within 12 spectra of each other.
`frame_timeout_two_in_turn` now runs it on the RTL with the limiter off
(`"sender_limiter": false`, written to the testbench as a negative limit, which also turns
off the floor that a released sender catches up to).

## The case

FRAME_TIMEOUT is 2750 (50 us) and training is disabled after the first one, so a link
returns after its minimum hold. Links 1 and 2 start 12 spectra after link 0, so the corner
turn runs behind link 0 and its FIFO is partly full. Link 2's sender stops sending frames,
and link 1's follows 23.6 us later. Link 2's timeout takes it down while link 0 is held, the
corner turn then takes the few frames that link 1 still has, and link 1's timeout holds link
0 again. Links 1 and 2 are released by the script as soon as their pause rises, so their
senders are held past the hold-off and resume at the current spectrum.

The newest frame has to come from a link that returns right after the second timeout. The
first link to time out cannot do it on the chip. Its minimum hold ends 129 us after its
down, and once two links are down the corner turn takes the rest faster than the senders'
rate (link 0 published a frame every 1.4 to 1.5 us), so the held sender has caught up by
then. Link 3 is therefore reset by the host 36 us before link 2 goes silent, and its pause
falls at 705.4 us, 0.5 us before link 1's timeout raises link 1's pause. Its first frame
(4174) is published at 707.0 us. Link 3 starts 3 spectra after link 0.

The case requires, beside every packet equal to the model:

| Requirement | Case field | Value |
|---|---|---|
| largest link skew, at most | `link_skew_bound` | 21 spectra (the bound of `link_skew_two_events`; 20, the found trace, when the case was first run) |
| largest link skew, at least | `link_skew_min` | 17 spectra |
| each hold of link 0 over the timeouts of links 2 and 1, from pause rising to pause falling at its pins | `holds` | under 100 us, two separate holds |
| link 0 never down, links 1 and 2 down once on their timeouts (cause 4) | `no_down`, `training` | |
| links 1, 2 and 3 drop spectra after a long hold-off, link 0 does not | `training.holdoff` | |

The bound replaces the 16 spectra of the every-case skew check in this case only. A hold
must be in progress when the timed-out link raises its pause, and one hold that covers both
timeouts fails. A release shorter than 21 ns does not end a hold, because the sender samples
pause once a slot (20.8 ns) and can miss it. The pins show two such releases here, of 10 and
20 ns, and counting them would have shortened both holds by 1.4 us.

## Figures

| Figure | Found trace (model) | `frame_timeout_two_in_turn` |
|---|---|---|
| first hold of the lagging sender | 20 spectra (51.2 us) | 24.1 us, 626.4 to 650.5 us, over link 2's timeout at 648.8 us |
| release between | 1 spectrum | 10.8 us, in which pause rose for short holds 6 times |
| second hold | 19 spectra (48.6 us) | 47.3 us, 661.3 to 708.7 us, over link 1's timeout at 705.8 us |
| largest skew | 20 spectra | 19 spectra, link 0 published 4157 at 710.5 us against 4176 of link 3 |
| packets | | 32 of 32 equal to the model |

```
  largest link skew 19 spectra (link 0 published 4157 at 710.5 us against 4176 of link 3), bound 20 of the case
  holds {0: [24.1, 47.3]} us, 32 packets against the model's 32 (55 s)
```

The senders of links 3, 2 and 1 resumed at 4174, 4194 and 4216 after dropping 55, 69 and 82
spectra. LINK_DOWNS is 0, 1, 1 and 1 and FRAME_TIMEOUT reads back 2750. The simulation
takes 46 to 55 s of wall time.

## Attempts

| Setup | Result |
|---|---|
| all senders on one time base, links 1 and 2 silent 3 us apart | both timeouts ran together (link 1 down 2.6 us after link 2), because the corner turn takes each link's frames on its own within the eight spectra it gathers. No sender paused, skew 0 |
| links 1 and 2 12 spectra late, link 1 silent 21 us after link 2 | link 0 held once for 64.3 us through both timeouts. Link 2 returned at 4190 while link 0 published 4187, skew 12 (the start offset) |
| as the case, link 3 on link 0's time base | skew 21, over the bound of 20 |
| as the case, link 3 5 spectra after link 0 | skew 17 |
| as the case, link 3 2 spectra after link 0 | skew 19 |
| as the case, link 3 3 spectra after link 0 | skew 19 (the case) |

The run with link 3 on link 0's time base is within the specification's settings and
reaches 21 spectra, so 20 is not a bound at top level. The model's two-event run
(`runs/2026-12-22-two-timeout-admission.md`) then decided 21 as the largest lag, and the
case's bound was set to 21, which that run meets exactly.

## Failures on purpose

`run.py --two-timeout-self-test` runs the case, then judges the same run again with each
requirement set below what it measured. CI runs it (`top-two-timeout-self-test`).

```
PASS frame_timeout_two_in_turn as written: passes
PASS frame_timeout_two_in_turn with the skew bound at 16: fails (link skew: link 0 published 4157 at 710.5 us, 19 below 4176 of link 3 (14 publishes over 16))
PASS frame_timeout_two_in_turn with a least skew of 20: fails (link skew: largest 19 spectra, the case needs at least 20)
PASS frame_timeout_two_in_turn with a hold limit of 47 us: fails (link 0 held 47.3 us from 661.3 us over the timeout of link 1, limit under 47 us)
4 passed, 0 failed
```

`run.py --self-test` has made-up event lines for the same checks (a skew of 21 against a
bound of 20, 16 where 17 is needed, a hold of 100 us, one hold through both timeouts, no
hold over the first, a release of 10 ns between the timeouts, a hold still running at the
end) and for the down period check, which now also fails on wrong periods (376 us, and one
period of 272 us among three, against 266 +- 5 us), 29 passed, 0 failed.

## RGMII skew check in CI

`run.py` passes plusargs now (`--plusarg`, or `plusargs` in a case or variant).
`run.py --rgmii-self-test` runs `smoke` three times in its own build folder. CI runs it
(`top-rgmii-self-test`).

| Shift | Skew seen (ps) | Edges outside 1000 to 2600 ps | Result |
|---|---|---|---|
| none | 1750 | 0 of 50149 | passes |
| TXC 1 ns earlier | 750 | 50149 of 50149 | fails on the skew check |
| TXC 1 ns later | 2750 | 50149 of 50149 | fails on the skew check |

## CI time

Through `scripts/run_checks.py --jobs 3 --only top-self-test top-rgmii-self-test
top-two-timeout-self-test`, from empty build folders, on a shared machine:

| Check | Wall time |
|---|---|
| `top-rgmii-self-test` (build 46 s, three runs of `smoke` side by side) | 89.7 s |
| `top-two-timeout-self-test` (build 38 s, one run) | 85.4 s |
| `top-self-test` | 0.4 s |

The two self-test figures were taken before the 21 ns rule for short releases. With it the
two-timeout self-test took 55.9 s with its build in place. The case itself is in the release
list only. CI simulates it once, in its self-test. The CI suite of the top-level testbench
(`run.py --suite ci --jobs 4`) passes on the changed testbench, 36 passed, 0 failed, in
12 min 6 s.

## Not checked

The whole CI was not run after the change, so its total time with the two new checks
is estimated, not measured. Each adds a build and about a minute of simulation beside the
top suite. The case depends on when link 3 returns against link 1's timeout, so a change in
the link's restart or hold timing moves its skew between about 17 and 21. It holds only
link 0 twice, because link 3 is down during the timeouts. The case does not run on the
netlist, which has no publish probes.
