Boiro-TSU floorplan
===================

The die holds nine copies of the hardened setup tile in two rows. The north
row holds five tiles across the whole width. The south row holds four, one
west of the hub and three east of it. The hub is the gap in the south row
around the 40 x 40 um keep-out for the engine's thermal sensor and process
monitor, and it holds all of the top's own logic: input stage, distributor,
vertex broadcast, reorder, crossbar, port stages and the top ring node. The
two rows face each other across a bus channel, where the tiles' bus pins
lie. Tiles are never rotated.

The figures below come from runs tile-6 and top-3 (``runs/README.rst``) and
from the floorplan scripts (``flow/tile/floorplan.tcl`` and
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
Synthesized cells              29,566
Flops                          5,141
Synthesized area               4,189.2 um2
Scan growth                    374.8 um2
Clock tree growth              87.6 um2
Cells with growth              4,651.6 um2
Core needed at 70%             6,645.1 um2
Die                            57.024 x 120.960 um
Core (0.54 um margin)          55.944 x 119.880 um = 6,706.6 um2
Utilization at the outline     69.4%
=============================  ==============

The die's edges lie on a grid of 1.728 um by 2.16 um, on which the tracks of
M2 to M7 repeat, so that mirrored copies keep the top's tracks. The width is
the free parameter. It is set to 57.024 um by the top's arrangement below,
and the height then follows from the area and is rounded up to the grid,
which is why the outline sits at 69.4% rather than 70%.

The tile routes on M2 to M5. Rails run on M1 and M2, and straps of 0.12 um
at a pitch of 5.4 um on M5 are also the tile's supply pins. The 826 pins of
the vertex bus, the result bus, ``tile_credit``, ``res_pop`` and
``cfg_quiesce`` lie on M3 and M5 along the south edge, two tracks apart,
where about 1,300 fit. Clocks, resets, scan, ring and ``tile_id`` lie on M4
along the west edge.

Top
---

The die is a rectangle of 1.25:1. Its core comes from 60% utilization,
counted as every standard cell in the die over the core less the keep-out:

=============================  ==============
Top's synthesized area         4,697.9 um2 (9,285 flops)
Top's scan growth              676.9 um2
Top's clock tree growth        158.0 um2
Tiles' cells with growth       9 x 4,651.6 um2
All cells                      47,397.1 um2
Core needed at 60%             80,595.2 um2 with the keep-out
Die (1.08 um margin)           321.408 x 257.040 um (1.2504:1)
Core                           319.248 x 254.880 um = 81,369.9 um2
Keep-out                       92.493 to 132.493 um in x, 82.816 to 122.816 um in y
=============================  ==============

The keep-out is centred 35% of the width from the west edge and 40% of the
height from the south edge, and is both a placement blockage and a routing
obstruction on M1 to M5. Rows that cross it are cut, so no rail enters it.

Choice of the arrangement
~~~~~~~~~~~~~~~~~~~~~~~~~

With both utilizations fixed, the nine tile outlines take 62,078.6 um2, or
78% of the core less the keep-out. The rest must hold the hub, the channels
and the 5 um clearance around the keep-out, whose clear zone runs from
87.493 to 137.493 um in x and from 77.816 to 127.816 um in y.

The plan's form, with the hub in the middle one of three rows, does not fit.
Three rows of tiles need two bus channels of at least 4.32 um, so a tile is
at most (254.88 - 2 x 4.32) / 3 = 82.08 um tall and then 84.672 um wide, three
to a row. The clear zone crosses the south and the middle row, which hold one
tile west of it and two east of it, and the north row holds three. Those are
nine sites, but the north tile above the hub would face the keep-out with its
bus edge, and the three rows leave no height for a strip along the north edge
to which it could be mirrored.

Two rows fit. The south row is cut by the clear zone, and a tile east of it
starts at 138.240 um on the grid. Three tiles between there and the core's
east edge at 320.328 um, with two column channels of 3.456 um, are at most
58.39 um wide, which gives 57.024 um on the grid. A tile of 58.752 um would
leave room for only two, and eight tiles in all. One tile fits west of the
clear zone, five fit across the north row (298.944 um of 319.248 um), and
the tile height from its area is 120.960 um. The two rows take 241.92 um of
the 254.88 um core height. The 12.96 um left give a bus channel of 8.64 um,
where the buses' repeaters stand, and a north strip of 4.32 um.

The north row starts at the westmost grid point that leaves one tile over the
keep-out. That tile is mirrored so that its bus edge faces the north strip,
and the others face the bus channel. A tile's west pins lie on M4, whose
tracks repeat every 48 nm, so an unmirrored tile's edge stands on that grid
and a mirrored one's half a pitch off it. The unmirrored north tiles
therefore stand 24 nm lower than the mirrored one (run top-4; at 130.680 um
the router found no access to 412 of their pins).

=============================  ==============
South row                      y = 1.080 um, tiles at x = 1.728, 138.240, 198.720, 259.200 um, MX
North row                      y = 130.656 um, tiles at x = 12.096, 133.056, 193.536, 254.016 um, R0
Tile over the keep-out         x = 72.576 um, y = 130.680 um, MX, bus edge on the north strip
Bus channel                    8.64 um (8.616 um under the unmirrored north tiles)
Column channel                 3.456 um
North strip                    4.32 um
Keep-out clearance             5.747 um to the nearest tile (7.864 um to the north row)
Hub                            58.752 to 138.240 um in x, 1.080 to 122.040 um in y, 8,014.9 um2 without the keep-out
=============================  ==============

The floorplan script computes the clearance from the placed tiles and stops
below 5 um. It also stops when the two rows leave less than 4.32 um for the
bus channel or the north strip, or when the rows hold fewer sites than there
are tiles.

Ring order runs from the south row's west tile (tile 0) through the north row
from west to east (tiles 1 to 5) and back through the south row from east to
west (tiles 6 to 8), so that ring neighbours are floorplan neighbours and the
ring ends beside the hub. The second broadcast stage has one copy for each
three tiles in that order: one for the west tiles and the mirrored tile over
the keep-out, one for the north row's east tiles and one for the south row's
east tiles. Scan chain k threads tile k.

Inside the hub
~~~~~~~~~~~~~~

Global placement takes the hub's logic in groups, each held to a region, and
the regions are taken off again before legalization, because the legalizer
keeps every other cell out of a region and the repair buffers of the hub's
nets would then find no room. A group holds its registers and clock gates by
name, and the logic between them and other registers, blocks or pins on
either side. Logic next to several groups goes with the core group.

============  =================================================  ==========================
Group         Contents                                           Region
============  =================================================  ==========================
port0..port3  output and skid registers, clock gates, the        a quarter of the hub's width
              crossbar's select copies, the output inverters     each, under the port's pins,
                                                                 up to 51.84 um
core          reorder, input stage, distributor, first           the hub above the ports and
              broadcast stage, the west tiles' broadcast copy,   west of the keep-out
              and the crossbar's gates
channel       the east tiles' broadcast copies                   the bus channel east of the hub
============  =================================================  ==========================

The crossbar's gates fall to the core because each port's ``room`` signal
joins the port's logic to the reorder's. The regions of run top-3 held
494.6 um2 of cells in each port region of 1,008.7 um2, 2,943.0 um2 in the
core's 3,785.7 um2 and 334.6 um2 in the channel's 1,573.2 um2.

Pins
~~~~

``pa_*`` lie on the north edge over the hub, on M5 and M7. ``sconv0`` to
``sconv3`` lie on the south edge in port order, each in a span of 25 um
(409 pins two tracks apart on M5 and M7) centred under the hub, from 48.5 to
148.5 um. The clocks enter on the west edge at the hub's middle height, and
resets, scan and ring pins take the rest of the west edge, on M4 and M6.

Layers and power
~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and crosses the tiles on M6 and M7.
Placement estimates every signal wire with the resistance and capacitance of
M6 and M7, where the buses run. Its own cells have rails on M1 and M2 and
straps on M5. A mesh of 1.6 um straps at a pitch of 21.6 um on M8 and M9
carries the supply, the M9 straps are the top's supply pins, and each tile
joins the mesh by via stacks from M8 down to its M5 straps.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive and
threshold, and after the first global placement the flops are stitched by
location. A chain never mixes ``gclk`` and ``rclk`` flops. The tile has four
``gclk`` chains in bands of equal count from south to north and one ``rclk``
chain, each a snake through strips of about 4 um from west to east and back,
so that it ends near the west pins. A synchronizer's second stage always
follows its first stage, so no chain ends on a first stage. At the top, the
``gclk`` flops form nine segments of about 1,003 flops, each behind one
tile's chains, and the 265 ``rclk`` flops go behind the tiles' ``rclk``
chains in chain 9. The top's segments follow the tiles, so each tile's scan
inputs keep the ports that the RTL gives them and the layout proves equal to
the RTL at the tiles' pins.
``scan_en`` reaches its loads through a tree of one BUFx4 for each 10 um
square of loads and one BUFx8 for each 40 um square of those.

Check
-----

``scripts/check_floorplan.tcl`` runs on the placed DEF of each level and
fails on any miss: utilization, the keep-out's place, cells, obstructions and
M1 to M5 wires inside it, its clearance to every tile, plain channels of at
most 12 um, pin sides and the scan-converter port order, tile orientations
and bus edges facing the keep-out, chains traced from ``scan_in`` to
``scan_out`` by clock domain (one ``gclk`` chain for each tile), and routing
layers in the flow and in the wires. Its failures on scratch floorplans are
recorded in ``runs/check_floorplan_fails.rst``.

Clock trees
-----------

Both levels build their trees from LVT buffers (BUFx4 to BUFx12f, BUFx16f at
the top's root) with a slew aim of 45 ps at SS and a skew bound of 20 ps, and
estimate the tree's wire on M5. The port budgets then count from the mean
arrival of the built tree, so every stage after the tree reads the
constraints again with the tree in place. In the tile the gates sit about
130 ps ahead of their registers, which is why the clock-gate enables that
come from ports get 120 ps less outside the tile than the vertex bus. The
tile's tree has a latency of 221 ps at SS, 13.3 ps of skew and 25.4 ps of
clock-pin slew at TT (run tile-7).

The tile's Liberty views carry its insertion delay as clock tree paths, so
the top's tree reaches each tile's clock pin that much ahead of the top's own
registers. In run top-4 the top's ``gclk`` registers lie between 262 and
515 ps after the pin and the tile pins earlier by the tile's insertion.
Flat timing across both levels is the judge of skew between tile and top
registers.

Routing
-------

The tile routes on M2 to M5 with its clock on M4 and M5, and its M5 straps
stop at the core's edge, clear of the bus pins along the die's south edge.
Detailed routing runs until it leaves no marker, and an ECO stage then
repairs setup and hold on the extracted wires and reroutes what it touched.
The tile routes clean (run tile-7).

The top does not route. Global routing of run top-4 leaves 56.1% of the die
above the capacity that detailed routing can fill, with M3 at 90.6% and M5 at
87.9% of their tracks in the hub and channels, and M6 and M7 at 65.6% and
76.3% of theirs over the whole die. Detailed routing stops at 922,253 markers
on 60,142 nets. The cause is the plan's one-cycle crossbar in the hub's south
half. All 9 x 418 result wires must reach it, and over the tiles they have
only M6 in one direction and M7 in the other. The cut east of the hub alone
takes the result buses of six tiles and the inputs of two broadcast copies,
about 3,400 wires, against about 4,000 M6 tracks over the die's whole height,
of which the tiles' supply stacks from M5 to M8 take about a sixth.
The router finds one cut near the keep-out with 9,037 nets across 5,322
tracks. ``runs/top_routed.rst`` gives the figures and the changes that the
next floorplan needs.

Open points
-----------

The top's floorplan must change before it can route: the crossbar's gates
must move toward the bus channel, where the result buses arrive, so that only
the four ports' 408-bit outputs cross the hub, and the east tiles' buses need
more room than M6 gives over the tiles. The outline is not frozen.
