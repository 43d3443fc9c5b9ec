Boiro-TSU interface
===================

The block has one input port for triangles, four output ports for results,
a register ring, clocks, resets and scan. Every output comes straight from a
flop and every input goes straight into flops, except ``sconvK_ready``,
which drives port K's output register load enable in the same cycle. The
arithmetic behind the results is in *Boiro-TSU specification*.

Ports of tsu_top
----------------

.. table::

   ==================  ====  =====  =======  =====  =============================================
   port                dir   width  clock    edge   meaning
   ==================  ====  =====  =======  =====  =============================================
   gclk                in    1               west   main clock, 1.44 GHz
   rclk                in    1               west   ring clock, 200 MHz, asynchronous to gclk
   rst_n               in    1      gclk     west   synchronous reset, active low
   ring_rst_n          in    1      rclk     west   synchronous ring reset, active low
   pa_valid            in    1      gclk     north  a triangle is offered
   pa_ready            out   1      gclk     north  the block takes the triangle this cycle
   pa_data             in    400    gclk     north  triangle, layout in the specification
   sconvK_valid        out   1      gclk     south  a result is offered on port K (0 to 3)
   sconvK_ready        in    1      gclk     south  scan converter K takes it this cycle
   sconvK_data         out   408    gclk     south  result record
   ring_in_valid       in    1      rclk     west   a packet enters the ring
   ring_in_write       in    1      rclk     west   1 write, 0 read
   ring_in_addr        in    8      rclk     west   register address
   ring_in_data        in    32     rclk     west   write data, ignored for reads
   ring_out_valid      out   1      rclk     west   a packet leaves the ring
   ring_out_write      out   1      rclk     west
   ring_out_addr       out   8      rclk     west
   ring_out_data       out   32     rclk     west   read data for reads, write data for writes
   scan_en             in    1      shift    west   scan shift enable, 0 in functional mode
   scan_in             in    9      shift    west   chain inputs (``NUM_TILES`` + 1)
   scan_out            out   9      shift    west   chain outputs
   ==================  ====  =====  =======  =====  =============================================

Port K = 0 is the westmost of the four scan-converter ports on the south
edge.

Triangle input
~~~~~~~~~~~~~~

A triangle transfers at each ``gclk`` edge at which ``pa_valid`` and
``pa_ready`` are both high. ``pa_ready`` does not depend on ``pa_valid`` in
the same cycle. The source may change ``pa_data`` and drop ``pa_valid`` only
after a transfer. ``pa_ready`` is low while the active configuration is not
valid, while a commit is draining the block, while 32 triangles are in
flight, and around a reset as the specification states. Two accepted
triangles can wait in the input stage without a sequence number, so when a
stalled port stops the input, at most 34 accepted triangles have not been
passed by every port (30 with seven tiles, which hold 28 in flight when every
tile is full). The stalled port holds up to three more that it has passed
but not delivered.

Result ports
~~~~~~~~~~~~

A result transfers at each edge at which ``sconvK_valid`` and
``sconvK_ready`` are both high. ``sconvK_valid`` never depends on
``sconvK_ready`` in the same cycle, and once high it stays high with
``sconvK_data`` unchanged until the transfer. The scan converter may raise
and drop ``sconvK_ready`` in any cycle. Each port holds up to three results
(its output register and two skid registers). The crossbar selects a result
for port K in the cycle before it crosses, and only when the stored results,
the one crossing and the new one fit in those three places, so no result is
lost or repeated at any pattern of ``sconvK_ready``.

The record's fields are set out in the specification under *Data formats*.
A drawn record whose nine coefficients are all +0 is box-only (specification,
*Winding and dilation*): its winding is uncertain or a coefficient flushed,
and every pixel of its box is covered. Its ``back_facing`` flag is set only
when its winding is certain and back-facing. The determinant of any drawn
record can be zero, where it underflows or where the winding is uncertain.

Which results reach which port, and in which order, is set out in the
specification under *Ordering and delivery*. Results of different ports are
not ordered against each other. With every port ready and triangles offered
in every cycle, the block accepts ``NUM_TILES`` triangles in every 16 cycles.

Register ring
-------------

A packet is sampled at ``ring_in_*`` at each ``rclk`` edge at which
``ring_in_valid`` is high. There is no flow control. A packet sampled at
edge n leaves on ``ring_out_*`` between edges n + ``NUM_TILES`` + 5 and
n + ``NUM_TILES`` + 6, which is 13 to 14 ``rclk`` cycles with eight tiles.
Packets leave in the order they entered. A write leaves unchanged. A read
leaves with ``ring_out_data`` replaced by the value of the register it
addresses, or zero for an address that no register occupies. A write that
the top node drops during a commit leaves with ``ring_out_valid`` low. A
packet sampled while ``ring_rst_n`` is sampled low is dropped, and so is every
packet in the ring when a ring reset takes effect.

Addresses
~~~~~~~~~

``addr[7:4]`` selects the node: tile n for n below ``NUM_TILES``, the top
node for 14, and every tile at once for 15 (broadcast). Reads at a broadcast
address return zero. Writes to an address whose node does not exist, and
writes to an unused register, have no effect.

.. table:: Tile registers (staging copy; reads return the staging copy)

   ===========  ==================  ======================================================
   addr[3:0]    register            contents
   ===========  ==================  ======================================================
   0            viewport_scale_x    binary32, pixels per normalized unit (half the width)
   1            viewport_scale_y    binary32
   2            viewport_offset_x   binary32, pixel position of the viewport centre
   3            viewport_offset_y   binary32
   4            half_pixel_x        binary32, half a pixel in normalized units and the
                                    margin of the specification's *Winding and dilation*
   5            half_pixel_y        binary32
   6            scissor_x           [15:0] xmin, [31:16] xmax, inclusive pixel indices
   7            scissor_y           [15:0] ymin, [31:16] ymax
   8            interleave          [2:0] k (tile size 2^(k+3) pixels), [15:8] port
                                    of each tile parity q, 2 bits each; other bits 0
   9            cull_mode           [1:0]; other bits 0
   ===========  ==================  ======================================================

Staging registers are not reset. Their values after power-up are unknown
until written. A triangle uses the registers of the tile that processes it,
which is not specified, so every tile must be given the same values.

.. table:: Top node registers (addr[7:4] = 14)

   ===========  ==========  ======  ===============================================
   addr[3:0]    register    access  contents
   ===========  ==========  ======  ===============================================
   0            commit      write   any write starts a commit; reads return 0
   1            status      read    [0] pending, [1] write_dropped, [2] config_valid
   1            status      write   a 1 in bit 1 clears write_dropped
   ===========  ==========  ======  ===============================================

``pending`` is set from the cycle the commit write passes the top node until
the commit ends. While it is set, the top node drops every write whose node
field is not 14, and every commit write. Writes to the status register pass.
Register bits that the tables do not name are not stored and read as zero. ``write_dropped`` is set when the top node drops a write and
stays set until cleared or until a ring reset. ``config_valid`` is the active
configuration's valid bit, brought to ``rclk`` through a synchronizer.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. table::

   ========================================  =====================================================
   case                                      outcome
   ========================================  =====================================================
   staging write after a commit write        dropped while ``pending`` is set, ``write_dropped``
                                             set; the driver polls status until ``pending`` clears
   commit write during a commit              dropped, ``write_dropped`` set
   staging write ahead of a commit write     always reaches its register before the copy
   commit against triangle traffic           triangles accepted before ``pa_ready`` falls use the
                                             old configuration, later ones the new one
   two tiles finish results for one port     the port takes them in acceptance order
   status read during a commit               returns ``pending`` = 1
   rst_n during a commit                     see the specification under *Clocks and resets*
   ring_rst_n during a commit                see the specification under *Clocks and resets*
   ========================================  =====================================================

Ports of tsu_tile
-----------------

The tile is hardened once and placed ``NUM_TILES`` times. Its ports are seen
only by the top.

.. table::

   ==============  ====  =====  =====  ======================================================
   port            dir   width  clock  meaning
   ==============  ====  =====  =====  ======================================================
   gclk, rclk      in    1
   rst_n           in    1      gclk   the top's retimed reset; two more flops in the tile
   ring_rst_n      in    1      rclk   the same for the ring reset
   tile_id         in    4             tied to the tile's index
   vtx_data        in    400    gclk   broadcast triangle
   vtx_seq         in    5      gclk   its sequence number
   vtx_load        in    1      gclk   this tile takes the triangle into its holding register
   tile_credit     out   1      gclk   one-cycle pulse: the holding register will be free
   res_valid       out   1      gclk   the head result register is full
   res_data        out   408    gclk   head result record
   res_ports       out   4      gclk   head port mask; empty for a result retired silently
   res_seq         out   5      gclk   head sequence number
   res_pop         in    1      gclk   one-cycle pulse: drop the head
   cfg_quiesce     in    1      gclk   one-cycle pulse: copy staging to active
   ring_in_*       in           rclk   as at the top
   ring_out_*      out          rclk   as at the top
   scan_en         in    1      shift
   scan_in         in    5      shift  chains 0 to 3 on gclk, chain 4 on rclk
   scan_out        out   5      shift
   ==============  ====  =====  =====  ======================================================

The head result register holds the tile's oldest finished triangle. Results
leave a tile in its own start order.

Timing between top and tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures count ``gclk`` edges, and "at edge n" means the flop output that
changes at edge n.

.. table::

   ===============================================  =======  ====================================================
   step                                             edges    detail
   ===============================================  =======  ====================================================
   ``tile_credit`` to ``vtx_load`` sampled            4       top credit register, distributor pick, two broadcast
                                                              stages
   acceptance at ``pa_*`` to ``vtx_load`` sampled     3       at an idle block
   ``vtx_load`` sampled to ``res_valid``              27      at an idle tile (record assembled in slot 25)
   ``res_valid`` to ``sconvK_valid``                  4       at an idle port
   ``res_pop`` sampled to the next head               1       a stalled record enters one edge later
   ===============================================  =======  ====================================================

The tile pulses ``tile_credit`` in slot 10 of each triangle's window. With
the loop latency of 4, the next triangle is sampled at the edge that enters
slot 14, which leaves one cycle for the round-robin to serve another tile
first. A later credit would make a triangle miss slot 0, and an earlier one
would keep each triangle waiting longer in the holding register, which adds
to the triangles in flight. The latency from acceptance to delivery at an
idle block is therefore 3 + 27 + 4 = 34 cycles. At the full rate of 8/16
triangles per cycle that keeps about 17 triangles in flight, within the 32
that the sequence numbers allow, and 14 tiles would keep about 30.
