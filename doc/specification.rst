Boiro-TSU specification
=======================

Boiro-TSU is the conservative triangle setup engine of one shader engine. It
accepts one triangle per cycle from primitive assembly, computes in one of
``NUM_TILES`` identical setup tiles the three edge functions, the determinant
and a screen bounding box, and delivers each result in submission order to
every scan converter whose screen interleave the box touches. The block runs
on ``gclk`` at 1.44 GHz. Its configuration is written over a register ring on
``rclk`` at 200 MHz, which is asynchronous to ``gclk``.

``NUM_TILES`` is 8 and is set in the RTL package ``tsu_pkg``. The
architecture accepts 7 to 14 and asks for the count whose placed cell total
comes nearest 333,000. The first synthesis gave 30,757 cells for a tile,
against the 25,000 that the plan estimated, and nine tiles were chosen from
the placed counts. The routed tile then held 34,572 placed cells after its
clock trees and repair, and the first routed top 55,458 of its own, so nine
tiles placed 366,606 cells. Eight tiles give about 8 x 34,572 + 55,000, or
332,000, which is nearest the plan's total. The planned size per tile is
therefore corrected to about 34,500 placed cells. Every tile starts a
triangle every 16 cycles, so the block sustains ``NUM_TILES``/16, that is
0.5, triangles per cycle. The port signals, the
register map and the ordering rules that verification needs are in
*Boiro-TSU interface*. This document gives the arithmetic, the processing
order, the clocking and the derivations.

Data formats
------------

A triangle on ``pa_data`` holds three vertices and a tag. Vertex ``i`` (0 to
2) occupies bits ``128*i+127`` down to ``128*i``, with x in its low 32 bits,
then y, z and w. The 16-bit tag is ``pa_data[399:384]``. Every coordinate is
an IEEE-754 binary32 value.

.. table:: Result record (408 bits, on ``sconvK_data`` and ``res_data``)

   =========  =====================================================
   bits       field
   =========  =====================================================
   31:0       a0, edge 0 (opposite vertex 0), binary32
   63:32      b0
   95:64      c0, dilated
   191:96     a1, b1, c1 in the same order
   287:192    a2, b2, c2 in the same order
   319:288    determinant, binary32
   335:320    xmin, unsigned pixel index
   351:336    ymin
   367:352    xmax
   383:368    ymax
   399:384    tag
   407:400    flags
   =========  =====================================================

.. table:: Flags

   ===  ==============  ===================================================
   bit  name            set when
   ===  ==============  ===================================================
   0    killed          an input coordinate is a NaN or an infinity
   1    overflow        no input was, but an operation gave an infinity
   2    rejected        the three vertices share an outside clip code bit
   3    culled          the winding is culled by ``cull_mode``
   4    zero_area       two vertices are equal, or D is computed exactly
                        as zero (see Winding)
   5    empty_box       the clamped box holds no pixel
   6    back_facing     the winding is certain and back-facing
   7    guard           some vertex has w at or below zero
   ===  ==============  ===================================================

Only delivered results are visible at the ports. A delivered result has
either bit 0 or bit 1 set and all others clear (a killed result), or bits 0 to
5 clear (a drawn result).

Triangle processing
-------------------

Every operation below is bit-exact. The reference model implements it with
exact rational arithmetic and one rounding per operation.

Input classification
~~~~~~~~~~~~~~~~~~~~

A coordinate whose exponent field is zero is replaced by zero with the same
sign (denormals flush to zero). Every later step uses the flushed values.
If any of the twelve coordinates has an exponent field of 255, the triangle
is killed.

Each vertex gets six clip code bits by exact comparison of its flushed
values: x < -w, x > w, y < -w, y > w, z < 0 and z > w (bits 0 to 5). The
triangle is rejected when the bitwise AND of the three codes is not zero.
Positive and negative zero compare equal.

The fused operation
~~~~~~~~~~~~~~~~~~~

Each tile has one fused unit that computes ``F(a, b, c, d, e) = a*b + c*d +
e`` (or ``a*b - c*d + e``) from the exact value with a single rounding. Inputs
with a zero exponent field are zero. Two rounding modes are used.

Nearest (ties to even)
   The exact value is rounded to a 24-bit significand with an unbounded
   exponent. A rounded magnitude below 2^-126 gives a zero with the sign of
   the exact value. A rounded magnitude of 2^128 or more gives an infinity
   and counts as an overflow.

Upward
   The exact value is rounded toward positive infinity to a 24-bit
   significand with an unbounded exponent. A positive value whose rounded
   magnitude is below 2^-126 gives 2^-126, so that the result is never
   below the exact value. A negative value that small gives negative zero.
   A positive value that rounds to 2^128 or more gives positive infinity and
   counts as an overflow. A negative value that rounds to -2^128 or below
   gives -(2 - 2^-23) * 2^127 and is not an overflow.

An exact zero gives positive zero in both modes. An operation with an
infinity or a NaN among its inputs counts as an overflow, and its result is
not specified, because such an operation belongs to a triangle that is
killed.

Edge functions and determinant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With vertex ``i`` written as (x_i, y_i, w_i), edge ``i`` lies opposite vertex
``i`` and takes its coefficients from the cross product of the other two,
``(j, k)`` being (1, 2), (2, 0) and (0, 1):

.. code-block:: text

   a_i = nearest(y_j*w_k - w_j*y_k)
   b_i = nearest(w_j*x_k - x_j*w_k)
   c_i = nearest(x_j*y_k - y_j*x_k)

The edge function ``E_i(X, Y) = a_i*X + b_i*Y + c_i`` is evaluated at
normalized device coordinates (X, Y). The determinant is formed in two
operations from the rounded c coefficients:

.. code-block:: text

   p   = nearest(w2*c2)
   det = nearest(w0*c0 + w1*c1 + p)

Winding
~~~~~~~

The determinant of the vertices is ``D = w0*C0 + w1*C1 + w2*C2``, where C_i
is the exact value that c_i rounds. The exact value V of the second
determinant operation differs from D by the rounding errors of c0, c1, c2
and p, and for a thin triangle the products w_i*c_i can cancel to less than
those errors, so that V and D differ in sign. The winding is therefore taken
from V only where it is known to have the sign of D.

An operation's result is exact when it equals the exact value, and flushed
when it is zero while the exact value is not. When c0, c1, c2 and p are
exact, V equals D. Otherwise a bound on their errors decides. For a binary32
value v that is not zero, e(v) is its unbiased exponent (v = ±m * 2^e(v) with
1 <= m < 2), and e(v) = -102 for a zero of either sign. With

.. code-block:: text

   t_i = e(w_i) + e(c_i) - 23    for each i whose w_i is not zero
   t_3 = e(p) - 24

and T the largest of these, the winding is certain when c0, c1, c2 and p are
exact and V is not zero, or when ``det`` is not zero and e(det) >= T + 3. A
triangle with a certain winding is front-facing when V is positive and
back-facing when it is negative. Otherwise its winding is uncertain.

The bound follows from one rounding per operation. A nonzero c_i lies within
half a unit in its last place, 2^(e(c_i) - 24), of C_i, and |w_i| <
2^(e(w_i) + 1), so |w_i*(C_i - c_i)| < 2^t_i. A c_i of zero stands for an
exact value below 2^-126 in magnitude, which e = -102 gives as 2^(-102 - 24).
In the same way |w2*c2 - p| <= 2^t_3. D - V is the sum of these four
errors, so |D - V| < 2^(T + 2). When e(det) >= T + 3, rounding to nearest
leaves |V| >= 2^e(det) * (1 - 2^-24) > 2^(T + 2), so D is not zero and has the
sign of V, which is the sign of ``det``.

A triangle has zero area when two of its vertices have equal x, y and w,
compared as values after the flush (so +0 equals -0), or when c0, c1, c2 and
p are exact and V is zero. D is zero exactly in both cases.

Winding and dilation
~~~~~~~~~~~~~~~~~~~~

The edge functions are positive inside the triangle only when D is
positive. For a back-facing triangle the sign bits of every a, b and c are
inverted before dilation, so the delivered edge functions are non-negative
inside for either winding. The determinant is delivered as computed, with
its sign.

Each edge constant is then dilated by the half-pixel size (``half_pixel_x``,
``half_pixel_y``, in normalized device units) and rounded upward, so that the
dilated edge lies outside the exact one:

.. code-block:: text

   c_i' = upward(|a_i|*half_pixel_x + |b_i|*half_pixel_y + c_i)

where a_i, b_i and c_i are the values after the winding step. Let hx and hy
be half a pixel in normalized units (the reciprocals of twice the viewport
scales, at most 1/2). When ``half_pixel_x`` >= hx + 2^-22 and
``half_pixel_y`` >= hy + 2^-22, a pixel inside the viewport whose square
touches a triangle that is not box-only (below) has E_i' >= 0 for every edge
at its centre. The margin
covers the rounding of a_i, b_i and c_i, at most 2^-24 of each. At a pixel
centre (X, Y) with |X|, |Y| <= 1 next to the dilated edge, |c_i| is at most
|a_i|*(1 + hx) + |b_i|*(1 + hy), so that rounding moves E_i' by at most
2^-24 * (|a_i|*(2 + hx) + |b_i|*(2 + hy)). The margin adds 2^-22 * (|a_i| +
|b_i|), which covers that and the rounding of |a_i| and |b_i| in the
dilation. With exactly half a pixel in both registers, a pixel whose square
only meets the triangle's boundary can be left out, by up to about 2^-22
normalized units.

A box-only triangle is one whose winding is uncertain or one of whose nine
coefficients is flushed. It is delivered with every a_i, b_i and c_i' set to
+0, so each of its edge functions is zero at every point, and its box alone
bounds the pixels that it covers. The box holds every pixel that the
triangle touches (see Bounding box), so its coverage is conservative
whatever the sign of D. Its dilations are still issued, with the sign of V,
but their results and their overflow are not used. A flushed coefficient
moves its edge by up to 2^-126 per normalized unit, which no dilation
covers.

Culling
~~~~~~~

Bit 0 of ``cull_mode`` culls back-facing triangles and bit 1 front-facing
ones. A triangle whose winding is uncertain has neither, so 1 and 2 never
cull it, and 3 culls every triangle. A zero-area triangle is never drawn,
whatever the mode.

Bounding box
~~~~~~~~~~~~

The box unit works beside the fused unit and uses its own reduced-precision
arithmetic, defined here bit for bit. If any vertex has w at or below zero
(negative zero included), the box is the scissor rectangle and the guard flag
is set. Otherwise each vertex is projected as follows.

1. Reciprocal. Let w = m * 2^E with 1 <= m < 2. Let ``M`` be the 14-bit
   integer ``1`` followed by the top 13 fraction bits of w, and ``i`` the top
   6 fraction bits. The seed is ``T[i] = floor(131072 / (129 + 2*i) + 1/2)``
   (1016 at i = 0, 514 at i = 63). Then ``P = M*T``, ``D = (2^24 - P) >> 10``
   (an arithmetic shift of a non-negative value), ``R = (T*D) >> 11``. R has
   12 bits and lies in 2047 to 4095 (2047 only for the 1024 significands whose
   top 13 fraction bits are all ones). The reciprocal is ``r = R * 2^(-12-E)``.
2. Projection. ``u = trunc16(x * r)`` and ``v = trunc16(u * viewport_scale_x)``,
   where trunc16 keeps the 16 most significant bits of the exact product's
   magnitude (truncation toward zero) with an unbounded exponent.
3. Fixed point. ``fix(t)`` is the sign of t times ``floor(|t| * 256)``,
   limited to a magnitude of 2^25 - 1. The screen coordinate in units of
   1/256 pixel is ``X = fix(v) + fix(viewport_offset_x)``, and its pixel index
   is ``floor(X / 256)``.

The y coordinate is formed in the same way with its own scale and offset.
Viewport scale and offset registers are flushed to zero when denormal, like
the inputs. They must hold finite values, and the box is not specified for a
configuration that breaks this.

The box is ``xmin = min(pixel index) - 2`` and ``xmax = max(pixel index) +
2`` over the three vertices, and likewise for y. It is clamped to the
scissor: ``xmin = max(xmin, scissor xmin)``, ``xmax = min(xmax, scissor
xmax)``. The pixel indices, the widening and the clamp are exact signed
integers (20 bits hold every value), and the scissor bounds are unsigned. The
box is empty when xmin > xmax or ymin > ymax after the clamp.

Reciprocal error and the two-pixel margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seed table is indexed by six fraction bits, so its relative error is at
most about 2^-7. One Newton step squares it to about 2^-14, and truncating m
to 13 fraction bits, D to 14 bits and R to 12 bits adds the rest. Evaluated
over all 2^23 significands, the relative error of r lies between -5.99e-4
and +1.10e-4 (tests/cases/reciprocal_bound.txt records the run). The two
truncations to 16 bits add at most 2^-15 each, so the projected position
before the fixed-point step has a relative error of at most 6.60e-4. The two
fixed-point conversions lose at most 1/256 pixel each.

For a vertex projected at a distance s pixels from the viewport centre, the
computed position is therefore within 6.60e-4*s + 1/128 pixel of the exact
one. The floor of a position moved by less than 2 pixels moves by at most 2
pixels, so the widened box contains every pixel that the exact projection
touches while s stays below 3,019 pixels. The box is conservative for every
viewport up to 4,096 by 4,096 pixels whose scissor lies inside it, since a
vertex farther out only affects an edge that the clamp moves to the scissor.
A randomized search against exact projection found the first failure at
3,099 pixels, so the bound is close.

Port mask
~~~~~~~~~

The screen is divided into square interleave tiles of 2^(k+3) pixels, k
being ``interleave[2:0]``. The interleave tile at (tx, ty) belongs to port
``interleave[9+2*q:8+2*q]``, where q = (tx mod 2) + 2*(ty mod 2). From the
clamped box, tx runs from ``xmin >> (k+3)`` to ``xmax >> (k+3)``, and both
parities of tx occur when that range holds more than one value, and likewise
for ty. The port mask is the set of ports of the parities that occur.

Outcome
~~~~~~~

The tests apply in this order, and the first that holds decides.

1. Killed (an input is a NaN or an infinity): delivered on port 0 only, with
   flag 0.
2. Rejected: retired without delivery.
3. Overflow (any of the eleven operations before the dilations overflows,
   or a dilation of a triangle that is not box-only): delivered on port 0
   only, with flag 1.
4. Zero area, culled or empty box: retired without delivery.
5. Otherwise the result is delivered to every port in its mask.

A killed result (outcome 1 or 3) carries the tag, zero coefficients and
determinant, the empty box xmin = ymin = 0xFFFF, xmax = ymax = 0, and flag 0
or flag 1 alone. A retired result is never visible, and its record is not
specified.

A triangle whose D is zero but not computed exactly (three distinct vertices
on one line, in general) has an uncertain winding and is delivered over its
whole box, and so is a triangle so thin that |det| falls below 2^(T + 3),
at most 2^-20 of the largest of |w0*c0|, |w1*c1| and |p| when c0, c1 and p
are not zero, unless c0, c1, c2 and p are exact. For such a triangle with a
vertex at or behind w = 0 the box is the whole scissor, so a plane that passes
through the eye gives each of its triangles that crosses w = 0 and is not
computed exactly the whole scissor. Coverage is
conservative for every triangle that is drawn, and the only coverage beyond
the dilation and the box's two-pixel margin is the box of a box-only
triangle.

Tile operation
--------------

Schedule
~~~~~~~~

The fused unit has six pipeline stages. An operation issued in cycle t
delivers its rounded result in cycle t + 6, where a dependent operation can
issue, and the sign of its exact value in cycle t + 5. Each triangle takes
fourteen operations. The sequencer issues them from a static 16-slot
schedule that overlaps consecutive triangles, counted from the slot in which
the triangle starts.

.. table:: Issue slots of one triangle

   ======  ====================  ======================================
   slot    operation             needs
   ======  ====================  ======================================
   0       c2                    vertices
   4, 5    c0, c1                vertices
   6       p = w2*c2             c2 (slot 0 + 6)
   7-11    a0, b0, a1, b1, a2    vertices
   12      det                   c0, c1 (slots 4, 5), p (slot 6 + 6)
   13      b2                    vertices
   17-19   c0', c1', c2'         det sign (slot 12 + 5), b2 (slot 13 + 6)
   ======  ====================  ======================================

Slots 17 to 19 fall in slots 1 to 3 of the next triangle's window, which that
triangle leaves free. Slots 14 and 15 are idle. The last dilation issues in
slot 19 and its result is ready in slot 25, where the result record is
assembled. The box unit finishes within the same window.

Start credit and result registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile holds two triangles: the current one, whose operations issue, and
the next one in a holding register that ``vtx_load`` writes. A triangle starts
in slot 0 of the running schedule, or at once when the tile is idle. Each
tile has two result registers. When both are full and a triangle is ready to
be written, the whole tile pipeline (sequencer, fused unit and box unit)
stalls until the top pops the head, so no result is lost however long a port
stalls.

The distributor keeps one start credit for each tile, set after reset, and
taken when it issues a triangle to that tile. The tile returns it with a
one-cycle ``tile_credit`` pulse once the holding register is empty, early
enough that the next triangle reaches the holding register before the next
slot 0. The loop latency and the credit slot are given in *Boiro-TSU
interface*, under *Timing between top and tile*. An idle tile starts a
triangle at once, as early as the cycle in which the previous triangle's
last dilation issues.

Ordering and delivery
---------------------

Each accepted triangle gets a 5-bit sequence number in acceptance order.
Each port delivers, in increasing acceptance order, exactly the results
whose outcome names that port. The order between ports is free. A port
whose ``sconvK_ready`` stays high takes one result per cycle. A port held
not ready stalls the results that it must deliver and, since a tile releases
results in its start order, every result behind one of them in the same
tile. It stops the input once 32 triangles are in flight, or once every tile
holds four, which comes first with seven tiles.

A triangle is in flight from the cycle its sequence number is assigned until
every port has passed it. A port has passed a triangle once its result has
entered the port's output or skid registers, or at once when the port is not
in the result's mask. At most 32 are in flight. Its result is popped
from its tile once every port in its mask has taken it, so tiles may pop out
of sequence order. The oldest undelivered triangle is always at the head of
its tile, and every port that needs it can take it, so no port waits on
another forever.

Register ring and configuration
-------------------------------

The ring carries packets on ``rclk`` through the top node and then tiles 0 to
``NUM_TILES``-1, one node per cycle, and out on ``ring_out_*``. The register
map, the packet format and the exact latency are in *Boiro-TSU interface*.

Configuration is double-buffered. Ring writes go to staging registers in
each tile (``rclk``). A write to the commit register starts a commit. From
that moment the top node drops every further staging write and commit write
that enters the ring, sets the sticky ``write_dropped`` status bit and reports
``pending`` in every status read, until the commit ends. When the commit
packet has passed the last tile, every write ahead of it has reached its
staging register. The top node then raises its request, which a two-flop
synchronizer brings into ``gclk``. The top stops accepting triangles, drains
the input stage and waits until no triangle is in flight. It then pulses
``cfg_quiesce`` for one cycle, every tile and the top copy staging into their
active registers in that cycle, the active configuration becomes valid and
the top raises its acknowledgement, which returns to ``rclk`` through a
second synchronizer. The request then falls, the acknowledgement follows, and
the commit ends when the top node sees it low. Triangles are accepted again
from the cycle after the copy.

Every triangle accepted before ``pa_ready`` falls for a commit uses the old
configuration, and every later one the new configuration. Staging registers
hold still for the whole commit, so the copy samples stable values. That is
the one data crossing between the clocks, and it is timed as a bounded
crossing.

Triangles are accepted only while the active configuration is valid. It is
not valid after ``rst_n`` until a commit completes, nor after a commit that a
ring reset interrupts before the copy, until the next one completes.

Clocks and resets
-----------------

Both resets are synchronous and active low, and only control state is
reset. ``rst_n`` belongs to ``gclk`` and ``ring_rst_n`` to ``rclk``. Each is
retimed through two flops at the top and two more before it reaches any
logic, in the tiles and in the top alike, so every node of a clock domain
enters and leaves reset at the same edge, four edges after the pin.

rst_n alone
   Every triangle in flight and in the input stage is discarded, every port
   output register is emptied, start credits return to one per tile, and
   the active configuration becomes invalid. ``pa_ready`` is low from the
   edge before the reset takes effect until a commit completes after it ends.
   ``sconvK_valid`` is low from the edge at which the reset takes effect until
   a new result arrives. A commit whose request is high when the reset ends
   completes, since the ``gclk`` side of the handshake follows the request
   level. The staging registers and the ring are untouched.

ring_rst_n alone
   Every packet in the ring is dropped, the commit and its pending state are
   cleared and ``write_dropped`` is cleared. A packet sampled at ``ring_in_*``
   at an edge where ``ring_rst_n`` is sampled low is dropped, and one sampled
   where it is high passes every node, because ``ring_in_*`` passes a
   four-stage delay that matches the reset retiming. The ``gclk`` side sees
   the request fall and either drops its acknowledgement or, before the copy,
   abandons the commit and marks the configuration invalid. A new commit
   raises its request only once the acknowledgement is low. Staging registers
   and triangle traffic are untouched.

Minimum length
   Every control flop of a domain is reset at one edge, and every handshake
   follows the level of the other side's synchronized signal, so one cycle of
   its own clock is the minimum length of either reset alone, and of both
   together once the block has been reset since power-up.

Power-up
   From an unknown state the top node's commit request can power up high, and
   the ``gclk`` side would complete a commit of unwritten staging registers as
   soon as ``rst_n`` ends. ``rst_n`` must therefore stay low for at least 40
   ``gclk`` cycles (27.8 ns) after ``ring_rst_n`` is first sampled low. That
   covers the ring reset's four ``rclk`` edges (20 ns), the request's
   synchronizer and one ``rclk`` period for the phase between the clocks.

Scan
----

Scan is full scan with ASAP7 SDFH flops (whose QN output inverts the
chain). A chain never mixes ``gclk`` and ``rclk`` flops. A tile has four
``gclk`` chains and one ``rclk`` chain. At the top there are ``NUM_TILES`` + 1
chains. Chain k for k below ``NUM_TILES`` is tile k's four ``gclk`` chains and
a segment of the top's ``gclk`` flops, and the last chain holds every
``rclk`` flop. Clock gates take ``scan_en`` as their
test enable. In shift mode both clock pins run at 10 ns.
