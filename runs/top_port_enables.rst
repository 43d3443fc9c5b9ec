Top: port clock-gate enables by ECO
===================================

Run top-14 left the top's setup open on one kind of path: ``sconvK_ready``
into the enable of port K's seven output-register clock gates, -35.9 ps at
SS on 19 ends. Four changes to the placement were tried first, and each
routed far worse than run top-14; the fix went into the ECO stage on the
routed database instead, as run top-15.

The path in run top-14
----------------------

Read on run top-14's routed top with sign-off's SS parasitics, the worst
path runs from the ready pin at x = 180 um to port 3's clock gate of slice 6
at x = 183 um, 3 um from the pin, and still takes 211 ps for the 175 ps that
the check leaves:

=============================================  ============  ========
Cell (port 3)                                   Place (um)    Delay
=============================================  ============  ========
pin buffer BUFx6f (``rebuffer598``)             179, 10       24 ps
enable gate OAI21x1 (``remap16046``)            174, 64       49 ps
inverter INVx5 (``remap16047``)                 153, 62       30 ps
three buffers in a row                          150 to 168,   90 ps
                                                20 to 9
=============================================  ============  ========

The enable gate sat 54 um north of the pin, beside the port's control
registers (``output_valid``, ``count``) that feed its other inputs, and the
buffers after it ran west and then east again along the slices. The seven
clock gates of a port span x = 79 to 183 um, and their clocks come 75 to
120 ps ahead of the registers' mean arrival, the input delay's reference.
The output registers themselves had no room to move later: their output
ports met by +21.3 ps.

Trials at placement
-------------------

Each trial was run through global route, and the first two through
detailed routing, from run top-14's netlist and floorplan:

=====================================================  ==========  ===========  ========================
Trial                                                   Overflow    Tree stage   Routed
=====================================================  ==========  ===========  ========================
run top-14                                              21,255      -30.1 ps     35 markers
the enable logic and ``output_valid`` in a region of    24,686      +12.3 ps     1,451 markers, -87.3 ps
8.6 x 6.5 um by each ready pin (5 cells a port)                                  after the first SLVT round
the same, and the pdn stage's stack patches 0.126 um    24,402      +0.2 ps      1,114 markers, -92.4 ps
apart for the router's view                                                      after the first SLVT round
the second, and the east repeater bank 17.3 um wide     38,925      --           not routed
the second, and a strip of 2.16 um over the north row   37,938      +14.5 ps     not routed
holding 401 fixed input buffers
=====================================================  ==========  ===========  ========================

The region took the clock gates' check at the tree stage from -30.1 ps to
+12.3 ps, but both routed trials ended with over a thousand markers: the
router's first call stopped after 17 and 18 minutes, where run top-14's ran
its 40 minutes, and a second call with another seed gained nothing. Its
markers gathered along the hub's east edge and at the keep-out's north-east
corner, as before. In the second trial the router's count held 111 faults
on supply shapes, since patches 0.126 um apart keep the 72 nm that its M6
rule asks; the first trial's count held 32,435 again. The
region also drew the port's ``crossing_valid`` logic south, which slowed
the skid registers' enables (-76.2 ps at global route). Small changes to the
placement move the routed result this far, so no placement change was kept.

The wider east bank (4.32 um for each of the four tiles that it serves)
narrowed the slices and raised their overflow. The input strip moved both
tile rows 2.16 um south, needed its own rows and taps (the tap stage keeps
2 um clear of each tile) and a smaller grid halo on the tiles' north side;
its buffers sat within a few microns of their pins, but the overflow rose by
half. The router's own command for leftover markers, run on run top-14's
routed database, took its 35 signal markers to 32 in 9 seconds; it is not in
the flow.

The ECO stage
-------------

The ECO stage now starts on the routed and filled top. For each port it
finds the logic between the ready pin and the seven output clock gates,
moves its gates (the OAI21 and the inverter) from the pin 60% of the way to
the middle of the gates' span, removes the buffers between the inverter and
the gates, sizes the inverter up to INVx8 so that it drives all seven, and
sizes the pin's buffer up to BUFx12f. The moved and new cells are legalized
with every other cell held, and only their nets are routed again (25 nets,
about 3 minutes). The threshold swaps follow, with a margin of 25 ps (from
5 ps): ``u_reorder.record[4]`` met by over 5 ps in the flow's extraction and
missed by 16.7 ps at sign-off in run top-14.

Three other forms were signed off on the way (setup at SS, sign-off's
``--only slack`` on each):

==================================================================  ===========  =====================
ECO form                                                             Setup        Worst end
==================================================================  ===========  =====================
gates at the pin, a buffer for the gates over 45 um away on each     -15.9 ps     port 3, slice 0 enable
side
the same, and a BUFx2 ahead of the clock pin of each gate that       -15.3 ps,    port 3, slice 0 enable;
still missed where its outputs and hold allowed it                   hold -6.4    scan hold into the
                                                                     ps           delayed registers
gates in the middle of the span, no buffers, INVx8, the pin's        +1.8 ps      ``sconv3_ready`` to
buffer at BUFx12f                                                                 port 3's ``count[1]``
the same, and a second pin buffer for the control logic's branch     -2.9 ps      the same
==================================================================  ===========  =====================

The clock buffers added 47 ps at SS and 27 ps at FF, more than the scan
links between output registers could take, and the flow's own extraction
read the output ports' slack up to 49 ps worse than sign-off, so that its
choice of gates was wrong; that form was dropped. In the middle of the span
the wire to the gates loaded the pin's buffer, whose other branch runs 54 um
north to the port's control logic, so the gates stand 60% of the way there.

Run top-15
----------

Run top-15 is run top-14's top, whose stages up to fill were not run
again, with the ECO stage of commit 91e1f03 on the working checkout, then
``make handoff``, the top's whole sign-off with ``--record`` (``signoff run
signoff/tsu_top.toml -j 6 --record``, 37 minutes) and the own checks. The
tile is that of run tile-9, its GDS unchanged byte for byte.

The ECO stage moved each port's OAI21 and inverter to x = 130 to 131 um,
removed 11 buffers, and routed the touched nets again in 5 minutes; the
router's count of signal markers went from 35 to 32. It then swapped 4,256
cells to SLVT and put 17 back for hold (the flow's extraction read setup
-109.8 ps before and -8.7 ps after).

======================================  ====================  ====================
Figure                                  run top-14            run top-15
======================================  ====================  ====================
verdict                                 OPEN, 25 pass         FAIL, 26 pass (record:
                                                              nothing fails under
                                                              its pending row)
setup at SS                             -35.9 ps, 19 ends     +1.76 ps
setup at TT                             +55.9 ps              +87.1 ps
hold at FF                              +4.69 ps              +4.29 ps
output clock-gate enables at SS         -35.9 ps              +8.5 ps
slew pins over 320 ps at SS             48                    44
router markers (sign-off's count)       35                    33
LVS shorts                              33                    31
DRC (172 windows)                       clean                 clean
static drop VDD / VSS                   2.15% / 2.23%         2.15% / 2.23%
clock-pin slew at TT, port skew         29.4 ps, 17.9 ps      29.6 ps, 16.6 ps
power                                   140.24 mW             140.42 mW
top's placed cells                      54,426                54,415
SLVT share: top, block                  6.0%, 14.6%           10.5%, 15.4%
crossbar, worst port                    +28.9 ps              +33.2 ps
flat setup at SS, flat hold at FF       -22.5 ps, +2.1 ps     +8.6 ps, +2.1 ps
======================================  ====================  ====================

The run wrote the top's figures into ``runs/signoff.csv``; the record check
then failed only on its pending row, which is removed, and the verdict
rests on routing, lvs and electrical. The flat check now passes, so its
pending row is removed too.

The worst ends left are thin: ``sconv3_ready`` into port 3's ``count[1]``
(+1.76 ps), whose ready wire now also runs to the enable gates, and three
``pa_data`` inputs into the input stage (+3.7 to +9.3 ps), whose pins'
BUFx2 drives 49 fF over the north tiles. The router's first call ends at
its 40-minute limit, so a clean checkout on another machine routes the top
somewhat differently, and these ends may then miss by a few picoseconds.

``make signoff`` then ran as one command on the built tree
(``make_signoff.rst``): the tile signs off, the top is OPEN with 27 checks
passed, its record check among them, on routing, lvs and electrical.

Own checks on run top-15: scan shift through every chain and four-state
pass; equivalence of the routed top proved (5,826 points); SLVT tile 16.3%,
top 10.5%, block 15.4%; IR split tile 0.288%, top 2.225%; flat timing setup
+8.6 ps at SS and hold +2.1 ps at FF, crossbar worst +33.2 ps (all pass).

What is not done
----------------

- Routing: 33 markers, at the tiles' first M5 strap beside the hub's east
  edge, where the grid's stacks leave the M6 wires into the east bank a gap
  of 1 um between VDD and VSS, and where the input wires come down over the
  north tiles. No placement change was kept (see above).
- Slew: 44 pins. The input wires need a row at their pins, which the north
  row leaves no room for; the strip trial raised the overflow by half.
- The thin setup ends above.
