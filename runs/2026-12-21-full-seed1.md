# First whole-design synthesis, pack and place and route (seed 1)

This is the first run of the complete tc_fpga_top with every unit wired except trace
capture and the SDRAM controller, which are not written yet (the SDRAM pins are held
idle, CKE low and CS_N high). It was run from the working tree with the flow targets:

    make pack SLANG_FLAGS=--allow-use-before-declare
    make units SLANG_FLAGS=--allow-use-before-declare
    make pnr SEED=1 SLANG_FLAGS=--allow-use-before-declare

The extra slang option was needed because the link bridge uses `read_gray` before its
declaration, which slang rejects by default. The committed flow does not set it, so
`make pack` fails until that declaration is moved.

## Synthesis and pack

yosys 0.69 with read_slang, `synth_ecp5 -nowidelut`, 4 min 53 s on one core.

    25758   LUT4
     4345   CCU2C
       12   TRELLIS_DPR16X4
    27845   TRELLIS_FF
      137   DP16KD
      109   MULT18X18D

nextpnr-ecp5 0.11.1 `--pack-only` passes with no error and no constraint warning:

    TRELLIS_COMB:   36450/  83640    43%
      TRELLIS_FF:   27851/  83640    33%
          DP16KD:     137/    208    65%
      MULT18X18D:     109/    156    69%
         EHXPLLL:       2/      4    50%
         CLKDIVF:       4/      4   100%
      TRELLIS_IO:      78/    365    21%

The flat netlist has 34,520 LUT4 equivalents (a CCU2C counts two, a distributed RAM
six) against the 45,300 of the requirements' table, with the trace unit (3,500) still
to come.

## Utilization per unit

From `make units`, a second synthesis that keeps the hierarchy, so nothing is
optimized across unit boundaries and the total is 38,442 LUT4 and 36,139 flip-flops
against 34,520 and 27,845 in the flat run. The figures are an upper bound per unit.

| Unit | LUT4 | Budget | FF | EBR | Budget | MULT | Budget |
|---|---|---|---|---|---|---|---|
| LVDS link receiver and speed bridge (4) | 8,516 | 5,200 | 4,176 | 12 | 12 | 0 | 0 |
| Corner turn and sample broadcast | 3,183 | 3,000 | 3,907 | 8 | 8 | 0 | 0 |
| Correlation lane (34) | 18,636 | 22,100 | 21,036 | 68 | 68 | 102 | 102 |
| Running statistics and flagging | 2,566 | 5,000 | 3,230 | 9 | 10 | 7 | 8 |
| Merge, integration buffer, readout | 2,924 | 2,500 | 1,863 | 36 | 34 | 0 | 0 |
| Ethernet MAC and packetizer | 1,131 | 2,500 | 1,244 | 4 | 4 | 0 | 0 |
| Trace capture and SDRAM controller | 0 | 3,500 | 0 | 0 | 8 | 0 | 0 |
| Host SPI port, registers, clock wrappers | 1,486 | 1,500 | 683 | 0 | 0 | 0 | 0 |
| Total | 38,442 | 45,300 | 36,139 | 137 | 144 | 109 | 110 |

The link receivers are 64% over their estimate, and the merge's 36 EBRs are the two
over its estimate that the design review accepted. The corner turn and the merge are
slightly over in LUTs. The broadcast fan-out stages (`tc_bcast_stage`) are counted with
the corner turn.

## Place and route

nextpnr-ecp5 0.11.1 with `--placer static --seed 1 --threads 1`, 25 min 40 s. Routing
completed, and nextpnr stopped with an error because the four link clocks miss
120 MHz (exit code 1). `flow/report.py` reads the log and the report:

| Clock | Target (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| core | 55.00 | 78.27 | pass |
| eth | 125.00 | 169.92 | pass |
| link 0 | 120.00 | 105.75 | fail |
| link 1 | 120.00 | 99.32 | fail |
| link 2 | 120.00 | 103.77 | fail |
| link 3 | 120.00 | 97.65 | fail |
| sdram | 100.00 | no paths | not checked (no controller yet) |

nextpnr printed no hold or min-delay violation. The edge clocks, eth90 and the
oscillator drive only I/O cells and PLLs and have no register paths. The worst routed
crossings were 5.91 ns from core to link 2 and 3.20 ns from eth to core, both shorter
than one period of the faster clock.

    ERROR: Max frequency for clock '$glbnet$link_div_clk[3]': 97.65 MHz (FAIL at 120.00 MHz)
    Info: 2.56 ns logic, 7.69 ns routing

The critical path of every link clock is the same: from the deskew queue through the
deskew head multiplexer into the framer's `frame_good` logic, about 14 LUT levels, of
which 7.7 ns of 10.2 ns is routing. The placement (below) adds to it. The lanes fill
the left half of the device, so the receivers of links 0 and 1 sit in the middle, far
from their pins in bank 6, and the four receivers spread over a wide band.

![Placement of seed 1](2026-12-21-full-seed1-floorplan.png)

Colours: orange link I/O, red link receiver and bridge, blue corner turn, green lanes,
purple statistics, magenta merge and readout, cyan Ethernet, pink host port and
registers, grey other. The grey dots at the edges are I/O cells.

Not run: seeds 2 to 4 and the bitstream (`make device`), because seed 1 does not close.

## Next

1. Register the deskew head before the framer, or split the framer's `frame_good`
   decision over two link cycles, to take the link clocks past 120 MHz with margin
   (the out-of-context aim is 160 MHz).
2. Keep each receiver near its bank, for example by placing the receivers of links 0
   and 1 in a region at the left edge, once the logic depth is fixed.
3. Move the declaration of `read_gray` in the link bridge so that the committed flow
   synthesizes without the extra slang option.
4. Look at the link receiver's 8,516 LUT4 (2,129 per link) for the cause of the
   overrun before the trace unit is added.
5. Run the other three seeds and the bitstream with `make device` once seed 1 closes.
