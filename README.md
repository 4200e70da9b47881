# tokay-corr

Pre-silicon prototype of the tokay-corr array correlator on an ECP5 LFE5U-85F, speed
grade 8, CABGA756. Four LVDS links bring 16 inputs of 8-bit complex samples in 32
channels; 34 correlation lanes form all 136 baselines; each sub-integration of 32
spectra is flagged against a running median and MAD, merged into weighted integrations
and sent as UDP over RGMII. A trace of one link goes to SDR SDRAM, and a host SPI port
reaches the registers. The chip RTL (`rtl/chip`) is written as the ASIC will have it,
with its SRAMs, clock gates and dividers behind wrappers (`rtl/lib`); the FPGA shell is
in `rtl/fpga`. The Python model in `model/` defines every result bit for bit.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | design, formats, rates, admission and flagging rules, clocks and resets |
| `doc/interface.rst` | ports, register map, outcomes where requests meet |
| `doc/interface_timing.rst` | timing budget of every external interface |
| `doc/pin_plan.rst` | pins, banks, I/O standards |
| `doc/clock_reset_plan.rst` | clocks, resets, clock crossings |
| `doc/link_protocol.rst` | model check of the pause, bridge and admission protocol |
| `doc/floorplan.rst` | device grid, link regions, where the free units land, crossings out of the regions |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `runs/` | records of the runs that decided something |

## Test command

```
make test
```

This is what CI runs (`.ci/run`). It lints the RTL, runs the model's unit tests, the
unit testbenches, the top-level testbench against the model, synthesis of the whole
design with a pack-only check for the device (the 16 DQ capture registers in their I/O
cells among its checks), the constraint check, the link region check on the netlist and
the unit report with its self-test, the closure bar's self-test and the planted faults,
the kept-state checker's own test, the runner's self-tests of its trace, skew, hold and
down-period checks, a build with the minimum hold cut to 64 link clocks that must fail the
skew check, the RGMII skew check with TXC moved 1 ns either way and the two-timeout case
judged against wrong bounds, all of which must fail, the crossing check's self-test on a
small routed design and the independent crossing tests, and ends with `N passed, N failed`.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi model check of the link protocol (needs the `rumur` package), about 11 minutes on four threads; the one-event run on the chip's corner turn must finish within its 300 s limit |
| `make check-regions` | the link region check on the synthesized netlist, the packed clusters and the unit report; `make report` runs its routed part, the independent routed region check and the crossing check on every seed |
| `make flag-quality` | flag tuning and measurement on the model, about 2 minutes; exits 1 when a flag target is missed |
| `make device` | full-size flow: synthesis, place and route on four seeds, bitstream, reports |
| `make units` | synthesis that keeps the hierarchy, for utilization per unit |
| `make pack-self-test` | packs a netlist with one DQ capture register left in the fabric and requires the pack check to fail on exactly that pin |
| `make release` | everything above, plus line coverage, the smoke case and a training case on the synthesized netlist (with a copy whose MOVE of one delay cell is tied low, which must fail), the four-state run, the release list of top-level cases (with the full-length Ethernet rate case, the training cases and the largest flagged-cell count) and the full-size trace run with every word read back and the SDRAM efficiency, side by side; about 1 hour 15 minutes, ending with one line per step |
| `python3 model/flag_bound.py` | best per-cell catch of independent bursts at the rule's false-flag rate, about 1 minute |
| `TRAIN_FULL=1 bash tb/unit/link/run.sh` | the link unit benches with the trained capture's skew sweep in sixteenths of a bit |

## Releases

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | fe69923 | link input delay cells, stop ahead of each reset, first MAD per cell kind, registered Ethernet read path, one spectrum number per trace capture, clock targets from the specification, register stage in front of the 8b/10b decoders | `runs/2026-12-21-release-1.0.md` |
| 1.1 | 4af3490 | flagged-cell count in every packet (packet format version 2), closed again on the pins of 1.0 | `runs/2026-12-21-release-1.1.md` |
| 1.2 | 17976fe | trained capture on every data pair (DELAYF, per-link trainer, low-rate error rule, training registers and per-pair results), bridge count that a racing reset cannot tear, and the checks found weak in 1.1 | `runs/2026-12-21-release-1.2.md` |
| 1.3 | 85c80d5 | every realignment bounded (minimum hold of 128 us, link watchdog, FRAME_TIMEOUT and STEP clamps, link skew check in every top-level case, link skew model), SDRAM read capture in the I/O cells, TXC at 1.75 ns, training cases on three capture seeds | `runs/2026-12-22-release-1.3.md` |
| 1.4 | 70371b2 | floorplan: a region per link against its own edge, the region check, the 10 % closure bar in the device report; two frame timeouts in turn decided in the model and run at top level; watchdog freeze, per-bit DQ sweep and RGMII skew failure in CI; 6 of 8 steps passed (known issues 13 and 19) | `runs/2026-12-22-release-1.4.md` |
| 1.5 | 0fd8262 | exclusive link regions by packed cluster and by clock, with a placement time limit; every clock crossing measured against its own bound; one event decided on a model of the chip's corner turn; a training case on the netlist; 8 of 8 steps passed | `runs/2026-12-23-release-1.5.md` |

| Figure of the release run | Release 1.0 (fe69923) | Release 1.1 (4af3490) | Release 1.2 (17976fe) | Release 1.3 (85c80d5) | Release 1.4 (70371b2) | Release 1.5 (0fd8262) |
|---|---|---|---|---|---|---|
| Steps passed | 7 of 8 (per-unit table of the device step, known issue 20) | 8 of 8 | 8 of 8 | 8 of 8 | 6 of 8 (region check on seeds 3 and 4, one-event skew model run; known issues 19 and 13) | 8 of 8 |
| Seed 1: core, eth, sdram (MHz) | 82.96, 147.15, 125.50 | 78.44, 151.61, 139.04 | 78.29, 168.78, 137.14 | 79.28, 169.12, 140.39 | 81.63, 181.29, 134.17 | 84.27, 170.62, 125.19 |
| Seed 1: links 0 to 3 (MHz) | 152.72, 126.73, 170.68, 171.76 | 160.49, 137.06, 174.67, 150.90 | 141.44, 147.47, 153.73, 159.87 | 141.16, 143.80, 158.48, 148.48 | 187.79, 193.09, 188.54, 180.12 | 195.27, 189.79, 189.04, 191.42 |
| Lowest link clock of four seeds (MHz) | 123.95 (link 1, seed 3) | 134.92 (link 1, seed 4) | 135.54 (link 1, seed 3) | 121.77 (link 1, seed 2) | 180.12 (link 3, seed 1) | 178.57 (link 3, seed 2) |
| Hold violations, four seeds | 0 | 0 | 0 | 0 | 0 | 0 |
| Bitstream (bytes) | 1,260,995 | 1,266,123 | 1,324,366 | 1,328,246 | 1,340,366 | 1,338,330 |
| Link receivers LUT4 (`make units`) | 6,392 | 6,392 | 8,251 | 8,549 | 8,549 | 8,549 |
| Merge LUT4 / EBR (`make units`) | 2,938 / 36 | 3,184 / 36 | 3,193 / 36 | 3,190 / 36 | 3,190 / 36 | 3,190 / 36 |
| Line coverage | 95.5 % (2,139 of 2,240) | 95.5 % (2,159 of 2,260) | 95.1 % (2,426 of 2,552) | 95.3 % (2,460 of 2,581) | 95.3 % (2,460 of 2,581) | 95.3 % |
| Netlist smoke, four-state run | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass; training case on the netlist equal to the RTL |
| Top-level release list | 30 passed, 0 failed | 33 passed, 0 failed | 44 passed, 0 failed | 56 passed, 0 failed | 57 passed, 0 failed | 61 passed, 0 failed |
| Ethernet at N = 16, wire and UDP (Mb/s) | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 |
| Full trace: records, length at 800 Mb/s | 131,071, 0.3355 s | 131,071, 0.3355 s | 131,071, 0.3355 s, every word read back | 131,071, 0.3355 s, every word read back | 131,071, 0.3355 s, every word read back | 131,071, 0.3355 s, every word read back |
| Longest realignment in the release list | | | 615.1 us (`train_static_pair`, from the data's return) | 653.8 us (`frame_timeout_largest`, from the silence of link 2) | 653.8 us (`frame_timeout_largest`) | every realigning case within its bound |

Each release was run with `make release` as one command from a clean clone of its commit.
The status below takes its figures from the release 1.5 run (`runs/2026-12-23-release-1.5.md`)
unless a row names another record. Later commits change only documents and run records.

## Status

| Requirement | State | Evidence |
|---|---|---|
| Bit-exact with the model | met in simulation | top-level testbench, 61 cases in the release list of the release 1.5 run, every packet (flagged-cell count included) and every drained sub-integration equal to the model; every count also rebuilt from the model's per-cell flags in every case, across core resets and on the netlist smoke run, and the netlist training case reads the same 72 registers as the RTL run (`runs/2026-12-21-count-checks.md`) |
| Full size (16 inputs, 32 channels, 34 lanes, 136 baselines) | met | every top-level case and the device runs are full size |
| Sustained link rate | met in simulation | `full_rate_backlogged`: 404,412 spectra/s, 828.2 Mb/s a link, no frame lost |
| Ethernet under 300 Mb/s at N = 16 | met in simulation | 295.02 Mb/s on the wire, 281.47 Mb/s of UDP payload over eight integrations at the RGMII pins, 256 of 256 packets equal to the model, PACKETS_LOST and PACKETS_SKIPPED 0 (`ethernet_rate_n16`) |
| One link's trace for a third of a second in 256 Mbit | met in simulation | 131,071 records, 0.3355 s at 800 Mb/s, captured at 828 Mb/s through every row, bank crossing and refresh, stopped on full, and all 8,388,544 record words read back equal through the trace unit's window, 1,225 s of simulation for capture and readback in the release run (`tb/unit/trace/run_full.sh`, trace unit alone, known issue 10, `runs/2026-12-21-trace-readback.md`) |
| SDRAM at 70 % efficiency | met in simulation | payload bits over 16 bits x 100 MHz x time 97.46 % (1.559 Gb/s) with a source that never runs dry, over 3 bank crossings and 22,819 refreshes (`tb/unit/trace/run_full.sh`), and over one bank crossing in CI; a one-link capture gives 51.8 % by the same ratio, set by its 828 Mb/s, with the controller writing in 96.7 % of the cycles that have work |
| Realignment without reset under 1 ms | met in simulation | every realigning case of the release list passed its bound (1 ms, or the specification's tighter figure for its case), the longest 653.8 us (`frame_timeout_largest`, from the silence of link 2), then 615.1 us (`train_static_pair` on capture seeds 2 and 3, from the data's return, bound 745 us); the specification's worst case is 745 us (two trainings, counted from the data's return); these figures are from the release 1.4 run (`runs/2026-12-22-release-1.4.md`), and in the release 1.5 run every realigning case passed its bound again |
| Minimum hold before every return | met in simulation | `pause` held at least 128 us after every release of a link reset in every top-level case (shortest 128.0 us); unit group `hold` of `tb_link_train` (pause falls 15,361 link clocks after the release); a build with the hold cut to 64 link clocks fails the skew check in CI; planted faults 9 and 13 caught (`runs/2026-12-22-skew-check.md`, `runs/2026-12-22-hold-watchdog-unit.md`) |
| Link watchdog | met in simulation | `train_silent_pair_watchdog` (cause 8, valid 560.7 us after the silent training, bound 658 us), `link_idle_watchdog` (cause 8 every 266 +- 5 us, the other links never down), unit cases of the count's start, restart and freeze, the freeze from a count of 12,288 included; planted faults 10, 11 and 14 caught (`runs/2026-12-22-watchdog-freeze-and-dq-spread.md`) |
| Link skew of 16 spectra checked at every publish | met in simulation and in the model, for senders within the specified lag | every case of the release list, largest skew 16 spectra (`frame_timeout_largest`, `frame_timeout_lag16`, `late_first_frame_lag16` and `late_first_frame_lag15_75`); the model of the chip's corner turn holds 16 with one event (`link_skew_blocks`, 38,970,299 states in 167 s); two frame timeouts in turn are an exception of the specification with a bound of 21, and `frame_timeout_two_in_turn` reaches 19; a sender 16.5 spectra behind, outside the specified lag, reaches 17 in `late_first_frame_beyond_lag`, which requires it (known issue 13, `runs/2026-12-22-late-first-frame.md`) |
| Admission with two frame timeouts in turn | met in the model | `link_skew_two_events`: admission holds, largest lag 21 spectra (the run at 20 fails as expected), inside the margin of 32 (`runs/2026-12-22-two-timeout-admission.md`) |
| Register clamps (TRAIN_STEP 2 to 16, FRAME_TIMEOUT at most 2750) | met in simulation | register bench clamp case for every training register and FRAME_TIMEOUT; `frame_timeout_largest` reads back 2750 after a write of 7150 |
| SDRAM read window | met in the budget, figures assumed | every DQ input captured in its I/O cell on `mem_clk` (16 of 16 in the pack and routed reports), 1.68 ns of setup and 1.44 ns of hold; the round-trip sweep bench passes from 2.3 to 9.2 ns against the budget's 3.7 to 7.6 ns, and from 2.3 to 9.0 ns with the DQ bits spread over the 0.2 ns trace mismatch (`runs/2026-12-22-sdram-round-trip.md`, `runs/2026-12-22-watchdog-freeze-and-dq-spread.md`, known issue 3) |
| RGMII transmit window | met in the budget, figures assumed | TXC 1.75 ns after the data (CLKOS_FPHASE 7 in the routed configuration), margins 0.25 and 0.35 ns; the PHY-side check in every top-level case saw 1750 ps at every sampled change, and fails with TXC 1 ns early and 1 ns late in a CI self-test (`runs/2026-12-22-two-timeout-case.md`, known issue 3) |
| Trained capture on every data pair | met in simulation, budget assumed | nine top-level training cases, and three of them again on capture seeds 2 and 3 with forwarded-clock jitter: every pair's edges and chosen tap (PAIR_EYE) within one step plus the jitter of the values computed from the sender's delay and the capture model's window, no frame lost or link down outside training, no code error after it (`runs/2026-12-21-trainer-top-level.md`); unit bench `tb_link_train` 8 passed over 0.25 to 2.85 ns of skew, where the fixed delay fails outside its window (`runs/2026-12-21-trainer-unit.md`); planted fault 8 (chosen tap at the left edge) caught; tap figures assumed (known issue 1) |
| Training failure, low-rate errors and retrain as down causes | met in simulation | `train_static_pair` (cause 5, valid 603.2 us after the data returns), `train_drift_retrain` (cause 3, valid 539.0 us later), `train_retrain_command` (cause 7), unit cases `closed_eye` and `low_rate_errors` |
| A link training while the others run | met in simulation | `train_one_link_while_running`: links 0 to 2 never down, only link 3's sender drops spectra under the 100 us hold-off rule, every packet equal to the model |
| Flag quality on the model | met | worst single sub-integration after warm-up 0.177 % of noise-only cells, 0.124 % over all sub-integrations after warm-up, 100 % of one-sub-integration bursts common to all 16 inputs at ten times the noise power caught (autos and crosses, also right after warm-up); bursts independent on each input caught on 85.8 % of crosses, where the best per-cell test at the rule's 0.140 % false flags catches 94.2 % (known issue 5, `runs/2026-12-21-flag-bound.md`); K = 214 of 255 (`runs/2026-12-21-flag-first-mad.md`) |
| Flagged-cell count in every packet (format version 2) | met in simulation | model tests (`test_count`), merge unit case up to 34,680; at top level every count rebuilt from the per-cell flags, `count_one_channel` (counts only in channel 17) and `count_largest_n255` (34,680) |
| Merge growth for the count under a tenth | met | 3,190 LUT4 against 2,938 at release 1.0 (8.6 %, limit 3,231) and no EBR added, `make units` |
| Every clock met, hold too, on the committed seed and others | met on all four seeds | core 82.3 to 85.1 MHz, links 178.6 to 199.4 MHz, eth 170.6 to 192.1 MHz, sdram 120.8 to 137.7 MHz, no hold violation |
| Every clock at least 10 % above target on all four seeds | met in release 1.5 | the device report fails any clock under 1.10 times its target (a CI self-test fails a clock at 1.05 times); the closest is the SDRAM clock at 120.76 MHz on seed 2 (20.8 % above its target, 9.8 % above the bar); release 1.4 had 129.90 MHz there |
| Floorplan | met on all four seeds | exclusive link regions (`doc/floorplan.rst`): each link's packed clusters, every flip-flop on its clock and the core flip-flops that launch into it are in its box, and every other cluster is in the rest of the die; the routed region check passes on all four seeds (1,427 link-clock flip-flops a link, none outside, no foreign cell inside), and so does the independent routed check; placement has a limit of 1,800 s (486 to 497 s used) |
| Closed again on the pins of the earlier releases | met | `constraints/tc_fpga_top.lpf`, the pin table, the clock table and the PLL settings unchanged between the release commits of 1.4 and 1.5, and the LOCATE and IOBUF lines hash to the value of releases 1.0 to 1.4 (4115fb4f47a75d68) |
| Bitstream packs | met | 1,338,330 bytes from seed 1 |
| Every port pinned with its I/O standard | met | `make check-constraints`, pack check without warnings (`doc/pin_plan.rst`) |
| Link input delay in the netlist | met in the netlist, budget partly assumed | 16 DELAYF loading 11 taps, LOADN, MOVE and DIRECTION routed from logic, checked after packing in CI and in the release (`runs/2026-12-21-delayf-device.md`, known issue 1) |
| Clock targets held once | met | the flow reads the targets from the specification's clock table; a halved clock in the clock table is planted fault 6 |
| Clock crossings listed, synchronized and bounded | met | 98 crossings of the clock plan in `constraints/crossings.csv`, 77 with a bound; the crossing check in `make report` measures each on its own in the routed design and fails a seed at 90 % of a bound or on an unlisted path; largest 2.17 ns, 26.1 % of 8.33 ns (link 2 status word, seed 3); the largest clock-pair figure, core to link at 6.33 ns, is the core reset's assertion, which has no bound; CI self-test and 21 independent tests (`runs/2026-12-22-crossing-check.md`) |
| State kept through a reset frozen before it asserts | met in simulation | a stop ahead of every reset whose clock runs; kept-state checker in every top-level case, and its own test in CI (`runs/2026-12-21-reset-stop.md`); the three Ethernet holding registers with four resets aimed at their loads, each check seen to fire with the hold removed (`runs/2026-12-21-eth-reset-hold.md`); a link clock that returns at its link reset leaves the bridge pointers whole in 328 returns with a tear model (`runs/2026-12-21-bridge-torn-pointer.md`) |
| RTL assertions in the top-level testbench | met in simulation | built with `--assert`, a failed assertion is the first reason of its case; a planted packet FIFO assertion fails `smoke` (`runs/2026-12-21-top-assertions.md`) |
| Interface timing budgets | written, figures marked as assumed | `doc/interface_timing.rst`; the board matching requirement of the links is the delay range of the trained DELAYF; SDRAM and RGMII rows below |
| Line coverage of the RTL at 90 % | met | 95.3 % (2,460 of 2,581 lines) |
| Four-state run shows no unknown control output | met | `tb/release/icarus.sh`, in CI and in the release |
| Smoke test and a training case on the synthesized netlist | met | the smoke case (one integration of 32 packets, counts rebuilt from the flags) and `train_skew_jitter_short` on the synthesized netlist with the DELAYF and IDDRX2F models: 16 of 16 eye words and 56 of 56 other register reads equal to the RTL run; the copy with link 1 pair 3's MOVE tied low fails at that pair (known issue 22, `runs/2026-12-22-netlist-training.md`) |
| Link protocol model-checked | met | `make model` exits 0 in 643 s in the release run: `link_skew_blocks` (one event on the chip's corner turn, 39.0 M states, 167 s of its 300 s limit), `link_skew_two_events` (15.3 M), `link_messages` (9.2 M), `admission_pipeline` (1.4 M) and `link_skew_lag_17` pass, and nine variants fail as they must, among them `link_skew_blocks_no_rate` (no guaranteed corner-turn rate), `link_skew_blocks_beyond_lag` and `link_skew_one_spectrum_a_step` (the coarse model's corner turn, which the chip does not have) (`runs/2026-12-22-block-model.md`); nothing inside a quarter spectrum is modelled (known issue 9) |
| Planted faults caught by CI | met | 14 active faults caught, 2 listed as equivalent; row 6 is a halved clock in the clock table, rows 9 to 13 are on the minimum hold's compare and reset value and the watchdog's count and enable (row 12, on the FRAME_TIMEOUT clamp, is equivalent), row 14 a watchdog count that restarts in a stall, row 15 a link region row moved to the other edge, row 16 every row of link 3 moved to the other edge (caught by the pins and overlap tests) (`tests/faults/table.json`) |
| CI time under 20 minutes | met | 10 min 28 s (628 s) for `.ci/run` in a clean clone of 0fd8262 with an empty HOME, beside the release run; 1989 passed, 0 failed; the top-level suite is the longest check at 512 s (known issue 21) |

Utilization per unit, from the synthesis that keeps the hierarchy (`make units` in the
release 1.5 run; upper bounds, because nothing is optimized across unit boundaries),
against the estimates of the requirements:

| Unit | LUT4 | Estimate | EBR | Estimate | MULT18X18D | Estimate |
|---|---|---|---|---|---|---|---|
| LVDS link receiver and speed bridge (4) | 8,549 | 5,200 | 12 | 12 | 0 | 0 |
| Corner turn and sample broadcast | 3,210 | 3,000 | 8 | 8 | 0 | 0 |
| Correlation lanes (34) | 18,652 | 22,100 | 68 | 68 | 102 | 102 |
| Running statistics and flagging | 2,690 | 5,000 | 9 | 10 | 7 | 8 |
| Merge, integration buffer, readout | 3,190 | 2,500 | 36 | 34 | 0 | 0 |
| Ethernet MAC and packetizer | 1,135 | 2,500 | 4 | 4 | 0 | 0 |
| Trace capture and SDRAM controller | 1,360 | 3,500 | 4 | 8 | 0 | 0 |
| Host SPI port, registers, clock wrappers | 2,123 | 1,500 | 0 | 0 | 0 | 0 |
| Total | 40,909 | 45,300 | 141 | 144 | 109 | 110 |

The whole placed design uses 40,030 of 83,640 TRELLIS_COMB, 33,293 flip-flops, 141 of
208 DP16KD and 109 of 156 MULT18X18D (seed 1). The device synthesis keeps the hierarchy of
the link units, which costs 215 LUT4 against the flat synthesis of release 1.3.

Clocks of the release 1.5 run, routed MHz on each seed (bar: 1.10 times the target, core
60.5, Ethernet 137.5, SDRAM 110, links 132), with the routed region check and the largest
bounded crossing of each seed:

| Seed | core | eth | sdram | link 0 | link 1 | link 2 | link 3 | hold violations | region check | largest crossing |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 84.27 | 170.62 | 125.19 | 195.27 | 189.79 | 189.04 | 191.42 | 0 | pass | 2.11 ns, 25.3 % (link 2 result word) |
| 2 | 84.33 | 187.20 | 120.76 | 186.88 | 186.64 | 188.93 | 178.57 | 0 | pass | 1.94 ns, 23.3 % (link 2 write pointer) |
| 3 | 82.25 | 192.12 | 137.72 | 196.00 | 191.09 | 192.86 | 181.46 | 0 | pass | 2.17 ns, 26.1 % (link 2 status) |
| 4 | 85.14 | 178.57 | 125.66 | 199.40 | 187.86 | 184.33 | 188.54 | 0 | pass | 2.09 ns, 25.1 % (link 0 status) |

Release 1.4 (`runs/2026-12-22-release-1.4.md`) had core 81.63 to 88.38 MHz, SDRAM 129.90 to
140.85 MHz and links 180.12 to 195.08 MHz on the same seeds, before the regions became
exclusive.

## Floorplan

The hand-off has three plans: the pin and bank plan (`doc/pin_plan.rst`), the clock and
reset plan (`doc/clock_reset_plan.rst`) and the floorplan (`doc/floorplan.rst`). The
floorplan gives each link a region against its own edge, from `constraints/regions.csv`.
The regions are exclusive: a link's packed clusters, every flip-flop on its divided clock
and the core flip-flops that launch a crossing into it are in its box, and every other
cluster is in the rest of the die.

| Region | Columns | Rows | Holds | Cells, routed fill (every seed) |
|---|---|---|---|---|
| link0 | 0 to 25 | 46 to 66 | link 0 receiver, trainer, counters, bridge write side and its 3 EBR (row 46), link-clock flip-flops, crossing sources | 3,141 cells, 43.3 % of LUT4 sites |
| link1 | 0 to 20 | 67 to 92 | the same for link 1 (EBR rows 70 and 82) | 3,133, 43.0 % |
| link2 | 101 to 126 | 46 to 66 | the same for link 2 (EBR row 46) | 3,131, 43.0 % |
| link3 | 106 to 126 | 67 to 92 | the same for link 3 (EBR rows 70 and 82) | 3,135, 43.1 % |

## Known issues

Each item says why it is open.

1. nextpnr does not time the paths from the pins into the IDDRX2F cells or from the fabric
   into the DELAYF controls. The 25 ps tap, the 128 taps, the 11 taps that LOADN restores
   and the settling time of 32 link clocks are taken from the vendor's simulation library,
   and the 0.32 ns setup and hold from the High-Speed I/O guide's figures as the budget
   assumes them, so the trained capture window rests on the budget in
   `doc/interface_timing.rst` (0.58 ns either side at the worst offset after training).
2. The link trainer is 291 LUT4 a link (231 LUT4 and 30 CCU2C with the hierarchy kept)
   against the plan's 150 to 250 (`runs/2026-12-21-trainer-ooc.md`). The registered
   inputs, the result handshake of 89 bits and the per-pair ring of results account for
   most of it. The minimum hold, the watchdog and the two registered trainer compares of
   release 1.3 add about 75 LUT4 a link (8,549 LUT4 for four links against 8,251).
3. nextpnr does not time the SDRAM read capture or RGMII transmit at the pins. With the DQ
   inputs captured in their I/O cells the read window leaves 1.68 ns of setup and 1.44 ns
   of hold, and TXC at 1.75 ns leaves 0.25 and 0.35 ns, but the I/O cell figures come from
   the single corner of the Trellis timing model and stay assumed. The round-trip sweep
   bench passes from 2.3 to 9.2 ns with one delay on all 16 DQ bits, and from 2.3 to 9.0 ns
   (earliest bit) with the bits spread over the budget's 0.2 ns trace mismatch in two
   patterns (`runs/2026-12-22-watchdog-freeze-and-dq-spread.md`), but its command and clock
   paths are ideal and its data is valid exactly at tAC. The RGMII skew check at the PHY
   sees the PLL phase only (no cell or board mismatch); CI sees it fail with TXC 1 ns early
   and 1 ns late. `make pack-self-test`, which packs a netlist with one DQ register left in
   the fabric and must see the pack check fail, runs outside CI; CI runs the check on two
   edited copies of the packed netlist.
4. The static placer never finished out of context on units with block RAM (one EBR
   stays stacked on another), so those unit figures, and every out-of-context figure of
   the link with the trainer, come from the HeAP placer. The whole design places with the
   static placer.
5. Bursts that are independent on each input are caught on every auto but on only 85.8 %
   of crosses. No rule that looks at one cell can catch 99 % of them, because the burst
   leaves the cross sum at zero mean and its power keeps an exponential spread. At the
   0.140 % of noise crosses that K = 214 flags, the best per-cell test catches 94.2 %, and
   96.0 % at 1 % (`python3 model/flag_bound.py`, `runs/2026-12-21-flag-bound.md`). The
   wandering threshold of the running median and MAD costs 3.9 points of the gap, and the
   measurement layout, with a burst every fourth sub-integration raising the MAD before the
   next, costs 4.5. K = 214 is set by the zero-input recovery: K = 133 would catch 90.6 %,
   but the top-level case `zero_input_then_noise` failed with it. A burst on one input only
   is caught on 25.1 % of that input's crosses. Flag quality was measured at one noise
   level with equal input powers.
6. An input that sends zeros at start-up keeps the array over 1 % flagged for 31
   sub-integrations after its noise starts, and its own cells for 36, because its MAD
   grows from the floor by a quarter each sub-integration.
7. The link receivers use more LUT4 than the estimate (see the utilization table), mostly
   in the deskew queues and now the trainers, and the merge uses 36 EBRs against 34 (its
   two banks need separate ports).
8. Cells whose links are invalid carry stale sums in the lanes; they are never used,
   but they can be unknown in a four-state simulation.
9. The Murphi models leave out the slot-level FIFO pointers, core reset, the run bit and
   the START term. The coarse link skew models count time in whole spectra and the block
   model in quarter spectra, so nothing shorter (the pause's reaction, the deskew, the
   restart period) is in them, and liveness is argued, not machine-checked.
10. The full-size trace run reads back every stored word, but on the trace unit alone.
    Through the corner turn and the SPI window only 40 records are compared
    (`trace_capture_gap`). The SDRAM efficiency is measured with the bench in place of the
    capture on the core side of the trace FIFO, because the capture cannot be held off and
    stops on overrun when it is offered more than the SDRAM takes.
11. PACKETS_SENT restarts from zero after an Ethernet reset.
12. A lost PLL lock resets its domains with no stop ahead of the reset. A lost core lock
    therefore also resets the Ethernet domain, which empties the packet FIFO. A lost
    Ethernet lock can drop one packet and show one wrong PACKETS_SENT value. A link clock
    that stops for more than eight core cycles and returns just as its link reset asserts
    can leave a wrong LINK_FRAMES_GOOD, LINK_FRAMES_BAD or LINK_CODE_ERRORS value. The
    bridge's pointers stay whole, because a publish changes a single flop of its Gray
    count (`runs/2026-12-21-bridge-torn-pointer.md`); that rests on the racing flop
    settling within the rest of its period, which no simulation can show.
13. Senders are checked against the link skew only within the specified lag of 0 to 16
    spectra behind the time base, parts of a spectrum included. Within that lag one event
    holds the 16-spectrum bound on the chip's corner turn: `link_skew_blocks` lets one pair
    go silent at any step and its link go down by the frame timeout at the clamp or earlier
    by any other rule, and keeps every frame within 16 over 38,970,299 states (167 s of the
    300 s limit on four threads in the release 1.5 run; `runs/2026-12-22-block-model.md`).
    The one-event run has less than half of its time limit to spare, so a slower or busier
    machine can cut it off, and `make model` then fails. With the early down left out it
    also holds at every FRAME_TIMEOUT tried from 16 to 92 steps (10.2 to 58.9 us) and reaches
    17 from 93 steps (59.5 us), 8.3 us above the clamp; values between those tried were not
    run. A sender beyond the lag reaches 17 with one event, because a returning sender
    resumes at its current spectrum, whose start may lie a spectrum back.
    `link_skew_blocks_beyond_lag` must fail on it, and `late_first_frame_beyond_lag`
    (release list, link 1 16.5 spectra behind) requires exactly 17 at one reset moment, with
    its bound raised to 17, so a change of timing that moves it out of that window fails
    the case. Its counterparts at 16 and 15.75 spectra stay within 16 at four reset moments
    across a spectrum (`runs/2026-12-22-late-first-frame.md`). The block model's times are
    rounded up to quarter-spectrum steps to make it harsher than the chip, which is argued,
    not proven. Lags between 0 and 16, clock drift, a fourth link and more than one event
    are not in the block model. Two frame timeouts in turn are decided for senders that
    start at lag 0: admission holds and the largest lag is 21 (`link_skew_two_events`, 15.3
    million states), inside the admission margin of 32. The top-level case
    `frame_timeout_two_in_turn` reaches 19 spectra, and a variant with link 3 on link 0's
    time base reached 21. The top-level skew check is not made on the netlist, which has no
    probes.
14. The watchdog adds its 136.5 us to a realignment of a link that never publishes (658 us
    from the end of the training for a pair silent after the sweep), and a sender that idles
    on purpose costs a realignment every 266 us with training disabled and 376 us with it.
    The freeze of the count during a FIFO stall is now tested from a count of 12,288
    (planted fault 14, a count that restarts, is caught), but the long stall is made by
    forcing `fill_high` in the bench, because nothing in the RTL holds it for long without
    a publish; only a 170-clock stall comes from the bridge itself.
    `train_silent_pair_watchdog` depends on the trainer's present timing, because its pair
    goes static in a window of 1.2 us between the sweep and the last lock, and only its
    expected cause 8 would show a change.
15. The Ethernet unit's worst path is the packet RAM output, which has no output register,
    into the MAC's `fetched_word`, so its margin depends on where the RAM blocks are placed.
    Nothing in the flow checks the logic depth of the read enable, which the read-path change
    brought to one LUT.
16. The per-unit synthesis flattens the trace unit into one module, because ABC9 stops on
    an internal assertion (`Abc_LitIsCompl`) when `tc_trace_capture` is mapped alone.
    The device synthesis, which flattens everything but the link units, maps it without
    trouble.
17. The gate-level simulation needs our own DP16KD model, because the installed cell
    library declares the block RAM as an empty blackbox; the netlist scripts check that
    our model is the one used.
18. The model tests of the flagged-cell count do not cover the Ethernet reset or an
    abandoned readout, because the model has no readout timing; the top-level cases for
    those compare every packet, count included. The largest count (34,680) is reached at
    top level only in the release list (`count_largest_n255`), not in CI.
19. Release 1.0 missed the 10 % margin on its committed seed (link 1 at 126.73 MHz), and
    release 1.3 kept only 1.5 % on link 1 of seed 2 (121.77 MHz), because the placer spread
    the left links across the die. The link regions of release 1.4 fixed that, but 3 and 1
    link 1 LUTs sat one row outside their region on seeds 3 and 4: the annealing refinement
    after the static placer swaps a lone cell out of its region without testing it
    (`runs/2026-12-22-region-strays-cause.md`). Every placed cell now has a region, and the
    regions do not overlap. On all four seeds of the release 1.5 run no cell is outside its
    region and every clock is at least 9.8 % above its bar (lowest: SDRAM 120.76 MHz on seed
    2, against 129.90 MHz in release 1.4). What remains: the regions are 43 % full instead
    of the planned 60 %, and since free logic may not use their spare tiles it packs against
    their inner edges. Router1 took up to 3,196 s a seed (against at most 1,267 s in release
    1.4), which makes the device step 74 minutes, for a cause not confirmed. The SDRAM clock
    moves between 120.8 and 137.7 MHz from seed to seed with nothing placed for it, and why
    it lost about 9 MHz on its worst seed was not traced.
20. The release 1.0 run's device step stopped at the per-unit table, because the report
    script had no unit for the new reset stop module (`tc_reset_stop`), after every seed, the
    bitstream and the clock report had finished. The table in its record comes from
    re-reading that run's own synthesis output with the script of release 1.1, whose run
    printed its table itself.
21. The DELAYF and IDDRX2F models with timing about halve the speed of the top-level
    simulation, and the minimum hold adds 128 us to every realignment in simulated time,
    so the CI time grew (see the status table).
22. The training cases run on the capture model's seeds 1 to 3, with forwarded-clock jitter
    on seeds 2 and 3 (release list), and the register clamps have a unit case. Only
    `train_skew_jitter_short` runs on the synthesized netlist, in the release's netlist step,
    with every pair delayed, 40 ps of edge jitter and capture seed 1. There its 16 eye words
    and 56 other register reads equal those of the RTL run, and its 21 packets equal the RTL
    run's, which equal the model (`runs/2026-12-22-netlist-training.md`). A copy of the
    netlist with the DELAYF MOVE of link 1 pair 3 tied low must fail that comparison, and it
    fails at that pair only. That copy passes the packet comparison, because the stuck delay
    of 11 taps lies inside the pair's eye, so only the eye words catch it; a stuck pair
    whose tap 11 lies outside its eye was not run. Retraining, drift, failed trainings and
    forwarded-clock jitter do not run on the netlist. The capture model's draws match the
    RTL only while synthesis keeps the I/O cells' instance names. The step takes about 15
    minutes on three cores, so it stays out of CI.
23. The region check measures the bridge write side and the link control by their
    link-clock side (flip-flops on the link clock, block RAMs and the logic that feeds them).
    At least 90 % of that side must be in the region, and it must hold at least a fifth of
    the part's flip-flops in the unit report. Names still decide most membership. Yosys
    names cells after arbitrary nets, so a unit pattern can take cells of the other clock:
    the counters row puts 99 core-clock counter copies into each link region. The cluster
    model (flip-flop on DI, carry chains, wide-function and distributed-RAM cells) is read
    from nextpnr 0.11.1's packer source and cannot be checked against nextpnr, whose Python
    interface does not expose clusters, so a cluster formed in another way would hang the
    legaliser until the 1,800 s placement limit. Planted fault 16 (every row of a region
    moved to the other edge) reaches the pins and overlap tests; fault 15 (one row) is still
    caught by the table's consistency test.
24. `make model` depends on the links of the skew model staying symmetric, because rumur's
    default symmetry reduction gives a wrong pass on an asymmetric model (the cause of the
    old one-event pass in known issue 13). Of the model's own assertions, the watchdog and
    bridge overflow checks were seen to fire only on earlier broken copies.
25. The crossing check has limits. The Ethernet stop synchronizer takes the OR of the core
    and Ethernet stops through a LUT (`tc_chip`), the only synchronized crossing with logic
    ahead of its first flop, which can glitch when one stop falls as the other rises; the
    check measures it but does not flag it. Many patterns of `constraints/crossings.csv`
    rest on names that synthesis takes from nearby nets, and the handshake words use `*` as
    their capture, so a capture pattern that also matches unconnected flops passes (a
    synthesis change that renames a launch or capture fails the check loudly). The figures
    come from nextpnr's single timing corner without clock skew, with 0 setup on the M
    input; pins, PLL lock and the delay-line flags are measured but left out of the search
    for unlisted paths, and the STOP and reset pins of the edge clock cells are measured
    without a setup time. The CI self-test design is routed with the default placer, not
    the static one. The check adds about 80 s a seed to `make report`.
26. The routed region checks count, and do not fail, the fixed-site cells inside a box (the
    other link's clock pin and clock cells of that edge in links 0 and 2), the two LUTs of
    each link's I/O wrapper and the packer's carry cells of the link's own chains. The
    independent check finds the link clocks by the dividers' instance names.
