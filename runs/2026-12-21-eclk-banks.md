# Edge clocks of two links on one side

The plan put one link in each of banks 7 and 6 on the left and banks 2 and 3 on the
right, with the two links of a side on edge clock 0 in one bank and edge clock 1 in
the other. We packed a small test design (two links, each an ECLKSYNCB, a CLKDIVF and an
IDDRX2F on a PCLK input) with nextpnr-ecp5 0.11.1 for the LFE5U-85F in CABGA756, to see
which edge clock and divider each link gets.

Commands (test sources in the build folder, not committed):

    yosys -p "read_verilog eclk_test.v; synth_ecp5 -top top -json eclk_test.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json eclk_test.json \
      --lpf <variant>.lpf --pack-only

## Results

| Placement of the two links | Edge clocks given | Result |
|---|---|---|
| bank 7 (P6) and bank 6 (R7) | bank 7 ECLK0, bank 6 ECLK0 | fails: `failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI` |
| bank 2 (P27) and bank 3 (R26) | bank 2 ECLK0, bank 3 ECLK0 | fails the same way on X126/Y46/CLKDIV0 |
| bank 7 and bank 6, second link through ECLKBRIDGECS | bank 7 ECLK0, bank 6 ECLK1 | packs, CLKDIVF 2/4 |
| bank 2 and bank 3, either link through ECLKBRIDGECS | ECLK0 in both banks | fails |
| both in bank 3 (P28, R26) | bank 3 ECLK0, bank 3 ECLK1 | packs, CLKDIVF 2/4 |
| both in bank 6 (P5, R7) | bank 6 ECLK0, bank 6 ECLK1 | packs, CLKDIVF 2/4 |

The routing graph agrees with the hardware description: CLKDIV0 on the left takes
`G_BANK6ECLK0` or `G_BANK7ECLK0`, and CLKDIV1 takes ECLK1 of either bank. The limit
comes from nextpnr, which gives every edge clock the first free index of its own bank.
A bank with one link therefore always gets ECLK0. The bridge gives ECLK1 only on the
left, because nextpnr hints the bridged clock onto index 1 there and onto index 0 on the
right.

## Decision

Both links of a side go into one bank, links 0 and 1 in bank 6 and links 2 and 3 in
bank 3, each bank with its two PCLK pairs. All four links keep the same clock path
without a bridge. The full design then packs with:

    Promoted 'g_link_io[0].u_link_io.edge_clk' to bank 6 ECLK0.
    Promoted 'g_link_io[1].u_link_io.edge_clk' to bank 6 ECLK1.
    Promoted 'g_link_io[2].u_link_io.edge_clk' to bank 3 ECLK0.
    Promoted 'g_link_io[3].u_link_io.edge_clk' to bank 3 ECLK1.
                 CLKDIVF:       4/      4   100%

The second PCLK pair of banks 6 and 3 (PCLKT6_0, PCLKT3_0) is a C/D pair. It has a
differential input buffer, so it serves the forwarded clock, but it could not drive a
true LVDS output. Banks 7 and 2 are free.

Not checked: the sampling phase that each link gets from its own clock insertion
delay. nextpnr does not time the IDDRX2F capture from the pins, so that margin belongs
to the link receiver's alignment.
