# Training case with skewed pairs on the synthesized netlist

Until now the netlist step of the release ran only the smoke case on the synthesized netlist. Its pairs have no delay against their clock, so every training found the same eye, and the run compared packets only. The netlist run of the top-level testbench leaves out the training checks, because it has the RTL run as reference and returns before them. A trainer that synthesized wrongly, or a DELAYF control that lost its connection, could therefore go unseen as long as the links came up.

The step now runs `train_skew_jitter_short` beside `smoke`, on the RTL and on the netlist, with the DELAYF and IDDRX2F models of `sim/ecp5`. The case has case seed 52 and capture seed 1, delays of 0 to 3,000 ps on all 16 pairs and 40 ps of edge jitter. `tb/release/compare_reads.py` then requires the 16 PAIR_EYE words read over SPI at the end of the netlist run to equal those of the RTL run, and every other register read as well (56 reads, among them LINK_TRAININGS, LINK_DOWNS and the code error counts). The testbench compares the netlist packets with those of the RTL run, and the RTL run compares its packets with the model.

The capture model draws the bit of a window violation from a seed mixed with its instance path (`%m`). Yosys flattens `tc_link_io` into the top and keeps each cell under an escaped name (`\g_link_io[1].u_link_io.g_pair[3].u_iddr`), and Verilator prints that name as the same dotted path as the RTL instance, so both runs draw the same bits. If synthesis ever renamed these cells, the draws would differ and with jitter an edge could move by a step.

At -O2 the C++ of the netlist took most of the build. One of the two halves of the fast code compiled in 754 s at -O2, 277 s at -O1, 119 s at -Og and 48 s at -O0, measured side by side while other work loaded the machine. The netlist is now built at -O1 and the edited copy described below at -Og, both at once. At -O0 the edited copy ran at 1.46 us/s against 9.2 at -O1, so that trial was stopped. `tb/top/run.py` has a new `--opt-level` option for this.

## Results

The step run was `sh tb/release/netlist.sh` at 809d55d, with a load average of 7 to 8 from other work on the machine.

```
synthesis took 144 s
PASS smoke and train_skew_jitter_short on the RTL (144 s)
PASS smoke and train_skew_jitter_short on the netlist (790 s)
PASS train_skew_jitter_short: eye edges, chosen taps and every other register read equal to the RTL
PASS eye words of 16 of 16 pairs equal to the RTL run
PASS 56 of 56 other register reads equal to the RTL run
PASS flagged-cell counts of 32 netlist packets rebuilt from the model's flags
PASS installed DP16KD blackbox replaced by tb/release/DP16KD.v
FAIL eye words of 15 of 16 pairs equal to the RTL run, pair 1.3 left 0 against 6, right 126 against 60, chosen 63 against 33
PASS eye comparison fails at pair 1.3 on the netlist with its MOVE tied low
8 passed, 0 failed
```

Eye edges and chosen taps of `train_skew_jitter_short` (link.pair, taps of 25 ps):

| Pair | Delay (ps) | RTL left, right, chosen | Netlist left, right, chosen | MOVE of 1.3 tied low |
|---|---|---|---|---|
| 0.0 | 700 | 28, 82, 55 | 28, 82, 55 | 28, 82, 55 |
| 0.1 | 0 | 56, 110, 83 | 56, 110, 83 | 56, 110, 83 |
| 0.2 | 1100 | 12, 66, 39 | 12, 66, 39 | 12, 66, 39 |
| 0.3 | 350 | 42, 96, 69 | 42, 96, 69 | 42, 96, 69 |
| 1.0 | 250 | 46, 100, 73 | 46, 100, 73 | 46, 100, 73 |
| 1.1 | 2000 | 60, 114, 87 | 60, 114, 87 | 60, 114, 87 |
| 1.2 | 1800 | 68, 122, 95 | 68, 122, 95 | 68, 122, 95 |
| 1.3 | 1250 | 6, 60, 33 | 6, 60, 33 | 0, 126, 63 |
| 2.0 | 1950 | 62, 116, 89 | 62, 116, 89 | 62, 116, 89 |
| 2.1 | 500 | 36, 90, 63 | 36, 90, 63 | 36, 90, 63 |
| 2.2 | 2300 | 48, 102, 75 | 48, 102, 75 | 48, 102, 75 |
| 2.3 | 900 | 20, 74, 47 | 20, 74, 47 | 20, 74, 47 |
| 3.0 | 1300 | 4, 58, 31 | 4, 58, 31 | 4, 58, 31 |
| 3.1 | 1750 | 70, 124, 97 | 70, 124, 97 | 70, 124, 97 |
| 3.2 | 150 | 50, 104, 77 | 50, 104, 77 | 50, 104, 77 |
| 3.3 | 3000 | 20, 74, 47 | 20, 74, 47 | 20, 74, 47 |

Every link trained once with no failed training in all three runs. The RTL run captured 21 packets, each equal to the model (the model's other 11 had not left the chip when the case ended), and both netlist runs captured the same 21 packets. On the netlist every read and every mark of the script came at the same time as on the RTL. The smoke case gave 32 packets equal to the RTL run on the netlist, with the counts rebuilt from the model's flags.

| | Release 1.4 run | Step run at 809d55d |
|---|---|---|
| Cases on the netlist | smoke | smoke, `train_skew_jitter_short`, and the latter on the edited copy |
| Checks | 5 | 8 |
| Netlist build | 800 s at -O2, 2 jobs | 557 s at -O1, 2 jobs |
| Cases on the netlist | 142 s | 186 s and 233 s, side by side |
| Edited copy | none | 566 s build at -Og on 1 job and 310 s case, beside the netlist |
| Cores | 2 | 3 |
| Step time | 1,177 s | 1,023 s |

An earlier run of the same step, before the other register reads were compared, passed in 1,076 s with the same eye table.

## Edited netlist

The copy has `.MOVE(1'h0)` in place of `.MOVE(\g_link_io[1].u_link_io.delay_move [3])`, so that pair's delay stays at the 11 taps of DEL_VALUE. Its CFLAG never rises, so the descent ends on its count of 127 moves rather than on the four limit flags (link 1's pause fell at 245.27 us against 243.89 us on the RTL), and the pair passes at every position because 11 taps lie inside its eye (6 to 60). The trainer then reports a run from 0 to 126 and returns to 63, and the training completes. The step requires the comparison of this run to fail with a difference at pair 1.3, so a crash or a missing read does not count. The other 15 eye words and all 56 other reads were equal to the RTL run.

This run passed the testbench's own checks, with the 21 packets equal to the RTL run. The packet comparison alone cannot see a stuck delay whose fixed tap lies inside the eye. Only the eye words catch it.

`compare_reads.py` was also seen to fail on an events file with one LINK_TRAININGS read changed (`FAIL 55 of 56 other register reads equal to the RTL run, link2_end_6 2 against 1`), on the smoke folder, which has no eye reads, and on a missing folder. The self-test's verdict was seen to fail on the comparison output of the unedited netlist.

## Not checked

* One training case runs on the netlist, at one capture seed and without forwarded-clock jitter. Retraining, drift, failed trainings, the watchdog and the register clamps run on the RTL only.
* A MOVE tied low on a pair whose 11 taps lie outside its eye would fail the training instead. That variant was not run.
* The netlist step now uses three cores instead of two. The timings above were taken with other work on the machine.
* The step takes about 17 minutes, so it stays out of CI.
