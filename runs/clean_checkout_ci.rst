Landing check from a clean checkout
===================================

``bash .ci/run`` ran on a fresh clone of commit 004e357 with an empty build
folder and returned 0 after about 22 minutes. The nine-tile layout rebuilt
from the committed files gave the same figures as runs tile-6 and top-3.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 144 s          (tsu_top)
   OPEN  mutants      1 of 2 items passed, 499 s            (21 of 30 caught)
   tile placed:  setup WNS 2.2 ps, hold WNS 15.5 ps
   top placed:   setup WNS 36.5 ps, hold WNS 31.6 ps
   SIGNOFF PARTIAL tsu_tile (early): lock, placement, exceptions, constrained, sdc pass
   SIGNOFF PARTIAL tsu_top (early): lock, placement, exceptions, constrained, sdc pass
   FLOORPLAN CHECK PASS (both levels)

The mutant survivors are listed in signoff/pending. Routing, clock trees and
the full sign-off were not part of this run.

Routed landing check
--------------------

``bash .ci/run`` ran again on a fresh clone of commit 3da2198, which routes
both levels, and returned 0 after 55 minutes 40 seconds. The rebuilt tile and
top DEFs are byte for byte those of runs tile-7 and top-5, and the top's
detailed routing stops at the same 900,570 markers.

.. code-block:: text

   FLOORPLAN CHECK PASS (both levels)
   SIGNOFF PARTIAL tsu_tile (layout): grid, routing, slack, constrained, sdc pass
   OPEN  slack        28 of 36 items passed, 352 s          (tsu_top, listed)
   OPEN  routing      4 of 45 items passed, 539 s           (tsu_top, listed)
   SIGNOFF PARTIAL tsu_top (layout): grid, constrained, sdc pass; open: routing, slack

The run proved the placed netlists equal to the RTL, since make picked the
equivalence stage while no database existed yet. Commit a2203ab names the
routed stage, which proves both levels in 6 s each when run alone; the whole
check has not been run again since that change. The tile's layout sign-off
took 8.7 minutes and the top's 15.5, most of it in the constraint checks.

Eight tiles
-----------

``bash .ci/run`` ran on a fresh clone of commit e67f496 with an empty build
folder and an empty environment but for ``PATH``, ``FLOW_HOME`` and
``PDK_ROOT``, and returned 0 after 50 minutes 29 seconds. The rebuilt tile
and top DEFs are byte for byte those of runs tile-8 and top-6, and the top's
detailed routing rests at the same 50,321 markers, which ``signoff/pending``
lists. A first try on commit dd08d62 stopped after 20 minutes at the tile's
floorplan check (``runs/check_floorplan_fails.rst``).

.. code-block:: text

   equivalence tile final: proved (status 0), 608 points, 7 s
   equivalence top final: proved (status 0), 5826 points, 7 s
   PASS  slack        30 of 30 items passed, 111 s                       (tsu_tile)
   OPEN  slack        34 of 36 items passed, 310 s                       (tsu_top)
   OPEN  routing      3 of 45 items passed, 642 s                        (tsu_top)
   SIGNOFF PARTIAL tsu_top (not signed off): 3 passed; open: routing, slack; not run: ...

Crossbar slices
---------------

``bash .ci/run`` ran on a fresh clone of commit 9f5401f in the same way and
returned 0 after 85 minutes 18 seconds, beside a ``make signoff`` run on a
second clone of the same commit (``runs/make_signoff.rst``). The two clones
rebuilt the tile byte for byte, and the top byte for byte through global
routing. Their routed tops differ: the top's detailed route ends at the
router's 40-minute limit, so where it stands then depends on how fast the
machine ran, here 349, 120 and 120 markers after the three calls against 343,
93 and 83 in the other clone. ``signoff/pending`` lists the top's routing and
slack.

.. code-block:: text

   equivalence tile final: proved (status 0), 608 points, 5 s
   equivalence top final: proved (status 0), 5826 points, 5 s
   PASS  slack        30 of 30 items passed, 91 s                        (tsu_tile)
   OPEN  slack        33 of 36 items passed, 211 s                       (tsu_top, -223.1 ps at SS)
   OPEN  routing      4 of 20 items passed, 454 s                        (tsu_top)
   SIGNOFF PARTIAL tsu_top (not signed off): 3 passed; open: routing, slack; not run: ...

Tile drivers and grid
---------------------

``bash .ci/run`` ran with an empty ``HOME`` on a fresh clone of the commit
whose tree is that of 46e8b78 (run top-11) and returned 0 after 98 minutes
13 seconds, 13 minutes more than before, since the router is now called
until a call no longer removes markers (five calls here, 209 markers down to
40). The clone rebuilt the tile's routed DEF byte for byte, and the top's
global route byte for byte against run top-10 in the working checkout,
which had routed it with six threads.

.. code-block:: text

   equivalence tile final: proved (status 0), 608 points, 6 s
   equivalence top final: proved (status 0), 5826 points, 7 s
   PASS  slack        30 of 30 items passed, 93 s                        (tsu_tile)
   OPEN  slack        34 of 36 items passed, 251 s                       (tsu_top, -100.7 ps at SS)
   OPEN  routing      4 of 15 items passed, 492 s                        (tsu_top)
   SIGNOFF PARTIAL tsu_top (not signed off): 3 passed; open: routing, slack; not run: ...

Threshold ECO
-------------

``bash .ci/run`` ran with an empty ``HOME`` on a fresh clone of commit
ee8071a (run top-12) and returned 0 after 85 minutes 33 seconds, while the
working checkout's sign-off ran beside it. The clone rebuilt the tile's
routed DEF byte for byte and reached the same global route of the top
(21,618 tracks of overflow). Its router calls left 297, 254 and 254
markers, against 367 down to 111 in the working checkout with the machine
less loaded, and its ECO stage left the same setup figure at sign-off.

.. code-block:: text

   equivalence tile final: proved (status 0), 608 points, 4 s
   equivalence top final: proved (status 0), 5826 points, 4 s
   PASS  slack        30 of 30 items passed, 74 s                        (tsu_tile)
   OPEN  slack        35 of 36 items passed, 220 s                       (tsu_top, -29.1 ps at SS)
   OPEN  routing      4 of 31 items passed, 440 s                        (tsu_top)
   SIGNOFF PARTIAL tsu_top (not signed off): 3 passed; open: routing, slack; not run: ...

Grid stacks, reach and scan enable tree
---------------------------------------

``bash .ci/run`` ran with an empty ``HOME`` on a fresh clone of commit
be5e8c7 (run top-13) and returned 0 after 83 minutes 23 seconds, while the
working checkout's sign-off and own checks ran beside it. The clone rebuilt
the tile's and the top's routed DEF byte for byte against run top-13, with
the same router counts (32,420, 32,273 and 32,273, of which 187, 43 and 43
are signal faults) and the same setup figure at sign-off.

.. code-block:: text

   equivalence tile final: proved (status 0), 608 points, 5 s
   equivalence top final: proved (status 0), 5826 points, 5 s
   PASS  slack        30 of 30 items passed, 83 s                        (tsu_tile)
   OPEN  slack        35 of 36 items passed, 227 s                       (tsu_top, -101.7 ps at SS)
   OPEN  routing      4 of 9 items passed, 473 s                         (tsu_top)
   SIGNOFF PARTIAL tsu_top (not signed off): 3 passed; open: routing, slack; not run: ...

Scan enable loads regrouped after the tree
------------------------------------------

``bash .ci/run`` ran with an empty ``HOME`` on a fresh clone of commit
62b376a (run top-14) and returned 0 after 91 minutes 19 seconds, while the
working checkout routed run top-14 beside it on the same machine. The clone
rebuilt the tile's routed DEF byte for byte. The top's first router call
ends at its 40-minute limit, and with two routes sharing the cores the
clone's calls left 210, 40 and 40 signal markers against run top-14's 864,
39, 35 and 35; its sign-off reads 39 shorts and
-37.0 ps.

.. code-block:: text

   equivalence tile final: proved (status 0), 608 points, 7 s
   equivalence top final: proved (status 0), 5826 points, 6 s
   OPEN  slack        35 of 36 items passed, 281 s                       (tsu_top, -37.0 ps at SS)
   OPEN  routing      4 of 9 items passed, 515 s                         (tsu_top)
   SIGNOFF PARTIAL tsu_top (not signed off): 3 passed; open: routing, slack; not run: ...

Port enables by ECO
-------------------

``bash .ci/run`` ran with an empty ``HOME`` on a fresh clone of commit
91e1f03 (the ECO stage of run top-15) and returned 0 after 94 minutes 15
seconds, while the working checkout's sign-off ran beside it. The clone
rebuilt the tile's routed DEF and the top's global route byte for byte. The
top's first router call ended at its 40-minute limit three rounds earlier than
run top-14's, and the calls left 278, 40 and 40 signal markers; the ECO
stage's routing kept 40. The top met setup by 1.36 ps at SS there, against
+1.76 ps in run top-15, and its routing check found 41 markers (40 shorts).

.. code-block:: text

   equivalence tile final: proved (status 0), 608 points, 6 s
   equivalence top final: proved (status 0), 5826 points, 5 s
   PASS  slack        36 of 36 items passed, 297 s                       (tsu_top, +1.36 ps at SS)
   OPEN  routing      4 of 8 items passed, 490 s                         (tsu_top)
   SIGNOFF PARTIAL tsu_top (not signed off): 4 passed; open: routing; not run: ...

Fixed rounds
------------

``bash .ci/run`` ran with an empty ``HOME`` on a fresh clone of commit
aaa03dd (the flow of run top-16), while the working checkout's sign-off and
own checks ran beside it. The top's router now stops after a fixed count of
rounds and has no time limit, and the clone's routed top came out byte for
byte as run top-16's: the detailed route's, fill's and ECO stage's DEF files
and the final database. Every router call repeated the working checkout's
marker counts, and the clone returned 0 after 106 minutes 18 seconds, its
top meeting setup by +2.01 ps as in run top-16.

.. code-block:: text

   equivalence tile final: proved (status 0), 608 points, 6 s
   equivalence top final: proved (status 0), 5826 points, 6 s
   PASS  slack        36 of 36 items passed, 232 s                       (tsu_top, +2.01 ps at SS)
   OPEN  routing      4 of 8 items passed, 486 s                         (tsu_top, 25 markers)
   SIGNOFF PARTIAL tsu_top (not signed off): 4 passed; open: routing; not run: ...

A second clean clone, of commit 26317eb with the Makefile's private stamp
settings of 620a322, passed in 110 minutes 35 seconds, and its final DEF and
database again equal run top-16's byte for byte.

Winding rule and output groups
------------------------------

``bash .ci/run`` ran with an empty ``HOME`` on a fresh clone of commit
5c1823c (the RTL of 09e2c89 and the flow of c876017, runs tile-10 and
top-17), while the working checkout's second whole sign-off of the top ran
beside it. It returned 0 after 87 minutes 48 seconds. Its global route left
12,777 tracks of overflow and its router calls repeated the working
checkout's counts, and both levels' final DEF files equal runs tile-10's and
top-17's byte for byte. The commits after 5c1823c change only documents,
run records and ``runs/signoff.csv``.

.. code-block:: text

   equivalence tile final: proved (status 0), 608 points, 8 s
   equivalence top final: proved (status 0), 5826 points, 8 s
   OPEN  slack        35 of 36 items passed, 276 s   (tsu_top, the tile view's minimum period)
   PASS  routing      6 of 6 items passed, 468 s    (tsu_top)
   SIGNOFF PARTIAL tsu_top (not signed off): 4 passed; open: slack; not run: ...
