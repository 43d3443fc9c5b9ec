Top placement with nine tiles
=============================

Nine tiles needed a new floorplan, and the first placement in it missed setup
by about as much as the twelve-tile runs. Six runs took the top from
-1,035.4 ps to +36.5 ps at SS with scan flops, clock gates, 5% OCV and 21 ps
of uncertainty, under ideal clocks. Timing is from OpenROAD on the placed DEF
with ``estimate_parasitics -placement``.

Before
------

Run top-3a is the two-row floorplan of ``doc/floorplan.rst`` with the RTL of
this step (select copies per crossbar slice and broadcast copies per three
tiles), placed by the flow of runs top-1 and top-2. Its worst path, from a
broadcast copy to a tile's vertex pin, shows the fault of the whole layout::

  slice_q[208]/QN      SDFHx1_ASAP7_75t_L     64.1
  _33422_/Y            INVx1_ASAP7_75t_R     268.8   32.8 fF, slew 516 ps
  rebuffer12581/Y      BUFx2_ASAP7_75t_L     497.9   32.3 fF
  rebuffer12585/Y      BUFx2_ASAP7_75t_R     749.6   32.5 fF
  ...
  g_tile[8].u_tile/vtx_data[208]            1,623.9

The copy for tiles 6 to 8 stood mostly in the east strip, up to 180 um from
tile 8, and the input stage was spread over the north and west strips.
Global placement ran at a density of about 0.38, the cells' share of the
free core, so the hub's logic spread over every channel and strip. Without a
setup repair the long nets kept the weak buffers that slew repair gave them,
190 to 250 ps each for 30 fF, and the estimate priced every wire at the
platform's average of 32 ohm/um, although the buses cross the tiles on M6
and M7 at 12 ohm/um.

Fixes
-----

Runs top-3b to top-3e and top-3 each added one change.

top-3b
   The wire estimate takes M6 and M7 (``set_wire_rc -signal -layers {M6
   M7}``) in every layout stage and in the report, setup repair follows slew
   repair, and global placement runs at a density of 0.7 with the hub's logic
   in groups held to regions: one region under each port's pins, the reorder
   above them, the input stage beside the keep-out and the east broadcast
   copies in the bus channel. Legalization failed::

     [ERROR DPL-0036] Detailed placement failed, 1421 sites short: fixed cells,
     blockages and regions leave too few where these cells may stand.

   The regions covered the hub, and the legalizer keeps every cell that is
   not in a group out of every region, so the repair buffers of the hub's
   nets had nowhere to go.

top-3c
   Cells that repair put inside a region joined its group before
   legalization, and the reorder and input regions became one core region.
   Legalization failed with 41,234 sites short. Before it, the channel region
   held 1,078.5 um2 of cells on 413.4 um2 of rows, because the repeaters of
   every bus along the channel had joined the broadcast copies' group.

top-3d
   The regions only guide global placement and are taken off before the
   repairs. WNS -313.8 ps. Setup repair had reached -99 ps, but
   legalization then moved cells by 10.2 um on average and up to 215.3 um,
   because the channel still held 171% of its rows' area and the hub 86%.

top-3e
   The bus channel takes the spare height up to 12 um and leaves the north
   strip its least 4.32 um, which widened the channel from 6.48 to 8.64 um,
   and setup repair runs once more after legalization. Average displacement
   fell to 3.9 um. WNS -71.0 ps, all on the port registers' paths to the
   ``sconvK_data`` pins. The inverter behind each output register's QN was
   in no group, so global placement put it outside the hub (one at 319.2,
   91.3 um for a pin at 139.3 um on the south edge), and a chain of
   repeaters led there and back.

top-3
   A group also takes the logic between its registers and the pins, blocks
   or other registers on the output side, not only on the input side, and
   logic next to several groups goes with the core. The output inverters
   then sit with their ports, the crossbar's gates join the core between the
   ports and the tiles, and the buffers of the placed top fell from 33,744 in
   run top-3d to 19,407. Setup repair is also held to the
   70% utilization that the floorplan check allows (93.5% of the core as the
   repair counts it, which it did not reach).

After
-----

Run top-3, worst setup slack by kind of path::

  tile result to port       +41.8 ps    reorder                  +36.5 ps
  select to port            +41.1 ps    tile status to reorder   +76.4 ps
  broadcast to tile        +144.1 ps    to tile controls        +174.4 ps
  port to sconv pin        +114.4 ps    input port              +115.0 ps
  sconv ready               +56.6 ps    pa_ready                +110.8 ps

The worst path runs inside the reorder (``record[0]`` to ``entry_ports[83]``,
+36.5 ps). The crossbar's worst, from tile 5 to port 1, spends 104.7 ps in the
tile, 212.8 ps in four repeaters and the wire from the north row to the hub,
and 290.2 ps in the mux, the output register's select and its inverters.

======  ===========================================  ========  ============  ========  ===========
Run     Change                                       WNS (ps)  TNS (ps)      Hold WNS  Top's cells
======  ===========================================  ========  ============  ========  ===========
top-2   twelve tiles, hub band                       -1,126.7  -1,049,347.2     +20.3          n/r
top-3a  nine tiles, two rows, flow of top-2          -1,035.4    -971,839.3     +17.1       58,906
top-3b  M6/M7 estimate, setup repair, regions              --            --        --           --
top-3c  repair's cells join the regions                    --            --        --           --
top-3d  regions for global placement only              -313.8     -46,524.7     +34.2       62,804
top-3e  bus channel 8.64 um, second setup repair        -71.0     -24,393.0     +27.4       61,754
top-3   groups on both sides, repair held to 70%        +36.5           0.0     +31.6       48,455
======  ===========================================  ========  ============  ========  ===========

Runs top-3b and top-3c stopped in legalization. The top's cells exclude the
tiles and the tap cells. Run top-3a used the tile of run tile-6a (57.024 x
123.120 um) and the later runs the tile of run tile-6. Run top-3 was rebuilt
from a clean copy of the committed sources and gave the same figures.

Timed with the platform's average wire (32 ohm/um) instead of M6 and M7, the
placement of top-3 gives -58.1 ps and -586.2 ps of TNS, worst on the
crossbar (-58.1 ps) and the broadcast (-27.1 ps). Its result therefore holds
only if global routing keeps the long buses on M6 and M7.

Not checked: the clock tree, routing and extraction, hold at FF and the
congestion of the bus channel, which carries the bus pins of eight tiles and
the buses' repeaters.
