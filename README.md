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
faults, and ends with `N passed, N failed`.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi model check of the link protocol (needs the `rumur` package) |
| `make flag-quality` | flag tuning and measurement on the model, about 2 minutes |
| `make device` | full-size flow: synthesis, place and route on four seeds, bitstream, reports |
| `make units` | synthesis that keeps the hierarchy, for utilization per unit |
| `make release` | everything above, plus line coverage, the smoke case on the synthesized netlist and the release list of top-level cases |

## Status

The device figures come from commit b399b6f, the others from the commits named in each
run record. Later commits change no RTL or constraints.

| Requirement | State | Evidence |
|---|---|---|
| Bit-exact with the model | met in simulation | top-level testbench, 29 cases, every packet and every drained sub-integration equal to the model (`runs/2026-12-21-release-verification.md`) |
| Full size (16 inputs, 32 channels, 34 lanes, 136 baselines) | met | every top-level case and the device runs are full size |
| Sustained link rate | met in simulation | 404,412 spectra/s, 828 Mb/s a link with backlogged senders (`full_rate_backlogged`) |
| Realignment without reset under 1 ms | met in simulation | 151 to 248 us after clock stop, alignment loss, frame timeout and all links lost |
| Flag quality on the model | met | 0.19 % of noise-only cells flagged after warm-up, 99.9998 % of autos and 100 % of crosses of common bursts caught (`runs/2026-12-21-flag-quality.md`) |
| Every clock met, hold too, on the committed seed and others | met on all four seeds | core 75.1 to 82.1 MHz, links 143.5 to 166.3 MHz, eth 127.1 to 175.1 MHz, sdram 146.8 to 158.5 MHz (`runs/2026-12-21-release-device.md`) |
| Bitstream packs | met | 1,251,805 bytes from seed 1 |
| Every port pinned with its I/O standard | met | `make check-constraints`, pack check without warnings (`doc/pin_plan.rst`) |
| Clock crossings listed, synchronized and bounded | met | `doc/clock_reset_plan.rst`, routed crossing delays of at most 5.60 ns in the release run |
| Interface timing budgets | written, figures marked as assumed | `doc/interface_timing.rst` |
| Line coverage of the RTL at 90 % | met | 94.4 % (2,050 of 2,172 lines), commit 4a64ffb |
| Four-state run shows no unknown control output | met | `tb/release/icarus.sh`, in CI |
| Smoke test on the synthesized netlist | met | 32 of 32 packets equal to the RTL run (`runs/2026-12-21-netlist-mismatch.md`); the corner turn's netlist runs its unit bench in CI |
| Link protocol model-checked | met | two Murphi models, 9.2 M and 1.4 M states (`runs/2026-12-21-protocol-model.md`) |
| Planted faults caught by CI | met | 4 active faults caught, 1 listed as equivalent (`tests/faults/table.json`) |
| CI time | 6 min 51 s in a clean clone | 1023 passed, 0 failed |

Utilization per unit, from the synthesis that keeps the hierarchy (`make units`, commit
b399b6f; upper bounds, because nothing is optimized across unit boundaries), against the
estimates of the requirements:

| Unit | LUT4 | Estimate | EBR | Estimate | MULT18X18D | Estimate |
|---|---|---|---|---|---|---|
| LVDS link receiver and speed bridge (4) | 6,292 | 5,200 | 12 | 12 | 0 | 0 |
| Corner turn and sample broadcast | 3,218 | 3,000 | 8 | 8 | 0 | 0 |
| Correlation lanes (34) | 18,654 | 22,100 | 68 | 68 | 102 | 102 |
| Running statistics and flagging | 2,567 | 5,000 | 9 | 10 | 7 | 8 |
| Merge, integration buffer, readout | 2,925 | 2,500 | 36 | 34 | 0 | 0 |
| Ethernet MAC and packetizer | 1,114 | 2,500 | 4 | 4 | 0 | 0 |
| Trace capture and SDRAM controller | 1,366 | 3,500 | 4 | 8 | 0 | 0 |
| Host SPI port, registers, clock wrappers | 1,515 | 1,500 | 0 | 0 | 0 | 0 |
| Total | 37,651 | 45,300 | 141 | 144 | 109 | 110 |

The whole placed design uses 36,309 of 83,640 TRELLIS_COMB, 29,590 flip-flops, 141 of
208 DP16KD and 109 of 156 MULT18X18D (seed 1 of commit b399b6f).

## Known issues

Each item says why it is open.

1. nextpnr does not analyse the paths from the pins into the IDDRX2F cells, so the
   480 Mb/s capture window rests on the budget in `doc/interface_timing.rst`, whose
   device and board figures are assumed.
2. The SDRAM read capture has 0.3 ns of setup margin at the slow end of the assumed
   board and device figures, and it needs a board round trip of at least 4.1 ns. RGMII
   transmit has 0.1 ns with the PHY's own transmit delay off. Neither is timed by
   nextpnr, and the testbench models one fixed board delay of 4.5 ns.
3. The static placer never finished out of context on units with block RAM (one EBR
   stays stacked on another), so those unit figures come from the HeAP placer. The
   whole design places with the static placer.
4. The first three sub-integrations after warm-up flag 1.61 %, 1.27 % and 1.09 % of
   noise-only cells one by one (0.75 % over the first ten). The MAD estimate starts at
   P/8, four to five times below a cross power's MAD, and K = 245 is close to the
   register's limit of 255.
5. An input that sends zeros at start-up keeps its cells flagged for about 23
   sub-integrations after warm-up before the rate falls below 1 %.
6. The link receivers use 6,292 LUT4 against the estimate of 5,200, mostly in the
   deskew queues, and the merge uses 36 EBRs against 34 (its two banks need separate
   ports).
7. Cells whose links are invalid carry stale sums in the lanes; they are never used,
   but they can be unknown in a four-state simulation.
8. The corner turn counts a link as read up after 12 quiet cycles. A simulation
   assertion in the bridge checks that no published item stays hidden that long, but
   the limit is a copy of the corner turn's parameter, not tied to it.
9. The Murphi models leave out the slot-level FIFO pointers, core reset, the run bit and
   the START term, and liveness is argued, not machine-checked.
10. The trace unit bench uses a reduced memory, so a full 256 Mbit capture, bank
    crossings and the top of memory have not been simulated.
11. PACKETS_SENT restarts from zero after an Ethernet reset.
12. A core reset that arrives on the clock edge of a packet FIFO pointer update could
    tear the pointers that are kept through the reset; nothing detects it.
13. The per-unit synthesis flattens the trace unit into one module, because ABC9 stops on
    an internal assertion (`Abc_LitIsCompl`) when `tc_trace_capture` is mapped alone.
    The flat synthesis that makes the bitstream maps it without trouble.
14. The gate-level simulation needs our own DP16KD model, because the installed cell
    library declares the block RAM as an empty blackbox; the netlist scripts check that
    our model is the one used.
15. The Ethernet clock closes with 1.7 % of margin on the committed seed 1 (127.1 MHz),
    because that seed split the Ethernet unit across the die; the other seeds give it
    29 % or more. Link 1 and the core keep at least 25 % and 37 % on every seed.
