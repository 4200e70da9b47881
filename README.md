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
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `runs/` | records of the runs that decided something |

## Test command

```
make test
```

This is what CI runs (`.ci/run`). It lints the RTL, runs the model's unit tests, the
unit testbenches, the top-level testbench against the model, synthesis of the whole
design with a pack-only check for the device, the constraint check and the planted
faults, the kept-state checker's own test and the runner's self-test of its trace check,
and ends with `N passed, N failed`.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi model check of the link protocol (needs the `rumur` package) |
| `make flag-quality` | flag tuning and measurement on the model, about 2 minutes; exits 1 when a flag target is missed |
| `make device` | full-size flow: synthesis, place and route on four seeds, bitstream, reports |
| `make units` | synthesis that keeps the hierarchy, for utilization per unit |
| `make release` | everything above, plus line coverage, the smoke case on the synthesized netlist, the four-state run, the release list of top-level cases (with the full-length Ethernet rate case, the training cases and the largest flagged-cell count) and the full-size trace run with every word read back and the SDRAM efficiency, side by side; about 1 to 1.5 hours, ending with one line per step |
| `python3 model/flag_bound.py` | best per-cell catch of independent bursts at the rule's false-flag rate, about 1 minute |
| `TRAIN_FULL=1 bash tb/unit/link/run.sh` | the link unit benches with the trained capture's skew sweep in sixteenths of a bit |

## Releases

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | fe69923 | link input delay cells, stop ahead of each reset, first MAD per cell kind, registered Ethernet read path, one spectrum number per trace capture, clock targets from the specification, register stage in front of the 8b/10b decoders | `runs/2026-12-21-release-1.0.md` |
| 1.1 | 4af3490 | flagged-cell count in every packet (packet format version 2), closed again on the pins of 1.0 | `runs/2026-12-21-release-1.1.md` |
| 1.2 | 17976fe | trained capture on every data pair (DELAYF, per-link trainer, low-rate error rule, training registers and per-pair results), bridge count that a racing reset cannot tear, and the checks found weak in 1.1 | `runs/2026-12-21-release-1.2.md` |

| Figure of the release run | Release 1.0 (fe69923) | Release 1.1 (4af3490) | Release 1.2 (17976fe) |
|---|---|---|---|
| Steps passed | 7 of 8 (per-unit table of the device step, known issue 20) | 8 of 8 | 8 of 8 |
| Seed 1: core, eth, sdram (MHz) | 82.96, 147.15, 125.50 | 78.44, 151.61, 139.04 | 78.29, 168.78, 137.14 |
| Seed 1: links 0 to 3 (MHz) | 152.72, 126.73, 170.68, 171.76 | 160.49, 137.06, 174.67, 150.90 | 141.44, 147.47, 153.73, 159.87 |
| Lowest link clock of four seeds (MHz) | 123.95 (link 1, seed 3) | 134.92 (link 1, seed 4) | 135.54 (link 1, seed 3) |
| Hold violations, four seeds | 0 | 0 | 0 |
| Bitstream (bytes) | 1,260,995 | 1,266,123 | 1,324,366 |
| Link receivers LUT4 (`make units`) | 6,392 | 6,392 | 8,251 |
| Merge LUT4 / EBR (`make units`) | 2,938 / 36 | 3,184 / 36 | 3,193 / 36 |
| Line coverage | 95.5 % (2,139 of 2,240) | 95.5 % (2,159 of 2,260) | 95.1 % (2,426 of 2,552) |
| Netlist smoke, four-state run | pass, pass | pass, pass | pass, pass |
| Top-level release list | 30 passed, 0 failed | 33 passed, 0 failed | 44 passed, 0 failed |
| Ethernet at N = 16, wire and UDP (Mb/s) | 295.02, 281.47 | 295.02, 281.47 | 295.02, 281.47 |
| Full trace: records, length at 800 Mb/s | 131,071, 0.3355 s | 131,071, 0.3355 s | 131,071, 0.3355 s, every word read back |
| Longest realignment in the release list | | | 615.1 us (`train_static_pair`, from the data's return) |

Each release was run with `make release` as one command from a clean clone of its commit.
The status below takes its figures from the release 1.2 run (`runs/2026-12-21-release-1.2.md`)
unless a row names another record. Later commits change only documents and run records.

## Status

| Requirement | State | Evidence |
|---|---|---|
| Bit-exact with the model | met in simulation | top-level testbench, 44 cases in the release list, every packet (flagged-cell count included) and every drained sub-integration equal to the model; every count also rebuilt from the model's per-cell flags in every case, across core resets and on the netlist smoke run (`runs/2026-12-21-count-checks.md`) |
| Full size (16 inputs, 32 channels, 34 lanes, 136 baselines) | met | every top-level case and the device runs are full size |
| Sustained link rate | met in simulation | `full_rate_backlogged`: 404,412 spectra/s, 828.2 Mb/s a link, no frame lost |
| Ethernet under 300 Mb/s at N = 16 | met in simulation | 295.02 Mb/s on the wire, 281.47 Mb/s of UDP payload over eight integrations at the RGMII pins, 256 of 256 packets equal to the model, PACKETS_LOST and PACKETS_SKIPPED 0 (`ethernet_rate_n16`) |
| One link's trace for a third of a second in 256 Mbit | met in simulation | 131,071 records, 0.3355 s at 800 Mb/s, captured at 828 Mb/s through every row, bank crossing and refresh, stopped on full, and all 8,388,544 record words read back equal through the trace unit's window, 961 s of simulation for capture and readback in the release run (`tb/unit/trace/run_full.sh`, trace unit alone, known issue 10, `runs/2026-12-21-trace-readback.md`) |
| SDRAM at 70 % efficiency | met in simulation | payload bits over 16 bits x 100 MHz x time 97.46 % (1.559 Gb/s) with a source that never runs dry, over 3 bank crossings and 22,819 refreshes (`tb/unit/trace/run_full.sh`), and over one bank crossing in CI; a one-link capture gives 51.8 % by the same ratio, set by its 828 Mb/s, with the controller writing in 96.7 % of the cycles that have work |
| Realignment without reset under 1 ms | met in simulation | every realigning case of the release list passed its under-1 ms check, the longest 615.1 us (`train_static_pair`, from the return of the pair's data); the specification's worst case with training is 693 us at the reset values |
| Trained capture on every data pair | met in simulation, budget assumed | nine top-level training cases: every pair's edges and chosen tap (PAIR_EYE) within one step plus the jitter of the values computed from the sender's delay and the capture model's window, no frame lost or link down outside training, no code error after it (`runs/2026-12-21-trainer-top-level.md`); unit bench `tb_link_train` 8 passed over 0.25 to 2.85 ns of skew, where the fixed delay fails outside its window (`runs/2026-12-21-trainer-unit.md`); planted fault 8 (chosen tap at the left edge) caught; tap figures assumed (known issue 1) |
| Training failure, low-rate errors and retrain as down causes | met in simulation | `train_static_pair` (cause 5, valid 615.1 us after the data returns), `train_drift_retrain` (cause 3, valid 539.0 us later), `train_retrain_command` (cause 7), unit cases `closed_eye` and `low_rate_errors` |
| A link training while the others run | met in simulation | `train_one_link_while_running`: links 0 to 2 never down, only link 3's sender drops spectra under the 100 us hold-off rule, every packet equal to the model |
| Flag quality on the model | met | worst single sub-integration after warm-up 0.177 % of noise-only cells, 0.124 % over all sub-integrations after warm-up, 100 % of one-sub-integration bursts common to all 16 inputs at ten times the noise power caught (autos and crosses, also right after warm-up); bursts independent on each input caught on 85.8 % of crosses, where the best per-cell test at the rule's 0.140 % false flags catches 94.2 % (known issue 5, `runs/2026-12-21-flag-bound.md`); K = 214 of 255 (`runs/2026-12-21-flag-first-mad.md`) |
| Flagged-cell count in every packet (format version 2) | met in simulation | model tests (`test_count`), merge unit case up to 34,680; at top level every count rebuilt from the per-cell flags, `count_one_channel` (counts only in channel 17) and `count_largest_n255` (34,680) |
| Merge growth for the count under a tenth | met | 3,193 LUT4 against 2,938 at release 1.0 (8.7 %, limit 3,231) and no EBR added, `make units` |
| Every clock met, hold too, on the committed seed and others | met on all four seeds | core 78.3 to 81.2 MHz, links 135.5 to 163.3 MHz, eth 160.0 to 181.7 MHz, sdram 132.8 to 150.0 MHz, no hold violation |
| Every clock at least 10 % above target on the committed seed | met in releases 1.1 and 1.2, missed in release 1.0 | release 1.2 seed 1: link 0 at 141.44 MHz is the closest (17.9 %); release 1.0 seed 1 had link 1 at 126.73 MHz (5.6 %) |
| Closed again on the pins of release 1.1 | met | no change to `constraints/` between the release commits of 1.1 and 1.2; the LOCATE and IOBUF lines of the LPF hash to the same value as in releases 1.0 and 1.1 |
| Bitstream packs | met | 1,324,366 bytes from seed 1 |
| Every port pinned with its I/O standard | met | `make check-constraints`, pack check without warnings (`doc/pin_plan.rst`) |
| Link input delay in the netlist | met in the netlist, budget partly assumed | 16 DELAYF loading 11 taps, LOADN, MOVE and DIRECTION routed from logic, checked after packing in CI and in the release (`runs/2026-12-21-delayf-device.md`, known issue 1) |
| Clock targets held once | met | the flow reads the targets from the specification's clock table; a halved clock in the clock table is planted fault 6 |
| Clock crossings listed, synchronized and bounded | met | `doc/clock_reset_plan.rst`; largest routed crossing delay on seed 1 is 6.34 ns (core to link 3, the training settings), below the 8.33 ns link period |
| State kept through a reset frozen before it asserts | met in simulation | a stop ahead of every reset whose clock runs; kept-state checker in every top-level case, and its own test in CI (`runs/2026-12-21-reset-stop.md`); the three Ethernet holding registers with four resets aimed at their loads, each check seen to fire with the hold removed (`runs/2026-12-21-eth-reset-hold.md`); a link clock that returns at its link reset leaves the bridge pointers whole in 328 returns with a tear model (`runs/2026-12-21-bridge-torn-pointer.md`) |
| RTL assertions in the top-level testbench | met in simulation | built with `--assert`, a failed assertion is the first reason of its case; a planted packet FIFO assertion fails `smoke` (`runs/2026-12-21-top-assertions.md`) |
| Interface timing budgets | written, figures marked as assumed | `doc/interface_timing.rst`; the board matching requirement of the links is now the delay range of the trained DELAYF |
| Line coverage of the RTL at 90 % | met | 95.1 % (2,426 of 2,552 lines) |
| Four-state run shows no unknown control output | met | `tb/release/icarus.sh`, in CI and in the release |
| Smoke test on the synthesized netlist | met | the smoke case (one integration of 32 packets, counts rebuilt from the flags) on the synthesized netlist |
| Link protocol model-checked | met | two Murphi models, 9.2 M and 1.4 M states, in each release run; training is not modelled (known issue 9) |
| Planted faults caught by CI | met | 7 active faults caught, 1 listed as equivalent; row 6 is a halved clock in the clock table, row 7 is in the merge's channel count, row 8 puts the trainer's chosen tap on the left edge (`tests/faults/table.json`) |
| CI time | 14 min 45 s in a clean clone with an empty HOME (commit d7125b9, the release's netlist step running beside it) | 1828 passed, 0 failed; the top-level suite is the longest check at 754 s (known issue 21) |

Utilization per unit, from the synthesis that keeps the hierarchy (`make units` in the
release 1.2 run; upper bounds, because nothing is optimized across unit boundaries),
against the estimates of the requirements:

| Unit | LUT4 | Estimate | EBR | Estimate | MULT18X18D | Estimate |
|---|---|---|---|---|---|---|
| LVDS link receiver and speed bridge (4) | 8,251 | 5,200 | 12 | 12 | 0 | 0 |
| Corner turn and sample broadcast | 3,201 | 3,000 | 8 | 8 | 0 | 0 |
| Correlation lanes (34) | 18,652 | 22,100 | 68 | 68 | 102 | 102 |
| Running statistics and flagging | 2,695 | 5,000 | 9 | 10 | 7 | 8 |
| Merge, integration buffer, readout | 3,193 | 2,500 | 36 | 34 | 0 | 0 |
| Ethernet MAC and packetizer | 1,135 | 2,500 | 4 | 4 | 0 | 0 |
| Trace capture and SDRAM controller | 1,360 | 3,500 | 4 | 8 | 0 | 0 |
| Host SPI port, registers, clock wrappers | 2,116 | 1,500 | 0 | 0 | 0 | 0 |
| Total | 40,603 | 45,300 | 141 | 144 | 109 | 110 |

The whole placed design uses 39,443 of 83,640 TRELLIS_COMB, 33,153 flip-flops, 141 of
208 DP16KD and 109 of 156 MULT18X18D (seed 1).

## Known issues

Each item says why it is open.

1. nextpnr does not time the paths from the pins into the IDDRX2F cells or from the fabric
   into the DELAYF controls. The 25 ps tap, the 128 taps, the 11 taps that LOADN restores
   and the settling time of 32 link clocks are taken from the vendor's simulation library,
   and the 0.32 ns setup and hold from the High-Speed I/O guide's figures as the budget
   assumes them, so the trained capture window rests on the budget in
   `doc/interface_timing.rst` (0.58 ns either side at the worst offset after training).
2. The link trainer is 291 LUT4 a link (231 LUT4 and 30 CCU2C with the hierarchy kept)
   against the plan's 150 to 250, and one link receiver grew by 431 LUT4 to 1,941 out of
   context (`runs/2026-12-21-trainer-ooc.md`). The registered inputs, the result
   handshake of 89 bits and the per-pair ring of results account for most of it.
3. The SDRAM read capture has 0.3 ns of setup margin at the slow end of the assumed
   board and device figures, and it needs a board round trip of at least 4.1 ns. RGMII
   transmit has 0.1 ns with the PHY's own transmit delay off. Neither is timed by
   nextpnr, and the testbench models one fixed board delay of 4.5 ns.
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
9. The Murphi models leave out the slot-level FIFO pointers, core reset, the run bit, the
   START term and training, and liveness is argued, not machine-checked.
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
13. The sender's hold-off of 100 us does not cover every training that the registers
    allow. STEP 16 and WINDOW 16 give trainings of about 17 us, and one of 41 to 100 us
    keeps the sender's spectra, which then lag the others by more than the 16 spectra of
    link skew. A link retrained at STEP 4 and WINDOW 64 (79.7 us) came back 30 spectra
    behind another link in a trial run, which still matched the model. At the reset values
    a training takes about 238 us.
14. With training disabled, a link whose pairs align on idles but never deskew stays up
    with no down cause, as in release 1.1. A pair that loses its data between the sweep
    and the last lock keeps `pause` high without a down cause.
15. The Ethernet unit's worst path is the packet RAM output, which has no output register,
    into the MAC's `fetched_word`, so its margin depends on where the RAM blocks are placed.
    Nothing in the flow checks the logic depth of the read enable, which the read-path change
    brought to one LUT.
16. The per-unit synthesis flattens the trace unit into one module, because ABC9 stops on
    an internal assertion (`Abc_LitIsCompl`) when `tc_trace_capture` is mapped alone.
    The flat synthesis that makes the bitstream maps it without trouble.
17. The gate-level simulation needs our own DP16KD model, because the installed cell
    library declares the block RAM as an empty blackbox; the netlist scripts check that
    our model is the one used.
18. The model tests of the flagged-cell count do not cover the Ethernet reset or an
    abandoned readout, because the model has no readout timing; the top-level cases for
    those compare every packet, count included. The largest count (34,680) is reached at
    top level only in the release list (`count_largest_n255`), not in CI.
19. Release 1.0 missed the 10 % margin on its committed seed: link 1 reached 126.73 MHz on
    seed 1 (5.6 %). Releases 1.1 and 1.2 keep every clock at least 10 % above its target
    on the committed seed, but link 1 and link 0 remain the closest clocks, so a later
    change can lose it.
20. The release 1.0 run's device step stopped at the per-unit table, because the report
    script had no unit for the new reset stop module (`tc_reset_stop`), after every seed, the
    bitstream and the clock report had finished. The table in its record comes from
    re-reading that run's own synthesis output with the script of release 1.1, whose run
    printed its table itself.
21. The DELAYF and IDDRX2F models with timing about halve the speed of the top-level
    simulation, so the CI time grew (see the status table). Training itself adds about
    5 % of simulated time to a case.
22. The training cases run with the capture model's default seed and with data-edge jitter
    only, and none runs on the synthesized netlist. The TRAIN_STEP, TRAIN_WINDOW and
    TRAIN_MIN_EYE clamps are checked at top level (`train_core_reset_mid_training`) but in
    no unit bench.
