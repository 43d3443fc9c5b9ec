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

The design is **not signed off**. It has been synthesized and placed at both
levels. Clock trees, routing, extraction, the fast corner and the full
sign-off run have not been done yet.

Targets and results
-------------------

All figures come from commit 004e357 and the runs named in `runs/README.rst`
(placement at SS with placement parasitics and ideal clocks; `tile-6` and
`top-3` are the nine-tile runs), or from the testbench runs of that commit.

| target | specification | measured | source |
|---|---|---|---|
| gclk period at SS, 5% OCV, 21 ps setup uncertainty | 0.694 ns, WNS >= 0 | tile +2.2 ps, top +36.5 ps, placed | runs tile-6, top-3 |
| hold at FF | WNS >= 0 | not run (no clock tree yet); +15.5 ps tile, +31.6 ps top at SS, ideal clocks | runs tile-6, top-3 |
| sustained input rate | NUM_TILES/16 per cycle, at least 99.3% | 562.5 per 1,000 cycles with 9 tiles, 100.0% | bench `+test=workload` |
| one result per cycle at each port | 1 per cycle | 24 and more in a row on one port | bench `+test=burst` |
| acceptance to delivery | under 40 cycles | 34 cycles at an idle block | *Boiro-TSU interface* |
| crossbar in one cycle | tile register to port register | met at placement (crossbar ends +36.5 ps or better) | run top-3 |
| SLVT share | at most 28% of cells | tile 13.1%, top 10.3%, block 12.7% (placed) | runs tile-6, top-3 |
| tile utilization | 70% | 69.4% at the outline (57.024 x 120.960 um) | `build/tile/reports/floorplan.txt` |
| top utilization | 60% of the core less the keep-out | 60%, die 321.408 x 257.040 um (1.2504:1) | `build/top/reports/floorplan.txt` |
| keep-out clearance | at least 5 um | 5.747 um | floorplan check |
| placed cells | about 333,000 | 9 x 31,867 + 48,455 = 335,258 | runs tile-6, top-3 |
| static IR drop | 0.75% tile, 2.25% top | not measured (no routed layout) | |
| fused unit exact | one rounding, bit-exact | 4.2 million vectors, 0 mismatches | `tests/fma/run.sh` |
| testbench | every run passes | 10 of 10 runs, 15 to 17 s in Verilator | `make bench` |
| line and branch coverage | 90% (from RTL freeze) | 98.9% lines, 97.6% branches | sign-off coverage |
| mutants | 85% and 70% | 70% over all modules (21 of 30): open | sign-off mutants |

What is closed and what is open
-------------------------------

Closed:

- Specification, interface, integration notes and the design review with
  both reviews' cases, each with the run that covers it.
- Bit-exact reference model and vector sets, with their generator.
- Full RTL at nine tiles: fused unit with Booth arrays and a shared tree of
  proved 4-2 and 5-2 compressors, box unit, sequencer, result registers with
  stall, ring node; input stage, distributor with start credits, broadcast,
  reorder, crossbar, port stages with two skid registers, ring and commit.
- Testbench of ten runs, passing in Verilator from random start states and in
  the four-state simulator.
- Constraints for func and shift, synthesis and placement at both levels with
  setup met, early sign-off on each placed database (partial verdict, no
  failure), and the floorplan and scan check.

Open:

- Mutants: 21 of 30 caught (signoff/pending).
- Clock trees, routing, extraction, GDS, hold at FF, IR drop, DRC and LVS,
  equivalence and the whole sign-off: not run yet.
- The tile count is 9 rather than the planned 12, because a placed tile has
  about 32,000 cells against the 25,000 estimated; the outline is not frozen.
- RTL simulation from an all-ones start state stops on an assertion before
  the first reset, since the assertions are guarded by the retimed reset.
- The floorplan check recognizes a synchronizer by its flop names.

Building and testing
--------------------

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's tests, the fused unit's proofs and vector tests, the sign-off of
function (`lock`, `design`, `bench`) at both levels, synthesis and placement
of the tile and of the top at full size, early sign-off on each placed
database, and the floorplan and scan check.

It needs the sign-off command `signoff` (1.6d), the synthesis tool, the
router, the simulator and the equivalence checker that `tools/README.rst`
names, OpenROAD, Yosys with SymbiYosys and Z3, Verilator, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build outputs go to
`build/`.

| target | what it does |
|---|---|
| `make tile`, `make top` | synthesis, floorplan, pins, power grid, scan, placement, placed timing and the floorplan check of one level |
| `make views-tile` | the tile's LEF and its Liberty views at SS, TT and FF, one corner a session |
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
