Top: threshold ECO, scan enable tree and scan port budget
=========================================================

Run top-11 missed setup at SS by about 100 ps in six groups of ends at once,
and 397 pins broke the slew limit. Reading its paths, its placement log and
its scan enable tree gave four causes. Three changes went into run top-12,
and several others were tried at global route and left out.

Causes found in run top-11
--------------------------

The worst ends by group, read on run top-11's routed top with sign-off's
SS parasitics (own script, the top's SDC):

=====================================  ========  ==========================================
Group                                  Slack     Path
=====================================  ========  ==========================================
input stage D                          -100.3    ``pa_data[1]``: the pin's BUFx2 drives 35 fF to a BUFx2 and a BUFx3
scan-converter outputs                  -97.8    output register, BUFx2 into 36 fF (241 ps slew), INVx1, two BUFx2
crossbar (port registers D)             -94.7    tile 3's ``res_data[179]``, 404 um routed for 120 um of drop, RVT x1 AND-OR gates
tile inputs                             -96.3    ``scan_in[7]`` across the die to tile 7's chain input
clock gates                             -72.0    ``sconv0_ready`` to a port register's clock-gate enable
reorder D                                -7.5
=====================================  ========  ==========================================

- **Scan port budget.** In ``func`` the chain inputs reach only scan inputs
  that ``scan_en`` closes, yet they had 200 ps of the cycle, and the wire from
  the west pins to tile 7's chain input was the placement's worst end
  (-154 ps). The placement's setup repair then took the target to be out of
  reach and stopped early on every other end. The budget
  is now 50 ps in the constraints and in the sign-off port entry.
- **Scan enable tree.** The tree had one BUFx4 for each 10 um square of
  loads, and a square in the crossbar slices holds up to about 150 scan
  enable pins, which sign-off read at up to 685 ps of slew. Both modes hold
  ``scan_en`` constant, so repair never looks at these nets. The tree now
  takes at most 16 loads a buffer: BUFx4 leaves of 10 um, BUFx8 trunks of
  40 um, BUFx12f branches of 120 um and a BUFx16f beside the pin.
- **Low-threshold cells on routed paths.** Nearly every failing path ran
  through RVT and LVT cells of small drive that placement's repair, timing
  estimated wires, had found fast enough. Every cell of the top has an SLVT
  twin with the same footprint and pins, so a threshold swap changes no wire.
  The top's own cells were 2.9% SLVT.
- **Clock gates of the port registers.** ``sconvK_ready`` must meet the
  enable check of the 64-bit clock gates of its port's output register. The
  tree builder puts two or three buffer levels below each gate, so the check
  sits about 100 ps ahead of the registers, whose mean arrival is also the
  reference of the input delay.

ECO stage
---------

``flow/top/eco.tcl`` runs on the filled, routed top. It extracts the wires,
swaps every cell on a path that misses setup at SS (or meets it by under
5 ps) for its SLVT twin, repeats until no path adds a cell, and then swaps
back the cells on paths that meet hold at FF by under 5 ps. Nothing is
placed or routed again. On run top-11's routed top, in the flow's own
extraction:

========================  ==============  =============
Figure                    before          after
========================  ==============  =============
setup WNS at SS           -109.1 ps       -43.6 ps
setup TNS at SS           -9,806.9 ps     -359.8 ps
hold WNS at FF            +9.7 ps         +3.5 ps
cells swapped to SLVT     --              2,205
========================  ==============  =============

The clock-gate enables (-48.1 ps) and five scan-converter outputs (-27.4 ps,
a BUFx2 into 38.5 fF that only a larger cell would mend) were left.

Trials at global route
----------------------

Global routing is deterministic for given inputs, but each of these changes
moves the whole placement. Overflow is the total after the hold repair; WNS,
TNS and hold are the stage's own estimates, which read about 150 ps worse
than the routed top (run top-11: -255.4 ps here, -100.7 ps at sign-off).

======  ================================================  ========  ========  ========  =====
Trial   Change from run top-11                            Overflow  WNS (ps)  TNS (ps)   Hold
======  ================================================  ========  ========  ========  =====
top-11  none                                                17,792    -255.4   -18,164   -4.1
a       b, and repair_design with scan_en free at GR           n/r    -554.8  -301,848  -38.1
b       16-bit gates, budget 50 ps, new tree, price 20      26,159    -399.3   -84,053  -97.6
c       b less the price                                    26,007    -335.1  -111,713  -11.5
d       b less the new tree                                 26,379    -442.2   -80,273  -18.5
e       b less the 16-bit gates                             21,760    -413.4   -20,875   +5.9
f       b less the budget                                   21,186    -197.4   -17,265   -4.0
g       b, placement seed 2                                 24,931    -350.2   -70,831   +2.6
h       b, placement seed 3                                 26,402    -189.0   -43,627  -21.6
i       e, placement seed 2                                 18,676    -276.7   -30,223   +6.2
j       e, placement seed 3                                 22,802    -180.9   -31,278   +4.1
k       e less the price                                    21,618    -197.5   -13,231  -11.7
l       k, and a load-enable mux on each output register    19,626    -222.2   -91,007   -3.4
m       b, and the arrival register in the bus channel      47,954    -175.2   -34,344   -7.1
n       k, scan_en unbuffered until stitching               18,809    -188.2   -10,167   -9.3
======  ================================================  ========  ========  ========  =====

- Trial a ran ``repair_design`` once at global route with the enable free,
  as the tile's ECO does. On the top it also buffered 13,850 other nets for
  slew and long wires (15,167 buffers), so the scan enable tree is built at
  stitching instead.
- A higher price of area for period in the repair (20% of area for 1% of
  period, since a third of the core was free) gained nothing at global route
  (c, k) and was left out.
- 16-bit clock gates for the port registers (RTL, trial b) did not move the
  gates' check: the tree builder still put levels below each gate, and the
  worst gate read -84.1 ps as in run top-11 (-84.6 ps), while overflow rose
  by about a quarter. The RTL change was dropped.
- A load-enable mux on each output register, whose gate then opens whenever
  a result waits (trial l, RTL), took ``sconvK_ready`` off the gate checks,
  and the bench passed on it. Routed (six threads), it left 251 markers,
  164 of them at the keep-out's north-east corner, and its ECO left
  -41.6 ps and -3.39 ns. It was not kept; the RTL stays frozen as it was.
- The arrival register in the bus channel (trial m) nearly tripled the
  overflow and did not shorten the input path, because the input pins lie
  where the pin placement put them before any cell was placed.

Run top-11's layout with its M8 straps split into three 0.544 um straps a
rail, which would clear DRC rule M6.W.2 (the via stacks' M6 pads take the
M8 strap's width, 2 um, against 640 nm), drops 2.38% on VDD and 2.31% on
VSS in sign-off's static analysis with the tiles' power, over the top's
2.25% share; the grid as built reads 2.05% and 2.18%. The grid was not
changed.

Run top-12
----------

Run top-12 is trial k routed, with the ECO stage, at commit ee8071a. The
router left 367, 139, 136, 135 and 111 markers in its five calls (run
top-11: 209 to 40), most of them at the keep-out's north-east corner
(64 of the 135 after the fourth call lay within 20 um of it) and in the bus
channel east of it. The ECO stage swapped 1,758 cells and put 9 back for
hold::

  before: setup -143.1 ps, tns -5901.2 ps, hold 7.7 ps
  round 1: 1660 cells to SLVT, setup -38.0 ps, tns -514.2 ps
  round 2: 98 cells to SLVT, setup -38.0 ps, tns -510.9 ps
  after: 1749 cells to SLVT, 9 restored for hold, setup -38.0 ps, tns -510.9 ps, hold 6.1 ps

Sign-off of the top (``signoff run signoff/tsu_top.toml``), against run
top-11:

==================================  ===================  ===================
Check                               top-11               top-12
==================================  ===================  ===================
setup at SS                         -100.7 ps, 187 ends  -29.0 ps, 20 ends
setup TNS at SS                     -5.11 ns             -0.28 ns
setup at TT                         +43.3 ps             +62.7 ps
hold at FF                          +9.21 ps             +4.87 ps
slew pins over 320 ps at SS         397                  606
router markers (sign-off's count)   39                   115
LVS shorts                          24                   65
static drop VDD, VSS                2.05%, 2.18%         2.05%, 2.18%
clock-pin slew at TT, port skew     31.8 ps, 11.9 ps     34.7 ps, 19.8 ps
placed cells of the top             51,607               50,537
power with the tiles                139.21 mW            139.10 mW
==================================  ===================  ===================

The worst setup ends are ``sconv0_ready`` into port 0's output-register
clock gates. On sign-off's parasitics the own script finds 21 such gate
enables and 2 input-stage bits under zero. The own checks pass on the
crossbar (all four ports, worst +17.5 ps, from -62.0 ps) and the SLVT share
(top 6.3%, block 14.8%), and flat timing reads -17.5 ps at SS and +2.1 ps
at FF.

Slew got worse: 506 of the 606 pins are crossbar gate inputs on result
wires that run without a repeater and detour through the crowded hub, and
34 are scan enable pins of port clock gates. In run top-12 every one of the
9,744 scan enable pins is driven by a buffer of the repair, not by the tree
that stitching builds: timing-driven global placement already buffers the
``scan_en`` net before stitching, so the tree is built over those buffers
(one each), and later setup repair regroups them, for instance one BUFx3
for gates 110 um apart. A scratch run that marked the tree as fixed showed
the buffers in place at stitching. A further trial (n) marked the net as
fixed from the scan swap to the stitch, and the stitched tree as fixed after
it. The tree then drove all 9,744 pins through global route, with at most
16 loads a buffer, though the clock-tree stage moved registers so that one
leaf's loads spread over 185 um. On the global route's own estimates, with
the enable free, 7 scan enable pins exceed 320 ps (worst 404 ps) against 70
(worst 446 ps) in run top-12, and the trial reads 18,809 tracks of
overflow, -188.2 ps, -10,167 ps and -9.3 ps of hold. It was not routed, and
the flow change is not in the tree; rebuilding the leaves after the clock
tree would cover the moved registers.
Routing and LVS got worse with the placement, not with the ECO, which
touches no wire.

Not checked in this run: DRC over the whole die (the deck runs sampled
windows), and ``make signoff`` as one command.
