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
The tile is routed and passes every check of the sign-off command (run
tile-9, signed off again in run top-12 on its GDS streamed without time
stamps). The top is routed with 25 router markers left, and its sign-off
is open on routing, LVS (24 shorts) and slew (45 pins), each listed in
`signoff/pending`; it meets setup and hold at every corner (+2.01 ps at SS,
a thin margin), its DRC is clean in the windows that the command draws,
its static drop meets its share and the crossbar meets its single cycle.

Targets and results
-------------------

Figures come from run top-16: run top-14's global route (the flow of commit
62b376a, the tile of run tile-9 unchanged) routed again with the flow of
commit aaa03dd on the working checkout, whose router's first call ends after
25 rounds and whose ECO stage also takes out the buffer on each ready pin's
control branch, then `make handoff`, the top's whole sign-off with
`--record` and the own checks (`runs/top_fixed_rounds.rst`); the tile's
figures come from its sign-off in run top-12, on the same GDS, which `make
signoff` repeated on run top-16's tree. The commits after aaa03dd change
only documents, the layout picture, `runs/signoff.csv`, `signoff/pending`
and the Makefile's stamp settings (620a322). `make ci` on a clean clone of
aaa03dd passed in 106 minutes, and one of 26317eb in 110, each with a routed
top equal to run top-16's byte for byte (`runs/clean_checkout_ci.rst`). Bench figures come from the eleven
bench runs.

| target | specification | measured | source |
|---|---|---|---|
| gclk period at SS, 5% OCV, 21 ps setup uncertainty | 0.694 ns, WNS >= 0 | tile +6.4 ps; top +2.01 ps (`pa_data[266]` into the input stage; the output-register clock-gate enables +6.9 ps, `sconv3_ready` into `count[1]` +21.5 ps), TT +86.4 ps; flat +8.6 ps | sign-off slack, `make flat-timing`, run top-16 |
| hold at FF, 8 ps uncertainty | WNS >= 0 | tile +1.4 ps; top +4.29 ps; flat +2.1 ps | sign-off slack, `make flat-timing`, run top-16 |
| clock-pin slew at TT | at most 60 ps | tile 26.0 ps; top 29.6 ps | sign-off clocks, run top-16 |
| port register skew | 30 ps | tile 7.3 ps; top 16.6 ps | sign-off clocks, run top-16 |
| sustained input rate | NUM_TILES/16 per cycle, at least 99.3% | 500.0 per 1,000 cycles with 8 tiles, 100.0% | bench `+test=workload` |
| one result per cycle at each port | 1 per cycle | 24 and more in a row on one port | bench `+test=burst` |
| acceptance to delivery | under 40 cycles | 34 cycles at an idle block | bench `+test=every_tile` |
| crossbar in one cycle | tile register to port register | single-cycle paths, all four ports meet, worst +33.4 ps (tile 4 to port 3) | `make crossbar`, run top-16 |
| SLVT share | at most 28% of cells | tile 16.3%, top 10.4%, block 15.3% (routed, after the ECO) | `make slvt`, run top-16 |
| static IR drop | 0.75% tile, 2.25% top | tile 0.288%; top VDD 2.15%, VSS 2.23% with the tiles' power | sign-off ir, `make ir-split`, run top-16 |
| slew | at most 320 ps | tile within; top 45 pins over at SS, on far result wires and on input wires with their first buffers; worst 546 ps | sign-off electrical, run top-16 |
| routing | no marker | tile 0; top 25 router markers in sign-off's count | runs tile-9, top-16 |
| DRC and LVS | clean | tile clean; top clean in the 172 of 858 windows that the deck drew, 24 shorts | sign-off drc, lvs, run top-16 |
| placed cells | about 333,000 | 8 x 35,091 + 54,411 = 335,139 after trees, repair and ECO | sign-off placement, run top-16 |
| utilization | tile 70%, top 60% of the core less the keep-out | outline at 69.6% and 59.8% from the routed areas | floorplan reports |
| keep-out clearance | at least 5 um | 15.6 um | floorplan check |
| fused unit exact | one rounding, bit-exact | 4.2 million vectors, 0 mismatches | `tests/fma/run.sh` |
| line and branch coverage | 90% | 98.9% lines, 97.6% branches (top); 97.9%, 95.3% (tile) | sign-off coverage |
| mutants | 85% and 70% | 86.7% and 100% (top); 86.7% and 80% (tile) | sign-off mutants |
| equivalence of layout and RTL | proved | both routed levels proved (the top's of run top-16, 5,826 points), and the sign-off command's equiv and rtl checks pass at the top | `make equiv`, sign-off equiv |

What is closed and what is open
-------------------------------

Closed:

- Specification, interface, integration notes and the design review (four
  rounds, the last on the crossbar in slices), each case with the run that
  covers it; bit-exact model and vector sets.
- Full RTL at eight tiles, frozen, and a testbench of eleven runs, passing in
  Verilator from random starts, in the four-state simulator, and on both
  levels' netlists in sign-off's gate simulation.
- The outline, frozen from the routed areas: tile 62.208 x 118.800 um
  (7,390.3 um2), die 324.864 x 259.200 um (84,204.8 um2).
- The tile from RTL to GDS: synthesis, scan, clock trees, routing, ECO, fill,
  GDS and views, with every check of the sign-off command passed (runs tile-9
  and top-12).
- The top's static drop, within its 2.25% share with the tiles' power
  counted, with the M8 straps across the tile rows' middles.
- The top's DRC in the windows that the sign-off command draws: the grid's
  stacks from M8 to M5 have one M6 pad for each cut, of the kit's fixed vias,
  where one pad for the stack broke M6's greatest width (runs top-13 to
  top-16).
- The top's setup and hold at every corner and mode (run top-16), and flat
  timing across both levels: the top's ECO stage moves each port's enable
  logic to the middle of its seven output clock gates, takes out the buffer
  on each ready pin's control branch and routes only those nets again, where
  run top-14 missed the gates' enable check by 35.9 ps, and then swaps the
  cells of paths within 25 ps of failing for their SLVT twins without
  touching a wire.
- The top routes alike on any machine: the router's first call ends after
  25 rounds and no stage of the top has a time limit, where the time limit
  let a clean checkout route the top differently and miss setup by 0.44 ps
  (`runs/top_fixed_rounds.rst`).
- The crossbar's single cycle: every tile result to port register path meets
  setup at SS.
- Hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at SS,
  TT and FF, netlist, parasitics and constraints; the top's come from a
  routed top that is not signed off.
- `make signoff` from a clean checkout, once (run top-7, on an earlier
  layout), and on the built trees of runs top-12, top-15 and top-16
  (`runs/make_signoff.rst`); on run top-16's it gave SIGNOFF PASS for the
  tile, OPEN for the top with 27 checks passed (its record among them), and
  every own check passed.
- Own checks: floorplan and scan targets, scan shift through every chain,
  four-state control outputs after reset, equivalence of layout and RTL,
  SLVT share, static drop split, crossbar path.

Open:

- The top does not route clean: 25 markers remain, 19 of them at the
  first M5 strap of the tile beside the hub's east edge, where the grid's
  stacks leave the M6 wires into the east bank (2,063 result repeaters) a
  1 um gap, and 5 where the input wires come down over the north tiles. The
  router's own count also holds the M6 patches of the pdn stage's
  single-cut stacks (32,230), which the ECO stage draws again with the
  kit's vias. Two placement trials routed to over a thousand markers, and
  two more raised the global-route overflow by half or more
  (`runs/top_port_enables.rst`). A trial without the grid's stacks on that
  strap routed clean at sign-off, with the same worst static drop, but
  missed setup by 29.3 ps and hold by 0.55 ps, since its ECO stage could not
  rebuild port 0's enables; it is not in the flow
  (`runs/top_fixed_rounds.rst`).
- The top's setup margin is thin: +2.01 ps at SS on the input wires
  (`pa_data[266]`), whose pins drive 49 fF before the first buffer, and
  +6.9 ps into the output clock gates' enables.
- 45 pins exceed the slew limit at SS: far result wires into the crossbar
  and their repeaters, and input wires, whose pins drive about 120 um over
  the north tiles before the first row; a strip of rows at the pins raised
  the global-route overflow by half in a trial.
- LVS finds 24 shorts, those of the router's markers.
- The sign-off command's DRC draws 172 of the top's 858 windows; no run has
  checked the whole die.
- `make signoff` has run from a clean checkout only on run top-7's layout;
  on run top-16's it ran on the built tree, whose top a clean checkout's CI
  rebuilt byte for byte. It returns 0 while the top is OPEN, so its log, not
  its status, tells whether a level is signed off.
- Hold inside the tile is +1.4 ps, and flat hold +2.1 ps, little margin for
  the top's clock.
- Four mutants survive at the top and their equivalence is argued, not proved
  (`tb/README.rst`).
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
