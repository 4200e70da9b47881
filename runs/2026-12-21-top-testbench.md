# Top-level testbench against the model

The top-level testbench drives tc_fpga_top from its pins and checks every captured packet against the bit-exact model. Each link has its own sender, which encodes frames from a stimulus file with its own 8b/10b tables and shifts them out bit by bit at 480 Mb/s a pair, with a forwarded 240 MHz clock centred on the data. Every link gets its own frequency offset (up to 100 ppm either way), whole-bit skews between its pairs, a pause latency of up to 32 slots and a start phase. A SPI host reaches the registers, and an RGMII monitor checks preamble, SFD, FCS, inter-frame gap and the Ethernet, IPv4 and UDP headers before it extracts the payload. The logger writes the model's log from the corner turn's item takes and drops, the drain starts, the register writes, the core resets and the captured packets.

The runner generates the stimulus of each case, runs the simulation, runs the model on the log and then checks the case. Every packet must equal the model's payload in order, and every observed sub-int and link-valid mask must equal the model's (per reset segment, since a reset may cut the last sub-int the model processed). Each case adds its own checks: counters read over SPI, realignment time, link downs, frame loss, pause, rate and flag-rate figures.

## How it was run

```
python3 tb/top/run.py --jobs 3
python3 tb/top/run.py --list --suite all
python3 tb/top/run.py smoke --no-build
```

The binary is built once into build/tb/obj (Verilator 5.046, `--binary --timing`, `-CFLAGS -O2`, no `-march`), and each case writes its stimulus, log, events and simulator output under build/tb/<case>/. Without arguments the runner builds and runs the CI suite with 6 cases at a time. The CI suite is the whole list, because all 23 cases take 766 s of simulation in total (about 2.5 minutes on 6 cores plus a 55 s build) and the longest case takes 64 s. The release suite is the same list. The table below is from the last full run, which printed `23 passed, 0 failed` and exited with 0.

## Results

| Case | Result | Wall time (s) | Figures |
|---|---|---|---|
| smoke | pass | 24 | 32 packets, frames_good = sent |
| nominal_traffic | pass | 40 | 64 packets, every counter exact, Ethernet addresses from registers |
| backlog_pause_no_loss | pass | 25 | no frame lost, pause seen on every link |
| bad_frames_dropped | pass | 27 | frames_bad 0/1/1/1 as injected |
| full_rate_backlogged | pass | 24 | 404,412 spectra/s, 828 Mb/s a link |
| clock_stop_realign | pass | 27 | valid again 241 us after the clock returns |
| alignment_loss_realign | pass | 23 | valid again 248 us after the slipped frame |
| frame_timeout_realign | pass | 24 | valid again 218 us after frames resume |
| clock_lost_with_backlog | pass | 26 | no published frame lost, valid again after 246 us |
| all_links_lost | pass | 25 | every link valid 151 us after the clocks return |
| link_reset_frame_points | pass | 35 | valid again 179, 209, 239 and 188 us after each reset |
| link_reset_with_pause | pass | 24 | none of 11 frames sent during the reset accepted |
| core_reset_mid_integration | pass | 39 | ID read in the first core cycle after the reset |
| core_reset_mid_packet | pass | 56 | 42 packets, no cut frame on the wire |
| eth_reset_mid_packet | pass | 39 | one frame cut on the wire, 21 packets skipped |
| eth_reset_across_swap | pass | 40 | 32 packets skipped, no link down |
| sdram_reset_mid_traffic | pass | 25 | 32 packets |
| flagged_cell_first_subint | pass | 23 | 4352 cells flagged in sub-int 128 |
| int_length_16_to_17 | pass | 47 | 64 packets |
| int_length_16_to_32 | pass | 64 | 64 packets |
| zero_input_then_noise | pass | 43 | peak flag rate 12.8 %, mean 0.70 % from sub-int 166 |
| run_stop_restart | pass | 24 | sub-ints 133 to 139 skipped, admitted again at 140 |
| rejoin_timing_independent | pass | 46 | identical packets with both timings, valid again after 402 and 359 us |

The realignment times are measured from the end of the fault to the drain start of the first sub-int in which the link is valid again, so they include admission at the next sub-int boundary. All of them lie between 150 and 410 us, well inside the 1 ms limit.

## Bring-up faults and fixes

The first full run gave 18 passes and 4 failures, and every failure was in the testbench.

A paced sender kept its schedule in its own slot count, so a stopped clock left it 50 us behind the others for good. Its catch-up then chased the other links forever, and link 2 never rejoined in clock_stop_realign and in the paced timing of rejoin_timing_independent. We now pace in simulation time scaled by the link's offset. A frame cut by a clock stop was also still listed as sent whole, and it is now marked damaged.

The first realignment figure counted the sub-ints built from frames already published before the fault, which gave 7 us. The check now needs the link to lose a sub-int first and then measures until it is valid again.

The RGMII monitor still expected the reset addresses after nominal_traffic wrote new ones, and it reported 384 header errors. Register writes now update its expected fields. The same case read downs = 1 on every link because the stream ran out before the counters were read, so the frame timeout took the links down. The streams are now longer than the script, and downs are read before the senders stop.

| Run | Passed | Failed |
|---|---|---|
| first full run | 18 | 4 |
| after the fixes, with run_stop_restart added | 23 | 0 |

## Observations on the design

The RTL does not compile in Icarus, so the four-state run of the smoke case was not done. Icarus 13 rejects named assignment patterns in tc_chip.sv (line 307), tc_eth.sv (lines 46 and 58), tc_link_decode.sv (line 46, `'{default: '0}`) and tc_pkt_fifo.sv (lines 102 and 191). The testbench files parse in Icarus, but their elaboration with the design could not be checked.

After an Ethernet reset, PACKETS_SENT starts again from zero (it read 32 after 37 packets in eth_reset_mid_packet). The interface description should say whether an Ethernet reset clears the Ethernet-domain counters.

With the reset values (K = 245, S = 2, F = 128, W = 15) and noise of 10 LSB rms, the cells of an input that was zero for the first four sub-ints are flagged for 23 sub-ints after warm-up (12.8 % of all cells at first). The rate then falls below 1 %. The RTL matches the model here, so this is a property of the flagging parameters rather than a fault.

In a two-state simulation the pause pins start low, because the link reset is already asserted at time zero and its preset edge never comes. The senders therefore send idles for 30 us before their first frame.

## Checks seen to fail

Each check below was seen to fail once on a bad input.

| Bad input | Result |
|---|---|
| smoke expecting packets_sent = 33 (edited by hand, then restored) | `FAIL smoke: counter packets_sent = 32, expected eq 33`, exit code 1 |
| one payload byte of frame 4170 on link 2 changed in a copy of the smoke log | packet 0 differs from the model in 48 bytes |
| frame 4170 of link 2 removed from a copy of the smoke log | packet 0 differs in 295 bytes, and sub-int 130 shows mask 15 against the model's 11 |
| monitor expecting the reset addresses (bring-up fault above) | 384 header errors |
| counters read after the streams ended (bring-up fault above) | downs = 1, expected 0, on every link |

## Not covered

* The four-state Icarus run, until the RTL avoids named assignment patterns.
* The smoke case on the synthesized netlist. The logger reads u_chip.g_link[L].u_link and obs_subint_*, so the netlist must keep those names, or the run must be limited to the packet checks.
* The trace unit and the SDRAM, because the shell holds the SDRAM idle. The SDRAM reset case only shows that correlation is not disturbed.
* Lane skew below one bit, bit errors in idles and clock jitter. Pair skew is in whole bits (up to 14 bits).
* An Ethernet access in the first cycle after the Ethernet reset ends, and a link frame that starts in the first link cycle after the link reset ends. The senders start after pause is released, with their own latency.
* The MDIO master and the PHY reset output.
* Line coverage of the RTL, which was not measured.
