Boiro-TSU floorplan
===================

The die holds eight copies of the hardened setup tile in two rows. The north
row holds five tiles across the whole width and faces south. The south row
holds three, mirrored to face north: one west of the keep-out and two against
the die's east edge. Between the rows runs a bus channel of 12 um. The hub is
the gap in the south row around the 40 x 40 um keep-out for the engine's
thermal sensor and process monitor, two tile sites wide, and it holds all of
the top's own logic but the broadcast copies, which stand in the bus channel.
Tiles are never rotated.

The outline was frozen at RTL freeze from the routed areas of the first full
pass (runs tile-7 and top-4), as the plan defines it. The figures below come
from the floorplan scripts (``flow/tile/floorplan.tcl`` and
``flow/top/floorplan.tcl``), which write them to
``build/tile/reports/floorplan.txt`` and ``build/top/reports/floorplan.txt``.

Tile
----

The tile's core comes from 70% utilization by the routed tile's cells.

=============================  ==============
Routed cells (run tile-7)      5,007.95 um2
Core needed at 70%             7,154.2 um2
Die                            62.208 x 118.800 um
Core (0.54 um margin)          61.128 x 117.720 um = 7,196.0 um2
Utilization at the outline     69.6%
Routed cells (run tile-8)      5,020.4 um2, 69.8%
=============================  ==============

The die's edges lie on a grid of 1.728 um by 2.16 um, on which the tracks of
M2 to M7 repeat. The width is the free parameter. It is the widest that lets
five tiles stand in the top's north row with one grid step between them, and
the height follows from the area.

The tile routes on M2 to M5. Rails run on M1 and M2, and straps of 0.12 um at
a pitch of 5.4 um on M5 are also the tile's supply pins. The 410 pins of the
vertex bus, ``res_pop``, ``cfg_quiesce`` and ``tile_credit`` lie on M3 and
M5 along the south edge. The 418 result pins (``res_valid``, ``res_data``,
``res_ports``, ``res_seq``) are M5 shapes spread over the whole tile on a
grid of 1.728 um by 8.64 um between the straps. The top reaches them from M6
above the tile, so that each result wire leaves the tile at its own place
instead of through the bus channel. The tile's constraints load each result
output with 40 fF, the 90th percentile of the routed top's result wires, so
that repair sizes its port buffer for the wire (BUFx6f to BUFx16f), since the
result wires run up to about 500 um over other tiles. Clocks,
resets, scan, ring and ``tile_id`` lie on M4 along the west edge.

Top
---

The die is a rectangle of 1.25:1 on the tile's grid. Its core comes from 60%
utilization, counted as every standard cell in the die over the core less
the keep-out:

================================  ==============
Top's routed cells (run top-4)    8,602.97 um2
Tiles' routed cells               8 x 5,007.95 um2
All cells                         48,666.6 um2
Core needed at 60%                82,710.3 um2 with the keep-out
Die (1.08 um margin)              324.864 x 259.200 um (1.2533:1)
Core                              322.704 x 257.040 um = 82,947.8 um2
Keep-out                          93.702 to 133.702 um in x, 83.680 to 123.680 um in y
================================  ==============

The aspect is the nearest to 1.25 that the grid allows at this area. The
keep-out is centred 35% of the width from the west edge and 40% of the
height from the south edge, and is both a placement blockage and a routing
obstruction on M1 to M5. Rows that cross it are cut, so no rail enters it.

Arrangement
~~~~~~~~~~~

The eight tile outlines take 59,122 um2, 73% of the core less the keep-out.
Two rows of tiles 118.8 um tall leave 19.44 um of the core's height. The
bus channel takes 12 um of it, the most that a plain channel may have, and
the rest is a strip of 7.44 um under the south row. The north row stands
against the core's north edge, so no row lies between the input pins and the
tiles, and the input wires come straight down over the north row.

Five tiles with the least column channel of 1.728 um fill 317.95 um of the
core's 322.70 um, so the north row holds five. The keep-out's clear zone
(5 um around it) leaves 86.9 um of the south row west of it, room for one
tile, and 185.1 um east of it, room for two. The two east tiles stand
against the core's east edge, so that the hub between the south row's tiles
is as wide as possible.

=============================  ==============
North row                      y = 139.296 um, tiles at x = 1.728 + 63.936k um, R0
South row                      y = 8.520 um, tiles at x = 1.728, 196.992, 260.928 um, MX
Bus channel                    12.0 um, column channel 1.728 um, strip under the south row 7.44 um
Hub                            63.936 to 196.992 um in x, 1.080 to 127.320 um in y, 15,197 um2 without the keep-out
Keep-out clearance             15.6 um to the north row, 29.8 um to the south-west tile
=============================  ==============

The two north tiles over the hub face the keep-out across 15.6 um. Their bus
pins rise to M6 and M7 in that strip, and M6 and M7 may cross the keep-out,
so no tile is turned away from it. The floorplan script stops when a bus
edge faces the keep-out across less than 8 um, which leaves room for the via
stacks of the pins in front of it. A tile's west pins lie on the top's M4
tracks only when its edge sits on the 48 nm grid, or half a pitch off it
when the tile is mirrored in x, and the script places each row so.

Ring order snakes through the columns from west to east, each column's
second tile on the side where the next column starts: tile 0 south-west,
1 above it, 2 and 3 over the hub, 4 north, 5 below it, 6 south-east and 7
above it. Ring neighbours are floorplan neighbours, and each pair of ring
neighbours shares a column or, for tiles 2 and 3, the row over the hub. The
second broadcast stage has one copy for each such pair, in the bus channel
along the pair's bus edges. Scan chain k threads tile k.

Inside the hub
~~~~~~~~~~~~~~

The crossbar lies over the hub's south part in slices by result bit. Each
slice holds, for 16 bits, the AND-OR gates, skid registers and output
registers of all four ports, found by tracing each port register bit's
fan-in back to the tiles and the select registers. A tile's result wire for
a bit thus ends in one slice, where the four ports' gates of that bit take
it, instead of crossing four port regions side by side. The slices stand in
bit order from west to east, and each port's data pins lie on the south edge
in the same order, so that a port's output wires leave each slice toward
the port's quarter of the pins. The select registers and clock gates, which
serve 64 bits, go with the slice of their middle bit.

Global placement takes the hub's logic in groups, each held to a region, and
the regions are taken off again before legalization, because the legalizer
keeps every other cell out of a region and the repair buffers of the hub's
nets would then find no room. A group holds its registers and clock gates by
name, and the logic between them and other registers, blocks or pins on
either side. Logic next to several groups goes with the core group. An
output register's inverter and buffers to its pin belong to its slice:
outside every region they were pushed beside the slices into the strip
under the east tiles, and the global-route overflow varied between 11,786
and 36,471 tracks with small changes in the tiles' timing views.

=============  =================================================  ==========================
Group          Contents                                           Region
=============  =================================================  ==========================
slice0..25     crossbar gates, skid and output registers of all   side by side over the hub's
               four ports for 16 result bits, and each output     south part, 45% density
               register's inverter and buffers to its pin
core           reorder, input stage, distributor, first           the hub above the slices and
               broadcast stage                                    beside the keep-out
copy0..copy3   the second broadcast stage of a pair of tiles      the bus channel along the
                                                                  pair's bus edges
=============  =================================================  ==========================

The tiles' result wires are not buffered by repair. A repair buffer can
only stand where rows are, and for the north tiles that is the bus channel,
so each buffered wire came down into the channel and ran along it. A result
output drives its wire to the slice directly, from the tile's port buffer. A
wire whose estimated length (across, then down to the middle of the slices)
exceeds 120 um gets one repeater, fixed halfway along the wire in a bank:
8.64 um along the hub's west or east edge for the tiles beside the hub, and
between the slices and the keep-out for the two tiles over it. A wire from a
north-row tile beside the hub runs down to the bus channel and then along
it, and where the rest of its way from the channel would exceed the reach,
it gets a first repeater in the channel where it meets it. That takes 3,064
of the 3,344 result wires and 3,687 repeaters (795 west, 2,063 east, 829
under the keep-out). The reach is set by the slew limit of 320 ps at SS:
on run top-12's routed layout, direct wires from 100 um up, with eight
crossbar gate inputs each, broke it (``runs/top_grid_scan_repeaters.rst``).
Each repeater is fixed because placement gains nothing by moving a buffer
along a two-pin wire and lets it drift to one end
(``runs/top_eight_tiles.rst``, trials s10 to s16).
The slices and the core region stop short of the banks along the hub's
edges. The bank under the keep-out lies in the core region, whose cells are
placed around its fixed repeaters.

Pins
~~~~

``pa_*`` lie on the north edge over the hub, on M5 and M7, so that the input
wires come straight down over the two north tiles there to the input stage.
``sconv0`` to ``sconv3`` lie on the south edge in port order, each in a span
of 25 um centred under the hub, with the data pins in bit order and then
valid and ready, each on every second track of M5 and M7. The clocks enter
on the west edge at the hub's middle height, and resets, scan and ring pins
take the rest of the west edge, on M4 and M6.

Layers and power
~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and crosses the tiles on M6 and M7. Its
own cells have rails on M1 and M2 and straps on M5, stacked to M8. M8 carries
straps of 2.0 um, the widest that the rules allow, in VDD/VSS pairs at a pitch
of 21.796 um, one sixth of the distance between the two tile rows' middles,
and M9 straps of 2.0 um every 3.0 um, alternating VDD and VSS. The M9 straps
are the top's supply pins, and each tile joins the mesh by via stacks from
M8 down to every M5 strap that an M8 strap crosses. Each cut from M5 to M7
has its own M6 pad, because one pad for all of a stack's cuts would take the
2 um of the M8 strap, over M6's greatest width of 0.64 um; the ECO stage
draws these stacks (see Routing). Each M8 strap pair
blocks the M6 tracks under it over the tiles, about 18.5% of M6 there, which
is why M8 is not denser. The grid is fed at the assumed bumps of *Boiro-TSU
integration notes*, each bump into every M9 strap of its rail under it
(``scripts/bump_sources.py`` writes those points for sign-off). A study of
this grid with only the tiles' power gave 1.8% of static drop, against 4.4%
with the first pass's straps of 1.6 um at a 21.6 um pitch on both layers.
Sign-off's drop analysis draws each tile's current (its own run's power)
from the middle of each of the tile's M5 supply straps, and the 0.12 um M5
between that point and the nearest stack cost about 8 mV a micron. In run
top-7 the nearest VDD strap's edge lay 1.96 um from the middle, and VDD
dropped 3.30% at tile 6. Each pair of M8 straps is therefore placed across
both rows' middles, the VDD strap's lower edge 0.3 um above the middle and
the VSS strap's upper edge 0.7 um below it, since the VDD bumps lie further
from the tiles' middles (trials in ``runs/top_drivers_grid.rst``). Runs
top-13 and top-14 drop 2.15% on VDD and 2.23% on VSS with the tiles' power,
with 22 cuts in each stack (``runs/top_grid_scan_repeaters.rst``). Run top-17
drops 2.22% on VDD and 2.29% on VSS, over the 2.25% share, since its tiles
draw 3% more power.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive and
threshold, and after the first global placement the flops are stitched by
location. A chain never mixes ``gclk`` and ``rclk`` flops. The tile has four
``gclk`` chains in bands of equal count from south to north and one ``rclk``
chain, each a snake through strips of about 4 um from west to east and back,
so that it ends near the west pins. A synchronizer's second stage always
follows its first stage, so no chain ends on a first stage. At the top, the
``gclk`` flops form eight segments, each behind one tile's chains, and the
``rclk`` flops go behind the tiles' ``rclk`` chains in chain 8. The top's
segments follow the tiles, so each tile's scan inputs keep the ports that
the RTL gives them and the layout proves equal to the RTL at the tiles' pins.
At the top, ``scan_en`` reaches its loads through a tree that stitching
builds, since both modes hold the enable constant and repair leaves such nets
alone while sign-off checks their slews. Each buffer takes at most 16 loads
from one square: BUFx4 leaves of 10 um, BUFx8 trunks of 40 um and BUFx12f
branches of 120 um. A chain of three BUFx16f at the pin's height, one for
each third of the die's width, drives the branches, since one net from the
pin to every branch spans the die. The net stays dont_touch from the scan
swap on, so that timing-driven global placement does not buffer it first.
Detailed placement repairs the tree's slews with the enable free and then
fixes the whole tree, since setup repair removes buffers on a constant net.
The clock-tree stage moves clock gates, so after it each load that lies more
than 20 um from its leaf joins the nearest leaf (141 in run top-14), and
each leaf returns to the middle of its loads. The
tile's ECO repairs the slews of its own tree with the enable free.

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
tile's tree has a latency of 212 ps at SS, 11.8 ps of skew and 24.3 ps of
clock-pin slew at TT (run tile-8).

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
The tile routes clean (run tile-8).

The top routes on M2 to M7 with layer adjustments of 0.45 on M2, 0.3 on M3
and 0.2 above, which leave the router room for the hub's pins and make the
global route spread the buses. Its global-route stage repairs hold only,
since setup repaired on wires that detour round a crowded hub adds buffers
where the hub is most crowded. The detailed router's first call ends after
25 rounds, not at a time limit, so that any machine gives the same wires,
and up to four further calls with other seeds follow; the stage keeps the
call that left the fewest markers. The global route leaves 12,777 tracks
of overflow, and detailed routing and the ECO stage's routing leave no
signal marker (run top-17).

The top's ECO stage starts with the enables of the port output registers'
clock gates. Each port's seven gates span about 104 um of the slice row and
open 75 to 120 ps ahead of the registers, while ``sconvK_ready`` arrives
345 ps after the registers' mean clock. The stage moves the port's enable
logic (an OAI21 and an inverter, or an OA21) to the middle of the gates'
span, merges copies of its last gate that repair made, removes the buffers
between the pin's buffer and the gates, sizes an inverter up to INVx8 to
drive all seven, or puts a BUFx12f beside a last gate with no stronger size,
sizes the pin's buffer up to BUFx12f, and takes out the buffer on the pin
buffer's other branch, so that the pin's buffer drives the logic of the
port's control registers about 55 um north directly. Where a chain of repair
buffers follows an input pin's first buffer on a path within 25 ps of
failing, the first buffer drives the register directly. It legalizes these
cells with every other cell held and routes only their nets again.

It then swaps every cell on a path that misses setup at SS, or meets it by
under 25 ps, for its SLVT twin, and swaps back those on paths that meet hold
at FF by under 5 ps. The twins share footprint and pins, so no wire
changes. In run top-17 it swapped 534 cells and took setup in the flow's
extraction to -0.9 ps, which sign-off reads as +11.3 ps. It then draws the power grid again with each cut of
a stack from M5 to M7 on its own pad, from the kit's VIA56 and VIA67 every
0.088 um, so that the pads keep 32 nm of M6 between them with the patches
that M6's least area adds, and with a V7 array of the kit's VIA78. Each new
pad lies inside the column of the old ones, so no routed wire comes nearer.

Open points
-----------

The top must still meet the slew limit and the static drop share, and
the tile's timing view must give a minimum period within the clock (run
top-17). The input wires, whose pins drive about 124 um over the north tiles
before the first buffer, are among both its thinnest setup ends and its slew
misses. The outline is frozen, so the die may not grow.
