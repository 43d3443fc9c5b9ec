Top first placement
===================

The first placement of the top with twelve placed tiles meets the
floorplan and scan check but misses setup by far at the slow corner.

Failing paths
-------------

Worst ends by kind, from OpenROAD on the placed DEF::

  u_reorder.select[44] -> g_port[3].u_port_stage.u_output.g_slice[4].slice_q[273]  -1130.9 ps
  g_tile[*].u_tile/res_data -> g_port[3].u_port_stage.u_output...slice_q[105]        -827.5 ps
  broadcast register -> g_tile[6].u_tile/vtx_data[37]                               -674.8 ps
  sconv0_ready -> g_port[0].u_port_stage.count[0]                                    -79.1 ps
  pa_* -> u_input_stage.u_arrival...                                                 +326.0 ps

The select path runs through 36 cells, most of them buffers that
``repair_design`` put on long wires (``load_slew*`` and ``max_length*``,
BUFx2 in RVT) between the reorder's select register, the AND-OR mux of a
port and that port's output register. The placer spread the hub's logic
along the 292 um band, so the crossbar's inputs, the mux and the port
registers lie far apart, and the vertex broadcast's second stage does not
sit near the tile rows it feeds. The top's placed design grew from
29,364 synthesized cells to about 89,000 instances, taps included, mostly
repair buffers.

Next steps
----------

The hub's logic needs placement guidance: regions for each port's mux and
registers near its south pins, copies of the second broadcast stage by tile
column, and the crossbar's select registers next to the muxes. The plan's
budget of about 450 ps for the crossbar path assumes a compact hub, and the
band arrangement that the utilizations leave makes the longest result wire, from
the north-east tile to a south port, about 400 um.

=====  ===================================  ========  ============  ========
Run    Change                               WNS (ps)  TNS (ps)      Hold WNS
=====  ===================================  ========  ============  ========
top-1  first placement, tile run 4 views    -1,130.9    -993,914.0    +20.3
top-2  tile run 5 views, later RTL          -1,126.7  -1,049,347.2    +20.3
=====  ===================================  ========  ============  ========
