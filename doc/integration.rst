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

At power-up, when no flop holds a known value, ``rst_n`` must stay low until
``ring_rst_n`` has taken effect, that is for four ``rclk`` cycles after the
first ``rclk`` edge that samples ``ring_rst_n`` low. A commit request that the
top's ring node powers up with can otherwise complete a commit of unwritten
staging registers before the ring reset clears it, and ``pa_ready`` then rises
with no commit.

Configuration sequence
----------------------

1. Write the ten tile registers, with broadcast writes where every tile takes
   the same value.
2. Write the commit register.
3. Read the status register until ``pending`` reads 0, then check that
   ``write_dropped`` is 0 and ``config_valid`` is 1.

A commit waits until every triangle in flight has been delivered, so a scan
converter that stalls delays it.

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
