# SDRAM output registers in their I/O cells

The SDRAM budget takes the output delay of a command or data pin less that of CLK as
-0.5 to 2.0 ns, assumed, and derives 2.8 ns of setup at the SDRAM from it. CLK leaves an
ODDRX1F in its I/O cell, but in release 1.6 the command, address, bank, DQM, write data
and DQ enable registers of `tc_sdram` were in the fabric, so their routing to the pins was
inside that figure and decided by placement. The flow printed nextpnr's clock-to-output
maximum and compared it with nothing.

## Runs on the release 1.6 design

A device run of 069e453 reproduces the release 1.6 clocks on every seed. nextpnr's
largest delay from `mem_clk` to an unclocked end point, the single DQ enable flop through
its inverter to `sdram_dq[11].T` on seed 1:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| `mem_clk` to unclocked end point (ns) | 5.53 | 6.00 | 5.15 | 5.11 |

The new routed check on that seed 1 fails: 1 of 38 output pins driven by its I/O cell,
106 faults.

## Change

Every pin of `tc_sdram` is driven by a register of its own that loads on every edge,
with one active-low enable register per DQ pin (`sdram_dq_oe_n`), and `sdram_cs_n` is
tied low because every command keeps it low. A lockstep bench of the old and the new
controller (not committed) compared every pin on 2,000,000 cycles of random requests
with eight resets and found no difference, and three planted changes each gave 80,850 or
more mismatching cycles. The synthesis script keeps the 23 pin registers and the two
held copies apart, maps the DQ buffers itself so that each enable register drives T with
no inverter, and marks 53 output and enable registers for the I/O cells beside the 16
captures. It fails on a marked register with a clock enable.

nextpnr 0.11.1 was tried on small designs first. It packs a clock-enabled register into
an output-only I/O cell correctly, but the output and enable registers of a DQ cell share
one enable, and it gave both the enable of one of them, or none, without a warning. It
stops with an error on a marked register that drives more than its pin and on two clocks
in one cell. A yosys tristate always gets an inverter in front of T from nextpnr.

The pack check in CI and the routed report now fail unless every output pin is driven from
the IOLOGIC of its own site on `mem_clk`, with no clock enable, and CLK from its output DDR
cell. The pack self-test edits the packed netlist six ways (a capture in the fabric or on
`eth_clk`, an address register in the fabric, a bank register on `eth_clk`, a DQ enable in
the fabric, a clock enable on a DQ cell), and each is caught at its pin alone.
`make pack-self-test` leaves the registers of `sdram_dq[5]` and of `sdram_a[7]` unmarked and
packs each with nextpnr, and both are caught at that pin.

## Result

In the release 1.7 run the output pins pass on every seed, and
nextpnr reports no path from `mem_clk` to an unclocked end point. It does not time an
I/O cell register or the ODDRX1F to the pad, so no per-pin figure exists, and the 2.0 ns
stays assumed as the difference between two I/O cells.

```
SDRAM output pins driven by their IOLOGIC on mem_clk: 38, expected 38
  sdram_we_n   X80/Y0/SIOLOGICB     OUTREG       CLK mem_clk      PASS
  sdram_clk    X76/Y0/SIOLOGICA     ODDRX1       CLK mem_clk      PASS
  sdram_cs_n   -                    tied low     CLK -            PASS
clock to output: no path from mem_clk to an unclocked end point
```

The SDRAM clock lost margin. The registers now sit on the top edge at row 0, and the
controller logic that decides them is placed where the placer puts it, so on seeds 1 to 3
the worst path runs from a controller flop through six or seven LUTs to an I/O register,
most of it routing. On seed 3 that flop is at row 39, 39 rows from the pins. On seed 4 the
worst path ends at the trace FIFO's fetch instead.

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| `mem_clk`, release 1.6 (MHz) | 156.25 | 156.08 | 158.76 | 142.13 |
| `mem_clk`, release 1.7 (MHz) | 133.73 | 122.22 | 111.15 | 132.22 |
| worst path, routing of total (ns) | 5.72 of 7.48 | 6.61 of 8.18 | 7.42 of 9.00 | 6.09 of 7.56 |

Every seed stays above the bar of 110 MHz, seed 3 by 1 %. No placement constraint was
added for the controller (known issue 19). Packed, the design uses 44 SIOLOGIC against
23, the same 16 IOLOGIC, and 40,152 TRELLIS_COMB and 33,361 flip-flops on seed 1.

The placement shown is seed 3 of the release 1.7 run, the seed with the lowest SDRAM clock.
