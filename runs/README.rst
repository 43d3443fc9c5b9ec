Runs
====

Figures are at the slow corner from OpenROAD on the placed DEF with placement
parasitics and ideal clocks. Overflow is global placement's final overflow.
No run has been routed, so no DRC count exists yet. Area is the placed cell
area without the tiles. Figures marked n/r were not recorded before the next
run replaced its logs.

=======  ==================  ========  ============  =====  ========  ===  ==========
Run      Stage reached       WNS (ps)  TNS (ps)      Hold   Overflow  DRC  Area (um2)
=======  ==================  ========  ============  =====  ========  ===  ==========
tile-1   detailed placement     -34.9      -1,829.7  +16.6       n/r   --         n/r
tile-2   detailed placement     -41.3      -1,314.1  +16.5       n/r   --         n/r
tile-3   detailed placement     -35.8        -513.9  +13.7       n/r   --         n/r
tile-4   detailed placement      +4.0           0.0  +16.3       n/r   --         n/r
tile-5   detailed placement     +12.0           0.0  +15.3    0.0997   --       4,856
top-1    detailed placement  -1,130.9    -993,914.0  +20.3       n/r   --         n/r
top-2    detailed placement  -1,126.7  -1,049,347.2  +20.3    0.0985   --      10,254
tile-6a  detailed placement      +7.6           0.0  +16.3       n/r   --         n/r
tile-6   detailed placement      +2.2           0.0  +15.5    0.0987   --       4,734
top-3a   detailed placement  -1,035.4    -971,839.3  +17.1       n/r   --         n/r
top-3b   setup repair              --            --     --       n/r   --         n/r
top-3c   setup repair              --            --     --       n/r   --         n/r
top-3d   detailed placement    -313.8     -46,524.7  +34.2       n/r   --       9,438
top-3e   detailed placement     -71.0     -24,393.0  +27.4       n/r   --         n/r
top-3    detailed placement     +36.5           0.0  +31.6    0.0938   --       7,540
=======  ==================  ========  ============  =====  ========  ===  ==========

Runs from tile-6a and top-3a on have nine tiles. Runs top-3b and top-3c
stopped in legalization. Run tile-6 is the tile at 57.024 x 120.960 um with
31,867 placed cells, and run top-3 the top with 48,455 placed cells of its
own, so the block places 9 x 31,867 + 48,455 = 335,258 cells.

Records:

- ``tile_placed_timing.rst``: tile runs 1 to 6, the fused unit's first stage and the nine-tile width.
- ``top_first_placement.rst``: top runs 1 and 2, the crossbar and broadcast paths.
- ``top_nine_tiles.rst``: top runs 3a to 3, nine tiles, the hub's placement and the wire estimate.
- ``check_floorplan_fails.rst``: the floorplan check on bad floorplans and a bad chain.
- ``early_signoff.rst``: early sign-off of both levels.
- ``clean_checkout_ci.rst``: the landing check from a clean checkout, nine tiles.
- ``scan_shift.rst``: scan shift through every chain of the routed tile and the placed top, and three bad layouts.
- ``fourstate_reset.rst``: control outputs after reset from an unknown start, and the top's power-up reset order.
