# Release 1.3 candidate ef75980 (stopped)

`make release` was started from a clean clone of ef75980 with an empty HOME, beside a
clean-clone CI run of the same commit. We stopped it after 65 minutes, when seed 1 of the
device step had routed with link 1 below the 10 % margin that a release needs on its
committed seed. The steps that had finished all passed.

| Step | Result | Wall time (s) |
|---|---|---|
| protocol model | pass (three models and three expected failures) | 156 |
| trace-full | pass, 0 of 8,388,608 words differ, 97.46 % efficiency | 1,348 |
| flag-quality | pass, targets met | 80 |
| top-release | 56 passed, 0 failed | 3,423 |
| coverage | pass, 95.3 % of the RTL's lines | 3,300 |
| device | stopped with seed 2 routing | |
| netlist, four-state | not reached | |

Routed clocks, MHz:

| Clock (target) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|
| core (55) | 80.74 | 76.76 | 77.21 |
| eth (125) | 181.72 | 184.91 | 153.96 |
| sdram (100) | 149.70 | 154.51 | 158.98 |
| link 0 (120) | 141.32 | 138.22 | 137.84 |
| link 1 (120) | 128.75 | 149.86 | 139.74 |
| link 2 (120) | 153.63 | 166.50 | 144.89 |
| link 3 (120) | 156.01 | 138.06 | 151.56 |

Registering the window's pass flag in the trainer (8f45f28) brought link 0 on seed 1 from
126.44 to 141.32 MHz. Link 1 then came out at 128.75 MHz (7.3 %). Its worst path ran from
the error window count of the link counters through the end-of-window compare into the
enable of the low-rate flag, and most of its 7.77 ns was wire, because the flag was placed
beside the core, 60 columns from its count:

```
Info:    routing  2.21  4.23 Net ...u_counters.window_end_LUT4_Z_D[2] (14,85) -> (41,69)
Info:    routing  2.88  7.30 Net ...u_counters.low_rate_TRELLIS_FF_Q_CE_LUT4_Z_B[2] (41,69) -> (75,47)
Info: 1.12 ns logic, 6.65 ns routing
```

The end of each error window is now a register set one count ahead (77e6ddd), which gives
the same windows cycle for cycle and leaves one LUT between the count and the flag. The
link unit benches pass 51 of 51 with it. The CI run beside this candidate passed 1902 of
1902 in 1,356 s with three checks at a time, on a machine loaded by the release steps.
