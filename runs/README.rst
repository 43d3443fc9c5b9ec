Runs
====

Figures are at the slow corner from OpenROAD on the placed DEF with placement
parasitics and ideal clocks. Overflow is global placement's final overflow.
No run has been routed, so no DRC count exists yet. Area is the placed cell
area without the tiles. Figures marked n/r were not recorded before the next
run replaced its logs.

=======  ===================  ========  ============  ========  ========  ===  ==========
Run      Stage reached        WNS (ps)  TNS (ps)      Hold      Overflow  DRC  Area (um2)
=======  ===================  ========  ============  ========  ========  ===  ==========
tile-1   detailed placement      -34.9      -1,829.7     +16.6    n/r       --   n/r
tile-2   detailed placement      -41.3      -1,314.1     +16.5    n/r       --   n/r
tile-3   detailed placement      -35.8        -513.9     +13.7    n/r       --   n/r
tile-4   detailed placement       +4.0           0.0     +16.3    n/r       --   n/r
tile-5   detailed placement      +12.0           0.0     +15.3    0.0997    --   4,856
top-1    detailed placement   -1,130.9    -993,914.0     +20.3    n/r       --   n/r
top-2    detailed placement   -1,126.7  -1,049,347.2     +20.3    0.0985    --   10,254
tile-6   detailed placement       +2.2           0.0     +15.5    n/r       --   n/r
top-3    detailed placement      +36.5           0.0     +31.6    n/r       --   n/r
=======  ===================  ========  ============  ========  ========  ===  ==========

Runs tile-6 and top-3 are the first with nine tiles: the tile at 57.024 x
120.960 um (31,867 placed cells) and the top with a south row of four tiles
around the hub and a north row of five (48,455 placed cells of its own).
Their crossbar select copies per 64-bit slice and broadcast copies per three
tiles took the top from -1,126.7 ps to +36.5 ps.

Records:

- ``tile_placed_timing.rst``: tile runs 1 to 5, the fused unit's first stage.
- ``top_first_placement.rst``: top runs 1 and 2, the crossbar and broadcast paths.
- ``check_floorplan_fails.rst``: the floorplan check on two bad floorplans.
- ``early_signoff.rst``: early sign-off of both levels.
- ``clean_checkout_ci.rst``: the landing check from a clean checkout, nine tiles.
