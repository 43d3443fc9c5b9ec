Early sign-off
==============

``signoff run signoff/NAME.toml --early`` on each level's placed DEF
(``make early-tile``, ``make early-top``) judges the lock, the taps, the
constraints as read in both modes, and the exceptions.

The first tile run on the full RTL failed::

  FAIL  exceptions   2 of 3 items passed, 57 s
        fail paths: 2 of 6 exceptions match no path in any mode: set_max_delay at constraints/tsu_tile.sdc:86,
        set_false_path at constraints/tsu_tile.sdc:90

The tile has only the crossing from its staging registers (``rclk``) to its
active registers (``gclk``); its synchronizers sit in the top. The bound and
the hold exception from ``gclk`` to ``rclk`` were removed from the tile's
constraints. A first run on the stand-in tile had also shown every port
without a ``[[timing.port]]`` budget in shift mode and the scan, reset and
``tile_id`` ports in func mode, which the tile's configuration now gives.

====================  ===============  ================================================
Level                 Verdict          Items
====================  ===============  ================================================
tile (before fix)     SIGNOFF FAIL     exceptions: two exceptions matching no path
tile                  SIGNOFF PARTIAL  lock, placement (taps), exceptions, constrained
                                       (19), sdc (21); 21,120 timed ends
top                   SIGNOFF PARTIAL  lock, placement (taps), exceptions, constrained
                                       (19), sdc (21); 48,248 timed ends
top, nine tiles       SIGNOFF PARTIAL  the same items on run top-3, with the scan chain
                                       budgets found by port count; 49,020 timed ends
====================  ===============  ================================================

Not judged here: slack, crossings, clocks and all that needs routing.
