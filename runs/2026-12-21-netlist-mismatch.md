# Smoke case on the netlist: every EBR read zero

The smoke case of the top-level testbench passed on the RTL and failed on the netlist written by yosys. On the netlist every link came up, SPI worked, and the corner turn kept its links pending and dropped their frames. The netlist was right. The simulation was wrong, because the installed ecp5 cell library declares DP16KD as an empty blackbox. Verilator compiles that declaration anyway, so every DP16KD output in the netlist is undriven and reads zero. The design has 141 of them, and all the EBRs in the simulation read back zero.

## Cause

In the installed `cells_sim.v` the block RAM is only a declaration:

```
(* blackbox *)
module DP16KD(
  ...
	parameter INIT_DATA = "STATIC";
endmodule
```

Yosys honours the attribute and Verilator does not, so the build gave no error. The bridge of each link takes a frame's spectrum number from the header slots in its frame store, an EBR (`fetched_spectrum` in tc_link_bridge), so every item reached the corner turn with spectrum 0. With START at its reset value of 0, the first frame of an epoch then sets B = max(32*START, 32*ceil((0 + 32)/32)) = 32, and every later frame has sub-int 0 < 1 and is dropped in PENDING by `head_down || !reach_first`. That gives exactly what the failed run read over SPI: LINK_STATE 0xB, SUBINTS_DONE 0, and FRAMES_DROPPED rising with FRAMES_GOOD. The earlier record took the dropped frames to be at or above their boundary, but their numbers had been lost before they reached the corner turn. Payloads, cell sums, statistics state, integration buffers and the packet FIFO all sit in EBRs too, so the packets would have been zero even with links admitted.

We checked this on the corner turn alone before the full netlist. `tc_corner_turn` was synthesized by itself with the same yosys commands and simulated in the corner turn unit testbench with the lane array as RTL. Every case admitted and processed the right sub-ints with the right link masks and trace, and every drained cell was zero. The only path from links to lanes is the block buffer, which is two DP16KD per link.

## Fix

`tb/release/DP16KD.v` is a behavioural model of the modes yosys maps to. These are true dual port x9 and x18 and pseudo dual port x36 (write on port A with byte enables on ADA[3:0], read on port B), with NOREG outputs, chip select decode 0b000, the three write modes, INITVAL contents and the output resets. Any other mode stops the simulation with an error, as the MULT18X18D model does. This netlist uses x36 (133 EBRs) and x9 with READBEFOREWRITE (8 EBRs). When one port reads an address that the other port writes on the same clock edge, the model returns the old word, which is also what the RTL memories return.

The installed file cannot be changed or copied, so the netlist build lists our model ahead of `cells_sim.v`. Verilator keeps the first definition of a module and warns about the second. Both scripts fail unless the build log holds that warning for the installed file:

```
%Warning-MODDUP: .../ecp5/cells_sim.v:5:8: Duplicate declaration of module: 'DP16KD'
```

No RTL was changed. tb/release has these files:

| File | What it does |
|---|---|
| DP16KD.v | EBR model for netlist simulation |
| netlist.sh | full netlist smoke case, now with DP16KD.v and the check above, and `--build-dir` |
| netlist_core.sh | corner turn unit testbench on the netlist of tc_corner_turn, about 2 min 15 s |
| tc_corner_turn_gate.sv | tc_corner_turn ports around the netlist, whose unpacked array ports come out packed with element 0 in the top field |

## Results

```
tb/release/netlist_core.sh --build-dir build/netdbg/core
tb/release/netlist.sh --build-dir build/netdbg/full
```

| Check | Installed DP16KD | With DP16KD.v |
|---|---|---|
| netlist_core.sh, 10 cases | 0 of 10 pass, every drained cell zero | 10 of 10 pass (163 checks) |
| smoke on the netlist | time-out, 0 of 32 packets, links pending | pass, 32 of 32 packets equal to the RTL run |
| FRAMES_GOOD / FRAMES_BAD of link 0 | 700 / 0 | 700 / 0 |

```
synthesis took 238 s
PASS smoke on the RTL (101 s)
PASS smoke on the netlist (1876 s)
PASS installed DP16KD blackbox replaced by tb/release/DP16KD.v
4 passed, 0 failed
```

Synthesis gave 24,849 LUT4, 29,589 TRELLIS_FF, 4,603 CCU2C, 141 DP16KD and 109 MULT18X18D. The full run took 37 minutes, of which the Verilator build of the netlist took 1,741 s on two jobs and the smoke case 134 s. The corner turn unit testbench on the RTL (tb/unit/core/run.sh) still gives 163 passed, 0 failed, and `make lint` is clean.

We also compared tc_corner_turn_link as read by read_slang with its synthesized netlist in yosys, with the two block buffer memories cut out of both. Of 504 matched signal bits, `equiv_simple -seq 5` proved 404 and `equiv_induct -seq 5` another 44. The other 56 (among them `first_subint`, `drop`, `take` and `filling`) stayed unproven, which is expected of induction that does not know which states can be reached. A bounded check of the miter from reset (`sat -seq 30 -set-init-zero`) found no difference over 30 cycles. The 43-bit compares, the casts and the enum state therefore synthesize as slang reads them, over those cycles at least.

## Seen failing

| Bad input | Result |
|---|---|
| netlist_core.sh without DP16KD.v in the build | `FAIL installed DP16KD blackbox replaced by`, then every case failed (for example `full_load: FAIL sub-int 1: 4352 wrong cells`), `3 passed, 11 failed`, exit 1 |
| the DP16KD check of netlist.sh on the build log of the earlier failed run | no MODDUP line for DP16KD, so the check fails |

## Not checked

* The x18 mode, the chip selects, the output resets and INITVAL contents of the model are not used by this netlist and were not simulated.
* The model says nothing about what the real EBR returns when the write and read ports meet on one address in one cycle.
* The model only wins because it comes first in the source list. A build that lists the files in another order silently goes back to zeros, and only the MODDUP check catches that.
* The full netlist run takes 37 minutes and stays outside CI. netlist_core.sh fits in CI.
* tc_corner_turn_gate.sv repeats the port list of tc_corner_turn and must follow any change to it.
