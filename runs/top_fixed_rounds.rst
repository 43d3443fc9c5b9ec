Top: detailed routing by fixed rounds
=====================================

The landing check of commit de87479 failed on the top's setup. Its clean
checkout routed the top on its own, and sign-off's slack check read
-0.44 ps at SS on ``sconv3_ready`` into port 3's ``count[1]``, 1 of 22,999
ends, where the working checkout's run top-15 had met the same path by
+1.76 ps and its pending row was removed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000437 ns (at least 0), sconv3_ready to
         g_port[3].u_port_stage.count[1]$_DFF_P_/D; 1 of 22999 endpoints miss

Cause
-----

The router's first call on the top ended at its 40-minute time limit.
Under a limit the router works differently in the limit's last quarter: late
and slow nets are not routed again, and a route that does not close spends
the time left on new starts. Where the limit falls therefore depends on the
machine's speed and load, and so does the routed top. The clean checkout of
commit 91e1f03 had stopped three rounds earlier than the working checkout
and met setup by +1.36 ps; the one of de87479 missed by 0.44 ps. Every
stage up to global routing was already rebuilt byte for byte, so the limit
was the only part of the flow that followed the machine.

Fix
---

The top's stages now run without a time limit (the tile's route closes in
well under its limit and is unchanged). The top's first call of the router
ends after a fixed count of rounds, and the later calls with other seeds
end on their own, as before. A trial with 20 rounds repeated run top-14's
first call count for count up to its last round (1,313 markers after round
4, 207 after round 20), which shows that the router gives the same wires for
the same database and thread count.

Two counts were routed side by side from run top-14's global route, each
with the ECO stage of commit aaa03dd, and judged by sign-off's slack check:

===========================================  ==========  ==========
Figure                                        20 rounds   25 rounds
===========================================  ==========  ==========
router signal markers after detailed route   39          25
router signal markers after the ECO stage    43          24
setup at SS                                   +0.85 ps    +2.01 ps
hold at FF                                    +4.29 ps    +4.29 ps
detailed route and ECO stage, wall time       60 min      70 min
===========================================  ==========  ==========

Both worst ends are ``pa_data[266]`` into the input stage. The flow keeps
25 rounds.

The ECO stage's control branch
------------------------------

With the enables moved, each ready pin's buffer drives two branches: the
wire to the enable gates and a BUFx2 about 55 um north, beside the port's
control registers (``output_valid``, ``count``, the skid pointers), which
drives their logic. That BUFx2 took 37 ps of the path into ``count[1]``. The
ECO stage now removes it and puts its loads on the pin buffer's net. On run
top-15's routing, sign-off's slack check then read ``count[1]`` at
+23.1 ps (from +1.8 ps), and the worst end moved to ``pa_data[266]``
(+3.7 ps).

Trials not kept
---------------

- The enable inverter split in two, each INVx8 beside its half of the
  seven clock gates: the OAI21x1 ahead of them then drove 26.7 fF with
  286 ps of slew, and the flow's extraction read -74.9 ps after the
  threshold swaps (from -8.8 ps).
- The 65 nets at the ECO stage's markers stripped of their wires and routed
  again against the grid as the ECO stage draws it last: 42 signal markers
  against 38 before.

A grid without the stacks at the hub's east edge
------------------------------------------------

Sign-off's 19 M6 shorts of run top-16 all lie on the first M5 strap pair of
the south tile east of the hub (x = 198.7 to 199.3 um), where the grid's
stacks from M5 to M8 put a VDD and a VSS pad, 2 um each with 1 um between
them, on M6 and M7 every 21.8 um, across the M6 wires that run east from the
hub. A trial took that column's stacks (cuts and pads) out of the pdn stage
and of the ECO stage's grid:

=================================================  ==============  ==============
Figure                                              run top-16      trial
=================================================  ==============  ==============
global placement                                    --              the same
global-route overflow (tracks)                      21,255          17,150
router's signal markers, first call's round 9       619             157
router's first call                                 25 rounds,      13 rounds,
                                                    ~140 left       none left
router's signal markers after the ECO stage         24              0
sign-off routing check                              25 markers      clean
setup at SS (sign-off, after the ECO stage)         +2.01 ps        -29.3 ps,
                                                                    9 ends
hold at FF (sign-off)                               +4.29 ps        -0.55 ps,
                                                                    1 end
=================================================  ==============  ==============

The detailed placement came out different, and its repair split port 0's
enable logic over two cloned OA21 gates, so the ECO stage's enable rebuild,
which looks for the one gate that drives all seven clock gates, stopped with
its error; with that port left as placed it ran, and sign-off then read the
misses above (port 3's slice 0 enable at -29.3 ps, and ``res_ports[0]`` of
tile 0 into ``u_reorder.head_ports[0]`` at -0.55 ps). Sign-off's drop
analysis, run alone on run top-16's layout with and without that column's
stacks, read the same worst drop both ways (VDD 1.57%, VSS 1.46%; run alone
the check reads lower figures than in the whole sign-off, 2.15% and 2.23%).
The trial is not in the flow: its timing needs the enable rebuild for
cloned gates and a hold repair, and then a whole sign-off.

Run top-16
----------

Run top-16 is the 25-round route above, in the working checkout at commit
aaa03dd, then ``make handoff``, the top's whole sign-off with ``--record``
(``signoff run signoff/tsu_top.toml -j 6 --record``, 39 minutes, beside a
clean-checkout CI run) and the own checks. The tile is that of run tile-9,
its GDS unchanged byte for byte. The ECO stage removed the 11 enable buffers
and one buffer on each control branch, routed the touched nets again, and
swapped 4,165 cells to SLVT with 16 put back for hold (the flow's extraction
read setup -111.6 ps before and -8.7 ps after).

======================================  ====================  ====================
Figure                                  run top-15            run top-16
======================================  ====================  ====================
verdict                                 FAIL on its record    OPEN, 26 pass, its
                                        row, 26 pass          record written
setup at SS                             +1.76 ps              +2.01 ps
worst end at SS                         ``sconv3_ready`` to   ``pa_data[266]`` to
                                        ``count[1]``          the input stage
``sconv3_ready`` to ``count[1]``        +1.76 ps              +21.5 ps
output clock-gate enables at SS         +8.5 ps               +6.9 ps
setup at TT                             +87.1 ps              +86.4 ps
hold at FF                              +4.29 ps              +4.29 ps
router markers (sign-off's count)       33                    25
router's own signal markers, last       32                    24
LVS shorts                              31                    24
slew pins over 320 ps (SS, TT, FF)      44, 26, 26            45, 26, 25
DRC (172 windows)                       clean                 clean
static drop VDD / VSS                   2.15% / 2.23%         2.15% / 2.23%
clock-pin slew at TT, port skew         29.6 ps, 16.6 ps      29.6 ps, 16.6 ps
power                                   140.42 mW             140.41 mW
top's placed cells                      54,415                54,411
SLVT share: top, block                  10.5%, 15.4%          10.4%, 15.3%
crossbar, worst port                    +33.2 ps              +33.4 ps
flat setup at SS, flat hold at FF       +8.6 ps, +2.1 ps      +8.6 ps, +2.1 ps
======================================  ====================  ====================

Sign-off's routing check names 19 M6 shorts, all at x = 198.7 to 199.3 um
(the first M5 strap of the tile beside the hub's east edge), 5 M7 shorts at
x = 134 to 144 um, y = 139 to 141 um (the input wires over the north tiles'
south edge) and one M7 corner spacing to VSS. The run wrote the top's
figures into ``runs/signoff.csv``. Own checks on run top-16: scan shift
through every chain and four-state pass; equivalence of both routed levels
proved (tile 608 points, top 5,826); SLVT tile 16.3%, top 10.4%, block
15.3%; IR split tile 0.288%, top 2.225%; flat timing and the crossbar pass.

``make ci`` on a clean clone of aaa03dd, run beside the sign-off, rebuilt
the routed top byte for byte and passed in 106 minutes
(``clean_checkout_ci.rst``). ``make signoff`` then ran as one command on the
built tree (``make_signoff.rst``): the tile signs off, and the top is OPEN
with 27 checks passed, its record check among them.

What is not done
----------------

- Routing, LVS and slew stay open as in run top-15, with the counts above;
  the trial above routed clean but is not in the flow.
- The thin setup ends: three ``pa_data`` inputs (+2.0 to +9.9 ps), whose
  pins' BUFx2 drives 49 fF over the north tiles before the first buffer,
  and the enables (+6.9 ps). The route no longer depends on the machine,
  so the clean checkout met them by the same figures.
- The router's result still moves with small changes to what it is given:
  the 20-round and 25-round routes differ by 19 markers.
