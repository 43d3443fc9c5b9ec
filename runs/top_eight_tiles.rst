Top with eight tiles
====================

Run top-5 left the nine-tile top at 900,570 router markers
(``runs/top_routed.rst``). The runs recorded here took the top to eight tiles
and a new arrangement, and then judged one change at a time at global
routing, and at detailed routing where global routing looked better. They
ran in a scratch checkout of the same commits with the tile of run tile-8
(or, for trials a to c, the same tile with its result pins along the edge),
eight threads, and the router's time limit of 20 minutes, which no trial
reached: the router rests after two starts that do not improve. Overflow is
the first global route's total overflow in tracks, before its repair.

Eight tiles
-----------

The routed tile of run tile-7 held 34,572 placed cells and the routed top of
run top-4 55,458 of its own, so nine tiles placed 366,606 cells. Eight give
about 332,000, nearest the plan's 333,000, and free a tile site, which the
arrangement gives to the hub. The outline was frozen from the routed areas
at the same time (*Boiro-TSU floorplan*, Tile and Top).

Trials
------

=====  ==========================================================  ===========  =========
Trial  Change                                                      Overflow     Markers
=====  ==========================================================  ===========  =========
top-5  nine tiles (before)                                         638,099      900,570
a      eight tiles, hub two sites wide, 12 um bus channel          211,735      --
b      a, all bus pins as M5 shapes in a 7 um band at the edge     191,565      --
c      b, result pins only, 15 um band, a copy for each tile       154,375      --
d      c, result pins spread over the whole tile                   84,209       --
e      d, crossbar gates by bit slice in a band over the ports     289,420      --
f      d, crossbar gates in one region over the ports              268,954      --
g      d, tile outputs through BUFx12f, no wire length repair      105,253      --
h      g, crossbar by bit slice in columns up to the keep-out      353,018      --
i      g, port regions at 35% density, input pins along the edge   132,764      89,564
j      i, result nets kept free of repair buffers                  268,281      --
k      i, north row against the north edge, no strip above it      128,544      over 171,000
l      k, one copy for each pair of tiles, hold-only repair at GR  117,624      50,321
m      l, input stage and first stage along the hub's north side   150,573      152,950
n      l, global-route layer adjustment 0.1 on M6 and M7           79,412       83,364
o      l, global-route layer adjustment 0.3 on M6 and M7           184,977      54,317
p      l, first broadcast stage in the channel over the hub        105,171      48,812
=====  ==========================================================  ===========  =========

Trial k was stopped after two passes of its first start, and trial p during
its second start, with 48,812 markers after the first (trial l: 50,357
after its first start). Trial l is what the
flow builds (run top-6).

What the trials showed
----------------------

The largest gains came from taking wires out of the bus channel: result pins
over the whole tile let each result wire leave on M6 where it starts, instead
of 826 pins per tile crowding the channel's M7 tracks (trials a to d), and a
copy shared by two facing tiles halved the first broadcast stage's fanout
(trial l). Without a row above the north tiles, the repair no longer put the
result wires' buffers into a strip along the north edge, where they pulled
wires up and back down (trials i and k, 1,000 to 1,700 markers for each
20 um square along that edge in trial i, none in trial l).

Gathering the crossbar's gates by bit slice, so that each result wire ends in
one place, made the routing worse in both forms that were tried (trials e
and h), as did a single crossbar region (f). The four ports' gates in four
regions under their pins stay. Keeping the result nets free of buffers (j)
and a low layer adjustment (n) also made the markers worse. Repairing setup
on global-route wires, which detour round the crowded hub, added buffers
and raised the overflow (trial g: 105,253 before the repair, 157,370 after),
so the global-route stage repairs hold only.

Where the markers remain
------------------------

In trial l the 50,321 markers lie where the wires into the hub meet: about
12,900 in the 20 um square over the keep-out's north-east corner (x 120 to
140 um, y 120 to 140 um), 5,000 above the keep-out, and a column of 1,000 to
2,700 per square along the keep-out's east edge down to the ports. The
nets there are the first broadcast stage's buffered outputs (the largest
share), the copies' outputs and the result wires of the north tiles coming
down into the hub::

  buf<-u_broadcast.u_first     8,849 of the markers' nets in x 115 to 145 um, y 40 to 145 um
  buf<-u_broadcast.g_copy      6,583
  buf<-tile1.res_data          4,794
  buf<-tile2.res_data          4,171

Moving the first broadcast stage into the channel over the hub (trial p)
gained 3% of the markers after the first start, too little to justify a
change while the rest stays.

Crossbar slices
---------------

The trials of this section start from trial l and judge the crossbar in
slices: each slice holds the four ports' AND-OR gates, skid registers and
output registers of 16 result bits, found by tracing each port register
bit's fan-in back to the tiles, and the 26 slices stand in bit order over the
hub's south part. Each port's data pins are placed in bit order. Where a
trial was routed, its timing was read on the routed wires with the faults
left in (extraction allows the shorts), setup at SS and hold at FF, and the
slew count is the pins over the 320 ps limit at SS. These readings are the
flow's own. The sign-off command read trial s10 in full: setup -195.1 ps at
SS and -19.6 ps at TT, hold +9.2 ps at FF, 1,799 router markers and 586 DRC
markers, static drop 1.54%, 19.76 mW, 52,281 placed cells.

======  ==========================================================  ========  =======  ========  ======
Trial   Change                                                      Overflow  Markers  Setup     Slew
======  ==========================================================  ========  =======  ========  ======
s1      l, crossbar and port registers in slices                    109,335   --       --        --
s2      s1, first-stage nets held to M6 and M7                      106,836   --       --        --
s3      s2, input pins over the hub only                            101,848   338,068  --        --
s4      s3, one BUFx16f after each first-stage register             115,693   --       --        --
s5      s3, result wires kept free of repair buffers                26,324    --       --        --
s6      s5 without the layer rule of s2                             27,080    1,876    -204.4    --
s7      s6, result wires over 250 um left to repair                 48,940    --       --        --
s8      s6, ports spread under the whole hub                        52,417    22,546   --        --
s9      s6, repeaters on 925 wires over 250 um, banks beside core   45,270    15,827   -226.0    --
s10     s6, repeaters on 396 wires over 300 um, banks at hub edges  32,585    1,547    -190.6    11,797
s11     s10, hold repair margin 5 ps instead of 10                  32,280    1,499    -196.3    --
s12     s10, each repeater fixed halfway along its wire             26,837    1,394    -227.2    --
s13     s12, output registers' inputs kept free of repair           --        1,145    -213.6    11,057
s14     s12, repeaters on 1,927 wires over 200 um                   35,984    4,733    -121.6    2,487
s15     s14, the over-hub tiles' bank between keep-out and slices   23,327    572      --        --
s16     s15, repeaters on 1,015 wires over 250 um                   23,865    1,429    -285.8    7,079
======  ==========================================================  ========  =======  ========  ======

Trial s3's router gave up after its first start, since nets met in far
more places than its rounds could part. In trial s15 the router reached 572
markers and was then stopped by the 20-minute limit in the middle of a
round, at 7,739; a second call took that to 905. Trial s16's second call
raised its first call's 863 to 1,429. An ECO stage that repaired setup on
the routed wires of s6 (the result wires freed again) inserted 8,596 buffers
and rerouted 19,906 nets, and the router gave up at 221,600 markers; on s12,
with the result wires held, it inserted 2,787 buffers and resized 4,720
cells, and the reroute of 15,689 nets rested at 11,480 markers.

What the slices showed
----------------------

The crossbar's wiring in the hub fell by about 290,000 um: a result wire no
longer crosses four port regions side by side, and the transposition to the
ports' pins costs about 50,000 um of output wire instead. That alone gained
7% of the overflow (s1). The buffers on the result wires were the larger
cause: a repair buffer can stand only where rows are, and for the north
tiles that is the bus channel, so each buffered wire came down into the
channel and ran along it. With the result wires unbuffered the overflow fell
to a quarter (s5) and the markers from 50,321 to 1,876 (s6). Holding the
first stage's nets to M6 and M7 helped the global route a little but gave
the detailed router a layout it could not part (s3).

Unbuffered wires from the far tiles are too slow and their slews too long:
tile 7's wire to slice 0 carried 91.8 fF and missed setup by 204 ps (s6),
and in s10, with repeaters on the wires over 300 um, 11,656 of the 11,797
pins over the slew limit lay on result wires. A repeater left free in its
bank drifts to one end of its wire, since placement gains nothing by moving
a buffer along a two-pin wire, so each repeater is fixed halfway (s12). The
reach of 200 um took setup to -121.6 ps and the slew count to 2,487 (s14),
and putting the repeaters of the two tiles over the hub between the keep-out
and the slices instead of beside the keep-out's east edge took the markers
from 4,733 to under 1,000 (s15). The reach of 250 um kept the markers low
but lost 164 ps of setup (s16). Trial s15, with a router limit of 40
minutes, is what the flow builds (run top-7).

Hold buffers: 10,012 in s10, about 7,700 of them on scan inputs, where a
chain stitched by place crosses clock-gate branches, and 465 on the output
registers' D pins, where the short path from the skid registers beside them
needs delay at FF (44 ps of skew between their clock-gate branches) and the
crossbar path pays for it too. Keeping those pins free of repair (s13)
moved the hold buffers onto the skid side but did not gain setup.
