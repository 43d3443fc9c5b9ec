Tile clock trees, routing and sign-off
======================================

Run tile-7 takes the tile from its placed database through the clock trees,
global and detailed routing, a timing ECO on the routed database, fill and
the GDS merge. Three whole sign-off runs judged it, and the third failed only
on the missing row of figures in ``runs/signoff.csv``.

Clock trees
-----------

The trees are built from LVT buffers with a slew aim of 45 ps at SS and a
skew bound of 20 ps, with the clock wire estimated on M5. The first tree put
the clock gates about 130 ps ahead of the registers, so the gate enables
driven from ports lost that much of the cycle::

  cfg_quiesce (in) -> u_ring_node.u_active_gate.u_icg/ENA    slack  -68.8
  vtx_load (in)    -> u_capture.u_holding_gate.u_icg/ENA     slack  -54.5
  u_result.res_data[373] -> res_data[373] (out)               slack  -17.5

``vtx_load``, ``res_pop`` and ``cfg_quiesce`` now get 380 ps outside the
tile instead of 500 ps, and the result outputs 520 ps instead of 540 ps. The
top drives the three enables from its own registers with far less wire than
the vertex bus, and its flat timing judges the budgets.

Hold and the vertex bus
-----------------------

With a minimum input delay of 0, hold repair put two buffers on each vertex
input, and after routing the same inputs missed setup (worst -15.2 ps,
``vtx_data[346]`` through ``hold7976`` and ``hold7977``). Every tile input
leaves a register in the top, whose clock-to-output is at least 27 ps at the
fast corner (SDFHx1, LVT), so the minimum input delay is now 20 ps. The hold
buffers on these inputs went away, and setup closed.

ECO
---

The ECO stage extracts the routed wires, repairs setup with a 5 ps margin
and hold with a 5 ps margin, legalizes, reroutes the nets of every cell that
moved or changed, and fills the rows again. In run tile-7 it changed little,
since the routed tile already met both margins in the flow's extraction.

Sign-off runs
-------------

===  =====================================================================  ======================
Run  Failed                                                                 Fix
===  =====================================================================  ======================
1    structure (scan outputs with two drivers), crossings (269 unlisted),   stitch removes the tie
     coverage (87.6% of branches), mutants (80%), gatesim (assertion        buffers; crossing entry;
     before reset)                                                          tile bench runs every
                                                                            top run; bench start-up
2    gatesim (assertion before reset, from random and all-ones starts)      assertions on after
                                                                            the first reset
3    record (no row yet)                                                    run with ``--record``
===  =====================================================================  ======================

The synthesis netlist had tied each ``scan_out`` low through a buffer of a
constant net. The stitch moved the port to the last flop of its chain but
left the buffer driving a net of the port's name, which the written netlist
then joined to the port. The stitch now removes such a driver and the tie
cell that fed it.

Figures of run 3 (routed tile of run tile-7):

=========================  =====================  =================
Figure                     Value                  Limit
=========================  =====================  =================
setup slack, func, SS      +11.9 ps               >= 0
hold slack, func, FF       +9.3 ps                >= 0
clock latency, SS          221 ps
clock skew                 13.3 ps
clock-pin slew, TT         25.4 ps                60 ps
port register skew         5.9 ps                 30 ps
static IR drop             0.282% (1.97 mV)       0.75% (tile share)
power, workload            14.66 mW
placed cells               34,572
utilization                75.3% of the core
router markers, DRC, LVS   0, 0, pass
lines, branches            97.9%, 95.3%           90%
mutants                    86.7%, control 80%     85%, 70%
=========================  =====================  =================

The flow's own extraction reads setup 4 to 9 ps worse than sign-off's on the
same layout (+7.8 ps against +11.9 ps in run 3). DRC ran on 36 of the 78
windows of 10 um, as the command does for a die of this size, and 13,579
markers in rules that stock blocks also break are not judged.
