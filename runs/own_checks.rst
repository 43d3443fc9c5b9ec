Own checks of the block targets
===============================

Sign-off times the top with the tile's Liberty view, so it never sees a path
that runs from a top register into a tile register or back, nor the skew
between the two clock trees. It also has no bar for the share of SLVT cells,
for the crossbar's single cycle or for the split of the static drop between
the levels. Four short checks in ``scripts/checks.mk`` cover these targets.
``make own-checks`` runs all four and fails when any of them fails. Each check
writes its lines to ``build/checks`` and ends with one PASS or FAIL line per
verdict.

=============  =========================  =====================================================
Target         Scripts                    Pass rule
=============  =========================  =====================================================
flat-timing    ``flat_level.tcl``,        setup WNS >= 0 at SS and hold WNS >= 0 at FF, with
               ``flat_timing.tcl``        every load of every annotated net in its parasitics
crossbar       ``crossbar.tcl``           every tile result to port-stage register path met at
                                          SS in one 694 ps cycle, and no multicycle exception
slvt           ``slvt_share.py``          SLVT at most 28% of the cells of the tile, of the
                                          top and of the whole block
ir-split       ``ir_split.py``            each level's ``ir_drop_pct`` within its share of the
                                          3% static drop, 0.75% in a tile and 2.25% at the top
=============  =========================  =====================================================

Flat timing
-----------

OpenROAD reads each level's routed DEF with the kit's LEFs (the top also with
the tile's LEF), extracts it with the platform's RC rules and writes its SPEF
and its Verilog netlist without fill, tap and decap cells. OpenSTA then links
``tsu_top`` with the tile's netlist in all nine tiles, reads the top's SPEF and
the tile's SPEF once for each ``g_tile[k].u_tile`` with ``-path``, and reads
``constraints/tsu_top.sdc`` after ``::clock_tree_built`` is set, with
propagated clocks. The parasitics are read again after the constraints, so that
the port loads that these set are timed. The top's SPEF is read ahead of the
tiles'. In the other order the nets that cross the tile boundary lost their
drivers in a trial with the placed top and its estimated wires, with 6,987 drivers left partly
annotated. Each corner has its own session, SS with the SS Liberty of all three
flavours for setup and FF for hold. The SS session also runs the crossbar
check.

``build/checks/flat_SS.txt`` and ``flat_FF.txt`` give both slacks at their
corner, the worst path through the tiles' ``vtx_*`` pins and through their
``res_*`` pins, the clock arrival at the ``gclk`` registers of each level on
the corner's own side (late at SS, early at FF), the drivers left without
parasitics and the router markers of the top. The full paths and the skew
report are in ``flat_CORNER_paths.txt``.

Crossbar
--------

For each port, OpenSTA reports the worst path from any tile's ``res_*`` pins to
every register data pin of ``g_port[k].u_port_stage``, which holds the output
register and both skid registers. A path passes when its capture edge lies one
``gclk`` period after its launch edge and its slack is not negative. A
multicycle exception that names other tiles than the worst one would hide
behind that worst path, so the check also fails on every
``set_multicycle_path`` in the constraints as OpenSTA holds them.

SLVT share and IR-drop split
----------------------------

``slvt_share.py`` counts the components of each level's DEF by the suffix of
their cell name and leaves fill, tap and decap cells out. The block counts
each tile once for every ``tsu_tile`` instance that the top places. A DEF
whose component count differs from its header, or that holds a cell of no
flavour, fails. ``ir_split.py`` reads ``ir_drop_pct`` from each level's
sign-off ``report.json`` and the share from ``ir_drop_pct`` in that level's
limits file. A missing file or figure fails, and so does a report of the other
level or of another layout than the DEF now in the build folder.

Results
-------

The runs used the tile's routed DEF and the top's DEF after detailed routing,
which still carries 922,255 router markers. Its wires are timed as routed, so
the top's figures describe that congested routing and no final layout.
OpenSTA left 202 drivers without parasitics. All of them are carry outputs of
full adders that drive no load (22 in each tile and 4 at the top). No driver
was left with only some of its loads.

=======================  ==============  ==============
Figure                   SS              FF
=======================  ==============  ==============
setup WNS (ps)           -236.1          +100.3
setup TNS (ps)           -46,737.2       0.0
hold WNS (ps)            -14.3           -37.1
hold TNS (ps)            -56.9           -699.5
vertex bus, worst (ps)   -225.0          +65.2
result bus, worst (ps)   -236.1          +67.2
gclk at tile registers   504.5 to 528.8  248.7 to 276.8
gclk at top registers    526.0 to 626.9  276.7 to 341.5
gclk spread, both (ps)   122.4           92.7
=======================  ==============  ==============

The arrivals are in ps at the 43,452 ``gclk`` registers of the nine tiles and
the 9,020 of the top. The worst vertex bus path at SS runs from the second
broadcast copy's register ``slice_q[375]`` to tile 5's capture register, and
the worst result bus path is the worst setup path, from tile 1's
``res_data[37]`` to port 3's output register.

::

  gclk arrival at tile registers ( 43452):  504.5 to  528.8 ps, mean  514.5 ps, spread  24.3 ps
  gclk arrival at top  registers (  9020):  526.0 to  626.9 ps, mean  548.2 ps, spread 100.9 ps
  FAIL flat_timing SS setup WNS -236.1 ps, 0 drivers with some loads missing
  FAIL flat_timing FF hold WNS -37.1 ps, 0 drivers with some loads missing

Flat timing fails at both corners. The tiles' registers see ``gclk`` 34 ps
earlier on average than the top's at SS, and 26 ps earlier at FF. The worst
setup path leaves the tile's output buffer at 683 ps and spends 215 ps in one
top buffer and 263 ps in the next gate, so the missing time is in the top's
long wires, where the router left its markers. The ten worst hold misses at FF
are scan inputs between flops of the vertex broadcast, inside the top, whose
routed layout had no timing repair. No boundary path misses hold.

===========  ===========  ========  ================================================
Port         Endpoints    Worst     Start
===========  ===========  ========  ================================================
0            1,224        -192.7    ``g_tile[5].u_tile/u_result.res_data[219]``
1            1,224        -148.5    ``g_tile[4].u_tile/u_result.res_data[314]``
2            1,224        -182.1    ``g_tile[1].u_tile/u_result.res_data[37]``
3            1,224        -236.1    ``g_tile[1].u_tile/u_result.res_data[37]``
===========  ===========  ========  ================================================

Every crossbar path is a single-cycle path without exception, and all four
ports miss setup at SS, so the crossbar fails. Slacks are in ps at SS.

=====  ==============  ==============  ======  ======
Level  SLVT cells      All cells       Share   Result
=====  ==============  ==============  ======  ======
tile   5,719           34,572          16.5%   pass
top    12,820          55,458          23.1%   pass
block  64,291          366,606         17.5%   pass
=====  ==============  ==============  ======  ======

The tile's sign-off run gave a static drop of 0.282% against its 0.75%, which
passes. The top's report of its last complete run had no figure, because its
IR check stopped with an error, the power source at M9 lying on no VDD wire.
When ``make own-checks`` ran, a new sign-off run of the top had emptied its
folder, so the split failed at the top for want of the report::

  PASS ir_split tile static drop 0.282% (share 0.75%), build/signoff/tsu_tile/report.json
  FAIL ir_split top  no ir_drop_pct in build/signoff/tsu_top/report.json: FileNotFoundError(2, 'No such file or directory')

The two level files took 17 s (tile) and 1 min 44 s (top). The SS session
took 9 min 14 s and the FF session 7 min 40 s at 4 threads, and one session
needs about 7.3 GB at its peak. The whole ``make own-checks`` took 20 min 30 s
at 2 threads, with both levels extracted afresh, beside another flat session
at 2 threads. ``make -j`` would run both corners side by side, so the target
is better run without it.

Seen to fail
------------

The bad inputs lie under ``build/checks/bad``.

A copy of the tile's DEF with every RVT cell renamed to its SLVT twin fails the
tile and the block. A copy cut inside its components and a missing DEF fail
before any count::

  FAIL slvt tile    20226 of   34572 cells SLVT,  58.5% (limit 28%); LVT 14346, RVT 0
  FAIL slvt block  194854 of  366606 cells SLVT,  53.2% (limit 28%); LVT 144383, RVT 27369; 9 x tile + top
  FAIL slvt build/checks/bad/tile_cut.def: 35477 components read, 96655 declared

Copies of the tile's sign-off report fail with a drop raised to 0.91% and with
another layout's hash for ``build/tile/final.def``, and the tile's report fails
in the top's place::

  FAIL ir_split tile static drop 0.910% (share 0.75%), build/checks/bad/tile_report_over.json
  FAIL ir_split tile build/checks/bad/tile_report_other_layout.json was run on another build/tile/final.def than the present one
  FAIL ir_split top  build/signoff/tsu_tile_full/report.json is a run of tsu_tile, not tsu_top

A copy of the top's constraints with a two-cycle setup exception through the
tiles' ``res_data`` pins and a hold uncertainty of 150 ps fails the crossbar
on both counts at every port and drops the hold WNS at FF to -179.1 ps::

  FAIL crossbar multicycle exception: set_multicycle_path -setup    -through [list [get_pins {_36884_/C2}] ...
  FAIL crossbar port 3: 1224 endpoints, worst 457.9 ps, g_tile[1].u_tile/u_result.res_data[37]$_DFF_P_ -> g_port[3]...
       1224 paths not one cycle of 694 ps, such as g_port[3].u_port_stage.u_output.g_slice[0].slice_q[37]$_DFF_P_ (1388.0 ps)
  FAIL flat_timing FF hold WNS -179.1 ps, 0 drivers with some loads missing

A missing top DEF stops ``flat-timing`` at its input sums::

  sha256sum: build/checks/bad/none.def: No such file or directory
  make: *** [scripts/checks.mk:35: build/checks/bad_missing/top/inputs.sum] Error 1

With ``gclk`` at
1,000 ps instead, the SS session passes setup at +69.9 ps and the crossbar at
every port, which shows that both checks can pass.

Not covered
-----------

The flat sessions time mode ``func`` only. Under ``at_mean_arrival`` the mean
``gclk`` arrival now includes the tiles' registers, while sign-off takes the
top's alone, so the port budgets count from another reference register than
in sign-off. The arrival spread is read on one side of each corner without
reconvergence credit, and it is wider than the skew that the paths see. The
crossbar check fails on any multicycle exception of the constraints, also one
far from the crossbar. The IR-drop split takes sign-off's figure as it stands
and adds no analysis of its own. The default report of the tile is
``build/signoff/tsu_tile``, so a run written elsewhere is named through
``IR_TILE_REPORT``.

Runs tile-8 and top-6
---------------------

The same checks on the eight-tile block, the routed tile of run tile-8 and
the routed top of run top-6 with its 50,321 router markers:

.. code-block:: text

   PASS slvt tile     5894 of   34650 cells SLVT,  17.0% (limit 28%); LVT 14737, RVT 14019
   PASS slvt top     14953 of   56102 cells SLVT,  26.7% (limit 28%); LVT 15465, RVT 25684
   PASS slvt block   62105 of  333302 cells SLVT,  18.6% (limit 28%); LVT 133361, RVT 137836; 8 x tile + top
   setup WNS    -90.2 ps  TNS    -3327.4 ps
   result bus    -84.6 ps  g_tile[6].u_tile/u_result.res_data[406]$_DFF_P_/QN -> g_port[3].u_port_stage.u_output.g_slice[6].slice_q[406]$_DFF_P_/D
   gclk arrival spread over both levels:  32.2 ps
   FAIL flat_timing SS setup WNS -90.2 ps, 2 drivers with some loads missing
   FAIL flat_timing FF hold WNS +9.9 ps, 2 drivers with some loads missing
   FAIL crossbar port 3: 1224 endpoints, worst -84.6 ps, g_tile[6].u_tile/u_result.res_data[406]$_DFF_P_ -> g_port[3].u_port_stage.u_output.g_slice[6].slice_q[406]$_DFF_P_

Setup across both levels improved from -236.1 ps to -90.2 ps and hold now
meets at FF (+9.9 ps), but the two nets that routing leaves open keep both
flat timing verdicts failing by the rule that every load must be annotated.
The worst crossbar path runs from the south-east tile at the die's east edge
to port 3, about 300 um. The top's SLVT share is close to the limit, since
the repair of the detoured wires swaps many cells to SLVT.

Run top-7
---------

The same checks after ``make signoff`` on a clean checkout, on the routed
tile of run tile-8 and the routed top of run top-7 with its 83 router
markers and no open net:

.. code-block:: text

   PASS slvt tile     5894 of   34650 cells SLVT,  17.0% (limit 28%); LVT 14737, RVT 14019
   PASS slvt top      1873 of   53610 cells SLVT,   3.5% (limit 28%); LVT 18228, RVT 33509
   PASS slvt block   49025 of  330810 cells SLVT,  14.8% (limit 28%); LVT 136124, RVT 145661; 8 x tile + top
   PASS ir_split tile static drop 0.242% (share 0.75%), build/signoff/tsu_tile/report.json
   FAIL ir_split top  static drop 3.302% (share 2.25%), build/signoff/tsu_top/report.json
   setup WNS   -188.9 ps  TNS   -17382.8 ps
   result bus   -188.9 ps  g_tile[7].u_tile/u_result.res_data[147]$_DFF_P_/QN -> g_port[3].u_port_stage.u_output.g_slice[2].slice_q[147]$_DFF_P_/D
   gclk arrival spread over both levels:  37.5 ps
   FAIL flat_timing SS setup WNS -188.9 ps, 0 drivers with some loads missing
   PASS flat_timing FF hold WNS +6.8 ps, 0 drivers with some loads missing
   FAIL crossbar port 3: 1224 endpoints, worst -188.9 ps, g_tile[7].u_tile/u_result.res_data[147]$_DFF_P_ -> g_port[3].u_port_stage.u_output.g_slice[2].slice_q[147]$_DFF_P_
   FAIL crossbar single-cycle setup at SS

With every net routed, flat hold passes. Setup across both levels is worse
than in run top-6 (-188.9 ps against -90.2 ps), on the wires from the
north-east tile to the west end of the slices, while the top's SLVT share
fell from 26.7% to 3.5%, since the hub's detoured nets no longer need the
repair's swaps. The top's drop now counts the tiles' power, which the
sign-off run of top-6 left out, and fails its share.

