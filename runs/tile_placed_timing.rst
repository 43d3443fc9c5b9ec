Tile placed timing
==================

The first placements of the full tile RTL (with the fused unit) missed setup
at the slow corner inside the fused unit, between the Booth select registers
and the first compressor stage. Timing is from OpenROAD on the placed DEF
with ``estimate_parasitics -placement``, ideal clocks, 5% OCV and 21 ps of
uncertainty.

Failing paths
-------------

Run 1 (die 100.224 x 71.28 um, no setup repair), worst path::

  u_fma.s1_y_multiplicand[69]$_DFF_P_/QN   SDFHx1_ASAP7_75t_L    81.4
  _32882_/Y                                INVx2_ASAP7_75t_SL   110.8
  rebuffer503/Y  (fanout 32)               BUFx3_ASAP7_75t_SL   166.5
  _52405_/Y                                AO32x1_ASAP7_75t_L   211.8
  _52406_/Y                                XOR2x2_ASAP7_75t_R   271.6
  four FAx1 levels                                              510.9
  ...
  u_fma.s2_rows[79]$_DFF_P_/D                                   684.7
  slack                                                         -34.9

The multiplicand bit fans out to 32 partial-product selects before the first
row of full adders, and synthesis' estimate put this stage within the clock
(FLOW-040: missed by 3 ps, on the result output path instead).

Diagnosis and fixes
-------------------

Run 2 gave synthesis a late derate 5% over the layout's and gave the result
outputs 133 ps inside the tile (output delay 540 ps instead of 560 ps, since
a flop's clock-to-output, an inverter and the port buffer take more than
113 ps at SS). TNS improved but the worst path did not. Run 3 added
``repair_timing -setup`` after ``repair_design`` in the detailed placement
stage, which took most of the failing ends. Run 4 widened the tile to
101.952 um for the top's arrangement (``doc/floorplan.rst``), which also
shortened the tall operand columns of the fused unit. Run 5 is the same flow
on a later RTL with the tile's one crossing constrained alone.

With nine tiles the top's arrangement sets the tile's width to 57.024 um
(``doc/floorplan.rst``), under 56% of the width of runs 4 and 5, so the tile
stands 2.1 times as tall as it is wide. Run 6a placed the netlist of that day
(30,059 cells) at 57.024 x 123.120 um, where it gave +7.6 ps against +8.7 ps
at the old width of 101.952 um, so the narrow outline costs about 1 ps. Run 6
placed the fused unit as committed after its rework (29,566 cells) at
57.024 x 120.960 um.

===  =========================================  ========  ===========  ========
Run  Change                                     WNS (ps)  TNS (ps)     Hold WNS
===  =========================================  ========  ===========  ========
1    first full RTL, 100.224 x 71.28 um           -34.9      -1,829.7    +16.6
2    synthesis derate, outputs 540 ps             -41.3      -1,314.1    +16.5
3    setup repair after placement                 -35.8        -513.9    +13.7
4    tile 101.952 x 69.12 um                       +4.0           0.0    +16.3
5    later RTL, tile SDC crossing alone           +12.0           0.0    +15.3
6a   tile 57.024 x 123.120 um for nine tiles       +7.6           0.0    +16.3
6    nine-tile fused unit, 57.024 x 120.960 um     +2.2           0.0    +15.5
===  =========================================  ========  ===========  ========

Not checked: the clock tree, routing and extraction, which come after these
stages; the fast corner's hold.
