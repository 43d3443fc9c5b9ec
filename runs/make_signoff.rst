make signoff from a clean checkout (run top-7)
==============================================

``make signoff`` ran on a fresh clone of commit 9f5401f with an empty build
folder and an empty environment but for ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``HOME`` and ``TMPDIR``. It built both levels to GDS, ran the
whole sign-off of the tile and then of the top, and then the scan, four-state,
equivalence and own checks. A landing check (``bash .ci/run``) of the same
commit ran beside it on a second clone (``clean_checkout_ci.rst``).

The rebuilt tile is byte for byte that of run tile-8 and signs off again. The
top is the crossbar in slices of trial s15 in ``top_eight_tiles.rst``. Its
detailed route ran into the router's 40-minute limit at 343 markers, and the
two further calls of the route stage took it to 93 and then 83.

.. code-block:: text

   SIGNOFF PASS tsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL tsu_top (not signed off): 22 passed; failed: parasitics; open: routing, ir, drc, lvs,
     slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The top's one failed check is the pending row for parasitics, which no longer
fails: every net is routed, so the row was taken out of ``signoff/pending``
after this run. Every other miss is listed there with the figures below.

=====================  ==============================================================
Check                  Top, run top-7
=====================  ==============================================================
routing                87 router markers (83 in the router's own last count), 44 of
                       them in the 20 um square over the keep-out's north-east corner
drc                    4 rules in the 172 of 858 windows that the deck ran: 316
                       M6.W.2, 48 V7.M7.EN.1, 4 M4.S.2, 2 M6.S.2
lvs                    49 shorts between signal nets, no open net
slack                  setup -222.8 ps at SS (643 of 22,999 ends, -27.52 ns), tile 7's
                       result to port 3; output setup -51.3 ps; -45.3 ps at TT; hold
                       +8.75 ps at FF
electrical             2,548 pins over the 320 ps slew limit at SS, worst 801 ps at a
                       result repeater's input
ir                     VDD 3.30% (23.1 mV) at tile 6, VSS 1.82%, with 139.78 mW in all
clocks                 pass: clock-pin slew 30.2 ps, port register skew 14.3 ps
power                  139.78 mW, each tile at its own run's 14.97 mW
placement              53,610 placed cells of the top's own, 7,869.7 um2
=====================  ==============================================================

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS (tile, 5 chains; top with its tiles, 9 chains)
   FOURSTATE PASS (tile and top, RTL and synthesized netlists)
   equivalence tile final: proved (status 0), 608 points, 5 s
   equivalence top final: proved (status 0), 5826 points, 5 s
   PASS slvt tile     5894 of   34650 cells SLVT,  17.0% (limit 28%)
   PASS slvt top      1873 of   53610 cells SLVT,   3.5% (limit 28%)
   PASS slvt block   49025 of  330810 cells SLVT,  14.8% (limit 28%); 8 x tile + top
   PASS ir_split tile static drop 0.242% (share 0.75%)
   FAIL ir_split top  static drop 3.302% (share 2.25%)
   setup WNS   -188.9 ps  TNS   -17382.8 ps                               (SS, both levels flat)
   gclk arrival spread over both levels:  37.5 ps
   FAIL flat_timing SS setup WNS -188.9 ps, 0 drivers with some loads missing
   PASS flat_timing FF hold WNS +6.8 ps, 0 drivers with some loads missing
   FAIL crossbar port 3: 1224 endpoints, worst -188.9 ps, g_tile[7].u_tile/u_result.res_data[147]$_DFF_P_ -> g_port[3]...
   FAIL crossbar single-cycle setup at SS

``make signoff`` took 102 minutes 29 seconds and ended with an error, since the
top's sign-off, the IR split, flat timing and the crossbar check fail. Flat
timing read every load's parasitics; it now passes hold at FF and misses
setup by 188.9 ps, 33.9 ps less than sign-off's figure from the tile's
Liberty view. All four ports miss the crossbar's single cycle from tile 7.

The drop of run top-6 (2.47% on VSS) came from a run whose power figure,
23.36 mW, did not include the tiles' 8 x 14.97 mW; this run counts them.

A fourth call of the router on the routed top of this run, with a changed
seed and a 10-minute limit, took the 83 markers to 73 in a scratch session;
the flow does not make that call.

make signoff on the built tree (run top-12)
-------------------------------------------

``make signoff`` ran once more on the working checkout at commit ccfb5cf,
whose flow is that of ee8071a, with every stage of run top-12 already
built. Make rebuilt nothing but the two GDS streams (the same bytes), then
ran both sign-offs and the own checks, and returned 2 after 47 minutes 53
seconds, since the top fails.

.. code-block:: text

   SIGNOFF PASS tsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN tsu_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical, record; ...
   SCAN SHIFT PASS (tile and top, every chain)
   FOURSTATE PASS (tile and top, RTL and netlist)
   equivalence tile final: proved (status 0), 608 points, 5 s
   equivalence top final: not proved: no answer within the budget (status 2), 0 points, 466 s
   PASS slvt, PASS ir_split, FAIL flat_timing SS setup WNS -17.5 ps, PASS flat_timing FF hold WNS +2.1 ps
   PASS crossbar single-cycle setup at SS

The top's equivalence found no relation between the registers because the
working build's synthesis stages, which the check takes as hints, came from
an earlier synthesis of a trial RTL: the build had been put together from
scratch folders. Synthesis run again gave the same netlist byte for byte,
and with its stages the check proved the top (status 0, 5,826 points,
5 s), as it did on the clean clone of ee8071a.

make signoff on the built tree (run top-15)
-------------------------------------------

``make signoff THREADS=6`` ran on the working checkout at commit 051a7f6,
whose flow is that of 91e1f03, with every stage of run top-15 already
built, while a clean clone ran ``.ci/run`` beside it. Make streamed both
GDS files again (the tile's the same bytes as before) and rebuilt nothing
else, then ran both sign-offs and the own checks, and returned 0 after 56 minutes 49 seconds: the top's verdict is
OPEN, whose exit status is 0, and every own check passes.

.. code-block:: text

   SIGNOFF PASS tsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN tsu_top (not signed off): 27 passed; open: routing, lvs, electrical; ...
   PASS  record       21 of 21 items passed, 0 s                          (tsu_top)
   SCAN SHIFT PASS (tile and top, every chain)
   FOURSTATE PASS (tile and top, RTL and netlist)
   equivalence tile final: proved (status 0), 608 points, 6 s
   equivalence top final: proved (status 0), 5826 points, 7 s
   PASS slvt, PASS ir_split, PASS flat_timing SS setup WNS +8.6 ps, PASS flat_timing FF hold WNS +2.1 ps
   PASS crossbar single-cycle setup at SS

The top's figures are those of the sign-off run that wrote them into
``runs/signoff.csv`` (``runs/top_port_enables.rst``), and its record check
compares them now. Since the top's open checks end in OPEN, ``make
signoff`` returns 0 although the top is not signed off; its log, not its
status, tells.

make signoff on the built tree (run top-16)
-------------------------------------------

``make signoff`` ran on the working checkout with the Makefile of commit
620a322 and the flow of aaa03dd, with every stage of run top-16 already
built, while a clean clone ran ``.ci/run`` beside it. Make rebuilt nothing,
ran both sign-offs and the own checks, and returned 0 after 39 minutes 14
seconds: the tile signs off, and the top is OPEN with 27 checks passed, its
record check among them.

.. code-block:: text

   SIGNOFF PASS tsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       21 of 21 items passed, 0 s                          (tsu_top)
   SIGNOFF OPEN tsu_top (not signed off): 27 passed; open: routing, lvs, electrical; ...
   SCAN SHIFT PASS (tile and top, every chain)
   FOURSTATE PASS (tile and top, RTL and netlist)
   equivalence tile final: proved (status 0), 608 points, 5 s
   equivalence top final: proved (status 0), 5826 points, 5 s
   PASS slvt, PASS ir_split, PASS flat_timing SS setup WNS +8.6 ps, PASS flat_timing FF hold WNS +2.1 ps
   PASS crossbar single-cycle setup at SS

Before the Makefile's stamp settings were made private, a goal that reached
the tile's stages through the top's synthesis stamp gave their stamps the
synthesis settings, and another goal took them off again, so make redid the
tile's stages (to the same bytes) between goals.
