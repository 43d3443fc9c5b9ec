Boiro-TSU
=========

Boiro-TSU is the conservative triangle setup engine of one shader engine of a
desktop GPU. It takes one triangle per cycle from primitive assembly, hands
it to one of nine identical setup tiles, and delivers each setup record (edge
coefficients, determinant, bounding box, tag and flags) in submission order to
each of four scan-converter ports whose screen interleave the box touches.
The tile is hardened once and placed nine times. The top holds the input
stage, the distributor, the vertex broadcast, the reorder, the four-port
result crossbar and the register ring. It is built for ASAP7 at 1.44 GHz
(0.694 ns) at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

![Routed top, M6 and M7](doc/images/top_routed.png)

The design is **not signed off**. The tile is routed and passes every check
of the sign-off command. The top is placed with its clock trees, but its
routing does not close, so its sign-off fails on routing, DRC, LVS, timing
and electrical checks, each listed in `signoff/pending`.

Targets and results
-------------------

Figures come from commit a2203ab and the runs named in
`runs/README.rst`: run tile-7 (routed tile) with its sign-off runs, and run
top-4 (top with clock trees and its unfinished routing) with its first whole
sign-off run. Bench figures come from the ten bench runs and `every_tile`.

| target | specification | measured | source |
|---|---|---|---|
| gclk period at SS, 5% OCV, 21 ps setup uncertainty | 0.694 ns, WNS >= 0 | tile +11.9 ps; top -256.6 ps on unfinished wires | sign-off, runs tile-7, top-4 |
| hold at FF, 8 ps uncertainty | WNS >= 0 | tile +9.3 ps; top -42.1 ps | sign-off, runs tile-7, top-4 |
| clock-pin slew at TT | at most 60 ps | tile 25.4 ps; top 147.9 ps at 15 pins | sign-off clocks |
| port register skew | 30 ps | tile 5.9 ps; top 22.0 ps | sign-off clocks |
| sustained input rate | NUM_TILES/16 per cycle, at least 99.3% | 562.5 per 1,000 cycles with 9 tiles, 100.0% | bench `+test=workload` |
| one result per cycle at each port | 1 per cycle | 24 and more in a row on one port | bench `+test=burst` |
| acceptance to delivery | under 40 cycles | 34 cycles at an idle block | bench `+test=every_tile` |
| crossbar in one cycle | tile register to port register | single-cycle paths, -256.6 ps on unfinished wires | run top-4 |
| SLVT share | at most 28% of cells | tile 16.5%, top 23.1%, block 17.5% (routed) | `make slvt`, runs tile-7, top-4 |
| static IR drop | 0.75% tile, 2.25% top | tile 0.282%; top 8.25% at the assumed bumps | sign-off ir, runs tile-7, top-4 |
| routing | no marker | tile 0; top 922,253 router markers (900,570 in run top-5) | runs tile-7, top-4, top-5 |
| DRC and LVS | clean | tile clean; top 13 failing rules, 114 shorts | sign-off |
| placed cells | about 333,000 | 9 x 34,572 + 55,458 = 366,606 after trees and repair | sign-off placement |
| utilization | tile 70%, top 60% of the core less the keep-out | outline from 69.4% and 60% before layout; tile 75.3% routed | floorplan reports |
| keep-out clearance | at least 5 um | 5.747 um | floorplan check |
| fused unit exact | one rounding, bit-exact | 4.2 million vectors, 0 mismatches | `tests/fma/run.sh` |
| line and branch coverage | 90% | 98.9% lines, 97.6% branches (top); 97.9%, 95.3% (tile) | sign-off coverage |
| mutants | 85% and 70% | 86.7% and 100% (top); 86.7% and 80% (tile) | sign-off mutants |
| equivalence of layout and RTL | proved | both routed levels proved, and the sign-off command's equiv and rtl checks pass at the top | `make equiv`, run top-5 |

What is closed and what is open
-------------------------------

Closed:

- Specification, interface, integration notes and the design review, each
  case with the run that covers it; bit-exact model and vector sets.
- Full RTL at nine tiles and a testbench of eleven runs, passing in Verilator
  from random starts, in the four-state simulator, and on both levels'
  netlists in sign-off's gate simulation.
- The tile from RTL to GDS: synthesis, scan, clock trees, routing, ECO, fill,
  GDS and views, with every check of the sign-off command passed (run tile-7).
- The top through its clock trees, with its GDS merged from the tile's.
- Own checks: floorplan and scan targets, scan shift through every chain,
  four-state control outputs after reset, equivalence of layout and RTL.

Open:

- The top does not route (`runs/top_routed.rst`): the result buses of nine
  tiles cannot reach the crossbar in the hub's south half over M6 and M7, and
  the hub's cells fill 77% of its area. Its floorplan, and perhaps the
  crossbar's structure, must change. Every top miss stands in
  `signoff/pending`.
- RTL freeze is not declared and the outline is not frozen, since the top's
  routing may call for RTL changes. The outline that the routed areas give
  (tile core 7,154 um2 from 5,008 um2 at 70%, die core 91,058 um2 from
  53,675 um2 at 60% plus the keep-out) is larger than today's.
- Flat timing across both levels (setup -236.1 ps at SS, hold -37.1 ps at
  FF) and the crossbar path (-236.1 ps) fail on the unfinished routing
  (`runs/own_checks.rst`). The top's static drop is 8.25% against its 2.25%
  share, so its mesh of M8 and M9 and the stacks to the tiles need rework.
- Four mutants survive at the top and their equivalence is argued, not proved
  (`tb/README.rst`).
- The power-up reset needs `rst_n` held 40 gclk cycles after `ring_rst_n`
  is first sampled low (specification, Clocks and resets).
- `tests/fma/README.rst` says the clamped low addend leads "at column 67 or
  below"; a review of the tests reports that it should read "or above", which
  has not been checked.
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
| `make route-tile`, `make route-top` | clock trees, global and detailed routing (and the tile's ECO) of one level |
| `make gds-tile`, `make gds-top` | each level's GDS, the top's with the tile's layout in every tile |
| `make views-tile` | the tile's LEF and its Liberty views at SS, TT and FF from the routed tile, one corner a session |
| `make equiv` | equivalence of each level's last netlist with the RTL |
| `make scan`, `make fourstate`, `make own-checks` | scan shift through every chain, control outputs after reset from an unknown start, flat timing, SLVT share, crossbar path and IR split |
| `make signoff` | both levels to GDS, the whole sign-off of each, and the project's own checks |
| `make early-tile`, `make early-top` | early sign-off on the placed DEF |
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
