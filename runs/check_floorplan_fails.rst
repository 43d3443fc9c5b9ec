Floorplan check on bad floorplans
=================================

``scripts/check_floorplan.tcl`` was run on placed top databases built from
scratch copies of ``flow/top/floorplan.tcl`` with one floorplan variable
changed, to see it fail. The copies and their databases lay under the build
folder only. Both ran on an early stand-in tile of the same ports (12,500
cells) with the top's first RTL, and at 52% top utilization, since that
stand-in did not fit at 60%.

Clearance cut to 2 um
---------------------

``set clearance 2.0`` in place of 5.0 moves the west column and the east
columns toward the keep-out. Before the floorplan script had its own guard,
the flow placed the design and the check failed on that item alone::

  FAIL keepout_gap    nearest tile 2.38 um from the keep-out (at least 5)
  FLOORPLAN CHECK FAIL (1)

exit status 1. With the guard, the floorplan script itself stops::

  floorplan: nearest tile 2.378 um from the keep-out
  Error: floorplan.tcl, 122 floorplan: the nearest tile lies 2.378 um from the keep-out, under 5 um

Keep-out moved to 37% of the width
----------------------------------

``set keepout_x [expr {0.37 * $die_width}]`` builds a floorplan that is
consistent in itself (5.384 um from the keep-out to the nearest tile) but
puts the keep-out away from the chip's sensor grid. The check measures
against 35% and 40% of the die and fails on four items::

  FAIL keepout_place  placement blockage at {84.216 69.856 124.216 109.856}, expected {78.58 69.86 118.58 109.86}
  FAIL keepout_cells  1106 instances inside PHY_EDGE_ROW_250_west_2_2_Left_3689 ...
  FAIL keepout_wires  448 supply or signal shapes on M1 to M5 inside the keep-out
  FAIL keepout_gap    nearest tile 0.82 um from the keep-out (at least 5)
  FLOORPLAN CHECK FAIL (4)

exit status 1.

The same script passes on the committed flow's tile and top
(``FLOORPLAN CHECK PASS``). Not tried: a bad input for the scan items, whose
chain tracing was first seen to fail on the real tile after setup repair put
inverters on the chain (fixed in the script, which now follows them).
