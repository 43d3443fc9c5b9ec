Boiro-TSU
=========

Boiro-TSU is the conservative triangle setup engine of one shader engine of a
desktop GPU. It takes one triangle per cycle from primitive assembly, hands
it to one of eight identical setup tiles, and delivers each setup record (edge
coefficients, determinant, bounding box, tag and flags) in submission order to
each of four scan-converter ports whose screen interleave the box touches.
The tile is hardened once and placed eight times. The top holds the input
stage, the distributor, the vertex broadcast, the reorder, the four-port
result crossbar and the register ring. It is built for ASAP7 at 1.44 GHz
(0.694 ns) at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

![Routed top, M6 and M7](doc/images/top_routed.png)

The design is **not signed off**. RTL is frozen and the outline is fixed.
The tile passes every check of the sign-off command (run tile-10). The top
routes clean (no router marker, LVS and routing pass, DRC clean in the
windows that the command draws) and meets setup and hold at every corner,
and its sign-off is open (SIGNOFF OPEN, 26 checks passed) on three items
listed in `signoff/pending`: the tile's timing view claims a minimum period
2.26 ps over the clock, 45 pins exceed the slew limit, and the static drop
on VSS is 2.29% against the top's 2.25% share.

Targets and results
-------------------

Figures come from runs tile-10 and top-17, built by the flow of commit
c876017 in the working checkout from the RTL of commit 09e2c89, then `make
handoff`, the whole sign-off of each level with `--record`, and the own
checks (`runs/winding_rule.rst`, `runs/top_output_groups.rst`). The commits
after c876017 change only documents, run records, the layout picture,
`runs/signoff.csv` and `signoff/pending`. `make ci` on a clean clone of
5c1823c passed in 88 minutes with both routed levels equal to runs tile-10's
and top-17's byte for byte (`runs/clean_checkout_ci.rst`). Bench figures come
from the twelve bench runs.

| target | specification | measured | source |
|---|---|---|---|
| gclk period at SS, 5% OCV, 21 ps setup uncertainty | 0.694 ns, WNS >= 0 | tile +1.89 ps; top +11.3 ps (the tile view's minimum period, 696.26 ps, misses by 2.26 ps), TT met; flat +4.3 ps | sign-off slack, `make flat-timing`, runs tile-10 and top-17 |
| hold at FF, 8 ps uncertainty | WNS >= 0 | tile +1.87 ps; top +5.04 ps; flat +2.4 ps | sign-off slack, `make flat-timing` |
| clock-pin slew at TT | at most 60 ps | tile 27.1 ps; top 31.4 ps | sign-off clocks |
| port register skew | 30 ps | tile 4.4 ps; top 14.8 ps | sign-off clocks |
| sustained input rate | NUM_TILES/16 per cycle, at least 99.3% | 500.0 per 1,000 cycles with 8 tiles, 100.0% | bench `+test=workload` |
| one result per cycle at each port | 1 per cycle | 24 and more in a row on one port | bench `+test=burst` |
| acceptance to delivery | under 40 cycles | 34 cycles at an idle block | bench `+test=every_tile` |
| conservative coverage | every touched pixel covered | every delivered edge function non-negative at the 731 touched pixel centres of 39 sliver deliveries | bench `+test=sliver` |
| crossbar in one cycle | tile register to port register | single-cycle paths, all four ports meet, worst +41.2 ps (port 3) | `make crossbar` |
| SLVT share | at most 28% of cells | tile 21.4%, top 3.7%, block 18.7% (routed, after the ECO stages) | `make slvt` |
| static IR drop | 0.75% tile, 2.25% top | tile 0.279%; top VDD 2.22%, VSS 2.29% (over) with the tiles' power | sign-off ir, `make ir-split` |
| slew | at most 320 ps | tile within; top 45 pins over at SS, on far result wires, on input wires and their first buffers, and 3 scan enable branch buffers; worst 491 ps | sign-off electrical |
| routing | no marker | tile 0; top 0 | sign-off routing |
| DRC and LVS | clean | tile clean; top clean in the 172 of 858 windows that the deck drew, LVS clean | sign-off drc, lvs |
| placed cells | about 333,000 | 8 x 36,479 + 52,788 = 344,620 after trees, repair and ECO | sign-off placement |
| utilization | tile 70%, top 60% of the core less the keep-out | outline at 69.6% and 59.8% from the routed areas at freeze | floorplan reports |
| keep-out clearance | at least 5 um | 15.6 um | floorplan check |
| fused unit exact | one rounding, bit-exact | 4.4 million vectors, 0 mismatches, the exact flag included | `tests/fma/run.sh` |
| line and branch coverage | 90% | 98.9% lines, 97.7% branches (top); 98.1%, 95.6% (tile) | sign-off coverage |
| mutants | 85% and 70% | 86.7% and 100% (top); 90.0% and 80.0% (tile) | sign-off mutants |
| equivalence of layout and RTL | proved | both routed levels proved (tile 608 points, top 5,826), and the sign-off command's equiv and rtl checks pass at both levels | `make equiv`, sign-off equiv |

What is closed and what is open
-------------------------------

Closed:

- Specification, interface, integration notes and the design review (five
  rounds, the last on the winding of thin triangles), each case with the run
  that covers it; bit-exact model and vector sets.
- Full RTL at eight tiles, frozen but for the winding rule, and a testbench
  of twelve runs, passing in Verilator from random starts, in the four-state
  simulator, and on both levels' netlists in sign-off's gate simulation.
- The winding of thin triangles: it is taken from the determinant only
  where a derived error bound, or the exactness of its inputs, shows its sign
  to be the vertices'; any other triangle is delivered over its box, so
  coverage stays conservative (`runs/winding_rule.rst`).
- The outline, frozen from the routed areas: tile 62.208 x 118.800 um
  (7,390.3 um2), die 324.864 x 259.200 um (84,204.8 um2).
- The tile from RTL to GDS: synthesis, scan, clock trees, routing, ECO with
  SLVT swaps of near-critical cells, fill, GDS and views, with every check of
  the sign-off command passed (run tile-10).
- The top's routing: the output registers' inverters and buffers stay in
  their slices, which took the global-route overflow from 27,309 to 11,786
  tracks on the same tile, and the router leaves no signal marker; LVS
  passes (`runs/top_output_groups.rst`).
- The top's DRC in the windows that the sign-off command draws.
- The top's setup and hold at every corner and mode, and flat timing across
  both levels: the top's ECO stage moves each port's enable logic to the
  middle of its seven output clock gates, merges copies of its last gate,
  removes the buffers around it, buffers a last gate with no stronger size,
  lets each near-critical input wire's first buffer drive its register, and
  swaps the cells of paths within 25 ps of failing for their SLVT twins.
- The top routes alike on any machine: the router's first call ends after
  25 rounds and no stage of the top has a time limit
  (`runs/top_fixed_rounds.rst`).
- The crossbar's single cycle: every tile result to port register path meets
  setup at SS.
- Hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at SS,
  TT and FF, netlist, parasitics and constraints; the top's come from a
  routed top that is not signed off.
- Own checks: floorplan and scan targets, scan shift through every chain,
  four-state control outputs after reset, equivalence of layout and RTL,
  SLVT share, crossbar path; the static drop split passes at the tile.

Open:

- The top's slack check fails on the tiles' minimum period: the tile's
  timing view, written from the flow's own extraction, gives gclk 696.26 ps,
  from the fused unit's adder path, which that extraction reads 2.2 ps short
  with every cell on it SLVT, while the tile's sign-off meets it by +1.89 ps.
  Sign-off's extraction sets each cut layer's resistance before it
  extracts, which the flow's does not; the views' extraction and the tile's
  timing margin are the next work.
- The top's static drop on VSS is 2.29% against its 2.25% share (VDD
  2.22%), since the tiles draw 3% more power with their SLVT swaps; tile and
  top add to 2.58% of the 3% limit, but the share is missed, and the own
  static drop split check fails with it.
- 45 pins exceed the slew limit at SS: far result wires into the crossbar
  and their repeaters, input wires, whose pins drive about 124 um over the
  north tiles before the first buffer, and three scan enable branch buffers.
- Triangles whose winding is uncertain (collinear and nearly collinear ones
  that are not computed exactly) are covered over their whole box, and those
  of a plane through the eye that cross w = 0 over the whole scissor;
  a tighter cover needs operations that the schedule does not have
  (*Boiro-TSU design review*, case W3).
- The promise that every touched pixel is covered needs the half-pixel
  registers 2^-22 above half a pixel (specification, *Winding and
  dilation*); with exactly half a pixel a pixel that only meets the
  triangle's boundary can be left out.
- The sign-off command's DRC draws 172 of the top's 858 windows; no run has
  checked the whole die.
- `make signoff` has run from a clean checkout only on run top-7's layout.
  It returns 0 while the top is OPEN, so its log, not its status, tells
  whether a level is signed off.
- Hold inside the tile is +1.87 ps and its setup +1.89 ps; flat hold is
  +2.4 ps.
- Four mutants survive at the top, whose equivalence is argued, not proved
  (`tb/README.rst`), and three at the tile (90.0% and 80.0% caught), two of
  them in the fused unit's addend alignment and zero detection; no test or
  argument covers the tile's three yet.
- The power-up reset needs `rst_n` held 40 gclk cycles after `ring_rst_n`
  is first sampled low (specification, Clocks and resets).
- The floorplan check recognizes a synchronizer by its flop names.

Building and testing
--------------------

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's tests, the fused unit's proofs and vector tests, the sign-off of
function (`lock`, `design`, `bench`, and mutants at the top), the flow of
both levels at full size through detailed routing, the floorplan and scan
check, equivalence of each level's routed netlist with the RTL, early
sign-off on each placed database, and sign-off of constraints, supplies,
routing and slack on each routed layout, where a miss fails unless
`signoff/pending` lists it. `make signoff` builds both levels to GDS and runs
the whole sign-off and the project's own checks; it runs outside CI.

It needs the sign-off command `signoff` (1.6d), the synthesis tool, the
router, the simulator and the equivalence checker that `tools/README.rst`
names, OpenROAD, Yosys with SymbiYosys and Z3, Verilator, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build outputs go to
`build/`.

| target | what it does |
|---|---|
| `make tile`, `make top` | synthesis, floorplan, pins, power grid, scan, placement, placed timing and the floorplan check of one level |
| `make route-tile`, `make route-top` | clock trees, global and detailed routing and the ECO stage of one level |
| `make gds-tile`, `make gds-top` | each level's GDS, the top's with the tile's layout in every tile |
| `make views-tile`, `make views-top` | each level's LEF, netlist, constraints and Liberty views at SS, TT and FF from its routed database, one corner a session |
| `make handoff` | GDS and views of both levels |
| `make equiv` | equivalence of each level's last netlist with the RTL |
| `make scan`, `make fourstate`, `make own-checks` | scan shift through every chain, control outputs after reset from an unknown start, flat timing, SLVT share, crossbar path and IR split |
| `make signoff` | both levels to GDS, the whole sign-off of each, and the project's own checks |
| `make early-tile`, `make early-top` | early sign-off on the placed DEF |
| `make bumps` | sign-off's feed points of the assumed bumps, written into `signoff/tsu_top.bumps.toml` from the routed top |
| `make pictures` | the layout picture of this page |
| `make test` | model tests and the fused unit's tests |
| `make bench` | every run of the testbench in Verilator |
| `make signoff-function` | sign-off of lock, design and bench at both levels |

Repository
----------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (package, clock gate and synchronizer wrappers), `fma` (fused unit), `tile`, `top` |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | vector sets (`tests/cases`, with their generator), model and fused-unit tests, bench scripts |
| `constraints/` | SDC of each level for the modes func and shift |
| `flow/` | layout scripts by level and stage |
| `scripts/` | the floorplan and scan check |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool command lines, the synthesis script and tool notes |
