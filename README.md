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

This is what CI runs (`.ci/run`). It lints the RTL, runs the model's unit tests, the unit
testbenches, the top-level testbench against the model, synthesis of the whole design with
a pack-only check for the device (the 16 DQ capture registers and every SDRAM output and
enable register in their I/O cells among its checks), the constraint check, the link
region check on the netlist and the unit report with its self-test, the closure bar's
self-test and the planted faults, the kept-state checker's own test, the runner's
self-tests of its trace, skew, hold and down-period checks, a build with the minimum hold
cut to 64 link clocks that must fail the skew check, the RGMII skew check with TXC moved 1
ns either way and the two-timeout case judged against wrong bounds, all of which must
fail, the crossing check's self-test on a small routed design, the independent crossing
tests and the check of every known-issue reference with its self-test, and ends with `N
passed, N failed`.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi model check of the link protocol (needs the `rumur` package), about 6 minutes on four threads; every run must be decided within its 300 s limit, and each takes 45 s or less beside the device step |
| `make check-regions` | the link region check on the synthesized netlist, the packed clusters and the unit report; `make report` runs its routed part (with the block RAM site group), the independent routed region check and the crossing check on every seed |
| `make flag-quality` | flag tuning and measurement on the model, about 2 minutes; exits 1 when a flag target is missed |
| `make device` | full-size flow: synthesis, place and route on four seeds, bitstream, reports |
| `make units` | synthesis that keeps the hierarchy, for utilization per unit |
| `make pack-self-test` | packs netlists with the I/O registers of `sdram_dq[5]` (capture, data and enable) and of `sdram_a[7]` left in the fabric and requires the pack check to fail on exactly that pin |
| `make release` | everything above, plus line coverage, the smoke case and a training case on the synthesized netlist (with a copy whose MOVE of one delay cell is tied low, which must fail), the four-state run, the release list of top-level cases (with the full-length Ethernet rate case, the training cases and the largest flagged-cell count) and the full-size trace run with every word read back and the SDRAM efficiency, side by side; about 35 minutes, ending with one line per step |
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
| 1.6 | 5619165 | the Ethernet stop synchronizer fed from a flip-flop and a glitch rule in the crossing check; link regions at their planned fill and block RAM sites of their own for the merge buffers and the packet FIFO, checked in CI and after routing, router1 at most 449 s a seed; the trace FIFO's prefetch (SDRAM clock at least 142.13 MHz); model runs split to finish within 45 s; sender schedule in the interface description; 8 of 8 steps passed | `runs/2026-12-23-release-1.6.md` |
| 1.7 | 0b301ef | SPI read-ahead without side effects (SUBINT_HI, TRACE_STOP_HI, refused window reads); the packet FIFO's write side cleared from a synchronized Ethernet reset, with a reset-domain rule in the crossing check; every SDRAM output and enable register in its I/O cell, checked at pack and route; 8 of 8 steps passed | `runs/2026-12-24-release-1.7.md` |

| Figure of the release run | Release 1.0 (fe69923) | Release 1.1 (4af3490) | Release 1.2 (17976fe) | Release 1.3 (85c80d5) | Release 1.4 (70371b2) | Release 1.5 (0fd8262) | Release 1.6 (5619165) | Release 1.7 (0b301ef) |
|---|---|---|---|---|---|---|---|---|
| Steps passed | 7 of 8 (per-unit table of the device step, known issue 20) | 8 of 8 | 8 of 8 | 8 of 8 | 6 of 8 (region check on seeds 3 and 4, one-event skew model run; known issues 19 and 13) | 8 of 8 | 8 of 8 | 8 of 8 |
| Seed 1: core, eth, sdram (MHz) | 82.96, 147.15, 125.50 | 78.44, 151.61, 139.04 | 78.29, 168.78, 137.14 | 79.28, 169.12, 140.39 | 81.63, 181.29, 134.17 | 84.27, 170.62, 125.19 | 86.51, 162.47, 156.25 | 85.77, 173.04, 133.73 |
| Seed 1: links 0 to 3 (MHz) | 152.72, 126.73, 170.68, 171.76 | 160.49, 137.06, 174.67, 150.90 | 141.44, 147.47, 153.73, 159.87 | 141.16, 143.80, 158.48, 148.48 | 187.79, 193.09, 188.54, 180.12 | 195.27, 189.79, 189.04, 191.42 | 190.33, 178.51, 189.72, 170.59 | 190.19, 184.37, 200.96, 189.25 |
| Lowest link clock of four seeds (MHz) | 123.95 (link 1, seed 3) | 134.92 (link 1, seed 4) | 135.54 (link 1, seed 3) | 121.77 (link 1, seed 2) | 180.12 (link 3, seed 1) | 178.57 (link 3, seed 2) | 170.59 (link 3, seed 1) | 175.32 (link 3, seed 2) |
| Hold violations, four seeds | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Bitstream (bytes) | 1,260,995 | 1,266,123 | 1,324,366 | 1,328,246 | 1,340,366 | 1,338,330 | 1,320,123 | 1,331,886 |
| Link receivers LUT4 (`make units`) | 6,392 | 6,392 | 8,251 | 8,549 | 8,549 | 8,549 | 8,553 | 8,952 |
| Merge LUT4 / EBR (`make units`) | 2,938 / 36 | 3,184 / 36 | 3,193 / 36 | 3,190 / 36 | 3,190 / 36 | 3,190 / 36 | 3,190 / 36 | 3,190 / 36 |
| Line coverage | 95.5 % (2,139 of 2,240) | 95.5 % (2,159 of 2,260) | 95.1 % (2,426 of 2,552) | 95.3 % (2,460 of 2,581) | 95.3 % (2,460 of 2,581) | 95.3 % | 95.4 % (2,483 of 2,604) | 95.8 % (2,564 of 2,677) |
| Netlist smoke, four-state run | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass; training case on the netlist equal to the RTL | pass, pass; training case on the netlist equal to the RTL | pass, pass; training case on the netlist equal to the RTL |
| Top-level release list | 30 passed, 0 failed | 33 passed, 0 failed | 44 passed, 0 failed | 56 passed, 0 failed | 57 passed, 0 failed | 61 passed, 0 failed | 61 passed, 0 failed | 64 passed, 0 failed |
| Ethernet at N = 16, wire and UDP (Mb/s) | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 |
| Full trace: records, length at 800 Mb/s | 131,071, 0.3355 s | 131,071, 0.3355 s | 131,071, 0.3355 s, every word read back | 131,071, 0.3355 s, every word read back | 131,071, 0.3355 s, every word read back | 131,071, 0.3355 s, every word read back | 131,071, 0.3355 s, every word read back | 131,071, 0.3355 s, every word read back |
| Longest realignment in the release list | | | 615.1 us (`train_static_pair`, from the data's return) | 653.8 us (`frame_timeout_largest`, from the silence of link 2) | 653.8 us (`frame_timeout_largest`) | every realigning case within its bound | every realigning case within its bound | every realigning case within its bound |

Each release was run with `make release` as one command from a clean clone of its commit.
The status below takes its figures from the release 1.7 run (`runs/2026-12-24-release-1.7.md`)
unless a row names another record. Later commits change only documents and run records.

## Status

Release 1.7 passed all eight steps of `make release`, and no requirement is missed
outright. The first table lists what is met only in part or only on assumed figures, with
the known issue that gives its cost and best figure. The second gives the state and the
evidence of every requirement.

| Open point | Where it stands | Detail |
|---|---|---|
| Bursts independent on each input | partly met, 85.8 % of crosses caught (the 99 % target is set for bursts common to all inputs, which are all caught) | known issue 5 |
| Flags after an input that starts with zeros | the array stays over 1 % flagged for 31 sub-integrations after the noise starts | known issue 6 |
| Link skew of 16 spectra | met only for senders within the specified lag, and a sender beyond it reaches 17 | known issue 13 |
| Trained link capture | met in simulation on assumed tap, setup and hold figures | known issue 1 |
| SDRAM read, SDRAM output and RGMII transmit windows | met in the budget on assumed I/O cell figures, not timed by nextpnr | known issue 3 |
| Full trace readback | every word read back on the trace unit alone, 40 records through the corner turn and the SPI window | known issue 10 |
| Closure margin and run time | every clock above its bar on four seeds, the SDRAM clock by 1.0 % (111.15 MHz on seed 3) and the Ethernet clock by 10.2 % (151.49 MHz on seed 4), the others by at least 32 %; router1 at most 432 s a seed | known issues 15 and 19 |
| Clock crossings | the crossing table names flip-flops by synthesized names, so an RTL change that renames them fails the check until the table is written again, and the link flip-flops that the reset-domain rule would fail are argued, not checked | known issue 25 |
| Netlist simulation | one training case, with retraining, drift and forwarded-clock jitter on the RTL only | known issue 22 |
| Unit sizes | link receivers 8,952 LUT4 against 5,200, merge 36 EBR against 34 | known issues 2 and 7 |

| Requirement | State | Evidence |
|---|---|---|
| Bit-exact with the model | met in simulation | 64 of 64 release-list cases equal to the model, counts included, and the netlist training case reads the same 72 registers as the RTL (`runs/2026-12-21-count-checks.md`) |
| Full size (16 inputs, 32 channels, 34 lanes, 136 baselines) | met | every top-level case and the device runs are full size |
| Sustained link rate | met in simulation | 828.2 Mb/s a link, no frame lost, `full_rate_backlogged` (`runs/2026-12-21-full-length-rates.md`) |
| Ethernet under 300 Mb/s at N = 16 | met in simulation | 295.02 Mb/s on the wire (281.47 Mb/s of UDP payload), `ethernet_rate_n16` (`runs/2026-12-21-full-length-rates.md`) |
| One link's trace for a third of a second in 256 Mbit | met in simulation, trace unit alone | 131,071 records, 0.3355 s at 800 Mb/s, all 8,388,544 words read back, `tb/unit/trace/run_full.sh` (known issue 10, `runs/2026-12-21-trace-readback.md`) |
| SDRAM at 70 % efficiency | met in simulation | 97.46 % (1.559 Gb/s) with a source that never runs dry, 51.8 % for a one-link capture at 828 Mb/s (known issue 10, `runs/2026-12-21-trace-readback.md`) |
| Realignment without reset under 1 ms | met in simulation | every realigning case within its bound in release 1.7, longest 653.8 us (`frame_timeout_largest`) in release 1.4 against the specification's worst case of 745 us (`runs/2026-12-22-release-1.4.md`) |
| Minimum hold before every return | met in simulation | shortest hold 128.0 us in every top-level case, a build with the hold cut to 64 link clocks fails the skew check in CI, planted faults 9 and 13 (`runs/2026-12-22-skew-check.md`, `runs/2026-12-22-hold-watchdog-unit.md`) |
| Link watchdog | met in simulation | `train_silent_pair_watchdog` valid after 560.7 us (bound 658 us), `link_idle_watchdog` every 266 us, planted faults 10, 11 and 14 (known issue 14, `runs/2026-12-22-watchdog-freeze-and-dq-spread.md`) |
| Link skew of 16 spectra checked at every publish | met in simulation and in the model, for senders within the specified lag | largest 16 spectra in the release list, `link_skew_blocks` holds 16 with one event, beyond the lag 17, two frame timeouts in turn 19 of 21 (known issue 13, `runs/2026-12-22-late-first-frame.md`) |
| Admission with two frame timeouts in turn | met in the model | `link_skew_two_events`, largest lag 21 spectra inside the margin of 32 (`runs/2026-12-22-two-timeout-admission.md`) |
| Register clamps (TRAIN_STEP 2 to 16, FRAME_TIMEOUT at most 2750) | met in simulation | register bench clamp cases, `frame_timeout_largest` reads back 2750 after a write of 7150 (`runs/2026-12-22-hold-watchdog-unit.md`, `runs/2026-12-22-skew-check.md`) |
| SDRAM read window | met in the budget, figures assumed | 1.68 ns of setup and 1.44 ns of hold with every DQ input in its I/O cell, sweep bench passing 2.3 to 9.2 ns against 3.7 to 7.6 ns (known issue 3, `runs/2026-12-22-sdram-round-trip.md`) |
| SDRAM command, address and write timing | met in the budget, figures assumed | every output and enable register in the I/O cell of its pin on `mem_clk`, like CLK's output DDR cell, checked at pack in CI and on every routed seed, 1.3 ns of setup margin at the SDRAM on the assumed -0.5 to 2.0 ns between a pin and CLK (known issue 3, `runs/2026-12-24-sdram-output-registers.md`) |
| Host reads | met in simulation | a word fetched ahead latches SUBINT_HI or TRACE_STOP_HI and counts a refused window read only once the host clocks its first bit, three CI cases that fail on release 1.6 (`runs/2026-12-24-spi-read-ahead.md`) |
| RGMII transmit window | met in the budget, figures assumed | TXC 1.75 ns after the data, margins 0.25 and 0.35 ns, PHY-side check in every top-level case, failing at 1 ns either way in CI (known issue 3, `runs/2026-12-22-rgmii-skew.md`, `runs/2026-12-22-two-timeout-case.md`) |
| Trained capture on every data pair | met in simulation, budget assumed | every pair's edges and tap within one step and the jitter of the computed values in nine training cases, `tb_link_train` over 0.25 to 2.85 ns of skew, planted fault 8 (known issue 1, `runs/2026-12-21-trainer-top-level.md`, `runs/2026-12-21-trainer-unit.md`) |
| Training failure, low-rate errors and retrain as down causes | met in simulation | `train_static_pair` (cause 5), `train_drift_retrain` (cause 3), `train_retrain_command` (cause 7), unit cases `closed_eye` and `low_rate_errors` (`runs/2026-12-21-trainer-top-level.md`, `runs/2026-12-22-skew-check.md`) |
| A link training while the others run | met in simulation | `train_one_link_while_running`, links 0 to 2 never down, every packet equal to the model (`runs/2026-12-21-trainer-top-level.md`) |
| Flag quality on the model | met for bursts common to all inputs | 0.177 % of noise-only cells flagged in the worst sub-integration after warm-up, 100 % of common bursts caught, independent bursts 85.8 % of crosses (known issue 5, `runs/2026-12-21-flag-first-mad.md`) |
| Flagged-cell count in every packet (format version 2) | met in simulation | every count rebuilt from the per-cell flags at top level, largest 34,680 in `count_largest_n255` (`runs/2026-12-21-count-checks.md`) |
| Merge growth for the count under a tenth | met | 3,190 LUT4 against 2,938 at release 1.0 (8.6 %, limit 3,231) and no EBR added, `make units` |
| Every clock met, hold too, on the committed seed and others | met on all four seeds | lowest core 85.56, eth 151.49, sdram 111.15 and link 175.32 MHz, no hold violation (clock table below) |
| Every clock at least 10 % above target on all four seeds | met | closest the SDRAM clock at 111.15 MHz on seed 3, 1.0 % above its bar, and a CI self-test fails a clock at 1.05 times its target (known issue 19) |
| Floorplan | met on all four seeds | no cell outside its region, 1,427 link-clock flip-flops a link inside, the 36 merge RAMs and the 4 packet FIFO RAMs on their own sites, the routed and the independent region checks passing, placement 392 to 496 s of its 1,800 s limit (`doc/floorplan.rst`, `runs/2026-12-23-routing-time.md`) |
| Closed again on the pins of the earlier releases | met | LOCATE and IOBUF lines hash to 4115fb4f47a75d68 as in releases 1.0 to 1.6, and the pin table, clock table and PLL settings are unchanged |
| Bitstream packs | met | 1,331,886 bytes from seed 1 |
| Every port pinned with its I/O standard | met | `make check-constraints`, pack check without warnings (`doc/pin_plan.rst`) |
| Link input delay in the netlist | met in the netlist, budget partly assumed | 16 DELAYF loading 11 taps, with LOADN, MOVE and DIRECTION from logic, checked after packing in CI (known issue 1, `runs/2026-12-21-delayf-device.md`) |
| Clock targets held once | met | the flow reads the targets from the specification's clock table, and a halved clock there is planted fault 6 |
| Clock crossings listed, synchronized and bounded | met | 98 crossings listed, 78 with a bound, largest 2.22 ns or 26.7 % of its bound (link 3 stop, seed 3), every first synchronizer flip-flop fed by its launch flip-flop alone and every reset gate an AND of named terms, no flip-flop kept through another domain's asynchronous reset taking a flip-flop that it clears except the link state argued in `constraints/reset_kept.csv`, the check failing a seed at 90 % of a bound, on a glitch or on such a path, CI self-test and 51 independent tests (known issue 25, `runs/2026-12-24-reset-domain-rule.md`, `runs/2026-12-23-glitch-rule.md`, `runs/2026-12-22-crossing-check.md`) |
| State kept through a reset frozen before it asserts | met in simulation | a stop ahead of every reset whose clock runs, the packet FIFO's write side cleared by the Ethernet reset only through a synchronizer, with assertions on its timing in every simulation, and the kept-state checker in every top-level case (known issue 12, `runs/2026-12-21-reset-stop.md`, `runs/2026-12-21-eth-reset-hold.md`, `runs/2026-12-21-bridge-torn-pointer.md`) |
| RTL assertions in the top-level testbench | met in simulation | built with `--assert`, and a planted packet FIFO assertion fails `smoke` (`runs/2026-12-21-top-assertions.md`) |
| Interface timing budgets | written, figures marked as assumed | `doc/interface_timing.rst`, where the links' board matching is the delay range of the trained DELAYF (known issues 1 and 3) |
| Line coverage of the RTL at 90 % | met | 95.8 % (2,564 of 2,677 lines) |
| Four-state run shows no unknown control output | met | `tb/release/icarus.sh`, in CI and in the release |
| Smoke test and a training case on the synthesized netlist | met | `smoke` and `train_skew_jitter_short` equal to the RTL run (16 eye words, 56 other reads), and the copy with one MOVE tied low fails at that pair (known issue 22, `runs/2026-12-22-netlist-training.md`) |
| Link protocol model-checked | met | `make model` exits 0 in 316 s beside the device step, every run decided within 44 s of its 300 s limit, the one-event run in five parts covering every configuration, and the variants that must fail failing (known issues 9 and 13, `runs/2026-12-23-model-split.md`) |
| Planted faults caught by CI | met | 15 active faults caught, among them fault 17 on the block RAM site table, rows 3 and 12 listed as equivalent (`tests/faults/table.json`) |
| CI time under 20 minutes | met | 651 s for `.ci/run` in a clean clone of 7884a7b with an empty HOME, 2150 passed, 0 failed (known issue 21) |

Utilization per unit, from the synthesis that keeps the hierarchy (`make units` in the
release 1.7 run; upper bounds, because nothing is optimized across unit boundaries, so the
synchronous clears of the handshake crossings stay in where they are tied low), against
the estimates of the requirements:

| Unit | LUT4 | Estimate | EBR | Estimate | MULT18X18D | Estimate |
|---|---|---|---|---|---|---|---|
| LVDS link receiver and speed bridge (4) | 8,952 | 5,200 | 12 | 12 | 0 | 0 |
| Corner turn and sample broadcast | 3,210 | 3,000 | 8 | 8 | 0 | 0 |
| Correlation lanes (34) | 18,652 | 22,100 | 68 | 68 | 102 | 102 |
| Running statistics and flagging | 2,690 | 5,000 | 9 | 10 | 7 | 8 |
| Merge, integration buffer, readout | 3,190 | 2,500 | 36 | 34 | 0 | 0 |
| Ethernet MAC and packetizer | 1,437 | 2,500 | 4 | 4 | 0 | 0 |
| Trace capture and SDRAM controller | 1,450 | 3,500 | 4 | 8 | 0 | 0 |
| Host SPI port, registers, clock wrappers | 2,208 | 1,500 | 0 | 0 | 0 | 0 |
| Total | 41,789 | 45,300 | 141 | 144 | 109 | 110 |

The whole placed design uses 40,152 of 83,640 TRELLIS_COMB, 33,361 flip-flops, 141 of
208 DP16KD, 109 of 156 MULT18X18D and 44 of 141 SIOLOGIC (seed 1). The device synthesis keeps the hierarchy of
the link units, which costs 215 LUT4 against the flat synthesis of release 1.3.

Clocks of the release 1.7 run, routed MHz on each seed (bar: 1.10 times the target, core
60.5, Ethernet 137.5, SDRAM 110, links 132), with the routed region check, the largest
bounded crossing and the placement and router1 times of each seed:

| Seed | core | eth | sdram | link 0 | link 1 | link 2 | link 3 | hold violations | region check | largest crossing | placement, router1 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 85.77 | 173.04 | 133.73 | 190.19 | 184.37 | 200.96 | 189.25 | 0 | pass | 2.12 ns, 25.4 % (link 2 status) | 451 s, 369 s |
| 2 | 89.88 | 177.09 | 122.22 | 188.32 | 179.63 | 181.52 | 175.32 | 0 | pass | 2.13 ns, 25.6 % (link 1 counter snapshot) | 475 s, 401 s |
| 3 | 88.53 | 189.18 | 111.15 | 192.31 | 185.91 | 200.52 | 178.67 | 0 | pass | 2.22 ns, 26.7 % (link 3 stop) | 392 s, 432 s |
| 4 | 85.56 | 151.49 | 132.22 | 188.75 | 180.05 | 198.06 | 183.99 | 0 | pass | 2.18 ns, 26.1 % (link 1 counter snapshot) | 496 s, 366 s |

Release 1.6 (`runs/2026-12-23-release-1.6.md`) had core 83.79 to 86.51 MHz, Ethernet 162.47
to 182.98 MHz, SDRAM 142.13 to 158.76 MHz and links 170.59 to 191.24 MHz on the same seeds,
with router1 taking 279 to 449 s a seed.

## Floorplan

The hand-off has three plans: the pin and bank plan (`doc/pin_plan.rst`), the clock and
reset plan (`doc/clock_reset_plan.rst`) and the floorplan (`doc/floorplan.rst`). The
floorplan gives each link a region against its own edge, from `constraints/regions.csv`.
The regions are exclusive: a link's packed clusters, every flip-flop on its divided clock
and the core flip-flops that launch a crossing into it are in its box, and every other
cluster is in the rest of the die.

| Region | Columns | Rows | Holds | Cells, routed fill (every seed) |
|---|---|---|---|---|
| link0 | 0 to 18 | 46 to 66 | link 0 receiver, trainer, counters, bridge write side and its 3 EBR (row 46), link-clock flip-flops, crossing sources | 3,141 cells, 61.1 % of LUT4 sites |
| link1 | 0 to 15 | 67 to 92 | the same for link 1 (EBR rows 70 and 82) | 3,133, 58.4 % |
| link2 | 108 to 126 | 46 to 66 | the same for link 2 (EBR row 46) | 3,131, 60.7 % |
| link3 | 111 to 126 | 67 to 92 | the same for link 3 (EBR rows 70 and 82) | 3,135, 58.5 % |

The merge unit's 36 block RAMs and the packet FIFO's 4 have 47 sites of their own on EBR
rows 46, 70 and 82, columns 16 to 52 (`constraints/ram_sites.csv`), because the seeds that
strung the merge RAMs along one row across the register file or the lane banks took
router1 up to 3,196 s (`runs/2026-12-23-routing-time.md`). The table gives each unit's
count of RAMs, and CI, the pre-place script and the routed checks fail any other count.

The region fills above are those of release 1.7, the same as in release 1.6. The tables in
`doc/floorplan.rst` of where the units land and of the crossings out of the regions are
from seed 1 of release 1.6 and were not drawn again for release 1.7 (known issue 23).

## Known issues

Each item says what is open, what it costs a user of the prototype, its best figure and
the run record that holds the detail. The numbers stay fixed, because the tables and run
records cite them, and an item that a release closed keeps its number as one line.

1. nextpnr does not time the pins into the IDDRX2F cells or the fabric into the DELAYF
   controls, and the tap, settling, setup and hold figures of the link capture come from the
   vendor's simulation library and the High-Speed I/O guide. The capture margin on a board
   is therefore known only from the budget, 0.58 ns either side at the worst offset after
   training (`doc/interface_timing.rst`, `runs/2026-12-21-delayf-device.md`).
2. The link trainer is 291 LUT4 a link against the plan's 150 to 250, mostly in its
   registered inputs, its result handshake of 89 bits and the per-pair ring of results. The
   minimum hold, the watchdog and the two registered trainer compares of release 1.3 add
   about 75 LUT4 a link (8,549 LUT4 for four links against 8,251). It costs device room only
   (`runs/2026-12-21-trainer-ooc.md`, `runs/2026-12-22-release-1.3.md`).
3. nextpnr does not time the SDRAM read capture or RGMII transmit at the pins, so both
   windows are met only in the budget, on I/O cell figures from the single corner of the
   Trellis timing model (1.68 ns of setup and 1.44 ns of hold on DQ, 0.25 and 0.35 ns around
   TXC). Their margin on a board is therefore assumed. The SDRAM outputs leave I/O cell
   registers on `mem_clk` like CLK, checked on every seed, but nextpnr gives no delay from
   an I/O cell register to its pad, so the budget's -0.5 to 2.0 ns between a pin and CLK
   stays assumed (`runs/2026-12-24-sdram-output-registers.md`). The sweep bench has ideal command and
   clock paths, the RGMII check sees the PLL phase alone, and `make pack-self-test` runs
   outside CI (`runs/2026-12-22-watchdog-freeze-and-dq-spread.md`,
   `runs/2026-12-22-rgmii-skew.md`, `runs/2026-12-22-sdram-io-capture.md`).
4. The static placer never finished out of context on units with block RAM (one EBR stays
   stacked on another), so those unit figures, and every out-of-context figure of the link
   with the trainer, come from the HeAP placer and not from the static placer that places
   the whole design (`runs/2026-12-21-trainer-ooc.md`, `runs/2026-12-22-hold-watchdog-ooc.md`).
5. Bursts that are independent on each input are caught on every auto but on only 85.8 % of
   crosses, so about one in seven such crosses goes into the integration unflagged. No rule
   that looks at one cell can reach 99 % on them, and the best one catches 94.2 % at the
   rule's false-flag rate. K = 214 is held up by the zero-input recovery, and flag quality
   was measured at one noise level with equal input powers (`runs/2026-12-21-flag-bound.md`).
6. An input that sends zeros at start-up keeps the array over 1 % flagged for 31
   sub-integrations after its noise starts, and its own cells for 36, because its MAD grows
   from the floor by a quarter each sub-integration. The integrations of that time carry
   lower weights (`runs/2026-12-21-flag-first-mad.md`).
7. The link receivers use 8,952 LUT4 against the estimate of 5,200 in the per-unit
   synthesis, mostly in the deskew queues and the trainers, and about 400 of them in the
   synchronous clears of the training result crossings, which only that synthesis keeps.
   The merge uses 36 EBRs against 34, because its two banks need separate ports. The whole design still fits (utilization table above).
8. Cells whose links are invalid carry stale sums in the lanes. They are never used, but
   they can be unknown in a four-state simulation.
9. The Murphi models leave out the slot-level FIFO pointers, core reset, the run bit and
   the START term. The coarse link skew models count time in whole spectra and the block
   model in quarter spectra, so nothing shorter (the pause's reaction, the deskew, the
   restart period) is checked there, and liveness is argued, not machine-checked
   (`runs/2026-12-21-protocol-model.md`, `runs/2026-12-22-block-model.md`).
10. The full-size trace run reads back every stored word, but on the trace unit alone.
    Through the corner turn and the SPI window only 40 records are compared
    (`trace_capture_gap`). The SDRAM efficiency is measured with the bench in place of the
    capture on the core side of the trace FIFO, because the capture cannot be held off and stops on overrun when it is offered
    more than the SDRAM takes. Capture and readback took 1,225 s of simulation in the release
    1.3 run (`runs/2026-12-21-trace-readback.md`).
11. PACKETS_SENT restarts from zero after an Ethernet reset, so host software that counts
    packets must allow for it.
12. A lost PLL lock resets its domains with no stop ahead of the reset, so a lost core lock
    also empties the packet FIFO. A lost Ethernet lock empties it too, the packets in it count
    in no register, and PACKETS_SENT can show one wrong value. A link clock that
    stops for over eight core cycles and returns as its link reset asserts can leave one
    wrong LINK_FRAMES_GOOD, LINK_FRAMES_BAD or LINK_CODE_ERRORS value, and, if it stops in
    the cycle in which a training ends, a torn training result in PAIR_EYE and
    LINK_TRAININGS. The bridge pointers stay whole only if the racing flop settles
    within its period, which no simulation shows (`doc/clock_reset_plan.rst`,
    `runs/2026-12-21-bridge-torn-pointer.md`).
13. The link skew of 16 spectra is shown only for senders within the specified lag of 0 to 16
    spectra, parts of a spectrum included, where one event holds 16 on the chip's corner turn
    (`link_skew_blocks`, 38,970,479 states in five parts that together cover every
    configuration). A sender beyond the lag reaches 17, and two frame timeouts in turn reach
    19 at top level and 21 in the model for senders at lag 0, inside the admission margin of
    32. That two-event run now leaves out a pair that works again after staying silent
    through a realignment, which is argued, not checked, and the block model's must-fail
    variants search one configuration class each. Every model run is decided within 45 s
    beside five nextpnr jobs (`runs/2026-12-23-model-split.md`). The cuts, the rounding and
    the cases not run are listed there and in `runs/2026-12-22-block-model.md`,
    `runs/2026-12-22-late-first-frame.md` and `runs/2026-12-22-two-timeout-case.md`.
14. The watchdog adds its 136.5 us to the realignment of a link that never publishes (658 us
    from the end of the training for a pair silent after the sweep), and a sender that idles
    on purpose costs a realignment every 266 us with training disabled and 376 us with it.
    The freeze test's long stall is forced in the bench, and `train_silent_pair_watchdog`
    rests on a 1.2 us window of the trainer's timing
    (`runs/2026-12-22-watchdog-freeze-and-dq-spread.md`, `runs/2026-12-22-skew-check.md`).
15. The Ethernet clock's margin depends on where the placer puts the MAC and its RAMs. In
    release 1.7 it is 151.49 MHz on seed 4 against its bar of 137.5 MHz (10.2 % over) and
    173.04 to 189.18 MHz on the other seeds, and the seed 4 path was not traced. In release
    1.6 the worst path was the MAC's read-enable logic, spread by the placer over 25 columns
    and 36 rows (5.04 ns of routing in 6.16 ns, seed 1), and on seed 3 the packet RAM's
    output, which has no output register, straight into the FIFO's read state (4.26 ns from
    the RAM's clock).
    The packet FIFO's RAMs share the merge buffers' sites since release 1.6, because pushed
    out of those columns they set the clock at 154.18 MHz. Nothing in the flow checks the
    logic depth of the read enable, which the read-path change brought to one LUT
    (`runs/2026-12-21-eth-margin.md`, `runs/2026-12-21-ooc-eth-read.md`,
    `runs/2026-12-23-routing-time.md`).
16. The per-unit synthesis flattens the trace unit into one module, because ABC9 stops on
    an internal assertion (`Abc_LitIsCompl`) when `tc_trace_capture` is mapped alone, so the
    trace unit's figures cannot be split by module. The device synthesis maps it without
    trouble.
17. The gate-level simulation needs our own DP16KD model, because the installed cell
    library declares the block RAM as an empty blackbox, so every netlist result that passes
    through block RAM rests on our model. The netlist scripts check that it is the one used
    (`runs/2026-12-21-release-verification.md`).
18. The model tests of the flagged-cell count do not cover the Ethernet reset or an
    abandoned readout, because the model has no readout timing, so only the top-level cases
    that compare every packet cover them. The largest count (34,680) is reached at top level
    only in the release list (`count_largest_n255`), not in CI
    (`runs/2026-12-21-count-checks.md`).
19. Every clock is above its bar on the four seeds of release 1.7, but the SDRAM clock only
    by 1.0 % (111.15 MHz on seed 3, bar 110), against 142.13 MHz at worst in release 1.6. Its
    output registers are in the I/O cells on row 0 since release 1.7, and nothing keeps the
    controller logic that decides them near the pins, so on seeds 1 to 3 the worst path runs
    through six or seven LUTs and mostly routing to an I/O register (7.42 of 9.00 ns on seed
    3, from row 39). No placement constraint was added. The Ethernet clock is 10.2 % over on
    seed 4 (known issue 15), and every other clock at least 32 %. Router1 takes 366 to 432 s
    a seed, against 439 to 3,196 s in release 1.5. Router time was set by where the placer
    put the merge unit's block RAMs: strung along row 70 through the register file, they
    made the slow seeds, so they and the packet FIFO's RAMs have sites of their own. Four
    seeds a design are a small sample, and another dense block that a placement strings
    across the register file could still be slow (`runs/2026-12-24-sdram-output-registers.md`,
    `runs/2026-12-24-release-1.7.md`, `runs/2026-12-23-routing-time.md`).
20. The release 1.0 device step's stop at its per-unit table, closed by release 1.1 (`runs/2026-12-21-release-1.1.md`).
21. The DELAYF and IDDRX2F models with timing about halve the speed of the top-level
    simulation, and the minimum hold adds 128 us of simulated time to every realignment. The
    top-level suite is the longest CI check, 483 s of the 651 s that CI took in a clean clone
    of 7884a7b with an empty HOME, which leaves about 9 minutes of the 20
    (`runs/2026-12-24-release-1.7.md`).
22. Only `train_skew_jitter_short` runs on the synthesized netlist, at one capture seed, and
    its eye words, register reads and packets equal the RTL run. Retraining, drift, failed
    trainings and forwarded-clock jitter run on the RTL only. The copy with one MOVE tied low
    is caught by the eye words alone, a stuck pair outside its eye was not run, the capture
    model's draws rely on synthesis keeping the I/O cells' names, and the step takes about 15
    minutes, so it stays out of CI (`runs/2026-12-22-netlist-training.md`).
23. The region check decides most membership by pattern, and synthesis names cells after
    nearby nets, so a pattern can take cells of the other clock (the counters row puts 99
    core-clock flip-flops in each link region). The cluster model comes from nextpnr 0.11.1's
    packer source and cannot be checked against nextpnr, so a cluster formed another way would
    hang the legaliser until the 1,800 s placement limit. Planted fault 16 is caught by the
    pins and overlap tests only (`doc/floorplan.rst`, `runs/2026-12-22-exclusive-regions.md`).
    The placement summary that drew the floorplan's tables of where the units land sorts cells
    into units by name in the same way, and on release 1.7 it puts 2,579 LUT4 under other, so
    those tables and the crossings out of the regions were not drawn again and are from
    release 1.6.
24. `make model` depends on the links of the skew model staying symmetric, because rumur's
    default symmetry reduction gives a wrong pass on an asymmetric model (the cause of the
    old one-event pass in known issue 13). Of the model's own assertions, the watchdog and
    bridge overflow checks were seen to fire only on earlier broken copies
    (`runs/2026-12-22-two-timeout-admission.md`).
25. The crossing check fails any cell ahead of a first synchronizer flip-flop other than a LUT
    fed by the launch flip-flop alone, and any reset gate that is not an AND of the terms its
    row names. The Ethernet stop is now fed by `eth_write_stop` alone, and release 1.5's OR
    fails the rule on all four seeds (`runs/2026-12-23-glitch-rule.md`). The table names
    flip-flops by the names that synthesis makes up (192 in the Ethernet header row), so an
    RTL change that renames them fails the check until the captures are written again with
    `crossing_check.py captures` and the reset terms named by hand, as releases 1.6 and 1.7 needed. A
    row with an unknown source gets only its bound checked, and the synchronized rule takes
    one LUT level. One timing corner without clock skew, paths left out of the search, the
    self-test's default placer and about 85 s a seed remain
    (`runs/2026-12-22-crossing-check.md`). The reset-domain rule takes a flip-flop as cleared
    when a reset reaches its reset pin through LUTs, without proving that the LUTs pass it,
    and it does not judge a flip-flop without an asynchronous reset, although one with a
    synchronous reset sees the same change. The 259 link flip-flops a link that it would fail
    are argued in `constraints/reset_kept.csv` by RTL line, not checked, so an edit that moves
    those lines fails the check until the table is edited (`runs/2026-12-24-reset-domain-rule.md`).
26. The routed region checks count, and do not fail, the fixed-site cells inside a box (the
    other link's clock pin and clock cells of that edge in links 0 and 2), the two LUTs of
    each link's I/O wrapper and the packer's carry cells of the link's own chains, so a stray
    cell of those kinds passes. The independent check finds the link clocks by the dividers'
    instance names. For the block RAM sites it reads no device database, so it cannot tell a
    row that is no EBR row, and it counts a RAM that matches two units' patterns for both.
    Planted fault 17 cuts one line of the shared group to its first row and is caught as a
    group drawn two ways, not by the site count (`doc/design_review.rst`, last section).
