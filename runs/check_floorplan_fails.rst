Floorplan check on bad floorplans
=================================

``scripts/check_floorplan.tcl`` was run on placed top databases built from
scratch copies of the committed flow with one thing changed, to see it fail.
The copies and their databases lay under the build folder only, and each
used the tile of run tile-6 and the nine-tile floorplan of
``doc/floorplan.rst``. The committed flow itself gives
``FLOORPLAN CHECK PASS`` at both levels.

Clearance cut to 2 um
---------------------

``set clearance 2.0`` in place of 5.0 in ``flow/top/floorplan.tcl`` lets the
south row's east tiles start at 134.784 um, 2.29 um from the keep-out. The
floorplan script stops on its own guard::

  Error: floorplan.tcl, 148 floorplan: the nearest tile lies 2.291 um from the keep-out, under 5 um

With that guard taken out as well, the flow places the design and the check
fails on that item alone::

  FAIL keepout_gap    nearest tile 2.29 um from the keep-out (at least 5)
  FLOORPLAN CHECK FAIL (1)

exit status 1 from the check, 2 from make.

Keep-out moved to 34% of the width
----------------------------------

``set keepout_x [expr {0.34 * $die_width}]`` builds a floorplan that is
consistent in itself (the tiles keep 5 um from the moved keep-out) but puts
the keep-out away from the chip's sensor grid. The check measures against
35% and 40% of the die and fails on five items::

  FAIL keepout_place  placement blockage at {89.279 82.816 129.279 122.816}, expected {92.49 82.82 132.49 122.82}
  FAIL keepout_cells  1173 instances inside PHY_EDGE_ROW_302_east_1_1_Left_2800 ...
  FAIL keepout_wires  446 supply or signal shapes on M1 to M5 inside the keep-out
  FAIL keepout_gap    nearest tile 2.29 um from the keep-out (at least 5)
  FAIL bus_edges      tiles whose bus edge faces the keep-out: {{g_tile\[3\].u_tile}}
  FLOORPLAN CHECK FAIL (5)

At 37% of the width the floorplan script already stops, since the south row
then holds only two tiles east of the hub::

  Error: floorplan.tcl, 115 floorplan: 9 tiles of 57.024 x 120.96 um, and the die holds 8 sites

A chain that mixes clocks
-------------------------

A copy of ``flow/top/scan_stitch.tcl`` puts the top's ``rclk`` flops ahead of
chain 0 instead of the last chain. The check traces chain 0 through flops of
both clocks::

  FAIL scan_chains    chains by clock {gclk 8 rclk 1}, expected {gclk 9 rclk 1}, 0 scan flops outside every chain {chain 0 mixes or lacks clocks: gclk rclk}
  FLOORPLAN CHECK FAIL (1)

The scan items were first seen to fail on the real tile, after setup repair
put inverters on a chain, which the script now follows.

Eight tiles and the frozen outline
----------------------------------

On the eight-tile layout the check first stopped in the landing check from a
clean checkout, on three rules that the new design had outgrown::

  FAIL utilization    66.1% of 7196.0 um2 (outline at 70%, placed 68% to 80%)
  FAIL pin_sides      932 ports, misplaced: {res_data[0] inside M5} {res_data[100] inside M5} ...
  FAIL scan_chains    chains by clock {gclk 4 rclk 1}, expected {gclk 4 rclk 1}, 1084 scan flops outside every chain {chain 3 stops after u_fma.s1_y_negate\[5\]$_DFF_P_} {chain 3 ends at ''}

The outline now holds the routed cells at 70%, so the placed tile stands
before the trees and repair at 66%, and the rule takes 62% to 80%. The
result pins lie over the tile on M5, which the pin rule now expects. The
chain stopped at a CKINVDCx16 that setup repair used as an inverter on a
scan link, which the trace now follows. Before the fix the top's check
had also failed on the old bus-edge rule, for the two north tiles that face
the keep-out across 15.6 um::

  FAIL bus_edges      tiles whose bus edge faces the keep-out: {{g_tile\[2\].u_tile} {g_tile\[3\].u_tile}}
