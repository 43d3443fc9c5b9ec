Boiro-TSU integration notes
===========================

The chip carries four Boiro-TSU instances, one per shader engine. Each
instance sits between its engine's primitive assembly, which abuts the north
edge, and its four scan converters, which lie to the south. This note covers
what the chip must provide around one instance.

Clocks
------

``gclk`` runs at 1.44 GHz, one sixteenth of the 23.04 Gb/s memory data rate,
and must keep that ratio with the memory controller's clock. ``rclk`` runs at
200 MHz with no phase relation to ``gclk``. In scan shift both clock pins are
driven at 100 MHz. Both enter on the west edge at the height of the hub. The
block balances its own ``gclk`` tree, tiles included, and its port budgets
count from the mean clock arrival at the port registers, so the chip times
the block's ports against the clock at its pin plus the insertion delay
reported in the block's timing views.

Resets
------

``rst_n`` and ``ring_rst_n`` are synchronous to their own clocks and active
low. The block retimes each through four flops, so a reset takes effect four
edges after it is sampled low. The minimum length of either is one cycle of
its clock. After ``rst_n`` the configuration must be committed again before
triangles are accepted.

At power-up both resets must be asserted, and ``rst_n`` must be held low
after ``ring_rst_n`` for the time that *Boiro-TSU specification* gives under
*Clocks and resets* (Power-up).

Configuration sequence
----------------------

1. Write the ten tile registers with the same values in every tile, with
   broadcast writes (node 15) or with the same writes to each tile. Give
   ``half_pixel_x`` and ``half_pixel_y`` at least 2^-22 above half a pixel in
   normalized units, so that every pixel that touches a triangle is covered.
2. Write the commit register.
3. Read the status register until ``pending`` reads 0, then check that
   ``write_dropped`` is 0 and ``config_valid`` is 1.

A commit waits until every port has passed every triangle in flight, so a
scan converter that stalls delays it.

After a ring reset, repeat the whole sequence, since packets in the ring were
dropped. For two ``rclk`` cycles after the reset, status can show the
``config_valid`` of before it. The top node reads ``config_valid`` through a
two-flop synchronizer, which sees the ``gclk`` side abandon a commit two
edges after the reset takes effect. After a reset of one cycle, status reads
sampled at the first and second edges at which ``ring_rst_n`` is high again
can therefore return the old value, after a reset of two cycles only the
first, and after a longer one none.

Power
-----

The block's supply enters on M9 from the chip's bump array. The grid was
designed for bumps of 16 um at a 50 um pitch for each rail, placed over the
block, with the VDD bumps at (25 + 50i, 25 + 50j) um from the die's
south-west corner and each VSS bump 25 um east of a VDD bump. Every M9 strap
of a rail that passes under a bump of that rail is taken to join it. The 3%
static drop limit is shared out as 0.75% inside a tile and 2.25% at the top.
M8 and M9 carry power only, and the M9 straps (2 um every 3 um, alternating
VDD and VSS, vertical) are the block's supply pins.

Timing views
------------

Each level's Liberty view is written for one corner per session (SS, TT and
FF), from constraints without a driving cell on any input, so that the
clock-to-output arcs of the fast view are the fast corner's. The top's views
are written with each tile's view of the same corner. ``make handoff`` writes
them into ``build/LEVEL/views`` together with the LEF, the netlist, the
extracted parasitics and the constraints as read (``write_sdc``), beside each
level's GDS. The top's views come from a routed top that is not signed off,
so its arcs carry the setup misses listed in the README.
