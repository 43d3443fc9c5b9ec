Tile result drivers and the top's grid
======================================

Run top-7 missed setup on the far tiles' result wires and the static drop on
VDD. Reading its paths and its drop analysis showed two causes that the
earlier records had not seen. Both were fixed, together with the router's
calls, and the top was rebuilt (runs top-8 to top-11) with the tile of run
tile-9.

Result drivers in the tile
--------------------------

The tile's detailed placement puts a BUFx12f on every output port, but its
constraints loaded the outputs with 2 fF, and repair sized those buffers back
down. In the routed tile of run tile-8, 357 of the 408 ``res_data`` ports were
driven by a BUFx2, 28 by a BUFx3 and 23 by stronger buffers, while the
top's result wires carry 4 to 68 fF (median 28.8 fF, 41 fF at the 90th
percentile, from sign-off's extraction of run top-7). The worst path of run
top-7 shows what that cost::

  g_tile[7].u_tile/res_data[147]   69.95 fF  slew 404.8  399.4 ps from gclk
  result_repeater_1570/Y           35.74 fF  slew  77.2  395.2 ps

The tile's constraints now load the result outputs (``res_valid``,
``res_data``, ``res_ports``, ``res_seq``) with 40 fF, and its sign-off
configuration holds that load for ``res_*``. Repair then keeps strong
buffers: 326 BUFx6f, 55 BUFx12f, 12 BUFx10, 6 BUFx16f and a few others, all
SLVT. The tile's SS view of ``res_data[147]`` shows the change (rising output,
fastest input edge):

=============  =======================  =======================
Load           tile-8 delay, slew (ps)  tile-9 delay, slew (ps)
=============  =======================  =======================
46 fF          400.7, 249.4             about 313, 87.7
92 fF          503.3, 496.7             348.0, 172.8
=============  =======================  =======================

The new tile first failed sign-off's electrical check on 11 pins of the scan
enable tree (341 ps against 320 ps, an INVx1 that repair had left driving ten
inverters). Both modes hold ``scan_en`` constant by case analysis, so the
flow's timer never saw those slews, while sign-off checks them. The ECO stage
now repairs slews once with the enable free, which resized that inverter.

Run tile-9 is the result: ``signoff run signoff/tsu_tile.toml`` gives SIGNOFF
PASS with all 27 checks, setup +6.4 ps at SS, hold +1.4 ps at FF, clock-pin
slew 26.0 ps, port register skew 7.3 ps, 0.288% static drop, 14.96 mW and
35,091 placed cells. Hold inside the tile fell from +9.2 ps to +1.4 ps, which
leaves less than the 4 to 6 ps that flat timing has been seen to lose inside
a block.

Where the static drop comes from
--------------------------------

Sign-off's drop analysis draws a tile's current from the middle of each of
the tile's twelve M5 supply straps of each rail. In run top-7, 17 of tile 6's
21.5 mA entered the M8 mesh through the stacks of the VDD strap nearest that
middle, whose edge lay 1.96 um away along 0.12 um of M5, and that stretch
set most of the 23.1 mV. The VSS strap then lay across the middle, which is
why VSS read only 1.82%.

The grid was rebuilt on run top-7's routed layout with only its M8 straps
changed, and the drop solved again as sign-off solves it (the pitch is that
of one VDD/VSS pair; the distances are from the tile row's middle to the
nearest strap edge):

=====  ========  ====================================================  =====  =====
Trial  Pitch     Straps against the tiles' middle row                  VDD %  VSS %
=====  ========  ====================================================  =====  =====
base   21.6      VDD 1.96 um above, VSS across it                       3.30   1.82
a      21.8      VDD centred on it, VSS 2.0 um below                    1.50   2.91
b      10.8      as base, twice the straps                              2.64   1.29
c      21.8      VDD 0.8 um above, VSS 0.2 um below                     2.54   1.65
d      10.9      as c, twice the straps                                 1.93   1.38
e      21.8      VDD across it, VSS 1.1 um below                        1.68   2.39
f      21.8      VSS across it, VDD 1.1 um above                        2.80   1.63
g      21.8      VDD 0.3 um above, VSS 0.7 um below                     2.08   2.17
i      16.35     as g, a third more straps                              1.87   1.82
=====  ========  ====================================================  =====  =====

Each micron of M5 between the middle and a strap cost about 8 mV. Denser
straps help both rails but add stacks over the tiles, each of which blocks
the M6 tracks under its M8 strap, and the top's M6 is short already. Trial g
keeps the strap count and puts both rails under the 2.25% share, VDD nearer
because its bumps lie further from the tiles' middles. The grid script takes
the pitch from the tile rows (one sixth of the 130.776 um between their
middles, 21.796 um), so the straps cross both rows at the same place.

Router calls
------------

A fourth router call with another seed took run top-7's 83 markers to 73.
The router is now called up to five times, each further call with another
seed, while each call leaves fewer markers than any before it, and the stage
keeps the database of the call that left the fewest, since a further call can
also add markers (trial s16 of ``top_eight_tiles.rst``: 863, then 1,429). Fill
is a stage of its own after it. The tile's routed DEF is unchanged byte for
byte.

Runs top-10 and top-11
----------------------

Both runs build the same commit. Global routing is identical in both
(17,792 tracks of overflow after the hold repair, against 23,327 in run
top-7; setup at global routing -255.4 ps, TNS -18.2 ns, against -354.3 ps and
-106.6 ns). The router's calls left these markers:

======  =======  ===========================================  ==========
Run     Threads  Markers after each call                      Kept
======  =======  ===========================================  ==========
top-7   8        343, 93, 83                                  83
top-10  6        245, 90, 79, 79                              79
top-11  8        209, 141, 62, 44, 40                         40
======  =======  ===========================================  ==========

Sign-off of run top-10, worst slack at SS by group of endpoints (from the
routed top with sign-off's extraction, in a session of the flow's timer):

==========================================  ==========  ==========
Endpoints                                   top-7 (ps)  top-10 (ps)
==========================================  ==========  ==========
port output registers (crossbar)            -223.3      -94.5
skid registers                              n/r         -1.8
input stage registers (from ``pa_data``)    -87.0       -100.6
tile inputs (vertex bus, ``vtx_load``)      -80.2       -96.4
port clock-gate enables (``sconvK_ready``)  -82.4       -72.1
broadcast copies                            -20.7       -0.1
==========================================  ==========  ==========

Sign-off's own figures for run top-10: setup -100.9 ps at SS on
``pa_data[1]`` into the input stage, 184 of 22,999 endpoints, -4.95 ns in
all; output setup -62.2 ps on 7 scan-converter pins; hold +9.21 ps at FF;
400 pins over the slew limit at SS (2,548 in run top-7), 37 of them the scan
enable pins of port 1's output registers at up to 685 ps and most of the rest
on result wires; 45 shorts (49). Its drop and power figures are not valid:
the tile's GDS had been written again after the tile's sign-off run, so the
top's run found no passing tile run for that GDS (check ``levels``) and
counted no tile power.

Run top-11 is the landing check of the same commit (``make ci`` on a clean
clone, 98 minutes, passed), followed by ``make handoff``, the tile's sign-off,
the top's sign-off and the own checks on that clone. Its tile passes every
check again (SIGNOFF PASS). Its top:

=============================  ==================  ==================
Check                          top-7               top-11
=============================  ==================  ==================
setup at SS                    -222.8 ps, 643 ends -100.7 ps, 187 ends
TNS at SS                      -27.52 ns           -5.11 ns
output setup at SS             -51.3 ps, 38 pins   -61.9 ps, 7 pins
setup at TT                    -45.3 ps            +43.3 ps
hold at FF                     +8.75 ps            +9.21 ps
pins over the slew limit (SS)  2,548               397
router markers (sign-off)      87                  39
LVS shorts                     49                  24
static drop VDD, VSS           3.30%, 1.82%        2.05%, 2.18%
power with the tiles           139.78 mW           139.21 mW
placed cells of the top        53,610              51,607
=============================  ==================  ==================

Sign-off ends FAIL: the ``ir`` check fails only because ``signoff/pending``
still listed the drop, which now meets the share, so that row was removed;
routing, DRC, LVS, slack, electrical and record stay open. The worst setup
path now starts at an input pin::

  setup/func/SS: -0.10075 ns, pa_data[1] to
    u_input_stage.u_arrival.g_slice[0].slice_q[1]$_DFF_P_/D;
    187 of 22999 endpoints miss, by 5.112 ns in all

The own checks on run top-11: SLVT 16.3% in the tile, 2.9% at the top and
14.2% over the block (8 x 35,091 + 51,607 = 332,335 placed cells); flat
timing -85.6 ps at SS (the crossbar -62.0 ps from tile 7 to port 1) and
+2.1 ps at FF; the static drop split passes (tile 0.288% of 0.75%, top 2.181%
of 2.25%); scan shift through every chain and the four-state reset check
pass. Flat hold is +2.1 ps because hold inside the tile is down to +1.4 ps
(run tile-9), which leaves little for the top's clock.

What is left
------------

The largest misses are now spread over several groups within about 100 ps:
the input stage, whose registers sit in the hub about 180 um below the input
pins, since no row lies between the north tiles and the north edge; the
far tiles' result wires (tiles 3, 4 and 7 over and east of the hub); the
vertex bus into the tiles; and the ready inputs to the port clock gates. An
input stage moved beside the keep-out's west edge, under pins over that part
of the hub, read -205.7 ps at global routing against -255.4 ps, within the
spread that small input changes give there (a scratch run with the tile's
earlier view read -204.0 ps), and nearly doubled the overflow (35,346 tracks
against 17,792), since its 400 outputs then come down a 22 um column; it was
not kept. The scan enable tree at the top needs the
tile's ECO treatment, a slew repair with the enable free.
