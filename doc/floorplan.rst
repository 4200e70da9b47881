Floorplan
=========

The design fills about half of the LFE5U-85F, and most of it (lanes, corner turn,
statistics, merge, Ethernet, trace) is placed freely by nextpnr's static placer. Only the
four link receivers are held in place: each link's link-clock logic sits in a rectangle
against its own edge, beside its pins and its edge clock. Everything else, including the
core-clock side of each link, is free.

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
control of ``tc_link`` (hold, watchdog, reset synchronizers). That is about 1,600 LUT4 and
1,550 flip-flops a link, so a region of 456 tiles is about 44 % full with the link alone.
Both regions of a side are stacked below the edge clocks, so every region touches its
own edge column and covers its link's data and pause rows, and each holds an EBR row for
its three block RAMs. Link 0 gets the upper region because its pins are higher, and its
region is wider (24 logic columns against 19) because it has one EBR row in place of two.

The core-clock side of each link (the bridge's read side, the link monitor, the register
copies of the counters and training results) is left out of the region, so the placer
can pull it toward the corner turn. Only the bridge's Gray-coded pointers and the
handshakes cross between the two sides, and every one of them is in the clock plan's list
of crossings.

No other unit has a region. The lanes, corner turn, statistics and merge take most of the
device, and no routed report has shown a path in them that a region would shorten.

How the regions are applied
---------------------------

``constraints/regions.csv`` gives each region's box once per row and, on each row, a unit,
the unit report's modules that the row must catch and a pattern on nextpnr cell names.
``flow/regions.py`` turns the table into the placer's pre-place script, which creates the
regions and constrains every cell that a pattern catches. Two kinds of cell get their
region from a neighbour: carry cells that the packer adds (they carry no hierarchical
name) take the region of their chain, and a flip-flop fed by a LUT that drives nothing
else shares the LUT's region, because the two are packed into one slice and the placer
moves a slice by one of them. Synthesis keeps the hierarchy of the link units
(``flow/synth.ys``), so their cells carry exact instance paths.

The table and the script generator are inputs of the placement stage, so an edited
region places again. The region check (``flow/region_check.py``) tests the table against
the device databases and the pin table in ``make check-constraints``, the patterns
against the unit report in ``make pack``, and every routed seed in ``make report``, where
a caught cell outside its region fails the seed.

Where the units land
--------------------

From the placement summary (``python3 flow/placement_summary.py``) of seed 1 of the
release 1.4 run, whose placement is the same as seed 1 of run C in the link region record.
A box holds
the middle 90 % of a unit's cells in each direction, and its fill is the unit's LUT4 in
the box over the box's LUT4 sites.

==========================  ================  =======  =======  =====  =========  ===========
Unit                        Box (x, y)        LUT4     FF       Fill   EBR rows   MULT rows
==========================  ================  =======  =======  =====  =========  ===========
lanes                       15,9 to 101,52    16,086   15,240   44 %   22, 46, 70 10, 34, 58
statistics                  60,21 to 117,60    2,617    3,296   12 %   46, 70     34, 58
merge and readout           35,14 to 61,71     3,348    1,862   21 %   22, 46, 70
corner turn and broadcast   43,50 to 90,78     2,907    1,496   23 %   70
Ethernet                    28,61 to 59,81     1,208    1,361   19 %   70
host port and registers     49,56 to 68,74       673      673   20 %
trace and SDRAM             66,52 to 84,63       499      449   26 %   70
link 0 region               2,48 to 23,64      1,612    1,549   50 %   46
link 1 region               2,67 to 19,83      1,586    1,546   62 %   70
link 2 region               102,48 to 124,65   1,584    1,546   44 %   46
link 3 region               107,68 to 123,85   1,588    1,546   57 %   70, 82
link 0 core-clock side      13,54 to 74,80       543      452    4 %
link 1 core-clock side      14,60 to 89,81       509      533    3 %
link 2 core-clock side      64,60 to 118,83      434      432    4 %
link 3 core-clock side      38,62 to 107,84    1,108      634    7 %
==========================  ================  =======  =======  =====  =========  ===========

The lanes fill the upper two thirds of the die, above and between the multiplier rows,
and the corner turn, merge and Ethernet sit below them between the two pairs of link
regions. Free logic may also use a region's spare tiles: with it the routed fill of the
link regions is 64, 48, 73 and 49 % (link 0 to 3, region check on the same run). On seeds 3 and
4 of the release run the static placer left 3 and 1 link 1 LUTs on row 66, one row above
link 1's region, and the region check fails those seeds (see the README's known issues).

Crossings that leave a region
-----------------------------

Every path out of a link region crosses to the core clock through a bridge pointer, a
handshake or a synchronized level, and each is a row of the crossing table in the clock
and reset plan. The crossing check measures them on their own, from the launch flop to
the first synchronizer flop. The largest of each link and direction on seed 1 of the same
run, against the 8.33 ns link period, with the training settings (bound 16.67 ns) and the
core reset into the bridge reset synchronizer (no bound) beside them:

======  ==============================  ==============================  ===========  ===========
Link    link to core                    core to link                    settings     bridge reset
======  ==============================  ==============================  ===========  ===========
link 0  1.65 ns, 19.8 % (counters)      1.38 ns, 16.5 % (stop)          2.02 ns      5.21 ns
link 1  2.16 ns, 26.0 % (counters)      1.57 ns, 18.9 % (read pointer)  3.00 ns      6.31 ns
link 2  1.77 ns, 21.2 % (results)       1.85 ns, 22.2 % (read pointer)  2.91 ns      5.91 ns
link 3  1.59 ns, 19.1 % (counters)      1.27 ns, 15.3 % (read pointer)  2.79 ns      6.46 ns
======  ==============================  ==============================  ===========  ===========

The longest link to core paths are the counter snapshot and result words. Both ends lie
in or beside the link's region, because the placer puts their core registers into the
region's spare tiles (link 1's counter snapshot runs from X7/Y83 to X17/Y68, 15 rows
inside its region). The core to link figures of the device report (5.21 to 6.46 ns on
this seed) are the bridge reset column, the core reset flop at X31/Y65 reaching each
region's reset synchronizer, because nextpnr times the reset pin of a flop like a data
input. Over the four seeds of the release run the largest bounded crossing of a link is
this seed's link 1 counter snapshot, and no crossing comes near 90 % of its bound.

The placement picture (``make floorplan``) draws the region outlines and a legend;
``runs/2026-12-22-release-1.4-seed1.png`` is seed 1 of the release 1.4 run.
