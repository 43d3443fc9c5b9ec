Top: grid stacks, result repeaters and the scan enable tree
===========================================================

Run top-12 left the top's sign-off open on routing, DRC, LVS, setup and
slew. Its DRC, its slew report and its scan enable tree each pointed at a
cause in the flow, and three changes went into run top-13. The clock-gate
enable check of the port output registers was worked on in four trials and
stays open.

Grid stacks and M6.W.2
----------------------

Each stack from an M8 strap down to an M5 strap had one V5 and one V6 array
of 25 cuts in a single column, and their M6 pads were 0.046 to 0.054 um wide
and 1.9 um tall, which breaks M6's greatest vertical width of 0.64 um
(M6.W.2, 275 in run top-12's sampled windows). The M8 straps keep their 2 um
width, which the static drop needs, and each cut from M5 to M7 gets its own
pad instead.

The grid variants were rebuilt on run top-12's routed layout and solved with
sign-off's drop analysis, its current map and its feed points:

==================================================  =========  =========
Stack from M8 to M5                                 VDD drop   VSS drop
==================================================  =========  =========
one array of 25 cuts (run top-12)                   2.05%      2.18%
at most 7 rows                                      3.13%      3.03%
at most 6 rows                                      3.36%      3.07%
single cuts every 0.156 um (12)                     2.50%      2.48%
single cuts every 0.104 um (19)                     2.21%      2.29%
generated single cuts every 0.078 um (25)           2.08%      2.21%
the kit's VIA56 and VIA67 every 0.078 um (25)       2.09%      2.21%
the kit's VIA56 and VIA67 every 0.088 um (22)       2.15%      2.22%
==================================================  =========  =========

The cut count, not the pad, sets the drop: a stack of seven rows costs a
full point. Run top-13's pdn stage draws generated single cuts every
0.078 um. Sign-off's DRC of run top-12's layout with that grid, in the 55
windows that it had reached, found M6.W.2 gone but 4,512 M6.S.1 (vertical
space under 32 nm) in its place: pdngen patches each single-cut M6 pad to
0.054 x 0.054 um for M6's least area, which leaves 24 nm between pads at a
0.078 um pitch. The generated V7 array also ends 9 nm short of the end of
its M7 pad, the cause of V7.M7.EN.1 (43 in run top-12). The ECO stage
therefore draws the grid again on the routed top: the kit's fixed VIA56 and
VIA67 every 0.088 um (34 nm between patches), with a V7 array of the kit's
VIA78 whose M7 runs 11 nm past its end cuts. In the streamed GDS of that
grid on run top-12's layout no M6 shape is taller than 0.64 um and every gap
between stack pads is 34 nm. Each new pad lies inside the column of the old
ones, so no routed wire comes nearer to the grid.

Result wires and slew
---------------------

Run top-12's 606 slew misses at SS fall on 133 nets, read on its routed
database with sign-off's SS parasitics:

============================================  =====  ==============================
Driver of the net                              Nets   Wire (half perimeter)
============================================  =====  ==============================
tile result output, no repeater                 96     100 to 200 um (all under the
                                                       200 um reach)
tile result output, no repeater                 28     200 to 280 um
result repeater                                  1     208 um
input pins, repair buffers                       8     70 to 130 um
============================================  =====  ==============================

Most of them were 34 scan enable pins of port clock gates and direct result
wires of tiles 5, 6 and 7 (south-east and north-east). A direct wire of
170 um with eight crossbar gate inputs carries 54 fF and 4.7 kOhm (net
``_10538_``, tile 5 to slice 1), which the tile's BUFx12f drives at 531 ps.

The reach for a repeater is now 120 um, and a north-row tile beside the hub
gets a first repeater in the bus channel where its wire meets the channel,
when the rest of the way to the hub's bank would exceed the reach. The
repeater count rose from 1,948 to 3,687 (east bank 959 to 2,063).

At global route, slew misses at SS with the same flow otherwise:

=========================================  =====  ================================
Variant                                     Misses  Of them
=========================================  =====  ================================
reach 200 um (as run top-12)                  339  200 crossbar gate inputs, 54 repeater inputs
reach 120 um                                  116  71 repeater inputs, 8 scan enable branches
reach 120 um and channel repeaters (v5)        72  34 repeater inputs, no scan enable pin
=========================================  =====  ================================

Scan enable tree
----------------

In run top-12 the tree built at the stitch stood over repair buffers that
timing-driven global placement had already put on the ``scan_en`` net, and
setup repair later regrouped them. Three changes:

- The net is dont_touch from the scan swap to the stitch, so that placement
  leaves it alone, and the stitch builds leaves, trunks and branches as
  before.
- The pin no longer drives all nine branches: one net spanned the die and
  global route read 0.8 to 1.7 ns of slew at the branch inputs. A chain of
  three BUFx16f at the pin's height, one a third of the die's width, each
  drives the next and the branches in its third.
- Detailed placement repairs slews with ``scan_en`` free of its case
  analysis, and then marks the whole tree dont_touch, because setup repair
  removes buffers on a constant net. After the clock tree each leaf returns
  to the middle of its loads.

Clock gates of the port output registers
----------------------------------------

``sconvK_ready`` has 345 ps of input delay and must meet the enable check of
the port's seven output-register clock gates, each of which drives 64
registers through a BUFx16f and up to eight leaf buffers. The gate's clock
comes about 148 ps ahead of its registers' mean arrival, the input delay's
reference, and the ICGx2 setup is 45 ps. Four changes were tried, the first
two on run top-12's placement and tree with placement parasitics, the others
through global route:

==================================================  =================================  ===========================================
Trial                                               Gate check                         Outcome
==================================================  =================================  ===========================================
none (run top-12's tree, repaired)                  -32.4 ps                           --
gate drives its 64 registers alone, ICGx8DC          -44.7 ps (before repair)           the gate's setup rises to 97 ps; registers
                                                                                       only 8 to 47 ps earlier
a gate copy in place of each leaf buffer             +2.3 ps (after repair)             equivalence of the netlist not proved (the
                                                                                       checker paired 2,199 registers with none,
                                                                                       also with copies of gates allowed)
gate and its root buffer trade places                -57.4 ps at global route            proved equal, but the output registers
                                                     (-73.6 ps without)                 came 20 ps later than the others, which
                                                                                       the output paths and the port skew pay
the tree builder's own gate copies                   -30.1 ps after the tree's repair    no copies made
==================================================  =================================  ===========================================

None was kept. The copies at the leaves would mend the check, and stay out
until equivalence of such a netlist can be proved.

Run top-13
----------

Run top-13 is the flow of commit be5e8c7 on the working checkout, the tile
of run tile-9 unchanged, then ``make handoff``, the top's whole sign-off and
the own checks. Global route read 22,398 tracks of overflow (21,618 in run
top-12), -233.5 ps and -16.04 ns at its own estimate, and hold +4.9 ps.

The router's calls counted 32,420, 32,273 and 32,273 markers. Of the last,
32,228 are M6 spacing faults between the pdn stage's stack patches, 2 are M8
spacing faults on the grid, and 43 are the signal wires' own. The signal
faults fell from 187 to 43 and stayed there in the third call, so the stage
ended after three calls. The ECO stage then swapped
1,681 cells to SLVT (setup in the flow's extraction -164.8 ps to -114.0 ps)
and drew the grid again.

Sign-off of the top (``signoff run signoff/tsu_top.toml -j 6``, 35 min 49 s):

======================================  ====================  ====================
Figure                                  run top-12            run top-13
======================================  ====================  ====================
verdict                                 OPEN, 24 pass         FAIL, 24 pass (drc:
                                                              nothing fails under
                                                              its pending row)
setup at SS                             -29.0 ps, 20 ends     -101.7 ps, 19 ends
setup TNS at SS                         -0.28 ns              -0.377 ns
setup at TT                             +62.7 ps              +28.0 ps
hold at FF                              +4.87 ps              +4.96 ps
slew pins over 320 ps at SS             606                   60
router markers (sign-off's count)       115                   43
LVS shorts                              65                    39
DRC rules failing (172 windows)         5                     0
static drop VDD / VSS                   2.05% / 2.18%         2.15% / 2.23%
clock-pin slew at TT, port skew         34.7 ps, 19.8 ps      29.7 ps, 18.2 ps
power                                   139.10 mW             140.26 mW
top's placed cells                      50,537                54,376
======================================  ====================  ====================

The drc check found nothing in its 172 of 858 windows, so its pending row
had nothing to hold and the check failed on that row; the row is removed,
and the verdict then rests on routing, lvs, slack, electrical and record,
which are listed (the command was not run again for that). The deck samples
windows: the 43 router markers lie outside the ones it drew.

The worst end is new. ``pa_data[371]``'s pin stands at x = 193.2 um, the east
end of the input pins, and its wire runs 123 um down over the north tiles to
its first buffer in the bus channel at the hub's north-east corner, the most
crowded place of the top: 52.5 fF on the pin's BUFx2 and 434 ps of slew. The
ready inputs into the output clock gates read -34.3 ps (sconv3_ready).

The 60 slew misses: 16 scan enable pins of port clock gates on one leaf,
``scan_en_leaf_69``, whose 16 loads the clock tree stage moved over x 79 to
183 um and y 9 to 84 um (581 ps); 11 repeater inputs and 11 crossbar gate
inputs; 15 input-pin and repair buffer inputs; 3 scan enable branch inputs;
4 register and tile pins.

Own checks on run top-13: crossbar passes on all four ports (worst
+33.8 ps, from +17.5 ps); flat timing setup -84.9 ps at SS (fails; TNS
-130.3 ps), hold +2.1 ps at FF; SLVT tile 16.3%, top 5.8%, block 14.6%; IR
split tile 0.288%, top 2.225% (pass). The flat check's line "router markers
left in the top: 32273" reads the router's report, which counts the pdn
stage's patches.

Run top-14
----------

Run top-14 adds one change to run top-13's flow: after the clock tree each
scan enable load that lies more than 20 um from its leaf joins the nearest
leaf (141 loads), and a leaf left without loads is taken out, before each
leaf returns to the middle of its loads (commit 62b376a). Everything from the
clock tree on differs from run top-13: global route read 21,255 tracks of
overflow and -196.3 ps, the router's calls left 864, 39, 35 and 35 signal
markers, and the ECO stage swapped 1,781 cells (setup -43.5 ps in the flow's
extraction, against -114.0 ps in run top-13).

======================================  ====================  ====================
Figure                                  run top-13            run top-14
======================================  ====================  ====================
verdict (drc row removed for top-14)    FAIL, 24 pass         OPEN, 25 pass
setup at SS                             -101.7 ps, 19 ends    -35.9 ps, 19 ends
setup TNS at SS                         -0.377 ns             -0.26 ns
setup at TT                             +28.0 ps              +55.9 ps
hold at FF                              +4.96 ps              +4.69 ps
slew pins over 320 ps at SS             60                    48
router markers (sign-off's count)       43                    35
LVS shorts                              39                    33
DRC (172 windows)                       clean                 clean
static drop VDD / VSS                   2.15% / 2.23%         2.15% / 2.23%
clock-pin slew at TT, port skew         29.7 ps, 18.2 ps      29.4 ps, 17.9 ps
power                                   140.26 mW             140.24 mW
top's placed cells                      54,376                54,426
crossbar, worst port                    +33.8 ps              +28.9 ps
flat setup at SS, flat hold at FF       -84.9 ps, +2.1 ps     -22.5 ps, +2.1 ps
======================================  ====================  ====================

No scan enable pin of a clock gate breaks the slew limit now; the 48 misses
are 25 on the far result wires and their repeaters, 19 on input wires and
their first buffers, 2 scan enable branch inputs and 2 other pins. The worst
end is again ``sconv3_ready`` into an output-register clock gate, and
``pa_data`` meets. The sign-off took 23 minutes with ten cores
(``signoff run signoff/tsu_top.toml -j 10``).

Stacks in the pdn stage, a scratch run
--------------------------------------

A scratch run drew the ECO stage's stacks (the kit's VIA56 and VIA67 every
0.088 um) already in the pdn stage, and moved every scan enable load that
the tree stage had left more than 20 um from its leaf to the nearest leaf
(141 loads) before each leaf returned to the middle of its loads. At global
route no scan enable pin broke the slew limit (76 misses in all), with
25,620 tracks of overflow and -150.9 ps. Its router's first call stopped
after five rounds, the count of signal faults falling too slowly (2,874 to
2,853), and its last check counted 28,229 M6 spacing faults on the grid: the
router holds M6 to a wider space than the 34 nm between the patches. The
run was stopped; the stacks stay in the ECO stage, and the regrouping went
into run top-14 on its own.

What comes next
---------------

- The router's count holds faults between the grid's own stack patches,
  since its M6 rule asks 72 nm beside shapes 33 nm wide or more; patches that
  far apart leave 15 cuts a stack, too few for the drop. The stage's count of
  markers should leave out faults between supply shapes alone.
- The east bank now holds 2,063 repeaters, and the router's faults gather
  there; a wider east bank, or a first repeater in the bus channel for the
  south-east tiles too, would spread them.
- The input wires at the east end of the north pins come down into that
  corner; their first buffers stand in the channel below the pins, and the
  wire detours there.
