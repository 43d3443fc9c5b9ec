Top clock trees and routing
===========================

Run top-4 takes the nine-tile top from its placement through the clock
trees, global and detailed routing and the GDS merge, with the views of the
routed tile of run tile-7. The trees and the placed timing close, and the
routing does not: the floorplan of runs top-3 and top-4 cannot carry the
result buses to a crossbar in the hub's south half.

Clock trees
-----------

The tiles' views carry the insertion delay of their own trees (about 215 ps
at SS) as clock tree paths, and the top's tree reaches each tile pin ahead of
its own registers by that much::

  CTS-0901  Latency 262.4 - 514.7 ps, skew 252.3 ps, largest slew at a register 45.1 ps   (gclk)
  CTS-0901  Latency 250.7 - 378.7 ps, skew 128.1 ps, largest slew at a register 43.0 ps   (rclk)
  CTS-0928  By the timer the registers of gclk lie 94.0 ps apart

The skew figure counts the tile pins against the top's registers, as meant.
After the tree and its repair, setup was +6.6 ps and hold +10.0 ps with
placement parasitics, at the price of 3,759 hold buffers.

Track access of the tiles' west pins
------------------------------------

The first detailed route of this run stopped at once::

  DRT-0073  No access point for g_tile[5].u_tile/ring_out_valid (tsu_tile). 412 pins have none
            ... 412 pins of blocks lie on no track of their layer

The tile's west pins lie on its own M4 tracks (48 nm pitch, 12 nm offset).
The unmirrored north tiles stood at y = 130.680 um, which is 2,722.5 pitches,
so their pins fell between the top's tracks. A mirrored tile turns the pin
offsets over and needs an edge half a pitch off the grid. The floorplan now
puts each tile's edge on the grid that its orientation needs, and the
unmirrored north tiles stand at 130.656 um.

Congestion
----------

Global routing leaves the die far over capacity::

  GRT-9011  Tightest area (93.5, 83.2) (95.8, 85.5) um: 436% of what detailed routing can fill;
            56.1% of the die is above 100%.
  GRT-1285  9037 nets must cross the edge of the area from (73.0, 91.8) to (180.7, 131.1) um,
            but at these settings the router counts 5322 tracks across it

=====  ==========  ==========  =======
Layer   Capacity      Demand      Usage
=====  ==========  ==========  =======
M2        323,078     270,472    83.7%
M3        594,293     538,445    90.6%
M4        476,795     353,719    74.2%
M5        465,327     409,077    87.9%
M6      1,710,269   1,121,394    65.6%
M7      1,737,138   1,325,553    76.3%
=====  ==========  ==========  =======

The repair on global-route wires took setup to -360.4 ps (TNS -92.9 ns) and
hold to -80.0 ps with 3,109 more hold buffers. Detailed routing then stopped
after its first start with 922,253 violations, reporting that 60,142 nets met
in far more places than its rounds could part (the log excerpt is in
``tools/logs``).

The same global route with no layer adjustments at all left 50.3% of the die
above 100%, so the adjustments are not the cause.

Diagnosis
---------

Every one of the 9 x 418 result wires ends at the crossbar's gates, which
placement puts in the hub's core region south of the keep-out, just above
the port registers along the hub's south edge. Over
the tiles only M6 runs east and west and only M7 north and south. The
vertical line just east of the hub must pass the result buses of the six east
tiles and the inputs of the two broadcast copies in the bus channel, about
3,400 wires, against 4,016 M6 tracks over the die's whole height, of which the
via stacks from the tiles' M5 straps to the M8 mesh block about a sixth.
Inside the hub the same wires turn south beside the keep-out, where M1 to M5
are blocked, and share M3 and M5 with the hub's own cells at about 78% of its
core region's area.

Changes that follow
-------------------

- Place the crossbar's AND-OR gates where the result buses arrive, at the
  bus channel's side of the hub, so that only 4 x 408 mux outputs cross the
  hub to the port registers. The path stays one cycle, since the wire moves
  from before the mux to after it.
- Split each port's mux into an east and a west part, the east part in the
  bus channel, so that six tiles' 2,508 result wires become 1,632 partial
  sums before the cut east of the hub.
- Reconsider the arrangement so that fewer tiles lie east of the hub, which
  the keep-out's place at 35% of the width makes hard.

Not run: the top's ECO (its wires are not final), antenna repair (the kit
has no antenna rules), and detailed routing past its first start.
