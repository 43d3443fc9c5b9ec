Boiro-TSU floorplan
===================

The die holds twelve copies of the hardened setup tile in three columns of
four, and a hub band between the west column and the two east columns. The
hub band holds the 40 x 40 um keep-out for the engine's thermal sensor and
process monitor together with all of the top's own logic: input stage,
distributor, vertex broadcast, reorder, crossbar, port stages and the top
ring node. Tiles are never rotated. In each column the tiles stand in pairs
whose bus edges face each other across a bus channel, and the pairs stand
back to back.

The figures below come from the first synthesis of the full RTL at the slow
corner and from the floorplan scripts (``flow/tile/floorplan.tcl`` and
``flow/top/floorplan.tcl``), which write them to
``build/tile/reports/floorplan.txt`` and ``build/top/reports/floorplan.txt``.

Tile
----

The tile's outline comes from 70% utilization of its core, counting the
synthesized cells together with the growth that scan and the clock tree will
bring. Scan growth is the exact area difference of every DFFHQN and its SDFH
twin. The clock tree is taken as two levels of one BUFx4 for every twelve
sinks.

=============================  ==============
Synthesized cells              31,101
Flops                          5,141
Synthesized area               4,312.2 um2
Scan growth                    374.8 um2
Clock tree growth              87.6 um2
Cells with growth              4,774.5 um2
Core needed at 70%             6,820.8 um2
Die                            101.952 x 69.120 um
Core (0.54 um margin)          100.872 x 68.040 um = 6,863.3 um2
Utilization at the outline     69.6%
=============================  ==============

The die's edges lie on a grid of 1.728 um by 2.16 um, on which the tracks of
M2 to M7 repeat, so that mirrored copies keep the top's tracks. The width is
the free parameter. It is set to 101.952 um by the top's arrangement below,
and the height then follows from the area and is rounded up to the grid,
which is why the outline sits at 69.6% rather than 70%.

The tile routes on M2 to M5. Rails run on M1 and M2, and straps of 0.12 um
at a pitch of 5.4 um on M5 are also the tile's supply pins. The 826 pins of
the vertex bus, the result bus, ``tile_credit``, ``res_pop`` and
``cfg_quiesce`` lie on M3 and M5 along the south edge. Clocks, resets, scan,
ring and ``tile_id`` lie on M4 along the west edge.

Top
---

The die is a rectangle of 1.25:1. Its core comes from 60% utilization,
counted as every standard cell in the die over the core less the keep-out:

=============================  ==============
Top's synthesized area         4,742.2 um2 (8,412 flops)
Top's scan growth              613.2 um2
Top's clock tree growth        143.1 um2
Tiles' cells with growth       12 x 4,774.5 um2
All cells                      62,792.5 um2
Core needed at 60%             106,254.1 um2 with the keep-out
Die (1.08 um margin)           368.064 x 293.760 um (1.2529:1)
Keep-out                       108.822 to 148.822 um in x, 97.504 to 137.504 um in y
=============================  ==============

The keep-out is centred 35% of the width from the west edge and 40% of the
height from the south edge, and is both a placement blockage and a routing
obstruction on M1 to M5. Rows that cross it are cut, so no rail enters it.

Choice of the arrangement
~~~~~~~~~~~~~~~~~~~~~~~~~

With both utilizations fixed, the tiles take about 80% of the die, and only
about 20% is left for the top's logic, the channels and the space that the
keep-out and its 5 um clearance take from the tile grid. An arrangement fits
when that space is spent in one piece.

The plan's grid of five columns and three rows with a three-site hub does
not fit. Five columns leave a tile at most (368.064 - 2.16 - 4 x 3.456) / 5 =
70.4 um wide, so a tile of 6,821 um2 of core is about 97 um tall, and the
keep-out's south edge at 97.5 um lies below the top of the south row.

Four columns and three rows with the hub as a band above the south row do
not fit either. The band must reach 5 um past the keep-out's north edge, to
142.5 um, which leaves 150.2 um for two tile rows and a channel above it.
A tile is then at most about 74 um tall and, in four columns, 88.9 um wide,
about 6,400 um2 of core against the 6,821 um2 needed.

A band that runs north to south through the keep-out fits. Its west edge
lies 5 um west of the keep-out, at 103.822 um, which sets the width of the
west column and so of the tile: 101.952 um, placed at x = 1.728 um. The two
east columns start 5 um east of the keep-out (155.52 um and 260.928 um,
3.456 um apart) and end at 362.88 um. Four tile rows of 69.12 um take
276.48 um of the 291.6 um core height. The 15.12 um that remain give two bus
channels of 6.48 um and a north strip of 2.16 um.

=============================  ==============
Columns                        1 west and 2 east of the hub band
Column x                       1.728, 155.520, 260.928 um
Rows                           4, at y = 1.08, 76.68, 145.80, 221.40 um
Orientation by row             MX, R0, MX, R0 from the south
Bus channel                    6.48 um (two)
Back channel                   0 um (rows abut back to back)
Column channel                 3.456 um
North strip                    2.16 um
Keep-out clearance             5.142 um to the nearest tile
Hub band                       51.84 x 291.6 um, 15,100 um2 with the keep-out
=============================  ==============

The floorplan script computes the clearance from the placed tiles and stops
below 5 um, and it stops when the bus channels would fall under 4.32 um. At
these areas 6.48 um of height is left above that least channel, less than one
more 2.16 um step in the height of each of the four rows.

Ring order runs from the south-west tile north through the west column, south
through the middle column and north through the east column, so that ring
neighbours are floorplan neighbours. Scan chain k threads tile k.

Pins
~~~~

``pa_*`` lie on the north edge over the hub band, on M5 and M7.
``sconv0`` to ``sconv3`` lie on the south edge in port order, each in a
45 um span centred under the hub band. The clocks enter on the west edge at
the keep-out's height, and resets, scan and ring pins take the rest of the
west edge, on M4 and M6.

Layers and power
~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and crosses the tiles on M6 and M7. Its
own cells have rails on M1 and M2 and straps on M5. A mesh of 1.6 um straps
at a pitch of 21.6 um on M8 and M9 carries the supply, the M9 straps are the
top's supply pins, and each tile joins the mesh by via stacks from M8 down to
its M5 straps.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive and
threshold, and after the first global placement the flops are stitched by
location. A chain never mixes ``gclk`` and ``rclk`` flops. The tile has four
``gclk`` chains in bands of equal count from south to north and one ``rclk``
chain, each a snake through strips of about 4 um from west to east and back,
so that it ends near the west pins. A synchronizer's second stage always
follows its first stage, so no chain ends on a first stage. At the top, the
``gclk`` flops form twelve segments, each ahead of one of the tile chains, and
every ``rclk`` flop goes ahead of chain 12. ``scan_en`` reaches its loads
through a tree of one BUFx4 for each 10 um square of loads and one BUFx8 for
each 40 um square of those.

Check
-----

``scripts/check_floorplan.tcl`` runs on the placed DEF of each level and
fails on any miss: utilization, the keep-out's place, cells, obstructions and
M1 to M5 wires inside it, its clearance to every tile, plain channels of at
most 12 um, pin sides and the scan-converter port order, tile orientations
and bus edges facing the keep-out, chains traced from ``scan_in`` to
``scan_out`` by clock domain, and routing layers in the flow and in the
wires. Its failures on scratch floorplans are recorded in
``runs/check_floorplan_fails.rst``.

Open points
-----------

The placed top misses setup by far: 1,127 ps on the crossbar select, about 830 ps
from a tile's result register to a port register, and 675 ps from the second
broadcast stage to a tile's vertex pins, with the logic of the hub spread
along the 292 um band. The plan's budget of about 450 ps for the crossbar path
assumes a compact hub, and in the band arrangement the longest result wire,
from the north-east tile to a south port, is about 400 um.
