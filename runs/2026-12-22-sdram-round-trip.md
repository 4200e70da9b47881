# SDRAM read capture across the board round trip

The SDRAM budget states the read window as a range of the round trip r (clock out, both
board traces and the DQ input path), but the trace unit bench only ever ran at r = 5.5 ns,
in Verilator. There the model's unknown data between tOH and tAC becomes a two-state value
and the capture register has no setup or hold, so neither end of the window had been
simulated. With the DQ capture moved into the I/O cell input registers, the recomputed
budget (Interface timing, SDRAM) gives r from 3.7 to 7.6 ns and a window that fits for r
from 2.26 to 9.28 ns.

## Bench

`tb_sdram_sweep` runs `tc_sdram` and the SDRAM model in Icarus, so unknown data stays X
all the way to the read check. The device clock and commands leave with no delay and the
return path carries all of r, because only the round trip enters the read capture, and
holding the clock still lets one simulation step r without a glitch on the device clock.
The model drives X from tOH after one edge to tAC after the next. In front of
`dq_capture` the bench turns every bit that changes within the register's setup (0.32 ns)
before or hold (0.26 ns) after the capturing edge into X, counting a change exactly on
either limit as a violation. All delays are transport delays, since an inertial delay
longer than the 2.4 ns X pulse would swallow it.

At each r the bench writes three bursts of 16 words and reads them back in 24 two-word
reads: a walking one up to the end of a page in bank 0, a walking zero from the start of
bank 1 and random words in bank 3, all changed from one point to the next. A point inside
the budget must pass, a point 0.5 ns or more outside the window must fail, and the passing
points must form one run. `tb/unit/trace/sweep.sh` runs the sweep by 0.5 ns with its table
and again by 0.1 ns, then the two planted faults below, and `tb/unit/trace/run.sh` calls
it, so it is part of `make test-unit-trace`. It takes 4 s.

## Results

Run on 10372f3 with the figures of the recomputed budget (tAC 5.4, tOH 3.0, setup 0.32,
hold 0.26, input path from 0.6 ns):

```
window fits r from 2.26 to 9.28 ns, budget r from 3.70 to 7.60 ns
passing range r 2.50 to 9.00 ns, failing at 2.00 ns and below and at 9.50 ns and above
PASS sweep by 0.5 ns: 20 passed, 0 failed
passing range r 2.30 to 9.20 ns, failing at 2.20 ns and below and at 9.30 ns and above
PASS sweep by 0.1 ns (3 s for both): 66 passed, 0 failed
PASS tOH of 0 caught: 4 points inside the budget fail
PASS capture one cycle early caught: 10 points inside the budget fail
```

| r (ns) | Result | Wrong of 24 reads | Budget |
|---|---|---|---|
| 1.0 | fail | 24 | must fail |
| 1.5 | fail | 24 | must fail |
| 2.0 | fail | 24 | |
| 2.5 to 3.5 | pass | 0 | |
| 3.7 | pass | 0 | inside |
| 4.0 to 7.5 | pass | 0 | inside |
| 7.6 | pass | 0 | inside |
| 8.0 to 9.0 | pass | 0 | |
| 9.5 | fail | 24 | |
| 10.0 to 11.0 | fail | 24 | must fail |

Every point from 2.5 to 9.0 ns passes in steps of 0.5 ns. The sweep by 0.1 ns passes from
2.3 to 9.2 ns and fails at 2.2 ns (word 0 ends at 40.2 ns, inside the 0.26 ns hold) and at
9.3 ns (word 0 starts at 39.7 ns, inside the 0.32 ns setup). This is the budget's window of
2.26 to 9.28 ns to within the step, so the simulation leaves 1.4 ns below and 1.6 ns above
the budget's round trip, against the stated margins of 1.44 and 1.68 ns.

| Capture | Setup, hold (ns) | Budget r (ns) | Window fits (ns) | Passes by 0.1 ns | Inside the budget |
|---|---|---|---|---|---|
| fabric register (5054ee0, figures of release 1.2) | 0.2, 0.0 | 4.1 to 9.1 | 2.0 to 9.4 | 2.1 to 9.3 | all pass, 0.2 ns above 9.1 |
| I/O cell input register | 0.32, 0.26 | 3.7 to 7.6 | 2.26 to 9.28 | 2.3 to 9.2 | all pass |

## Planted faults

Both faults must fail at least one point inside the budget, and `sweep.sh` fails if they
do not. A device with no output hold (`T_OH` of 0) opens the X pulse at the device edge
and fails 3.7, 4.0, 4.5 and 5.0 ns (`read zzzzxxxx, written 00800040` at 3.7 ns). A
controller that captures one cycle early (`READ_CAPTURE = CAS_LATENCY` in a copy of
`tc_sdram`) fails all ten points inside the budget.

## Not checked

All 16 DQ bits have the same delay, so the 0.2 ns mismatch between traces is not swept
on its own, and neither is the command and clock path, whose device setup and hold the
model does not check. The model makes data valid exactly at tAC, so an earlier access time
is not simulated. It could only widen the window. The Verilator bench `tb_trace` still
runs at r = 5.5 ns with two-state X, so only this bench shows reads of unknown data
failing. That the 16 capture registers sit in their I/O cells is checked at pack, not here.
