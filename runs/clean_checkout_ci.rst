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
