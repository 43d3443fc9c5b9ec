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
b      a, all bus pins as M5 shapes in a 7 um band inside the edge  191,565      --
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
change while the rest stays. Not tried: a crossbar that the ports share in a
bit-sliced form with the port registers beside the slices.
