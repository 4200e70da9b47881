Floorplan
=========

The design fills about half of the LFE5U-85F. Each link's logic sits in a rectangle
against its own edge, beside its pins and its edge clock, and everything else (lanes,
corner turn, statistics, merge, Ethernet, trace, and the core-clock side of each link) is
placed by nextpnr's static placer in the rest of the die. Every cell that the placer
moves belongs to exactly one of these five regions, so no slice in a link region holds
other logic and no link cell sits outside its region.

Device grid
-----------

nextpnr and the Trellis database count tiles in columns 0 to 126 and rows 0 to 95, row 0
at the top. Columns 0 and 126 hold the left and right I/O cells, rows 0 and 95 the top and
bottom ones, and the logic tiles (PLC, eight LUT4 and eight flip-flops each) fill columns 2
to 124. Four rows are block RAM rows (22, 46, 70 and 82) and three are multiplier rows (10,
34 and 58); they break the logic columns, so a region that crosses one loses that row's
logic tiles.

The links are in bank 6 (left) and bank 3 (right), pin rows 47 to 92 of their side. The
edge clock buffers and dividers of both links of a side sit at row 46 (X0/Y46 and
X126/Y46, see the pin and bank plan). Data and pause pins run from row 53 to 65 for links 0
and 2 and from row 68 to 80 for links 1 and 3. The forwarded clock pins are on row 47 and
feed the edge clock, not the fabric.

Link regions
------------

=======  ==========  =============  ==========  ================  ======  ============
Region   Edge        Columns        Rows        Data, pause rows  EBR     PLC tiles
=======  ==========  =============  ==========  ================  ======  ============
link0    left        0 to 18        46 to 66    53 to 65          46      323
link1    left        0 to 15        67 to 92    68 to 80          70, 82  336
link2    right       108 to 126     46 to 66    53 to 65          46      323
link3    right       111 to 126     67 to 92    68 to 80          70, 82  336
=======  ==========  =============  ==========  ================  ======  ============

Each region holds its link's four aligners, deskew, decoders, framer, trainer, link
counters, the write side of the bridge with its three block RAMs, and the link-clock
control of ``tc_link`` (hold, watchdog, reset synchronizers, pause). That is 1,568 to
1,578 LUT4 and 1,560 flip-flops a link (static check), so the regions are 58 to 61 %
full, the fill the plan asked for. Both regions of a side are stacked below the edge
clocks, so every region touches its own edge column and covers its link's data and pause
rows, and each holds an EBR row for its three block RAMs. Link 0 gets the upper region
because its pins are higher, and its region is wider (17 logic columns against 14)
because it has one EBR row in place of two.

Releases 1.4 and 1.5 had wider regions (456 PLC tiles, 43 % full). Once the regions
became exclusive, their spare tiles and their 49 block RAM sites were lost to the rest of
the die, which then packed more densely. The regions were narrowed to the planned fill in
release 1.6, which gives about 500 PLC tiles and 14 block RAM sites back. The router's
time was set mostly by where the merge buffers landed, as the next section explains
(``runs/2026-12-23-routing-time.md``).

The rest of the die is every tile outside the four boxes: 9,137 of the 10,455 PLC tiles,
with about 46 % of their LUT4 in use.

Block RAM sites of the merge buffers and the packet FIFO
--------------------------------------------------------

The merge unit's two banks are 36 block RAMs with wide data ports into the merge logic.
Where the placer strung 25 or more of them along RAM row 70 into the register file's
columns (about 50 to 75), router1 spent most of its time there, and the seeds that split
them over two or three rows routed quickly (``runs/2026-12-23-routing-time.md``). They
therefore get sites of their own on three EBR rows left of the register file, listed in
``constraints/ram_sites.csv``. Those sites were also where the Ethernet packet FIFO's four
block RAMs had been, and pushed out to columns 53 to 60 they set the Ethernet clock with a
route of up to 30 columns back to the MAC. The FIFO's RAMs therefore share the group.

=============  ==============  ===========  ======================  ==========
Group          EBR rows        Columns      Units                   Sites
=============  ==============  ===========  ======================  ==========
merge_packet   46, 70 and 82   16 to 52     merge buffers (36),     47 for 40
                                            packet FIFO (4)
=============  ==============  ===========  ======================  ==========

Each unit's pattern must match exactly its count of block RAMs. The site at X17/Y46 lies
in link 0's box and stays the link's. The sites are taken out of the rest of the die, so
no region shares a bel and no other block RAM can take them. The lanes, statistics,
corner turn and trace keep 126 block RAM sites for their 89 RAMs.

Which cells belong to a link
----------------------------

The placer moves packed clusters, not cells, so a region is given to a whole cluster.
nextpnr packs every flip-flop with the LUT on its DI input, whatever that LUT's fan-out,
and a carry chain is one cluster, with the carry cells that the packer adds to feed it in
and out. A cell is claimed by a link in four ways:

- by name: the first row of ``constraints/regions.csv`` whose pattern matches it. The
  rows name the link's units (receiver, trainer, counters, bridge write side, link
  control). The store pattern matches only the bridge's block RAMs, so the read-data
  LUTs of the core-clock read side, which the packer pairs with the corner turn's
  ``slot_word`` flip-flops, stay in the rest of the die.
- by clock: every flip-flop clocked by the link's divided clock (``link_div_clk[L]``).
  This takes in the 13 a link that no pattern names: the last stages of both reset
  synchronizers (one of them named after the shell's ``link_rst_n``), the pause output
  register in ``tc_link_io``, the four deskew gates, the training-busy flag and the five
  heartbeat flip-flops.
- by crossing: a flip-flop on another clock whose output reaches a data or enable input
  of one of the link's flip-flops, directly or through one LUT. These are the core-clock
  registers that launch a crossing into the link, 30 a link: the bridge's Gray read
  pointer (6), the training settings copy (21), the result handshake's acknowledge, the
  training result acknowledge (``result_seen``) and the link stop. The counter
  snapshot's request is one as well, and the counters row already names it. Reset pins
  do not count, because a reset assertion has no delay bound and the core reset reaches
  every link.
- by its loads: a LUT that belongs to no cluster and whose loads all lie in one link goes
  to that link (31 a link, for example the gates behind ``stop_seen`` and the read
  address LUTs that feed only the link's block RAMs).

A cluster goes whole to the one link its cells claim, and to the rest of the die when no
link claims it. A cluster that two links claim stops the flow. The crossing sources take
their clusters with them: the top bit of the Gray read pointer is packed on the read
count's carry chain, so the chain and the four read count flip-flops on it move into the
link's region too. Each crossing therefore starts beside its synchronizer, and no
register stage was added to the RTL.

The pre-place script prints how each link got its cells:

.. code-block:: text

   Info: region link0 holds 3141 cells (clock 13, cluster 128, crossing 30, loads 31,
     row bridge write side 160, row counters 472, row link control 337,
     row receiver 1361, row trainer 609)
   Info: region rest holds 61061 cells (rest 61061)

The counters row matches all of ``tc_link_counters``, so the core-clock copies of the
three counters (99 flip-flops) sit in the link's region as well, beside their snapshot
handshake. The bridge's read side, the link monitor and the register copies of the
training results are in the rest of the die.

Why every cell has a region
---------------------------

The static placer's legaliser keeps each cell in its region, but the annealing refinement
that follows it swaps a moving cell with the cell on its new bel and tests only the
moving cell's region. With the link regions alone, a free cell on row 66 could take a
bel in link 1's box and move a link 1 LUT out to row 66, which is what release 1.4 saw on
seeds 3 and 4 (``runs/2026-12-22-region-strays-cause.md``). Once the regions cover every
bel and do not overlap, the cell on the moving cell's new bel is in the mover's region, so
the swap keeps both cells at home. The rest of the die gives up the spare tiles of the link
regions (about 530 PLC tiles at the present fill), which free logic could use before.

How the regions are applied
---------------------------

``flow/regions.py`` turns the table into the placer's pre-place script. The script reads
the packed design inside nextpnr, decides every cluster's region as above, and stops with
a list of the clusters that two links claim. Otherwise it creates the four boxes and a
region of every bel outside them, and constrains every cell of a placed type
(combinational, flip-flop, distributed RAM, block RAM and multiplier cells) to one of
them. I/O, clock and PLL cells are placed by the packer and the LPF.

Placement has a time limit of 1,800 s (``PNR_PLACE_LIMIT`` in ``flow/flow.mk``), because
the static legaliser loops without end on a cluster that no location satisfies. A shell
started by the pre-place script stops nextpnr when placement runs past it, and the
pre-route script ends the watch, so routing has no limit. A stopped seed has exit code
143 and no report, and both reports fail it. Placement takes 10 to 12 minutes with four
seeds side by side. The table, the clock table and the script generator are inputs of the
placement stage, so an edited region places again. The scripts print to ``nextpnr.out``
in the seed's folder.

The region check
----------------

``flow/region_check.py`` runs the same membership on the packed design after ``make
pack`` and on every routed seed in ``make report``.

=====================  ==================================================================
Test                   Rule
=====================  ==================================================================
Edge                   the box holds the grid's first (left) or last (right) column
Pins                   the box holds the I/O tile (column and row) of every data pin and
                       the pause pin of its link
EBR                    the box holds an EBR row and at least as many EBR sites as the
                       block RAMs of the region
Overlap                no other region's box meets it
Clusters               no packed cluster is claimed by two links
Unit coverage          a row naming modules catches by name at least 90 % of the LUT4,
                       flip-flops and block RAMs of those modules under its link in the
                       unit report
Link-side coverage     for the bridge write side (``tc_link_bridge/link``) and the link
                       control (``tc_link/link``), at least 90 % of the part's link-clock
                       side lies in the region: its flip-flops on the link clock, its
                       block RAMs and the LUTs and carries that feed them. The side must
                       hold at least a fifth of the part's flip-flops in the unit report.
Fill                   the region's LUT4 and flip-flops fit in its PLC tiles
Routed                 every placed cell is in its region (a link's cells in its box,
                       every other cell outside all boxes); a flip-flop on a link's clock
                       outside its region is a failure of its own
RAM sites              the group's rows are EBR rows with at least as many free sites as
                       its RAMs and no site of another group; each unit's pattern matches
                       exactly its count of block RAMs in the packed design; after
                       routing, every block RAM of the group is on its sites and no other
                       block RAM is
=====================  ==================================================================

The link-side rule replaces two weak tests. The write side's own cells were measured
against the RAM wrapper alone (67 LUT4), and the link control row, which names no unit,
only had to catch one cell. Its part is what synthesis flattens into ``tc_link``: its own
cells and the monitor, synchronizers, handshake and reset synchronizers, 657 flip-flops in
the unit report, of which 279 are on the link clock. On the release 1.4 netlist the write
side is 104 LUT4, 65 flip-flops and 3 block RAMs a link, and every one of them is in the
region.

Where the units land
--------------------

From the placement summary (``python3 flow/placement_summary.py``) of seed 1 of the
release 1.6 run (``runs/2026-12-23-release-1.6.md``). A box holds the middle 90 % of a
unit's cells in each direction, and its fill is the unit's LUT4 in the box over the box's
LUT4 sites.

==========================  ================  =======  =======  =====  ==============  ===========
Unit                        Box (x, y)        LUT4     FF       Fill   EBR rows        MULT rows
==========================  ================  =======  =======  =====  ==============  ===========
lanes                       15,8 to 109,45    16,085   15,240   47 %   22, 46          10, 34, 58
statistics                  38,43 to 55,87     2,615    3,296   34 %   82              58
merge and readout           23,48 to 44,84     2,887    1,697   36 %   46, 70, 82
corner turn and broadcast   48,41 to 90,79     2,996    1,570   20 %   46, 70
Ethernet                    25,43 to 70,88     1,077    1,237    5 %   82
host port and registers     54,56 to 92,75       781      652   10 %
trace and SDRAM             89,53 to 104,66      547      516   27 %   46, 70
link 0 region               2,47 to 17,64      1,578    1,560   67 %   46
link 1 region               2,67 to 15,87      1,570    1,560   66 %   70
link 2 region               109,47 to 124,64   1,568    1,560   66 %   46
link 3 region               111,67 to 124,86   1,572    1,560   70 %   70
link 0 core-clock side      18,45 to 85,85       701      467    3 %
link 1 core-clock side      16,52 to 60,78       431      355    4 %
link 2 core-clock side      61,45 to 109,73      476      374    4 %
link 3 core-clock side      67,53 to 110,86      553      423    4 %
==========================  ================  =======  =======  =====  ==============  ===========

The lanes fill the upper half of the die, above and between the multiplier rows. The merge
unit sits on the left below them around its block RAM sites, with the statistics and the
Ethernet beside it, the corner turn and the registers in the middle, and the trace beside
link 2's region. The core-clock side of each link spreads from the inner edge of its region
toward the corner turn.

Crossings that leave a region
-----------------------------

Every path out of a link region crosses to the core clock through a bridge pointer, a
handshake or a synchronized level, and each is a row of the crossing table in the clock
and reset plan. The crossing check measures them on their own, from the launch flop to
the first synchronizer flop. The largest of each link and direction on seed 1 of the
release 1.6 run (``runs/2026-12-23-release-1.6.md``), against the 8.33 ns link period,
with the training settings (bound 16.67 ns) and the largest core to link figure of the
device report beside them:

======  ==============================  ==============================  ========  ===========
Link    link to core                    core to link                    settings  clock pair
======  ==============================  ==============================  ========  ===========
link 0  2.07 ns, 24.9 % (status)        1.60 ns, 19.2 % (result ack)    2.51 ns   4.99 ns
link 1  1.93 ns, 23.1 % (snapshot)      1.33 ns, 16.0 % (read pointer)  2.23 ns   6.89 ns
link 2  1.46 ns, 17.5 % (status)        1.38 ns, 16.5 % (stop)          2.87 ns   4.74 ns
link 3  2.13 ns, 25.5 % (snapshot)      1.86 ns, 22.3 % (result seen)   2.46 ns   6.64 ns
======  ==============================  ==============================  ========  ===========

The core to link figures of the device report are the core reset's assertion into a
bridge reset synchronizer, because nextpnr times the reset pin of a flop like a data
input, and the clock plan gives that path no bound. The crossing sources are claimed by
their link's region, so each crossing starts beside its synchronizer. Over the four seeds
of the release run the largest bounded crossing is 2.32 ns, 27.8 % of its 8.33 ns bound
(link 3's counter snapshot on seed 2), and every seed passes the check.

The placement picture (``make floorplan``) draws the region outlines and a legend;
``runs/2026-12-23-release-1.6-seed1.png`` is seed 1 of the release 1.6 run.
