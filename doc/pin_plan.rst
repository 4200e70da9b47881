Pin and bank plan
=================

The prototype sits in an LFE5U-85F, speed grade 8, in the CABGA756 package. Every
top-level port of ``tc_fpga_top`` has a pin and an I/O standard in
``constraints/pin_table.csv``, and ``flow/gen_lpf.py`` turns that table and
``constraints/clock_table.csv`` into ``constraints/tc_fpga_top.lpf``. The script reads
the pin names, banks, pair sides and special functions from the Trellis database
(``iodb.json`` of the device, found next to the installed ``ecppack``), so a pin that
is not bonded, is in the wrong bank or is not the true side of a pair stops it.
``make check-constraints`` runs the same checks on the committed LPF and compares
every LOCATE, IOBUF and FREQUENCY statement with the tables.

Banks
-----

====  =====  =======================================================================
Bank  VCCIO  Use
====  =====  =======================================================================
0     2.5 V  oscillator, board reset, host SPI, RGMII transmit, MDC, MDIO, PHY reset
1     3.3 V  SDRAM
3     2.5 V  links 2 and 3 (right side)
6     2.5 V  links 0 and 1 (left side)
2, 7  2.5 V  not used
====  =====  =======================================================================

Both links of a side share one bank. Each link needs its own edge clock (ECLKSYNCB)
and divider (CLKDIVF), and a CLKDIVF only takes the edge clock of its own index: on the
left, CLKDIV0 is fed from ECLK0 of bank 6 or bank 7 and CLKDIV1 from ECLK1 of either,
and the right side works the same with banks 2 and 3. nextpnr gives each bank's first
edge clock index 0, so two links in two banks of one side both ask for CLKDIV0, and
packing fails with "failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI". The edge
clock bridge (ECLKBRIDGECS) can steer a left-side clock onto ECLK1, but on the right
it always lands on ECLK0, so the plan of one link per bank cannot be placed on the
right at all. With both links in one bank, nextpnr gives the first link ECLK0 and
CLKDIV0 and the second ECLK1 and CLKDIV1 on both sides, and every link has the same
clock path (pin, ECLKSYNCB, edge clock, IDDRX2F) without a bridge in it.

====  ===============  ======================  ==========
Link  Forwarded clock  Edge clock and divider  Sites
====  ===============  ======================  ==========
0     PCLKT6_1 (P5)    bank 6 ECLK0, CLKDIV0   X0/Y46
1     PCLKT6_0 (R7)    bank 6 ECLK1, CLKDIV1   X0/Y46
2     PCLKT3_1 (P28)   bank 3 ECLK0, CLKDIV0   X126/Y46
3     PCLKT3_0 (R26)   bank 3 ECLK1, CLKDIV1   X126/Y46
====  ===============  ======================  ==========

The edge clock index that nextpnr picks follows the order in which it meets the
IOLOGIC cells, so which of the two links of a side gets ECLK0 is the tool's choice.
``make pack`` prints the assignment, and the table shows the one of the first run.

Differential pairs
------------------

Every LVDS port is constrained on the true pin of a pair and the complement pin is
taken with it (the table below shows both as true/complement). The pause outputs are
on A/B pairs of a left or right bank, the only pairs with a true LVDS driver. The data
inputs are on A/B pairs too. The forwarded clock of the second link of a side sits on
the bank's other PCLK pair, PCLKT6_0 or PCLKT3_0, which is a C/D pair. C/D pairs have
the same differential input buffer but no LVDS driver, so this is a valid LVDS input.
LVDS inputs use the on-chip 100 ohm termination (``DIFFRESISTOR=100``).

The oscillator enters on B3 (ULC_GPLL1T_IN), a dedicated input of the upper-left PLL.
The second PLL (upper right) reaches it through the primary clock network.

Ports
-----

=================  =========  ====  ========  =========  ===============
Port               Pin        Bank  Standard  Direction  Clock
=================  =========  ====  ========  =========  ===============
``clk_25m``        B3         0     LVCMOS25  in         (PLL reference)
``rst_pin_n``      A2         0     LVCMOS25  in         (asynchronous)
``spi_sclk``       A4         0     LVCMOS25  in         core
``spi_cs_n``       A5         0     LVCMOS25  in         core
``spi_mosi``       D7         0     LVCMOS25  in         core
``spi_miso``       C7         0     LVCMOS25  out        core
``rgmii_txc``      B7         0     LVCMOS25  out        eth90
``rgmii_txd[0]``   A7         0     LVCMOS25  out        eth
``rgmii_txd[1]``   F8         0     LVCMOS25  out        eth
``rgmii_txd[2]``   E8         0     LVCMOS25  out        eth
``rgmii_txd[3]``   D8         0     LVCMOS25  out        eth
``rgmii_tx_ctl``   C8         0     LVCMOS25  out        eth
``mdc``            B8         0     LVCMOS25  out        core
``mdio``           A8         0     LVCMOS25  inout      core
``phy_rst_n``      F9         0     LVCMOS25  out        core
``link_clk[0]``    P5/P4      6     LVDS      in         link 0
``link_data[0]``   R4/T5      6     LVDS      in         link 0
``link_data[1]``   U4/V4      6     LVDS      in         link 0
``link_data[2]``   P2/P3      6     LVDS      in         link 0
``link_data[3]``   N1/P1      6     LVDS      in         link 0
``link_pause[0]``  R1/T2      6     LVDS      out        link 0
``link_clk[1]``    R7/T7      6     LVDS      in         link 1
``link_data[4]``   T1/U1      6     LVDS      in         link 1
``link_data[5]``   Y7/Y6      6     LVDS      in         link 1
``link_data[6]``   Y4/W4      6     LVDS      in         link 1
``link_data[7]``   AB5/AB6    6     LVDS      in         link 1
``link_pause[1]``  AD6/AE6    6     LVDS      out        link 1
``link_clk[2]``    P28/P29    3     LVDS      in         link 2
``link_data[8]``   R29/T28    3     LVDS      in         link 2
``link_data[9]``   U29/V29    3     LVDS      in         link 2
``link_data[10]``  P31/P30    3     LVDS      in         link 2
``link_data[11]``  N32/P32    3     LVDS      in         link 2
``link_pause[2]``  R32/T31    3     LVDS      out        link 2
``link_clk[3]``    R26/T26    3     LVDS      in         link 3
``link_data[12]``  T32/U32    3     LVDS      in         link 3
``link_data[13]``  Y26/Y27    3     LVDS      in         link 3
``link_data[14]``  Y29/W29    3     LVDS      in         link 3
``link_data[15]``  AB28/AB27  3     LVDS      in         link 3
``link_pause[3]``  AD27/AE27  3     LVDS      out        link 3
``sdram_clk``      A19        1     LVCMOS33  out        sdram
``sdram_cke``      B19        1     LVCMOS33  out        sdram
``sdram_cs_n``     C19        1     LVCMOS33  out        sdram
``sdram_ras_n``    D19        1     LVCMOS33  out        sdram
``sdram_cas_n``    E19        1     LVCMOS33  out        sdram
``sdram_we_n``     F19        1     LVCMOS33  out        sdram
``sdram_ba[0]``    A20        1     LVCMOS33  out        sdram
``sdram_ba[1]``    C20        1     LVCMOS33  out        sdram
``sdram_a[0]``     D20        1     LVCMOS33  out        sdram
``sdram_a[1]``     F20        1     LVCMOS33  out        sdram
``sdram_a[2]``     A22        1     LVCMOS33  out        sdram
``sdram_a[3]``     B22        1     LVCMOS33  out        sdram
``sdram_a[4]``     C22        1     LVCMOS33  out        sdram
``sdram_a[5]``     D22        1     LVCMOS33  out        sdram
``sdram_a[6]``     E22        1     LVCMOS33  out        sdram
``sdram_a[7]``     F22        1     LVCMOS33  out        sdram
``sdram_a[8]``     A23        1     LVCMOS33  out        sdram
``sdram_a[9]``     B23        1     LVCMOS33  out        sdram
``sdram_a[10]``    C23        1     LVCMOS33  out        sdram
``sdram_a[11]``    D23        1     LVCMOS33  out        sdram
``sdram_a[12]``    E23        1     LVCMOS33  out        sdram
``sdram_dqm[0]``   F23        1     LVCMOS33  out        sdram
``sdram_dqm[1]``   A24        1     LVCMOS33  out        sdram
``sdram_dq[0]``    C24        1     LVCMOS33  inout      sdram
``sdram_dq[1]``    D24        1     LVCMOS33  inout      sdram
``sdram_dq[2]``    F24        1     LVCMOS33  inout      sdram
``sdram_dq[3]``    A25        1     LVCMOS33  inout      sdram
``sdram_dq[4]``    B25        1     LVCMOS33  inout      sdram
``sdram_dq[5]``    C25        1     LVCMOS33  inout      sdram
``sdram_dq[6]``    D25        1     LVCMOS33  inout      sdram
``sdram_dq[7]``    E25        1     LVCMOS33  inout      sdram
``sdram_dq[8]``    F25        1     LVCMOS33  inout      sdram
``sdram_dq[9]``    A26        1     LVCMOS33  inout      sdram
``sdram_dq[10]``   B26        1     LVCMOS33  inout      sdram
``sdram_dq[11]``   C26        1     LVCMOS33  inout      sdram
``sdram_dq[12]``   D26        1     LVCMOS33  inout      sdram
``sdram_dq[13]``   A28        1     LVCMOS33  inout      sdram
``sdram_dq[14]``   A29        1     LVCMOS33  inout      sdram
``sdram_dq[15]``   A30        1     LVCMOS33  inout      sdram
=================  =========  ====  ========  =========  ===============

Unused banks and pins are left at their defaults. SPI chip select, MDIO and the reset
pin have weak pull-ups, so an unconnected host or PHY leaves them inactive (MDIO still
needs its usual board pull-up for the PHY's timing).
