# Release 1.3 run (commit 85c80d5)

`make release` was run once, as one command, from a clean clone of commit 85c80d5 with an
empty HOME. It took 104 min (6,254 s) and ended with `release: 8 passed, 0 failed`. It
shared the machine with a clean-clone CI run for its first 40 minutes and with another in
its last 20. The
release bounds every realignment (the minimum hold of 128 us, the link watchdog, the
FRAME_TIMEOUT and STEP clamps, the link skew check in every top-level case), captures the
SDRAM read data in the I/O cells and moves TXC to 1.75 ns after the data. Pins, I/O
standards and the LOCATE and IOBUF lines are those of release 1.2. The candidate before it
(ef75980) was stopped with link 1 under the 10 % margin on seed 1
(`runs/2026-12-22-release-candidate-ef75980.md`).

## Steps

| Step | Result | Wall time (s) |
|---|---|---|
| device (synthesis, pack check, four seeds, bitstream, reports) | pass, `report: 5 passed, 0 failed` | 3,964 |
| coverage | pass, 95.3 % of the RTL's lines (2,460 of 2,581) | 3,522 |
| netlist | pass, smoke on the netlist (2,120 s), counts of 32 packets rebuilt from the model's flags | 2,604 |
| four-state | pass, 2 passed, 0 failed | 128 |
| top-release | 56 passed, 0 failed | 3,755 |
| flag-quality | pass, targets met | 83 |
| protocol model | pass, three models and three expected failures | 251 |
| trace-full | pass | 1,268 |

```
PASS: link_messages, 9190806 states, 204 s
PASS: admission_pipeline, 1366879 states, 104 s
PASS: link_skew, 850341 states, 57 s
PASS: link_skew_no_hold fails as expected (frame published more than the link skew below the newest), 3590 states, 1 s
PASS: link_skew_no_hold_admission fails as expected (first frame due for a sub-integration already decided), 83895 states, 8 s
PASS: link_skew_timeout_130us fails as expected (frame published more than the link skew below the newest), 40482 states, 3 s
```

## Timing

Routed clocks, MHz. Seed 1 is the committed seed.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core (55) | 79.28 | 77.60 | 78.53 | 80.77 |
| eth (125) | 169.12 | 171.53 | 179.34 | 171.91 |
| sdram (100) | 140.39 | 148.74 | 142.67 | 149.48 |
| link 0 (120) | 141.16 | 134.83 | 138.64 | 137.34 |
| link 1 (120) | 143.80 | 121.77 | 140.25 | 133.46 |
| link 2 (120) | 158.48 | 158.05 | 170.85 | 172.44 |
| link 3 (120) | 148.48 | 132.87 | 150.51 | 138.43 |

Every clock meets its target on all four seeds with no hold violation. On seed 1 the
closest clock is link 0 at 141.16 MHz, 17.6 % above 120 MHz. Seed 2 keeps link 1 only
1.5 % above its target, so the margin still depends on placement. The largest routed
crossing delay is 6.52 ns (seed 1, core to link 3, the training settings), below the
8.33 ns link period. The bitstream of seed 1 is 1,328,246 bytes.

The pack and routed reports show all 16 DQ inputs captured in their I/O cells:

```
SDRAM DQ pins read by an IOLOGIC input register on mem_clk: 16, expected 16
  sdram_dq[0]  X101/Y0/SIOLOGICB    INREGMODE FF   CLK mem_clk      PASS
  ...
  sdram_dq[15] X119/Y0/SIOLOGICA    INREGMODE FF   CLK mem_clk      PASS
```

## Same pins as release 1.2

```
$ git diff --stat 17976fe 85c80d5 -- constraints/
 constraints/clock_table.csv | 2 +-
$ grep -E '^(LOCATE|IOBUF)' constraints/tc_fpga_top.lpf | sha256sum
4115fb4f47a75d687534f17c3d9a763622562a8b9e4f01c17673ae4e3dec8fa6  -
```

The LPF is unchanged and the hash of its LOCATE and IOBUF lines is the one of releases 1.0
to 1.2. The clock table changed only in the phase of `eth90` (1.75 ns after `eth`).

## Utilization

From `make units` in this run (hierarchy kept, so upper bounds):

| Unit | LUT4 | Estimate | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|
| LVDS link receiver and speed bridge (4) | 8,549 | 5,200 | 8,448 | 12 | 0 |
| Corner turn and sample broadcast | 3,210 | 3,000 | 3,910 | 8 | 0 |
| Correlation lanes (34) | 18,652 | 22,100 | 21,036 | 68 | 102 |
| Running statistics and flagging | 2,690 | 5,000 | 3,297 | 9 | 7 |
| Merge, integration buffer, readout | 3,190 | 2,500 | 1,899 | 36 | 0 |
| Ethernet MAC and packetizer | 1,135 | 2,500 | 1,297 | 4 | 0 |
| Trace capture and SDRAM controller | 1,360 | 3,500 | 875 | 4 | 0 |
| Host SPI port, registers, clock wrappers | 2,123 | 1,500 | 723 | 0 | 0 |
| Total | 40,909 | 45,300 | 41,485 | 141 | 109 |

The placed design uses 39,803 TRELLIS_COMB and 33,293 flip-flops. The link receivers grew
by 298 LUT4 over release 1.2 (the hold and watchdog counts and the registered compares).

## Realignment and skew

Every realigning case of the release list passed its bound. The longest were 653.8 us in
`frame_timeout_largest` (link 2, counted from the moment its sender went silent), 615.1 us in the seeded
`train_static_pair` cases and 603.2 us in `train_static_pair` (from the data's return,
bound 745 us), and 560.7 us in `train_silent_pair_watchdog` (from the end of the silent
training, bound 658 us). The largest link skew in any case was 16 spectra
(`frame_timeout_largest`), and the shortest pause after a link reset 128.0 us. Every case
that sent Ethernet frames timed each TXD and TX_CTL change to its TXC edge at 1750 ps,
none outside 1.0 to 2.6 ns.

The full trace run stored 131,071 records and read them all back through the trace
unit's window, 0 of 8,388,544 record words different. With a source that never runs dry
the SDRAM efficiency was 97.46 % (1.559 Gb/s).

## Not run or not checked

The training cases do not run on the netlist, and the netlist smoke case cannot check the
link skew (no probes). The two-event admission check of the link skew model is undecided
(it ran out of memory). Pin timing of the SDRAM, RGMII and link inputs is not analysed by
nextpnr, so those rest on the budgets with assumed figures.
