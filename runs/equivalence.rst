Equivalence of the layout netlists
==================================

The equivalence checker proves the netlist of each level's last layout stage
equal to the RTL, through ``make equiv-tile`` and ``make equiv-top``
(``tools/equiv.mk``). The netlist is written from the stage's database and the
reference from the RTL, and both go to ``build/equiv/LEVEL/STAGE``. The tile
was proved at its routed stage ``final``, and the top at ``detail_place``,
its last stage so far. The nine tiles are black boxes in the top's proof,
compared at their pins.

Both proofs hold ``scan_en`` at 0 and leave the scan outputs out of both
designs, so they cover the function mode. Both clocks are listed, and glitches
on clocks and resets and the crossings between ``gclk`` and ``rclk`` are left
to timing and sign-off. Only a proof passes. A difference, an open answer, a
refused input or a run over its budget of 1800 s fails the target.

Results
-------

=====  ====================  ==============  =========  ======================
Level  Stage                 Compare points  Check (s)  Result
=====  ====================  ==============  =========  ======================
tile   detail_place                     608          7  proved
tile   cts                              608          6  proved
tile   final                            608          6  proved
top    detail_place                   6,269          8  proved
tile   final, one gate bad              608         56  differs (status 1)
=====  ====================  ==============  =========  ======================

All runs used 4 threads. Each passing target took under 10 s in all,
including the netlist and the reference. The compare points are the outputs
and, at the top, the tiles' input pins.

::

  equivalence tile final: proved (status 0), 608 points, 6 s
  equivalence top detail_place: proved (status 0), 6269 points, 8 s

A bad input
-----------

A copy of the tile's ``final`` database proved first. In a second copy the
two-input AND gate ``_31424_`` became an OR gate of the same drive
(``tools/equiv_bad_gate.tcl``), and the check failed on it::

  equivalence tile tile_final: proved (status 0), 608 points, 8 s
  equivalence tile tile_one_gate: not proved: the designs differ (status 1), 608 points, 56 s, first difference at res_data[389]
  make: *** [tools/equiv.mk:21: equiv-tile] Error 1

The tiles' scan inputs at the top
---------------------------------

The first top run differed at ``g_tile[0].u_tile.scan_in[4]``. The RTL feeds
each tile's first ``gclk`` scan input, and the first tile's ``rclk`` scan
input, from a top ``scan_in`` port, while the scan stitch puts the top's own
segment ahead of these pins. The proved copy of the top netlist now connects
those 10 pins back to the head of their segment. The tile's proof shows that,
while ``scan_en`` is 0, a tile's outputs other than ``scan_out`` do not depend
on its scan inputs, so the two proofs together still cover the whole function.

From run top-5 on, the stitch puts the top's segments behind the tiles'
chains, so the tiles' scan inputs keep the ports that the RTL gives them and
the reconnection finds nothing to do. The sign-off command's own equivalence
check, which could not name those pins, passes on the routed top of run
top-5::

  FAIL  equiv        6 of 7 items passed, 35 s
          fail pending/*: nothing fails under the pending row tsu_top:equiv: remove the row

and the row went from the pending list.

Not covered
-----------

The proofs do not cover shift mode or the scan chains themselves, nor glitches
and clock crossings. The CI proves the last netlist of each level's flow, the routed tile and the routed top.
The checker's own lines from these runs are kept with the tool notes (Tools,
Equivalence).
