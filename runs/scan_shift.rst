Scan shift through every chain
==============================

``make scan-tile`` and ``make scan-top`` (``tests/scan/scan.mk``) read a
level's DEF into OpenROAD with the kit's LEFs and write its Verilog netlist.
``tests/scan/chains.py`` traces every chain in that netlist from ``scan_in``
to ``scan_out`` through buffers, inverters and, at the top, the tiles'
chains, and counts its flops, its inverters and the clock port behind its
flops. Icarus then shifts a pattern through every chain with the kit's cell
models, from a start in which every flop is unknown. ``scan_en`` is 1, both
clocks run at 10 ns and every functional input floats. Each chain gets a
16-bit marker followed by zeros. A chain passes when ``scan_out`` stays
unknown for one shift less than its traced flop count and then shows the
marker and the zeros, inverted when flops and inverters together are odd.

Results
-------

The tile was checked on its routed DEF (94,515 instances, 35,314 of them
neither fill, decap nor tap cells, 49 clock gates) and the top on its placed
DEF (9,285 scan flops of its own, 138 clock gates) with the routed tile's
netlist and LEF. ``scan-top`` stands each tile in as five shift registers of
the lengths, clocks and inversions traced in the tile's netlist, and
``scan-top-flat`` links the tile's netlist into each of the nine tiles.

=============  ======  ========================================  ======  ==========
Target         Chains  Flops per chain                           Result  Time
=============  ======  ========================================  ======  ==========
scan-tile      5       1,207 on gclk (4), 313 on rclk            pass    26 s
scan-top       10      5,831 on gclk (8), 5,824 on gclk,         pass    2 min 33 s
                       3,082 on rclk
scan-top-flat  10      as scan-top                               pass    17 min 26 s
=============  ======  ========================================  ======  ==========

No chain has an inverter outside its flops, so ``scan_out`` is inverted on
every chain of odd length. Each top chain k below 9 holds 1,003 of the top's
own flops (chain 4 holds 996) ahead of tile k's chains 0 to 3, and chain 9
holds the top's 265 ``rclk`` flops ahead of the ``rclk`` chains of tiles 0
to 8 in that order, as the specification's Scan section asks. From run top-5 on
the top's flops follow the tiles' chains instead, and the trace prints each
chain in its order::

  chain 9: 3082 flops on rclk (g_tile[0]/4 g_tile[1]/4 g_tile[2]/4 g_tile[3]/4 g_tile[4]/4 g_tile[5]/4 g_tile[6]/4 g_tile[7]/4 g_tile[8]/4, then 265 own), 0 inverters, scan_out true
  SCAN SHIFT PASS

The lines of the earlier order were::

  chain 4: 5824 flops on gclk (996 own, then g_tile[4]/0 g_tile[4]/1 g_tile[4]/2 g_tile[4]/3), 0 inverters, scan_out true
  chain 9: 3082 flops on rclk (265 own, then g_tile[0]/4 g_tile[1]/4 g_tile[2]/4 g_tile[3]/4 g_tile[4]/4 g_tile[5]/4 g_tile[6]/4 g_tile[7]/4 g_tile[8]/4), 0 inverters, scan_out true
  ...
  chain 9: 3082 flops, scan_out true, pattern arrives after 3082 shifts  PASS
  SCAN SHIFT PASS

The flat run compiles in 44 s, shifts for 16 minutes on one core and needs
5.4 GB at its peak, which is why the stand-in run is the default. A fault
inside a tile is then seen by ``scan-tile`` alone, on the same netlist.

Two drivers on a scan output
----------------------------

The first run, on the placed tile of an earlier build, read every 1 at
``scan_out`` as unknown::

  chain 0: 1207 flops, scan_out inverted, first known after 1207 shifts, 16 wrong bits from shift 1208  FAIL

The stitch had moved each scan output port onto its chain but left the tie
cell and buffer that drove the port before, on a net still named
``scan_out[k]``. The DEF is sound, but the written netlist joined that net to
the port, so every port had a second driver at 0. The netlist writer now
renames a net that carries a port's name without reaching the port, and
prints each one. The stitch has since stopped leaving those cells, and the
routed tile has no such net.

Seen to fail
------------

Three copies of the DEFs were changed by hand under the build folder.

The scan input of ``u_fma.s4_magnitude[162]`` was taken off its net, so the
link from ``u_fma.s4_magnitude[98]`` is cut. The trace stops there and the
target fails before the shift::

  chain 3: 379 flops on gclk (379 own), 0 inverters, scan_out inverted
  TRACE ERROR chain 3: 0 scan inputs follow \u_fma.s4_magnitude[98]$_DFF_P_ (none)
  TRACE ERROR 5141 scan flops, 4313 of them on chains
  CHAIN TRACE FAIL

The test enable of the clock gate ``u_box.u_clamp_gate.u_icg`` was moved
from the ``scan_en`` tree to a tie-low net. Every chain still traces, but the
gated flops of chain 1 get no clock in shift, and the chain never shows a
known value::

  CHAIN TRACE PASS
  chain 1: 1207 flops, scan_out inverted, never known, 25 wrong bits from shift 1207  FAIL
  SCAN SHIFT FAIL (1 of 5 chains)

In the top's DEF the nets into ``scan_in[0]`` of tiles 1 and 2 were
exchanged::

  TRACE ERROR chain 1: ends at scan_out[2]
  TRACE ERROR chain 1: tiles in order [(2, 0), (2, 1), (2, 2), (2, 3)], expected [(1, 0), (1, 1), (1, 2), (1, 3)]
  CHAIN TRACE FAIL

Each run exits with status 2 from make.

Not covered
-----------

The shift is zero-delay apart from 100 ps from clock to output on every flop,
which keeps the flops behind clock gates and tree buffers from taking their
neighbour's new value in the same step. Shift timing is left to the timing
sign-off. Capture and the functional input of each flop are not simulated.
The order of flops inside a chain is not compared with anything, so two flops
exchanged within one chain pass. The top was checked at placement, since its
routed DEF did not exist yet.
