Top: output-register groups and the ECO stage on the new tile
==============================================================

The tile of the winding rule (run tile-10) changed the tile's timing views,
so the top was built again from synthesis. The first builds on the new tile
reached global-route overflows of 26,210 to 36,471 tracks, against 21,255
for run top-16, and detailed routing stalled in the hundreds of markers.

Cause
-----

The overflow grew in the hub's south part and in the strip under the south
row east of the hub (x 160 to 220 um, y 0 to 40 um: 7,000 of the 36,471).
The nets there ran from the port output registers' inverters to the
scan-converter pins: run top-17d put 34,110 mentions of such nets in that
area's congestion report against 4,389 in run top-17c. Each output register
drives its pin through an inverter (the scan flop's QN output) and repair
buffers, and these were in no placement group. The slices' regions keep
other cells out during global placement, so the inverters were pushed
beside the slices, east into the strip under tile 5, as far as x = 224 um,
and their wires doubled back to pins between 155 and 188 um:

.. code-block:: text

   sconv3_data[200] BUFx2@167,2 BUFx2@224,3 INVx1@224,4 BUFx2@130,8 SDFHx1@129,9

How far they were pushed followed small changes in the tiles' timing, which
is why the overflow moved by half between builds.

Fix
---

An output register's inverter and buffers to its pin join the register's
slice group. On the same tile the overflow fell from 27,309 to 11,786, and
detailed routing left no signal marker (the 32,230 markers left are the pdn
stage's stack patches, which the ECO stage draws again). Clearing the grid's
stacks on tile 5's first strap pair, the trial of the last record, raised
the overflow in every build on the new tile (36,471 against 27,309, and
18,168 against 11,786 with the groups), so it is not in the flow.

The ECO stage then met the new top's enable paths as follows.

- Repair had split port 1's last enable gate into two copies of one cell on
  the same inputs; the copies are merged back into one.
- A BUFx6f between port 2's OAI21x1 and its inverter stayed where repair put
  it and drew the moved gates' wire back to it (11 ends short, worst
  -20.3 ps at sign-off); buffers before the last gate are now removed too.
- Port 3's last gate is an OA21x2, for which the kit has no stronger size,
  and it drove the seven clock gates with 117 ps of slew (-10.3 ps); such a
  gate now drives them through a BUFx12f beside it.
- Input pins drive about 124 um of wire over a north tile to their first
  buffer (``pa_data[187]``: 51.5 fF, 425 ps of slew, -19.7 ps); where a chain
  of repair buffers follows, the first buffer drives the register directly,
  on 77 wires.

Runs
----

Overflow is global routing's total; WNS and hold are sign-off's slack check
at SS and FF unless marked (flow), the ECO stage's own extraction after its
SLVT step.

========  ==========================================  ========  =========  =======  ========
Run       Change                                      Overflow  WNS (ps)   Hold     Markers
========  ==========================================  ========  =========  =======  ========
top-17a   tile-10a, stacks of tile 5's strap cleared    26,210  n/r        n/r      896 after 6 rounds, stopped
top-17b   tile-10b, stacks cleared                      36,471  n/r        n/r      1,487 after 4 rounds, stopped
top-17c   tile-9, stacks cleared                        17,150  n/r        n/r      not routed
top-17d   tile-10b                                      27,309  n/r        n/r      not routed
top-17e   tile-10b, groups, stacks cleared              18,168  n/r        n/r      not routed
top-17f   tile-10b, groups                              11,786  -20.3      +6.1     0
top-17g   tile-10, groups, ECO buffers and inputs       12,777  -10.3      +5.29    0
top-17    top-17g, ECO buffer after an OA21 gate        12,777  +11.3      +5.04    0
========  ==========================================  ========  =========  =======  ========

Runs top-17f and top-17g also carried the tile's view's minimum period
(696.26 ps in top-17g, 8 of 8 tile clock pins), which run top-17 keeps. The
ECO stage's own extraction read -23.4 ps (TNS -116 ps) after its SLVT step
in run top-17g and -0.9 ps in run top-17, which sign-off read as -10.3 and
+11.3 ps.

Sign-off of run top-17
----------------------

The whole sign-off with ``--record`` (35 minutes at -j 8) passed 26 checks,
routing, LVS and DRC among them, and failed on three:

.. code-block:: text

   FAIL  ir    drop/VSS: 2.2946 % (at most 2.25), 16.1 mV at g_tile[1].u_tile (29.106, 198.696)
   OPEN  electrical  slew/func/SS: 45 pins over; worst rebuffer7444/A 0.4906 ns (at most 0.32)
   OPEN  slack min_period/func/SS: -0.002256 ns (at least 0), g_tile[0].u_tile/gclk; 8 of 8 endpoints miss

The static drop rose from 2.23% in run top-16 as the tiles' power rose from
14.97 to 15.43 mW each with the tile's SLVT swaps (block 142.98 mW against
140.41). VDD reads 2.22%. Its row was added to ``signoff/pending`` after
the run, and a second whole run with ``--record`` and the rows in place (51
minutes at -j 6, beside a clean clone's CI) gave the same figures and

.. code-block:: text

   SIGNOFF OPEN tsu_top (not signed off): 26 passed; open: ir, slack, electrical Setup met by +11.3 ps at SS and hold by +5.04 ps at FF; clock-pin
slew 31.4 ps at TT, port register skew 14.8 ps.

Own checks on the same layout: flat setup +4.3 ps at SS, flat hold +2.4 ps
at FF, crossbar worst +41.2 ps (port 3), SLVT tile 21.4%, top 3.7%, block
18.7%, static drop split tile 0.279% (pass) and top 2.295% (fail), scan
shift and four-state pass, equivalence proved (tile 608, top 5,826 points).

Not done: a trial that swapped registers as well and repaired hold after it
left the tile view's minimum period at 696.36 ps, so the tile's views and
margin remain open; the static drop has no fix yet.
