# Release verification of tc_fpga_top

This run covers the release items that the top-level testbench alone did not: the trace and SDRAM path through the pins, accesses in the first cycle after the Ethernet and link resets, a four-state run in Icarus, line coverage of the RTL and the smoke case on the synthesized netlist. The scripts are in tb/release, and their build output goes to build/verif.

## How it was run

```
python3 tb/top/run.py trace_capture_gap sdram_reset_mid_traffic link_reset_first_cycle \
    eth_reset_first_cycle smoke --jobs 3 --build-dir build/verif/tb
tb/release/icarus.sh
tb/release/coverage.sh
tb/release/netlist.sh
```

Every script prints one line per check and ends with `N passed, N failed`, and exits non-zero when a check fails or cannot run.

## Trace and SDRAM through the pins

The testbench now places the SDRAM model on the SDRAM pins of tc_fpga_top. The first trace case read all zeros through the window. The capture was right, but the read capture edge in tc_sdram is placed for a board round trip of 4.1 to 9.1 ns (interface timing, SDRAM section), and the testbench had wired the model with none. With the inverted forwarded clock and no delay, the data of a read is valid at the FPGA from 0.4 ns after one rising edge of `mem_clk` until 2 ns before the next, so no edge sees it, and the two-state simulator turned the unknown word into zero. The board between the pins and the model now delays the clock and the commands by 4.5 ns. DQ is not delayed because Verilator cannot delay a tristate net, so the round trip is 4.5 ns, inside the budget.

| Check | Before the board delay | After |
|---|---|---|
| trace_capture_gap, records equal to the taken frames | 0 of 40 (every word read 0) | 40 of 40 |
| SDRAM model protocol faults, every case | 0 | 0 |

The trace cases are:

| Case | Result | Wall time (s) | Figures |
|---|---|---|---|
| trace_capture_gap | pass | 56 | link 2 from 4190, 40 records across the sub-int boundary at 4192, stopped by the gap at 4230, TRACE_STATUS 0x227, TRACE_STOP 4231, 2640 words compared |
| sdram_reset_mid_traffic | pass | 46 | abort of link 0 after 13 records (stop 4213, first 4 records compared), SDRAM reset during a capture of link 3 (reason 4 after 10 records, stop 4660), new capture of link 3 after the SDRAM is ready again (reason 3, 9 records, first 4 compared), 32 packets exact |

Reading a record takes 66 words of 3.2 us at 10 MHz SCLK, so trace_capture_gap stops the link clocks after its packets before it reads 40 records back (8.4 ms of simulated SPI traffic). The SDRAM case reads only the first four records of each capture to stay under the time limit.

## First cycle after the Ethernet and link resets

eth_reset_first_cycle measures in the run how many core cycles the readout needs from the drain start of an integration's last sub-int to its first packet word (4376), and how many the packet FIFO needs from the last SCLK edge of the release write to accepting again (35). It then holds the Ethernet reset across the next integration close and places the release so that `pf_accepting` rises at the readout's start. In all three variants the FIFO started accepting in exactly the cycle the readout starts (offset 0), the readout wrote its first word one cycle later, and the integration went out whole with every packet equal to the model. The variants ask for offsets of 1, 2 and 3 cycles after the calibrated start and were meant to spread around the boundary, but the release sits behind two synchronizers and the flush handshake, and all three landed on the same cycle. A first attempt asking for -1, 0 and +1 landed at -3, -1 and 0, and every integration was sent as well. The skip branch of this boundary is therefore not exercised here (it is in eth_reset_across_swap).

link_reset_first_cycle resets link 1 with its sender held, then releases the reset and starts a frame a set time after the input of the link's reset synchronizer rises, with pause ignored. The sender can only start on its own slot grid of 2.5 link cycles, so the start set reached the pins 1.25 link cycles before `link_rst_n` rose (variants 0 and 12 ns) or 1.25 cycles after (20 ns). In each variant the frame was dropped cleanly (frames_bad 0, no item for it), no damaged frame was published, and the link was valid again 218 us after the release.

| Case | Result | Wall time (s) | Figures |
|---|---|---|---|
| eth_reset_first_cycle (3 variants) | pass | 181 | accept offset 0, first write +1, 64 packets, 0 cut frames |

The case was later split into `eth_reset_first_cycle_offset1` to `_offset3`, one variant
each, which take 37 to 46 s apiece.
| link_reset_first_cycle (3 variants) | pass | 99 | start set at -1.25, -1.25 and +1.25 link cycles, valid again after 218 us |

## Four-state run in Icarus

The RTL did not compile in Icarus 13. We replaced the named assignment patterns in tc_chip.sv, tc_eth.sv and tc_pkt_fifo.sv with concatenations in field order, the enum-valued conditional in tc_sdram.sv with an if, and the member select of a struct array element in tc_regs.sv, which crashed the Icarus elaborator, with a copy of each element. The bits are unchanged, `make lint` is clean, and the unit benches of the touched units pass (tb/unit/io 366 passed, 0 failed, tb/unit/trace exit 0). tc_link_decode.sv still uses `'{default: '0}`, so icarus.sh compiles a copy of it with the two elements written out.

The whole top-level testbench does not run in Icarus (it relies on Verilator timing of 240 MHz serial links over milliseconds), so tb/release/tb_icarus.sv drives clocks, the reset pin, idle K28.5 on all 16 pairs and one SPI read of ID. It samples every 100 ns from a settling time of 30 us after the reset pin is released until 260 us, past the end of the SDRAM initialization at about 200 us, and fails on any X or Z on the pause pins, RGMII TXC, TXD and CTL, SPI MISO, MDC, the MDIO enable, the PHY reset and every SDRAM command, address and DQM pin (and on DQ while the FPGA drives it).

```
PASS compile in Icarus (101 sorry notes in compile.log)
PASS ID read over SPI after reset is 54434f52
PASS no unknown control output from 30.0 to 260.0 us (0 bad samples, last at 0.00 us)
PASS four-state run (99 s): 2 passed, 0 failed
```

A run that samples from the reset release on also saw no unknown output, so the 30 us settling time is a margin, not a measured figure. The sorry notes are Icarus warnings that it makes always_comb blocks with constant part-selects sensitive to the whole vector, and that it ignores `unique`. Neither changes the result.

## Line coverage

coverage.sh builds the testbench with `--coverage-line` into its own folder, runs the CI suite with two jobs, merges the data of every case with verilator_coverage and counts the lines of files under rtl/ only.

The suite (26 cases, now with the three new ones) passed with coverage in 989 s and 31 data files were merged. Of 2,172 counted lines in rtl/, 2,050 were hit, **94.4 %** against the target of 90 %. Files that hold only instances and assignments (tc_chip, tc_eth, tc_trace, tc_stats_merge, the PLL wrappers) have no counted lines, and the generic library bodies are not in the FPGA build.

```
rtl/chip/tc_mdio.sv                          40     19   47.5
rtl/chip/tc_link_8b10b.sv                    83     68   81.9
rtl/chip/tc_regs.sv                         149    124   83.2
rtl/chip/tc_link_monitor.sv                  70     62   88.6
rtl/chip/tc_link_deskew.sv                   53     47   88.7
rtl/chip/tc_trace_capture.sv                140    126   90.0
rtl/chip/tc_corner_turn.sv                  136    127   93.4
...                                      (27 files from 94.6 to 100.0)
total                                      2172   2050   94.4
```

| Largest uncovered area | Lines | What it is |
|---|---|---|
| tc_link_8b10b.sv 30-44 | 15 | arms of the 4b/3b decode table never seen on the wire |
| tc_mdio.sv 82-113 | 21 in four runs | the MDIO master, which no case drives |
| tc_regs.sv 204-211 | 8 | readback of the trace settings registers |
| tc_link_monitor.sv 110-114 | 5 | one loss-detector branch |
| tc_corner_turn.sv 205-209 | 5 | one admission branch |
| tc_trace_capture.sv 260-311 | 10 in three runs | FIFO overrun stop and window reads refused during a capture |

## Smoke case on the netlist

netlist.sh synthesizes tc_fpga_top with flow/synth.ys (read_slang, synth_ecp5 -nowidelut) and writes the netlist with `write_verilog -noattr`. Synthesis took 4 min 5 s and gave 24,557 LUT4, 29,097 TRELLIS_FF, 4,516 CCU2C, 141 DP16KD and 109 MULT18X18D. The netlist is simulated with the installed cells_sim.v and simcells.v (for 17 `$_TBUF_` cells on MDIO and SDRAM DQ), our sim/ecp5 models, and an unregistered MULT18X18D model in tb/release, because the installed models have none. The testbench build with `TB_NETLIST` drops the probes inside u_chip. The expected packets are those of the RTL run of the same case, and the counters are read over SPI.

The netlist smoke case fails. The netlist build in Verilator took 1,535 s (25.6 minutes on two jobs) and the run 158 s of wall time for 2.6 ms of simulated time (16.9 us/s, against about 70 us/s for the RTL).

```
PASS smoke on the RTL (117 s)
FAIL smoke: testbench at 2636.00 us: time-out waiting for 32 packets; only 0 packets captured,
     32 expected; counter packets_sent = 0, expected eq 32
```

The links work in the netlist: every pause falls after alignment, FRAMES_GOOD of link 0 reads 700 of 700 and FRAMES_BAD 0, and SPI reads and writes are right. The corner turn never admits a link. A second run of the same binary read STATUS 0xF3 (statistics ready, eth ready, every link up, no integration open), LINK_STATE 0xB on links 0 and 1 (up, aligned, pending but not admitted), SUBINTS_DONE 0, and LINK_FRAMES_DROPPED 140 of 143 frames at 376 us and 270 at 703 us. Frames at or above the admission boundary (4032 for a first frame of 4000) are dropped as well, so the netlist's admission compare or boundary differs from the RTL's. START, CONTROL and INT_LENGTH read back their reset values. The reading of this symptom above was wrong. The installed cell library declares DP16KD as an empty blackbox, so every EBR of the netlist read zero in the simulation, and every frame reached the corner turn with spectrum number 0. With our own DP16KD model the netlist smoke case passes (`2026-12-21-netlist-mismatch.md`).

## Checks seen to fail

| Bad input | Result |
|---|---|
| one word of record 7 changed in a copy of the trace_capture_gap events | `trace gap: record 7 (spectrum 4197) differs in 1 words` |
| trace_capture_gap expecting stop reason 3 | `trace gap: status 0x227 (state 3, link 2, reason 2), expected done, link 2, reason 3` |
| SDRAM model without the board delay (bring-up above) | record 0 differs in 65 words |
| `sdram_errors 3` in a copy of the smoke events | `SDRAM model reported 3 protocol faults` |
| copy of tc_sdram.sv without the reset of `sdram_a`, in Icarus | `FAIL no unknown control output from 5.0 to 30.0 us (240 bad samples, last at 29.90 us)` |
| netlist simulation before `$_TBUF_` had a model | build failed, `FAIL smoke on the netlist` |

## Not covered or not met

* The frame start of link_reset_first_cycle never falls inside the first link cycle after the reset, only 1.25 cycles before or after it, because the sender starts frames on its slot grid.
* The Ethernet first-cycle case hit only offset 0, and its three variants take 181 s together, above the 3 minute limit for one case in CI. Splitting the variants into cases would fix the time.
* The SDRAM round trip is fixed at 4.5 ns. The ends of the budget (4.1 and 9.1 ns) are not simulated at the top level.
* The Icarus run uses a patched copy of tc_link_decode.sv until the source drops its `'{default: '0}`.
* The smoke case failed on the netlist until the simulation got a DP16KD model. It now passes (`2026-12-21-netlist-mismatch.md`).
* The MDIO master is covered at 47.5 % of its lines, because no top-level case drives it.
