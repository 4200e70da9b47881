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
link0    left        0 to 25        46 to 66    53 to 65          46      456
link1    left        0 to 20        67 to 92    68 to 80          70, 82  456
link2    right       101 to 126     46 to 66    53 to 65          46      456
link3    right       106 to 126     67 to 92    68 to 80          70, 82  456
=======  ==========  =============  ==========  ================  ======  ============

Each region holds its link's four aligners, deskew, decoders, framer, trainer, link
counters, the write side of the bridge with its three block RAMs, and the link-clock
control of ``tc_link`` (hold, watchdog, reset synchronizers, pause). That is 1,568 to
1,578 LUT4 and 1,560 flip-flops a link (static check on the release 1.4 netlist), so a
region of 456 tiles is 43 % full. Both regions of a side are stacked below the edge
clocks, so every region touches its own edge column and covers its link's data and pause
rows, and each holds an EBR row for its three block RAMs. Link 0 gets the upper region
because its pins are higher, and its region is wider (24 logic columns against 19)
because it has one EBR row in place of two.

The rest of the die is every tile outside the four boxes: 8,631 of the 10,455 PLC tiles,
with about 49 % of their LUT4 in use.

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
regions (about 1,000 PLC tiles), which free logic could use before.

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
exclusive-region run (``runs/2026-12-22-exclusive-regions.md``). A box holds the middle
90 % of a unit's cells in each direction, and its fill is the unit's LUT4 in the box over
the box's LUT4 sites.

==========================  ================  =======  =======  =====  ==============  ===========
Unit                        Box (x, y)        LUT4     FF       Fill   EBR rows        MULT rows
==========================  ================  =======  =======  =====  ==============  ===========
lanes                       17,13 to 104,53   16,086   15,240   48 %   22, 46, 70, 82  10, 34, 58
statistics                  62,21 to 121,60    2,617    3,296   12 %   46, 70, 82      34, 58
merge and readout           37,9 to 80,72      3,348    1,862   12 %   22, 46, 70
corner turn and broadcast   34,50 to 89,80     2,907    1,496   19 %   70, 82
Ethernet                    27,59 to 57,83     1,208    1,361   17 %   70, 82
host port and registers     47,57 to 67,77       673      673   16 %
trace and SDRAM             65,54 to 84,65       499      449   24 %   70
link 0 region               2,48 to 23,64      1,578    1,560   49 %   46
link 1 region               2,67 to 19,83      1,570    1,560   62 %   70
link 2 region               102,49 to 124,65   1,568    1,560   46 %   46
link 3 region               106,68 to 124,84   1,572    1,560   57 %   70, 82
link 0 core-clock side      25,54 to 74,78       679      443    6 %
link 1 core-clock side      21,61 to 88,81       627      521    5 %
link 2 core-clock side      63,61 to 105,84      552      420    6 %
link 3 core-clock side      38,63 to 104,84    1,226      622    9 %
==========================  ================  =======  =======  =====  ==============  ===========

The lanes fill the upper two thirds of the die, above and between the multiplier rows,
and the corner turn, merge and Ethernet sit below them between the two pairs of link
regions. The core-clock side of each link spreads from the inner edge of its region toward
the corner turn.

Crossings that leave a region
-----------------------------

Every path out of a link region crosses to the core clock through a bridge pointer, a
handshake or a synchronized level, and each is a row of the crossing table in the clock
and reset plan. The crossing check measures them on their own, from the launch flop to
the first synchronizer flop. The largest of each link and direction on seed 1 of the
release 1.5 run (``runs/2026-12-23-release-1.5.md``), against the 8.33 ns link period,
with the training settings (bound 16.67 ns) and the largest core to link figure of the
device report beside them:

======  ==============================  ==============================  ========  ===========
Link    link to core                    core to link                    settings  clock pair
======  ==============================  ==============================  ========  ===========
link 0  1.91 ns, 22.9 % (result word)   1.43 ns, 17.1 % (stop)          2.73 ns   4.65 ns
link 1  2.09 ns, 25.1 % (status)        1.66 ns, 19.9 % (stop)          2.48 ns   6.33 ns
link 2  2.11 ns, 25.3 % (result word)   1.53 ns, 18.4 % (result seen)   2.33 ns   4.65 ns
link 3  1.43 ns, 17.1 % (status)        1.69 ns, 20.3 % (result seen)   2.62 ns   6.33 ns
======  ==============================  ==============================  ========  ===========

The core to link figures of the device report are the core reset's assertion into a
bridge reset synchronizer, because nextpnr times the reset pin of a flop like a data
input, and the clock plan gives that path no bound. The crossing sources are claimed by
their link's region, so each crossing starts beside its synchronizer. Over the four seeds
of the release run the largest bounded crossing is 2.17 ns, 26.1 % of its bound (link 2's
status word on seed 3), and every seed passes the check.

The placement picture (``make floorplan``) draws the region outlines and a legend;
``runs/2026-12-23-release-1.5-seed1.png`` is seed 1 of the release 1.5 run, which placed
every seed exactly as the exclusive-region run did.
