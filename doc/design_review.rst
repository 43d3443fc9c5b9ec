Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and had only the requirements and the plan. A second review of the plan
followed with six more cases, and a third review took the changes that the
first routed top called for (eight tiles, the two-row arrangement with a hub
two sites wide, result pins over the tile, one broadcast copy for each pair
of tiles, and the grid of M8 and M9), with cases L1 to L5. A fourth review
took the crossbar in bit slices with unbuffered result wires and repeaters,
with cases M1 to M6. A fifth review took the winding rule for thin
triangles, with cases W1 to W7. Every finding below changed the plan or the
specification or is listed as open with its reason, and each names the test
or run that covers it. A run named
``+test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A tile's free flag fell 3 to 4 cycles after the distributor picked it,
       so at full rate a new triangle reached a tile still reading the
       vertices of an earlier one. Waiting for the flag instead cost 3 to 5
       cycles per triangle.
     - high
     - Start credit per tile, taken on issue and returned by a
       ``tile_credit`` pulse timed from the loop latency.
     - ``+test=workload`` (rate figure and every result),
       ``+test=port_hold`` (one tile frees alone after a stall),
       ``+test=every_tile`` (round-robin order and the latency of an idle
       tile)
   * - 2
     - ``sconvK_ready`` only registered: a port either lost or repeated a
       result when ready changed, or ran at one result every two cycles.
     - high
     - ``sconvK_ready`` drives the output register's load enable in the same
       cycle; the crossbar decides one cycle ahead against the room left.
     - ``+test=random_ready``, ``+test=burst``, the 345 ps input budget in
       sign-off timing
   * - 3
     - Dilation by c + abs(a)*hx + abs(b)*hy moved the edges of a clockwise
       triangle inward by half a pixel.
     - high
     - a, b and c are negated exactly when the determinant is negative,
       before dilation, so edge functions are inside-positive for either
       winding.
     - model test of both windings of the review's triangle,
       ``+test=special`` (both windings in every cull mode)
   * - 4
     - Sequence numbers reused while in flight when entries were freed on
       pop, so a stalled port followed the wrong triangle.
     - high
     - An entry is freed only when all four port pointers have passed it;
       in-flight count with a sixth bit, input stops at 32.
     - ``+test=port_hold``
   * - 5
     - Four columns by three rows less a two-site hub held 10 tiles, not 12.
     - high
     - Top utilization counts every standard cell over the core less the
       keep-out; the arrangement is derived from synthesized areas.
     - floorplan check on the placed top; see case S3
   * - 6
     - The keep-out lay about 2 um from the south row and over a tile's bus
       edge.
     - high
     - At least 5 um from every tile, no bus edge facing it; the floorplan
       script computes the clearance and fails below 5 um.
     - floorplan check in CI, seen to fail once on a floorplan that breaks
       the clearance
   * - 7
     - Five stages could not hold Booth selection and a 28-row tree at SS.
     - high
     - Six stages, the tree split after two levels; trial synthesis settles
       the depth.
     - placed timing of the tile at SS (runs/)
   * - 8
     - A rate goal fixed at 745 per 1,000 cycles could not pass with 11 tiles.
     - high
     - The goal is the rate as a share of ``NUM_TILES``/16, at least 99.3%.
     - ``+test=workload`` figures ``tri_per_kcycle`` and ``tiles``
   * - 9
     - A killed triangle took a slot with an empty mask, so no port saw it.
     - medium
     - Killed triangles go to port 0 with the kill flag and an empty box.
     - ``+test=special``
   * - 10
     - Staging writes right after a commit were lost silently.
     - medium
     - Dropped writes set ``write_dropped``; status reads show ``pending``
       until the commit ends.
     - ``+test=ring``
   * - 11
     - Facing the middle-row tiles toward the hub needed rotation.
     - medium
     - Tiles are placed R0, MX, MY or R180 only.
     - floorplan check of orientations and pin edges
   * - S1
     - With two result registers, a tile started triangle C while A waited
       in one register and B was in the pipeline. Under back-pressure C
       finished with nowhere to go. Reserving a register per started
       triangle instead limited twelve tiles to 0.67 triangles per cycle.
     - high
     - The tile pipeline stalls while both result registers are full and a
       record is ready; a vertex holding register takes the next triangle,
       and the credit is granted against it.
     - ``+test=port_hold``, ``+test=random_ready``
   * - S2
     - One output register and one skid register could not hold a
       three-cycle decision loop: a result crossing into a full port was
       lost, or the port ran at two results in three cycles.
     - high
     - Two skid registers per port; a result is selected only if the stored
       ones, the one crossing and the new one fit in three places.
     - ``+test=burst``, ``+test=random_ready``
   * - S3
     - The 5 x 3 grid did not fit the die at 70% tile utilization with the
       keep-out clearance.
     - high
     - The arrangement is recomputed from the synthesized areas before
       freeze; *Boiro-TSU floorplan* derives it.
     - floorplan check on the placed top
   * - S4
     - Per-node commit handshakes closed separately, so a ``gclk`` reset in
       mid-commit left one node waiting forever.
     - high
     - One handshake, in the top node, opened when the commit packet
       returns from the last tile; ``cfg_quiesce`` makes every tile copy;
       the top node drops staging writes until the handshake closes.
     - ``+test=reset_cross`` (each reset in each cycle of the handshake)
   * - S5
     - A triangle in the input skid buffer escaped the quiesce check and
       could see two configurations.
     - medium
     - Every triangle accepted before ``pa_ready`` falls uses the old
       configuration; the input stage is drained before ``cfg_quiesce``.
     - ``+test=ring`` (commit against traffic), ``+test=special``
   * - S6
     - After a ring reset the top node left reset two cycles before the
       tiles, so a broadcast write reached the top node alone.
     - medium
     - Top node and tiles leave reset at the same edge, and ``ring_in_*``
       passes a four-stage delay matching the retiming.
     - ``+test=reset_ring`` (a packet in the first cycle after the reset)
   * - L1
     - The static drop of the new grid was estimated with only the tiles'
       power. The top's own cells are 17.7% of the cell area, which at the
       same power density takes 1.8% to about 2.19% of the 2.25% share.
     - medium
     - The top's cells have their rails, M5 straps and stacks to M8 in the
       same grid, and the drop is judged by sign-off at the workload's
       power with every cell.
     - sign-off ir of the top; ``make ir-split``
   * - L2
     - The north row at y = 139.296 um lies 12 nm off the top's M2 tracks,
       and the mirrored south row's top edge off both M2 and M4.
     - low
     - None needed: a tile's only pins on horizontal layers are its west
       pins on M4, and each row stands on the M4 grid or half a pitch off
       it when mirrored, as the tiles' M4 tracks require.
     - detailed routing finds an access point for every tile pin (no
       DRT-0073)
   * - L3
     - The plan's crossbar budget of about 285 um of wire no longer holds:
       from the north-east tile's farthest result pin to port 0 is about
       512 um, 119 um of it over the tile.
     - low
     - The tile's constraints load each result output with 40 fF, so that
       its port buffer is sized for the wire, and the top gives each wire
       over 200 um a repeater halfway (case M1). The one-cycle path is
       judged on the routed wires.
     - sign-off slack; ``make crossbar``
   * - L4
     - The keep-out's distance to the nearest south tile was given as 63 um;
       the south-west tile ends 29.8 um from it.
     - low
     - Corrected in *Boiro-TSU floorplan*; the floorplan script and check
       compute every tile's clearance.
     - floorplan check
   * - L5
     - The input pins stand on the die's edge 1.1 um above the north tiles,
       so a pin on M5 has no room to turn before the tiles' M5 obstruction.
     - low
     - The input pins may use M5 and M7; a pin on M5 is left by a via to M6
       in the strip above the tiles.
     - detailed routing markers along the north edge (none in run top-6)
   * - M1
     - A repeater left movable in a bank 126 um tall drifts to the end of
       its wire near the slices: tile 7's first segment measured 70 fF
       (about 415 um), which gives about 390 ps of slew, against two halves
       of about 235 um with about 150 ps each.
     - high
     - Each repeater is fixed halfway along its wire, in the bank on its
       path.
     - trials s10 and s12 in the run record; sign-off electrical of run
       top-7
   * - M2
     - The skid registers and the output register of a bit sit behind
       different clock-gate branches, 44 ps apart at FF. The short path
       from skid to output register then needs about 29 ps of hold delay,
       which the repair put on the output register's D, the end of the
       crossbar path too (about 50 to 60 ps of setup at SS).
     - high
     - Open: keeping D free of repair (trial s13) moved the delay to the
       skid side without a setup gain. Balancing the gated branches of a
       bit's three registers is not done.
     - sign-off slack of run top-7; signoff/pending
   * - M3
     - The reach of 300 um left wires of tiles 2 and 3 (over the hub) of
       about 340 um unbuffered, and tile 4, which overlaps the hub's east
       edge by 3.5 um, was taken as a tile over the hub.
     - medium
     - Every tile's wires are measured against the reach, 200 um then and
       120 um from run top-13, whose slews at the crossbar gates set it; a
       tile's side is that of its centre; tiles 2 and 3 have a bank between
       the slices and the keep-out.
     - trials s14 and s15; sign-off slack and electrical of run top-7
   * - M4
     - ``sconvK_ready`` now reaches the seven output clock gates of its
       port across the whole slice row (83.7 to 186.2 um), about 81 um east
       of port 0's pin and 96 um west of port 3's, three to four times the
       wire of a port region.
     - medium
     - The top's ECO stage moves each port's enable logic to the middle of
       its seven clock gates, removes the buffers after it and lets its
       inverter, sized up, drive all seven; the enables meet at SS by
       +6.9 ps or more (run top-16), where run top-14 missed by 35.9 ps.
     - sign-off slack of runs top-14 to top-16
   * - M5
     - The input pins over the hub add 402 wires on M7 over tiles 2 and 3,
       whose strip already carries their 836 result wires: 1,238 of 1,576
       tracks after the layer adjustment.
     - medium
     - None: global routing (trial s15) shows no overflow over those
       tiles, only along their south edge, where every wire into the hub
       meets the channel.
     - global-route congestion map of run top-7
   * - M6
     - Output wires run up to 82 um across and 53 um down (about 22 fF), so
       an SDFHx1 output takes about 180 ps of the 328 ps that the port
       leaves; and scan chains stitched by place through interleaved
       clock-gate branches need a hold cell on almost every link.
     - low
     - Open: output registers are not sized up and chains are not ordered
       by clock-tree leaf.
     - sign-off slack (output setup) of run top-7; the hold cell count in
       the run record
   * - W1
     - A front-facing sliver (v0 and v2 on one eye ray, v1 7 pixels away)
       took the back-facing winding from the sign of the determinant
       operation, whose exact value is formed from rounded c coefficients
       and p: -1.32e-6 against the vertices' +4.94e-7. Every edge was
       negated and most of its pixels were lost, and cull mode 1 culled it.
     - high
     - The winding is taken from the determinant only where a bound on the
       rounding errors of c0, c1, c2 and p, or their exactness, shows that
       its sign is the vertices'; otherwise the triangle is box-only (all
       coefficients +0, covered over its box) and never culled by winding.
     - ``+test=sliver`` (the case under cull modes 0 and 1, and the
       promise checked at every pixel the exact triangle touches); model
       tests of the bound against exact determinants
   * - W2
     - With vertices of very different scale, a0 and b0 flushed to zero
       while c0 stayed negative, so a triangle with a certain winding lost
       every pixel.
     - medium
     - A triangle with a flushed coefficient is box-only, whatever its
       winding.
     - vector sets ``special`` and ``sliver``
   * - W3
     - Collinear and nearly collinear triangles are delivered over their
       whole box, and a triangle of a plane through the eye that crosses
       w = 0 over the whole scissor, where the same segment with a repeated
       vertex is retired.
     - medium
     - A determinant computed exactly from exact c0, c1, c2 and p that is
       zero gives zero area. Open for the others: a slab around one edge
       would need its width derived and two more operations in the
       schedule, and the specification states the over-coverage.
     - vector set ``special``
   * - W4
     - Cull mode 3 delivered triangles whose winding is uncertain.
     - medium
     - Mode 3 culls every triangle.
     - vector set ``special``
   * - W5
     - A dilation computed with the wrong sign overflowed and killed a
       sliver whose dilations are discarded.
     - low
     - The overflow of a box-only triangle's dilations is not used.
     - vector set ``special``
   * - W6
     - The rounding of a, b and c left out a pixel whose square only
       shares an edge with the triangle (4,668 of 40,000 such edges at
       w = 1), by about 10^-7 pixel.
     - low
     - The specification derives a margin of 2^-22 in normalized units for
       the half-pixel registers, and the integration notes ask for it.
     - the derivation in *Boiro-TSU specification*, *Winding and dilation*
   * - W7
     - A scan converter could not tell a box-only result from a
       front-facing one, and such a result can carry a zero determinant.
     - low
     - The interface defines the box-only record by its nine zero
       coefficients.
     - *Boiro-TSU interface*, *Result ports*
