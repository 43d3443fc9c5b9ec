Runs
====

Figures up to run tile-6 and top-3 are at the slow corner from OpenROAD on
the placed DEF with placement parasitics and ideal clocks, and overflow is
global placement's final overflow. From run tile-7 and top-4 on, WNS and TNS
are setup at SS and hold is at FF, from sign-off's extraction of the routed
layout, overflow is global routing's total overflow in tracks, and DRC is
the router's marker count. Area is the placed cell area without the tiles.
Figures marked n/r were not recorded before the next run replaced its logs.

=======  ==================  ========  ============  =====  ========  =======  ==========
Run      Stage reached       WNS (ps)  TNS (ps)      Hold   Overflow  DRC            Area
=======  ==================  ========  ============  =====  ========  =======  ==========
tile-1   detailed placement     -34.9      -1,829.7  +16.6       n/r       --         n/r
tile-2   detailed placement     -41.3      -1,314.1  +16.5       n/r       --         n/r
tile-3   detailed placement     -35.8        -513.9  +13.7       n/r       --         n/r
tile-4   detailed placement      +4.0           0.0  +16.3       n/r       --         n/r
tile-5   detailed placement     +12.0           0.0  +15.3    0.0997       --       4,856
top-1    detailed placement  -1,130.9    -993,914.0  +20.3       n/r       --         n/r
top-2    detailed placement  -1,126.7  -1,049,347.2  +20.3    0.0985       --      10,254
tile-6a  detailed placement      +7.6           0.0  +16.3       n/r       --         n/r
tile-6   detailed placement      +2.2           0.0  +15.5    0.0987       --       4,734
top-3a   detailed placement  -1,035.4    -971,839.3  +17.1       n/r       --         n/r
top-3b   setup repair              --            --     --       n/r       --         n/r
top-3c   setup repair              --            --     --       n/r       --         n/r
top-3d   detailed placement    -313.8     -46,524.7  +34.2       n/r       --       9,438
top-3e   detailed placement     -71.0     -24,393.0  +27.4       n/r       --         n/r
top-3    detailed placement     +36.5           0.0  +31.6    0.0938       --       7,540
tile-7   routed, ECO            +11.9           0.0   +9.3         2        0       5,008
top-4    detailed routing      -256.6     -97,030.0  -42.1   679,947  922,253       8,603
top-5    detailed routing         n/r           n/r    n/r   638,099  900,570       8,600
tile-8   routed, ECO             +6.9           0.0   +9.2         0        0       5,020
top-6    detailed routing      -114.5      -7,874.0   +8.0   117,624   50,321       8,002
top-7    detailed routing      -222.8     -27,520.0  +8.75   23,327       83       7,870
tile-9   routed, ECO             +6.4           0.0   +1.4         0        0       5,067
top-8    detailed routing         n/r           n/r    n/r    19,171      n/r         n/r
top-9    detailed routing         n/r           n/r    n/r    17,792      n/r         n/r
top-10   detailed routing      -100.9      -4,954.0  +9.21   17,792       79       7,690
top-11   detailed routing      -100.7      -5,112.0  +9.21   17,792       40       7,690
top-12   routed, ECO            -29.0        -277.8  +4.87   21,618      111       7,604
top-13   routed, ECO           -101.7          -377  +4.96   22,398       43       8,240
top-14   routed, ECO            -35.9          -260  +4.69   21,255       35       8,242
top-15   routed, ECO            +1.76             0  +4.29   21,255       33       8,241
top-16   routed, ECO            +2.01             0  +4.29   21,255       25       8,240
tile-10a routed, ECO            +6.2             0  +0.75       n/r        0         n/r
tile-10b routed, ECO            -3.3          -7.3  +1.62       n/r        0         n/r
tile-10  routed, ECO            +1.89            0  +1.87       n/r        0       5,204
top-17a  detailed routing         n/r           n/r    n/r   26,210      896         n/r
top-17b  detailed routing         n/r           n/r    n/r   36,471    1,487         n/r
top-17c  global routing           n/r           n/r    n/r   17,150       --         n/r
top-17d  global routing           n/r           n/r    n/r   27,309       --         n/r
top-17e  global routing           n/r           n/r    n/r   18,168       --         n/r
top-17f  routed, ECO            -20.3          -141  +6.1    11,786        0         n/r
top-17g  routed, ECO            -10.3           -30  +5.29   12,777        0         n/r
top-17   routed, ECO            +11.3             0  +5.04   12,777        0       8,101
=======  ==================  ========  ============  =====  ========  =======  ==========

Runs from tile-6a and top-3a on have nine tiles. Runs top-3b and top-3c
stopped in legalization. Run tile-6 is the tile at 57.024 x 120.960 um with
31,867 placed cells, and run top-3 the top with 48,455 placed cells of its
own, so the block places 9 x 31,867 + 48,455 = 335,258 cells. Run tile-7 is
the routed tile (34,572 placed cells after the trees and repair), signed off
with SIGNOFF PASS, and run top-4 the top with its trees and the routing that
does not close (55,458 placed cells of its own). Run top-5 repeats top-4
with the top's scan segments stitched behind the tiles' chains instead of
ahead of them; it was not signed off whole, and its area is rounded.

From run tile-8 on there are eight tiles and the outline frozen from the
routed areas of runs tile-7 and top-4. Run tile-8 is the tile at
62.208 x 118.800 um with its result pins over the tile (34,650 placed cells),
signed off with SIGNOFF PASS. Run top-6 is the eight-tile top of
``top_eight_tiles.rst``; its overflow is the first global route's, before
the hold repair.

Run top-7 is the top with its crossbar in slices and the result wires'
repeaters of ``top_eight_tiles.rst`` (trial s15), built and signed off by
``make signoff`` on a clean checkout of commit 9f5401f together with the tile
of run tile-8 (``make_signoff.rst``). Its DRC figure is the router's last
count; sign-off's own count of router markers is 87.

Run tile-9 is the tile with its result outputs loaded with 40 fF and the
scan enable tree's slews repaired in the ECO, and runs top-8 to top-11 the
top built on it with the M8 straps across the tile rows' middles and the
router's further calls (``top_drivers_grid.rst``). Run top-8 was stopped in
detailed routing, once global routing had shown the gain. Run top-9 ran in a
scratch checkout where, by mistake, a second make of the same target ran
beside it in the same build folder, so only its global route, identical to
top-10's, is recorded. Runs top-10 and top-11 are the same
commit, routed with six and with eight threads: top-10 in the working
checkout, top-11 by ``make ci`` on a clean clone, and each signed off whole
after that. Their global routes are identical; the router's time limit makes
their detailed routes differ.

Run top-12 is the top with the scan enable tree by load count, a 50 ps
budget on the scan ports in ``func`` and the threshold ECO stage
(``top_eco_slvt.rst``), at commit ee8071a in the working checkout, with the
tile of run tile-9, whose sign-off was run again on its GDS streamed without
time stamps (SIGNOFF PASS, same figures). Its overflow is the global route's
after the hold repair, and its WNS and TNS come after the ECO stage, which
read -143.1 ps and -5.90 ns before it in the flow's own extraction. The
clean-clone CI run of the same commit routed the top to 254 markers.

Run top-13 is the top with the grid's stacks drawn again by the ECO stage,
result repeaters within 120 um and in the bus channel, and the scan enable
tree kept from placement on (``top_grid_scan_repeaters.rst``), at commit
be5e8c7 in the working checkout with the tile of run tile-9. Its DRC figure
is sign-off's count of the router's signal markers; the router's own last
check counted 32,273 with the pdn stage's stack patches. Its TNS is as the
sign-off command rounds it.

Run top-14 adds the regrouping of scan enable loads after the clock tree to
run top-13's flow, at commit 62b376a in the working checkout; its global
route and everything after it differ from run top-13's.

Run top-15 is run top-14's top with the ECO stage of commit 91e1f03, which
moves each port's enable logic to the middle of its output clock gates and
routes those nets again (``top_port_enables.rst``); its stages up to fill
were not run again, so its overflow is run top-14's.

Run top-16 is run top-14's global route routed again with the router's
first call ending after 25 rounds instead of at its time limit, and the ECO
stage of commit aaa03dd, which also takes out the buffer on each ready pin
buffer's control branch (``top_fixed_rounds.rst``), at commit aaa03dd in the
working checkout; its overflow is run top-14's, and its DRC figure is
sign-off's count of router markers.

Runs tile-10a to tile-10 are the tile with the winding rule of
``winding_rule.rst``: tile-10a with its first version (no exactness, no
flushed coefficients), tile-10b with the final rule, and tile-10 with the
ECO stage's SLVT swaps, the delivered tile, signed off whole with SIGNOFF
PASS. Runs top-17a to top-17 are the top on those tiles
(``top_output_groups.rst``): top-17a and top-17b were stopped in detailed
routing once the overflow showed, top-17c to top-17e went to global routing
only, and top-17 is run top-17g's fill database with the ECO stage of commit
c876017, signed off whole. Their DRC figure is sign-off's count of router
markers, or the router's own count where the run was stopped.

``signoff.csv`` holds the figures of the tile's passing sign-off run and of
the top's run top-17, written by the sign-off command's ``--record``; the
command's record check compares later runs with it.

Records:

- ``tile_placed_timing.rst``: tile runs 1 to 6, the fused unit's first stage and the nine-tile width.
- ``top_first_placement.rst``: top runs 1 and 2, the crossbar and broadcast paths.
- ``top_nine_tiles.rst``: top runs 3a to 3, nine tiles, the hub's placement and the wire estimate.
- ``check_floorplan_fails.rst``: the floorplan check on bad floorplans and a bad chain.
- ``early_signoff.rst``: early sign-off of both levels.
- ``clean_checkout_ci.rst``: the landing checks from a clean checkout: nine tiles, the first routed one, eight tiles, crossbar slices, tile drivers and grid, port enables, fixed rounds, the winding rule and output groups.
- ``scan_shift.rst``: scan shift through every chain of the routed tile and the placed top, and three bad layouts.
- ``fourstate_reset.rst``: control outputs after reset from an unknown start, and the top's power-up reset order.
- ``equivalence.rst``: equivalence of the routed tile and the placed top with the RTL, and a changed gate.
- ``top_drivers_grid.rst``: runs tile-9 and top-8 to top-11, the tile's result drivers, the grid across the tile rows' middles, the router's calls.
- ``tile_routed.rst``: run tile-7, the tile's clock trees, routing, ECO and three sign-off runs.
- ``top_routed.rst``: run top-4, the top's trees, the tiles' west pins off the track grid, and the congestion.
- ``own_checks.rst``: flat timing, crossbar, SLVT share and IR split on runs tile-7 and top-4.
- ``top_eight_tiles.rst``: eight tiles, the frozen outline, the new arrangement and sixteen trials at global and detailed routing; runs tile-8 and top-6; the crossbar in slices in sixteen more trials.
- ``make_signoff.rst``: run top-7, ``make signoff`` from a clean checkout.
- ``top_eco_slvt.rst``: run top-12, the threshold ECO stage, the scan enable tree by load count, the scan ports' budget and fourteen trials at global route.
- ``top_grid_scan_repeaters.rst``: runs top-13 and top-14, the grid's stacks, the repeaters' reach, the scan enable tree, and four trials on the port clock gates.
- ``top_port_enables.rst``: run top-15, the port clock-gate enables by ECO, and five trials at placement.
- ``top_fixed_rounds.rst``: run top-16, detailed routing by fixed rounds and the control branch of the ready pins.
- ``winding_rule.rst``: runs tile-10a to tile-10, the winding of thin triangles, its bound and the box-only record.
- ``top_output_groups.rst``: runs top-17a to top-17, the output registers' slice groups and the ECO stage on the new tile.
